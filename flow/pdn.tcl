# Power grid

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe pitch and offset
# The met4 pitch is a quarter of the macro pitch, and the offset puts one stripe pair in the
# middle of the rows of every gap between macros. Those rows are cut off from all others, so
# they are fed by that pair alone.
set row_lefts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set box [$inst getBBox]
    set macro_width [expr {[$box dx] / $units}]
    dict lappend row_lefts [$box yMin] [expr {[$box xMin] / $units}]
  }
}
set lefts [lsort -real [lindex [dict values $row_lefts] 0]]
set macro_left [lindex $lefts 0]
set macro_pitch [expr {[lindex $lefts 1] - $macro_left}]
set gap [expr {$macro_pitch - $macro_width}]
set pitch [expr {$macro_pitch / 4.0}]
set stripe_width 2.0
set stripe_spacing 2.0
set gap_rows_center [expr {$macro_left - 1.0 - ($gap - $::env(PORT1_CHANNEL) - 1.0) / 2.0}]
set pair_left [expr {$gap_rows_center - $stripe_width - $stripe_spacing / 2.0 - [[$block getCoreArea] xMin] / $units}]
set offset [expr {$pair_left - $pitch * floor($pair_left / $pitch)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -spacing $stripe_spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer met5 -width 5.0 -spacing 15.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo 1.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
