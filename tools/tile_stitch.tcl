# laypnr's own options for the scan stitch of the tile

# The scan enable is held by case analysis in both modes, and the repair
# leaves such port nets unbuffered unless told otherwise.
set scan_enable_repair {-case_ports}
