# SRAM clock pins onto the register tree

# Each SRAM clock pin taken off by sram_clock_detach.tcl gets a BUFx12f of its
# own beside the pin, fed from the nearest leaf buffer's input net. A copy of
# that leaf's own cell was too weak where the leaf was small: the top's rule
# table was clocked 118 ps after the registers around it. The macro is then clocked like the registers
# around it. Hung on the leaf net itself, the macros at the north end, where
# no leaf stands within 70 um, came 100 ps late. Only leaves that reach the
# clock net through buffers, delay cells and pairs of inverters qualify, so
# that no SRAM sits behind a clock gate or takes the inverted clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sram_buffered_from {net root} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [sram_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc sram_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the leaf buffers of the registers
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [sram_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $driver
  }
}

# Give each pin a buffer fed like the nearest leaf buffer
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [sram_center [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [sram_center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {($best eq "" || $distance < $best_distance) && [sram_buffered_from [[$leaf findITerm Y] getNet] $root]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set chain {}
    set net [[[lindex $leaves 0] findITerm Y] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [sram_driver $net]
      lappend chain [$net getName]
      if {$driver eq ""} {
        break
      }
      lappend chain [[$driver getMaster] getName]
      set net [[$driver findITerm A] getNet]
    }
    error "SRAM clocks: no buffered leaf of $root for $name (of [llength $leaves] leaves, the first is fed by $chain)"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  set side [expr {$pin_x < $core_middle ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] [expr {$pin_y - $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "SRAM clocks: %s by sram_clkbuf_%d from %s, %.1f um from the nearest leaf" \
    $name $count [$feed getName] [expr {$best_distance / double($dbu)}]]
  incr count
}

# Join the new buffers to the supplies and legalize them
global_connect
detailed_placement
