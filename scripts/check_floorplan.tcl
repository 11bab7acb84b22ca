# Floorplan and scan check of a placed design

# Run in openroad with the flow's settings in the environment (TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, DESIGN_NAME, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y) and the placed DEF in LAYOUT_DEF.

set ::check_tag check
source [file join [file dirname [info script]] layout_checks.tcl]

# Read the design
set block [read_layout {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} placed]
set design $::env(DESIGN_NAME)
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
set unplaced [llength [lsearch -all -inline -not [lmap inst [concat $macros $cells] {$inst isPlaced}] 1]]
expect {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
if {$design eq "rse_shard"} {
  # The routed shard is held to 54%. Clock tree and hold repair still add
  # cells after placement, so the placed figure must lie below it.
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * [area_of [concat $macros $cells]] / $core_area}]
  expect {$utilization >= 44.0 && $utilization <= 54.0} \
    [format "utilization %.1f%% of %.0f um2 lies in 44%% to 54%% at placement" $utilization $core_area]
  expect {abs($die_height / $die_width - 4.5) < 0.05} \
    [format "outline %.3f x %.3f um is a 4.5:1 strip" $die_width $die_height]
} else {
  # The top's rows lie in the southern strip alone, so its cells are
  # measured against the rows, and the shards against the die.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set utilization [expr {100.0 * [area_of $cells] / $row_area}]
  expect {$utilization <= 70.0} [format "cells fill %.1f%% of the rows' %.0f um2, at most 70%%" $utilization $row_area]
  expect {abs($die_width - 650.0) <= 20.0 && abs($die_height - 385.0) <= 10.0} \
    [format "die %.3f x %.3f um is about 650 x 385 um" $die_width $die_height]
}

# Routing layers
set expected_top [expr {$design eq "rse_shard" ? "M6" : "M7"}]
expect {$::env(MAX_ROUTING_LAYER) eq $expected_top} "signal layers end at $::env(MAX_ROUTING_LAYER) (specified $expected_top)"
set top_level [[[ord::get_db_tech] findLayer $expected_top] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
expect {$high_pins == 0} "no signal pin lies above $expected_top ($high_pins do)"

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

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return none }
  return [[$box getTechLayer] getName]
}

proc pins_on {pattern edge {layers {}}} {
  set count 0
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[pin_edge $bterm] ne $edge || ($layers ne {} && [pin_layer $bterm] ni $layers)} {
      lappend wrong [$bterm getName]
    }
  }
  set layer_text [expr {$layers eq {} ? "" : " on [join $layers { and }]"}]
  expect {$count > 0 && [llength $wrong] == 0} \
    "$count $pattern pins on the $edge edge$layer_text[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}

proc clock_pin_at_middle {name middle} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  expect {[pin_edge $bterm] eq "south" && abs($x - $middle) <= 2.0} \
    [format "%s pin on the south edge at x %.3f, the middle being %.3f" $name $x $middle]
}

# Signal pins on a strap layer, each clear of the straps' tracks by the
# layer's spacing
# A strap that stops short of the edge still takes the pin's only track.
proc pins_clear_of_straps {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $layer} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} { continue }
        incr count
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$vertical ? [$box xMin] - $spacing < $x1 && [$box xMax] + $spacing > $x0 \
                        : [$box yMin] - $spacing < $y1 && [$box yMax] + $spacing > $y0} {
            lappend wrong [$bterm getName]
            break
          }
        }
      }
    }
  }
  expect {[llength $straps] > 0 && [llength $wrong] == 0} \
    "$count $layer_name pins clear of [llength $straps] $layer_name straps[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}

if {$design eq "rse_shard"} {
  pins_on * south {M3 M5}
  clock_pin_at_middle clk $middle
} else {
  pins_on hdr_* south
  pins_on desc_* south
  pins_on csr_* west
  clock_pin_at_middle clk $middle
}
pins_clear_of_straps M5

# Macro keep-outs
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set llx [expr {[$box xMin] - $halo_x}]
  set lly [expr {[$box yMin] - $halo_y}]
  set urx [expr {[$box xMax] + $halo_x}]
  set ury [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $urx && [$cell xMax] > $llx && [$cell yMin] < $ury && [$cell yMax] > $lly} {
      incr intruders
      if {$intruders <= 5} {
        puts "check:      [$inst getName] stands within the keep-out of [$macro getName]"
      }
    }
  }
}
expect {$intruders == 0} "no cell within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro ($intruders do)"

# Macro places and orientations
if {$design eq "rse_shard"} {
  set ways {}
  foreach macro $macros {
    if {![regexp {[Ww]ay[^0-9]*([0-3])} [$macro getName] -> way]} {
      fail "macro [$macro getName] belongs to no way"
      continue
    }
    dict set ways $way [[$macro getMaster] getName] $macro
  }
  expect {[llength $macros] == 8 && [dict size $ways] == 4} "8 macros in 4 ways"
  set stack_gap [expr {round(0.096 * [$block getDbUnitsPerMicron])}]
  foreach {way side orientation} {0 west MY 1 west MY 2 east R0 3 east R0} {
    if {![dict exists $ways $way fakeram_256x128] || ![dict exists $ways $way fakeram_256x64]} {
      fail "way $way lacks a macro"
      continue
    }
    set gid [dict get $ways $way fakeram_256x128]
    set meta [dict get $ways $way fakeram_256x64]
    set gid_box [$gid getBBox]
    set meta_box [$meta getBBox]
    expect {[$gid getOrient] eq $orientation && [$meta getOrient] eq $orientation} \
      "way $way is $orientation, pins facing the channel"
    if {$side eq "west"} {
      set flush [expr {[$gid_box xMin] == [$core xMin] && [$meta_box xMin] == [$core xMin]}]
    } else {
      set flush [expr {[$gid_box xMax] == [$core xMax] && [$meta_box xMax] == [$core xMax]}]
    }
    expect {$flush} "way $way is flush with the $side edge of the core"
    expect {[$gid_box yMin] - [$meta_box yMax] == $stack_gap && [$meta_box xMin] == [$gid_box xMin]} \
      "way $way's two macros stand 0.096 um apart"
  }
  foreach {side upper lower} {west 0 1 east 2 3} {
    if {![dict exists $ways $upper fakeram_256x128] || ![dict exists $ways $lower fakeram_256x64]} {
      continue
    }
    set top [[dict get $ways $upper fakeram_256x128] getBBox]
    set bottom [[dict get $ways $lower fakeram_256x64] getBBox]
    expect {[$top yMax] == [$core yMax]} "the $side column is flush with the north edge"
    set column [microns [expr {[$top yMax] - [$bottom yMin]}]]
    expect {abs($column - 252.288) < 0.001} [format "the %s column is %.3f um tall, its macros 0.096 um apart" $side $column]
  }
} else {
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
    set worst_channel 0.0
    set ordered 1
    set oriented 1
    set flush 1
    for {set k 0} {$k < 8} {incr k} {
      set box [[lindex $shards $k] getBBox]
      if {[[lindex $shards $k] getOrient] ne "R0"} { set oriented 0 }
      if {[$box yMax] != [$die yMax]} { set flush 0 }
      if {$k > 0} {
        set channel [microns [expr {[$box xMin] - [[[lindex $shards [expr {$k - 1}]] getBBox] xMax]}]]
        if {$channel <= 0} { set ordered 0 }
        set worst_channel [expr {max($worst_channel, $channel)}]
      }
    }
    expect {$ordered} "u_shard0 to u_shard7 stand in order from west to east"
    expect {$oriented} "every shard is R0"
    expect {$flush} "every shard is flush with the north edge"
    expect {$worst_channel <= 10.0} [format "channels between shards are at most %.3f um (10 um allowed)" $worst_channel]
  }
  set rules [lsearch -all -inline [lmap macro $macros {[$macro getMaster] getName}] fakeram7_256x32]
  expect {[llength $rules] == 1} "one rule table"
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_256x32"} {
      set box [$macro getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      expect {[$box yMax] <= [[[lindex $shards 0] getBBox] yMin] && abs($x - $middle) <= $die_width / 4.0} \
        [format "the rule table stands in the southern strip near the middle (x %.1f)" $x]
    }
  }
}

# Scan flops: every flop is a scan flop but the synchronizers'
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(DFF|SDF|ASYNC_DFF|DFFASR)} $master]
}

proc is_synchronizer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFFASR* $master] || [string match ASYNC_DFF* $master]
                || [regexp {(^|[./])u_[a-z_]*sync[a-z_0-9]*[./]} [$inst getName]]}]
}

set scan_flops {}
set plain {}
set kept 0
foreach inst $cells {
  if {![is_flop $inst]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  } elseif {[is_synchronizer $inst]} {
    incr kept
  } else {
    lappend plain [$inst getName]
  }
}
expect {[llength $plain] == 0} \
  "[llength $scan_flops] scan flops, $kept synchronizer flops, [llength $plain] other plain flops[expr {[llength $plain] ? " such as [lrange $plain 0 2]" : ""}]"

# Scan chains, traced back from each scan output
# The driver of a net, as {port NAME} or {pin ITERM}
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} { return "" }
    if {$kind eq "port"} { return $driver }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Walk from a scan output back to its scan input: flops, buffers and blocks
proc trace_chain {output} {
  set flops {}
  set blocks {}
  set net [[[ord::get_db_block] findBTerm $output] getNet]
  for {set steps 0} {$steps < 200000} {incr steps} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return [list "" $flops $blocks]
    }
    if {$kind eq "port"} {
      return [list $driver $flops $blocks]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      if {![regexp {scan_out\[(\d+)\]} [[$driver getMTerm] getName] -> index]} {
        return [list "" $flops $blocks]
      }
      lappend blocks "[$inst getName]/$index"
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [llength [lsearch -all [lmap i [$inst getITerms] {$i isInputSignal}] 1]] == 1} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $flops $blocks]
    }
  }
  return [list "" $flops $blocks]
}

set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} { continue }
  $bterm getName
}]]
set expected_chains [expr {$design eq "rse_shard" ? 4 : 9}]
expect {[llength $outputs] == $expected_chains} "[llength $outputs] scan outputs ($expected_chains chains)"
set chained 0
foreach output $outputs {
  regexp {\[(\d+)\]} $output -> k
  lassign [trace_chain $output] start flops blocks
  set clocks [lsort -unique [lmap inst $flops {clock_port $inst}]]
  set chained [expr {$chained + [llength $flops]}]
  set text "chain $k: [llength $flops] flops[expr {[llength $blocks] ? " and [llength $blocks] block chains" : ""}] from $start on [join $clocks {, }]"
  set good [expr {$start eq "scan_in\[$k\]" && [llength $clocks] <= 1}]
  if {$design eq "rse_top"} {
    if {$k < 8} {
      set wanted [lmap index {3 2 1 0} {list u_shard$k/$index}]
      set good [expr {$good && [join $blocks] eq [join $wanted] && $clocks eq "clk"}]
    } else {
      set good [expr {$good && [llength $blocks] == 0 && ($clocks eq "mgmt_clk" || $clocks eq "")}]
    }
  } else {
    set good [expr {$good && [llength $flops] > 0 && $clocks eq "clk"}]
  }
  expect {$good} $text
}
expect {$chained == [llength $scan_flops]} "the chains hold all [llength $scan_flops] scan flops ($chained found)"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all floorplan and scan targets are met"
exit 0
