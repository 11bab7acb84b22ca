# Setup and hold repair on the extracted routes

# The flow repairs on placement and global-route estimates. On the routed
# top the worst paths were input ports: scan_in[7] into u_shard7 kept 32.9 ps
# of setup at the slow corner behind three hold buffers that the clock
# balance of the routed top had left 55 ps beyond need at the fast corner,
# and desc_ready into u_outq 31.7 ps behind a two-drive buffer on a long wire
# (top_route_12). Flat timing read 23.7 ps on the first (make flat-timing).
# Sizing on the extracted wires takes such paths to the margin below, which
# leaves room for the 5 to 10 ps by which flat timing and sign-off read
# below the flow. Hold is then repaired once more with the margin of the
# earlier repairs (the routed top kept 1.9 to 2.4 ps of hold at the fast
# corner on port paths of the register port before this, top_route_11).
# New and resized cells are placed among the standing ones, and their nets
# routed again.
source [file join [file dirname [info script]] clock_balance.tcl]
set route_setup_margin 60
set route_hold_margin $::env(ROUTE_HOLD_MARGIN)
set block [ord::get_db_block]
set standing [dict create]
set standing_nets [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  dict set standing_nets [$inst getName] $names
}

balance_extract
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
# Cells stay where they stand, so that no routed wire is left behind
repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_placing_again
set hold_args {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  lappend hold_args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_args

# New and resized cells move, the rest are held
set movable {}
set locked {}
set counts [dict create added 0 resized 0 removed 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $standing $name]} {
    dict incr counts added
    lappend movable $inst
  } elseif {[dict get $standing $name] ne [[$inst getMaster] getName]} {
    dict incr counts resized
    lappend movable $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route again every net of a moved cell and of a removed buffer
set touched [dict create]
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name master} $standing {
  if {![dict exists $present $name]} {
    dict incr counts removed
    foreach net_name [dict get $standing_nets $name] {
      dict set touched $net_name 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: [dict get $counts added] cells added, [dict get $counts resized] resized,\
  [dict get $counts removed] removed, [dict size $touched] nets to route"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route {*}$::all_args
}
