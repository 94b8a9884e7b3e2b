include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster.json"

# The tile's abstract as the layout reads it: the tile flow's views, with the
# LEF's M6 obstruction dropped (flow/cluster/cluster.mk says why)
[vars]
tile_views = "build/cluster/tile"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Scan ports in the functional mode carry no data for anyone outside; the
# SDC times their wires against clk with 10% outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Shift mode, as constraints/cluster_shift.sdc sets them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["load_valid", "load_ready", "load_data*", "result_valid", "result_ready", "result_data*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["east_*", "west_*"]
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["shift"]
input_pct = [0.0, 25.0]

# Hardened tile, placed eight times: the routed tile's views and layout
[[macro]]
name = "tile"
lef = "$tile_views/tile.lef"
gds = "build/tile/tile.gds"
lib = { slow = "$tile_views/tile_slow.lib", typical = "$tile_views/tile_typical.lib", fast = "$tile_views/tile_fast.lib" }

# The kit's model ORs writes; ours replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tests/models/fakeram_256x64.sv"]

# The cycle counters' upper halves step only past 65,536 counts, which takes
# about 80,000 cycles, too long for the twelve runs of the design file
[[extra_bench]]
top = "cluster_tb"
files = ["tb/cluster_model_pkg.sv", "tb/netlist_pkg.sv", "tb/program_pkg.sv", "tb/cluster_bus.sv", "tb/cluster_bench_pkg.sv", "tb/cluster_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=counter_wrap +watchdog_ns=120000"]

# Run state code that nothing loads
[[coverage.exclude]]
module = "sequencer"
text = ["default: state_d = IDLE;"]
reason = "the run state is loaded only with IDLE, FETCH or DRAIN, so no input reaches the fourth code"

# Crossings of the register port and the raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q*", "u_control_registers.acknowledge_q*"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write_q*", "u_register_port.address_q*", "u_register_port.write_data_q*", "u_control_registers.read_data_q*"]
reason = "payload and read data held stable around the synchronized request and acknowledge"

# Bits 63:49 of a result beat are zero by the interface's beat format
[[allow]]
what = "constant_output"
names = ["result_data[49]", "result_data[50]", "result_data[51]", "result_data[52]", "result_data[53]", "result_data[54]", "result_data[55]", "result_data[56]", "result_data[57]", "result_data[58]", "result_data[59]", "result_data[60]", "result_data[61]", "result_data[62]", "result_data[63]"]
reason = "the result beat's bits 63:49 are specified as zero; the pass number takes 16 bits and the pair one"

# Scan flops and the cluster's own chains come in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[rebuilt]]
committed = "signoff/cluster_bumps.toml"
built = "build/cluster/power_sources.toml"

[power]
workload = "test=peak"

[routing]
top_supply_layer = "M9"

[files]
synth = "build/cluster/synth/cluster.v"
def = "build/cluster/9_final.def"
gds = "build/cluster/9_final.gds"
