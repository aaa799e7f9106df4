# hsr_tile: the hardened depth-test tile
include = "signoff/hsr_tile.limits.toml"
design = "designs/hsr_tile.json"

[files]
synth = "build/hsr_tile/1_synth.v"
odb = "build/hsr_tile/6_final.odb"
gds = "build/hsr_tile/6_final.gds"

# Port budgets of the hardened tile, as constraints/hsr_tile.sdc sets them
# from the top's measured side of each path (specification, Tile port
# budgets). The general entry holds the loosest budget, and each named entry
# tightens it for its ports. The pair, fill and reset inputs take a minimum
# of 20 ps; the scan inputs keep 0 ps. scan_en is a test pin held by case analysis in
# func; in shift the tester drives it at the edge.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.47]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pair_valid"
input_ns = [0.02, 0.52]

[[timing.port]]
name = "pair_end"
input_ns = [0.02, 0.52]

[[timing.port]]
name = "pair_accept"
input_ns = [0.02, 0.52]

[[timing.port]]
name = "pair_buffer"
input_ns = [0.02, 0.52]

[[timing.port]]
name = "pair_row*"
input_ns = [0.02, 0.58]

[[timing.port]]
name = "pair_column*"
input_ns = [0.02, 0.58]

[[timing.port]]
name = "pair_tag*"
input_ns = [0.02, 0.58]

[[timing.port]]
name = "pair_record*"
input_ns = [0.02, 0.70]

[[timing.port]]
name = "fill_valid"
input_ns = [0.02, 0.62]

[[timing.port]]
name = "fill_pair*"
input_ns = [0.02, 0.62]

[[timing.port]]
name = "fill_data*"
input_ns = [0.02, 0.71]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.73]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.02, 0.75]

[[timing.port]]
name = "evict_pair*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "evict_mt*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "evict_buffer"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "evict_valid"
output_ns = [0.0, 0.69]

[[timing.port]]
name = "evict_data*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.71]

[[mode]]
name = "func"
sdc = ["constraints/hsr_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# pair_issued counts the samples issued in a cycle. With four lanes every issue
# cycle takes a whole group of four samples, so its two low bits stay 0. The
# port keeps three bits so that the interface holds for three to five lanes.
[[allow]]
what = "constant_output"
names = ["pair_issued[0]", "pair_issued[1]"]
reason = "with four lanes the issued count is 0 or 4, so its two low bits are constant; the port is sized for three to five lanes"
