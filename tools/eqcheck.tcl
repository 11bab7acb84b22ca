# Equivalence of a netlist with the RTL

# Take the level, the netlist, the build folder, whether the chains are stitched,
# the time limit and the threads
lassign $argv level netlist build scan wall threads
set tools [file dirname [file normalize [info script]]]
set root [file dirname $tools]
set synth $build/$level/synth

# Drop an output port from the top module of a netlist copy
proc drop_port {source target top port} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set start [string first "module $top" $text]
  if {$start < 0} { error "eqcheck: no module $top in $source" }
  set stop [string first "endmodule" $text $start]
  set module [string range $text $start $stop]

  # Take the port out of the header list
  set header_end [string first ";" $module]
  set header [string range $module 0 $header_end]
  set ports [split [regsub -all {\s+} [string range $header [expr {[string first "(" $header] + 1}] end-2] ""] ,]
  set kept [lsearch -all -inline -exact -not $ports $port]
  if {[llength $kept] == [llength $ports]} { error "eqcheck: $top has no port $port" }

  # Keep its net as a plain wire
  set body [string range $module [expr {$header_end + 1}] end]
  set declaration [format {\n(\s*)output(\s+(?:\[[^]]*\]\s*)?)%s\s*;} $port]
  if {![regsub $declaration $body "\n\\1wire\\2$port;" body]} { error "eqcheck: no output declaration of $port" }
  set text [string replace $text $start $stop "module ${top}([join $kept {, }]);$body"]

  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

# Work in the real folder, since the checker refuses a path through a link
set work [exec realpath $build]/$level/eqcheck/[file rootname [file tail $netlist]]
file delete -force $work
file mkdir $work/in
puts "eqcheck: $netlist of $level in $work"

# Write the reference from the RTL, without the scan outputs if the chains are stitched
set files {}
set handle [open $tools/$level.f]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} { lappend files $root/rtl/$line }
}
close $handle
set handle [open $synth/libraries.txt]
set libraries [split [string trim [read $handle]] \n]
close $handle
set options [list --top $level -I $root/rtl --threads $threads]
foreach library $libraries { lappend options --lib $library }
if {$level eq "rse_top"} { lappend options --blackbox rse_shard }
if {$scan} { lappend options --remove-port scan_out }
puts "eqcheck: writing the reference"
exec gatesyn ref {*}$options --findings $work/in/reference.findings -o $work/in/reference.v {*}$files >@stdout 2>@stderr

# Let an x of the RTL take any value only where the reference holds one
set handle [open $work/in/reference.findings]
set unknowns [regexp -all -line {^(x|undriven|full_case|parallel_case) } [read $handle]]
close $handle
set golden_x free
if {$unknowns} {
  set golden_x dont_care
  puts "eqcheck: reference.findings names $unknowns open values of the RTL, where the netlist may take any value"
}

# Copy the netlist and the synthesis stages that guide the proof
if {$scan} {
  drop_port $netlist $work/in/netlist.v $level scan_out
} else {
  file copy $netlist $work/in/netlist.v
}
file copy $synth/stages $work/in/stages

# Write the job
set clocks [dict create rse_shard {clk} rse_top {clk mgmt_clk}]
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [list \
  "input_paths:" \
  "  - \['in/reference.v', 'in/reference.v.boxes'\]" \
  "  - \['in/netlist.v', 'in/reference.v.boxes'\]" \
  "verilog_design1_top: $level" \
  "verilog_design2_top: $level" \
  "liberty_files: \[[join $quoted {, }]\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \[[join [dict get $clocks $level] {, }]\]" \
  "hints: \['in/stages'\]" \
  "budget_wall_s: $wall" \
  "threads: $threads" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]
if {[llength [dict get $clocks $level]] > 1} {
  # Two unrelated clocks: the crossings are checked by their own rules, not here
  lappend job "control_rule: off"
}
if {$scan} {
  lappend job "constants: {scan_en: 0}"
}
set handle [open $work/job.yaml w]
puts $handle [join $job \n]
close $handle

# Run the checker, where only exit 0 passes
puts "eqcheck: proving, at most $wall s"
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status == 0} {
  puts "eqcheck: $level EQUIVALENT"
  exit 0
}
set code 5
if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
  set code [lindex [dict get $options -errorcode] 2]
}
puts "eqcheck: $level FAILED (exit $code), see $work/eqcheck.log"
exit 1
