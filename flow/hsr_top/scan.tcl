# hsr_top scan settings: the top's own chains on scan bits 16 to 18

# Chains by clock
#
# Bits 15 to 0 are the tiles' chains, stitched inside each tile. The core
# domain holds all but about 150 of the top's 9,000 flops, so it takes two
# chains and the APB registers take one short chain, as the interface assigns
# the bits. The two core chains set the load time.
set scan_chains {
    core_clk {16 17}
    apb_clk {18}
}

# Synchronisers, whose flops stay off the chains as the specification asks.
# None of them can then end a chain, where its first stage would drive the
# scan output.
set scan_synchronisers {
    u_core_reset_sync
    u_apb_reset_sync
    u_apb/u_ack_sync
    u_apb/u_core_reset_sync
    u_apb/u_clear_held_sync
    u_apb_core/u_request_sync
    u_apb_core/u_apb_reset_sync
}

# Flop order
#
# The top's flops are sparse, a few to a row across the whole L. Walked a row
# at a time, the core chains took 100 mm of wire and the longest hops loaded
# functional outputs with up to 24 fF. Bands of 32 rows (8.64 um), each walked
# as one row, take 23 mm.
set scan_band 8.64

# The scan flops' longer setup and clock-to-output cost about 20 ps on the
# visibility and hub paths that placement had just closed, so the stage
# repairs setup once, as placement does.
set scan_repair_timing 1
