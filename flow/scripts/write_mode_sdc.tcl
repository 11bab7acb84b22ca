# Constraints of one mode for the hand-off

# The mode files take their port budgets from the routed clock tree, so each
# is read on the routed database with its extracted wires and written out
# with every value resolved. Each mode is read in a session of its own, with
# none of the flow's constraints beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
read_sdc $::env(PROJECT_CONSTRAINTS)/$::env(DESIGN_NAME).$mode.sdc
write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$mode.sdc
puts "hand-off: wrote the $mode constraints of $::env(DESIGN_NAME)"
