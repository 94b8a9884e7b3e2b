# Build of the tile and, through its include, the cluster

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# Hash of a stage's inputs. The file is rewritten only when the content of the
# inputs or the settings text changes, so a stage redoes on content, not dates.
define hash-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile
TILE_BUILD ?= build/tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')
TILE_SDC_FUNC := constraints/tile_func.sdc
TILE_SDC_SHIFT := constraints/tile_shift.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/tile.v
SPINE_ORDER := floorplan/spine_order.tcl

# The tile's runs keep to their own CPUs, beside the cluster's
TILE_CPUS ?= 0-3
TILE_PNR = taskset -c $(TILE_CPUS) env BUILD=$(TILE_BUILD) NETLIST=$(TILE_NETLIST) SDC_FUNC=$(TILE_SDC_FUNC) \
  SDC_SHIFT=$(TILE_SDC_SHIFT) $(PNR)

.PHONY: tile tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place tile-abstract tile-early tile-ci tile-picture tile-ir
tile: tile-place
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-pins: $(TILE_BUILD)/2_pins.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-scan: $(TILE_BUILD)/4_scan.odb
tile-place: $(TILE_BUILD)/5_place.odb

# Synthesis at the slow corner, with unit cell counts
$(TILE_BUILD)/synth/inputs.sum: $(TILE_RTL) $(TILE_SDC_FUNC) $(SYNTH_TCL) tools/tools.mk FORCE
	$(call hash-inputs,$^,$(TILE_RTL) $(LIB_SLOW) $(DONT_USE) $(SYNTH_EFFORT))

$(TILE_NETLIST): $(TILE_BUILD)/synth/inputs.sum
	@taskset -c $(TILE_CPUS) env TOP=tile RTL_FILES="$(TILE_RTL)" SDC=$(TILE_SDC_FUNC) OUT_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@taskset -c $(TILE_CPUS) env NETLIST=$@ UNITS=$(@D)/units.txt $(PNR) -log $(@D)/units.log flow/tile/units.tcl > /dev/null 2>&1
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
	@cat $(@D)/units.txt

# Layout stages, each from the checkpoint before it
$(TILE_BUILD)/1_floorplan.sum: $(TILE_NETLIST) $(TILE_SDC_FUNC) flow/platform.tcl flow/tile/floorplan.tcl FORCE
	$(call hash-inputs,$^,$(PLATFORM_DIR))
$(TILE_BUILD)/2_pins.sum: $(TILE_BUILD)/1_floorplan.odb $(SPINE_ORDER) flow/tile/pins.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/3_pdn.sum: $(TILE_BUILD)/2_pins.odb flow/tile/pdn.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/4_scan.sum: $(TILE_BUILD)/3_pdn.odb flow/tile/scan.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/5_place.sum: $(TILE_BUILD)/4_scan.odb $(TILE_SDC_FUNC) tools/place_settings.tcl flow/tile/place.tcl FORCE
	$(call hash-inputs,$^)

$(TILE_BUILD)/%.odb: $(TILE_BUILD)/%.sum
	@stage=$*; script=flow/tile/$${stage#*_}.tcl; echo "$$script -> $@"; \
	  start=$$(date +%s); \
	  $(TILE_PNR) -log $(TILE_BUILD)/$*.log $$script > /dev/null 2>&1 || { tail -30 $(TILE_BUILD)/$*.log; exit 1; }; \
	  echo "$* done in $$(( $$(date +%s) - start )) s"

# Late stages: scan stitch, clock tree, routing and the final database. The
# flow's own constraints leave the scan enable and test mode free, so that
# repair sees the shift paths beside the functional ones.
TILE_SDC_FLOW := $(TILE_BUILD)/tile_flow.sdc
TILE_LATE_STAGES := 6_stitch 7_cts 8_route 8_eco 9_final

.PHONY: tile-stitch tile-cts tile-route tile-final tile-gds
tile-stitch: $(TILE_BUILD)/6_stitch.odb
tile-cts: $(TILE_BUILD)/7_cts.odb
tile-route: $(TILE_BUILD)/8_route.odb
tile-final: $(TILE_BUILD)/9_final.odb $(TILE_BUILD)/9_final.summary
tile-gds: $(TILE_BUILD)/tile.gds

$(TILE_SDC_FLOW): $(TILE_SDC_FUNC)
	@mkdir -p $(@D)
	@grep -v '^set_case_analysis' $< > $@

$(TILE_BUILD)/6_stitch.sum: $(TILE_BUILD)/5_place.odb $(TILE_SDC_FUNC) tools/place_settings.tcl tools/tile_stitch.tcl \
    flow/tile/repair_cells.tcl flow/tile/stitch.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/7_cts.sum: $(TILE_BUILD)/6_stitch.odb $(TILE_SDC_FLOW) tools/place_settings.tcl tools/tile_cts.tcl \
    flow/tile/corners.tcl flow/tile/repair_cells.tcl flow/tile/cts.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/8_route.sum: $(TILE_BUILD)/7_cts.odb $(TILE_SDC_FLOW) tools/place_settings.tcl tools/tile_route.tcl \
    flow/tile/corners.tcl flow/tile/repair_cells.tcl flow/tile/route.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/8_eco.sum: $(TILE_BUILD)/8_route.odb $(TILE_SDC_FUNC) tools/tile_eco.tcl tools/tile_timing.tcl \
    flow/tile/corners.tcl flow/tile/eco.tcl FORCE
	$(call hash-inputs,$^)
$(TILE_BUILD)/9_final.sum: $(TILE_BUILD)/8_eco.odb tools/tile_final.tcl flow/tile/corners.tcl flow/tile/final.tcl FORCE
	$(call hash-inputs,$^)

$(foreach stage,$(TILE_LATE_STAGES),$(TILE_BUILD)/$(stage).odb): $(TILE_BUILD)/%.odb: $(TILE_BUILD)/%.sum
	@stage=$*; step=$${stage#*_}; echo "flow/tile/$$step.tcl -> $@"; \
	  start=$$(date +%s); \
	  env STAGE_SETTINGS=tools/tile_$$step.tcl SDC_FLOW=$(TILE_SDC_FLOW) $(TILE_PNR) -log $(TILE_BUILD)/$*.log \
	    flow/tile/$$step.tcl > /dev/null 2>&1 || { tail -30 $(TILE_BUILD)/$*.log; exit 1; }; \
	  echo "$* done in $$(( $$(date +%s) - start )) s"

# Worst slack of the final tile in each mode at SS and FF, and its cell count
$(TILE_BUILD)/9_final.%.timing: $(TILE_BUILD)/9_final.odb constraints/tile_%.sdc tools/tile_timing.tcl flow/tile/timing.tcl
	@env MODE=$* SDC=constraints/tile_$*.sdc OUT=$@ STAGE_SETTINGS=tools/tile_timing.tcl $(TILE_PNR) \
	  -log $(TILE_BUILD)/9_final.$*.log flow/tile/timing.tcl > /dev/null 2>&1 || { tail -20 $(TILE_BUILD)/9_final.$*.log; exit 1; }

$(TILE_BUILD)/9_final.summary: $(TILE_BUILD)/9_final.func.timing $(TILE_BUILD)/9_final.shift.timing
	@cat $(TILE_BUILD)/9_final.cells $^ > $@
	@cat $@

# GDS: the final DEF merged with the kit's cell layouts
PYTHON_EXE ?= python3
TILE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_BUILD)/tile.gds: $(TILE_BUILD)/9_final.odb flow/tile/gds.py
	@$(PYTHON_EXE) flow/tile/gds.py --def $(TILE_BUILD)/9_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(TILE_GDS_CELLS) --out $@ > $(TILE_BUILD)/tile_gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/tile_gds.log; exit 1; }
	@tail -1 $(TILE_BUILD)/tile_gds.log

# Abstract of the routed tile for the cluster: LEF and one timing view a
# corner, each in a session of its own. TILE_ABSTRACT_SOURCE=7_cts takes it
# from the tile with its clock tree instead, for a cluster run before the
# tile routes. Its arcs are then estimates: on T28 its clock latency was
# within 7 ps of the routed tile's, but its inputs' setup and hold differed
# by up to 71 ps and its outputs' delays by up to 100 ps (record C33).
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_ABSTRACT_SOURCE ?= 9_final
TILE_CORNERS := slow typical fast
tile-abstract: $(TILE_ABSTRACT)/tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/tile_$(corner).lib)

$(TILE_ABSTRACT)/tile_func.sdc: $(TILE_SDC_FUNC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(TILE_ABSTRACT)/tile.lef: $(TILE_BUILD)/$(TILE_ABSTRACT_SOURCE).odb flow/tile/abstract.tcl
	@mkdir -p $(@D)
	@env SOURCE=$(TILE_ABSTRACT_SOURCE) $(TILE_PNR) -log $(@D)/tile_lef.log flow/tile/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/tile_lef.log; exit 1; }
	@echo "wrote $@"

$(TILE_ABSTRACT)/tile_%.lib: $(TILE_BUILD)/$(TILE_ABSTRACT_SOURCE).odb $(TILE_ABSTRACT)/tile_func.sdc tools/tile_timing.tcl \
    flow/tile/abstract.tcl
	@env SOURCE=$(TILE_ABSTRACT_SOURCE) CORNER=$* SDC_ABSTRACT=$(TILE_ABSTRACT)/tile_func.sdc \
	  STAGE_SETTINGS=tools/tile_timing.tcl $(TILE_PNR) -log $(@D)/tile_$*.log flow/tile/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/tile_$*.log; exit 1; }
	@echo "wrote $@"

# Early sign-off of the constraints and taps on the placed tile
tile-early: $(TILE_BUILD)/5_place.odb
	taskset -c $(TILE_CPUS) $(SIGNOFF) run signoff/tile.toml --early $(TILE_BUILD)/5_place.def --out build/signoff/tile.early -j $(THREADS)

# The tile's part of CI: placement from RTL, early sign-off and the floorplan check
tile-ci: tile-place tile-early tile-check

# Picture of the routed tile
tile-picture: $(TILE_BUILD)/9_final.odb
	@taskset -c $(TILE_CPUS) env DEF=$(TILE_BUILD)/9_final.def IMAGE=$(TILE_BUILD)/tile_routed.png $(PICTURE) flow/tile/picture.tcl

-include flow/cluster/cluster.mk
include scripts/signoff/signoff.mk

# Static drop of the tile grid at the peak run's activity
tile-ir: $(TILE_BUILD)/5_place.odb $(PEAK_SAIF)
	@env STAGE=5_place ACTIVITY_SAIF=$(PEAK_SAIF) ACTIVITY_SCOPE=$(PEAK_SCOPE)/u_tile_1 \
	  ACTIVITY_TABLE=$(PEAK_ACTIVITY)/u_tile_1.activity $(TILE_PNR) -log $(TILE_BUILD)/ir.log flow/tile/ir.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TILE_BUILD)/ir.log; exit 1; }
	@grep -aE 'Total|Worstcase|Average|IR drop|PSM' $(TILE_BUILD)/ir.log

# Sign-off: both levels built to GDS, the sign-off command at each level and
# the project's own checks. Every part runs, and the target fails if any did.
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff signoff-levels
signoff:
	@failed=0; \
	  $(MAKE) --no-print-directory signoff-levels || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory signoff-scripts || failed=$$((failed + 1)); \
	  echo "signoff: $$failed of 2 parts failed"; test $$failed -eq 0

signoff-levels: tile-gds tile-abstract cluster-gds
	@failed=0; \
	  $(SIGNOFF) run signoff/tile.toml --out build/signoff/tile -j $(SIGNOFF_THREADS) || failed=1; \
	  $(SIGNOFF) run signoff/cluster.toml --out build/signoff/cluster -j $(SIGNOFF_THREADS) || failed=1; \
	  test $$failed -eq 0

# Continuous integration: the function checks of both levels run beside the
# layout of both levels through detailed routing. The tile is laid out
# first; the cluster then runs with the flow's own settings on the routed
# tile's views, as make signoff reads it, while the tile's branch runs its
# early sign-off, floorplan check and equivalence proof. The cluster's
# branch runs the same three, and the routed slack and router violations of
# both levels are held against the pending list.
CI_CORES ?= 6
CI_FUNCTION_CPUS ?= 8-14

# Coverage runs once both branches have ended, on every CPU: its two
# instrumented builds of a bench compile side by side, and some of their
# files take up to 15 GB each in the compiler, more than is left beside the
# layout and the other bench builds. A governor pauses the newest compiler
# job of these builds while memory is short.
CI_COVERAGE_CPUS ?= 0-14
CI_COVERAGE_CORES ?= 3
# Available memory in GB below which the governor pauses, and above which it
# resumes
CI_COVERAGE_MEMORY ?= 14 20

.PHONY: ci ci-function ci-layout ci-tile ci-cluster ci-coverage
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function_job=$$!; \
	  $(MAKE) --no-print-directory ci-layout; layout_status=$$?; \
	  wait $$function_job; function_status=$$?; \
	  cat build/ci-function.log; \
	  $(MAKE) --no-print-directory ci-coverage; coverage_status=$$?; \
	  echo "ci: layout exit $$layout_status, function checks exit $$function_status, coverage exit $$coverage_status"; \
	  test $$layout_status -eq 0 && test $$function_status -eq 0 && test $$coverage_status -eq 0

ci-function:
	taskset -c $(CI_FUNCTION_CPUS) $(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,mutants --out build/signoff/cluster.function -j $(CI_CORES)
	taskset -c $(CI_FUNCTION_CPUS) $(SIGNOFF) run signoff/tile.toml --only lock,design,bench,mutants --out build/signoff/tile.function -j $(CI_CORES)

ci-coverage:
	@mkdir -p build/signoff
	@rm -f build/signoff/coverage.stop
	@sh scripts/compile_governor.sh build/signoff build/signoff/coverage.stop $(CI_COVERAGE_MEMORY) > build/signoff/coverage_governor.log 2>&1 & \
	  status=0; \
	  for level in cluster tile; do \
	    taskset -c $(CI_COVERAGE_CPUS) $(SIGNOFF) run signoff/$$level.toml --only coverage --out build/signoff/$$level.coverage \
	      -j $(CI_COVERAGE_CORES) || status=1; \
	  done; \
	  touch build/signoff/coverage.stop; wait; cat build/signoff/coverage_governor.log; exit $$status

ci-layout:
	@$(MAKE) --no-print-directory tile-final tile-abstract
	@$(MAKE) --no-print-directory ci-tile > build/ci-tile.log 2>&1 & tile_job=$$!; \
	  $(MAKE) --no-print-directory ci-cluster > build/ci-cluster.log 2>&1; cluster_status=$$?; \
	  wait $$tile_job; tile_status=$$?; \
	  cat build/ci-tile.log build/ci-cluster.log; \
	  echo "ci-layout: tile exit $$tile_status, cluster exit $$cluster_status"; \
	  test $$tile_status -eq 0 && test $$cluster_status -eq 0
	@$(MAKE) --no-print-directory route-check

ci-tile:
	@$(MAKE) --no-print-directory tile-early tile-check
	@$(MAKE) --no-print-directory tile-equivalence EQUIVALENCE_CPUS=$(firstword $(subst -, ,$(TILE_CPUS)))

# Make does not hand -o down, so each call names the routed tile as old
# again; the cluster's branch then never touches the tile's stages, which
# the tile's branch reads at the same time.
CI_TILE_HELD := -o $(TILE_BUILD)/9_final.odb

ci-cluster:
	@$(MAKE) --no-print-directory cluster-final cluster-early cluster-check cluster-check-bad $(CI_TILE_HELD)
	@$(MAKE) --no-print-directory cluster-equivalence EQUIVALENCE_CPUS=$(firstword $(subst -, ,$(CLUSTER_CPUS))) $(CI_TILE_HELD)
