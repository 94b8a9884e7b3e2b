# Cluster, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Scan and test mode are off in functional operation. The shift paths are
# timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# load and result ports, 45% of clk
set core_outside [at_mean_arrival clk]
set load_in [get_ports {load_valid load_data[*] result_ready}]
set load_out [get_ports {load_ready result_valid result_data[*]}]
set_input_delay {*}$core_outside -max 428.4 $load_in
set_input_delay {*}$core_outside -min 0 $load_in
set_output_delay {*}$core_outside -max 428.4 $load_out
set_output_delay {*}$core_outside -min 0 $load_out

# neighbor links, 55% of clk
set link_in [get_ports {east_tx_ready east_rx_valid east_rx_data[*] west_tx_ready west_rx_valid west_rx_data[*]}]
set link_out [get_ports {east_tx_valid east_tx_data[*] east_rx_ready west_tx_valid west_tx_data[*] west_rx_ready}]
set_input_delay {*}$core_outside -max 523.6 $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max 523.6 $link_out
set_output_delay {*}$core_outside -min 0 $link_out

# register port, 40% of reg_clk
set register_outside [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 2000 $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max 2000 $register_out
set_output_delay {*}$register_outside -min 0 $register_out

# resets
# rst_n and reg_rst_n are asynchronous and reach only the first flop of their
# reset synchronizers. Their wires are bounded to one period of the clock that
# samples them, and their hold checks are dropped.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The core synchronizer's test-mode bypass is a multiplexer built of gates,
# through which the timer still traces rst_n with test_mode at 0. In this
# mode the pin reaches only the synchronizer's first flop, so its paths to
# the tiles' reset pins, to every other register and to the clock gate
# enables, which open during reset, are false.
set_false_path -from [get_ports rst_n] -to [get_pins u_tile_*/rst_n]
set_false_path -from [get_ports rst_n] -to [get_cells -filter "full_name !~ u_core_reset.meta_q*" [all_registers]]
set_false_path -from [get_ports rst_n] -to [get_pins *u_icg/ENA]

# clock crossings
# clk and reg_clk are asynchronous. The register port passes a request level
# and the core an acknowledge level through two-flop synchronizers, and the
# address, write data and read data beside them are held stable from before
# the level changes until after it has been synchronized. The paths between
# the two clocks are therefore bounded to one core period of data path, the
# payload into the core excepted below, and their hold checks are dropped.
set_max_delay 952 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The payload flops of the register side load at the reg_clk edge that
# raises the request. The core reads them only in its access, at the second
# clk edge after the one at which the request synchronizer's first flop took
# the new level, and that edge came after the request flop's own delay. So
# the payload has two core periods, less 104 ps that we keep for the skew
# between the two clock trees. The payload never changes while the request
# is high, and the core does not read it while the request is low.
set register_payload [get_cells {u_register_port.address_q* u_register_port.write_q* u_register_port.write_data_q*}]
set_max_delay 1800 -ignore_clock_latency -from $register_payload -to [get_clocks clk]

# scan ports, 10% of their chain's clock
# The chains carry functional data in this mode and nothing outside samples
# them. A small delay keeps their wires timed against the clock of the
# chain's flops: chain 39 holds the register-clock flops, every other chain
# is on clk, as in shift mode. Timed against clk, chain 39's ports made a
# crossing into and out of the register clock's domain that sign-off listed
# as unnamed (C21) and that the flow's repair took for its worst path.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports {scan_in[39]}]
set register_scan_out [get_ports {scan_out[39]}]
set_input_delay {*}$core_outside -max 95.2 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 95.2 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 500 $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max 500 $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out
