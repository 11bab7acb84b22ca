# Flat top with its shards

set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat design: $::env(FLAT_TOP) at the $corner corner in the $mode mode"

# Stop on a missing input
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SHARD_NETLIST FLAT_SHARD_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts "flat design: FAIL, cannot read $::env($name) ($name)"
    exit 2
  }
}
if {[llength $::env(FLAT_LIBS)] == 0 || [llength $::env(FLAT_LEFS)] == 0} {
  puts "flat design: FAIL, no cell views for the $corner corner"
  exit 2
}

# Read the cell and SRAM views of this corner
# The standard cells come first, because the first library sets the time
# unit (ps) that the constraints are written in.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the shard netlist
# Each copy gets a module of its own name, so the copies are found as the
# hierarchical instances whose module starts with the shard's.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SHARD_NETLIST)
link_design -hier $::env(FLAT_TOP)
set shard $::env(FLAT_SHARD)
set shard_copies {}
foreach instance [get_cells -hier -filter "is_hierarchical == 1" *] {
  set module [get_property $instance ref_name]
  if {$module eq $shard || [string match ${shard}_* $module]} {
    lappend shard_copies [get_full_name $instance]
  }
}
set shard_copies [lsort -dictionary $shard_copies]
if {[llength $shard_copies] != $::env(FLAT_SHARD_COPIES)} {
  puts "flat design: FAIL, [llength $shard_copies] copies of $shard, not $::env(FLAT_SHARD_COPIES)"
  exit 2
}
puts "flat design: [llength [get_cells -hier *]] instances, $shard as [join $shard_copies {, }]"

# Read the top's wires, then the same shard wires into every copy
# A net that crosses a shard's edge has entries in both files, and the timer
# adds them up (STA-3280 names such nets).
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $shard_copies {
  read_spef -path $copy $::env(FLAT_SHARD_SPEF)
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation [open $reports/annotation.rpt]
foreach line [split [read $annotation] "\n"] {
  if {[string match Found* $line]} {
    puts "flat design: [string tolower $line 0 0]"
  }
}
close $annotation

# Name the level of a pin or instance
proc design_level {name} {
  foreach copy $::shard_copies {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  return top
}

# Read the mode's constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Apply the sign-off margins
# Sign-off derates every cell and wire by 5 % early and late, and cells with a
# typical view only (the SRAMs) by 10 %. The top's constraints derate only its
# own SRAM, so the shards' SRAMs are derated here as in the shard's own
# constraints. The uncertainties are the sign-off limits of both levels.
set derate 0.05
set typical_derate 0.10
set typical_only [get_lib_cells $::env(FLAT_TYPICAL_ONLY)]
set_timing_derate -early [expr {1 - $derate}] -cell_delay
set_timing_derate -late [expr {1 + $derate}] -cell_delay
set_timing_derate -early [expr {1 - $derate}] -net_delay
set_timing_derate -late [expr {1 + $derate}] -net_delay
set_timing_derate -early [expr {1 - $typical_derate}] -cell_delay $typical_only
set_timing_derate -late [expr {1 + $typical_derate}] -cell_delay $typical_only
set_clock_uncertainty -setup $::env(FLAT_SETUP_UNCERTAINTY) [all_clocks]
set_clock_uncertainty -hold $::env(FLAT_HOLD_UNCERTAINTY) [all_clocks]
puts "flat design: derates [expr {100 * $derate}] %, [expr {100 * $typical_derate}] % on [llength $typical_only] typical-only cells,\
  uncertainty $::env(FLAT_SETUP_UNCERTAINTY) ps setup and $::env(FLAT_HOLD_UNCERTAINTY) ps hold"
