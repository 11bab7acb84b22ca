# Clock delay at the hardened shards

# The tree builder clocks each shard pin early by the insertion delay that
# the shard's timing view gives, but on the first routed top the shards'
# registers still ran 65 ps ahead of the top's own (flat timing, slow
# corner). Buffers at each shard's clock pin close that gap, up to the median
# of the top registers' arrivals. The placement estimate leaves up to 30 ps
# for the routed top's clock balance to settle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_shard"} {
    lappend shards $inst
  }
}

if {[llength $shards] > 0} {
  # Measure without the derates
  unset_timing_derate
  estimate_parasitics -placement
  set insertion [clock_balance_insertion rse_shard]
  set target [clock_balance_target]
  puts [format "block clock delay: top registers at %.1f ps, shard insertion %.1f ps" $target $insertion]

  # Add buffers at each shard pin until its registers meet the top's
  foreach shard $shards {
    set name [$shard getName]
    set pin [$shard findITerm clk]
    lassign [lmap value [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]] {expr {$value / double($dbu)}}] pin_x pin_y
    set count 0
    while {$count < 8} {
      set gap [expr {$target - [clock_balance_arrival $name/clk] - $insertion}]
      if {$gap < 6.0} {
        break
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name/clk] \
        -location [list $pin_x [expr {$pin_y - 1.0 - $count}]] \
        -buffer_name ${name}_clkdelay -net_name ${name}_clkdelay
      incr count
      detailed_placement
      estimate_parasitics -placement
    }
    puts [format "block clock delay: %s by %d buffers, %.1f ps left" $name $count \
      [expr {$target - [clock_balance_arrival $name/clk] - $insertion}]]
  }

  # Restore the derates
  read_sdc $::env(POST_CTS_SDC)
  estimate_parasitics -placement
}
