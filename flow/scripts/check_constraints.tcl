# Constraint check

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Read the constraints and keep what the reader says
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set said [utl::redirectStringEnd]
puts $said
if {$failed} {
  error "constraint check: $::env(SDC_FILE) does not read: $message"
}

# Fail on a constraint that matches nothing
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $said]
if {[llength $unmatched]} {
  error "constraint check: [expr {[llength $unmatched] / 2}] warnings of constraints that match nothing"
}
puts "constraint check: every constraint matches"

# Fail on an unconstrained endpoint or an unclocked register
if {![check_setup -verbose]} {
  error "constraint check: the constraints leave gaps (see check_setup above)"
}
puts "constraint check: every endpoint is constrained"
