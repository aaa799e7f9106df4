# hsr_top power grid: rails, straps on M5, M6 and M7, and the main straps on M8
# and M9
#
# The straps cross the tiles, whose supply pins are their own M5 straps, and
# the memories, whose supply pins run along M4. Signals stay on M1 to M7, so
# M8 and M9 carry power alone; the M6 and M7 straps take about a ninth and a
# fifth of those layers' tracks, where run 69's global routes used 6.4% of M6
# and 2.2% of M7.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps: M5 on the tile's pitch, M6 under each M8 strap, M7 across them, and
# the main straps on M8 and M9
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 2.592 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# Vias, each between two neighbouring strap layers. A stack from M5 straight
# to M8 draws its M6 and M7 pads as tall as the M8 strap, where M6 may be at
# most 640 nm wide across its direction, and its M7 pads as narrow as the V7
# cut (run record Top: whole sign-off run); here every pad is a strap of its
# own, 608 nm on M6 and 544 nm on M7 (at the floorplan stage of a scratch
# build, no M6 shape of the grid was taller than 608 nm and no M7 shape
# narrower than 544 nm). The cut pitch keeps V5 to V7 cuts 46 nm
# apart, where the default arrays put them 34 nm apart and the rules want 45;
# M8 to M9 likewise, where the default arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the M6 straps land on the tile's M5 straps
define_pdn_grid -name tile -macro -cells hsr_tile -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch {0.078 0.078}

# Memories: M5 straps at a fifth of the core's pitch cross their M4 supply
# pins and land on the M6 straps. Each memory draws about 9 mW over
# 8 x 28 um; on the core's 5.4 um pitch its supply pins met two strap pairs,
# and the memories alone dropped 2.32% of VDD, against 0.99% with these.
#
# The core's straps keep 0.54 um from a memory's sides only, and reach its top
# and bottom edges: with that margin at the ends too, the two rows along
# those edges had no strap over them, and the row below the upper memories in
# the channel by the hub dropped 2.82% of VSS at run 69's clock-root delay
# buffers (run record Top: whole sign-off run).
define_pdn_grid -name memory -macro -cells $memory_masters \
    -halo {0.54 0 0.54 0} -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
