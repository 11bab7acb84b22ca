# Scan chain stitching

# Chains are stitched by location after global placement, and each holds
# the flops of one clock. In a shard the scan flops are cut into four
# chains by their x order. At the top, chain k runs from scan_in[k] through
# the four chains of u_shard<k>, as the RTL joins them, and on through an
# eighth of the top's own clk flops, cut by x order, to scan_out[k]. Chain
# 8 holds the mgmt_clk flops. Within a chain the flops go north up one half
# of their group and back south down the other, so that both ends lie near
# the pins on the south edge.
# Falling-edge flops come last, so no chain needs a lockup latch.

set block [ord::get_db_block]

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Trace a pin back through buffers, inverters and clock gates to a port
proc scan_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Order a group of flops as a U from the south edge and back
proc scan_chain_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_location $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set ordered [lmap entry [concat $west $east] {lindex $entry 0}]
  set rising {}
  set falling {}
  foreach inst $ordered {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat $rising $falling]
}

# Cut a list of flops into equal groups by x
proc scan_split_by_x {flops count} {
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_location $inst]}]] {lindex $entry 0}]
  set groups {}
  set total [llength $by_x]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend groups [lrange $by_x $first $last]
  }
  return $groups
}

# Remove cells left driving nothing once a port is taken off its net
proc scan_remove_dangling {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# The net on a flop's output, made if it has none
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return [$output getNet]
}

# Join source net, flops and sink (a port or a block's pin) in order
proc scan_stitch_chain {name flops source_net sink} {
  foreach inst $flops {
    [$inst findITerm SI] connect $source_net
    set source_net [scan_output_net $inst]
  }
  set old_net [$sink getNet]
  if {$old_net ne "NULL" && $old_net ne $source_net} {
    $sink disconnect
    scan_remove_dangling $old_net
  }
  if {[string match *dbBTerm $sink]} {
    set source_net [scan_port_buffer $sink $source_net]
  }
  $sink connect $source_net
  puts "scan stitch: chain $name holds [llength $flops] flops"
}

# Drive an output port from a buffer of its own
# The port buffers are placed before the chains exist, so a chain's last
# flop would drive its port straight through the wire.
proc scan_port_buffer {bterm net} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_buffer]
  set output [$block findNet [$bterm getName]]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$bterm getName]]
  } elseif {[llength [$output getITerms]]} {
    set output [odb::dbNet_create $block ${name}_port]
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

# Sort the scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_source_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  dict lappend by_clock $clock $inst
}
dict for {clock flops} $by_clock {
  puts "scan stitch: [llength $flops] scan flops on $clock"
}

set shards [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rse_shard"} { continue }
  $inst getName
}]]

if {[llength $shards] == 0} {
  # Shard: four chains of clk flops
  if {[dict keys $by_clock] ne "clk"} {
    error "scan stitch: the shard's flops are on [dict keys $by_clock], not clk alone"
  }
  set k 0
  foreach group [scan_split_by_x [dict get $by_clock clk] 4] {
    scan_stitch_chain $k [scan_chain_order $group] [scan_port_net "scan_in\[$k\]"] [$block findBTerm "scan_out\[$k\]"]
    incr k
  }
} else {
  # Top: eight core chains through the shards and one management chain
  if {[llength $shards] != 8} {
    error "scan stitch: found [llength $shards] shards, not 8"
  }
  foreach clock [dict keys $by_clock] {
    if {$clock ni {clk mgmt_clk}} {
      error "scan stitch: scan flops on $clock, which has no chain"
    }
  }
  set groups [scan_split_by_x [dict get $by_clock clk] 8]
  for {set k 0} {$k < 8} {incr k} {
    set shard [$block findInst u_shard$k]
    if {$shard eq "NULL"} {
      error "scan stitch: no u_shard$k"
    }
    set shard_input [$shard findITerm "scan_in\[0\]"]
    if {[scan_source_port $shard_input] ne "scan_in\[$k\]"} {
      error "scan stitch: scan_in\[$k\] does not reach u_shard$k/scan_in\[0\]"
    }
    set source_net [[$shard findITerm "scan_out\[3\]"] getNet]
    if {$source_net eq "NULL"} {
      error "scan stitch: u_shard$k/scan_out\[3\] drives no net"
    }
    scan_stitch_chain "$k (u_shard$k, then top part)" [scan_chain_order [lindex $groups $k]] $source_net \
      [$block findBTerm "scan_out\[$k\]"]
  }
  set management {}
  if {[dict exists $by_clock mgmt_clk]} {
    set management [dict get $by_clock mgmt_clk]
  }
  scan_stitch_chain 8 [scan_chain_order $management] [scan_port_net "scan_in\[8\]"] [$block findBTerm "scan_out\[8\]"]
}

# Join the port buffers to the supplies
global_connect
