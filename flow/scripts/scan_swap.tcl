# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Swap each flop
# The flow's own scan replacement crashes on this kit, and a master with
# other pins cannot be swapped in place, so each scan flop is made anew under
# the old name. Flops with an asynchronous reset have no twin, and the
# synchronizers' stages stay plain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_.*)$} $master -> edge drive suffix]} {
    continue
  }
  if {[regexp {(^|[./])u_[a-z_]*sync[a-z_0-9]*[./]} [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "scan swap: kept $name"
}
