# Scan chain stitching

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_procs.tcl]

# Sort the scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_source_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  dict lappend by_clock $clock $inst
}
dict for {clock flops} $by_clock {
  puts "scan stitch: [llength $flops] scan flops on $clock"
}

set shards [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rse_shard"} { continue }
  $inst getName
}]]

if {[llength $shards] == 0} {
  # Shard: four chains of clk flops
  if {[dict keys $by_clock] ne "clk"} {
    error "scan stitch: the shard's flops are on [dict keys $by_clock], not clk alone"
  }
  set k 0
  foreach group [scan_split_by_x [dict get $by_clock clk] 4] {
    scan_stitch_chain $k [scan_chain_order $group] [scan_port_net "scan_in\[$k\]"] [$block findBTerm "scan_out\[$k\]"]
    incr k
  }
} else {
  # Top: eight core chains through the shards and one management chain
  if {[llength $shards] != 8} {
    error "scan stitch: found [llength $shards] shards, not 8"
  }
  foreach clock [dict keys $by_clock] {
    if {$clock ni {clk mgmt_clk}} {
      error "scan stitch: scan flops on $clock, which has no chain"
    }
  }
  set groups [scan_split_by_x [dict get $by_clock clk] 8]
  for {set k 0} {$k < 8} {incr k} {
    set shard [$block findInst u_shard$k]
    if {$shard eq "NULL"} {
      error "scan stitch: no u_shard$k"
    }
    set shard_input [$shard findITerm "scan_in\[0\]"]
    if {[scan_source_port $shard_input] ne "scan_in\[$k\]"} {
      error "scan stitch: scan_in\[$k\] does not reach u_shard$k/scan_in\[0\]"
    }
    set source_net [[$shard findITerm "scan_out\[3\]"] getNet]
    if {$source_net eq "NULL"} {
      error "scan stitch: u_shard$k/scan_out\[3\] drives no net"
    }
    scan_stitch_chain "$k (u_shard$k, then top part)" [scan_chain_order [lindex $groups $k]] $source_net \
      [$block findBTerm "scan_out\[$k\]"]
  }
  set management {}
  if {[dict exists $by_clock mgmt_clk]} {
    set management [dict get $by_clock mgmt_clk]
  }
  scan_stitch_chain 8 [scan_chain_order $management] [scan_port_net "scan_in\[8\]"] [$block findBTerm "scan_out\[8\]"]
}

# Join the port buffers to the supplies
global_connect
