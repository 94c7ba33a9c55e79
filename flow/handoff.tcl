# Hand-off views of the final database for one corner: timing model, SPEF, and with the typical
# corner the abstract LEF and the netlists

# Each corner is written in a session of its own: with several corners loaded, the fast view
# took the slow corner's clock-to-output. The constraints are the functional ones without the
# driving cells, which the timing model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_DIR)/e5acq_$corner.spef
read_spef $::env(HANDOFF_DIR)/e5acq_$corner.spef
write_timing_model -scene $corner $::env(HANDOFF_DIR)/e5acq_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/e5acq.lef
  write_verilog $::env(HANDOFF_DIR)/e5acq.v -remove_cells [find_physical_only_masters]
  write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/e5acq_pg.v -remove_cells [find_physical_only_masters]
}
