# Pins by edge

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set detector_bottom [expr {[$box yMin] / $units}]
    set detector_right [expr {[$box xMax] / $units}]
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {![info exists north_left] || [$box yMax] > $north_top} {
      set north_top [$box yMax]
      set north_left [expr {[$box xMin] / $units}]
    }
    if {![info exists south_left] || [$box yMin] < $south_bottom} {
      set south_bottom [$box yMin]
      set south_left [expr {[$box xMin] / $units}]
    }
  }
}

# West: sample input beside the front end, under the detector SRAM in the north-west corner
set west [concat [ports adc_clk] [ports adc_rst_n] [ports smp_valid] [ports smp_data*]]
set top [expr {$detector_bottom - 20}]
set_io_pin_constraint -pin_names $west -region left:[expr {$top - 300}]-$top

# North: command and result links between the detector SRAM and the north row
set north [concat [ports core_clk] [ports core_rst_n] [ports cmd_*] [ports res_*]]
set_io_pin_constraint -pin_names $north -region top:[expr {$detector_right + 20}]-[expr {$north_left - 20}]

# South: scan ports in the south-west corner, clear of the south row and the keep-out
set south [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]]
set_io_pin_constraint -pin_names $south -region bottom:20-[expr {$south_left - 20}]

foreach bus {smp_data* cmd_data* res_data* scan_in* scan_out*} {
  set_io_pin_constraint -pin_names [ports $bus] -group -order
}

set placed [llength [concat $west $north $south]]
set signal_ports [llength [ports *]]
if {$placed != $signal_ports} {
  utl::error FLW 50 "$placed of $signal_ports signal ports have an edge."
}
