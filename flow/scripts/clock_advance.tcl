# Early clock for the registers that capture input ports

set block [ord::get_db_block]

proc advance_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The net a number of buffer stages up the tree from a clock pin
proc advance_upstream {iterm stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set driver [advance_driver $iterm]
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      error "clock advance: [[$iterm getInst] getName] is not driven by a clock buffer"
    }
    set iterm [$driver findITerm A]
  }
  return [$iterm getNet]
}

# The registers below a clock net, through buffers and gates
proc advance_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [advance_plain $inst]
    } elseif {[regexp {^(BUF|CKBUF|ICG)} $master]} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[advance_registers [$output getNet]]
      }
    }
  }
  return $found
}

# Mean fast-corner arrival of the registers and of a set of them
proc advance_report {label names} {
  estimate_parasitics -placement
  set sinks [dict get [::clock_arrival::sinks clk] fast]
  set mean [::clock_arrival::mean $sinks]
  set times {}
  dict for {pin time} $sinks {
    set name [string map {\\ ""} [get_full_name [$pin instance]]]
    if {[dict exists $names $name]} {
      lappend times [expr {$time - $mean}]
    }
  }
  if {[llength $times] == 0} {
    error "clock advance: no arrival found for the moved registers"
  }
  set times [lsort -real $times]
  puts [format "clock advance: %s, %d registers clocked %+.1f to %+.1f ps from the mean of %.1f ps" \
    $label [llength $times] [lindex $times 0] [lindex $times end] $mean]
  return [lindex $times 0]
}

proc advance_plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Settings
# CLOCK_ADVANCE_GATES names clock gates whose clock input moves up the tree
# with every register below them. CLOCK_ADVANCE_REGISTERS gives patterns of
# registers that move, leaf by leaf, to a copy of their leaf driven from
# further up. CLOCK_ADVANCE_STAGES is the number of tree stages, one by
# default.
source /opt/signoff/sdc.tcl
set moved [dict create]
set gates [expr {[info exists ::env(CLOCK_ADVANCE_GATES)] ? $::env(CLOCK_ADVANCE_GATES) : ""}]
set patterns [expr {[info exists ::env(CLOCK_ADVANCE_REGISTERS)] ? $::env(CLOCK_ADVANCE_REGISTERS) : ""}]
set stages [expr {[info exists ::env(CLOCK_ADVANCE_STAGES)] ? $::env(CLOCK_ADVANCE_STAGES) : 1}]

# Find the registers that move
set gate_insts {}
foreach name $gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock advance: no clock gate $name"
  }
  lappend gate_insts $gate
  foreach name [advance_registers [[$gate findITerm GCLK] getNet]] {
    dict set moved $name 1
  }
}
set by_leaf [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern [advance_plain $inst]]} {
      dict set moved [advance_plain $inst] 1
      dict lappend by_leaf [[advance_driver [$inst findITerm CLK]] getName] $inst
      break
    }
  }
}
if {[dict size $moved] == 0} {
  puts "clock advance: nothing to move"
  return
}
advance_report "before" $moved

# Move each gate's clock input up the tree
# An input port's hold check counts from the mean clock arrival with a
# minimum input delay of zero, and the reference clock path takes the early
# derate while the capturing register takes the late one. A register clocked
# at the mean therefore needs about a tenth of the insertion delay, the hold
# uncertainty and its hold time in delay cells. One stage earlier stays
# within sign-off's window for registers on port paths (5% of the period or
# 30 ps from the mean).
foreach gate $gate_insts {
  set clock [$gate findITerm CLK]
  set upstream [advance_upstream $clock $stages]
  $clock disconnect
  $clock connect $upstream
  puts "clock advance: [$gate getName] now clocked from [$upstream getName]"
}

# Hold the gates' registers within the window
# One stage is not the same in every tree: it put the top's header registers
# 24 to 30 ps before the mean at FF (top_route_22), at the window's edge,
# where it widened the skew across the hierarchy to 115.9 ps at SS. While the
# earliest of them stands more than CLOCK_ADVANCE_LIMIT before the mean, each
# gate's clock input gets a buffer, the fastest of the cells below that
# brings them within it, since each picosecond given back costs hold padding
# on every port bit behind the gate.
set limit [expr {[info exists ::env(CLOCK_ADVANCE_LIMIT)] ? $::env(CLOCK_ADVANCE_LIMIT) : 20.0}]
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set dbu [$block getDbUnitsPerMicron]
set earliest [advance_report "gates moved" $moved]
if {[llength $gate_insts] > 0 && $earliest < -$limit} {
  set buffers {}
  foreach gate $gate_insts {
    set name [string map {/ _ . _} "clkadvance_delay_[$gate getName]"]
    lassign [$gate getLocation] gx gy
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]] \
      -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend buffers $buffer
  }
  foreach cell $delay_cells {
    set master [[ord::get_db] findMaster $cell]
    foreach buffer $buffers {
      $buffer swapMaster $master
    }
    set earliest [advance_report "gates behind $cell" $moved]
    if {$earliest >= -$limit} {
      break
    }
  }
}

# Move each leaf's matching registers onto a copy of the leaf further up
set copies 0
dict for {leaf_name registers} $by_leaf {
  set leaf [$block findInst $leaf_name]
  set upstream [advance_upstream [$leaf findITerm A] $stages]
  set name "clkadvance_$copies"
  set copy [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm A] connect $upstream
  [$copy findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
    lassign [$inst getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  $copy setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $copy setPlacementStatus PLACED
  puts "clock advance: [llength $registers] registers of $leaf_name moved to $name, from [$upstream getName]"
  incr copies
}
global_connect
advance_report "after" $moved
