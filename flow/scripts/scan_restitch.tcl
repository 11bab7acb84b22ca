# Scan chains stitched again on the clock tree

source [file join [file dirname [info script]] scan_procs.tcl]

# The tree cell that drives a cell's clock input, or "" at the port
proc restitch_parent {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Scan flops of one clock, in the order of a walk of its tree
# The walk takes the flops of each leaf together and then goes on to the
# subtree whose nearest flop is nearest to the chain's end. A hop between
# flops of two leaves sees the variation of both leaves' clock paths below
# their common stage and often needs hold cells, while one within a leaf
# almost never does. Visiting subtrees by arrival in place of distance left
# hops of up to 206 um, whose wires loaded the flops' functional outputs.
proc restitch_tree_order {flops start} {
  set ::restitch_children [dict create]
  set ::restitch_direct [dict create]
  set ::restitch_points [dict create]
  set roots {}
  foreach flop $flops {
    set point [scan_location $flop]
    set node [restitch_parent $flop]
    if {$node eq ""} {
      error "scan restitch: [$flop getName] has no clock driver"
    }
    dict lappend ::restitch_direct [$node getName] $flop
    while {$node ne ""} {
      set name [$node getName]
      dict lappend ::restitch_points $name $point
      set parent [restitch_parent $node]
      if {$parent eq ""} {
        if {$name ni $roots} {
          lappend roots $name
        }
        break
      }
      set parent_name [$parent getName]
      if {![dict exists $::restitch_children $parent_name] || $name ni [dict get $::restitch_children $parent_name]} {
        dict lappend ::restitch_children $parent_name $name
      }
      set node $parent
    }
  }
  set ::restitch_order {}
  set ::restitch_end $start
  restitch_visit $roots
  return $::restitch_order
}

# Visit subtrees, each next the one nearest to the chain's end
proc restitch_visit {names} {
  while {[llength $names]} {
    lassign $::restitch_end x y
    set best 0
    set best_distance ""
    set index 0
    foreach name $names {
      foreach point [dict get $::restitch_points $name] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set name [lindex $names $best]
    set names [lreplace $names $best $best]
    if {[dict exists $::restitch_direct $name]} {
      set leaf [restitch_nearest [dict get $::restitch_direct $name] $::restitch_end]
      lappend ::restitch_order {*}$leaf
      set ::restitch_end [scan_location [lindex $leaf end]]
    }
    if {[dict exists $::restitch_children $name]} {
      restitch_visit [dict get $::restitch_children $name]
    }
  }
}

# Flops of one leaf, each next the nearest to the one before
proc restitch_nearest {flops start} {
  set left [lmap inst $flops {list $inst {*}[scan_location $inst]}]
  lassign $start x y
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered [list $inst $x $y]
    set left [lreplace $left $best $best]
  }
  return [lmap entry [restitch_untangle $start $ordered] {lindex $entry 0}]
}

# Shorten a path from a fixed start by reversing stretches of it (2-opt)
# The nearest-first order leaves stragglers to the end of a leaf, whose
# hops run back across it.
proc restitch_untangle {start path} {
  set points [concat [list [list "" {*}$start]] $path]
  set count [llength $points]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] - ax ay
      lassign [lindex $points $i] - bx by
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] - cx cy
        set before [expr {abs($bx - $ax) + abs($by - $ay)}]
        set after [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$j < $count - 1} {
          lassign [lindex $points [expr {$j + 1}]] - dx dy
          set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
          set after [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          lassign [lindex $points $i] - bx by
          set better 1
        }
      }
    }
  }
  return [lrange $points 1 end]
}

# Cut an ordered list into equal parts
proc restitch_cut {flops count} {
  set parts {}
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    lappend parts [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  return $parts
}

# Take out buffers left driving nothing once the old chains are undone
proc restitch_sweep {net} {
  set block [ord::get_db_block]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [restitch_sweep $input]}]
}

set block [ord::get_db_block]

# Fast-corner clock arrival of each register, and its clock's mean
source /opt/signoff/sdc.tcl
set ::restitch_arrivals [dict create]
set ::restitch_means [dict create]
foreach clock {clk mgmt_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks fast]} {
    error "scan restitch: no fast-corner arrivals of $clock"
  }
  set sum 0.0
  set count 0
  dict for {pin time} [dict get $sinks fast] {
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst ne "NULL"} {
      dict set ::restitch_arrivals [$inst getName] $time
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  dict set ::restitch_means $clock [expr {$sum / $count}]
}

# Turn a chain round where its first flop is clocked nearer the mean
# The last flop drives a scan output, so sign-off holds it, as every register
# on a port path, within 5% of the period of its clock's mean arrival. A
# chain cut from the walk ends wherever the cut falls, and one top chain
# ended 49 ps after the mean.
proc restitch_oriented {flops clock} {
  set mean [dict get $::restitch_means $clock]
  set first [dict get $::restitch_arrivals [[lindex $flops 0] getName]]
  set last [dict get $::restitch_arrivals [[lindex $flops end] getName]]
  if {abs($first - $mean) < abs($last - $mean)} {
    puts [format "scan restitch: chain turned round, its end now %+.1f ps from the mean in place of %+.1f ps" \
      [expr {$first - $mean}] [expr {$last - $mean}]]
    return [lreverse $flops]
  }
  return $flops
}

# Sort the scan flops by clock, as the first stitch did
set by_clock [dict create]
set all_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[string match SDFL* $master]} {
    error "scan restitch: [$inst getName] is a falling-edge flop, which the tree order does not place"
  }
  dict lappend by_clock [scan_source_port [$inst findITerm CLK]] $inst
  lappend all_flops $inst
}

# Undo the old chains: every SI and every scan output buffer's input
# The first stitch ordered each chain by location, before the tree existed.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [$block findInst ${name}_buffer]
    if {$buffer eq "NULL"} {
      error "scan restitch: no ${name}_buffer before [$bterm getName]"
    }
    dict set port_buffers [$bterm getName] $buffer
  }
}
set old_nets {}
foreach inst $all_flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
}
dict for {port buffer} $port_buffers {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend old_nets [[$input getNet] getName]
    $input disconnect
  }
}
set swept 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr swept [restitch_sweep $net]
  }
}
puts "scan restitch: old chains undone, $swept buffers left driving nothing taken out"

# Join a head net, the flops in order, and a scan output buffer
# The buffer moves beside the chain's last flop, so that the flop's output,
# which also drives functional logic, does not carry the wire to the pin.
proc restitch_chain {name flops head buffer} {
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[scan_location [lindex $flops end]]
  $buffer setPlacementStatus PLACED
  set leaves [llength [lsort -unique [lmap inst $flops {[restitch_parent $inst] getName}]]]
  puts "scan restitch: chain $name holds [llength $flops] flops on $leaves leaves"
}

# Cut the walk into chains as the first stitch cut them
# A shard has four chains, and the top eight parts after the shards and one
# management chain. The port ends and the chain count stay as they were.
set shards [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rse_shard"} { continue }
  $inst getName
}]]
proc restitch_pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMax]]
}

if {[llength $shards] == 0} {
  set start [restitch_pin_location [$block findBTerm "scan_in\[0\]"]]
  set order [restitch_tree_order [dict get $by_clock clk] $start]
  set k 0
  foreach part [restitch_cut $order 4] {
    restitch_chain $k [restitch_oriented $part clk] [scan_port_net "scan_in\[$k\]"] [dict get $port_buffers "scan_out\[$k\]"]
    incr k
  }
} else {
  set shard_pin [[[$block findInst u_shard0] findITerm "scan_out\[3\]"] getBBox]
  set start [list [$shard_pin xMin] [$shard_pin yMin]]
  set order [restitch_tree_order [dict get $by_clock clk] $start]
  set k 0
  foreach part [restitch_cut $order 8] {
    set head [[[$block findInst u_shard$k] findITerm "scan_out\[3\]"] getNet]
    if {$head eq "NULL"} {
      error "scan restitch: u_shard$k/scan_out\[3\] drives no net"
    }
    restitch_chain "$k (u_shard$k, then top part)" [restitch_oriented $part clk] $head [dict get $port_buffers "scan_out\[$k\]"]
    incr k
  }
  set management {}
  if {[dict exists $by_clock mgmt_clk]} {
    set start [restitch_pin_location [$block findBTerm "scan_in\[8\]"]]
    set management [restitch_tree_order [dict get $by_clock mgmt_clk] $start]
  }
  if {[llength $management] > 0} {
    set management [restitch_oriented $management mgmt_clk]
  }
  restitch_chain 8 $management [scan_port_net "scan_in\[8\]"] [dict get $port_buffers "scan_out\[8\]"]
}

# Buffer each long hop beside its launching flop
# The flop's output also drives functional logic, which would otherwise
# carry the hop's wire: 30 fF on a 150 um hop cost one path 270 ps.
set hop_limit [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set hop_buffers 0
foreach inst $all_flops {
  set si [$inst findITerm SI]
  set net [$si getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $hop_limit} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_hop_buffer_$hop_buffers"]
  set hop [odb::dbNet_create $block "scan_hop_$hop_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop
  $si disconnect
  $si connect $hop
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  incr hop_buffers
}
global_connect
puts "scan restitch: $hop_buffers hops over 20 um given a buffer beside the launching flop"

# Count the hops by kind
set same 0
set cross 0
foreach inst $all_flops {
  set driver ""
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match scan_hop_buffer_* [$driver getName]]} {
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[[restitch_parent $driver] getName] eq [[restitch_parent $inst] getName]} {
    incr same
  } else {
    incr cross
  }
}
puts "scan restitch: $same hops within a leaf, $cross between leaves"
