# Wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5
# The platform's clock value (51 ohm/um) is close to M2's, but the tree runs
# on M4 and above. M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Estimates that foretell the extraction, where a level names the script
# that sets them up (ESTIMATE_RULES_TCL)
if {[info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne ""} {
  source $::env(ESTIMATE_RULES_TCL)
}
