# Hand-off timing view of the final database for one corner, and the abstract LEF

# Each corner is written in a session of its own: with several corners loaded, the fast view
# took the slow corner's clock-to-output. The constraints are the functional ones without the
# driving cells, which the timing model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(HANDOFF_DIR)/e5acq_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/e5acq.lef
}
