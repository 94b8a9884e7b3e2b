# Functional constraints with two nanoseconds more uncertainty on every
# clock, so that setup and hold fail everywhere

source constraints/cluster_func.sdc
set_clock_uncertainty -setup 2030 [all_clocks]
set_clock_uncertainty -hold 2008 [all_clocks]
