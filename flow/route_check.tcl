# Checks of the final database for every landing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The constraints as the repair after routing read them, with the port budgets following the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_route_check.txt w]

# Placement legality, macros included
set placement_errors 0
if {[catch {check_placement -verbose} message]} {
  puts $message
  set placement_errors 1
}
puts $report "placement_errors $placement_errors"

# Supply connectivity
foreach net_name {VDD VSS} {
  set grid_errors 0
  if {[catch {check_power_grid -net $net_name} message]} {
    puts $message
    set grid_errors 1
  }
  puts $report "grid_errors_$net_name $grid_errors"
}

# Unconnected supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts $report "unconnected_supply_pins $floating"

# Signal nets with pins but no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted: [$net getName]"
    }
  }
}
puts $report "unrouted_nets $unrouted"

# Timing from the routed wires, extracted with the rules that sign-off takes at each corner
foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/6_route_check_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_route_check_$corner.spef
}
# Constraint coverage is judged in functional mode; sign-off's shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_text -> unconstrained
puts $report "unconstrained_endpoints $unconstrained"
puts $report "setup_slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "hold_slack [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $report
