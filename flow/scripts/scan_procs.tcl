# Scan chain procedures, shared by the first stitch and the stitch on the clock tree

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
