# Tile, scan shift mode

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports. In the cluster the instruction words, the hold and the
# import words come from the spine SRAMs and registers, which the shift clock
# clocks as well, so the earliest change comes as long after the edge as in
# functional mode. The minimum input delays are 47, 38 and 28 ps, just under
# the functional ones (5%, 4% and 3% of the 952 ps period). The configuration
# bus and the reset may change at the edge.
set functional_inputs [get_ports {instr[*] instr_valid hold import_word[*] cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $functional_inputs
set_input_delay {*}$outside -min [expr {0.0047 * $period}] [get_ports {instr[*] instr_valid}]
set_input_delay {*}$outside -min [expr {0.0038 * $period}] [get_ports hold]
set_input_delay {*}$outside -min [expr {0.0028 * $period}] [get_ports {import_word[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {hold_req[*] result[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hold_req[*] result[*]}]
