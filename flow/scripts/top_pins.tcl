# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_llx + $die_urx) / 2.0}]

# Pins on M5 and M6 keep clear of the straps of top_pdn.tcl on those layers
set ::top_pins_straps {
  M5 {offset 2.7 pitch 5.4 span 0.312 clearance 0.1}
  M6 {offset 1.35 pitch 5.4 span 0.672 clearance 0.1}
}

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

proc bus_order {names {direction increasing}} {
  lsort -$direction -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$bit_a eq ""} { set bit_a -1 }
    if {$bit_b eq ""} { set bit_b -1 }
    return [expr {$bit_a - $bit_b}]
  }}} $names
}

proc on_strap {layer position} {
  if {![dict exists $::top_pins_straps $layer]} {
    return 0
  }
  dict with ::top_pins_straps $layer {
    set phase [expr {fmod($position - $offset, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    return [expr {$phase < $span + $clearance || $phase > $pitch - $clearance}]
  }
}

# Spread pins evenly along an edge, alternating between two layers
proc place_row {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    if {[on_strap $layer $position]} {
      set layer [lindex $layers 0]
    }
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pin placement: $count pins on the $edge edge from $from to $to"
}

# Collect the groups
set header_west [concat [port_names {hdr_valid hdr_ready}] [bus_order [port_names {hdr_tag*}]] \
  [lrange [bus_order [port_names {hdr_data*}] decreasing] 0 511]]
set header_east [lrange [bus_order [port_names {hdr_data*}] decreasing] 512 end]
set descriptor [concat [port_names {desc_valid desc_ready}] [bus_order [port_names {desc_data*}] decreasing] \
  [bus_order [port_names {desc_tag*}]]]
set test [port_names {scan_en test_mode}]
set scan [bus_order [concat [port_names {scan_in*}] [port_names {scan_out*}]]]
set control [concat [port_names {mgmt_clk mgmt_rst_n csr_req csr_write csr_ack csr_err}] \
  [bus_order [port_names {csr_addr*}]] [bus_order [port_names {csr_wdata*}]] \
  [bus_order [port_names {csr_rdata*}]]]

# Check that every port is placed once
set listed [concat $header_west $header_east $descriptor $test $scan $control clk rst_n]
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "pin placement: a port is listed twice"
}
foreach name [lmap port [get_ports *] {get_name $port}] {
  if {[lsearch -exact $listed $name] < 0} {
    error "pin placement: port $name has no place"
  }
}

# Place the clock, the reset, the test controls and the groups
# The clock takes the first M5 track east of the middle that is clear of the
# straps, since some die widths put the middle on a strap.
set clock_x $middle
while {[on_strap M5 $clock_x]} {
  set clock_x [expr {$clock_x + 0.048}]
}
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_lly] -force_to_die_boundary
place_row $test south [expr {$middle - 0.9}] [expr {$middle - 0.2}] {M3 M3}
place_row rst_n south [expr {$middle + 0.2}] [expr {$middle + 0.9}] {M3 M3}
place_row $header_west south [expr {$middle - 120.0}] [expr {$middle - 1.0}] {M3 M5}
place_row $header_east south [expr {$middle + 1.0}] [expr {$middle + 120.0}] {M3 M5}
place_row $descriptor south [expr {$middle + 122.0}] [expr {$middle + 142.0}] {M3 M5}
place_row $control west 3.0 43.0 {M4 M6}

puts "pin placement: [expr {[llength $listed] - [llength $scan]}] ports placed, the scan pins follow the shards"
