# Shard pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set middle [expr {($die_llx + $die_urx) / 2.0}]

# The M5 straps of the power grid reach the south edge: an M5 pin must keep
# clear of them. These figures follow the M5 straps of shard_pdn.tcl.
set ::shard_pins_m5_straps {offset 2.7 pitch 5.4 span 0.312 clearance 0.1}

# The top lands its vias on the outer end of each pin, and the shard's own
# vias onto the pin must stand further in than the cut spacing (34 nm), or
# the two meet across the edge where neither router sees the other. Every
# pin reaches 0.2 um in, and shard_via_band.tcl keeps the shard's signal
# vias out of the outer 0.1 um.
set ::shard_pins_depth 0.2
set ::shard_pins_width {M3 0.018 M5 0.024}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {[llength $matched] == 0} {
      error "pin placement: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc bus_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$bit_a eq ""} { set bit_a -1 }
    if {$bit_b eq ""} { set bit_b -1 }
    return [expr {$bit_a - $bit_b}]
  }}} $names
}

proc on_m5_strap {x} {
  dict with ::shard_pins_m5_straps {
    set phase [expr {fmod($x - $offset, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    return [expr {$phase < $span + $clearance || $phase > $pitch - $clearance}]
  }
}

proc place_row {names x_from x_to y} {
  set count [llength $names]
  set step [expr {($x_to - $x_from) / double($count)}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    if {$layer eq "M5" && [on_m5_strap $x]} {
      set layer M3
    }
    set size [list [dict get $::shard_pins_width $layer] $::shard_pins_depth]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pin placement: $count pins from x $x_from to $x_to"
}

# Collect the groups
set outputs [concat \
  [port_names {rsp_valid rsp_status* rsp_entry_valid rsp_way* rsp_index* rsp_func* rsp_vport* rsp_perr}] \
  [bus_order [port_names {rsp_key*}]] \
  [port_names {res_valid res_hit res_func* res_vport* res_perr res_retried}] \
  [port_names {lk_hold cmd_ready shard_ready all_access}] \
  [bus_order [port_names {scan_out*}]]]
set controls [port_names {rst_n scan_en test_mode}]
set center_inputs [concat [bus_order [port_names {scan_in*}]] [bus_order [port_names {shard_id*}]]]
set inputs [concat \
  [port_names {lk_next lk_valid}] \
  [bus_order [port_names {lk_key*}]] \
  [port_names {cmd_valid}] \
  [bus_order [port_names {cmd_op* cmd_way* cmd_index* cmd_flip* cmd_entry_valid cmd_func* cmd_vport* cmd_count*}]] \
  [bus_order [port_names {cmd_key*}]]]

# Check that every port is placed once
set listed [concat $outputs $controls $center_inputs $inputs clk]
set all_ports [lmap port [get_ports *] {get_name $port}]
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "pin placement: a port is listed twice"
}
foreach name $all_ports {
  if {[lsearch -exact $listed $name] < 0} {
    error "pin placement: port $name has no place"
  }
}

# Place the clock at the middle, then the groups
# Outputs lie west of the clock and inputs east of it, so that the top's
# broadcast and its result merge each run in one band under the shard.
place_pin -pin_name clk -layer M5 -location [list $middle $die_lly] \
  -pin_size [list [dict get $::shard_pins_width M5] $::shard_pins_depth] -force_to_die_boundary
place_row [concat $outputs $controls] [expr {$die_llx + 1.0}] [expr {$middle - 0.3}] $die_lly
place_row [concat $center_inputs $inputs] [expr {$middle + 0.3}] [expr {$die_urx - 1.0}] $die_lly
puts "pin placement: [llength $all_ports] ports on the south edge"

