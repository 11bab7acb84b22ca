# Port-path cells into the south end

proc port_region_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set region [$block findRegion south_end]
if {$region ne "NULL"} {
  set group [$block findGroup port_registers]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }

  # Find the cells whose every signal net stays within the group, the ports
  # and each other
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $members [$inst getName]] && [port_region_cell $inst]} {
      dict set candidates [$inst getName] $inst
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {![dict exists $members $other_name] && ![dict exists $candidates $other_name]} {
            dict unset candidates $name
            set changed 1
            break
          }
        }
        if {![dict exists $candidates $name]} {
          break
        }
      }
    }
  }

  # Add them, each moved into the region where it lies outside
  # The region keeps out every cell that is not in its group, and these
  # cells are made after the group: left outside, they stood in the rows
  # just above the region, and 780 wires crossed its edge in the channel and
  # came back.
  set box [lindex [$region getBoundaries] 0]
  set moved 0
  dict for {name inst} $candidates {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "port region: [dict size $candidates] port-path cells joined the group, $moved of them moved into the region"
}
