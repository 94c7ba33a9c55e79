# Release 1.5 in the base layers, on release 1.4's base-layer revision

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_mend_base.odb 5_mend_base.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ECO_BANNED_CELLS)]

set summary [open $reports/abort_base_summary.txt w]

# Released cells and nets, and those that were dont_touch already (the spares)
set released_cells {}
set released_nets {}
set released_places {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [$inst isDoNotTouch]
  dict set released_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  dict set released_nets [$net getName] [$net isDoNotTouch]
}

proc extract_corners {tag} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/abort_base_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/abort_base_${tag}_$corner.spef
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

# Pins changed by the edit, timed before and after
proc endpoint_summary {tag pins} {
  foreach pin $pins {
    puts $::summary [format "%s %s setup_ss %.3f hold_ff %.3f" $tag $pin \
      [worst_slack max slow -to [get_pins $pin]] [worst_slack min fast -to [get_pins $pin]]]
  }
  flush $::summary
}

# Registers by name, without the suffix that synthesis gives their instances
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [regsub {\$.*} $name {}] $inst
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

# Cell kind without library prefix and drive strength, e.g. nor2 or clkinv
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

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Registers and pins that the change reads and moves
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc listed_pin {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin] || ![dict exists $::instances $inst_name]} {
    utl::error FLW 370 "Pin $name is not in the database."
  }
  set iterm [[dict get $::instances $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 371 "Pin $name has no net."
  }
  return $iterm
}

set abort_request [register u_cmd_dec.abort_request]
set start_request [register u_cmd_dec.start_request]

# Nets on which the decoder's own logic reads the sequencer state, and the sequencer's own logic
# reads select_done and window_ready, with their value while those registers are 0
set boundary {}
foreach file $::env(READ_BOUNDARIES) {
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 3} {
      lappend boundary $line
      incr count
    }
  }
  close $handle
  if {!$count} {
    utl::error FLW 372 "$file lists no net."
  }
}

set status_flops {}
for {set bit 128} {$bit < 176} {incr bit} {
  lappend status_flops [register "u_cmd_dec.reply_status\[$bit\]"]
}

# Released state before the change
extract_corners before
timing_summary before
set watched [list "[$start_request getName]/D" "[$abort_request getName]/D"]
foreach bit {0 1} {
  lappend watched "[[register "u_cmd_dec.reply_value\[$bit\]"] getName]/D"
}
foreach flop $status_flops {
  lappend watched "[$flop getName]/D"
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend watched "[[register "u_seq_ctrl.run_window\[$bit\]"] getName]/D"
}
endpoint_summary before $watched

# Released cells that moved or changed size since the start
proc released_changes {tag} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_places $name] &&
        [dict get $::released_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[incr count] <= 5} {
        puts $::summary "$tag: [$inst getName] [dict get $::released_places $name] now [$inst getLocation] [[$inst getMaster] getName]"
      }
    }
  }
  puts $::summary "$tag: released cells moved or resized $count"
  flush $::summary
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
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

# Count
# The spares that a metal-only change would take for each new cell: the tied spares within
# 150 um of its place by kind, and the nearest spare group
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> group spare_kind]} {
    set box [$inst getBBox]
    lappend spares [list $group [regsub {_[0-9]+$} $spare_kind {}] [list [$box xCenter] [$box yCenter]]]
  }
}
puts $summary "spares in the database: [llength $spares]"

proc count_place {name master point} {
  set kinds {}
  set nearest inf
  foreach spare $::spares {
    lassign $spare group spare_kind place
    set length [distance $place $point]
    set nearest [expr {min($nearest, $length)}]
    if {$length <= 150 * $::units} {
      dict incr kinds $spare_kind
    }
  }
  puts $::summary [format "count: %s %s at %.1f %.1f, nearest spare %.1f um, within 150 um: %s" $name $master \
    [expr {double([lindex $point 0]) / $::units}] [expr {double([lindex $point 1]) / $::units}] \
    [expr {double($nearest) / $::units}] \
    [expr {[dict size $kinds] ? [join [lmap {kind count} [lsort -stride 2 $kinds] {list $kind $count}] {, }] : "none"}]]
  flush $::summary
}

# Fill comes out for the legalizer and goes back at the end wherever no new cell stands
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# New cells and nets
# Every new cell is named abort_ and put down beside the logic it serves. The legalizer then gives
# it a free site while every released cell stays locked.
set added {}
set touched {}
set new_nets {}
set wanted_places {}

proc add_cell {master name point} {
  set cell [$::db findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} {
    utl::error FLW 340 "The library has no cell $master."
  }
  set inst [odb::dbInst_create $::block $cell abort_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 341 "Instance abort_$name exists already."
  }
  count_place abort_$name $master $point
  lassign $point x y
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  dict set ::wanted_places [$inst getName] $point
  return $inst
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

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 343 "[$inst getName] has no pin $pin."
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc move {iterm net} {
  dict set ::touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set taps 0
# Reads behind an ABORT
# Every listed net takes its value for registers at 0 while abort_request is high, through an or2
# (value 1) or an and2b (value 0) beside its loads. For the decoder that is the state masked by
# ~abort_request for both run_busy and STATUS word 1, and for the sequencer select_done and
# window_ready masked for the dwell and window counts. All gates share one tap of abort_request, so
# that the released net gains a single load and repair buffers the new one.
set abort_point [centre [$abort_request findITerm Q]]
set abort_tap [add_cell buf_2 abort_request_tap $abort_point]
hook $abort_tap A [pin_net $abort_request Q]
set abort_seen [new_net abort_request_tapped]
hook $abort_tap X $abort_seen
incr taps
set index 0
foreach line $boundary {
  set pins [lassign $line net_name idle]
  set iterms [lmap pin $pins {listed_pin $pin}]
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net || [string map {\\ {}} [$net getName]] ne $net_name} {
      utl::error FLW 373 "[pin_name $iterm] is not on $net_name."
    }
  }
  set point [middle [lmap iterm $iterms {centre $iterm}]]
  if {$idle} {
    set gate [add_cell or2_1 read_masked_$index $point]
    hook $gate A $abort_seen
    hook $gate B $net
  } else {
    set gate [add_cell and2b_1 read_masked_$index $point]
    hook $gate A_N $abort_seen
    hook $gate B $net
  }
  set seen [new_net "abort_read_masked\\\[$index\\\]"]
  hook $gate X $seen
  foreach iterm $iterms {
    move $iterm $seen
    puts $summary "masked load: [pin_name $iterm] from $net_name, value $idle"
  }
  incr index
}

# STATUS words 6 and 7
# An and2b on the D pin of each of the 48 reply registers clears the copy while start_request is
# high. They share one tap of start_request beside them, and repair buffers its net.
set status_points [lmap flop $status_flops {centre [$flop findITerm D]}]
set status_point [middle $status_points]
set start_pin [nearest_pin [signal_pins [pin_net $start_request Q]] $status_point]
set start_tap [add_cell buf_2 start_request_tap [centre $start_pin]]
hook $start_tap A [pin_net $start_request Q]
set start_seen [new_net abort_start_request_tapped]
hook $start_tap X $start_seen
incr taps

set bit 0
foreach flop $status_flops {
  set d_pin [$flop findITerm D]
  lassign [source_of [$d_pin getNet]] source inverted
  set source_name [string map {\\ {}} [[[driver $source] getInst] getName]]
  set expected [expr {$bit < 32 ? "u_seq_ctrl.dwell_count\\\[$bit\\\]" : "u_pm_engine.pm_cycles\\\[[expr {$bit - 32}]\\\]"}]
  if {$inverted || ![string match "$expected\$*" $source_name]} {
    utl::error FLW 374 "[$flop getName] D is not a copy of $expected ($source_name, inverted $inverted)."
  }
  set gate [add_cell and2b_1 status_clear_$bit [centre $d_pin]]
  hook $gate A_N $start_seen
  hook $gate B [$d_pin getNet]
  set cleared [new_net "u_cmd_dec.status_cleared\\\[$bit\\\]"]
  hook $gate X $cleared
  move $d_pin $cleared
  incr bit
}
puts $summary "status registers gated: $bit"

# Count for a metal-only change: spares within 150 um of the STATUS registers that make one mask
# alone (mux2 with a tie cell) or with an inverter (nor2)
set near {}
foreach spare $spares {
  lassign $spare group spare_kind place
  if {[distance $place $status_point] <= 150 * $units} {
    dict incr near $spare_kind
  }
}
puts $summary [format "count: %d masks at the STATUS registers; spares within 150 um of their middle: %s" $bit \
  [join [lmap {kind count} [lsort -stride 2 $near] {list $kind $count}] {, }]]

# The scan chains are those of release 1.4, since no flop is added
file copy -force $::env(SCAN_CHAIN_ORDER) $reports/abort_base_scan_chains.txt
set new_flops {}

# Placement
# conb_1 abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc legalize {moving} {
  set free {}
  foreach inst $moving {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

global_connect
legalize $added
released_changes placed

# Repair of the change
# Released cells and nets are dont_touch meanwhile, so that the repair buffers and sizes only the
# new logic, and the released cells are locked: the repair's own legalization moved seven of them
# otherwise (antenna diodes and a tie cell at the core's east edge, two hold buffers). Its new
# buffers are renamed into the change.
proc hold_released {hold} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_cells [$inst getName]] && ![dict get $::released_cells [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::released_nets [$net getName]] && ![dict get $::released_nets [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
}

set repair_count 0
proc repair_change {} {
  set masters {}
  foreach inst $::added {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  hold_released 1
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::released_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  hold_released 0
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_cells $name]} {
      continue
    }
    if {![dict exists $masters $name]} {
      if {![string match abort_* $name]} {
        $inst rename abort_repair_[incr ::repair_count]
      }
      lappend ::added $inst
      incr changed
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::released_nets [$net getName]] && ![dict exists $::new_nets [$net getName]]} {
      dict set ::new_nets [$net getName] 1
    }
  }
  return $changed
}

estimate_parasitics -placement
set changed [repair_change]
puts $summary "repair before routing: $changed new or resized cells"
released_changes repaired
global_connect
legalize $added
released_changes legalized

# Routing of the nets that the change touches
proc route_change {round} {
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::routed $name 1
    incr count
  }
  puts $::summary "round $round: nets routed again $count"
  flush $::summary
  global_route -end_incremental
  detailed_route -output_drc $::reports/abort_base_route_drc_$round.rpt -verbose 1
  set ::touched {}
}

set routed {}
set wire_lengths {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wire_lengths [$net getName] [[$net getWire] getLength]
  }
}
route_change 1
released_changes routed

# Slew and load on the routed change
# Repair works on estimates until the nets are routed, so each round extracts the routed change
# and repairs it again while a new net is over its limit.
proc change_misses {} {
  set count 0
  foreach name [dict keys $::new_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [signal_pins $net] {
      set pin [get_pins [pin_name $iterm]]
      if {[get_property $pin slew_max] > 0.45} {
        incr count
      }
    }
  }
  return $count
}

for {set round 2} {$round <= 3} {incr round} {
  extract_corners round$round
  set misses [change_misses]
  puts $summary "round $round: pins of new nets over 0.45 ns of slew at ss $misses"
  if {!$misses} {
    break
  }
  global_route -start_incremental
  set changed [repair_change]
  puts $summary "round $round: $changed new or resized cells"
  global_connect
  legalize $added
  released_changes "round $round repaired"
  route_change $round
  released_changes "round $round routed"
}

# Fill back where no new cell stands, and new fill in the gaps left
# The tie cells' padding only keeps new logic off them. The released fill abuts them, so the padding
# goes before the fill and the placement check.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set taken {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach fill $fill_cells {
  lassign $fill name master x y orient
  set cell [$db findMaster $master]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + [$cell getWidth] > $x0} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix FILLER_ABORT_ $::env(FILL_CELLS)
global_connect
puts $summary "fill: $restored cells back in place, [llength $dropped] under new cells, [expr {[llength [$block getInsts]] - $before_fill}] new"

# Cells added
set counts {}
set farthest 0
foreach inst $added {
  dict incr counts [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  if {[dict exists $wanted_places [$inst getName]]} {
    set box [$inst getBBox]
    set moved [distance [dict get $wanted_places [$inst getName]] [list [$box xCenter] [$box yCenter]]]
    set farthest [expr {max($farthest, $moved)}]
  }
}
puts $summary "cells added [llength $added]: [join [lmap {kind count} [lsort -stride 2 $counts] {list $kind $count}] {, }]"
puts $summary [format "taps %d, farthest legalized from its wanted place %.1f um" $taps [expr {double($farthest) / $units}]]

# Routing result
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set markers 0
foreach report [glob -nocomplain $reports/abort_base_route_drc_*.rpt] {
  set file [open $report]
  incr markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set unrouted 0
set layers {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [signal_pins $net]] < 2} {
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
  if {[dict exists $routed $name] || ![dict exists $wire_lengths $name]} {
    continue
  }
  if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != [dict get $wire_lengths $name]} {
    incr rerouted
  }
}
puts $summary "nets routed [dict size $routed], unrouted $unrouted, other nets rerouted $rerouted, router markers $markers"
puts $summary "wire segments by layer: [join [lmap {layer count} [lsort -stride 2 $layers] {list $layer $count}] {, }]"

check_placement
set antenna_nets [check_antennas -report_file $reports/abort_base_antennas.log]
puts $summary "antenna nets $antenna_nets"

extract_corners after
timing_summary after
foreach flop $new_flops {
  lappend watched "[$flop getName]/D"
}
endpoint_summary after $watched

# Worst setup path through the change, against the block's
set change_pins [get_pins abort_*/*]
puts $summary [format "worst setup at ss through the change %.3f, block %.3f" \
  [worst_slack max slow -through $change_pins] [worst_slack max slow]]
sta::redirect_file_begin $reports/abort_base_worst_setup.txt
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

orfs_write_db $results/6_1_fill.odb
file copy -force $results/5_mend_base.sdc $results/6_1_fill.sdc
