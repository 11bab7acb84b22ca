# Clock balance of the routed top

# The balance after the tree is judged on placement estimates, which put the
# routed east shards up to 29 ps later than the west ones and the rule
# table 42 ps before the earliest register (top_route_9, flat timing at the
# slow corner). Here each shard pin and each SRAM is measured on the
# extracted routes and given or relieved of a delay buffer while it is more
# than half a buffer off the registers' median. The touched nets are routed
# again and the design extracted anew after each round.
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_buffer 11.0

proc balance_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc balance_location {iterm step} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 1.0 - $step}]]
}

# Take a delay buffer out, its loads going to its input net
proc balance_remove {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return $input_net
}

# Clock pins to balance: each shard's, and the input of each SRAM's buffer
set insertion [clock_balance_insertion rse_shard]
set balanced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_shard"} {
    lappend balanced [list [$inst findITerm clk] [$inst getName]/clk $insertion [$inst getName]_clkdelay]
  } elseif {[regexp {^sram_clkbuf_[0-9]+$} [$inst getName]]} {
    set macro_pin [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set macro_name [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
    lappend balanced [list [$inst findITerm A] $macro_name 0.0 [string map {clkbuf clkdelay} [$inst getName]]]
  }
}

for {set round 1} {$round <= 3} {incr round} {
  balance_extract
  set target [clock_balance_target]
  global_route -start_incremental
  set touched {}
  set added {}
  foreach item $balanced {
    lassign $item iterm measured delay prefix
    set gap [expr {$target - [clock_balance_arrival $measured] - $delay}]
    set driver [balance_driver $iterm]
    if {$gap > $half_buffer} {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend added [get_full_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R \
        -load_pins [get_pins $pin_name] -location [balance_location $iterm $round] \
        -buffer_name $prefix -net_name $prefix]]
      lappend touched [$iterm getNet] [[balance_driver $iterm] findITerm A]
      puts [format "clock balance: %s %.1f ps early, a buffer added" $measured $gap]
    } elseif {$gap < -$half_buffer && $driver ne "" && [string match ${prefix}* [$driver getName]]} {
      set net [balance_remove $driver]
      lappend touched $net
      puts [format "clock balance: %s %.1f ps late, a buffer taken out" $measured [expr {-$gap}]]
    } else {
      puts [format "clock balance: %s %+.1f ps from the registers' median" $measured [expr {-$gap}]]
    }
  }
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }

  # Place the new buffers around the cells that stand
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }

  # Route the touched nets again
  foreach item $touched {
    set net [expr {[string match *dbITerm* $item] ? [$item getNet] : $item}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Report the balance that is kept
balance_extract
set target [clock_balance_target]
foreach item $balanced {
  lassign $item iterm measured delay prefix
  puts [format "clock balance: %s %+.1f ps from the registers' median, kept" $measured \
    [expr {[clock_balance_arrival $measured] + $delay - $target}]]
}
