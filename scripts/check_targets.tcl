# Implementation targets of a routed design

# Run in openroad with the flow's settings in the environment (TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, DESIGN_NAME) and the final DEF in LAYOUT_DEF.
# These are the specification's targets that sign-off does not measure.

set ::check_tag targets
source [file join [file dirname [info script]] layout_checks.tcl]

# Read the design
set block [read_layout {} routed]
set design $::env(DESIGN_NAME)
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances
# Fill and decap are left out of every count, as the specification's
# utilization leaves them out. Taps count towards utilization only.
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
expect {[llength $cells] > 0} "[llength $cells] logic cells, [llength $taps] taps, [llength $macros] macros"

# Utilization: cells, taps and macros over the core
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
# A DEF keeps no core outline, and the top's rows fill only its southern
# strip, so the core is taken from the lowest row to the die's north edge
set core_area [expr {[microns [$die dx]] * ([microns [$die yMax]] - [microns [$core yMin]])}]
set utilization [expr {100.0 * [area_of [concat $cells $taps $macros]] / $core_area}]
if {$design eq "rse_shard"} {
  # The outline was sized for 54%. Hold repair moves the routed figure by
  # about half a point from run to run, so one point either way is allowed.
  expect {abs($utilization - 54.0) <= 1.0} \
    [format "utilization %.1f%% of the %.0f um2 core is 54%% within one point" $utilization $core_area]
} else {
  # The top's rows lie in the southern strip alone, so its own cells are
  # measured against the rows. The specification sets no target for it.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set filled [expr {$row_area > 0 ? 100.0 * [area_of [concat $cells $taps]] / $row_area : 0.0}]
  pass [format "cells and taps fill %.1f%% of the rows' %.0f um2 (no target)" $filled $row_area]
  pass [format "cells, taps and macros fill %.1f%% of the %.0f um2 core (no target)" $utilization $core_area]
}

# SLVT share of the logic cells
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
expect {$share <= 28.0} [format "SLVT %d of %d cells, %.1f%%, at most 28%%" $slvt [llength $cells] $share]

# Outline
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$design eq "rse_shard"} {
  expect {abs($height / $width - 4.5) <= 0.05} [format "outline %.3f x %.3f um, %.2f:1, is a 4.5:1 strip" $width $height [expr {$height / $width}]]
}

# Pin sides
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return none }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pins_on {pattern edge {label ""}} {
  set count 0
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong [$bterm getName]
    }
  }
  expect {$count > 0 && [llength $wrong] == 0} \
    "$count [expr {$label eq "" ? $pattern : $label}] pins on the $edge edge[expr {[llength $wrong] ? ", not [llength $wrong] such as [lrange $wrong 0 4]" : ""}]"
}

if {$design eq "rse_shard"} {
  expect {$width < $height} "the south edge is a short edge"
  pins_on * south signal
} else {
  pins_on hdr_* south
  pins_on desc_* south
  pins_on csr_* west
  pins_on mgmt_* west
}

# Channels between shards
if {$design eq "rse_top"} {
  set shards {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_shard$k]
    if {$inst eq "NULL"} {
      fail "no u_shard$k"
    } else {
      lappend shards $inst
    }
  }
  if {[llength $shards] == 8} {
    set widest 0.0
    set narrowest 1e9
    for {set k 1} {$k < 8} {incr k} {
      set channel [microns [expr {[[[lindex $shards $k] getBBox] xMin] - [[[lindex $shards [expr {$k - 1}]] getBBox] xMax]}]]
      set widest [expr {max($widest, $channel)}]
      set narrowest [expr {min($narrowest, $channel)}]
    }
    expect {$narrowest > 0.0 && $widest <= 10.0} \
      [format "channels between shards %.3f to %.3f um, at most 10 um" $narrowest $widest]
  }
}

# Hold cells: the repairs' and the paddings' delay cells and buffers, known
# by their instance names (hold*, the top's engine-reference pads
# engine_hold_pad_N and an ECO's pads PREFIX_hold_N). Release 1.2 set the
# limits at 1,000 a shard and 2,000 at the top, from release 1.1's 2,697
# and 5,553.
set hold_limit [dict get {rse_shard 1000 rse_top 2000} $design]
set hold_cells 0
set hold_masters [dict create]
foreach inst $cells {
  if {[regexp {^hold|_hold_(pad_)?[0-9]+$} [$inst getName]]} {
    incr hold_cells
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
set hold_split [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {expr {"$master $count"}}] ", "]
expect {$hold_cells <= $hold_limit} \
  "$hold_cells hold cells, at most $hold_limit[expr {$hold_cells ? " ($hold_split)" : ""}]"

# Clock gating and full scan
set gates 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match DFF* $master] && ![string match DFFASR* $master]
      && ![regexp {(^|[./])u_[a-z_]*sync[a-z_0-9]*[./]} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
expect {$gates > 0} "$gates clock gates"
expect {[llength $plain] == 0} \
  "every flop but the synchronizers' is a scan flop[expr {[llength $plain] ? " ([llength $plain] are not, such as [lrange $plain 0 2])" : ""}]"

if {$failures} {
  puts "targets: $failures failures"
  exit 1
}
puts "targets: all implementation targets are met"
exit 0
