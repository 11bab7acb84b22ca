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
# The walk visits the children of each tree cell latest first, by the mean
# fast-corner arrival of the flops below them, and takes the flops of each
# leaf together. A hop between flops of two leaves sees the variation of both
# leaves' whole clock paths and often needs hold cells, while one within a
# leaf almost never does, and consecutive leaves share all but their last
# stages.
proc restitch_tree_order {flops arrivals} {
  set children [dict create]
  set direct [dict create]
  set sum [dict create]
  set count [dict create]
  set roots {}
  foreach flop $flops {
    set arrival [dict get $arrivals [$flop getName]]
    set node [restitch_parent $flop]
    if {$node eq ""} {
      error "scan restitch: [$flop getName] has no clock driver"
    }
    dict lappend direct [$node getName] $flop
    while {$node ne ""} {
      set name [$node getName]
      dict incr count $name
      dict set sum $name [expr {[dict exists $sum $name] ? [dict get $sum $name] + $arrival : $arrival}]
      set parent [restitch_parent $node]
      if {$parent eq ""} {
        if {$name ni $roots} {
          lappend roots $name
        }
        break
      }
      set parent_name [$parent getName]
      if {![dict exists $children $parent_name] || $name ni [dict get $children $parent_name]} {
        dict lappend children $parent_name $name
      }
      set node $parent
    }
  }
  set ordered {}
  set stack [restitch_latest_first $roots $sum $count]
  while {[llength $stack]} {
    set name [lindex $stack 0]
    set stack [lrange $stack 1 end]
    if {[dict exists $direct $name]} {
      lappend ordered {*}[restitch_nearest [dict get $direct $name] [lindex $ordered end]]
    }
    if {[dict exists $children $name]} {
      set stack [concat [restitch_latest_first [dict get $children $name] $sum $count] $stack]
    }
  }
  return $ordered
}

proc restitch_latest_first {names sum count} {
  set ranked [lmap name $names {list $name [expr {[dict get $sum $name] / [dict get $count $name]}]}]
  return [lmap entry [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] {lindex $entry 0}]
}

# Flops of one leaf, each next the nearest to the one before
proc restitch_nearest {flops previous} {
  set left [lmap inst $flops {list $inst {*}[scan_location $inst]}]
  if {$previous eq ""} {
    lassign [lindex [lsort -integer -index 2 $left] 0] - x y
  } else {
    lassign [scan_location $previous] x y
  }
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
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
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

# Fast-corner arrival of each rising-edge register, as sign-off takes it
source /opt/signoff/sdc.tcl
set ::restitch_arrivals [dict create]
foreach clock {clk mgmt_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks fast]} {
    error "scan restitch: no fast-corner arrivals of $clock"
  }
  dict for {pin time} [dict get $sinks fast] {
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst ne "NULL"} {
      dict set ::restitch_arrivals [$inst getName] $time
    }
  }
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
  if {![dict exists $::restitch_arrivals [$inst getName]]} {
    error "scan restitch: no clock arrival at [$inst getName]"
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
proc restitch_chain {name flops head buffer} {
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  [$buffer findITerm A] connect $net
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
if {[llength $shards] == 0} {
  set order [restitch_tree_order [dict get $by_clock clk] $::restitch_arrivals]
  set k 0
  foreach part [restitch_cut $order 4] {
    restitch_chain $k $part [scan_port_net "scan_in\[$k\]"] [dict get $port_buffers "scan_out\[$k\]"]
    incr k
  }
} else {
  set order [restitch_tree_order [dict get $by_clock clk] $::restitch_arrivals]
  set k 0
  foreach part [restitch_cut $order 8] {
    set head [[[$block findInst u_shard$k] findITerm "scan_out\[3\]"] getNet]
    if {$head eq "NULL"} {
      error "scan restitch: u_shard$k/scan_out\[3\] drives no net"
    }
    restitch_chain "$k (u_shard$k, then top part)" $part $head [dict get $port_buffers "scan_out\[$k\]"]
    incr k
  }
  set management {}
  if {[dict exists $by_clock mgmt_clk]} {
    set management [restitch_tree_order [dict get $by_clock mgmt_clk] $::restitch_arrivals]
  }
  restitch_chain 8 $management [scan_port_net "scan_in\[8\]"] [dict get $port_buffers "scan_out\[8\]"]
}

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
