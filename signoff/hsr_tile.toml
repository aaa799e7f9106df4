# hsr_tile: the hardened depth-test tile
include = "signoff/hsr_tile.limits.toml"
design = "designs/hsr_tile.json"

[files]
synth = "build/hsr_tile/1_synth.v"
odb = "build/hsr_tile/6_final.odb"
gds = "build/hsr_tile/6_final.gds"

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
