# Count for the run-start fix on release 1.2's base-layer database: the pins that the fix gates,
# the nets it reads, their taps near each pin, and the free spares in reach

set out_dir $::env(COUNT_OUT)
foreach lib $::env(COUNT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(COUNT_LEFS) {
  read_lef $lef
}
read_def $::env(COUNT_DEF)
read_spef $::env(COUNT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COUNT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach_limit 150

proc um {value} {
  expr {double($value) / $::units}
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
}

# Gate behind a net's buffers and inverters: {net inversions}
proc source_of {net} {
  set inversions 0
  while {[set iterm [driver $net]] ne "" && [repeats [$iterm getInst]]} {
    incr inversions [inverts [$iterm getInst]]
    set net [first_input [$iterm getInst]]
  }
  list $net [expr {$inversions % 2}]
}

# Every net of a source's repeater tree, with its sense against the source: {net sense}
proc tree_of {net {sense 0}} {
  set nets [list [list $net $sense]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeats [$iterm getInst]]} {
      set inst [$iterm getInst]
      lappend nets {*}[tree_of [output_net $inst] [expr {($sense + [inverts $inst]) % 2}]]
    }
  }
  return $nets
}

proc register {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] eq $name} {
      return $inst
    }
  }
  error "register $name is not in the database"
}

proc slack_to {pin} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    return inf
  }
  get_property [lindex $paths 0] slack
}

# Sources of run_start
# The sequencer's run_start reaches the cross-check's decide register through a nor2 with the
# engine's best. Its other input comes from a nand2 that joins the two halves of run_start.
# Synthesis made copies of that nand2, and every nand2 that reads the same two signals is one.
# Every net of their repeater trees is a tap.
proc gate_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_sources {inst} {
  lsort [lmap net [gate_inputs $inst] {lindex [source_of $net] 0}]
}

set decide_gate [[driver [[[register u_xcheck.decide] findITerm D] getNet]] getInst]
set halves {}
foreach net [gate_inputs $decide_gate] {
  lassign [source_of $net] source
  set gate [[driver $source] getInst]
  if {[kind $gate] eq "nand2" && ![string match *u_pm_engine* [$gate getName]]} {
    set halves [input_sources $gate]
  }
}
if {![llength $halves]} {
  error "the run_start nand2 ahead of the decide register is not found"
}
set run_start_sources {}
foreach inst [$block getInsts] {
  if {[kind $inst] eq "nand2" && [input_sources $inst] eq $halves} {
    lappend run_start_sources [list [$inst getName] [output_net $inst]]
  }
}

set taps_file [open $out_dir/run_start_taps.tsv w]
set run_start_taps {}
foreach source $run_start_sources {
  lassign $source gate net
  foreach tap [tree_of $net] {
    lassign $tap tap_net sense
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend run_start_taps [list $tap_net $sense [centre $iterm] [pin_name $iterm]]
        puts $taps_file [join [list $gate [$tap_net getName] $sense [pin_name $iterm] {*}[centre $iterm]] \t]
      }
    }
  }
}
close $taps_file

# Taps of busy
set busy_taps {}
foreach tap [tree_of [[[register u_pm_engine.busy] findITerm Q] getNet]] {
  lassign $tap tap_net sense
  foreach iterm [$tap_net getITerms] {
    lappend busy_taps [list $tap_net $sense [centre $iterm] [pin_name $iterm]]
  }
}

# Free spares
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> group spare_kind]} {
    continue
  }
  set tie [$block findNet "spare_${group}_tie_lo"]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set tied 0
    }
  }
  if {$tied} {
    set box [$inst getBBox]
    lappend spares [list [$inst getName] $spare_kind $group [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

proc nearest {taps point sense_wanted} {
  set best {}
  set best_distance inf
  foreach tap $taps {
    lassign $tap net sense place pin
    if {$sense_wanted ne "any" && $sense != $sense_wanted} {
      continue
    }
    set d [distance $place $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best [list $pin $sense [format %.1f $d]]
    }
  }
  return $best
}

# Pins gated by the fix: the D pin of each register, its slack, the nearest taps, and the free
# spares within reach
set sites {
  u_pm_engine.step u_pm_engine.best_valid u_pm_engine.run_open u_pm_engine.busy
  u_history.ready_delay[0] u_history.ready_delay[1] u_history.window_ready
}
set site_file [open $out_dir/sites.tsv w]
puts $site_file [join {register x y d_slack_ss run_start_tap sense um busy_tap sense um \
  mux2 nand2 nor2 inv buf nearest_group_um} \t]
foreach name $sites {
  set inst [register $name]
  set d [$inst findITerm D]
  set place [centre $d]
  set counts [dict create mux2 0 nand2 0 nor2 0 inv 0 buf 0]
  set nearest_group inf
  foreach spare $spares {
    lassign $spare spare_name spare_kind group x y
    set d_spare [distance $place [list $x $y]]
    set nearest_group [expr {min($nearest_group, $d_spare)}]
    if {$d_spare <= $reach_limit} {
      foreach k {mux2 nand2 nor2 inv buf} {
        if {[string match ${k}_* $spare_kind]} {
          dict incr counts $k
        }
      }
    }
  }
  puts $site_file [join [list $name {*}[lmap v $place {format %.1f $v}] \
    [format %.3f [slack_to [pin_name $d]]] {*}[nearest $run_start_taps $place any] \
    {*}[nearest $busy_taps $place any] {*}[dict values $counts] [format %.1f $nearest_group]] \t]
}
close $site_file

set spare_file [open $out_dir/spares.tsv w]
foreach spare $spares {
  puts $spare_file [join $spare \t]
}
close $spare_file

puts "run_start sources: [lmap s $run_start_sources {lindex $s 0}], [llength $run_start_taps] taps"
puts "setup_ss [format %.3f [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]]"
