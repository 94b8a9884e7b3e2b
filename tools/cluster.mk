# Tool commands of the cluster flow

# Cluster synthesis with the tile and the SRAM as macros. Their Liberty goes
# last, since the first file read sets the time unit.
CLUSTER_SYNTH = env THREADS=$(THREADS) \
  LIBS="$(LIB_SLOW) $(CLUSTER_MACRO_LIBS)" \
  LEFS="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS)" \
  DONT_USE="$(DONT_USE)" EFFORT=medium gatesyn $(SYNTH_TCL)

# Placement settings that are the layout tool's own
CLUSTER_PLACE_SETTINGS := tools/cluster_place.tcl
