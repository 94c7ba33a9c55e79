# Cells that belong next to an SRAM pin: the tie cells of the unused port 1 and the loads of
# port 0's read data

# The port-1 pins face the 15 um channels, where global placement puts no cells, and a tie left
# outside took detours of up to 3 mm around the middle pair, which broke the slew limit. The
# read-data registers take the macro's output with no logic between, and one placed 100 um away
# already loads an output pin past its capacitance limit. Each of these cells goes beside its
# pin, just outside the macro edge the pin lies on, and the legalizer settles it there.
source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc beside_pin {inst load row_height units} {
  set pin [$load getBBox]
  set box [[$load getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$y - [$box yMin] < 2 * $units} {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } elseif {[$box yMax] - $y < 2 * $units} {
    set y [expr {[$box yMax] + $row_height}]
  } elseif {$x - [$box xMin] < 2 * $units} {
    set x [expr {[$box xMin] - 6 * $units}]
  } else {
    set x [expr {[$box xMax] + 4 * $units}]
  }
  $inst setLocation $x $y
}

set ties 0
set registers 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [$inst isFixed]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && $master eq "sky130_fd_sc_hd__conb_1"} {
        beside_pin $inst $iterm $row_height $units
        incr ties
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
        beside_pin $inst $iterm $row_height $units
        incr registers
      }
    }
  }
}
utl::info FLW 70 "$ties port-1 tie cells and $registers loads of read data moved beside their SRAM pins."
