# laypnr's own check of the filled tile: the router's rules, run again on the
# finished layout without routing anything

set fill_check {detailed_route -check_only -output_drc}
