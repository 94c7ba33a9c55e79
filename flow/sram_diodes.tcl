# Antenna diodes at the SRAM inputs, before global routing

# An SRAM input has only 0.06 um2 of gate and its pin is on met4, so the met4 that reaches it
# needs diffusion on the same piece of lower metal. The router's antenna check credits a driver's
# diffusion across met4 bridges, while sign-off counts only what joins the gate below the layer
# being etched, and the bridges that the router put near these pins broke the met4 ratio there.
# A diode beside every driven data, address and control input gives each gate its own diffusion.
source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

set diodes 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Clock pins stay as the tree left them, and tie cells already stand at their pins
    if {[string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq $tie_master} {
      continue
    }

    # One row outside the macro edge that the pin lies on
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < 2 * $units} {
      set y [expr {[$box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $row_height}]
    }
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
utl::info FLW 80 "$diodes antenna diodes placed beside SRAM inputs."

global_connect
detailed_placement
check_placement
