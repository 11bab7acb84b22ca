# Hold cells of a routed level, for the hold census

# Writes three tables to CENSUS_DIR for scripts/hold_census.py:
#   stage_NAME.txt  the hold cells standing in a saved stage's database, with
#                   CENSUS_STAGE and CENSUS_STAGE_DB set
#   cells.tsv       each hold cell of the routed level, with the pin its chain ends on
#   hops.tsv        each scan hop between two flops, with both flops' clock leaf,
#                   their clock arrivals at the fast corner and the hold cells between
# Hold cells are the repair's (hold*) and the padding's (hold_pad*). Clock
# arrivals are sign-off's: midway between early and late, from the routed
# wires, at the fast corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(CENSUS_DIR)
file mkdir $out

proc census_hold_cell {inst} {
  return [regexp {^hold} [$inst getName]]
}

# Hold cells of one saved stage, in a session of its own
if {[info exists ::env(CENSUS_STAGE)]} {
  read_db $::env(RESULTS_DIR)/$::env(CENSUS_STAGE_DB)
  set handle [open $out/stage_$::env(CENSUS_STAGE).txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[census_hold_cell $inst]} {
      puts $handle "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $handle
  puts "hold census: hold cells of $::env(CENSUS_STAGE_DB) listed"
  exit
}

load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_CONSTRAINTS)/$::env(DESIGN_NAME).func.sdc
set block [ord::get_db_block]

# The one load of a net, or NULL where it has none or several
proc census_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Each hold cell and the end of its chain
set handle [open $out/cells.tsv w]
puts $handle "cell\tmaster\tend\tpin\tend_master\tdepth"
foreach inst [$block getInsts] {
  if {![census_hold_cell $inst]} {
    continue
  }
  set depth 0
  set current $inst
  set end "fanout"
  set pin ""
  set end_master ""
  while {$depth < 100} {
    set output [lindex [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [census_loads [$output getNet]]
    if {[llength $loads] != 1} {
      set end "fanout[llength $loads]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      set pin port
      set end_master port
      break
    }
    set next [$load getInst]
    if {[census_hold_cell $next]} {
      set current $next
      incr depth
      continue
    }
    set end [$next getName]
    set pin [[$load getMTerm] getName]
    set end_master [[$next getMaster] getName]
    break
  }
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$end\t$pin\t$end_master\t$depth"
}
close $handle

# Clock arrival of every register at the fast corner
source /opt/signoff/sdc.tcl
set arrival [dict create]
set sinks [::clock_arrival::sinks clk]
set corner fast
if {![dict exists $sinks $corner]} {
  error "hold census: no clock arrivals at the $corner corner (found [dict keys $sinks])"
}
dict for {pin time} [dict get $sinks $corner] {
  dict set arrival [string map {\\ ""} [get_full_name [$pin instance]]] $time
}
set mean [::clock_arrival::mean [dict get $sinks $corner]]

# The leaf of a register: the cell that drives its clock pin
proc census_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return -
  }
  set net [$clock getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return none
}

# Each scan flop's SI, traced back through hold cells and buffers
set handle [open $out/hops.tsv w]
puts $handle "launch\tcapture\tlaunch_leaf\tcapture_leaf\tlaunch_ps\tcapture_ps\thold_cells\tbuffers\tsi_hold_slack_ps"
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  set holds 0
  set buffers 0
  set launch ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set launch "port:[lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]"
      break
    }
    set master [[$driver getMaster] getName]
    if {[census_hold_cell $driver]} {
      incr holds
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    } else {
      set launch [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set capture [$inst getName]
  set launch_leaf [expr {[string match port:* $launch] || [$block findInst $launch] eq "NULL" ? "-" : [census_leaf [$block findInst $launch]]}]
  set launch_ps [expr {[dict exists $arrival $launch] ? [format %.2f [dict get $arrival $launch]] : "-"}]
  set capture_ps [expr {[dict exists $arrival $capture] ? [format %.2f [dict get $arrival $capture]] : "-"}]
  set slack [get_property [get_pins "[string map {[ \\[ ] \\]} $capture]/SI"] slack_min]
  puts $handle "$launch\t$capture\t$launch_leaf\t[census_leaf $inst]\t$launch_ps\t$capture_ps\t$holds\t$buffers\t$slack"
}
close $handle
set handle [open $out/arrivals.tsv w]
puts $handle "register\tleaf\tarrival_ps"
puts $handle [format "mean\t-\t%.2f" $mean]
dict for {name time} $arrival {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold census: no instance $name in the database"
  }
  puts $handle [format "%s\t%s\t%.2f" $name [census_leaf $inst] $time]
}
close $handle
puts "hold census: tables written to $out"
