# Tool commands of the project's own checks: four-state gate-level simulation
# with Poppy, and equivalence with eqcheck

include tools/eqcheck.mk

# gate_sim: top module, include folders, defines, source files
gate_sim = poppy sim -nospecify --threads 1 --seed 1 --top $(1) $(addprefix +incdir+,$(2)) \
  $(addprefix +define+,$(3)) $(4)
