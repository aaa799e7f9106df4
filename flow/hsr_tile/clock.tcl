# hsr_tile clock tree stage (4_cts), run on 3_place.odb
#
# Not written yet. The tree must keep the tile's insertion delay at SS within
# the 200 ps that the top's balance assumes, and the SDC is read again once the
# tree is built so that port budgets follow the mean register arrival.
error "the hsr_tile clock tree stage is not written yet"
