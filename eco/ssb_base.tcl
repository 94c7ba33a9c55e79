# Single-sideband reporting in the base layers, on the release 1.1 spare-cell database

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
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ECO_BANNED_CELLS)]

set summary [open $reports/ssb_base_summary.txt w]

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
    write_spef $::env(RESULTS_DIR)/ssb_base_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/ssb_base_${tag}_$corner.spef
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
  utl::error FLW 303 "[$inst getName] drives no net."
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
    utl::error FLW 304 "Debug configuration bit $bit is not tied."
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
    utl::error FLW 305 "Too few gated configuration registers for command word bit $bit."
  }
  foreach net $word_nets {
    if {![same_signal $net [lindex $word_nets 0]]} {
      utl::error FLW 306 "Gated configuration registers load different signals at bit $bit."
    }
  }
  dict set config_d $bit [list [$flop findITerm D] $word_nets]
  dict set config_q $bit [pin_net $flop Q]
}

# Clocks and resets of the new flops
# The working copy of debug bits 2 and 3 takes the clock leaf and reset of debug bit 0, and the
# rule register in the cross-check those of the decide register.
set decide [register u_xcheck.decide]
set core_clock [pin_net $decide CLK]
set core_reset [pin_net $decide RESET_B]
if {[[lindex [source_of $core_clock] 0] getBTerms] eq ""} {
  utl::error FLW 307 "The decide register's clock does not come from a clock port through buffers."
}
set working [register "u_cmd_dec.debug\[0\]"]
set working_clock [pin_net $working CLK]
set working_reset [pin_net $working RESET_B]
set net $working_clock
while {[set iterm [driver $net]] ne "" && [repeats [$iterm getInst]]} {
  set net [lindex [input_nets [$iterm getInst]] 0]
}
if {$iterm eq "" || [string map {\\ {}} [[$iterm getInst] getName]] ne "u_cmd_dec.u_working_gate.u_cell"} {
  utl::error FLW 308 "The working registers' clock does not come from their clock gate."
}
set working_gate [$iterm getInst]
if {[source_of [pin_net $working_gate CLK]] ne [source_of $core_clock]} {
  utl::error FLW 318 "The working registers' clock gate and the decide register have different clocks."
}

# Metric check at the agree register
# Its D is an and2 of the phase and eligibility terms and a nor2 of two comparator outputs
# (maj3), one reading the E5a metric and the other the E5b best from the path-metric engine.
set agree [register u_xcheck.agree]
if {[$agree findITerm DE] eq "NULL"} {
  utl::error FLW 309 "The agree register has no enable pin."
}
set and_gate [[driver [pin_net $agree D]] getInst]
if {[kind $and_gate] ne "and2"} {
  utl::error FLW 310 "The agree register's D is not driven by an and2."
}
set pass_gate ""
foreach net [input_nets $and_gate] {
  set iterm [driver $net]
  if {$iterm ne "" && [kind [$iterm getInst]] eq "nor2"} {
    set pass_gate [$iterm getInst]
  }
}
if {$pass_gate eq ""} {
  utl::error FLW 311 "No nor2 of comparator outputs at the agree register."
}
set fail {}
foreach pin {A B} {
  set net [pin_net $pass_gate $pin]
  set iterm [driver $net]
  if {$iterm eq "" || [kind [$iterm getInst]] ne "maj3"} {
    utl::error FLW 312 "Input $pin of [$pass_gate getName] is not a comparator output."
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
  utl::error FLW 313 "The comparator outputs at [$pass_gate getName] do not read one metric each."
}

# Reported phase
# phase_a and phase_b load the same best_phase signal. The mux of the reported phase sits beside
# phase_b, where the late best_phase runs, and phase_a, which has the whole cycle, is brought to it.
set reported {}
for {set i 0} {$i < 7} {incr i} {
  set phase_a [register "u_xcheck.phase_a\[$i\]"]
  set phase_b [register "u_xcheck.phase_b\[$i\]"]
  if {![same_signal [pin_net $phase_a D] [pin_net $phase_b D]]} {
    utl::error FLW 314 "phase_a\[$i\] and phase_b\[$i\] load different signals."
  }
  dict set reported $i [list [$phase_b findITerm D] [pin_net $phase_b D] [pin_net $phase_a Q]]
}

# Phase check
# Under rules 1 and 2 the comparator compares best_phase with itself, so each net of the phase
# comparator takes the value that it has when phase_a equals best_phase. The comparator's nets
# are those whose fan-in holds phase_a and best_phase registers only. Where one of them joins
# other logic on the way to the agree register, its source gate (behind any buffers) is forced
# to that value under one_side. The value comes from the cells' Liberty functions, evaluated
# with equal phases.
proc register_name {inst} {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {}
}

set phase_registers {}
for {set i 0} {$i < 7} {incr i} {
  dict set phase_registers "u_xcheck.phase_a\[$i\]" $i
  set source [driver [lindex [source_of [pin_net [register "u_xcheck.phase_b\[$i\]"] D]] 0]]
  if {$source eq "" || ![[[$source getInst] getMaster] isSequential]} {
    utl::error FLW 325 "best_phase\[$i\] does not come from a register through buffers."
  }
  dict set phase_registers [register_name [$source getInst]] $i
}

# Registers in the whole fan-in of a net, with PORT for an input port
set cone_registers {}
proc cone_registers {net} {
  set name [$net getName]
  if {[dict exists $::cone_registers $name]} {
    return [dict get $::cone_registers $name]
  }
  dict set ::cone_registers $name {}
  set iterm [driver $net]
  if {$iterm eq ""} {
    set found [expr {[llength [$net getBTerms]] ? {PORT} : {}}]
  } elseif {[[[$iterm getInst] getMaster] isSequential]} {
    set found [list [register_name [$iterm getInst]]]
  } else {
    set found {}
    foreach input [input_nets [$iterm getInst]] {
      lappend found {*}[cone_registers $input]
    }
    set found [lsort -unique $found]
  }
  dict set ::cone_registers $name $found
  return $found
}

proc comparator_net {net} {
  set found [cone_registers $net]
  if {![llength $found]} {
    return 0
  }
  foreach name $found {
    if {![dict exists $::phase_registers $name]} {
      return 0
    }
  }
  return 1
}

# Comparator nets where they join other logic in the agree register's fan-in: {pin net}
set entries {}
set seen {}
set front [list [pin_net $agree D]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set iterm [driver $net]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [set in [$input getNet]] eq "NULL"} {
        continue
      }
      if {[comparator_net $in]} {
        lappend entries [list $input $in]
      } elseif {![dict exists $seen [$in getName]]} {
        dict set seen [$in getName] 1
        lappend next $in
      }
    }
  }
  set front $next
}

# Source of each, behind its buffers and inverters. Every load of a source, through them, must be
# one of these pins, or forcing it would change other logic.
set phase_roots {}
foreach entry $entries {
  lassign $entry iterm net
  dict lappend phase_roots [[lindex [source_of $net] 0] getName] $iterm
}
if {![dict size $phase_roots]} {
  utl::error FLW 326 "No net of the phase comparator reaches the agree register."
}
dict for {name pins} $phase_roots {
  foreach load [loads_of [$block findNet $name]] {
    if {[lindex $load 0] ni $pins} {
      utl::error FLW 327 "[pin_name [lindex $load 0]] reads comparator net $name outside the agree register's logic."
    }
  }
}

# Value of a net with bit i of both phases at bit i of a word
set functions {}
proc cell_function {inst pin} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::functions $master/$pin]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      utl::error FLW 328 "$master/$pin has no Liberty function."
    }
    dict set ::functions $master/$pin $function
  }
  dict get $::functions $master/$pin
}

proc equal_value {net word} {
  set name [$net getName]
  if {[dict exists $::values $name]} {
    return [dict get $::values $name]
  }
  set iterm [driver $net]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isSequential]} {
    set value [expr {($word >> [dict get $::phase_registers [register_name $inst]]) & 1}]
    if {$pin eq "Q_N"} {
      set value [expr {!$value}]
    } elseif {$pin ne "Q"} {
      utl::error FLW 329 "[pin_name $iterm] is not a register output."
    }
  } else {
    set expression [cell_function $inst $pin]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set expression [regsub -all "\\m[[$input getMTerm] getName]\\M" $expression [equal_value [$input getNet] $word]]
      }
    }
    set value [expr "([string map {* && + ||} $expression]) ? 1 : 0"]
  }
  dict set ::values $name $value
  return $value
}

# Value of a net with equal phases, checked on several words
proc equal_value_of {net} {
  set found {}
  foreach word {0 127 85 42 51 76 105 22} {
    set ::values {}
    lappend found [equal_value $net $word]
  }
  if {[llength [lsort -unique $found]] != 1} {
    utl::error FLW 330 "Comparator net [$net getName] depends on the phase when the phases are equal."
  }
  lindex $found 0
}

set forced_values {}
dict for {name pins} $phase_roots {
  dict set forced_values $name [equal_value_of [$block findNet $name]]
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

proc strength {inst} {
  if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> found]} {
    return 0
  }
  return $found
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
# Every new cell is named ssb_ and put down beside the logic it serves. The legalizer then gives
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
  set inst [odb::dbInst_create $::block $cell ssb_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 341 "Instance ssb_$name exists already."
  }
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

# A released net taken at a point: the net itself where it has a pin within 40 um, else a new
# buffer beside its nearest pin. The buffer's own net can then be repaired without touching the
# released one.
set taps 0
proc tap {net point name} {
  set pin [nearest_pin [signal_pins $net] $point]
  if {[distance [centre $pin] $point] <= 40 * $::units} {
    return $net
  }
  set buffer [add_cell buf_2 ${name}_tap [centre $pin]]
  hook $buffer A $net
  set output [new_net ssb_${name}_tapped]
  hook $buffer X $output
  incr ::taps
  return $output
}

# Command word bits 2 and 3 into the debug configuration register
foreach bit {2 3} {
  lassign [dict get $config_d $bit] iterm word_nets
  set word [nearest_net [centre $iterm] $word_nets]
  move $iterm [tap $word [centre $iterm] config_word_$bit]
}

# Working copy of debug bits 2 and 3, beside debug bit 0 on its clock leaf and reset
set new_flops {}
set working_point [centre [$working findITerm CLK]]
foreach bit {2 3} {
  set flop [add_cell sdfrtp_1 debug_$bit $working_point]
  hook $flop CLK $working_clock
  hook $flop RESET_B $working_reset
  hook $flop D [tap [dict get $config_q $bit] $working_point config_$bit]
  set copy($bit) [new_net "u_cmd_dec.debug\\\[$bit\\\]"]
  hook $flop Q $copy($bit)
  lappend new_flops $flop
}

# Rule register beside the decide register, on its clock leaf and reset
set rule_point [centre [$decide findITerm CLK]]
foreach bit {2 3} {
  set index [expr {$bit - 2}]
  set flop [add_cell sdfrtp_1 sideband_rule_$index $rule_point]
  hook $flop CLK $core_clock
  hook $flop RESET_B $core_reset
  hook $flop D $copy($bit)
  set rule($index) [new_net "u_xcheck.sideband_rule\\\[$index\\\]"]
  hook $flop Q $rule($index)
  lappend new_flops $flop
}

# Rule decode: take_a for rule 1, take_b for rule 2, one_side for either
foreach {name master pins output} {
  take_a and2b_1 {A_N 1 B 0} X
  take_a_n nand2b_1 {A_N 1 B 0} Y
  take_b_n nand2b_1 {A_N 0 B 1} Y
  one_side xor2_1 {A 0 B 1} X
} {
  set gate [add_cell $master $name $rule_point]
  foreach {pin index} $pins {
    hook $gate $pin $rule($index)
  }
  set decoded($name) [new_net u_xcheck.$name]
  hook $gate $output $decoded($name)
}

# Metric check: pass = ~(fail_a & take_b_n | fail_b & take_a_n)
# One a22oi beside the comparator nor2 takes over its load. The nor2 stays in place, driving
# nothing, because a base-layer revision keeps every released cell.
set pass_net [pin_net $pass_gate Y]
set pass_pins [lmap load [loads_of $pass_net] {lindex $load 0}]
if {[llength $pass_pins] != 1 || [[lindex $pass_pins 0] getInst] ne $and_gate ||
    [[lindex $pass_pins 0] getNet] ne $pass_net} {
  utl::error FLW 331 "The comparator nor [$pass_gate getName] does not drive the agree register's and2 alone."
}
set pass_pin [lindex $pass_pins 0]
set gate [add_cell a22oi_[expr {[strength $pass_gate] >= 2 ? 2 : 1}] metric_pass [centre [$pass_gate findITerm Y]]]
hook $gate A1 [lindex [dict get $fail a] 1]
hook $gate A2 $decoded(take_b_n)
hook $gate B1 [lindex [dict get $fail b] 1]
hook $gate B2 $decoded(take_a_n)
set metric_pass [new_net u_xcheck.metric_pass]
hook $gate Y $metric_pass
move $pass_pin $metric_pass
puts $summary "metric check: [$gate getName] in place of [$pass_gate getName]"

# Phase check: each comparator source forced under one_side
# An or2 (forced to 1) or an and2b (forced to 0) beside the source's driver, of the driver's
# strength, takes over every load of the source.
set forced_count 0
dict for {name pins} $phase_roots {
  set root [$block findNet $name]
  set value [dict get $forced_values $name]
  set source [[driver $root] getInst]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set size [expr {[strength $source] >= 4 ? 4 : [strength $source] >= 2 ? 2 : 1}]
  set gate [add_cell [expr {$value ? "or2" : "and2b"}]_$size phase_force_[incr forced_count] [centre [driver $root]]]
  hook $gate [expr {$value ? "A" : "B"}] $root
  hook $gate [expr {$value ? "B" : "A_N"}] $decoded(one_side)
  set forced [new_net u_xcheck.phase_forced_$forced_count]
  hook $gate X $forced
  foreach iterm $loads {
    move $iterm $forced
  }
  puts $summary [format "phase check: %s, %d under equal phases, driven by %s, forced by %s with %d loads" \
    $name $value [[$source getMaster] getName] [$gate getName] [llength $loads]]
}

# Reported phase: phase_b takes phase_a under rule 1, best_phase otherwise
for {set i 0} {$i < 7} {incr i} {
  lassign [dict get $reported $i] iterm best_phase phase_q
  set point [centre $iterm]
  set mux [add_cell mux2_1 phase_b_next_$i $point]
  hook $mux A0 $best_phase
  hook $mux A1 [tap $phase_q $point phase_a_$i]
  hook $mux S $decoded(take_a)
  set next [new_net "u_xcheck.phase_b_next\\\[$i\\\]"]
  hook $mux X $next
  move $iterm $next
}

# Scan
# Each new flop joins a chain behind the chain flop nearest to it on its own clock net, so that
# its shift paths stay within one leaf. The chains hold about 3,300 flops each, and four more keep
# them well inside the 10% balance. The chain order is the one the placement stage wrote, which
# the ECO and spare stages kept.
set chains {}
set other_lines {}
set handle [open $::env(SCAN_CHAIN_ORDER)]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain index name clock]} {
    continue
  }
  if {$chain eq "-"} {
    lappend other_lines $line
    continue
  }
  dict lappend chains $chain [list $name $clock]
}
close $handle
if {[dict size $chains] != 8} {
  utl::error FLW 344 "$::env(SCAN_CHAIN_ORDER) holds [dict size $chains] chains, not 8."
}

foreach flop $new_flops {
  set clock_net [[$flop findITerm CLK] getNet]
  set point [centre [$flop findITerm CLK]]
  set best ""
  set best_cost inf
  dict for {chain entries} $chains {
    for {set k 0} {$k < [llength $entries] - 1} {incr k} {
      lassign [lindex $entries $k] name clock
      set following [lindex $entries [expr {$k + 1}] 1]
      if {$clock eq "lockup" || $following eq "lockup"} {
        continue
      }
      set inst [$block findInst $name]
      set cost [distance [centre [$inst findITerm CLK]] $point]
      if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        incr cost [expr {100000 * $units}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $k]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 345 "No place in a chain for [$flop getName]."
  }
  lassign $best chain k
  set entries [dict get $chains $chain]
  set previous [$block findInst [lindex $entries $k 0]]
  set next [$block findInst [lindex $entries [expr {$k + 1}] 0]]
  set scan_pin [$next findITerm SCD]
  hook $flop SCD [$scan_pin getNet]
  hook $flop SCE [[$previous findITerm SCE] getNet]
  move $scan_pin [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert $entries [expr {$k + 1}] [list [$flop getName] [lindex $entries $k 1]]]
  puts $summary [format "scan: %s in chain %d after %s, %s clock net" [$flop getName] $chain [$previous getName] \
    [expr {[[$previous findITerm CLK] getNet] eq $clock_net ? "on the same" : "not on the same"}]]
}
set handle [open $reports/ssb_base_scan_chains.txt w]
dict for {chain entries} $chains {
  set index 0
  foreach entry $entries {
    puts $handle "$chain $index [join $entry]"
    incr index
  }
}
foreach line $other_lines {
  puts $handle $line
}
close $handle
puts $summary "scan chains: [join [lmap {chain entries} $chains {llength $entries}] { }] entries"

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
      if {![string match ssb_* $name]} {
        $inst rename ssb_repair_[incr ::repair_count]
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
  detailed_route -output_drc $::reports/ssb_base_route_drc_$round.rpt -verbose 1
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
filler_placement -prefix FILLER_SSB_ $::env(FILL_CELLS)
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
foreach report [glob -nocomplain $reports/ssb_base_route_drc_*.rpt] {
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
set antenna_nets [check_antennas -report_file $reports/ssb_base_antennas.log]
puts $summary "antenna nets $antenna_nets"

extract_corners after
timing_summary after
foreach flop $new_flops {
  lappend watched "[$flop getName]/D"
}
endpoint_summary after $watched

# Worst setup path through the change, against the block's
set change_pins [get_pins ssb_*/*]
puts $summary [format "worst setup at ss through the change %.3f, block %.3f" \
  [worst_slack max slow -through $change_pins] [worst_slack max slow]]
sta::redirect_file_begin $reports/ssb_base_worst_setup.txt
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
file copy -force $results/5_spare.sdc $results/6_1_fill.sdc
