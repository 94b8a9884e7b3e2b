include = ["signoff/tile.limits.toml", "signoff/tile_power.toml"]
design = "designs/tile.json"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# Tile port budgets, from the mean clock arrival. import_word and result are
# corrected from the first split by the cluster's placed timing of the
# exchange.
[[timing.port]]
name = ["instr*", "instr_valid"]
modes = ["func"]
input_pct = [5.0, 35.0]

# The hold is a register at the spine center (the registered hold of the
# cluster specification), so it arrives by half the period.
[[timing.port]]
name = ["hold"]
modes = ["func"]
input_pct = [4.0, 50.0]

# Corrected from the cluster's placed timing of run C12
[[timing.port]]
name = ["import_word*"]
modes = ["func"]
input_pct = [3.0, 65.0]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["hold_req*"]
modes = ["func"]
output_pct = [0.0, 80.0]

[[timing.port]]
name = ["result*"]
modes = ["func"]
output_pct = [0.0, 88.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Shift mode, every port at half the shift period. The SRAM words, the hold
# and the import words come from cluster SRAMs and registers that the shift
# clock clocks too, so they change no earlier than in functional mode (47,
# 38 and 28 ps after the edge); the configuration bus, the reset and the scan
# inputs may change at the edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.47, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["hold"]
modes = ["shift"]
input_pct = [0.38, 50.0]

[[timing.port]]
name = ["import_word*"]
modes = ["shift"]
input_pct = [0.28, 50.0]

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_in*"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Bits 7:0 of each lane's word are the exchange select and the queue pops,
# which the cluster's copy of the fields acts on; the tile has no use for them
[[allow]]
what = "unread_input"
names = ["instr[0]", "instr[1]", "instr[2]", "instr[3]", "instr[4]", "instr[5]", "instr[6]", "instr[7]",
  "instr[64]", "instr[65]", "instr[66]", "instr[67]", "instr[68]", "instr[69]", "instr[70]", "instr[71]",
  "instr[128]", "instr[129]", "instr[130]", "instr[131]", "instr[132]", "instr[133]", "instr[134]", "instr[135]",
  "instr[192]", "instr[193]", "instr[194]", "instr[195]", "instr[196]", "instr[197]", "instr[198]", "instr[199]",
  "instr[256]", "instr[257]", "instr[258]", "instr[259]", "instr[260]", "instr[261]", "instr[262]", "instr[263]"]
reason = "the exchange select and queue pop fields of each lane's word act in the cluster, which reads its own copy of the SRAM word"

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
