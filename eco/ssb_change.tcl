# Single-sideband reporting in metal, on the release 1.1 spare-cell database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_spare.odb 5_spare.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $reports/ssb_summary.txt w]

proc extract_corners {tag} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/ssb_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/ssb_${tag}_$corner.spef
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
    utl::error FLW 201 "Register $name is not in the database."
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 202 "[$inst getName] has no net on $pin."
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

proc same_signal {net other} {
  expr {[source_of $net] eq [source_of $other]}
}

# Loads of a net through its buffers and inverters: {iterm net inversions} for each
proc loads_of {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeats $inst]} {
      set output [driver_net $inst]
      lappend loads {*}[loads_of $output [expr {($inversions + [inverts $inst]) % 2}]]
    } else {
      lappend loads [list $iterm $net $inversions]
    }
  }
  return $loads
}

proc driver_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 203 "[$inst getName] drives no net."
}

# Registers in the fan-in of a net, up to the given logic depth
proc fanin_registers {net depth} {
  set found {}
  set seen [dict create [$net getName] 1]
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set iterm [driver $net]
      if {$iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]
        continue
      }
      foreach input [input_nets $inst] {
        if {![dict exists $seen [$input getName]]} {
          dict set seen [$input getName] 1
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

proc reads {registers pattern} {
  expr {[llength [lsearch -all -glob $registers $pattern]] > 0}
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Configuration bits 2 and 3 of the debug register
# The six unheld flops of the configuration register load a tie cell. The nets of command word
# bits 2 and 3 are found as the D nets of the full-width configuration registers, which are
# clocked through a gate of their own and load the command word as it stands.
set config_d {}
set config_q {}
foreach bit {2 3} {
  set flop [register "u_cmd_dec.config_reg\[11\].value\[$bit\]"]
  set tie [driver [pin_net $flop D]]
  if {$tie eq "" || [kind [$tie getInst]] ne "conb"} {
    utl::error FLW 204 "Debug configuration bit $bit is not tied."
  }
  set word_nets {}
  dict for {name inst} $registers {
    if {[regexp "^u_cmd_dec\\.config_reg\\\[(\\d+)\\\]\\.value\\\[$bit\\\]\$" $name -> index] && $index != 11 &&
        [$block findInst "u_cmd_dec.config_reg\[$index\].gated.u_clk_gate.u_cell"] ne "NULL" &&
        [$inst findITerm DE] eq "NULL"} {
      lappend word_nets [pin_net $inst D]
    }
  }
  if {[llength $word_nets] < 4} {
    utl::error FLW 205 "Too few gated configuration registers for command word bit $bit."
  }
  foreach net $word_nets {
    if {![same_signal $net [lindex $word_nets 0]]} {
      utl::error FLW 206 "Gated configuration registers load different signals at bit $bit."
    }
  }
  dict set config_d $bit [list [$flop findITerm D] $word_nets]
  dict set config_q $bit [pin_net $flop Q]
}

# Clocks and resets of the new flops
# The working copy of debug bits 2 and 3 takes the clock leaf and reset of debug bit 0. The rule
# registers in the cross-check take the reset of the decide register and a core clock leaf of a
# register beside them.
set decide [register u_xcheck.decide]
set core_clock [pin_net $decide CLK]
set core_reset [pin_net $decide RESET_B]
if {[[lindex [source_of $core_clock] 0] getBTerms] eq ""} {
  utl::error FLW 207 "The decide register's clock does not come from a clock port through buffers."
}
set working [register "u_cmd_dec.debug\[0\]"]
set working_clock [pin_net $working CLK]
set working_reset [pin_net $working RESET_B]
set net $working_clock
while {[set iterm [driver $net]] ne "" && [repeats [$iterm getInst]]} {
  set net [lindex [input_nets [$iterm getInst]] 0]
}
if {$iterm eq "" || [string map {\\ {}} [[$iterm getInst] getName]] ne "u_cmd_dec.u_working_gate.u_cell"} {
  utl::error FLW 208 "The working registers' clock does not come from their clock gate."
}
set working_gate [$iterm getInst]
if {[source_of [pin_net $working_gate CLK]] ne [source_of $core_clock]} {
  utl::error FLW 218 "The working registers' clock gate and the decide register have different clocks."
}

# Metric check at the agree register
# Its D is an and2 of the phase and eligibility terms and a nor2 of two comparator outputs
# (maj3), one reading the E5a metric and the other the E5b best from the path-metric engine.
set agree [register u_xcheck.agree]
if {[$agree findITerm DE] eq "NULL"} {
  utl::error FLW 209 "The agree register has no enable pin."
}
set and_gate [[driver [pin_net $agree D]] getInst]
if {[kind $and_gate] ne "and2"} {
  utl::error FLW 210 "The agree register's D is not driven by an and2."
}
set pass_gate ""
foreach net [input_nets $and_gate] {
  set iterm [driver $net]
  if {$iterm ne "" && [kind [$iterm getInst]] eq "nor2"} {
    set pass_gate [$iterm getInst]
  }
}
if {$pass_gate eq ""} {
  utl::error FLW 211 "No nor2 of comparator outputs at the agree register."
}
set fail {}
foreach pin {A B} {
  set net [pin_net $pass_gate $pin]
  set iterm [driver $net]
  if {$iterm eq "" || [kind [$iterm getInst]] ne "maj3"} {
    utl::error FLW 212 "Input $pin of [$pass_gate getName] is not a comparator output."
  }
  set cone [fanin_registers $net 40]
  set side_a [reads $cone {u_xcheck.metric_a\[*}]
  set side_b [reads $cone {u_pm_engine.best_metric\[*}]
  if {$side_a && !$side_b} {
    dict set fail a [list [$pass_gate findITerm $pin] $net]
  } elseif {$side_b && !$side_a} {
    dict set fail b [list [$pass_gate findITerm $pin] $net]
  }
}
if {[dict size $fail] != 2} {
  utl::error FLW 213 "The comparator outputs at [$pass_gate getName] do not read one metric each."
}

# Phase check and reported phase
# Each phase_a bit feeds one gate of the phase comparator and, through its buffers, a scan
# input. Only the comparator input moves.
set compare {}
set reported {}
for {set i 0} {$i < 7} {incr i} {
  set phase_a [register "u_xcheck.phase_a\[$i\]"]
  set phase_b [register "u_xcheck.phase_b\[$i\]"]
  set best_phase [pin_net $phase_b D]
  if {![same_signal [pin_net $phase_a D] $best_phase]} {
    utl::error FLW 214 "phase_a\[$i\] and phase_b\[$i\] load different signals."
  }
  set functional {}
  foreach load [loads_of [pin_net $phase_a Q]] {
    lassign $load iterm net inversions
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend functional $load
    }
  }
  if {[llength $functional] != 1} {
    utl::error FLW 215 "phase_a\[$i\] has [llength $functional] loads outside the scan chain, not one."
  }
  lassign [lindex $functional 0] iterm net inversions
  set gate [$iterm getInst]
  if {$inversions || [kind $gate] ni {xor2 xnor2}} {
    utl::error FLW 216 "phase_a\[$i\] does not feed an xor2 or xnor2 as it is."
  }
  set other [lsearch -inline -not [input_nets $gate] $net]
  if {![same_signal $other $best_phase]} {
    utl::error FLW 217 "[$gate getName] does not compare phase_a\[$i\] with best_phase\[$i\]."
  }
  dict set compare $i [list $iterm $net $best_phase]

  dict set reported $i [list [$phase_b findITerm D] $best_phase [pin_net $phase_a Q]]
}

# Spare-cell database with the updated extraction, and the slack at the pins that change
extract_corners before
timing_summary before
set watched [list [pin_name [$agree findITerm D]]]
dict for {i item} $reported {
  lappend watched [pin_name [lindex $item 0]]
}
foreach bit {2 3} {
  lappend watched [pin_name [lindex [dict get $config_d $bit] 0]]
}
endpoint_summary before $watched

# Free spare cells by kind: {instance group x y}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> group spare_kind]} {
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
    set box [$inst getBBox]
    dict lappend spares $spare_kind [list $inst $group [$box xCenter] [$box yCenter]]
  }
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

proc nearest_pin {pins point} {
  set best ""
  foreach iterm $pins {
    if {$best eq "" || [distance [centre $iterm] $point] < [distance [centre $best] $point]} {
      set best $iterm
    }
  }
  return $best
}

proc by_anchor {anchor first second} {
  expr {[distance $anchor [centre [lindex $first 0]]] - [distance $anchor [centre [lindex $second 0]]]}
}

proc signal_pins {net} {
  lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm
  }
}

# Distance from (x, y) to a point, a pin, or the nearest pin of a net
proc reach {x y target} {
  if {[string match *dbITerm $target]} {
    set points [list [centre $target]]
  } elseif {[string match *dbNet $target]} {
    set points [lmap iterm [signal_pins $target] {centre $iterm}]
  } else {
    set points [list $target]
  }
  set best inf
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

proc nearest_net {target nets} {
  lindex [lsort -real -index 1 [lmap net $nets {list $net [reach {*}$target $net]}]] 0 0
}

# Takes the free spare of a kind nearest to what it will connect: the sum of its distances to the
# nets it joins and the pins it takes over. A net with no pins yet counts nothing. A bound
# {target distance} keeps the spare within that distance of a net or pin.
set used {}
set changed_nets {}
proc take_spare {spare_kind targets {bound {}}} {
  set best ""
  set best_cost inf
  foreach spare [dict get $::spares $spare_kind] {
    lassign $spare inst group x y
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    if {[llength $bound] && [reach $x $y [lindex $bound 0]] > [lindex $bound 1]} {
      continue
    }
    set cost 0
    foreach target $targets {
      set distance [reach $x $y $target]
      if {$distance ne "inf"} {
        incr cost $distance
      }
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $spare
    }
  }
  if {$best eq ""} {
    utl::error FLW 219 "No free spare $spare_kind is left."
  }
  return [claim $spare_kind [lindex $best 0]]
}

# Takes a spare off its group's tie net
proc claim {spare_kind inst} {
  set spare [lsearch -inline -index 0 [dict get $::spares $spare_kind] $inst]
  lassign $spare inst group x y
  dict set ::used [$inst getName] [list $spare_kind $group $x $y]
  set tie_net [$::block findNet "spare_${group}_tie_lo"]
  dict set ::changed_nets [$tie_net getName] $tie_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  return $inst
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

proc move {iterm net} {
  dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::changed_nets [$net getName] $net
  dict set ::new_nets [$net getName] 1
  return $net
}

global_route -start_incremental

# Debug bits 2 and 3 take the command word
foreach bit {2 3} {
  lassign [dict get $config_d $bit] iterm word_nets
  move $iterm [nearest_net [centre $iterm] $word_nets]
}

# Cells are taken first and their inputs joined afterwards, net by net, so that each net's
# repeaters can serve all of its new pins. Pins that the new cells take over move last, while
# the nets they leave still show where those nets run.
set inputs {}
set moves {}
set far_moves {}
proc feed {inst pin net} {
  dict lappend ::inputs [$net getName] [$inst findITerm $pin]
  dict set ::changed_nets [$net getName] $net
}

# Muxes of the metric gating and the reported phase
# Each mux sits in the group nearest the pin it serves, and they are shared out before any other
# cell is taken: nearest pair first, the metric gating ahead of the reported phase, because it
# lies on the late comparator path into the agree register.
proc reserve_muxes {pins} {
  set pairs {}
  foreach {key iterm} $pins {
    lassign [centre $iterm] px py
    foreach spare [dict get $::spares mux2_1] {
      lassign $spare inst group x y
      if {![dict exists $::used [$inst getName]]} {
        lappend pairs [list $key $inst [expr {abs($x - $px) + abs($y - $py)}]]
      }
    }
  }
  set taken {}
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair key inst
    if {[dict exists $taken $key] || [dict exists $::used [$inst getName]]} {
      continue
    }
    dict set taken $key [claim mux2_1 $inst]
  }
  return $taken
}

set gating_pins {}
foreach side {a b} {
  lappend gating_pins fail_$side [lindex [dict get $fail $side] 0]
}
set gating_muxes [reserve_muxes $gating_pins]
set reported_pins {}
for {set i 0} {$i < 7} {incr i} {
  lappend reported_pins $i [lindex [dict get $reported $i] 0]
}
set reported_muxes [reserve_muxes $reported_pins]

# Select pins of the new logic, each with the decoded rule it takes, and late nets that join
# their new pins without repeaters
set selects {}
set direct_nets {}

# Phase check: the comparator sees best_phase under a single-sideband rule
# The select is built of three nand2, quicker than a mux2 on the late best_phase input. The gates
# are taken by stage for all bits at once, the one that drives the comparator first and the one
# on best_phase next, so that both sit beside the comparator. Any copy of best_phase of the same
# polarity serves, so it takes the one at the comparator, without a repeater.
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $compare $i] iterm phase_net best_phase
  set phase_ref [new_net "u_xcheck.phase_ref\\\[$i\\\]"]
  set gate [take_spare nand2_1 [list $iterm]]
  hook $gate Y $phase_ref
  set select_gate($i) $gate
  lappend moves [list $iterm $phase_ref]
}
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $compare $i] iterm phase_net best_phase
  set copies [list $best_phase]
  foreach net [input_nets [$iterm getInst]] {
    if {$net ne $phase_net && [source_of $net] eq [source_of $best_phase]} {
      lappend copies $net
    }
  }
  set best_copy [nearest_net [centre $iterm] $copies]
  set take_best [new_net "u_xcheck.take_best_n\\\[$i\\\]"]
  set gate [take_spare nand2_1 [list $iterm [$select_gate($i) findITerm B]]]
  hook $gate Y $take_best
  hook $select_gate($i) B $take_best
  feed $gate A $best_copy
  dict set direct_nets [$best_copy getName] 1
  lappend selects [list [$gate findITerm B] one_side]
}
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $compare $i] iterm phase_net best_phase
  set keep_a [new_net "u_xcheck.keep_phase_a_n\\\[$i\\\]"]
  set gate [take_spare nand2_1 [list [$select_gate($i) findITerm A]]]
  hook $gate Y $keep_a
  hook $select_gate($i) A $keep_a
  feed $gate A $phase_net
  lappend selects [list [$gate findITerm B] one_side_n]
}

# Reported phase: phase_b takes phase_a under rule 1, best_phase otherwise
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $reported $i] iterm best_phase phase_q
  set phase_next [new_net "u_xcheck.phase_b_next\\\[$i\\\]"]
  set mux [dict get $reported_muxes $i]
  hook $mux X $phase_next
  feed $mux A0 $best_phase
  feed $mux A1 $phase_q
  lappend selects [list [$mux findITerm S] take_a]
  lappend far_moves [list $iterm $phase_next]
}

# Metric gating at the comparator nor: fail_a & ~take_b and fail_b & ~take_a
# A mux does it in one stage on the late comparator output: under take_b it passes take_a, which
# is then low, and the other way round.
foreach {side mask other} {a take_b take_a b take_a take_b} {
  lassign [dict get $fail $side] iterm fail_net
  set gated [new_net u_xcheck.fail_${side}_gated]
  set mux [dict get $gating_muxes fail_$side]
  hook $mux X $gated
  feed $mux A0 $fail_net
  dict set direct_nets [$fail_net getName] 1
  lappend selects [list [$mux findITerm S] $mask] [list [$mux findITerm A1] $other]
  lappend moves [list $iterm $gated]
}

# Working copy of debug bits 2 and 3 in the command decoder
set whole_cycle {}
# Plain reset flops on the working registers' clock leaf, beside the configuration bits they load.
foreach bit {2 3} {
  set config [dict get $config_q $bit]
  set flop [take_spare dfrtp_1 [list $config $working_clock]]
  set copy($bit) [new_net "u_cmd_dec.sideband_working\\\[[expr {$bit - 2}]\\\]"]
  dict set whole_cycle [$copy($bit) getName] 1
  hook $flop CLK $working_clock
  hook $flop RESET_B $working_reset
  hook $flop Q $copy($bit)
  feed $flop D $config
}

# Clusters of select pins
# The rule register of the cross-check is built once for each cluster of select pins, with its
# own decode, so that every select net stays short. A cluster takes the pins within 300 um of the
# pin that opened it, and the first opens at the agree register.
set cluster_reach [expr {300 * $units}]
set seeds [list [centre [$agree findITerm D]]]
set members [dict create 0 {}]
set anchor [centre [$agree findITerm D]]
foreach item [lsort -command [list by_anchor $anchor] $selects] {
  set point [centre [lindex $item 0]]
  set index -1
  set best inf
  for {set c 0} {$c < [llength $seeds]} {incr c} {
    set length [distance [lindex $seeds $c] $point]
    if {$length <= $cluster_reach && $length < $best} {
      set best $length
      set index $c
    }
  }
  if {$index < 0} {
    set index [llength $seeds]
    lappend seeds $point
  }
  dict lappend members $index $item
}

# Core clock leaf of the cross-check register nearest a point
set leaf_registers [list $agree $decide]
for {set i 0} {$i < 7} {incr i} {
  lappend leaf_registers [register "u_xcheck.phase_a\[$i\]"] [register "u_xcheck.phase_b\[$i\]"]
}
proc leaf_clock {point} {
  set best ""
  foreach inst $::leaf_registers {
    set iterm [$inst findITerm CLK]
    if {$best eq "" || [distance [centre $iterm] $point] < [distance [centre $best] $point]} {
      set best $iterm
    }
  }
  set net [$best getNet]
  if {[source_of $net] ne [source_of $::core_clock]} {
    utl::error FLW 221 "[pin_name $best] is not on the decide register's core clock."
  }
  return $net
}

# Reset net of the cross-check register with a reset nearest a point
set reset_pins {}
dict for {name inst} $registers {
  if {[string match u_xcheck.* $name] && [set iterm [$inst findITerm RESET_B]] ne "NULL" && [$iterm getNet] ne "NULL" &&
      [source_of [$iterm getNet]] eq [source_of $core_reset]} {
    lappend reset_pins $iterm
  }
}
proc leaf_reset {point} {
  [nearest_pin $::reset_pins $point] getNet
}

# Rule registers and decode: take_a = rule 1, take_b = rule 2, one_side = either
set rule_flops {}
dict for {c items} $members {
  if {![llength $items]} {
    continue
  }
  set pins [lmap item $items {lindex $item 0}]
  set clock [leaf_clock [centre [lindex $pins 0]]]
  set reset [leaf_reset [centre [lindex $pins 0]]]
  foreach bit {2 3} {
    set flop [take_spare dfrtp_1 $pins]
    lappend rule_flops $flop
    set rule($bit) [new_net "u_xcheck.sideband_rule_${c}\\\[[expr {$bit - 2}]\\\]"]
    hook $flop CLK $clock
    feed $flop RESET_B $reset
    hook $flop Q $rule($bit)
    feed $flop D $copy($bit)
  }
  set beside [lmap net [list $rule(2) $rule(3)] {driver $net}]
  set needed [lsort -unique [lmap item $items {lindex $item 1}]]
  if {"one_side_n" in $needed && "one_side" ni $needed} {
    lappend needed one_side
  }
  foreach name $needed {
    set decoded($name) [new_net "u_xcheck.${name}_${c}"]
  }
  if {"take_a" in $needed} {
    set rule_low_n [new_net "u_xcheck.rule_low_n_${c}"]
    set gate [take_spare inv_2 $beside]
    hook $gate Y $rule_low_n
    feed $gate A $rule(2)
    set gate [take_spare nor2_1 $beside]
    hook $gate Y $decoded(take_a)
    feed $gate A $rule_low_n
    feed $gate B $rule(3)
  }
  if {"take_b" in $needed} {
    set rule_high_n [new_net "u_xcheck.rule_high_n_${c}"]
    set gate [take_spare inv_2 $beside]
    hook $gate Y $rule_high_n
    feed $gate A $rule(3)
    set gate [take_spare nor2_1 $beside]
    hook $gate Y $decoded(take_b)
    feed $gate A $rule(2)
    feed $gate B $rule_high_n
  }
  if {"one_side" in $needed} {
    set gate [take_spare xor2_1 $beside]
    hook $gate X $decoded(one_side)
    feed $gate A $rule(2)
    feed $gate B $rule(3)
  }
  if {"one_side_n" in $needed} {
    set gate [take_spare inv_2 $beside]
    hook $gate Y $decoded(one_side_n)
    feed $gate A $decoded(one_side)
  }
  foreach item $items {
    lassign $item iterm name
    feed [$iterm getInst] [[$iterm getMTerm] getName] $decoded($name)
  }
}

# Repeaters
# The slew limit (0.45 ns at ss) lets a spare drive little wire: about 150 um from a buf_2 or
# inv_2 on these congested layers. A new pin joins its net directly where the driver can take
# the wire. Otherwise a weak driver first gets a repeater beside it, and each far cluster of pins
# is reached by a chain of free buf_2 spares (or inv_2 pairs of one group) about every 130 um
# along the way. The late working-register enable takes lone inverters, the quicker stage.
set hop_step [expr {130 * $units}]
set hop_limit [expr {190 * $units}]
set cluster_size [expr {40 * $units}]
set relay_count 0
set repeaters 0
set long_hops 0
set quick_nets {}

# Wire a driver can take, by kind and strength
proc drive_reach {iterm} {
  set inst [$iterm getInst]
  regexp {_(\d+)$} [[$inst getMaster] getName] -> strength
  if {[string match spare_* [$inst getName]]} {
    switch -- [kind $inst] {
      buf - inv {return [expr {150 * $::units}]}
      mux2 - dfrtp {return [expr {60 * $::units}]}
      default {return [expr {30 * $::units}]}
    }
  }
  # Old loads stay on an old driver, which only a strong cell can share
  expr {($strength >= 4 ? 120 : 40) * $::units}
}

proc free_repeaters {kinds} {
  set found {}
  foreach spare_kind $kinds {
    foreach spare [dict get $::spares $spare_kind] {
      lassign $spare inst group x y
      if {![dict exists $::used [$inst getName]]} {
        lappend found [list $spare_kind $inst [list $x $y]]
      }
    }
  }
  return $found
}

# The other free inverter of a spare's group
proc pair_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  foreach spare [dict get $::spares inv_2] {
    lassign $spare other other_group
    if {$other_group eq $group && $other ne $inst && ![dict exists $::used [$other getName]]} {
      return $other
    }
  }
  return ""
}

proc add_repeater {spare_kind inst source {partner ""}} {
  claim $spare_kind $inst
  incr ::repeaters
  hook $inst A $source
  set net [new_net "ssb_relay_[incr ::relay_count]"]
  hook $inst [expr {$spare_kind eq "buf_2" ? "X" : "Y"}] $net
  if {$partner ne ""} {
    return [add_repeater $spare_kind $partner $net]
  }
  return $net
}

# Repeater nearest a place, among those that keep the chain's sense: {kind inst place partner}.
# With a limit, only those within it of the tap and nearer the target by 50 um.
proc pick_repeater {place tap target lone {limit inf}} {
  set best ""
  set cost inf
  set kinds [expr {$lone eq "inverter" ? {inv_2} : {buf_2 inv_2}}]
  foreach repeater [free_repeaters $kinds] {
    lassign $repeater spare_kind inst point
    set partner ""
    if {$spare_kind eq "inv_2" && $lone eq "no"} {
      set partner [pair_of $inst]
      if {$partner eq ""} {
        continue
      }
    }
    if {$limit ne "inf" && ([distance $tap $point] > $limit ||
        [distance $point $target] + 50 * $::units > [distance $tap $target])} {
      continue
    }
    set this [expr {[distance $point $place] + ($spare_kind eq "inv_2" && $lone eq "no") * 15 * $::units}]
    if {$this < $cost} {
      set cost $this
      set best [list $spare_kind $inst $point $partner]
    }
  }
  return $best
}

# Point a step from one point toward another
proc step_toward {from to length} {
  lassign $from x0 y0
  lassign $to x1 y1
  set whole [distance $from $to]
  if {$whole <= $length} {
    return $to
  }
  set share [expr {double($length) / $whole}]
  list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
}

# Chain of repeaters from a tap {net point} toward a target point. Returns the taps it adds,
# the last one first, leaving out the inverted ones between lone inverters.
proc chain {net tap target quick} {
  lassign $tap source point
  set added {}
  set inverted 0
  while {[distance $point $target] > 120 * $::units || $inverted} {
    set lone [expr {$inverted ? "inverter" : $quick ? "any" : "no"}]
    set place [step_toward $point $target $::hop_step]
    set choice [pick_repeater $place $point $target $lone $::hop_limit]
    if {$choice eq "" && $inverted} {
      set choice [pick_repeater $target $point $target inverter]
    }
    if {$choice eq ""} {
      incr ::long_hops
      set choice [pick_repeater $place $point $target $lone [expr {2 * $::hop_limit}]]
    }
    if {$choice eq "" && $inverted} {
      utl::error FLW 220 "No free inverter is left for [$net getName]."
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice spare_kind inst place partner
    set source [add_repeater $spare_kind $inst $source $partner]
    set point $place
    set inverted [expr {$inverted ^ ($spare_kind eq "inv_2" && $partner eq "")}]
    if {!$inverted} {
      set added [linsert $added 0 [list $source $point]]
    }
  }
  return $added
}

# Joins new pins to a net through repeaters where needed
proc spread {net sinks} {
  if {[dict exists $::direct_nets [$net getName]]} {
    foreach iterm $sinks {
      $iterm connect $net
    }
    return
  }
  set driver [driver $net]
  set reach [drive_reach $driver]
  set quick [dict exists $::quick_nets [$net getName]]
  set old_pins [signal_pins $net]

  # Pins within a short reach of each other join as one cluster
  set clusters {}
  foreach iterm $sinks {
    set index 0
    foreach cluster $clusters {
      if {[distance [centre [lindex $cluster 0]] [centre $iterm]] <= $::cluster_size} {
        break
      }
      incr index
    }
    if {$index == [llength $clusters]} {
      lappend clusters [list $iterm]
    } else {
      lset clusters $index end+1 $iterm
    }
  }

  # Clusters the driver reaches join it directly, nearest first, as long as the wire lasts
  set far {}
  set wire 0
  foreach cluster [lsort -command [list by_distance $net] $clusters] {
    set point [centre [lindex $cluster 0]]
    set length [reach {*}$point $net]
    if {$wire + $length <= $reach} {
      incr wire $length
      foreach iterm $cluster {
        $iterm connect $net
      }
    } else {
      lappend far $cluster
    }
  }
  if {![llength $far]} {
    return
  }

  # The rest hang from repeaters. A weak driver first takes one beside it.
  set hub_pin [nearest_pin $old_pins [centre [lindex $far 0 0]]]
  set taps {}
  if {$reach < 100 * $::units} {
    set choice [pick_repeater [centre $hub_pin] [centre $hub_pin] [centre [lindex $far 0 0]] \
      [expr {$quick ? "any" : "no"}]]
    if {$choice ne ""} {
      lassign $choice spare_kind inst place partner
      set output [add_repeater $spare_kind $inst $net $partner]
      if {$spare_kind eq "inv_2" && $partner eq ""} {
        set choice [pick_repeater $place $place $place inverter]
        lassign $choice spare_kind inst place partner
        set output [add_repeater $spare_kind $inst $output]
      }
      lappend taps [list $output $place]
    }
  }
  if {![llength $taps]} {
    lappend taps [list $net [centre $hub_pin]]
  }
  foreach cluster $far {
    set point [centre [lindex $cluster 0]]
    set tap [lindex [lsort -command [list tap_order $point] $taps] 0]
    set added [chain $net $tap $point $quick]
    if {[llength $added]} {
      set tap [lindex $added 0]
      lappend taps {*}$added
    }
    foreach iterm $cluster {
      $iterm connect [lindex $tap 0]
    }
  }
}

proc by_distance {net first second} {
  expr {[reach {*}[centre [lindex $first 0]] $net] - [reach {*}[centre [lindex $second 0]] $net]}
}

proc tap_order {point first second} {
  expr {[distance [lindex $first 1] $point] - [distance [lindex $second 1] $point]}
}


# The nets of the new cells first, weakest driver first, so that each takes the repeaters beside
# it. Then the rest by the reach they need, and last the working copy's long hop to the cross-check,
# which has a whole cycle and can take repeaters a little off its way.
set order {}
dict for {name sinks} $inputs {
  set net [dict get $changed_nets $name]
  set far 0
  foreach iterm $sinks {
    set far [expr {max($far, [reach {*}[centre $iterm] $net])}]
  }
  set rank [expr {[dict exists $whole_cycle $name] ? -1 :
    [dict exists $new_nets $name] ? 3e9 - [drive_reach [driver $net]] : $far}]
  lappend order [list $name $rank]
}
foreach item [lsort -real -decreasing -index 1 $order] {
  set name [lindex $item 0]
  spread [dict get $changed_nets $name] [dict get $inputs $name]
}

# Pins the new cells take over
# The reported phase's muxes may sit some way from phase_b, whose D has slack to spare, so they
# reach it through repeaters where needed. The others are beside their pins and join directly.
foreach item $moves {
  move {*}$item
}
foreach item $far_moves {
  lassign $item iterm net
  dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  spread $net [list $iterm]
}

# Every new pin must see its net's signal, through repeaters of even inversion
set joined $far_moves
dict for {name sinks} $inputs {
  foreach iterm $sinks {
    lappend joined [list $iterm [dict get $changed_nets $name]]
  }
}
foreach item $joined {
  lassign $item iterm net
  if {[$iterm getNet] eq "NULL" || ![same_signal [$iterm getNet] $net]} {
    utl::error FLW 224 "[pin_name $iterm] does not see [$net getName]."
  }
}

# Spares in use
set counts {}
foreach name [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $name] spare_kind group x y
  set inst [$block findInst $name]
  set farthest 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [signal_pins [$iterm getNet]] {
      if {[$other getInst] ne $inst} {
        set farthest [expr {max($farthest, [reach $x $y [centre $other]])}]
      }
    }
  }
  dict incr counts $spare_kind
  puts $summary [format "spare %s %s group %s at %.1f %.1f, farthest pin %.1f um" $name $spare_kind $group \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($farthest) / $units}]]
}
puts $summary "spares used [dict size $used]: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
puts $summary "repeaters $repeaters, hops beyond a driver's reach $long_hops"

# Nets to route
# Only nets whose connections changed are routed again. Their old wires go, and a net left with
# its driver alone (the tie of a debug bit that now takes the command word) keeps no wire.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set lengths {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
}
set reroute {}
set windows {}
set margin [expr {20 * $units}]
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [signal_pins $net]
  puts $summary "net $name pins [llength $pins]"
  if {[llength $pins] < 2} {
    continue
  }
  lappend reroute $net
  set xs [lmap iterm $pins {lindex [centre $iterm] 0}]
  set ys [lmap iterm $pins {lindex [centre $iterm] 1}]
  lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
puts $summary "nets changed [dict size $changed_nets], to route [llength $reroute]"

# Pins of the spares in use, widened by the met1 spacing and an mcon's enclosure
# The spare stage kept released met1 off the tied inputs only, so an output pin can lie under
# another net's met1, which must then move.
set pin_margin [expr {round(0.2 * $units)}]
set spare_pins {}
foreach name [dict keys $used] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend spare_pins [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
        [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
  }
}

proc on_met1 {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [expr {"met1" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
  }
  expr {[[$shape getTechLayer] getName] eq "met1"}
}

proc over_spare_pin {rect} {
  foreach box $::spare_pins {
    lassign $box x0 y0 x1 y1
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Wires held while the changed nets are routed
# The router moves other nets' wires to reach new pins, whatever their wire type. Every other
# net with a wire near a changed net is made special for the time being, with its shapes copied
# as special wires, which the router leaves alone, and its own wire detached. Nets with met1 over
# a pin of a spare in use stay free.
set held {}
set freed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$wire getBBox]
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  set free 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[on_met1 $shape] && [over_spare_pin [$shape getBox]]} {
      set free 1
      break
    }
  }
  if {$free} {
    incr freed
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set rect [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$rect xMin] - [$origin xMin]}] [expr {[$rect yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts $summary "nets near the changed ones held [llength $held], left free $freed"
flush $summary

global_route -end_incremental
detailed_route -output_drc $reports/ssb_route_drc.rpt -verbose 1

foreach item $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# Routing result
set markers 0
if {[file exists $reports/ssb_route_drc.rpt]} {
  set file [open $reports/ssb_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set unrouted 0
set layers {}
foreach net $reroute {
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
  if {[dict exists $changed_nets $name] || ![dict exists $lengths $name]} {
    continue
  }
  if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != [dict get $lengths $name]} {
    incr rerouted
  }
}
puts $summary "changed nets routed [expr {[llength $reroute] - $unrouted}] of [llength $reroute], other nets rerouted $rerouted, router markers $markers"
puts $summary "wire segments by layer: [join [lmap {layer count} [lsort -stride 2 $layers] {list $layer $count}] {, }]"

check_placement
set antenna_nets [check_antennas -report_file $reports/ssb_antennas.log]
puts $summary "antenna nets $antenna_nets"

extract_corners after
timing_summary after
foreach name [dict keys $used] {
  if {[lindex [dict get $used $name] 0] eq "dfrtp_1"} {
    lappend watched "$name/D"
  }
}
endpoint_summary after $watched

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

# Slew and load misses left, by pin
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
puts $summary [string trim [sta::redirect_string_end]]
close $summary

orfs_write_db $results/6_1_fill.odb
file copy -force $results/5_spare.sdc $results/6_1_fill.sdc
