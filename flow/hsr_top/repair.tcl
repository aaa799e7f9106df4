# hsr_top: whether the routed repair stage runs, read by it and by the final stage

# No repair on the routed top: its incremental global route stops with
# GRT-0228 when timing repair runs in it
set routed_repair 0

# scan_en bounded by the shift period in the flow from the clock stage on
source flow/hsr_top/scan_enable.tcl
