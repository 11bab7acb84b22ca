# SRAM clock pins off the clock net

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, and hold repair would pay for the difference at
# every macro input. Their clock pins are taken off the net here and hung on
# the register tree once it is built (sram_clock_attach.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM clocks: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clocks: [llength $::sram_clock_pins] macro clock pins taken off the tree"
