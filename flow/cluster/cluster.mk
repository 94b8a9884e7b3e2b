# Cluster build: synthesis with the tiles as macros, layout stages and checks

CLUSTER_BUILD ?= build/cluster
CLUSTER_CPUS ?= 4-7
CLUSTER_SDC_FUNC := constraints/cluster_func.sdc
CLUSTER_SDC_SHIFT := constraints/cluster_shift.sdc
CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/cluster.v
CLUSTER_RTL := rtl/common/husavik_pkg.sv rtl/common/clock_gate.sv rtl/common/imem.sv \
  rtl/common/reset_sync.sv rtl/common/sync_2ff.sv $(sort $(wildcard rtl/cluster/*.sv))

# Tile views
# The tile's abstract from the tile flow. CLUSTER_TILE_VIEWS=stub runs the
# cluster on stand-in views instead, made from the outline below, the spine
# order and the agreed port budgets, for when the abstract is out of date or
# missing.
CLUSTER_TILE_VIEWS ?= abstract
CLUSTER_TILE_OUTLINE ?= 180.0 71.82
ifeq ($(CLUSTER_TILE_VIEWS),abstract)
CLUSTER_TILE_LEF := $(CLUSTER_BUILD)/tile/tile.lef
CLUSTER_TILE_LIB := $(CLUSTER_BUILD)/tile/tile_slow.lib
else
CLUSTER_TILE_LEF := $(CLUSTER_BUILD)/stub/tile.lef
CLUSTER_TILE_LIB := $(CLUSTER_BUILD)/stub/tile_slow.lib
endif
CLUSTER_MACRO_LIBS = $(CLUSTER_TILE_LIB) $(LIB_DIR)/fakeram_256x64.lib
CLUSTER_TILE_CORNER_LIBS := $(foreach corner,slow typical fast,$(dir $(CLUSTER_TILE_LIB))tile_$(corner).lib)
CLUSTER_MACRO_LEFS = $(CLUSTER_TILE_LEF) $(LEF_DIR)/fakeram_256x64.lef

CLUSTER_PNR = taskset -c $(CLUSTER_CPUS) env BUILD=$(CLUSTER_BUILD) NETLIST=$(CLUSTER_NETLIST) \
  SDC_FUNC=$(CLUSTER_SDC_FUNC) SDC_SHIFT=$(CLUSTER_SDC_SHIFT) SPINE_ORDER=$(SPINE_ORDER) \
  TILE_LEF=$(CLUSTER_TILE_LEF) TILE_LIB=$(CLUSTER_TILE_LIB) DONT_USE="$(DONT_USE)" \
  CLUSTER_SETTINGS=$(CLUSTER_PLACE_SETTINGS) CLUSTER_CTS_SETTINGS=$(CLUSTER_CTS_SETTINGS) \
  CLUSTER_ROUTE_SETTINGS=$(CLUSTER_ROUTE_SETTINGS) CLUSTER_ECO_SETTINGS=$(CLUSTER_ECO_SETTINGS) \
  CLUSTER_FINAL_SETTINGS=$(CLUSTER_FINAL_SETTINGS) \
  ROUTE_MINUTES=$(CLUSTER_ROUTE_MINUTES) ROUTE_CALLS=$(CLUSTER_ROUTE_CALLS) $(PNR)

# Wall time of the cluster's detailed route, which cannot close while the
# placement overflows
CLUSTER_ROUTE_MINUTES ?= 30

# Calls of the detailed router at most, each with that wall time: the later
# ones only while the count of violations falls by a tenth or more
CLUSTER_ROUTE_CALLS ?= 3

# The layout tool's own settings for the stages after placement
CLUSTER_CTS_SETTINGS := tools/cluster_cts.tcl
CLUSTER_ROUTE_SETTINGS := tools/cluster_route.tcl
CLUSTER_ECO_SETTINGS := tools/cluster_eco.tcl
CLUSTER_FINAL_SETTINGS := tools/cluster_final.tcl

.PHONY: cluster cluster-synth cluster-floorplan cluster-srams cluster-pins cluster-pdn cluster-place \
  cluster-stitch cluster-cts cluster-route cluster-final cluster-gds \
  cluster-check cluster-check-bad tile-check check-floorplan cluster-early cluster-picture
cluster: cluster-place
cluster-synth: $(CLUSTER_NETLIST)
cluster-floorplan: $(CLUSTER_BUILD)/1_floorplan.odb
cluster-srams: $(CLUSTER_BUILD)/2_srams.odb
cluster-pdn: $(CLUSTER_BUILD)/3_pdn.odb
cluster-pins: $(CLUSTER_BUILD)/4_pins.odb
cluster-place: $(CLUSTER_BUILD)/5_place.odb
cluster-stitch: $(CLUSTER_BUILD)/6_stitch.odb
cluster-cts: $(CLUSTER_BUILD)/7_cts.odb
cluster-route: $(CLUSTER_BUILD)/8_route.odb $(CLUSTER_BUILD)/8_route.congestion.png
cluster-final: $(CLUSTER_BUILD)/9_final.summary
cluster-gds: $(CLUSTER_BUILD)/9_final.gds

# Tile stand-in
$(CLUSTER_BUILD)/stub/inputs.sum: $(SPINE_ORDER) flow/cluster/tile_stub.tcl FORCE
	$(call hash-inputs,$^,$(CLUSTER_TILE_OUTLINE))

$(CLUSTER_BUILD)/stub/tile.lef $(foreach corner,slow typical fast,$(CLUSTER_BUILD)/stub/tile_$(corner).lib) &: $(CLUSTER_BUILD)/stub/inputs.sum
	tclsh flow/cluster/tile_stub.tcl $(SPINE_ORDER) $(CLUSTER_TILE_OUTLINE) $(@D)

# Tile abstract as the cluster reads it
# The abstract obstructs each layer that the tile uses over its whole
# outline. The tile routes its signals up to M5 and puts only its supply
# straps, which are pins, on M6, so the M6 obstruction is dropped and
# cluster wires may run over the tiles between the straps.
$(CLUSTER_BUILD)/tile/tile.lef: $(TILE_BUILD)/abstract/tile.lef
	@mkdir -p $(@D)
	awk '/^ *OBS/ {obs = 1} obs && /^ *(LAYER|END)/ {skip = ($$1 == "LAYER" && $$2 == "M6")} !(obs && skip) {print}' $< > $@

$(CLUSTER_BUILD)/tile/tile_%.lib: $(TILE_BUILD)/abstract/tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis at the slow corner, tiles and SRAMs as macros
$(CLUSTER_BUILD)/synth/inputs.sum: $(CLUSTER_RTL) $(CLUSTER_SDC_FUNC) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIB) $(SYNTH_TCL) \
    tools/tools.mk tools/cluster.mk FORCE
	$(call hash-inputs,$^,$(CLUSTER_RTL) $(LIB_SLOW) $(DONT_USE))

$(CLUSTER_NETLIST): $(CLUSTER_BUILD)/synth/inputs.sum
	@taskset -c $(CLUSTER_CPUS) env TOP=cluster RTL_FILES="$(CLUSTER_RTL)" SDC=$(CLUSTER_SDC_FUNC) OUT_DIR=$(@D) \
	  $(CLUSTER_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|area)' $(@D)/synth.log

# Layout stages, each from the checkpoint before it. Every step runs on four
# threads (THREADS) on CPUs 4 to 7 with a pinned placement seed, so that a
# run repeats exactly.
$(CLUSTER_BUILD)/1_floorplan.sum: $(CLUSTER_NETLIST) $(CLUSTER_SDC_FUNC) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIB) \
    flow/cluster/views.tcl flow/cluster/floorplan.tcl FORCE
	$(call hash-inputs,$^,$(PLATFORM_DIR))
$(CLUSTER_BUILD)/2_srams.sum: $(CLUSTER_BUILD)/1_floorplan.odb $(SPINE_ORDER) flow/cluster/views.tcl flow/cluster/srams.tcl FORCE
	$(call hash-inputs,$^)
$(CLUSTER_BUILD)/3_pdn.sum: $(CLUSTER_BUILD)/2_srams.odb flow/cluster/views.tcl flow/cluster/pdn.tcl FORCE
	$(call hash-inputs,$^)
$(CLUSTER_BUILD)/4_pins.sum: $(CLUSTER_BUILD)/3_pdn.odb flow/cluster/views.tcl flow/cluster/pins.tcl FORCE
	$(call hash-inputs,$^)
$(CLUSTER_BUILD)/5_place.sum: $(CLUSTER_BUILD)/4_pins.odb $(CLUSTER_SDC_FUNC) flow/cluster/views.tcl flow/cluster/place.tcl \
    $(CLUSTER_PLACE_SETTINGS) tools/place_settings.tcl FORCE
	$(call hash-inputs,$^,$(DONT_USE))

$(CLUSTER_BUILD)/6_stitch.sum: $(CLUSTER_BUILD)/5_place.odb $(CLUSTER_SDC_FUNC) flow/cluster/views.tcl flow/cluster/stitch.tcl FORCE
	$(call hash-inputs,$^)
$(CLUSTER_BUILD)/7_cts.sum: $(CLUSTER_BUILD)/6_stitch.odb $(CLUSTER_SDC_FUNC) $(CLUSTER_TILE_CORNER_LIBS) \
    flow/cluster/corners.tcl flow/cluster/cts.tcl $(CLUSTER_CTS_SETTINGS) tools/place_settings.tcl FORCE
	$(call hash-inputs,$^,$(DONT_USE))
$(CLUSTER_BUILD)/8_route.sum: $(CLUSTER_BUILD)/7_cts.odb $(CLUSTER_SDC_FUNC) $(CLUSTER_TILE_CORNER_LIBS) \
    flow/cluster/corners.tcl flow/cluster/route.tcl $(CLUSTER_ROUTE_SETTINGS) tools/place_settings.tcl FORCE
	$(call hash-inputs,$^,$(DONT_USE) $(CLUSTER_ROUTE_MINUTES) $(CLUSTER_ROUTE_CALLS))
$(CLUSTER_BUILD)/8_eco.sum: $(CLUSTER_BUILD)/8_route.odb $(CLUSTER_SDC_FUNC) $(CLUSTER_TILE_CORNER_LIBS) \
    flow/cluster/corners.tcl flow/cluster/eco.tcl flow/cluster/held_limits.tcl $(CLUSTER_ECO_SETTINGS) FORCE
	$(call hash-inputs,$^)
$(CLUSTER_BUILD)/9_final.sum: $(CLUSTER_BUILD)/8_eco.odb flow/cluster/corners.tcl flow/cluster/final.tcl $(CLUSTER_FINAL_SETTINGS) FORCE
	$(call hash-inputs,$^)

$(CLUSTER_BUILD)/%.odb: $(CLUSTER_BUILD)/%.sum
	@stage=$*; script=flow/cluster/$${stage#*_}.tcl; echo "$$script -> $@"; \
	  start=$$(date +%s); \
	  $(CLUSTER_PNR) -log $(CLUSTER_BUILD)/$*.log $$script > /dev/null 2>&1 || { tail -30 $(CLUSTER_BUILD)/$*.log; exit 1; }; \
	  echo "$* done in $$(( $$(date +%s) - start )) s"

# Congestion map of the global route, over the macro outlines
$(CLUSTER_BUILD)/8_route.congestion.png: $(CLUSTER_BUILD)/8_route.odb flow/cluster/congestion_map.py
	python3 flow/cluster/congestion_map.py $(CLUSTER_BUILD)/8_route.congestion.rpt $(CLUSTER_BUILD)/7_cts.def \
	  $(CLUSTER_TILE_LEF) $(LEF_DIR)/fakeram_256x64.lef $@

# Timing of the routed cluster, one session for each mode and corner:
# worst setup at the slow corner and worst hold at the fast one
CLUSTER_TIMING_RUNS := func:slow func:fast shift:slow shift:fast

$(CLUSTER_BUILD)/9_final.summary: $(CLUSTER_BUILD)/9_final.odb flow/cluster/timing.tcl $(CLUSTER_SDC_FUNC) $(CLUSTER_SDC_SHIFT) \
    $(CLUSTER_TILE_CORNER_LIBS)
	@rm -f $@.new
	@for run in $(CLUSTER_TIMING_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	  env MODE=$$mode CORNER=$$corner SDC=constraints/cluster_$$mode.sdc SUMMARY=$@.new $(CLUSTER_PNR) \
	    -log $(CLUSTER_BUILD)/9_final.$$mode.$$corner.log flow/cluster/timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/9_final.$$mode.$$corner.log; exit 1; }; \
	done
	@mv $@.new $@
	@cat $@

# Layout of the whole cluster: the kit's cells, the tile's own GDS and the
# SRAMs. The platform has no GDS for fakeram_256x64, so, as in the stock
# flow, it stays an empty cell of that name.
CLUSTER_TILE_GDS ?= $(TILE_BUILD)/tile.gds
CLUSTER_CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CLUSTER_BUILD)/9_final.gds: $(CLUSTER_BUILD)/9_final.odb flow/cluster/gds.py $(wildcard $(CLUSTER_TILE_GDS))
	taskset -c $(CLUSTER_CPUS) klayout -zz -rd design=$(CLUSTER_BUILD)/9_final.def -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF) $(LEF_DIR)/fakeram_256x64.lef)" \
	  -rd gds="$(abspath $(CLUSTER_CELL_GDS) $(wildcard $(CLUSTER_TILE_GDS)))" -rd empty="fakeram_256x64 $(if $(wildcard $(CLUSTER_TILE_GDS)),,tile)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/cluster/gds.py

# Floorplan targets of each placed level
CHECK_FLOORPLAN = taskset -c $(CLUSTER_CPUS) env SPINE_ORDER=$(SPINE_ORDER) $(PNR) scripts/check_floorplan.tcl

cluster-check: $(CLUSTER_BUILD)/5_place.odb
	@env CHECK_LEVEL=cluster CHECK_DB=$< $(CHECK_FLOORPLAN) 2>&1 | grep -E '^(PASS|FAIL|Error|\[ERROR)|passed'; exit $${PIPESTATUS[0]}

tile-check: $(TILE_BUILD)/5_place.odb
	@env CHECK_LEVEL=tile CHECK_DB=$< $(CHECK_FLOORPLAN) 2>&1 | grep -E '^(PASS|FAIL|Error|\[ERROR)|passed'; exit $${PIPESTATUS[0]}

check-floorplan: tile-check cluster-check

# The check must fail on the faulty floorplan in tests/cases, on each fault,
# and the target passes only then. The case is drawn for a 134 x 69.12 um
# tile, so it reads a stand-in LEF of that outline whatever views the
# cluster runs with.
CLUSTER_BAD_OUTLINE := 134.0 69.12
CLUSTER_BAD_FAULTS := routing_setting tile_orientation channels srams port_edges clock_entry supply_mesh

$(CLUSTER_BUILD)/check/tile.lef: $(SPINE_ORDER) flow/cluster/tile_stub.tcl
	@tclsh flow/cluster/tile_stub.tcl $(SPINE_ORDER) $(CLUSTER_BAD_OUTLINE) $(@D)

cluster-check-bad: $(CLUSTER_BUILD)/check/tile.lef tests/cases/cluster_floorplan_bad.def tests/cases/cluster_floorplan_bad.tcl
	@taskset -c $(CLUSTER_CPUS) env BAD_DB=$(CLUSTER_BUILD)/check/floorplan_bad.odb TILE_LEF=$< $(PNR) \
	  -log $(CLUSTER_BUILD)/check/floorplan_bad.log tests/cases/cluster_floorplan_bad.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CLUSTER_BUILD)/check/floorplan_bad.log; exit 1; }
	@env CHECK_LEVEL=cluster CHECK_DB=$(CLUSTER_BUILD)/check/floorplan_bad.odb $(CHECK_FLOORPLAN) \
	  > $(CLUSTER_BUILD)/check/floorplan_bad.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(CLUSTER_BUILD)/check/floorplan_bad.txt; \
	  if [ $$status -eq 0 ]; then echo "the check passed a faulty floorplan"; exit 1; fi; \
	  for fault in $(CLUSTER_BAD_FAULTS); do \
	    grep -q "^FAIL $$fault:" $(CLUSTER_BUILD)/check/floorplan_bad.txt || { echo "fault $$fault not caught"; exit 1; }; \
	  done; \
	  echo "the check failed on each of the $(words $(CLUSTER_BAD_FAULTS)) planted faults, as it must"

# Early sign-off of the constraints and taps on the placed cluster
CLUSTER_TILE_VIEW_FILES = $(CLUSTER_TILE_LEF) $(foreach corner,slow typical fast,$(dir $(CLUSTER_TILE_LEF))tile_$(corner).lib)

cluster-early: $(CLUSTER_BUILD)/5_place.odb $(CLUSTER_TILE_VIEW_FILES)
	taskset -c $(CLUSTER_CPUS) $(SIGNOFF) run signoff/cluster.toml --early $(CLUSTER_BUILD)/5_place.def \
	  -D tile_views=$(patsubst %/,%,$(dir $(CLUSTER_TILE_LEF))) --out build/signoff/cluster.early -j $(THREADS)

# Picture of the placed cluster
cluster-picture: $(CLUSTER_BUILD)/9_final.odb
	taskset -c $(CLUSTER_CPUS) env PICTURE_DEF=$(CLUSTER_BUILD)/9_final.def PICTURE_PNG=$(CLUSTER_BUILD)/cluster_routed.png \
	  TILE_LEF=$(CLUSTER_TILE_LEF) $(PICTURE) flow/cluster/picture.tcl
