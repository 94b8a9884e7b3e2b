# Cells kept out of repair after placement. As in the placement step, except
# that the clock gates may now be sized in LVT, so that a gate can drive its
# registers without a buffer behind it and its clock comes less early.

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*_ASAP7_75t_SL ICGx*DC* DFFHQx4* DFFLQx4* DFFASRHQN* DFFL* BUF*_ASAP7_75t_SL}
