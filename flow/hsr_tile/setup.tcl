# hsr_tile block settings, by stage

set design hsr_tile
set sdc_file constraints/hsr_tile.sdc

# Synthesis
set rtl_files [lsort [glob -nocomplain rtl/*.v]]
set clock_period 888.8
set abc_vts {LVT RVT SLVT}
set keep_units {hsr_pair_buffer hsr_tile_setup hsr_tile_issue hsr_lane hsr_sample_regs hsr_tile_ctrl hsr_clock_gate}
# One select register per lane. The four lanes' selects hold the same value, and
# merged into one set of seven flops, lane_select[24] drove 87 loads across the
# four lanes and set the tile's worst setup path after routing (run 98).
set keep_registers {hsr_tile_issue lane_select}

# Floorplan
set core_utilisation 0.52
set core_aspect 1.0
set core_margin 1.08
set pin_edge left
set pin_layer M4
set pin_order_file flow/hsr_tile/pin_order.txt
set register_file_module hsr_sample_regs
set register_file_share_max 0.50

# Routing layers, power included
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5

# Placement
set place_density 0.62
# Sites of padding on each side of the register file's logic cells. Packed at
# the core's density, its read and evict multiplexers left the router 1,576
# markers in one 20 x 40 um window after five rounds (run 43).
set region_padding {register_file 1}
