# Timing of the routed design with the installed and the updated kit's extraction rules

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARGIN_ODB) 6_final.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(MARGIN_SDC)

set report [open $::env(MARGIN_REPORT) w]

# Add-compare-select loop: the state pair of each unit back into itself
set acs [get_cells -quiet -filter is_sequential==true *u_acs*]
puts $report "acs_registers [llength $acs]"
if {[llength $acs] == 0} {
  error "no add-compare-select registers found"
}

foreach {kit rules_dir} [list installed $::env(MARGIN_RULES) updated $::env(MARGIN_KIT_RULES)] {
  foreach {corner model} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
    write_spef $::env(MARGIN_WORK)/${kit}_$corner.spef
    read_spef -corner $corner $::env(MARGIN_WORK)/${kit}_$corner.spef
  }

  # Each path group gives its own worst paths, so they are sorted together here.
  set worst {}
  foreach {check corner} {max slow min fast} {
    set rows {}
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 10 -endpoint_path_count 1] {
      lappend rows [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict set worst $check [lrange [lsort -real -index 0 $rows] 0 9]
  }
  set setup [lindex [dict get $worst max] 0 0]
  set hold [lindex [dict get $worst min] 0 0]
  set loop [get_property [lindex [find_timing_paths -from $acs -to $acs -path_delay max -corner slow] 0] slack]
  puts $report [format "%s setup_ss %.3f hold_ff %.3f acs_loop_ss %.3f" $kit $setup $hold $loop]

  foreach {check title} {max "setup paths at ss" min "hold paths at ff"} {
    puts $report "$kit ten worst $title:"
    foreach row [dict get $worst $check] {
      puts $report [format "  %.3f %s -> %s" {*}$row]
    }
  }
  report_checks -from $acs -to $acs -corner slow -path_delay max -format full_clock_expanded -digits 3
}
close $report
