# Common steps of the layout checks

# A check script sets ::check_tag, which starts each line it prints, and
# then sources this file.
set ::failures 0

proc pass {message} {
  puts "$::check_tag: ok   $message"
}

proc fail {message} {
  incr ::failures
  puts "$::check_tag: FAIL $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the cells and the layout that the environment names
proc read_layout {settings kind} {
  foreach name [concat {TECH_LEF SC_LEF ADDITIONAL_LEFS DESIGN_NAME LAYOUT_DEF} $settings] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "$::check_tag: FAIL setting $name is missing"
      exit 1
    }
  }
  if {![file exists $::env(LAYOUT_DEF)]} {
    puts "$::check_tag: FAIL no $kind design at $::env(LAYOUT_DEF)"
    exit 1
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  if {[$block getName] ne $::env(DESIGN_NAME)} {
    puts "$::check_tag: FAIL the DEF holds [$block getName], not $::env(DESIGN_NAME)"
    exit 1
  }
  puts "$::check_tag: $::env(DESIGN_NAME) from $::env(LAYOUT_DEF)"
  return $block
}
