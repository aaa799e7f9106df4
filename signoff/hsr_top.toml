# hsr_top: the macro, with eight hsr_tile instances as a hardened block
include = "signoff/hsr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hsr_top/1_synth.v"
odb = "build/hsr_top/6_final.odb"
gds = "build/hsr_top/6_final.gds"

# Port budgets that the specification leaves to the project: the scan pins in
# func, and every port in shift, where the tester drives and samples with 40%
# of the cycle (constraints/hsr_top.sdc).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/hsr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "hsr_tile"
lef = "build/hsr_tile/views/hsr_tile.lef"
gds = "build/hsr_tile/6_final.gds"
lib = { slow = "build/hsr_tile/views/hsr_tile_SS.lib", fast = "build/hsr_tile/views/hsr_tile_FF.lib", typical = "build/hsr_tile/views/hsr_tile_TT.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "depth_ld_data[24]", "depth_ld_data[25]", "depth_ld_data[26]", "depth_ld_data[27]", "depth_ld_data[28]", "depth_ld_data[29]", "depth_ld_data[30]", "depth_ld_data[31]", "depth_ld_data[56]", "depth_ld_data[57]", "depth_ld_data[58]", "depth_ld_data[59]", "depth_ld_data[60]", "depth_ld_data[61]", "depth_ld_data[62]", "depth_ld_data[63]", "depth_ld_data[88]", "depth_ld_data[89]", "depth_ld_data[90]", "depth_ld_data[91]", "depth_ld_data[92]", "depth_ld_data[93]", "depth_ld_data[94]", "depth_ld_data[95]", "depth_ld_data[120]", "depth_ld_data[121]", "depth_ld_data[122]", "depth_ld_data[123]", "depth_ld_data[124]", "depth_ld_data[125]", "depth_ld_data[126]", "depth_ld_data[127]"]
reason = "the APB address is a byte address whose bits 1:0 are ignored, and the tag byte of every loaded sample is replaced by 255, so a depth word's four tag bytes are never read (Brickyard-HSR interfaces, sections Top-level ports and Depth load)"

# Clock-domain crossings, as the specification lists them (Brickyard-HSR
# specification, sections APB and its crossings, and Clocks, resets and test),
# by the final netlist's register names.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_reg", "u_apb_core.ack_toggle_reg", "u_apb_core.clear_held_reg"]
reason = "the APB channel's request and acknowledge toggles and the core's clear_held flag, each into a two-flop synchroniser (hsr_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg"]
reason = "the core reset pin into its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1_reg"]
reason = "the APB reset pin into its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_reg", "u_apb_reset_sync.stage2_reg"]
reason = "each domain's synchronised reset crosses into the other through a reset synchroniser of its own, so that the APB side ends accesses at once while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data[*]_reg", "u_apb.request_write_reg", "u_apb.request_index[*]_reg"]
reason = "the request's address and data are held from before the request toggle until after its acknowledge, and the core uses them only while its synchronised request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.response_data[*]_reg", "u_apb_core.response_error_reg"]
reason = "the core's response is held from before its acknowledge toggle until the next request, and the APB side reads it only once its synchronised acknowledge equals its request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the top's own scan outputs low"
