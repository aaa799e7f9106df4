# hsr_top power grid: rails, M5 straps, and the main straps on M8 and M9
#
# The main straps cross the tiles, whose supply pins are their own M5 straps,
# and the memories, whose supply pins run along M4. Signals stay on M1 to M7,
# so M8 and M9 carry power alone.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, M5 on the tile's pitch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# Vias. The stacks from M5 to M8 take a wider cut pitch, because the default
# arrays put V6 cuts 34 nm apart where the rules want 45. M8 to M9 likewise,
# where the default arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the main M8 straps land on the tile's M5 straps
define_pdn_grid -name tile -macro -cells hsr_tile -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078}

# Memories: M5 straps at a fifth of the core's pitch cross their M4 supply
# pins and land on the main M8 straps. Each memory draws about 9 mW over
# 8 x 28 um; on the core's 5.4 um pitch its supply pins met two strap pairs,
# and the memories alone dropped 2.32% of VDD, against 0.99% with these.
define_pdn_grid -name memory -macro -cells $memory_masters \
    -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
