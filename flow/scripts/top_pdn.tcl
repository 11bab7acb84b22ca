# Top power grid

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Bumps stand on a 50 um checkerboard from (25, 25). Under each bump column
# runs a pair of M9 straps, VDD 4 um west of the column and VSS 4 um east,
# so that each bump lands on the strap of its own net. M8 runs across the
# whole row and crosses the shards' M7 pins. The lower layers feed the
# top's own cells in the southern strip and are cut at the shards.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.4 -pitch 50.0 -offset 20.2

# Join the layers
# pdngen's own vias above M6 stand too close for the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Shard supply pins
define_pdn_grid -name shards -voltage_domains CORE -macro -cells {rse_shard} -halo {0.5 0.5}
add_pdn_connect -grid shards -layers {M7 M8} -cut_pitch {0.078 0.078}

# Rule table supply pins
define_pdn_grid -name rules -voltage_domains CORE -macro -cells {fakeram7_.*} -halo {1.0 1.0}
add_pdn_connect -grid rules -layers {M4 M5}
