# hsr_tile: the hardened depth-test tile
include = "signoff/hsr_tile.limits.toml"
design = "designs/hsr_tile.json"

[files]
synth = "build/hsr_tile/1_synth.v"
odb = "build/hsr_tile/6_final.odb"
gds = "build/hsr_tile/6_final.gds"

# Port budgets of the hardened tile. Every input is registered at the pins and
# every output comes from a flop, so the top keeps 700 ps of each cycle and the
# tile 160 ps (constraints/hsr_tile.sdc derives the split). scan_en is a test
# pin held by case analysis in func; in shift the tester drives it at the edge.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
