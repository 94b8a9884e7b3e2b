include = ["signoff/tile.limits.toml", "signoff/tile_power.toml"]
design = "designs/tile.json"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# Tile port budgets, from the mean clock arrival. hold, import_word and result
# are corrected from the first split by the cluster's placed timing of the
# hold loop and of the exchange.
[[timing.port]]
name = ["instr*", "instr_valid"]
modes = ["func"]
input_pct = [0.0, 35.0]

# Corrected from the cluster's placed timing of run C12
[[timing.port]]
name = ["hold"]
modes = ["func"]
input_pct = [0.0, 80.0]

# Corrected from the cluster's placed timing of run C12
[[timing.port]]
name = ["import_word*"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["hold_req"]
modes = ["func"]
output_pct = [0.0, 85.0]

[[timing.port]]
name = ["result*"]
modes = ["func"]
output_pct = [0.0, 88.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Shift mode, every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Scan flops and chains come in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# Grid feeds at the cluster's M7 straps, written by the tile's grid step
[[rebuilt]]
committed = "signoff/tile_power.toml"
built = "build/tile/power_sources.toml"

[routing]
top_supply_layer = "M6"

[files]
synth = "build/tile/synth/tile.v"
def = "build/tile/9_final.def"
gds = "build/tile/tile.gds"
