# Repair on the routed wires

# Repair before this point works on estimated wires, and the flow's final report extracts with its
# own rules, which read long met2 and met3 runs lighter than the kit's rules that sign-off takes.
# This stage extracts the routed design with the kit's rules at both corners, repairs slew, load,
# setup and hold against them, and routes only the nets that changed.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
orfs_write_db $results/5_2_route_unrepaired.odb

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc extract_corners {tag} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_2_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_${tag}_$corner.spef
  }
}

proc report_repair {tag} {
  set file [open $::env(REPORTS_DIR)/5_2_route_repair.txt a]
  puts $file "$tag setup_ws [format %.3f [worst_slack -max]]"
  puts $file "$tag hold_ws [format %.3f [worst_slack -min]]"
  puts $file "$tag slew_violations [sta::max_slew_violation_count]"
  puts $file "$tag cap_violations [sta::max_capacitance_violation_count]"
  puts $file "$tag fanout_violations [sta::max_fanout_violation_count]"
  close $file
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

file delete $reports/5_2_route_repair.txt
extract_corners before
report_repair before

# Cells as they stand, to find what a repair changes
proc record_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New and resized cells are legalized with the others locked, and every net on them is routed again
proc place_and_route_changed {masters tag} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 90 "Routed repair, $tag: [llength $changed] cells new or resized, [dict size $nets] nets routed again."

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1
}

set masters [record_masters]
global_route -start_incremental

# The SDC's 0.5 ns slew limit is sign-off's, so repair keeps a 10% margin below it.
repair_design -slew_margin 10 -cap_margin 10
# The kit update's heavier met1 to met3 cost the worst paths 0.17 ns of setup (flow/kit_margin.tcl),
# so setup repair keeps 0.2 ns in hand for it.
repair_timing -setup -setup_margin 0.2 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again
place_and_route_changed $masters timing

# Slew and load again on the routed wires
# Until it is routed, the net of a new repair buffer is only estimated. One such net took a detour
# round an SRAM corner, 0.75 mm for 0.2 mm between its pins, and broke the slew limit. Each round
# extracts the routed result and repairs slew and load once more, until none is over.
for {set round 1} {$round <= 3} {incr round} {
  extract_corners round$round
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  report_repair round$round
  set masters [record_masters]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  place_and_route_changed $masters "round $round"
}
check_antennas -report_file $reports/5_2_route_repair_antennas.log

extract_corners after
report_repair after
