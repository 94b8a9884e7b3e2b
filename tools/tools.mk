# Tool commands for the flow. Only this folder names the tools.

# Placement and repair depend on the thread count, so it is fixed for repeatable runs
THREADS := 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Cell libraries, LVT first, SLVT beside it
vt_libs = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SLOW := $(call vt_libs,SS)
LIB_TYPICAL := $(call vt_libs,TT)
LIB_FAST := $(call vt_libs,FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of synthesis: the smallest drive strengths crowd the pins,
# scan flops and gates come in later or by instance, DFFHQx4 has no scan twin,
# and no flop may have an asynchronous control.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFL*

# Synthesis: gatesyn with tools/synth.tcl
SYNTH_TCL := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH = env THREADS=$(THREADS) LIBS="$(LIB_SLOW)" LEFS="$(TECH_LEF) $(CELL_LEFS)" \
  DONT_USE="$(DONT_USE)" EFFORT=$(SYNTH_EFFORT) gatesyn $(SYNTH_TCL)

# Layout: laypnr runs an OpenROAD script and exits
PNR = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PLACE_SETTINGS=tools/place_settings.tcl \
  LIB_SLOW="$(LIB_SLOW)" LIB_TYPICAL="$(LIB_TYPICAL)" LIB_FAST="$(LIB_FAST)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  laypnr -threads $(THREADS) -no_splash -exit

# Pictures: OpenROAD itself, off screen
PICTURE = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" openroad -threads $(THREADS) -no_splash -exit

# Sign-off
SIGNOFF = signoff

# The cluster's own tool commands
-include tools/cluster.mk
