# Setup swap, slew mend, hold padding and threshold recovery of the routed shard

# The shard met hold at the fast corner by 3.5 ps in the flow and by 1.3 ps
# at sign-off, on input ports whose one buffer feeds a register clocked
# 27 ps after the registers' mean arrival, to which the port budget refers
# (cmd_key into u_engine/command_key, lk_key into lookup_key_q;
# shard_route_11). Twenty-one registers met hold by less than 10 ps in the
# flow.
# Each such register gets one buffer at its data pin, beside it, and only the
# short net between the input buffer and the register is routed again. The
# registers and input buffers lie 70 um and more from the south edge, so the
# wires near the pins stay as they were; one register stands at the east
# edge, where the abstract changes by a few shapes (shard_route_14). A
# repair over the whole shard had added 1,228 buffers and changed the band
# along the pins (shard_route_13).
source [file join [file dirname [info script]] clock_balance.tcl]
set pad_target $::env(ROUTE_HOLD_MARGIN)
set pad_cell BUFx2_ASAP7_75t_R
set pad_setup_floor 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

balance_extract
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]

# Swap the threshold of cells on paths short of setup
# No earlier stage repairs setup on the extracted routes, and the routed
# shard kept 63.2 ps at sign-off where it must keep 64.5 ps, on input-port
# and engine paths that the repairs on estimates had left above their margin
# (shard_route_17). Sign-off read the worst of them, an input-port path,
# 4.4 ps below the flow, since it refers the port budget to a slightly later
# clock arrival. A threshold swap keeps each cell's footprint and pins, so
# no cell moves and no wire is routed again.
set swap_setup_margin 75
repair_timing -setup -setup_margin $swap_setup_margin -sequence vt_swap -skip_cell_moves -skip_placing_again
global_route -start_incremental

# Mend slew on the extracted routes
# The hold repair on the global routes puts delay cells on write-data wires
# that one driver shares between two SRAM pins. One HB1xp67 drove two
# fakeram_256x128 pins and 4.5 fF of wire, which the global routes had
# within the slew limit; extracted, its output reached 331 ps at SS against
# 320 ps, and a second one 313 ps (the shard with 25 ps of minimum input
# delay). Each driver whose slew on the extracted routes comes within 5% of
# its limit gets a buffer beside it that takes all its loads, if their setup
# keeps the floor; the driver then drives the buffer alone, and hold gains.
set slew_keep 0.95
sta::redirect_string_begin
report_check_types -max_slew
set slew_report [sta::redirect_string_end]
if {![regexp {\n\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $slew_report -> slew_limit]} {
  error "slew mend: no slew limit in the report:\n$slew_report"
}
set padded {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_keep * $slew_limit} {
    continue
  }
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    puts [format "slew mend: %s at %.1f ps is no logic output, left as it is" $name $slew]
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set setup [tcl::mathfunc::min {*}[lmap load $loads {get_property $load slack_max}]]
  if {$setup < $pad_setup_floor} {
    puts [format "slew mend: %s at %.1f ps keeps %.1f ps of setup, left as it is" $name $slew $setup]
    continue
  }
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set pad "slew_pad_[llength $padded]"
  set pad [get_full_name [insert_buffer -buffer_cell $pad_cell -load_pins $loads \
    -location $location -buffer_name $pad -net_name $pad]]
  lappend padded $pad
  puts [format "slew mend: %s at %.1f ps of %.1f, %s added for its %d loads" $name $slew $slew_limit $pad [llength $loads]]
}

for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $pad_target]
  set count 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      puts "hold pad: $name is no register pin, left as it is"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $pad_setup_floor} {
      puts [format "hold pad: %s keeps %.1f ps of setup, left as it is" $name $setup]
      continue
    }
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set pad "hold_pad_[llength [lsearch -all $padded hold_pad_*]]"
    set pad [get_full_name [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name] \
      -location $location -buffer_name $pad -net_name $pad]]
    lappend padded $pad
    puts [format "hold pad: %s met hold by %.1f ps, %s added" $name [get_property $path slack] $pad]
    incr count
  }
  if {$count == 0} {
    break
  }
}

# Place the new buffers among the standing cells, and route their nets
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $padded [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $padded {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "hold pad: [llength $padded] buffers added, [llength [lsearch -all $padded slew_pad_*]] of them for slew"
global_route -end_incremental
if {[llength $padded] > 0} {
  detailed_route {*}$::all_args
}

# Give back the thresholds that the routed slack does not need
if {[info exists ::env(VT_RECOVER_SLACK)]} {
  source [file join [file dirname [info script]] vt_recover.tcl]
}
