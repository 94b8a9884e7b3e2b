# Cluster, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Shift holds scan enable and test mode high: the flops take their scan
# inputs, clock gates are open and the reset synchronizers pass their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The instruction SRAM has only a typical view, so it takes twice the usual
# derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan chains, half of the shift period
# Chain 39 holds the register-clock flops, every other chain is on clk.
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports {scan_in[39]}]
set register_scan_out [get_ports {scan_out[39]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 5000 $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max 5000 $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out

# load and result ports, 45% of clk
set load_in [get_ports {load_valid load_data[*] result_ready}]
set load_out [get_ports {load_ready result_valid result_data[*]}]
set_input_delay {*}$core_outside -max 4500 $load_in
set_input_delay {*}$core_outside -min 0 $load_in
set_output_delay {*}$core_outside -max 4500 $load_out
set_output_delay {*}$core_outside -min 0 $load_out

# neighbor links, 55% of clk
set link_in [get_ports {east_tx_ready east_rx_valid east_rx_data[*] west_tx_ready west_rx_valid west_rx_data[*]}]
set link_out [get_ports {east_tx_valid east_tx_data[*] east_rx_ready west_tx_valid west_tx_data[*] west_rx_ready}]
set_input_delay {*}$core_outside -max 5500 $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max 5500 $link_out
set_output_delay {*}$core_outside -min 0 $link_out

# register port, 40% of reg_clk
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max 4000 $register_out
set_output_delay {*}$register_outside -min 0 $register_out

# resets, a quarter of the shift period
# The tester holds both resets steady during shift, and test mode carries
# them past the synchronizers straight to the handshake outputs, so they are
# timed as plain inputs with room for that path to an output port.
set_input_delay {*}$core_outside -max 2500 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$register_outside -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]

# clock crossings
# The two clocks come from separate tester channels, and no chain mixes them.
# The functional crossings of the register port stay bounded as in the
# functional mode, and their hold checks are dropped.
set_max_delay 952 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The register side's payload gets the two core periods of the functional
# mode, since the core reads it under the same handshake.
set register_payload [get_cells {u_register_port.address_q* u_register_port.write_q* u_register_port.write_data_q*}]
set_max_delay 1800 -ignore_clock_latency -from $register_payload -to [get_clocks clk]
