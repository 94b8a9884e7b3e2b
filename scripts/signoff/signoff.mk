# Project checks beside the sign-off command, run by make signoff

SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

include tools/verification.mk

SIGNOFF_BUILD ?= build/scripts
SIGNOFF_CPUS ?= 14
SIGNOFF_RUN = taskset -c $(SIGNOFF_CPUS)

# Final database of each level. Set these to an earlier stage (such as
# build/tile/6_stitch.odb) to run the checks before the flow routes.
TILE_SIGNOFF_DB ?= $(TILE_BUILD)/9_final.odb
CLUSTER_SIGNOFF_DB ?= $(CLUSTER_BUILD)/9_final.odb
TILE_SIGNOFF_DEF ?= $(TILE_SIGNOFF_DB:.odb=.def)
CLUSTER_SIGNOFF_DEF ?= $(CLUSTER_SIGNOFF_DB:.odb=.def)

.PHONY: signoff signoff-scripts signoff-scripts-bad scan-shift scan-shift-tile scan-shift-cluster \
  scan-shift-bad reset-four-state reset-four-state-bad slvt-share slvt-share-bad

SIGNOFF_CHECKS := scan-shift reset-four-state flat-timing grid-note slvt-share
SIGNOFF_BAD_CHECKS := scan-shift-bad reset-four-state-bad flat-timing-bad grid-note-bad slvt-share-bad route-check-bad \
  equivalence-bad


# Every check runs even when another fails, and the target fails if any did
signoff-scripts:
	@failed=0; \
	  for check in $(SIGNOFF_CHECKS); do $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	  echo "$$failed of $(words $(SIGNOFF_CHECKS)) project checks failed"; test $$failed -eq 0

signoff-scripts-bad:
	@failed=0; \
	  for check in $(SIGNOFF_BAD_CHECKS); do $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	  echo "$$failed of $(words $(SIGNOFF_BAD_CHECKS)) checks missed their planted fault"; test $$failed -eq 0

# A missing input fails the check that needs it
define need-file
	@test -f $(1) || { echo "FAIL $(2): $(1) is missing"; exit 1; }
endef

# Netlists of the final databases
define write-netlist
	@mkdir -p $(dir $(2))
	@$(SIGNOFF_RUN) env DB=$(1) NETLIST=$(2) $(PNR) -log $(2:.v=.log) scripts/signoff/write_netlist.tcl > /dev/null 2>&1 \
	  || { echo "FAIL $(3): no netlist from $(1)"; exit 1; }
endef

# Cell models
# The kit's models name the RVT cells. The LVT and SLVT cells that the flow
# uses do the same, so the simulation reads a copy renamed for each.
CELL_MODEL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(foreach vt,L SL,$(addprefix $(SIGNOFF_BUILD)/models/$(vt)/,$(notdir $(CELL_MODEL_SOURCES))))

$(SIGNOFF_BUILD)/models/L/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIGNOFF_BUILD)/models/SL/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SRAM_MODEL := tb/sram_fault_pkg.sv tests/models/fakeram_256x64.sv

# Scan shift
# Chain lengths and inversions come from tracing the netlist, and every scan
# flop must lie on a chain. The bench then shifts a pattern the length of
# each chain in and out.
SCAN_SHIFT := $(SIGNOFF_BUILD)/scan_shift

scan-shift: scan-shift-tile scan-shift-cluster

scan-shift-tile: $(CELL_MODELS)
	$(call need-file,$(TILE_SIGNOFF_DB),scan_shift tile)
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(SCAN_SHIFT)/tile/tile.v,scan_shift tile)
	@python3 scripts/signoff/scan_chains.py --netlist $(SCAN_SHIFT)/tile/tile.v --top tile --chains 4 \
	  --json $(SCAN_SHIFT)/tile/chains.json --include $(SCAN_SHIFT)/tile/chains.svh > $(SCAN_SHIFT)/tile/chains.log 2>&1 \
	  || { echo "FAIL scan_shift tile: chains not traced"; tail -3 $(SCAN_SHIFT)/tile/chains.log; exit 1; }
	@$(SIGNOFF_RUN) $(call gate_sim,scan_shift_tb,$(SCAN_SHIFT)/tile,,$(CELL_MODELS) $(SCAN_SHIFT)/tile/tile.v \
	  scripts/signoff/scan_shift_tb.sv) > $(SCAN_SHIFT)/tile/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SCAN_SHIFT)/tile/sim.log || { echo "FAIL scan_shift tile: no result, see $(SCAN_SHIFT)/tile/sim.log"; exit 1; }; \
	  exit $$status

scan-shift-cluster: $(CELL_MODELS)
	$(call need-file,$(TILE_SIGNOFF_DB),scan_shift cluster)
	$(call need-file,$(CLUSTER_SIGNOFF_DB),scan_shift cluster)
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(SCAN_SHIFT)/cluster/tile.v,scan_shift cluster)
	$(call write-netlist,$(CLUSTER_SIGNOFF_DB),$(SCAN_SHIFT)/cluster/cluster.v,scan_shift cluster)
	@python3 scripts/signoff/scan_chains.py --netlist $(SCAN_SHIFT)/cluster/cluster.v --netlist $(SCAN_SHIFT)/cluster/tile.v \
	  --top cluster --block tile --chains 40 \
	  --json $(SCAN_SHIFT)/cluster/chains.json --include $(SCAN_SHIFT)/cluster/chains.svh > $(SCAN_SHIFT)/cluster/chains.log 2>&1 \
	  || { echo "FAIL scan_shift cluster: chains not traced"; tail -3 $(SCAN_SHIFT)/cluster/chains.log; exit 1; }
	@$(SIGNOFF_RUN) $(call gate_sim,scan_shift_tb,$(SCAN_SHIFT)/cluster,CLUSTER,$(CELL_MODELS) $(SRAM_MODEL) \
	  $(SCAN_SHIFT)/cluster/tile.v $(SCAN_SHIFT)/cluster/cluster.v scripts/signoff/scan_shift_tb.sv) \
	  > $(SCAN_SHIFT)/cluster/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SCAN_SHIFT)/cluster/sim.log || { echo "FAIL scan_shift cluster: no result, see $(SCAN_SHIFT)/cluster/sim.log"; exit 1; }; \
	  exit $$status

# The tile's netlist with two planted faults: one chain cut at its first flop,
# and the scan enable of another chain's last flop tied low.
scan-shift-bad: $(CELL_MODELS)
	$(call need-file,$(TILE_SIGNOFF_DB),scan_shift tile)
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(SCAN_SHIFT)/bad/tile_good.v,scan_shift tile)
	@python3 scripts/signoff/scan_chains.py --netlist $(SCAN_SHIFT)/bad/tile_good.v --top tile --chains 4 \
	  --json $(SCAN_SHIFT)/bad/good.json --include $(SCAN_SHIFT)/bad/good.svh > /dev/null
	@python3 tests/cases/scan_shift_bad.py $(SCAN_SHIFT)/bad/tile_good.v $(SCAN_SHIFT)/bad/good.json $(SCAN_SHIFT)/bad/tile.v
	@python3 scripts/signoff/scan_chains.py --netlist $(SCAN_SHIFT)/bad/tile.v --top tile --chains 4 \
	  --json $(SCAN_SHIFT)/bad/chains.json --include $(SCAN_SHIFT)/bad/chains.svh > $(SCAN_SHIFT)/bad/chains.log 2>&1
	@$(SIGNOFF_RUN) $(call gate_sim,scan_shift_tb,$(SCAN_SHIFT)/bad,,$(CELL_MODELS) $(SCAN_SHIFT)/bad/tile.v \
	  scripts/signoff/scan_shift_tb.sv) > $(SCAN_SHIFT)/bad/sim.log 2>&1; \
	  grep -E '^(PASS|FAIL) |^chain [0-9]+: ' $(SCAN_SHIFT)/bad/sim.log; \
	  grep -q '^FAIL scan_shift tile: 2 of 4 chains' $(SCAN_SHIFT)/bad/sim.log \
	    || { echo "scan_shift did not fail on both planted faults"; exit 1; }; \
	  echo "scan_shift failed on both planted faults, as it must"

# Reset from an unknown state
RESET_FOUR_STATE := $(SIGNOFF_BUILD)/reset_four_state

reset-four-state: $(CELL_MODELS)
	$(call need-file,$(TILE_SIGNOFF_DB),reset_four_state)
	$(call need-file,$(CLUSTER_SIGNOFF_DB),reset_four_state)
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(RESET_FOUR_STATE)/tile.v,reset_four_state)
	$(call write-netlist,$(CLUSTER_SIGNOFF_DB),$(RESET_FOUR_STATE)/cluster.v,reset_four_state)
	@$(SIGNOFF_RUN) $(call gate_sim,reset_four_state_tb,,,$(CELL_MODELS) $(SRAM_MODEL) \
	  $(RESET_FOUR_STATE)/tile.v $(RESET_FOUR_STATE)/cluster.v scripts/signoff/reset_four_state_tb.sv) \
	  > $(RESET_FOUR_STATE)/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(RESET_FOUR_STATE)/sim.log || { echo "FAIL reset_four_state: no result, see $(RESET_FOUR_STATE)/sim.log"; exit 1; }; \
	  exit $$status

# The cluster's netlist with the flop behind load_ready fed from its own
# output, so that no reset reaches it
reset-four-state-bad: $(CELL_MODELS)
	$(call need-file,$(TILE_SIGNOFF_DB),reset_four_state)
	$(call need-file,$(CLUSTER_SIGNOFF_DB),reset_four_state)
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(RESET_FOUR_STATE)/bad/tile.v,reset_four_state)
	$(call write-netlist,$(CLUSTER_SIGNOFF_DB),$(RESET_FOUR_STATE)/bad/cluster_good.v,reset_four_state)
	@python3 tests/cases/reset_four_state_bad.py $(RESET_FOUR_STATE)/bad/cluster_good.v $(RESET_FOUR_STATE)/bad/cluster.v
	@$(SIGNOFF_RUN) $(call gate_sim,reset_four_state_tb,,,$(CELL_MODELS) $(SRAM_MODEL) \
	  $(RESET_FOUR_STATE)/bad/tile.v $(RESET_FOUR_STATE)/bad/cluster.v scripts/signoff/reset_four_state_tb.sv) \
	  > $(RESET_FOUR_STATE)/bad/sim.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(RESET_FOUR_STATE)/bad/sim.log; grep -m 2 'load_ready is' $(RESET_FOUR_STATE)/bad/sim.log; \
	  grep -q '^FAIL reset_four_state' $(RESET_FOUR_STATE)/bad/sim.log \
	    || { echo "reset_four_state passed a flop with no reset"; exit 1; }; \
	  echo "reset_four_state failed on the planted fault, as it must"

# SLVT share of every placed cell, the eight tiles included
SLVT_LIMIT_PCT := 28

slvt-share:
	@python3 scripts/signoff/slvt_share.py --cluster-def $(CLUSTER_SIGNOFF_DEF) --tile-def $(TILE_SIGNOFF_DEF) \
	  --limit-pct $(SLVT_LIMIT_PCT)

slvt-share-bad:
	@python3 scripts/signoff/slvt_share.py --cluster-def tests/cases/slvt_share_bad_cluster.def \
	  --tile-def tests/cases/slvt_share_bad_tile.def --limit-pct $(SLVT_LIMIT_PCT); \
	  if [ $$? -eq 0 ]; then echo "slvt_share passed a layout over the limit"; exit 1; fi; \
	  echo "slvt_share failed on the layout over the limit, as it must"

# Routed slack and router DRC count of both levels, held to signoff/pending.
# The count comes from the summary's drc line, or else from the router's report.
TILE_SUMMARY ?= $(TILE_BUILD)/9_final.summary
CLUSTER_SUMMARY ?= $(CLUSTER_BUILD)/9_final.summary

.PHONY: route-check route-check-bad

TILE_DRC_REPORT ?= $(TILE_BUILD)/9_final.drc.rpt
CLUSTER_DRC_REPORT ?= $(CLUSTER_BUILD)/9_final.drc.rpt

route-check:
	@python3 scripts/signoff/route_check.py --level tile=$(TILE_SUMMARY) --level cluster=$(CLUSTER_SUMMARY) \
	  --drc-report tile=$(TILE_DRC_REPORT) --drc-report cluster=$(CLUSTER_DRC_REPORT) --pending signoff/pending

# Planted inputs of the routed check. The last is C32's routed reading from
# its record (setup -54.8 ps at SS on 342 ends, TNS -8.6 ns, hold, shift mode
# and routing met, written as zero) against the project's own pending list.
route-check-bad:
	@status=0; cases=tests/cases; \
	  for run in "tile=$$cases/route_check_bad.summary:$$cases/route_check_bad.pending:unlisted misses" \
	      "tile=$$cases/route_check_misses_tile.summary cluster=$$cases/route_check_misses_cluster.summary:$$cases/route_check_old_rows.pending:misses under rows that name only the check" \
	      "tile=$$cases/route_check_misses_tile.summary cluster=$$cases/route_check_misses_cluster.summary:$$cases/route_check_item_rows.pending:misses beside rows for other items" \
	      "cluster=$$cases/route_check_worse_cluster.summary:$$cases/route_check_item_rows.pending:a setup miss worse than its row" \
	      "tile=$$cases/route_check_after_fill.summary:$$cases/route_check_item_rows.pending:violations of the router's check after fill" \
	      "cluster=$$cases/route_check_c32_cluster.summary:signoff/pending:C32's setup at SS against the pending list"; do \
	    levels=$${run%%:*}; rest=$${run#*:}; rows=$${rest%%:*}; what=$${rest#*:}; \
	    if python3 scripts/signoff/route_check.py $$(for level in $$levels; do echo --level $$level; done) \
	        --pending $$rows > /dev/null; then \
	      echo "route_check passed $$what"; status=1; \
	    else echo "route_check failed on $$what, as it must"; fi; \
	  done; exit $$status

# Flat timing of the cluster with each tile copy's netlist and parasitics, in
# both modes at SS and FF, one session each
TILE_SIGNOFF_SPEF_SLOW ?= $(TILE_BUILD)/9_final_slow.spef
TILE_SIGNOFF_SPEF_FAST ?= $(TILE_BUILD)/9_final_fast.spef
CLUSTER_SIGNOFF_SPEF_SLOW ?= $(CLUSTER_BUILD)/9_final.slow.spef
CLUSTER_SIGNOFF_SPEF_FAST ?= $(CLUSTER_BUILD)/9_final.fast.spef
FLAT_TIMING := $(SIGNOFF_BUILD)/flat_timing
FLAT_TIMING_RUNS := func:slow func:fast shift:slow shift:fast

.PHONY: flat-timing flat-timing-bad

# flat-timing-sessions: folder, runs, SDC of a mode with MODE in place of its name
define flat-timing-sessions
	@mkdir -p $(1)
	@for run in $(2); do mode=$${run%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then tile_spef=$(TILE_SIGNOFF_SPEF_SLOW); cluster_spef=$(CLUSTER_SIGNOFF_SPEF_SLOW); \
	  else tile_spef=$(TILE_SIGNOFF_SPEF_FAST); cluster_spef=$(CLUSTER_SIGNOFF_SPEF_FAST); fi; \
	  rm -f $(1)/$$mode.$$corner.txt; \
	  $(SIGNOFF_RUN) env CORNER=$$corner MODE=$$mode SDC=$(subst MODE,$$mode,$(3)) \
	    TILE_NETLIST=$(FLAT_TIMING)/tile.v CLUSTER_NETLIST=$(FLAT_TIMING)/cluster.v \
	    TILE_SPEF=$$tile_spef CLUSTER_SPEF=$$cluster_spef SUMMARY=$(1)/$$mode.$$corner.txt \
	    SRAM_LEF=$(LEF_DIR)/fakeram_256x64.lef SRAM_LIB=$(LIB_DIR)/fakeram_256x64.lib \
	    $(PNR) -log $(1)/$$mode.$$corner.log scripts/signoff/flat_timing.tcl > /dev/null 2>&1 \
	    || echo "the $$mode $$corner session did not finish, see $(1)/$$mode.$$corner.log"; \
	done
endef

FLAT_TIMING_SPEFS = $(TILE_SIGNOFF_SPEF_SLOW) $(TILE_SIGNOFF_SPEF_FAST) $(CLUSTER_SIGNOFF_SPEF_SLOW) $(CLUSTER_SIGNOFF_SPEF_FAST)

flat-timing:
	$(call need-file,$(TILE_SIGNOFF_DB),flat_timing)
	$(call need-file,$(CLUSTER_SIGNOFF_DB),flat_timing)
	@for spef in $(FLAT_TIMING_SPEFS); do test -f $$spef || { echo "FAIL flat_timing: $$spef is missing"; exit 1; }; done
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(FLAT_TIMING)/tile.v,flat_timing)
	$(call write-netlist,$(CLUSTER_SIGNOFF_DB),$(FLAT_TIMING)/cluster.v,flat_timing)
	$(call flat-timing-sessions,$(FLAT_TIMING),$(FLAT_TIMING_RUNS),constraints/cluster_MODE.sdc)
	@python3 scripts/signoff/flat_timing_verdict.py $(foreach run,$(FLAT_TIMING_RUNS),$(FLAT_TIMING)/$(subst :,.,$(run)).txt)

# The functional constraints with two nanoseconds more clock uncertainty, in
# one session
flat-timing-bad:
	$(call need-file,$(TILE_SIGNOFF_DB),flat_timing)
	$(call need-file,$(CLUSTER_SIGNOFF_DB),flat_timing)
	@for spef in $(FLAT_TIMING_SPEFS); do test -f $$spef || { echo "FAIL flat_timing: $$spef is missing"; exit 1; }; done
	$(call write-netlist,$(TILE_SIGNOFF_DB),$(FLAT_TIMING)/tile.v,flat_timing)
	$(call write-netlist,$(CLUSTER_SIGNOFF_DB),$(FLAT_TIMING)/cluster.v,flat_timing)
	$(call flat-timing-sessions,$(FLAT_TIMING)/bad,func:slow,tests/cases/flat_timing_bad.sdc)
	@python3 scripts/signoff/flat_timing_verdict.py $(FLAT_TIMING)/bad/func.slow.txt | tee $(FLAT_TIMING)/bad/verdict.txt; \
	  grep -q '^FAIL flat_timing: setup WNS' $(FLAT_TIMING)/bad/verdict.txt \
	    || { echo "flat_timing did not time the constraints with added uncertainty"; exit 1; }; \
	  echo "flat_timing failed on the constraints with added uncertainty, as it must"

# Peak activity: the bench's peak run with one tile instance as its final
# netlist, traced over a window of steady issue that starts once every
# pipeline is full and ends inside the second pass. The window's SAIF gives
# every net of that tile, and a table of the cluster's bits is made from it.
PEAK_ACTIVITY := $(SIGNOFF_BUILD)/peak_activity
PEAK_RUN_SAIF := $(PEAK_ACTIVITY)/peak_run.saif
PEAK_SAIF := $(PEAK_ACTIVITY)/peak.saif
PEAK_SCOPE := peak_activity/bench/dut
PEAK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/cluster.json"))["clocks"][0]["period_ns"])')
PEAK_SKIP_CYCLES := 32
PEAK_WINDOW_CYCLES := 384
GRID_PLACEMENTS := 0 1 2 3 4 5 6 7

# Eight tile netlists took over 20 GB in the simulator's compiler, so one
# tile runs as its netlist and the other seven as RTL. Every lane issues in
# every cycle on random vectors, so any tile stands for all eight. The copy
# of the cluster's RTL differs in that instance's module name alone.
GRID_ACTIVITY_TILE := 0
GRID_TILE_DB ?= $(TILE_SIGNOFF_DB)
PEAK_NETLIST := $(SIGNOFF_BUILD)/peak_netlist
PEAK_TILE_NETLIST := $(PEAK_NETLIST)/tile_netlist.v
PEAK_CLUSTER_RTL := $(PEAK_NETLIST)/cluster.sv
PEAK_SOURCES := $(CELL_MODELS) $(SRAM_MODEL) \
  $(patsubst rtl/cluster/cluster.sv,$(PEAK_CLUSTER_RTL),$(shell python3 -c 'import json; \
    design = json.load(open("designs/cluster.json")); print(" ".join(design["files"] + design["bench"]["files"]))')) \
  $(PEAK_TILE_NETLIST) scripts/signoff/peak_activity.sv

# The kit's models name every cell twice, once for each threshold voltage's
# copy, and carry delays that the simulator drops. The generated code of one
# tile netlist is too large for a single compile, so it is split in groups.
PEAK_GATE_OPTIONS := -Wno-MODDUP -Wno-SPECIFYIGN --output-groups 8

.PHONY: grid-activity

grid-activity: $(PEAK_SAIF)

$(PEAK_NETLIST)/tile.v: $(GRID_TILE_DB)
	$(call need-file,$(GRID_TILE_DB),grid_activity)
	$(call write-netlist,$(GRID_TILE_DB),$@,grid_activity)

$(PEAK_TILE_NETLIST): $(PEAK_NETLIST)/tile.v
	@sed 's/^module tile (/module tile_netlist (/' $< > $@
	@grep -q '^module tile_netlist (' $@ || { echo "FAIL grid_activity: no tile module in $<"; exit 1; }

$(PEAK_CLUSTER_RTL): rtl/cluster/cluster.sv
	@mkdir -p $(@D)
	@sed 's/^\(\s*\)tile u_tile_$(GRID_ACTIVITY_TILE) (/\1tile_netlist u_tile_$(GRID_ACTIVITY_TILE) (/' $< > $@
	@grep -q 'tile_netlist u_tile_$(GRID_ACTIVITY_TILE) (' $@ \
	  || { echo "FAIL grid_activity: no instance u_tile_$(GRID_ACTIVITY_TILE) in $<"; exit 1; }

$(PEAK_RUN_SAIF): $(PEAK_SOURCES) tb/cluster_tb_tests.svh tests/cases/peak_program.hex
	@rm -rf $(PEAK_ACTIVITY) && mkdir -p $(PEAK_ACTIVITY)
	@$(SIGNOFF_RUN) $(call peak_activity_build,$(PEAK_ACTIVITY)/obj,$(PEAK_GATE_OPTIONS) $(PEAK_SOURCES)) \
	  > $(PEAK_ACTIVITY)/build.log 2>&1 \
	  || { echo "FAIL grid_activity: the bench did not build, see $(PEAK_ACTIVITY)/build.log"; exit 1; }
	@$(SIGNOFF_RUN) $(call peak_activity_run,$(PEAK_ACTIVITY)/obj,$@.part,$(PEAK_PERIOD_NS)) \
	  +activity_skip=$(PEAK_SKIP_CYCLES) +activity_cycles=$(PEAK_WINDOW_CYCLES) > $(PEAK_ACTIVITY)/run.log 2>&1; \
	  grep '^ACTIVITY' $(PEAK_ACTIVITY)/run.log; \
	  grep -q '^ACTIVITY window to .* 0 of them held or idle' $(PEAK_ACTIVITY)/run.log \
	    || { echo "FAIL grid_activity: the window is not all issue cycles, see $(PEAK_ACTIVITY)/run.log"; exit 1; }
	@mv $@.part $@

$(PEAK_SAIF): $(PEAK_RUN_SAIF) scripts/signoff/peak_activity.py
	@python3 scripts/signoff/peak_activity.py $< --period-ns $(PEAK_PERIOD_NS) --window-cycles $(PEAK_WINDOW_CYCLES) \
	  --out-saif $@.part --out-dir $(PEAK_ACTIVITY) --scope cluster=$(PEAK_SCOPE) \
	  $(foreach tile,$(GRID_PLACEMENTS),--boundary $(PEAK_SCOPE)/u_tile_$(tile))
	@mv $@.part $@

# Grid note: each tile placement's drop per rail at 1.25 times peak power,
# the cluster's drop at the tile's supply pins plus the tile's own drop with
# the simulated tile's activity. Both analyses run at the peak and are scaled,
# since static drop is linear in current. The analysis runs at SS, whose
# supply is 0.63 V. The databases default to the final ones.
GRID_CLUSTER_DB ?= $(CLUSTER_SIGNOFF_DB)
GRID_TILE_LIB ?= $(CLUSTER_TILE_LIB)
TILE_GRID_SOURCES ?= $(TILE_BUILD)/ir_sources
CLUSTER_GRID_BUMPS ?= $(CLUSTER_BUILD)/power_sources.toml
GRID_NOTE := $(SIGNOFF_BUILD)/grid_note
GRID_SUPPLY_V := 0.63
GRID_SCALE := 1.25
GRID_LIMIT_PCT := 3
SRAM_PEAK_W := 0.0015
GRID_MIN_FLOP_PCT := 90
GRID_MIN_PIN_PCT := 99

.PHONY: grid-note grid-note-bad

grid-note: $(PEAK_SAIF)
	$(call need-file,$(GRID_TILE_DB),grid_note)
	$(call need-file,$(GRID_CLUSTER_DB),grid_note)
	$(call need-file,$(GRID_TILE_LIB),grid_note)
	$(call need-file,$(TILE_GRID_SOURCES)_VDD.csv,grid_note)
	$(call need-file,$(TILE_GRID_SOURCES)_VSS.csv,grid_note)
	$(call need-file,$(CLUSTER_GRID_BUMPS),grid_note)
	@rm -rf $(GRID_NOTE) && mkdir -p $(GRID_NOTE)/cluster
	@python3 scripts/signoff/bump_sources.py $(CLUSTER_GRID_BUMPS) $(GRID_NOTE)/cluster $(GRID_SUPPLY_V)
	@mkdir -p $(GRID_NOTE)/tile
	@cp $(TILE_GRID_SOURCES)_VDD.csv $(GRID_NOTE)/tile/sources_VDD.csv
	@cp $(TILE_GRID_SOURCES)_VSS.csv $(GRID_NOTE)/tile/sources_VSS.csv
	@$(SIGNOFF_RUN) env DB=$(GRID_TILE_DB) SDC=$(TILE_SDC_FUNC) EXTRA_LIBS= MACRO_POWER= INSTANCE_POWER= \
	  ACTIVITY_SAIF=$(PEAK_SAIF) ACTIVITY_SCOPE=$(PEAK_SCOPE)/u_tile_$(GRID_ACTIVITY_TILE) \
	  ACTIVITY_TABLE= ACTIVITY_MIN_PCT=$(GRID_MIN_PIN_PCT) OUT_DIR=$(GRID_NOTE)/tile \
	  $(PNR) -log $(GRID_NOTE)/tile/grid.log scripts/signoff/grid_drop.tcl > /dev/null 2>&1 \
	  || { echo "FAIL grid_note: the tile's analysis did not finish, see $(GRID_NOTE)/tile/grid.log"; exit 1; }
	@$(SIGNOFF_RUN) env DB=$(GRID_CLUSTER_DB) SDC=$(CLUSTER_SDC_FUNC) \
	  EXTRA_LIBS="$(GRID_TILE_LIB) $(LIB_DIR)/fakeram_256x64.lib" MACRO_POWER="fakeram_256x64 $(SRAM_PEAK_W)" \
	  INSTANCE_POWER="$(foreach tile,$(GRID_PLACEMENTS),u_tile_$(tile) $$(cat $(GRID_NOTE)/tile/power.txt))" \
	  ACTIVITY_SAIF=$(PEAK_SAIF) ACTIVITY_SCOPE=$(PEAK_SCOPE) ACTIVITY_TABLE=$(PEAK_ACTIVITY)/cluster.activity \
	  ACTIVITY_MIN_PCT=$(GRID_MIN_FLOP_PCT) \
	  OUT_DIR=$(GRID_NOTE)/cluster $(PNR) -log $(GRID_NOTE)/cluster/grid.log scripts/signoff/grid_drop.tcl > /dev/null 2>&1 \
	  || { echo "FAIL grid_note: the cluster's analysis did not finish"; exit 1; }
	@python3 scripts/signoff/grid_power.py --tile-dir $(GRID_NOTE)/tile --cluster-dir $(GRID_NOTE)/cluster \
	  --placements $(words $(GRID_PLACEMENTS)) --scale $(GRID_SCALE) > $(GRID_NOTE)/power.txt; status=$$?; cat $(GRID_NOTE)/power.txt; exit $$status
	@python3 scripts/signoff/grid_note.py --tile-dir $(GRID_NOTE)/tile --cluster-dir $(GRID_NOTE)/cluster \
	  --supply $(GRID_SUPPLY_V) --scale $(GRID_SCALE) --limit-pct $(GRID_LIMIT_PCT) --note $(GRID_NOTE)/grid_note.csv \
	  --source "$(GRID_TILE_DB) and $(GRID_CLUSTER_DB), activity $(PEAK_SAIF)"

# Voltages in which the cluster drops 15 mV at the third placement's pins
grid-note-bad:
	@mkdir -p $(GRID_NOTE)/bad
	@python3 scripts/signoff/grid_note.py --tile-dir tests/cases/grid_note_bad/tile \
	  --cluster-dir tests/cases/grid_note_bad/cluster --supply $(GRID_SUPPLY_V) --scale $(GRID_SCALE) \
	  --limit-pct $(GRID_LIMIT_PCT) --note $(GRID_NOTE)/bad/grid_note.csv; \
	  if [ $$? -eq 0 ]; then echo "grid_note passed a placement over the limit"; exit 1; fi; \
	  echo "grid_note failed on the placement over the limit, as it must"
