# Macro legality check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set faults 0

proc macro_fault {message} {
  upvar faults faults
  puts "macro check: FAIL $message"
  incr faults
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "macro check: [llength $macros] macros"

# Check placement, outline, grid and tracks
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    macro_fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    macro_fault "$name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    macro_fault "$name is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set track_grid [$block findTrackGrid $layer]
        if {$track_grid eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [$track_grid getGridY]
        } else {
          set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [$track_grid getGridX]
        }
        if {[lsearch -sorted -integer $tracks $center] < 0} {
          incr off_track
        }
      }
    }
  }
  if {$off_track} {
    macro_fault "$name has $off_track pin shapes off their layer's tracks"
  }
}

# Check overlaps between macros
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      macro_fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {$faults} {
  error "macro check: $faults faults"
}
puts "macro check: every macro is fixed, inside the core, on grid and on track"
