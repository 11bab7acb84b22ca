# SRAM clock feed from a higher level of the tree

# sram_clock_attach.tcl feeds each SRAM's buffer from the input of the
# nearest leaf buffer. At the top that net was driven by a BUFx2 that also
# drove a leaf 58 um away, and the routed rule table was clocked 18 ps after
# the latest register and 102 ps after the earliest shard register (flat
# skew at the slow corner, top_route_6). Each SRAM buffer here is fed from
# the input of that net's driver instead, one level up the tree, where the
# drive is stronger, and the routed top's clock balance adds the delay that
# it then lacks.
set block [ord::get_db_block]

proc sram_feed_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

unset_timing_derate
estimate_parasitics -placement
foreach buffer [$block getInsts] {
  if {![string match sram_clkbuf_* [$buffer getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set macro_pin [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set pin_name [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
  set before [clock_balance_arrival $pin_name]

  # Take the feed of the leaf net's driver, if that is a buffer
  set driver [sram_feed_driver [$input getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "SRAM clock balance: $pin_name stays on [[$input getNet] getName], whose driver is no buffer"
    continue
  }
  set above [[$driver findITerm A] getNet]
  set leaf_net [[$input getNet] getName]
  $input disconnect
  $input connect $above
  estimate_parasitics -placement
  puts [format "SRAM clock balance: %s from %s at %.1f ps, from %s at %.1f ps before" \
    $pin_name [$above getName] [clock_balance_arrival $pin_name] $leaf_net $before]
}

# Restore the derates
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement
