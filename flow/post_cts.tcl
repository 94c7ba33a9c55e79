# Tree balance and timing repair after the clock tree

# Tree balance
# In shift mode one tester clock drives both trees, so the ADC tree is delayed at its root to the
# core tree's mean insertion delay. The port registers of both clocks then sit near one mean, and
# the first stages of the synchronizers keep their hold in shift mode.
proc mean_latency {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [get_property [lindex $pins $i] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [mean_latency core_clk]
set adc_latency [mean_latency adc_clk]
utl::info FLW 60 [format "Mean clock latency: core_clk %.3f ns, adc_clk %.3f ns." $core_latency $adc_latency]

# The delay cells stand beside the tree's root buffer, so the last one drives a short wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root [[lindex [[[$block findBTerm adc_clk] getNet] getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set location [list [expr {$root_x / double($units)}] [expr {$root_y / double($units)}]]
# Delay cells go in until the gap is under half the delay of the last one.
set delays 0
set step 0.4
while {$core_latency - $adc_latency > $step / 2 && $delays < 24} {
  insert_buffer -net adc_clk -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 \
    -buffer_name adc_clk_delay_$delays -net_name adc_clk_delay_$delays -location $location
  estimate_parasitics -placement
  set before $adc_latency
  set adc_latency [mean_latency adc_clk]
  set step [expr {max(0.05, $adc_latency - $before)}]
  incr delays
}
utl::info FLW 61 [format "%d delay cells on the adc_clk root, mean latency now %.3f ns." $delays $adc_latency]

# Timing repair
# The flow's own repair runs before the port budgets can follow the tree, so it is skipped and
# redone here with the constraints read again as for a built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Slew margin
# Repair holds 0.4 ns of slew from here on, because the routed wires add to the estimate and
# sign-off allows 0.5 ns. Placement used 0.45 ns, which keeps the cell area before the tree
# at the 55% that sized the outline.
set_max_transition 0.4 [current_design]
repair_design
repair_timing_helper
detailed_placement
