# Hold repair on the extracted routes

# The flow repairs hold on placement and global-route estimates, and the
# routed top kept 1.9 to 2.4 ps of hold at the fast corner on port paths of
# the register port (top_route_11, flat timing). Hold is repaired here once
# more on the extracted routes, with the margin of the earlier repairs, and
# the new buffers are placed among the standing cells and routed.
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}

balance_extract
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing -hold -hold_margin 10

# Place the new buffers around the standing cells
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "hold repair: [llength $added] buffers added on the extracted routes"

# Route their nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $added] > 0} {
  detailed_route {*}$::all_args
}
