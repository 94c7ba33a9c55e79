# Kit-update ECO on the frozen routed database

# The frozen database is taken as routed. Banned cells are replaced by allowed cells of the same
# function beside them, the design is extracted with the updated rules and repaired at both
# corners, and only the nets that changed are routed again. Every other cell keeps its place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_frozen.odb 5_frozen.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ECO_BANNED_CELLS)]

# Reports
set summary [open $reports/eco_summary.txt w]

proc extract_corners {tag} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
  }
}

proc clock_balance {tag} {
  foreach clock {core_clk adc_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        lappend arrivals $arrival
      }
    }
    set sorted [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts $::summary [format "%s %s sinks %d latency min %.3f mean %.3f max %.3f spread %.3f ns" $tag $clock \
      [llength $arrivals] [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}

proc timing_summary {tag} {
  set setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 1] \
    {get_property $path slack}]] 0]
  set hold [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 1] \
    {get_property $path slack}]] 0]
  set acs [get_cells -filter is_sequential==true *u_acs*]
  set loop [get_property [lindex [find_timing_paths -from $acs -to $acs -path_delay max -corner slow] 0] slack]
  puts $::summary [format "%s setup_ss %.3f hold_ff %.3f acs_loop_ss %.3f slew_violations %d cap_violations %d" $tag \
    $setup $hold $loop [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $::summary
}

# Frozen design with the updated extraction
extract_corners frozen
clock_balance frozen
timing_summary frozen

# Nets touched by this ECO, to be routed again
set touched {}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

# Only the cells in the list move while they are legalized.
proc legalize {moving} {
  set free {}
  foreach inst $moving {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_touched {} {
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 100 "[dict size $::touched] nets routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set ::touched {}
}

remove_fillers
global_route -start_incremental

# Banned cells
# Each four-input AOI or OAI becomes the three-input cell of the same kind and a two-input gate
# for the fourth input, and a mux4 becomes a tree of three mux2. The output stage keeps the old
# drive strength. clkbuf_16 in the clock tree becomes buf_16, the buffer of the same drive.
set replacements {
  a2111o  {{a211o 1 {A1 A1 A2 A2 B1 B1 C1 C1 X t0}} {or2 N {A t0 B D1 X X}}}
  a2111oi {{a211o 1 {A1 A1 A2 A2 B1 B1 C1 C1 X t0}} {nor2 N {A t0 B D1 Y Y}}}
  o2111a  {{o211a 1 {A1 A1 A2 A2 B1 B1 C1 C1 X t0}} {and2 N {A t0 B D1 X X}}}
  o2111ai {{o211a 1 {A1 A1 A2 A2 B1 B1 C1 C1 X t0}} {nand2 N {A t0 B D1 Y Y}}}
  mux4    {{mux2 1 {A0 A0 A1 A1 S S0 X t0}} {mux2 1 {A0 A2 A1 A3 S S0 X t1}} {mux2 N {A0 t0 A1 t1 S S1 X X}}}
}

set added {}
set swapped_insts {}
set replaced 0
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $master -> kind drive]} {
    continue
  }
  if {$kind eq "clkbuf" && $drive == 16} {
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__buf_16]
    touch_inst $inst
    lappend added $inst
    lappend swapped_insts $inst
    incr swapped
    continue
  }
  if {![dict exists $replacements $kind]} {
    continue
  }

  # Old connections by pin, and the new inner nets
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach inner {t0 t1} {
    dict set nets $inner [odb::dbNet_create $block "${name}_eco_$inner"]
  }
  lassign [$inst getLocation] x y
  touch_inst $inst
  odb::dbInst_destroy $inst

  set part 0
  foreach cell [dict get $replacements $kind] {
    lassign $cell new_kind new_drive pins
    if {$new_drive eq "N"} {
      set new_drive $drive
    }
    set new_inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__${new_kind}_$new_drive] "${name}_eco_$part"]
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    foreach {pin from} $pins {
      [$new_inst findITerm $pin] connect [dict get $nets $from]
    }
    touch_inst $new_inst
    lappend added $new_inst
    incr part
  }
  foreach inner {t0 t1} {
    set net [dict get $nets $inner]
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr replaced
}
puts $summary "replaced $replaced banned logic cells, swapped $swapped clkbuf_16 for buf_16"
global_connect
legalize $added
route_touched

# Repair with the updated extraction
extract_corners replaced
clock_balance replaced
timing_summary replaced

array set before_master {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental
# Long nets of the swapped buffers
# On a 1 mm net whose clkbuf_16 became buf_16 the router's timer read 0.42 ns of slew at the load,
# where sign-off reads 0.59, and repair cannot help because buf_16 is already the largest buffer.
# Such a net gets a buf_8 halfway along, between the driver and the middle of its loads.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

set split 0
foreach inst $swapped_insts {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [worst_load_slew $net] < 0.35} {
    continue
  }
  lassign [[$inst findITerm X] getAvgXY] -> driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  set units [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + $load_x / $loads) / 2.0 / $units}]
  set y [expr {($driver_y + $load_y / $loads) / 2.0 / $units}]
  set name "[$inst getName]_eco_split"
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]
  incr split
}
puts $summary "long nets of swapped buffers split: $split"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
    touch_inst $inst
  }
}
puts $summary "repair: [llength $changed] cells new or resized"
legalize $changed
route_touched

# Slew and load again on the routed wires
# Until it is routed, the net of a new repair buffer is only estimated. One such net took a detour
# round an SRAM corner, 0.75 mm for 0.2 mm between its pins, and sign-off read 0.535 ns at its load.
# Each round extracts the routed result and repairs slew and load once more, until none is over.
for {set round 1} {$round <= 3} {incr round} {
  extract_corners round$round
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  set over [sta::max_slew_violation_count]
  array unset before_master
  foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
      touch_inst $inst
    }
  }
  puts $summary "slew round $round: $over pins over, [llength $changed] cells new or resized"
  legalize $changed
  route_touched
}

# Fill, and the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $reports/eco_antennas.log

extract_corners final
clock_balance final
timing_summary final
close $summary

orfs_write_db $results/6_1_fill.odb
file copy -force $results/5_frozen.sdc $results/6_1_fill.sdc
