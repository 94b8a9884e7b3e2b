# laypnr's own settings for placement and repair, sourced by the layout scripts

# Timing, repair and reports aim at the sign-off reading
set_signoff_aim

# Area is cheap against period, since both levels' outlines are set by their wires
set_opt_config -area_per_period 20

# One pinned draw of the placer
set placement_options {-random_seed 1}
