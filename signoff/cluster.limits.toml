# Cluster limits from the cluster specification
kind = "block"
kit = "asap7"
cells = 60000

[limits]
# 2.0% at 1.25 times peak power, the cluster's share of the 3% per rail
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Instruction load and result ports, south edge
[[timing.port]]
name = ["load_valid", "load_ready", "load_data*", "result_valid", "result_ready", "result_data*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Neighbor-cluster links, east and west edges
[[timing.port]]
name = ["east_*", "west_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Register port, north edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Each lane issues in at least 85% of cycles on the bench's workload
[[goal]]
figure = "bench_lane_issue_min_pct"
min = 85
