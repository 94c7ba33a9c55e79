# Hand-off views of one corner: the timing model, and at the typical corner the netlists and LEF

# Each corner is written in a session of its own: with several corners loaded, the fast view
# took the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

read_spef $views/e5acq_$corner.spef

# Timing model
# The constraints are the functional ones without the driving cells, which the model would
# otherwise count into every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model $views/e5acq_$corner.lib

# Netlists and abstract, once
if {$corner eq "typ"} {
    source [file join [file dirname [info script]] handoff_abstract.tcl]
}
