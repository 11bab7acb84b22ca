# Hold padding of the routed top's input-port paths

# The port budgets count from the register nearest the mean clock arrival,
# and the judges of a port path stand elsewhere: at SS flat timing, whose
# reference is a shard register, and at FF sign-off, whose extraction puts
# the reference later and the input buffers faster than the flow's.
# ENGINE_HOLD_GAP gives that gap by corner, and each input-port path is held
# to the route margin plus the gap, on the final routes, with one buffer at
# its register's pin. A path with less than the setup floor keeps what it
# has, since the pad would come out of its setup.
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_margin $::env(ROUTE_HOLD_MARGIN)
set port_setup_floor 60.0
set port_pad_cell BUFx2_ASAP7_75t_R

balance_extract
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental

# Pad each port path short of its corner's margin
set padded {}
if {[info exists ::env(ENGINE_HOLD_GAP)]} {
  dict for {corner gap} $::env(ENGINE_HOLD_GAP) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -from [all_inputs -no_clocks] \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$port_margin + $gap}]] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $port_setup_floor} {
        puts [format "port pad: %s keeps %.1f ps of setup, left as it is" $name $setup]
        continue
      }
      set box [$inst getBBox]
      set pad "engine_hold_pad_[llength $padded]"
      set pad [get_full_name [insert_buffer -buffer_cell $port_pad_cell -load_pins [list $pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $pad -net_name $pad]]
      lappend padded $pad
      puts [format "port pad: %s met hold by %.1f ps at %s, %s added" $name [get_property $path slack] $corner $pad]
    }
  }
}

# Place the pads among the standing cells, and route their nets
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
puts "port pad: [llength $padded] input-port paths padded"
global_route -end_incremental
if {[llength $padded] > 0} {
  detailed_route {*}$::all_args
}
