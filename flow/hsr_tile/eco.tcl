# hsr_tile ECO stage, run on the routed database of a frozen design
#
# No ECO is open for the tile.
error "no ECO is open for hsr_tile"
