# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set hold_margin $::env(ROUTE_HOLD_MARGIN)
set report [open $::env(REPORTS_DIR)/eco.rpt w]

proc eco_say {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

# Record the standing cells, to count what the change adds and moves
set fill_masters $::env(FILL_CELLS)
proc eco_is_fill {master_name} {
  global fill_masters
  return [expr {[lsearch -exact $fill_masters $master_name] >= 0}]
}
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edits named by the patch
set added {}
set touched [dict create]
proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $block $name
}

proc eco_find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_connect {inst pin net_name} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
  dict set touched $net_name 1
}

proc eco_cell {name master_name connections} {
  global db block added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  lappend added $inst
  return $inst
}

proc eco_reconnect {inst_name pin net} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  eco_connect $inst $pin $net
}

# A new register takes its neighbour's cell, clock leaf and scan enable, and
# follows it in its scan chain. The flop has only QN, so an inverter on the
# hop after it keeps the chain's length odd by one flop and its sense as it was.
set registers {}
proc eco_register {name anchor_name data output} {
  global block prefix registers
  set anchor [$block findInst $anchor_name]
  set master [[$anchor getMaster] getName]
  set anchor_out [[$anchor findITerm QN] getNet]
  set next {}
  foreach iterm [$anchor_out getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [$inst findITerm SE] ne "NULL") || [string match scan_hop_buffer_* [$inst getName]]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco: the chain after $anchor_name is not one pin ([llength $next])"
  }
  set next [lindex $next 0]
  set inst [eco_cell $name $master [list D $data QN $output \
    CLK [[[$anchor findITerm CLK] getNet] getName] \
    SE [[[$anchor findITerm SE] getNet] getName] SI [$anchor_out getName]]]
  eco_net ${prefix}scan
  eco_cell ${prefix}scan_inverter INVx1_ASAP7_75t_R [list A $output Y ${prefix}scan]
  eco_connect [$next getInst] [[$next getMTerm] getName] ${prefix}scan
  lappend registers [list $inst $anchor]
  eco_say "register $name on [[[$anchor findITerm CLK] getNet] getName] after $anchor_name,\
    its QN inverted into [[$next getInst] getName]/[[$next getMTerm] getName]"
}

global_route -start_incremental
source $::env(ECO_PATCH)
eco_say "[llength $added] cells added by the patch"

# Join the supply pins of the new cells
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# Place new cells among the standing ones
# Each goes to the mean of the standing cells that it connects, a register
# beside its neighbour. The filler cells under that spot make room, so that
# legalizing moves only new cells.
proc eco_target {inst placed} {
  global standing registers
  foreach pair $registers {
    if {[lindex $pair 0] eq $inst} {
      return [[lindex $pair 1] getLocation]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && ([dict exists $standing [$peer getName]] || [lsearch -exact $placed $peer] >= 0) \
            && ![[$peer getMaster] isBlock]} {
        set location [$peer getLocation]
        lappend xs [lindex $location 0]
        lappend ys [lindex $location 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc eco_place {cells} {
  global block standing
  set window 3000
  set cleared 0
  # cells that connect only new cells follow those
  set placed {}
  set waiting $cells
  while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
      set target [eco_target $inst $placed]
      if {$target eq {}} {
        lappend next $inst
        continue
      }
      lassign $target x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed $inst
      foreach filler [$block getInsts] {
        if {![eco_is_fill [[$filler getMaster] getName]]} {
          continue
        }
        lassign [$filler getLocation] fx fy
        if {abs($fx - $x) <= $window && abs($fy - $y) <= 540} {
          odb::dbInst_destroy $filler
          incr cleared
        }
      }
    }
    if {[llength $next] == [llength $waiting]} {
      error "eco: no place found for [llength $next] cells"
    }
    set waiting $next
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $cleared
}

set cleared [eco_place $added]
eco_say "$cleared filler cells cleared for the new cells"
foreach inst $added {
  lassign [$inst getLocation] x y
  eco_say [format "  %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Route the changed nets again, global then detailed
proc eco_route {} {
  global block touched
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -or_seed 1 -droute_end_iter 64 -verbose 1
  return $count
}
eco_say "[eco_route] nets routed again"

# Pad the changed paths short of hold on the extracted routes
proc eco_endpoints {} {
  global added block
  set pins {}
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$inst findITerm SE] ne "NULL" && $pin in {D SI}} {
        lappend pins "[$inst getName]/$pin"
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_slack {pin delay corner} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -scenes $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_extract {} {
  set spef $::env(RESULTS_DIR)/eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

eco_extract
set pads {}
foreach pin [eco_endpoints] {
  foreach corner $::env(CORNERS) {
    set slack [eco_slack $pin min $corner]
    set count 0
    while {$slack ne "" && $slack < $hold_margin} {
      if {$count == 4} {
        error "eco: $pin still short of hold by [expr {$hold_margin - $slack}] ps at $corner"
      }
      set name ${prefix}hold_[llength $pads]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list [get_pins $pin]] -buffer_name $name -net_name ${name}_y
      lappend pads [$block findInst $name]
      dict set ::touched ${name}_y 1
      eco_say [format "%s held by %.1f ps at %s: delay cell %s" $pin $slack $corner $name]
      set slack [eco_slack $pin min $corner]
      incr count
    }
  }
}
if {[llength $pads] > 0} {
  foreach inst $pads {
    foreach iterm [$inst getITerms] {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  eco_place $pads
  lappend added {*}$pads
  eco_say "[eco_route] nets routed again after [llength $pads] delay cells"
  eco_extract
}

# Timing of every changed endpoint
foreach pin [eco_endpoints] {
  set line "  $pin"
  foreach corner $::env(CORNERS) {
    append line [format "  %s setup %s hold %s" $corner [eco_slack $pin max $corner] [eco_slack $pin min $corner]]
  }
  eco_say $line
}

# Fill the rows again and check the placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count what changed against the start
set counts [dict create added 0 moved 0 resized 0 removed 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[eco_is_fill [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $standing $name]} {
    dict incr counts added
  } else {
    lassign [dict get $standing $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
    }
    if {$location ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
}
dict for {name record} $standing {
  if {![dict exists $present $name] && ![eco_is_fill [lindex $record 0]]} {
    dict incr counts removed
  }
}
eco_say "cells: [dict get $counts added] added, [dict get $counts moved] moved, [dict get $counts resized] resized, [dict get $counts removed] removed, leaving filler cells aside"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The final report takes the routed design's constraints from both names
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
