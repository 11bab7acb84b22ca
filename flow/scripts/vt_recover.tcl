# Threshold recovery on a routed level

# The repairs on the placement and global-route estimates leave SLVT cells
# that the routed slack does not need: 7,255 of 23,714 cells (30.6%) in
# top_route_25, where the top may hold 28%, and in the shard 2,442 of
# 25,308 cells, whose power at the virus window stood 0.08 mW above its
# target (shard_route_22). Each SLVT cell whose pins keep
# VT_RECOVER_SLACK of setup goes back to its LVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes. A swapped cell
# whose pins then fall under VT_RECOVER_MARGIN goes back to SLVT. Cells of
# the clock network keep their threshold, so that the tree keeps its balance.
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set recover_slack $::env(VT_RECOVER_SLACK)
set recover_margin $::env(VT_RECOVER_MARGIN)

proc recover_cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The clock tree stays as balanced
proc recover_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

balance_extract
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]

# Swap the SLVT cells with slack to spare
set swapped [dict create]
foreach cell [get_cells -filter "ref_name =~ *_SL" *] {
  set master [get_property $cell ref_name]
  set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
  if {$twin eq "NULL" || [recover_cell_slack $cell] < $recover_slack} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {[recover_on_clock $inst]} {
    continue
  }
  $inst swapMaster $twin
  dict set swapped [get_full_name $cell] [list $cell $master]
}
puts "threshold recovery: [dict size $swapped] SLVT cells with $recover_slack ps of setup or more swapped to LVT"

# Take back the swaps that the slack does not allow
for {set round 1} {$round <= 3} {incr round} {
  set restored 0
  dict for {name item} $swapped {
    lassign $item cell master
    if {[recover_cell_slack $cell] < $recover_margin} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      dict unset swapped $name
      incr restored
    }
  }
  puts "threshold recovery: round $round, $restored cells back to SLVT"
  if {$restored == 0} {
    break
  }
}
puts "threshold recovery: [dict size $swapped] cells kept at LVT"
report_worst_slack -max -digits 1
