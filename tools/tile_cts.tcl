# laypnr's own options for the tile's clock tree

# The tree builder spends skew on timing unless a bound is given. 30 ps is
# the sign-off bound on the spread of port registers around the mean arrival
# on this kit. Clock gates may be copied, so that each copy drives a small
# group of registers late in the tree, and the enables from hold and from the
# pipeline lose less to the early clock of the gate.
set tree_options {-max_skew 30 -clone_clock_gates}

# Setup repair goes by the worst end, the result ports, whose late port
# delays it counts as growing with a missed clock; on those it found no step
# worth its area and left the nearer misses, the import and instruction
# ports, open (T23: -14.5 ps in sign-off). close_reachable has it close the
# ends within reach while it holds the worst.
set_opt_config -close_reachable 1
