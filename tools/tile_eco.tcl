# laypnr's own setting for the tile's ECO stage: timing read as for the
# final figures, without the tool's own allowance for crosstalk
source tools/tile_timing.tcl
