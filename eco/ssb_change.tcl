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

# Working-register clock and reset of the command decoder
set working [register "u_cmd_dec.debug\[0\]"]
set working_clock [pin_net $working CLK]
set net $working_clock
while {[set iterm [driver $net]] ne "" && [repeats [$iterm getInst]]} {
  set net [lindex [input_nets [$iterm getInst]] 0]
}
if {$iterm eq "" || [string map {\\ {}} [[$iterm getInst] getName]] ne "u_cmd_dec.u_working_gate.u_cell"} {
  utl::error FLW 207 "The working registers' clock does not come from their clock gate."
}
set core_reset [pin_net $working RESET_B]
if {![same_signal $core_reset [pin_net [register "u_cmd_dec.config_reg\[11\].value\[2\]"] RESET_B]]} {
  utl::error FLW 208 "Working and configuration registers of the command decoder have different resets."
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
# nets it joins and the pins it takes over. A net with no pins yet counts nothing.
set used {}
set changed_nets {}
set added_pins {}
proc take_spare {spare_kind targets} {
  set best ""
  set best_cost inf
  foreach spare [dict get $::spares $spare_kind] {
    lassign $spare inst group x y
    if {[dict exists $::used [$inst getName]]} {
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
  if {[$iterm isInputSignal]} {
    dict lappend ::added_pins [$net getName] $iterm
  }
}

proc move {iterm net} {
  dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
  dict lappend ::added_pins [$net getName] $iterm
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::changed_nets [$net getName] $net
  return $net
}

global_route -start_incremental

# Debug bits 2 and 3 take the command word
foreach bit {2 3} {
  lassign [dict get $config_d $bit] iterm word_nets
  move $iterm [nearest_net [centre $iterm] $word_nets]
}

# Nets of the rule and its decode
foreach bit {2 3} {
  set rule($bit) [new_net "u_cmd_dec.debug\\\[$bit\\\]"]
}
set take_a [new_net u_xcheck.take_a]
set take_b [new_net u_xcheck.take_b]
set one_side [new_net u_xcheck.one_side]
set rule_low_n [new_net u_xcheck.rule_low_n]
set rule_high_n [new_net u_xcheck.rule_high_n]

# Metric gating: fail_a & ~take_b and fail_b & ~take_a
foreach {side mask} [list a $take_b b $take_a] {
  lassign [dict get $fail $side] iterm fail_net
  set fail_n [new_net u_xcheck.fail_${side}_n]
  set gated [new_net u_xcheck.fail_${side}_gated]
  set nor [take_spare nor2_1 [list $iterm $fail_net]]
  set gating($side) $nor
  hook $nor A $fail_n
  hook $nor B $mask
  hook $nor Y $gated
  move $iterm $gated
  set inv [take_spare inv_2 [list $fail_net $fail_n]]
  hook $inv A $fail_net
  hook $inv Y $fail_n
}

# Phase check: the comparator sees best_phase under a single-sideband rule
# Any copy of best_phase of the same polarity serves, so the mux takes the one nearest the gate.
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $compare $i] iterm phase_net best_phase
  set copies [list $best_phase]
  foreach net [input_nets [$iterm getInst]] {
    if {$net ne $phase_net && [source_of $net] eq [source_of $best_phase]} {
      lappend copies $net
    }
  }
  set best_phase [nearest_net [centre $iterm] $copies]
  set phase_ref [new_net "u_xcheck.phase_ref\\\[$i\\\]"]
  set mux [take_spare mux2_1 [list $iterm $phase_net $best_phase]]
  hook $mux A0 $phase_net
  hook $mux A1 $best_phase
  hook $mux S $one_side
  hook $mux X $phase_ref
  move $iterm $phase_ref
}

# Reported phase: phase_b takes phase_a under rule 1, best_phase otherwise
# The mux sits by the phase_b flop, and repeaters bring phase_a from the far side of the
# cross-check.
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $reported $i] iterm best_phase phase_q
  set phase_next [new_net "u_xcheck.phase_b_next\\\[$i\\\]"]
  set mux [take_spare mux2_1 [list $iterm $best_phase]]
  hook $mux A0 $best_phase
  hook $mux A1 $phase_q
  hook $mux S $take_a
  hook $mux X $phase_next
  move $iterm $phase_next
}

# Rule decode: take_a = rule 1, take_b = rule 2, one_side = either
# take_a and take_b are decoded beside the metric gating that they feed, before the flops, so that
# the flops' long nets end there. one_side is decoded beside each group of phase muxes, because
# the comparator's bits lie in two groups some 400 um apart.
set gate [take_spare nor2_1 [list [$gating(b) findITerm B]]]
hook $gate A $rule_low_n
hook $gate B $rule(3)
hook $gate Y $take_a
set gate [take_spare nor2_1 [list [$gating(a) findITerm B]]]
hook $gate A $rule(2)
hook $gate B $rule_high_n
hook $gate Y $take_b
set gate [take_spare inv_2 [list $rule_low_n]]
hook $gate A $rule(2)
hook $gate Y $rule_low_n
set gate [take_spare inv_2 [list $rule_high_n]]
hook $gate A $rule(3)
hook $gate Y $rule_high_n

set groups {}
foreach iterm [signal_pins $one_side] {
  lassign [centre $iterm] x y
  set index [lsearch -exact [lmap group $groups {
    lassign [centre [lindex $group 0]] gx gy
    expr {abs($gx - $x) + abs($gy - $y) <= 150 * $units}
  }] 1]
  if {$index < 0} {
    lappend groups [list $iterm]
  } else {
    lset groups $index end+1 $iterm
  }
}
set index 0
foreach group $groups {
  set net $one_side
  if {$index} {
    set net [new_net u_xcheck.one_side_$index]
    foreach iterm $group {
      move $iterm $net
    }
  }
  set gate [take_spare xor2_1 [signal_pins $net]]
  hook $gate A $rule(2)
  hook $gate B $rule(3)
  hook $gate X $net
  incr index
}

# Working copy of the sideband rule
# Plain reset flops, so the scan chains keep their lengths.
foreach bit {2 3} {
  set flop [take_spare dfrtp_1 [list [dict get $config_q $bit] $working_clock $core_reset]]
  hook $flop D [dict get $config_q $bit]
  hook $flop CLK $working_clock
  hook $flop RESET_B $core_reset
  hook $flop Q $rule($bit)
}

# Repeaters on long connections
# The design's slew limit (0.45 ns at ss) lets a spare drive little wire, and the working copy
# sits about 1 mm from the cross-check. Each driver gets a length of wire it can take (by kind
# and strength, less for a net that had loads before), and new pins beyond it are reached through
# free buf_2 and inv_2 spares, hop by hop, with an even count of inverters on every path.
set relay_step [expr {190 * $units}]
set relay_pin [expr {10 * $units}]
set relay_count 0
set long_hops 0

# Wire a driver can take, by kind and drive strength
proc drive_reach {inst} {
  regexp {_(\d+)$} [[$inst getMaster] getName] -> strength
  switch -- [kind $inst] {
    buf - inv - clkbuf - clkinv - bufinv {set per_unit 95}
    nor2 - nand2 {set per_unit 55}
    xor2 - xnor2 {set per_unit 15}
    default {set per_unit 110}
  }
  return [expr {min(400, $per_unit * $strength) * $::units}]
}

proc relay {net} {
  set driver [driver $net]
  set added [lmap iterm [dict get $::added_pins [$net getName]] {
    if {[$iterm getNet] ne $net || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set iterm
  }]
  if {$driver eq "" || ![llength $added]} {
    return
  }

  # Places the net can be joined, {net point inversions}, and the wire each driver can still take.
  # Every pin joined becomes a place to join, so that the wire is counted as a spanning tree.
  set budget [dict create $net [drive_reach [$driver getInst]]]
  set old [lmap iterm [signal_pins $net] {
    if {$iterm in $added} {
      continue
    }
    set iterm
  }]
  if {[llength $old] > 1} {
    dict set budget $net [expr {max(80 * $::units, [dict get $budget $net] / 2)}]
  }
  set taps [lmap iterm $old {list $net [centre $iterm] 0}]

  # Each pin, nearest first, joins the nearest tap of its polarity whose driver can take the
  # wire, or else gets a repeater from the tap that falls least short of it
  set far $added
  while {[llength $far]} {
    set join ""
    set nearest ""
    foreach iterm $far {
      lassign [centre $iterm] x y
      foreach tap $taps {
        lassign $tap source point inversions
        set distance [reach $x $y $point]
        set short [expr {$distance - [dict get $budget $source]}]
        if {$nearest eq "" || $short < [lindex $nearest 3]} {
          set nearest [list $iterm $tap $distance $short]
        }
        if {!$inversions && $distance + $::relay_pin <= [dict get $budget $source] &&
            ($join eq "" || $distance < [lindex $join 2])} {
          set join [list $iterm $tap $distance]
        }
      }
    }
    if {$join ne ""} {
      lassign $join iterm tap distance
      set source [lindex $tap 0]
      dict incr budget $source [expr {-($distance + $::relay_pin)}]
      if {$source ne $net} {
        move $iterm $source
      }
      lappend taps [list $source [centre $iterm] 0]
      set far [lsearch -all -inline -not -exact $far $iterm]
      continue
    }

    # One repeater from that tap: of the free buf_2 and inv_2 within what the tap's driver can
    # take, the one that leaves the pin nearest, or else the nearest one that gains any ground.
    # An inverter alone serves where only the polarity is wrong. A weak driver takes a repeater
    # beside it even where that gains nothing.
    lassign $nearest iterm tap distance
    lassign $tap source origin inversions
    lassign [centre $iterm] x y
    set left [dict get $budget $source]
    set kinds [expr {$distance + $::relay_pin <= $left ? {inv_2} : {buf_2 inv_2}}]
    set weak [expr {$source eq $net && [drive_reach [$driver getInst]] < $::relay_step / 2}]
    set best ""
    foreach within {1 0} {
      set best_cost inf
      foreach spare_kind $kinds {
        foreach spare [dict get $::spares $spare_kind] {
          lassign $spare repeater - rx ry
          if {[dict exists $::used [$repeater getName]]} {
            continue
          }
          set hop [reach $rx $ry $origin]
          set ahead [reach $rx $ry [list $x $y]]
          if {$within ? $hop + $::relay_pin > $left : !$inversions && $ahead >= $distance} {
            continue
          }
          # An inverter is the quicker stage
          set cost [expr {$within ? $ahead + $hop / 100.0 + ($spare_kind eq "buf_2") * $::relay_step / 5 :
            $inversions ? $ahead : $hop}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $spare_kind $repeater $hop $ahead]
          }
        }
      }
      if {$best ne "" && ($inversions || $weak || [lindex $best 3] + 20 * $::units <= $distance)} {
        break
      }
    }
    if {$best eq "" || (!$inversions && !$weak && [lindex $best 3] >= $distance)} {
      if {$inversions} {
        utl::error FLW 220 "No free inverter is left near [pin_name $iterm]."
      }
      # No repeater helps: the pin joins as it is
      incr ::long_hops
      move $iterm $source
      set far [lsearch -all -inline -not -exact $far $iterm]
      continue
    }
    lassign $best spare_kind repeater hop
    if {$hop + $::relay_pin > $left} {
      incr ::long_hops
    }
    claim $spare_kind $repeater
    dict incr budget $source [expr {-($hop + $::relay_pin)}]
    hook $repeater A $source
    lappend taps [list $source [centre [$repeater findITerm A]] $inversions]
    set output [expr {$spare_kind eq "inv_2" ? "Y" : "X"}]
    set source [new_net "ssb_relay_[incr ::relay_count]"]
    hook $repeater $output $source
    dict set budget $source $::relay_step
    lappend taps [list $source [centre [$repeater findITerm $output]] \
      [expr {($inversions + ($spare_kind eq "inv_2")) % 2}]]
  }
}

# Changed nets with a pin over a slew or load limit, by the placement estimate
proc limit_breakers {} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[dict exists $::changed_nets [$net getName]] && [dict exists $::added_pins [$net getName]]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The working copy's long nets first, so that they find the repeaters along the way, then the
# nets of the weakest drivers, so that the repeaters beside them are still free
set order [lsort -integer -index 1 [lmap name [dict keys $added_pins] {
  set driver [driver [dict get $changed_nets $name]]
  list $name [expr {$name in [list [$rule(2) getName] [$rule(3) getName]] ? -1 :
    $driver eq "" ? 0 : [drive_reach [$driver getInst]]}]
}]]
foreach item $order {
  relay [dict get $changed_nets [lindex $item 0]]
}

# Drivers the estimate still finds over a limit hand their new pins to a buf_2 beside them
for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach net [limit_breakers] {
    set driver [driver $net]
    set spare ""
    set best [expr {60 * $units}]
    foreach candidate [dict get $spares buf_2] {
      lassign $candidate repeater - rx ry
      if {![dict exists $used [$repeater getName]] && [reach $rx $ry [centre $driver]] < $best} {
        set best [reach $rx $ry [centre $driver]]
        set spare $repeater
      }
    }
    set moving [lmap iterm [dict get $added_pins [$net getName]] {
      if {[$iterm getNet] ne $net || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set iterm
    }]
    if {$spare eq "" || ![llength $moving]} {
      continue
    }
    claim buf_2 $spare
    hook $spare A $net
    set source [new_net "ssb_relay_[incr relay_count]"]
    hook $spare X $source
    foreach iterm $moving {
      move $iterm $source
    }
    incr split
  }
  if {!$split} {
    break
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
puts $summary "repeaters $relay_count, pins joined beyond reach $long_hops"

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
