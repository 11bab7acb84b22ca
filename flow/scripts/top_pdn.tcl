# Top power grid

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Bumps stand on a 50 um checkerboard from (25, 25), and each lands on the
# M9 straps of its own net under its pad. M8 and M9 carry only power, so they
# are filled with straps of the widest width allowed (2 um) at 1 um spacing,
# VDD and VSS in turn. With a pair of 1.6 um straps every 50 um the top
# dropped 4.6% on VSS at virus power, nearly all of it in M8 and M9. M8
# crosses the shards' M7 pins. The lower layers feed the top's own cells in
# the southern strip and are cut at the shards.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Join the layers
# pdngen's own vias above M6 stand too close for the deck's cut spacing, and
# the wide upper straps would take hundreds of cuts at each crossing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.156 0.156}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.456 0.456}

# Shard supply pins
define_pdn_grid -name shards -voltage_domains CORE -macro -cells {rse_shard} -halo {0.5 0.5}
add_pdn_connect -grid shards -layers {M7 M8} -cut_pitch {0.156 0.156}

# Rule table supply pins
define_pdn_grid -name rules -voltage_domains CORE -macro -cells {fakeram7_.*} -halo {1.0 1.0}
add_pdn_connect -grid rules -layers {M4 M5}
