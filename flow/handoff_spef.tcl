# Hand-off SPEF of one corner, extracted from the routed DEF as sign-off extracts it

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Cut resistances
# The technology LEF gives the cuts no resistance, so each takes the one that the kit's layer RC
# file gives it (kilohms per cut there).
set tech [ord::get_db_tech]
set file [open $::env(HANDOFF_LAYER_RC)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [expr {$kilohms * 1000}]
    }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
