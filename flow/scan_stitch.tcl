# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set prefix sky130_fd_sc_hd__

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

# Clock of a flop: the clock port behind buffers, inverters and clock gates, and whether the
# flop sees it inverted
proc clock_of {inst} {
  set clock_pin [$inst findITerm CLK]
  set inverted 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inverted 1
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [list [$object getName] $inverted]
    }
    if {$kind ne "cell"} {
      break
    }
    set driver [$object getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match "*inv*" $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [$driver findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return [list "cell:[$driver getName]" $inverted]
    }
    set net [$next getNet]
  }
  return [list unclocked $inverted]
}

# Scan flops and their clocks
set flops {}
set clock_of_flop [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  lappend flops $inst
  dict set clock_of_flop $inst [clock_of $inst]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 40 "Only [llength $flops] scan flops found."
}

# Port behind a net, through buffers and inverters (synthesis drives wide resets through
# inverter pairs)
proc port_behind {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "cell" || [[$object getInst] findITerm A] eq "NULL" ||
        ![regexp {buf|inv} [[[$object getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return ""
}

# First stages of synchronizers
# A flop is a first stage when its data comes straight from a flop of another clock, or from a
# port while its name says sync. The first stage of a reset synchronizer has constant data and
# its reset straight from a port.
set first_stages [dict create]
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  lassign [net_driver $data_net] kind object
  set first 0
  if {$kind eq "cell"} {
    set source [$object getInst]
    if {[dict exists $clock_of_flop $source]} {
      set first [expr {[lindex [dict get $clock_of_flop $source] 0] ne [lindex [dict get $clock_of_flop $inst] 0]}]
    } elseif {[string match "*conb*" [[$source getMaster] getName]]} {
      foreach pin {RESET_B SET_B} {
        set reset [$inst findITerm $pin]
        if {$reset ne "NULL" && [port_behind [$reset getNet]] ne ""} {
          set first 1
        }
      }
    }
  } elseif {$kind eq "port"} {
    set first [string match -nocase "*sync*" [$inst getName]]
  }
  if {$first} {
    dict set first_stages $inst 1
  }
}

# Order
# The flops of the main clock follow a serpentine over 16 horizontal bands. The flops of every
# other clock stay together as one run inside a single chain, beside the main-clock flop nearest
# to them, so that every chain begins and ends on the main clock.
proc serpentine {insts} {
  set die [[ord::get_db_block] getDieArea]
  set band_height [expr {[$die dy] / 16.0}]
  set keys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    lappend keys [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
  }
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {lindex $key 2}]
}

set groups [dict create]
foreach inst $flops {
  dict lappend groups [dict get $clock_of_flop $inst] $inst
}
set sizes [lsort -integer -decreasing -index 1 [lmap {clock members} $groups {list $clock [llength $members]}]]
set main_clock [lindex $sizes 0 0]
set order [serpentine [dict get $groups $main_clock]]
set total [llength $flops]

foreach pair [lrange $sizes 1 end] {
  set run [serpentine [dict get $groups [lindex $pair 0]]]
  lassign [[lindex $run 0] getLocation] run_x run_y
  set nearest 0
  set best Inf
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set chain [expr {$nearest * $chain_count / $total}]
  set low [expr {$chain * $total / $chain_count}]
  set high [expr {($chain + 1) * $total / $chain_count - 2 - [llength $run]}]
  if {$high < $low} {
    utl::error FLW 44 "[llength $run] flops of clock [lindex $pair 0] do not fit into one chain."
  }
  set nearest [expr {min(max($nearest, $low), $high)}]
  set order [linsert $order [expr {$nearest + 1}] {*}$run]
}

# A chain ends on a main-clock flop with a synchronized reset, whose output feeds no other
# clock's logic
proc chain_tail_ok {inst clock_of_flop main_clock} {
  if {[dict get $clock_of_flop $inst] ne $main_clock} {
    return 0
  }
  set reset 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      # A flop reset straight from a port is a reset synchronizer's stage
      if {[port_behind $net] ne ""} {
        return 0
      }
      set reset 1
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[dict exists $clock_of_flop $other] && [dict get $clock_of_flop $other] ne $main_clock} {
          return 0
        }
      }
    }
  }
  return $reset
}

# Chains of equal length
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last [expr {($c + 1) * $total / $chain_count - 1}]
  set chain [lrange $order $first $last]
  # A chain must not end on a synchronizer's first stage, or the crossing check sees the
  # scan output as a second, unsynchronized load. It ends on a flop with a reset, so that
  # scan_out is known as soon as reset is applied.
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && ([dict exists $first_stages [lindex $chain $end]] || ![chain_tail_ok [lindex $chain $end] $clock_of_flop $main_clock])} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lindex $chain $end]
    set chain [concat [lreplace $chain $end $end] [list $tail]]
  }
  lappend chains $chain
}

# Stitching
set scan_en_net [[$block findBTerm scan_en] getNet]
set lockups 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 41 "Scan ports of chain $c are missing."
  }
  set shift_net [$scan_in getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $shift_net
  }
  set previous "NULL"
  set index 0
  foreach inst $chain {
    # Lockup latch
    # It holds the bit of the last flop of one clock for half a cycle, so that skew between
    # the two trees in shift cannot make the next flop take two bits at once.
    if {$previous ne "NULL" && [dict get $clock_of_flop $previous] ne [dict get $clock_of_flop $inst]} {
      set source_inverted [lindex [dict get $clock_of_flop $previous] 1]
      set source_clock_pin [expr {[$previous findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
      set source_clock [[$previous findITerm $source_clock_pin] getNet]
      set latch_type [expr {$source_clock_pin eq "CLK" ? "dlxtn_1" : "dlxtp_1"}]
      set latch_pin [expr {$source_clock_pin eq "CLK" ? "GATE_N" : "GATE"}]
      set latch [odb::dbInst_create $block [$db findMaster ${prefix}$latch_type] "scan_lockup_${c}_$lockups"]
      [$latch findITerm D] connect $shift_net
      [$latch findITerm $latch_pin] connect $source_clock
      set shift_net [odb::dbNet_create $block "scan_lockup_${c}_${lockups}_q"]
      [$latch findITerm Q] connect $shift_net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "$c $index [$latch getName] lockup"
      incr lockups
      incr index
    }
    [$inst findITerm SCD] connect $shift_net
    [$inst findITerm SCE] connect $scan_en_net
    set shift_net [[$inst findITerm Q] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $shift_net
    }
    puts $report "$c $index [$inst getName] [lindex [dict get $clock_of_flop $inst] 0]"
    set previous $inst
    incr index
  }

  # The scan output leaves its tie cell for the last flop.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $shift_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set tie "NULL"
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tie_net
      if {$tie ne "NULL"} {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  utl::info FLW 42 [format "Chain %d: %d flops, from %s to %s." $c [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
foreach inst [dict keys $first_stages] {
  puts $report "- - [$inst getName] first_stage"
}
close $report

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 43 "[llength $flops] scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths]\
  to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, [dict size $first_stages] synchronizer first stages."

# The chain exceptions of the constraints need the lockup latches, which exist only now, while
# every placement stage reads the constraints written at the floorplan. So they are read again
# and written over that file.
read_sdc $::env(FLOW_SDC_FILE)
write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
