# Equivalence of each level's last netlist with its RTL, proved by eqcheck
# with the stages of the synthesis run as hints

EQUIVALENCE_BUILD ?= build/scripts/equivalence
EQUIVALENCE_CPUS ?= 14
EQUIVALENCE_WALL_S ?= 1800

# The last database of the CI flow at each level
TILE_EQUIV_STAGE ?= 9_final
CLUSTER_EQUIV_STAGE ?= 9_final
TILE_EQUIV_DB ?= $(TILE_BUILD)/$(TILE_EQUIV_STAGE).odb
CLUSTER_EQUIV_DB ?= $(CLUSTER_BUILD)/$(CLUSTER_EQUIV_STAGE).odb

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: equivalence tile-equivalence cluster-equivalence equivalence-bad

equivalence: tile-equivalence cluster-equivalence

# eqcheck-inputs: folder, top, database, RTL files, Liberty files, synthesis folder
# The reference leaves out the scan outputs, which the RTL ties low, and the
# netlist loses them too.
define eqcheck-inputs
	@test -f $(3) || { echo "FAIL equivalence $(1): $(3) is missing"; exit 1; }
	@test -d $(6)stages || { echo "FAIL equivalence $(1): $(6)stages is missing"; exit 1; }
	@rm -rf $(EQUIVALENCE_BUILD)/$(1) && mkdir -p $(EQUIVALENCE_BUILD)/$(1)/in $(EQUIVALENCE_BUILD)/$(1)/out
	@cp -r $(6)stages $(EQUIVALENCE_BUILD)/$(1)/in/stages
	@taskset -c $(EQUIVALENCE_CPUS) gatesyn ref --top $(2) $(addprefix --lib ,$(5)) --remove-port scan_out \
	  -o $(EQUIVALENCE_BUILD)/$(1)/in/ref.v --findings $(EQUIVALENCE_BUILD)/$(1)/in/findings.txt $(4) \
	  > $(EQUIVALENCE_BUILD)/$(1)/ref.log 2>&1 || { echo "FAIL equivalence $(1): no reference"; tail -3 $(EQUIVALENCE_BUILD)/$(1)/ref.log; exit 1; }
	@taskset -c $(EQUIVALENCE_CPUS) env DB=$(3) NETLIST=$(EQUIVALENCE_BUILD)/$(1)/in/net.v $(PNR) -log $(EQUIVALENCE_BUILD)/$(1)/net.log \
	  scripts/signoff/equivalence_netlist.tcl > /dev/null 2>&1 || { echo "FAIL equivalence $(1): no netlist from $(3)"; exit 1; }
endef

# eqcheck-job: folder, top, clocks, Liberty files, further job lines
define eqcheck-job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: $(call yaml_list,$(4))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call yaml_list,$(3))"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	   echo "threads: 1"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; \
	   $(5) } > $(EQUIVALENCE_BUILD)/$(1)/job.yaml
endef

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/ below it.
# Only exit 0 passes, since a real fault can also end without an answer.
# eqcheck-run: folder, what follows with the exit status in $$status
define eqcheck-run
	@start=$$(date +%s); cd -P $(EQUIVALENCE_BUILD)/$(1) && \
	  taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml > out/stdout.txt 2>&1; status=$$?; \
	  verdict=$$(grep -o 'Verdict: .*' out/stdout.txt | cut -c10-150); \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  echo "$$result equivalence $(1): exit $$status in $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	  $(2)
endef

# A level's proof that fails or ends without an answer fails the target,
# unless signoff/pending lists it as equivalence_LEVEL with its reason
define pending-or-fail
if [ $$status -ne 0 ] && grep -q '^equivalence_$(1) ' $(abspath signoff/pending); then \
	    echo "the failed proof of $(1) is listed in signoff/pending"; exit 0; fi; exit $$status
endef

tile-equivalence: $(TILE_EQUIV_DB)
	$(call eqcheck-inputs,tile,tile,$<,$(TILE_RTL),$(LIB_SLOW),$(dir $(TILE_NETLIST)))
	$(call eqcheck-job,tile,tile,clk,$(LIB_SLOW),echo "reset: {rst_n: 0}"; echo "reset_cycles: 2";)
	$(call eqcheck-run,tile,$(call pending-or-fail,tile))

# The tile and the SRAM are boxes, compared at their pins. With two clocks
# the control rule is off, so glitches on clocks and resets are left to the
# sign-off crossing check.
cluster-equivalence: $(CLUSTER_EQUIV_DB)
	$(call eqcheck-inputs,cluster,cluster,$<,$(CLUSTER_RTL),$(LIB_SLOW) $(CLUSTER_MACRO_LIBS),$(dir $(CLUSTER_NETLIST)))
	@cp $(CLUSTER_MACRO_LIBS) $(EQUIVALENCE_BUILD)/cluster/in/
	$(call eqcheck-job,cluster,cluster,clk reg_clk,$(LIB_SLOW) $(addprefix in/,$(notdir $(CLUSTER_MACRO_LIBS))),echo "control_rule: off"; echo "reset: {rst_n: 0$(comma) reg_rst_n: 0}"; echo "reset_cycles: 6";)
	$(call eqcheck-run,cluster,$(call pending-or-fail,cluster))

# The tile's netlist with one AND gate turned into an OR, which the proof must find
equivalence-bad: $(TILE_EQUIV_DB)
	$(call eqcheck-inputs,tile_bad,tile,$<,$(TILE_RTL),$(LIB_SLOW),$(dir $(TILE_NETLIST)))
	@python3 tests/cases/equivalence_bad.py $(EQUIVALENCE_BUILD)/tile_bad/in/net.v
	$(call eqcheck-job,tile_bad,tile,clk,$(LIB_SLOW))
	$(call eqcheck-run,tile_bad,test $$status -ne 0 || { echo "the proof passed a changed netlist"; exit 1; })
	@echo "the proof found the changed gate$(comma) as it must"
