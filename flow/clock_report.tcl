# Where the core clock's skew lies, and what it does to the binding paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(CLOCK_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
write_spef $::env(CLOCK_WORK)/slow.spef
read_spef -corner slow $::env(CLOCK_WORK)/slow.spef

set report [open $::env(CLOCK_REPORT) w]

# Sinks by group
# Registers are grouped by the unit in their name, the SRAM clock pins and the port registers
# of the north links apart.
proc sink_group {name} {
  if {[string match *u_macro/clk* $name]} {
    return "sram [lindex [split $name .] 0]"
  }
  if {[regexp {^(u_corr_bank\.lane)\[\d+\]} $name]} {
    return u_corr_bank.lanes
  }
  return [lindex [split $name ./] 0]
}

proc clock_pin {pin} {
  return [get_pins -quiet "[get_full_name [get_cells -quiet -of_objects $pin]]/CLK"]
}

set sinks {}
foreach pin [concat [all_registers -clock core_clk -edge_triggered -clock_pins] [get_pins -quiet *u_macro/clk0]] {
  dict set sinks [get_full_name $pin] $pin
}
set groups {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    continue
  }
  dict lappend groups [sink_group $name] $arrival
}
set port_arrivals {}
foreach port [concat [get_ports cmd_*] [get_ports res_*]] {
  if {[get_property $port direction] eq "input"} {
    set fanout [get_fanout -from $port -endpoints_only -flat]
  } else {
    set fanout [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $fanout {
    set clock [clock_pin $pin]
    if {[llength $clock] == 1} {
      set arrival [get_property $clock arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        lappend port_arrivals $arrival
      }
    }
  }
}
dict set groups "north link port registers" $port_arrivals

puts $report "core_clk arrival at ss by group (ns): count min mean max"
set all {}
dict for {group arrivals} $groups {
  if {[llength $arrivals] == 0} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts $report [format "  %-32s %6d %7.3f %7.3f %7.3f" $group [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
  if {$group ne "north link port registers"} {
    lappend all {*}$arrivals
  }
}
set sorted [lsort -real $all]
puts $report [format "  %-32s %6d %7.3f %7s %7.3f" "all sinks" [llength $all] [lindex $sorted 0] "" [lindex $sorted end]]

# Skew on the binding paths
# Positive skew (capture later than launch) gives setup time to the path.
puts $report "\nworst core_clk setup paths at ss: slack, launch and capture clock arrival, skew"
set rows {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -to [get_clocks core_clk]] {
  lappend rows [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack start end
  set launch [clock_pin $start]
  set capture [clock_pin $end]
  if {[llength $launch] != 1 || [llength $capture] != 1} {
    puts $report [format "  %7.3f %s -> %s (port or macro end)" $slack [get_full_name $start] [get_full_name $end]]
    continue
  }
  set launch_arrival [get_property $launch arrival_max_rise]
  set capture_arrival [get_property $capture arrival_max_rise]
  puts $report [format "  %7.3f %7.3f %7.3f %+7.3f %s -> %s" $slack $launch_arrival $capture_arrival \
    [expr {$capture_arrival - $launch_arrival}] [get_full_name $start] [get_full_name $end]]
}
close $report
