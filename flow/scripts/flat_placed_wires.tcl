# Placed top wires for flat timing

# Read the cell views for their units
# Without a library the wire values are taken in farads and ohms, and the
# estimate comes out some 1e15 times too large.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Estimate the wires of the placed top
# This stands in for the routed top's extraction until there is one. The
# estimate depends on the wire values only, which the kit gives once for all
# corners, so one file serves both.
read_db $::env(FLAT_TOP_DB)
source $::env(FLAT_WIRE_RC)
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
puts "flat wires: estimated the placed top's wires into $::env(FLAT_TOP_SPEF)"
