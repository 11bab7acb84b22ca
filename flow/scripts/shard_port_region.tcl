# Port registers at the south end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The south end reaches up to the macro keep-outs
set south_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set south_top [expr {min($south_top, [[$inst getBBox] yMin])}]
  }
}
set south_top [expr {$south_top - round(2.0 * $dbu)}]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc through_buffer {iterm} {
  set inst [$iterm getInst]
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return [lindex $inputs 0]
  }
  return ""
}

# Collect the registers next to the pins
set registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$inst getName] $inst
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [through_buffer $iterm]
      if {$input ne "" && [$input getNet] ne "NULL"} {
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
          }
        }
      }
      if {[is_register $inst]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
}

# Fence them into the south end
# The top drives each key pin across the whole row and reads each result
# pin from as far, so the wires from the pins to these registers stay short.
set region [odb::dbRegion_create $block south_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $south_top
set group [odb::dbGroup_create $region port_registers]
dict for {name inst} $registers {
  $group addInst $inst
}
puts "port region: [dict size $registers] port registers kept below y [format %.1f [expr {$south_top / double($dbu)}]]"
