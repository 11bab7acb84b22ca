# Constraints of each mode for the hand-off

# The mode files take their port budgets from the routed clock tree, so each
# is read on the routed database with its extracted wires and written out
# with every value resolved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc $::env(PROJECT_CONSTRAINTS)/$::env(DESIGN_NAME).$mode.sdc
  write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$mode.sdc
  puts "hand-off: wrote the $mode constraints of $::env(DESIGN_NAME)"
}
