# Clock delay at the hardened shards

# The tree builder clocks each shard pin early by the insertion delay that
# the shard's timing view gives, but on the first routed top the shards'
# registers still ran 65 ps ahead of the top's own (flat timing, slow
# corner). Buffers at each shard's clock pin close that gap. The shard's
# insertion is taken as the mean of its view's shortest and longest clock
# paths, which matched the flat figure within 2 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_shard"} {
    lappend shards $inst
  }
}

proc block_clock_insertion {master} {
  foreach path $::env(SLOW_LIB_FILES) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)" $text -> delay]} {
        error "block clock delay: no $kind in $path"
      }
      lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
  }
  error "block clock delay: no slow view of $master"
}

proc block_clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc block_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {[llength $shards] > 0} {
  # Measure without the derates
  unset_timing_derate
  estimate_parasitics -placement
  set insertion [block_clock_insertion rse_shard]
  set target [block_register_mean]
  puts [format "block clock delay: top registers at %.1f ps, shard insertion %.1f ps" $target $insertion]

  # Add buffers at each shard pin until its registers meet the top's
  foreach shard $shards {
    set name [$shard getName]
    set pin [$shard findITerm clk]
    lassign [lmap value [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]] {expr {$value / double($dbu)}}] pin_x pin_y
    set count 0
    while {$count < 8} {
      set gap [expr {$target - [block_clock_arrival $name/clk] - $insertion}]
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
      [expr {$target - [block_clock_arrival $name/clk] - $insertion}]]
  }

  # Restore the derates
  read_sdc $::env(POST_CTS_SDC)
  estimate_parasitics -placement
}
