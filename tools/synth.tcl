# Synthesis of one level

# Take the level, the output folder, the threads and, in trial runs only,
# parameter overrides as NAME=VALUE
lassign $argv level out threads
set overrides [lrange $argv 3 end]
set tools [file dirname [file normalize [info script]]]
set root [file dirname $tools]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
puts "synth: $level into $out with $threads threads"

set_thread_count $threads
file mkdir $out

# Read the slow corner, LVT first for the units, then RVT, SLVT and the macros
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macros [dict get {rse_shard {fakeram_256x128 fakeram_256x64} rse_top {fakeram7_256x32}} $level]
foreach macro $macros {
  lappend libraries $nldm/$macro.lib
}
read_liberty $libraries

# List them for the equivalence check
set handle [open $out/libraries.txt w]
puts $handle [join $libraries \n]
close $handle

# Read the hardened shard's timing view at the top, once there is one
if {$level eq "rse_top" && [info exists ::env(SHARD_LIB)] && $::env(SHARD_LIB) ne ""} {
  puts "synth: shard timing from $::env(SHARD_LIB)"
  read_liberty $::env(SHARD_LIB)
}

# Read wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the cells that the flow bars, and every flop without an SDFH twin for the
# scan swap (DFFHQx4, DFFLQx4), latches, scan flops and free clock gates. The
# set-reset flop stays for the reset synchronizers, which no chain passes, and
# the clock gates that the RTL places stay too.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*]

# Read the sources of the level
set files {}
set handle [open $tools/$level.f]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} { lappend files $root/rtl/$line }
}
close $handle
set options [list -top $level -include $root/rtl]
if {$level eq "rse_top"} {
  lappend options -blackbox rse_shard
}
foreach override $overrides {
  puts "synth: parameter $override"
  lappend options -parameter $override
}
read_rtl {*}$options $files

# Keep registers by name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units that the floorplan places by module
set units [dict get {
  rse_shard {rse_way rse_stash rse_hit_select rse_insert_engine rse_bucket_hash}
  rse_top {rse_ingress rse_parser rse_dispatch rse_merge rse_rules rse_outq rse_maint rse_csr rse_cdc}
} $level]
set_keep_hierarchy $units

# Read the functional constraints
read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

# Keep every clock gate, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Build the netlist, with its stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# Report size and timing
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
puts "synth: [llength [get_cells -hierarchical -filter {ref_name =~ DFFASRHQN*}]] set-reset flops, for the reset synchronizers alone"
puts "synth: worst slack [worst_slack] ps"
