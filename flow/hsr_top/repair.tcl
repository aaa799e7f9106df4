# hsr_top: whether the routed repair stage runs, read by it and by the final stage

# Timing and electrical repair on the routed top with its extracted
# parasitics, then every wire routed again from the guides. On run 69's
# routed database this took setup from -255.7 to -32.5 ps and hold from
# -14.8 to -5.1 ps, with 69 router markers after four rounds against the
# routing stage's 85 (run 73). With only the touched nets routed again, the
# router counted 2.86 million markers in its first round there. The repair
# estimates the nets that it changes from placement, because timing repair
# in the incremental global route stopped with RSZ-0074 on the routed top.
set routed_repair 1
set repair_global_route full
set repair_rewire all
# The router's last round after the repair (the first is round 0). This is
# the top's final routing, since the routing stage's wires are all removed
# here, so it runs until no marker is left, up to round 19: rounds 4 and on
# work only where markers are. A marker the router leaves can be a gap
# under 18 nm at a line end, which the drc deck does not count and the
# metal-gap check (flow/checks/metal_gaps.py) measures.
set repair_last_round 19

# Hold margin of this stage's repair, over the 5 ps of the stages before it:
# routing every wire again took run 73's hold from the resizer's +5.0 ps to
# -5.1 ps on extracted parasitics (sign-off: -2.2 ps at FF), so the repair
# aims 10 ps higher.
set hold_margin 15

# Eleven threads, as in the routing stage, since the result repeats only at
# a fixed count
set repair_threads 11

# scan_en bounded by the shift period in the flow from the clock stage on
source flow/hsr_top/scan_enable.tcl
