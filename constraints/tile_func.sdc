# Tile, functional mode

# Core clock
set period 952
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift is off and the clock gates follow their enables in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Instruction fetch from the spine SRAMs
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {instr[*] instr_valid}]
# The earliest word is the SRAM's clock-to-output at FF from a clock that may
# lead the mean by the SRAM branch's skew, still at least 5% of the period.
set_input_delay {*}$outside -min [expr {0.05 * $period}] [get_ports {instr[*] instr_valid}]

# Cluster hold, a register at the spine center whose next value the hold
# requests of cycle n-1 decide, so it has the cycle's first half to reach the
# far tiles and the tile has the second half for its clock gate enables.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports hold]
# The earliest hold is the center register's clock-to-output and the wire to
# the nearest tile, at least 4% of the period at FF.
set_input_delay {*}$outside -min [expr {0.04 * $period}] [get_ports hold]
# The hold requests, for an issue cycle and for a held one, leave a flop or
# one multiplexer of flops, and the center register has the rest of the cycle.
set_output_delay {*}$outside -max [expr {0.80 * $period}] [get_ports {hold_req[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hold_req[*]}]

# Exchange: import words in, lane results out. The import words arrive at
# 65%, not the first split's 50%, corrected from the cluster's placed timing
# of run C12. The results leave at 88%, not 80%, corrected by the cluster's
# placed timing of the exchange.
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {import_word[*]}]
# The earliest import word is the centre register's clock-to-output and the
# wire to the nearest tile, at least 3% of the period at FF. With no minimum
# the tile's hold repair padded these setup-critical inputs.
set_input_delay {*}$outside -min [expr {0.03 * $period}] [get_ports {import_word[*]}]
set_output_delay {*}$outside -max [expr {0.88 * $period}] [get_ports {result[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result[*]}]

# Configuration bus and the synchronized core reset
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]

# Scan ports, which carry data only in shift mode
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
