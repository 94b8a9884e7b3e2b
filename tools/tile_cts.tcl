# laypnr's own options for the tile's clock tree

# The tree builder spends skew on timing unless a bound is given. 30 ps is
# the sign-off bound on the spread of port registers around the mean arrival
# on this kit. Clock gates may be copied, so that each copy drives a small
# group of registers late in the tree, and the enables from hold and from the
# pipeline lose less to the early clock of the gate.
set tree_options {-max_skew 30 -clone_clock_gates}
