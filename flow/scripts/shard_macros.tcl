# Shard macro placement

# Stacked macros stand two M4 pitches (0.096 um) apart. Every macro has an
# M4 pin 0.048 um above its lower edge, and M4 keeps 0.072 um from wide
# metal, which the obstructions of the macros are. Abutted, the wire on that
# pin breaks the rule, and one pitch apart the obstructions do.
set stack_gap 0.096

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Find the macros of each way
set ways [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeram_256x128" && $master ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {[Ww]ay[^0-9]*([0-3])} [$inst getName] -> way]} {
    error "macro placement: no way number in [$inst getName]"
  }
  dict set ways $way $master $inst
}
if {[dict size $ways] != 4} {
  error "macro placement: found [dict size $ways] ways, not 4"
}

# Stack each column from the north edge down
# Ways 0 and 1 go on the west edge, mirrored so that their pins face the
# channel, and ways 2 and 3 on the east edge. The 256x64 of each way sits
# under its 256x128.
foreach {column way_list orientation} {west {0 1} MY east {2 3} R0} {
  set top $core_ury
  foreach way $way_list {
    foreach master {fakeram_256x128 fakeram_256x64} {
      if {![dict exists $ways $way $master]} {
        error "macro placement: way $way has no $master"
      }
      set inst [dict get $ways $way $master]
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      set x [expr {$column eq "west" ? $core_llx : $core_urx - $width}]
      set y [expr {$top - $height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      puts "macro placement: way $way [format %-16s $master] at [format {%.3f %.3f} $x $y] $orientation"
      set top [expr {$y - $stack_gap}]
    }
  }
}

# Keep the placer back from the pin walls
# A soft blockage in front of each column leaves room there for the pin
# escapes and for the hold buffers that every macro input needs.
set pin_room 2.0
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $urx $lly [expr {$urx + $pin_room}] $ury]
  } else {
    set region [list [expr {$llx - $pin_room}] $lly $llx $ury]
  }
  create_blockage -region $region -soft
}
