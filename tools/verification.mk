# Tool commands of the project's own checks: four-state gate-level simulation
# with Poppy, and equivalence with eqcheck

include tools/eqcheck.mk

# gate_sim: top module, include folders, defines, source files
gate_sim = poppy sim -nospecify --threads 1 --seed 1 --top $(1) $(addprefix +incdir+,$(2)) \
  $(addprefix +define+,$(3)) $(4)

# Peak run of the cluster's bench under Verilator, traced to SAIF for the
# grid's activity. The generated C++ is compiled without optimization, which
# builds several times faster and still runs the short window in seconds.
# peak_activity_build: build folder, source files
peak_activity_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
  --timescale 1ns/1ps -Itb --top-module peak_activity --Mdir $(1) -j 1 -o peak_activity \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' $(2)
# peak_activity_run: build folder, SAIF file, period in ns
peak_activity_run = $(1)/peak_activity +test=peak +period_ns=$(3) +activity_file=$(2)
