# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Shard pins on M3 and M5 land on the top's tracks only at multiples of
# 0.144 um, the common pitch of the two layers.
set track_step 0.144
set channel 7.92

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find the shards in order
set shards {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_shard$k]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rse_shard"} {
    error "macro placement: no shard u_shard$k"
  }
  lappend shards $inst
}
set shard_master [[lindex $shards 0] getMaster]
set shard_width [expr {[$shard_master getWidth] / double($dbu)}]
set shard_height [expr {[$shard_master getHeight] / double($dbu)}]

# Place the row of shards
set pitch [snap [expr {$shard_width + $channel}] $track_step]
set row_width [expr {7 * $pitch + $shard_width}]
set row_x [snap [expr {($core_llx + $core_urx - $row_width) / 2.0}] $track_step]
set row_y [expr {$core_ury - $shard_height}]
if {$pitch - $shard_width > 10.0 || $row_x < $core_llx} {
  error "macro placement: the row of shards does not fit"
}
set k 0
foreach inst $shards {
  set x [expr {$row_x + $k * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
  puts "macro placement: [$inst getName] at [format {%.3f %.3f} $x $row_y]"
  incr k
}
puts "macro placement: shard channels of [format %.3f [expr {$pitch - $shard_width}]] um"

# Remove the rows beside and under the shards
# The top's cells belong in the southern strip. Rows in the channels and
# side margins would be too short for taps of their own, so every row that
# reaches above the strip is removed before the taps are placed.
set strip_top [expr {round(($row_y - 1.0) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "macro placement: removed $removed rows above the strip, [llength [$block getRows]] left"

# Place the rule table
set rules {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend rules $inst
  }
}
if {[llength $rules] != 1} {
  error "macro placement: found [llength $rules] rule tables, not 1"
}
set rules [lindex $rules 0]
set middle [expr {($core_llx + $core_urx) / 2.0}]
set rules_x [snap [expr {$middle + 150.0}] $track_step]
set rules_y [snap [expr {$core_lly + 2.0}] 0.048]
place_macro -macro_name [$rules getName] -location [list $rules_x $rules_y] -orientation R0
puts "macro placement: [$rules getName] at [format {%.3f %.3f} $rules_x $rules_y]"

# Place each chain's scan pins
# The scan pins of core chain k sit on the south edge under u_shard<k>, or
# just beside the header and descriptor pins where these take that stretch
# of the edge. Chain 8's sit at the west end, by the management logic.
set header_west [expr {$middle - 121.0}]
set header_east [expr {$middle + 143.0}]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
    continue
  }
  if {$k < 8} {
    set box [[lindex $shards $k] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x > $header_west && $x < $header_east} {
      set x [expr {$x - $header_west < $header_east - $x ? $header_west - 1.0 - 1.0 * ($k % 2) : $header_east + 1.0 + 1.0 * ($k % 2)}]
    }
  } else {
    set x [expr {$core_llx + 20.0}]
  }
  place_pin -pin_name "scan_in\[$k\]" -layer M3 -location [list [expr {$x - 0.25}] $core_lly] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer M3 -location [list [expr {$x + 0.25}] $core_lly] -force_to_die_boundary
  puts "macro placement: scan pins of chain $k at x [format %.3f $x]"
}
