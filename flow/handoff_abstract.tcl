# Hand-off netlists and abstract LEF of the database read

# Netlists, without taps, fill and other cells that have no timing view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $views/e5acq.v -remove_cells $physical_only
write_verilog -include_pwr_gnd $views/e5acq_pg.v -remove_cells $physical_only

# Supply straps as pins
# The met5 straps go into the LEF as pin shapes of VDD and VSS, so that the chip sees the metal
# that the block holds on met5 without an obstruction over the whole layer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach swire [[$bterm getNet] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

# Abstract
set draft $::env(HANDOFF_WORK)/e5acq_bloated.lef
write_abstract_lef -bloat_occupied_layers $draft

# Obstructions
# The bloated abstract blocks every layer in use over the whole die, the keep-out included. Only
# the signal layers keep their obstruction, less the block's own obstructions, which are the
# keep-out left free for the chip.
set signal_layers {met1 met2 met3 met4}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc subtract {rects cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set left {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend left $rect
            continue
        }
        if {$cx1 > $x1} { lappend left [list $x1 $y1 $cx1 $y2] }
        if {$cx2 < $x2} { lappend left [list $cx2 $y1 $x2 $y2] }
        set mx1 [expr {max($x1, $cx1)}]
        set mx2 [expr {min($x2, $cx2)}]
        if {$cy1 > $y1} { lappend left [list $mx1 $y1 $mx2 $cy1] }
        if {$cy2 < $y2} { lappend left [list $mx1 $cy2 $mx2 $y2] }
    }
    return $left
}

set obstruction "  OBS\n"
foreach layer $signal_layers {
    set rects [list $die_box]
    foreach obs [$block getObstructions] {
        set box [$obs getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        set rects [subtract $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    append obstruction "    LAYER $layer ;\n"
    foreach rect $rects {
        set microns [lmap value $rect { string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] . }]
        append obstruction "     RECT  [join $microns] ;\n"
    }
}
append obstruction "  END\n"

set file [open $draft]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start+1]
if {$start < 0 || $end < 0} {
    error "no obstruction section in $draft"
}
set file [open $views/e5acq.lef w]
puts -nonewline $file "[string range $text 0 $start]$obstruction[string range $text $end+7 end]"
close $file
