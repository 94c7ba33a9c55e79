# Hand-off views timed in a session of their own: worst slacks and the slack at every port

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_VERILOG)
link_design $::env(CHECK_TOP)

set out [open $::env(CHECK_OUT) w]
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    # Outputs that drive no load, such as an unused carry or tie, have nothing to annotate.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially unannotated} $text -> count listed partial]} {
        error "no annotation count: $text"
    }
    set unannotated $partial
    foreach name [split [string trim $listed] \n] {
        set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$loads ne "" || [get_ports -quiet -of_objects $net] ne ""} {
            incr unannotated
        }
    }
    puts $out "unannotated\t$unannotated"
}
puts "Reading the SDC"
read_sdc $::env(CHECK_SDC)

puts $out "worst_max\t[worst_slack -max]"
puts $out "worst_min\t[worst_slack -min]"
foreach port [concat [all_inputs] [all_outputs]] {
    puts $out [join [list port [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $out
