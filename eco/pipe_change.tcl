# Release 1.6 in metal, on release 1.5's base-layer revision

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_abort_base.odb 5_abort_base.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $reports/pipe_summary.txt w]

proc extract_corners {tag} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/pipe_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/pipe_${tag}_$corner.spef
  }
}

proc worst_slack {delay corner args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] \
    {get_property $path slack}]
  if {![llength $slacks]} {
    return inf
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc timing_summary {tag} {
  puts $::summary [format "%s setup_ss %.3f hold_ff %.3f slew_violations %d cap_violations %d" $tag \
    [worst_slack max slow] [worst_slack min fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $::summary
}

proc endpoint_summary {tag pins} {
  foreach pin $pins {
    puts $::summary [format "%s %s setup_ss %.3f hold_ff %.3f" $tag $pin \
      [worst_slack max slow -to [get_pins $pin]] [worst_slack min fast -to [get_pins $pin]]]
  }
  flush $::summary
}

# Netlist helpers
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 301 "Register $name is not in the database."
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 302 "[$inst getName] has no net on $pin."
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 303 "[$inst getName] drives no net."
}

proc kind {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
  regsub {_[0-9]+$} $name {} name
  return $name
}

proc inverts {inst} {
  expr {[kind $inst] in {inv clkinv clkinvlp bufinv}}
}

proc repeats {inst} {
  expr {[inverts $inst] || [kind $inst] in {buf clkbuf bufbuf dlygate4sd1 dlygate4sd2 dlygate4sd3 \
    dlymetal6s2s dlymetal6s4s dlymetal6s6s clkdlybuf4s15 clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50}}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Net behind a chain of buffers and inverters, with the count of inversions
proc source_of {net} {
  set inversions 0
  while {[set iterm [driver $net]] ne "" && [repeats [$iterm getInst]]} {
    incr inversions [inverts [$iterm getInst]]
    set net [lindex [input_nets [$iterm getInst]] 0]
  }
  return [list $net [expr {$inversions % 2}]]
}

# Nets of a source's repeater tree that carry it in the given sense
proc tree_nets {net sense {inversions 0}} {
  set nets {}
  if {$inversions == $sense} {
    lappend nets $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeats [$iterm getInst]]} {
      lappend nets {*}[tree_nets [driver_net [$iterm getInst]] $sense \
        [expr {($inversions + [inverts [$iterm getInst]]) % 2}]]
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc signal_pins {net} {
  lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm
  }
}

proc nearest_pin {pins point} {
  set best ""
  foreach iterm $pins {
    if {$best eq "" || [distance [centre $iterm] $point] < [distance [centre $best] $point]} {
      set best $iterm
    }
  }
  return $best
}

proc nearest_net {point nets} {
  set best ""
  foreach net $nets {
    set length [distance [centre [nearest_pin [signal_pins $net] $point]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return $best
}

# Power pipeline stages 1 to 4
# Each stage's D pin takes the stage before it, with no logic between.
set stages {}
for {set stage 1} {$stage < 5} {incr stage} {
  set flop [register "u_detector.power_valid\[$stage\]"]
  lassign [source_of [pin_net $flop D]] source inverted
  set source_name [string map {\\ {}} [[[driver $source] getInst] getName]]
  if {$inverted || ![string match "u_detector.power_valid\\\[[expr {$stage - 1}]\\\]\$*" $source_name]} {
    utl::error FLW 380 "[$flop getName] D is not a copy of stage [expr {$stage - 1}] ($source_name, inverted $inverted)."
  }
  lappend stages $flop
}

# run_start
# It has no net of its own name after synthesis. It reaches the cross-check's decide register
# through a nor2 beside the engine's best, from a nand2 of the two halves of the sequencer's run
# start, and synthesis made copies of that nand2 with a repeater tree behind each.
proc input_sources {inst} {
  lsort [lmap net [input_nets $inst] {lindex [source_of $net] 0}]
}

set decide_gate [[driver [pin_net [register u_xcheck.decide] D]] getInst]
set halves {}
foreach net [input_nets $decide_gate] {
  lassign [source_of $net] source
  set gate [[driver $source] getInst]
  if {[kind $gate] eq "nand2" && ![string match *u_pm_engine* [$gate getName]]} {
    set halves [input_sources $gate]
  }
}
if {![llength $halves]} {
  utl::error FLW 381 "The run_start nand2 ahead of the decide register is not found."
}
set run_start_nets {}
foreach inst [$block getInsts] {
  if {[kind $inst] eq "nand2" && [input_sources $inst] eq $halves} {
    lappend run_start_nets {*}[tree_nets [driver_net $inst] 0]
  }
}
puts $summary "run_start nets: [llength $run_start_nets]"

# Released state before the change
extract_corners before
timing_summary before
set watched [list "[[register {u_detector.power_valid[0]}] getName]/D"]
foreach flop $stages {
  lappend watched "[$flop getName]/D"
}
endpoint_summary before $watched

# Free spares: every input on the group's tie net
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> group spare_kind]} {
    continue
  }
  set tie_net [$block findNet "spare_${group}_tie_lo"]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set tied 0
    }
  }
  if {$tied} {
    lappend spares [list $inst $group $spare_kind]
  }
}
puts $summary "free spares: [llength $spares]"

# Count
# Each stage needs two gates, such as a nand2 and an inverter, or a mux2 whose tied input is the
# cleared value.
set stage_points [lmap flop $stages {centre [$flop findITerm D]}]
set pipeline_point [list [expr {[tcl::mathop::+ {*}[lmap point $stage_points {lindex $point 0}]] / 4}] \
  [expr {[tcl::mathop::+ {*}[lmap point $stage_points {lindex $point 1}]] / 4}]]
set near {}
foreach spare $spares {
  lassign $spare inst group spare_kind
  set box [$inst getBBox]
  if {[distance [list [$box xCenter] [$box yCenter]] $pipeline_point] <= 150 * $units} {
    dict incr near $spare_kind
  }
}
puts $summary [format "count: %d clears at the power pipeline; free spares within 150 um of its middle: %s" \
  [llength $stages] [join [lmap {kind count} [lsort -stride 2 $near] {list $kind $count}] {, }]]

# Changes to the netlist
set touched {}
set new_nets {}
set used {}

proc hook {inst pin net} {
  [$inst findITerm $pin] connect $net
  dict set ::touched [$net getName] 1
}

proc move {iterm net} {
  dict set ::touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 342 "Net $name exists already."
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  dict set ::new_nets $name 1
  return $net
}

# Takes a spare off its group's tie net
proc claim {inst spare_kind group} {
  dict set ::used [$inst getName] [list $spare_kind $group]
  dict set ::touched "spare_${group}_tie_lo" 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  return $inst
}

# Free spares of the given kinds from the one group nearest a point that has them all, in the
# order of the kinds
proc take_group {kinds point} {
  set free {}
  foreach spare $::spares {
    lassign $spare inst group spare_kind
    if {![dict exists $::used [$inst getName]]} {
      dict lappend free $group,$spare_kind $inst
    }
  }
  set best ""
  foreach spare $::spares {
    lassign $spare inst group
    set wanted {}
    foreach spare_kind $kinds {
      dict incr wanted $spare_kind
    }
    set fits 1
    dict for {spare_kind count} $wanted {
      if {![dict exists $free $group,$spare_kind] || [llength [dict get $free $group,$spare_kind]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set box [$inst getBBox]
    set length [distance [list [$box xCenter] [$box yCenter]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 382 "No spare group has [join $kinds {, }] free."
  }
  set taken {}
  foreach spare_kind $kinds {
    set list [dict get $free $best,$spare_kind]
    lappend taken [claim [lindex $list 0] $spare_kind $best]
    dict set free $best,$spare_kind [lrange $list 1 end]
  }
  return $taken
}

global_route -start_incremental

# Pipeline cleared at a run start
# Each stage's D pin takes ~(stage_before & ~run_start) inverted again, from a nand2 and an
# inverter of the spare group nearest it, so that the inverter drives the wire back to the
# register. One inverter, the free one nearest the pipeline, gives ~run_start to all four nand2
# and adds the only load to the run_start net that passes nearest. It is taken first, so that it
# stands in the middle of the nand2 that it drives.
set run_start_inverter [lindex [take_group inv_2 $pipeline_point] 0]
hook $run_start_inverter A [nearest_net [centre [$run_start_inverter findITerm A]] $run_start_nets]
set run_start_n [new_net u_detector.power_run_start_n]
hook $run_start_inverter Y $run_start_n
puts $summary "run_start inverted by [$run_start_inverter getName]"

set stage 1
foreach flop $stages {
  set d_pin [$flop findITerm D]
  lassign [take_group {nand2_1 inv_2} [centre $d_pin]] gate inverter
  hook $gate A [$d_pin getNet]
  hook $gate B $run_start_n
  set kept [new_net "u_detector.power_kept_n\\\[$stage\\\]"]
  hook $gate Y $kept
  hook $inverter A $kept
  set cleared [new_net "u_detector.power_cleared\\\[$stage\\\]"]
  hook $inverter Y $cleared
  move $d_pin $cleared
  puts $summary "gate: [$flop getName] D by [$gate getName] and [$inverter getName]"
  incr stage
}

# Routing of the nets that the change touches
set wire_lengths {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wire_lengths [$net getName] [[$net getWire] getLength]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/pipe_route_drc.rpt -verbose 1

# Spares in use
foreach name [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $name] spare_kind group
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set place [list [$box xCenter] [$box yCenter]]
  set farthest 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [signal_pins [$iterm getNet]] {
      if {[$other getInst] ne $inst} {
        set farthest [expr {max($farthest, [distance $place [centre $other]])}]
      }
    }
  }
  puts $summary [format "spare %s %s group %s at %.1f %.1f, farthest pin %.1f um" $name $spare_kind $group \
    [expr {double([lindex $place 0]) / $units}] [expr {double([lindex $place 1]) / $units}] \
    [expr {double($farthest) / $units}]]
}
puts $summary "spares used [dict size $used]"

# Routing result
set file [open $reports/pipe_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set unrouted 0
set layers {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [signal_pins $net]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || ![dict exists $wire_lengths $name]} {
    continue
  }
  if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != [dict get $wire_lengths $name]} {
    incr rerouted
  }
}
puts $summary "nets routed [dict size $touched], unrouted $unrouted, other nets rerouted $rerouted, router markers $markers"
puts $summary "wire segments by layer: [join [lmap {layer count} [lsort -stride 2 $layers] {list $layer $count}] {, }]"

check_placement
set antenna_nets [check_antennas -report_file $reports/pipe_antennas.log]
puts $summary "antenna nets $antenna_nets"

# Timing and slew of the routed change
extract_corners after
timing_summary after
endpoint_summary after $watched
set slow_pins 0
set worst_slew 0
foreach name [dict keys $touched] {
  foreach iterm [signal_pins [$block findNet $name]] {
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 0.45} {
      incr slow_pins
    }
  }
}
puts $summary [format "pins of changed nets over 0.45 ns of slew at ss %d, worst %.3f ns" $slow_pins $worst_slew]
set change_pins [get_pins [lmap name [dict keys $used] {string cat $name /*}]]
puts $summary [format "worst setup at ss through the change %.3f, block %.3f" \
  [worst_slack max slow -through $change_pins] [worst_slack max slow]]
sta::redirect_file_begin $reports/pipe_worst_setup.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay max -corner slow -through $change_pins -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Endpoints without a constraint, and registers without a clock, in functional mode
set_case_analysis 0 [get_ports scan_en]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $setup_text -> unclocked
puts $summary "unconstrained endpoints $unconstrained, unclocked register pins $unclocked"
unset_case_analysis [get_ports scan_en]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
puts $summary [string trim [sta::redirect_string_end]]
close $summary

# The scan chains are those of release 1.5, since no flop joins them
file copy -force $::env(SCAN_CHAIN_ORDER) $reports/pipe_scan_chains.txt
orfs_write_db $results/6_1_fill.odb
file copy -force $results/5_abort_base.sdc $results/6_1_fill.sdc
