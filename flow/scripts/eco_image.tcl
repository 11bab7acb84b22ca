# Picture of the cells and nets that a functional ECO added

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Find the new cells, the patch's registers among them, and the box around them
set registers {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "eco_register"} {
    lappend registers [lindex $line 1]
  }
}
close $handle
set names {}
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(ECO_PREFIX)* $name] && [lsearch -exact $registers $name] < 0} {
    continue
  }
  lappend names $name
  set cell [$inst getBBox]
  set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
      [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
}
if {[llength $names] == 0} {
  error "picture: no cell named $::env(ECO_PREFIX)*"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 4.0
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / $units - $margin}] [expr {$y0 / $units - $margin}] \
  [expr {$x1 / $units + $margin}] [expr {$y1 / $units + $margin}]]

# Draw the cells, and over them the new cells and their nets highlighted
# Other wires are left out, or the few new ones would be lost among them.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $names {
    select -type Inst -name $name -highlight 0
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        select -type Net -name [$net getName] -highlight 1
      }
    }
  }
  save_image -area $area -resolution 0.04 $::env(LAYOUT_IMAGE)
} false
puts "picture: [llength $names] new cells, area $area um, wrote $::env(LAYOUT_IMAGE)"
