# Spare cells on the released kit-update ECO database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_released.odb 5_released.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $reports/spare_summary.txt w]

proc extract_corners {tag} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/spare_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/spare_${tag}_$corner.spef
  }
}

proc timing_summary {tag} {
  set setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 1] \
    {get_property $path slack}]] 0]
  set hold [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 1] \
    {get_property $path slack}]] 0]
  puts $::summary [format "%s setup_ss %.3f hold_ff %.3f slew_violations %d cap_violations %d" $tag \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $::summary
}

# Released database with the updated extraction
extract_corners released
timing_summary released

# Group contents
# One tie cell feeds every input of its group. The flop is the reset flop that synthesis uses,
# before scan replacement, so that it joins no chain.
set group_cells {
  dfrtp_1 2
  mux2_1 2
  xor2_1 2
  a21oi_1 2
  o21ai_1 2
  nand2_1 3
  nor2_1 3
  buf_2 2
  inv_2 2
}
set banned $::env(ECO_BANNED_CELLS)
foreach {kind count} $group_cells {
  foreach pattern $banned {
    if {[string match $pattern sky130_fd_sc_hd__$kind]} {
      utl::error FLW 120 "Spare cell $kind is banned by the kit update."
    }
  }
}

# Free sites: runs of abutting fill cells in each row, less a site at each end, so that no spare
# abuts a released cell
set fill_masters $::env(FILL_CELLS)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getOrient] $inst]
}
set free {}
dict for {y row_fills} $fills {
  set runs {}
  foreach fill [lsort -integer -index 0 $row_fills] {
    lassign $fill x0 x1 orient
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1 $orient]
    }
  }
  set runs [lmap run $runs {
    lassign $run x0 x1 orient
    if {$x1 - $x0 <= 2 * $site_width} {
      continue
    }
    list [expr {$x0 + $site_width}] [expr {$x1 - $site_width}] $orient
  }]
  dict set free $y $runs
}

# Places a spare may not take
# The keep-out and the placement blockages (port-1 channels, the soft parts of the macro gaps)
# come from the database. Each SRAM keeps a 15 um ring free on every side, and the pin fields of
# the west, north and south edges keep 40 um of depth, where port buffers and escapes crowd.
set excluded {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ring [expr {round($::env(PORT1_CHANNEL) * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend excluded [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
      [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
  }
}
set die [$block getDieArea]
set field_depth [expr {40 * $units}]
set field_margin [expr {20 * $units}]
set pin_fields {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {$x <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {$y >= [$die yMax] - $units} {
    set edge north
    set along $x
  } elseif {$y <= [$die yMin]} {
    set edge south
    set along $x
  } else {
    set edge east
    set along $y
  }
  if {[dict exists $pin_fields $edge]} {
    lassign [dict get $pin_fields $edge] low high
    dict set pin_fields $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set pin_fields $edge [list $along $along]
  }
}
dict for {edge span} $pin_fields {
  lassign $span low high
  set low [expr {$low - $field_margin}]
  set high [expr {$high + $field_margin}]
  switch $edge {
    west {lappend excluded [list [$die xMin] $low [expr {[$die xMin] + $field_depth}] $high]}
    east {lappend excluded [list [expr {[$die xMax] - $field_depth}] $low [$die xMax] $high]}
    north {lappend excluded [list $low [expr {[$die yMax] - $field_depth}] $high [$die yMax]]}
    south {lappend excluded [list $low [$die yMin] $high [expr {[$die yMin] + $field_depth}]]}
  }
  puts $summary [format "pin field %s %.1f to %.1f um, %d um deep" $edge \
    [expr {double($low) / $units}] [expr {double($high) / $units}] [expr {$field_depth / $units}]]
}

# Runs less the given stretches, each end rounded inwards to a site
proc subtract {runs stretches} {
  set merged {}
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch b0 b1
    if {[llength $merged] && $b0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $b0 $b1]
    }
  }
  set pieces {}
  foreach run $runs {
    lassign $run x0 x1 orient
    set index [expr {[lsearch -bisect -integer -index 1 $merged $x0] + 1}]
    for {} {$index < [llength $merged]} {incr index} {
      lassign [lindex $merged $index] b0 b1
      if {$b0 >= $x1} {
        break
      }
      set end [expr {$x0 + max(0, $b0 - $x0) / $::site_width * $::site_width}]
      if {$end > $x0} {
        lappend pieces [list $x0 $end $orient]
      }
      set x0 [expr {$x1 - max(0, $x1 - $b1) / $::site_width * $::site_width}]
      if {$x0 >= $x1} {
        break
      }
    }
    if {$x0 < $x1} {
      lappend pieces [list $x0 $x1 $orient]
    }
  }
  return $pieces
}

# Excluded boxes out of the free runs, each end rounded inwards to a site
set core [$block getCoreArea]
set blocked {}
foreach box $excluded {
  lassign $box bx0 by0 bx1 by1
  set first [expr {max(0, ($by0 - [$core yMin]) / $row_height)}]
  set last [expr {($by1 - 1 - [$core yMin]) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend blocked [expr {[$core yMin] + $row * $row_height}] [list $bx0 $bx1]
  }
}
dict for {row_y stretches} $blocked {
  if {[dict exists $free $row_y]} {
    dict set free $row_y [subtract [dict get $free $row_y] $stretches]
  }
}
set row_ys [lsort -integer [dict keys $free]]

# Released met1 over the free sites
# A released met1 wire or via over a spare's tied pin leaves no room for the pin's via, and one
# over a met1 obstruction of the cell shorts it, so the router would move that wire. Occupied met1
# is kept per track as merged stretches.
set met1 [[$db getTech] findLayer met1]
set track_ys [[$block findTrackGrid $met1] getGridY]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set track_offset [expr {([lindex $track_ys 0] - [$core yMin]) % $track_pitch}]
set tracks_per_row [expr {$row_height / $track_pitch}]
set occupied {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {"met1" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "met1"} {
      continue
    }
    set rect [$shape getBox]
    set first [expr {int(ceil(double([$rect yMin] - [$core yMin] - $track_offset) / $track_pitch))}]
    set last [expr {int(floor(double([$rect yMax] - [$core yMin] - $track_offset) / $track_pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      dict lappend occupied $track [list [$rect xMin] [$rect xMax]]
    }
  }
}
dict for {track stretches} $occupied {
  set merged {}
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set occupied $track $merged
}

# Tied pins and met1 obstructions of a master, relative to its place, each widened by the met1
# spacing and an mcon's enclosure, with the met1 tracks of the row that come that close
set pin_margin [expr {round(0.2 * $units)}]
set sensitive {}
proc sensitive_boxes {master orient} {
  set key "[$master getName] $orient"
  if {![dict exists $::sensitive $key]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || ([$mterm getIoType] ne "INPUT" && [$mterm getName] ne "LO")} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes $box
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "met1"} {
        lappend boxes $box
      }
    }
    set height [$master getHeight]
    set entries {}
    foreach box $boxes {
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set tracks {}
      for {set track 0} {$track < $::tracks_per_row} {incr track} {
        set track_y [expr {$::track_offset + $track * $::track_pitch}]
        if {abs(2 * $track_y - $y0 - $y1) < $y1 - $y0 + 2 * $::pin_margin + $::track_pitch} {
          lappend tracks $track
        }
      }
      lappend entries [list [expr {[$box xMin] - $::pin_margin}] [expr {[$box xMax] + $::pin_margin}] $tracks \
        [expr {$y0 - $::pin_margin}] [expr {$y1 + $::pin_margin}]]
    }
    dict set ::sensitive $key $entries
  }
  return [dict get $::sensitive $key]
}

# Released met1 stretches across the tied pins and obstructions of a master placed at left
proc crossings {row_y left master orient} {
  set count 0
  set first [expr {($row_y - [$::core yMin]) / $::row_height * $::tracks_per_row}]
  foreach entry [sensitive_boxes $master $orient] {
    lassign $entry x0 x1 tracks
    set x0 [expr {$left + $x0}]
    set x1 [expr {$left + $x1}]
    foreach track $tracks {
      if {![dict exists $::occupied [expr {$first + $track}]]} {
        continue
      }
      set stretches [dict get $::occupied [expr {$first + $track}]]
      set index [lsearch -bisect -integer -index 0 $stretches $x1]
      while {$index >= 0 && [lindex $stretches $index 1] > $x0} {
        incr count
        incr index -1
      }
    }
  }
  return $count
}

# Site for a cell near (x, y), at most reach away, at the least distance with no released met1
# across its tied pins, or where crossings are allowed, at the least number of them
proc find_site {x y master width offset reach crossings_allowed} {
  set best {}
  set best_cost inf
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach || $dy >= $best_cost} {
      continue
    }
    foreach run [dict get $::free $row_y] {
      lassign $run x0 x1 orient
      if {$x1 - $x0 < $width || $x0 > $x + $reach || $x1 < $x - $reach} {
        continue
      }
      set start [expr {max($x0, min($x1 - $width, $x - $width / 2))}]
      set start [expr {$x0 + ($start - $x0) / $::site_width * $::site_width}]
      for {set step 0} {$step < 60} {incr step} {
        set left [expr {$start + ($step + 1) / 2 * $::site_width * ($step % 2 ? 1 : -1)}]
        if {$left < $x0 || $left + $width > $x1} {
          continue
        }
        set distance [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$distance > $reach || $distance >= $best_cost} {
          continue
        }
        set count [crossings $row_y [expr {$left + $offset}] $master $orient]
        if {$count && !$crossings_allowed} {
          continue
        }
        set cost [expr {$distance + 2 * $reach * $count}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $left $orient]
        }
      }
    }
  }
  return $best
}

# Takes sites out of the free runs
proc cut_run {row_y left width} {
  dict set ::free $row_y [subtract [dict get $::free $row_y] [list [list $left [expr {$left + $width}]]]]
}

# Fill cells under the given sites leave the database
set removed_fill 0
proc take_fill {row_y left width} {
  set kept {}
  foreach fill [dict get $::fills $row_y] {
    lassign $fill f0 f1 orient inst
    if {$f1 > $left && $f0 < $left + $width} {
      odb::dbInst_destroy $inst
      incr ::removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set ::fills $row_y $kept
}

# One group of spares around (x, y), or nothing where no room is close enough. Every cell of a
# group lies within reach of the point, and the tie cell keeps a free site on each side.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set group_reach [expr {60 * $units}]
set crossed_cells 0
set group_count 0
set group_boxes {}
set spare_rows {}
set spare_count 0
set master_counts {}
proc build_group {x y kind crossings_allowed} {
  set name "spare_$::group_count"
  set cells [list [list tie $::tie_master [expr {[$::tie_master getWidth] + 2 * $::site_width}] $::site_width]]
  foreach {cell count} $::group_cells {
    set master [$::db findMaster sky130_fd_sc_hd__$cell]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${cell}_$i $master [$master getWidth] 0]
    }
  }

  set saved $::free
  set placed {}
  set crossed {}
  foreach cell $cells {
    lassign $cell label master width offset
    set spot [find_site $x $y $master $width $offset $::group_reach 0]
    if {$spot eq "" && $crossings_allowed} {
      set spot [find_site $x $y $master $width $offset $::group_reach 1]
    }
    if {$spot eq ""} {
      set ::free $saved
      return {}
    }
    lassign $spot row_y left orient
    if {[crossings $row_y [expr {$left + $offset}] $master $orient]} {
      lappend crossed $label
    }
    cut_run $row_y $left $width
    lappend placed [list $label $master $row_y $left $width $offset $orient]
  }

  set tie_net [odb::dbNet_create $::block "${name}_tie_lo"]
  set sum_x 0.0
  set sum_y 0.0
  foreach spot $placed {
    lassign $spot label master row_y left width offset orient
    take_fill $row_y $left $width
    set inst [odb::dbInst_create $::block $master "${name}_$label"]
    $inst setOrient $orient
    $inst setLocation [expr {$left + $offset}] $row_y
    $inst setPlacementStatus PLACED
    if {$label eq "tie"} {
      [$inst findITerm LO] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    dict lappend ::spare_rows $row_y [list $left [expr {$left + $width}]]
    dict incr ::master_counts [$master getName]
    incr ::spare_count
    set sum_x [expr {$sum_x + $left + $width / 2.0}]
    set sum_y [expr {$sum_y + $row_y + $::row_height / 2.0}]
  }
  set xs [lmap spot $placed {lindex $spot 3}]
  set ys [lmap spot $placed {lindex $spot 2}]
  set ends [lmap spot $placed {expr {[lindex $spot 3] + [lindex $spot 4]}}]
  lappend ::group_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ends] [expr {[tcl::mathfunc::max {*}$ys] + $::row_height}]]
  set centre_x [expr {round($sum_x / [llength $placed])}]
  set centre_y [expr {round($sum_y / [llength $placed])}]
  puts $::summary [format "group %s %s centre %.1f %.1f cells %d" $name $kind \
    [expr {double($centre_x) / $::units}] [expr {double($centre_y) / $::units}] [llength $placed]]
  incr ::crossed_cells [llength $crossed]
  incr ::group_count
  return [list $centre_x $centre_y]
}

global_route -start_incremental

# Grid over the standard-cell area
# A point on an SRAM or the keep-out gets no group. Where a point has no room within 60 um clear
# of released met1 over the spares' tied pins, the group goes 50 um to one side instead.
set grid_pitch 150
set pitch [expr {round($grid_pitch * $units)}]
set offset [expr {50 * $units}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepout_size [expr {round($::env(KEEPOUT_SIZE) * $units)}]
lappend macro_boxes [list [expr {[$die xMax] - $keepout_size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $keepout_size}]]
set centres {}
set on_macros 0
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
      }
    }
    if {$covered} {
      incr on_macros
      continue
    }
    set centre {}
    foreach {point_x point_y} [list $x $y [expr {$x + $offset}] $y [expr {$x - $offset}] $y \
        $x [expr {$y + $offset}] $x [expr {$y - $offset}]] {
      set centre [build_group $point_x $point_y grid 0]
      if {$centre ne ""} {
        break
      }
    }
    if {$centre eq ""} {
      incr skipped
    } else {
      lappend centres $centre
    }
  }
}
puts $summary "grid pitch $grid_pitch um: [llength $centres] groups, $on_macros points on SRAMs or the keep-out, $skipped points without room"

# Control registers by unit
# The command decoder, sequencer, cross-check and result link are control throughout. Of the
# detector, only its sequencing state, counters, queue pointers and valid flags are.
set control_units {
  cmd_dec {^u_cmd_dec\.}
  seq_ctrl {^u_seq_ctrl\.}
  detector {^u_detector\.(scan_(state|dwell|epoch|hypothesis|read_valid)|dump_count|dwell_(index|position)|closing_(epoch|index)|epoch|epoch_number|cand_count|queue_(head|tail|fill)|slot_busy|rmw_(valid|first|half|closes)|power_valid|list_valid|u_power\.read_pending)\M}
  xcheck {^u_xcheck\.}
  res_tx {^u_res_tx\.}
}
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach {unit pattern} $control_units {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      lappend registers [list $name $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
set registers [lsort -index 0 $registers]

# Groups near control registers
# Each round takes the first register with no group within reach, and builds a group at the mean
# of the uncovered registers around it.
set control_reach 100
set reach [expr {round($control_reach * $units)}]
proc nearest {x y} {
  set best inf
  foreach centre $::centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
set uncovered {}
foreach register $registers {
  lassign $register name unit x y
  if {[nearest $x $y] > $reach} {
    lappend uncovered $register
  }
}
set grid_groups $group_count
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] name unit x y
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach register $uncovered {
    lassign $register - - rx ry
    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
      set sum_x [expr {$sum_x + $rx}]
      set sum_y [expr {$sum_y + $ry}]
      incr near
    }
  }
  # Points to try, nearest the cluster first. A group lands within 60 um of its point, so any
  # point up to 40 um from the register covers it. Control groups may go under released met1
  # where no clear site is in reach, at the least number of wires across the tied pins.
  set points {}
  set mean_x [expr {round($sum_x / $near)}]
  set mean_y [expr {round($sum_y / $near)}]
  if {abs($mean_x - $x) + abs($mean_y - $y) <= $reach - $group_reach} {
    lappend points $mean_x $mean_y
  }
  set step [expr {$reach - $group_reach}]
  set half [expr {$step / 2}]
  lappend points $x $y [expr {$x + $step}] $y [expr {$x - $step}] $y $x [expr {$y + $step}] $x [expr {$y - $step}] \
    [expr {$x + $half}] [expr {$y + $half}] [expr {$x - $half}] [expr {$y + $half}] \
    [expr {$x + $half}] [expr {$y - $half}] [expr {$x - $half}] [expr {$y - $half}]
  set centre {}
  foreach {point_x point_y} $points {
    set centre [build_group $point_x $point_y control 1]
    if {$centre ne ""} {
      break
    }
  }
  if {$centre eq ""} {
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  lappend centres $centre
  lassign $centre cx cy
  set uncovered [lmap register $uncovered {
    if {abs([lindex $register 2] - $cx) + abs([lindex $register 3] - $cy) <= $reach} {
      continue
    }
    set register
  }]
}
puts $summary "control groups [expr {$group_count - $grid_groups}], reach $control_reach um"

# Distance from each control register to its nearest group
set worst {}
set beyond 0
foreach register $registers {
  lassign $register name unit x y
  set distance [nearest $x $y]
  if {$distance > $reach} {
    incr beyond
  }
  if {![dict exists $worst $unit] || $distance > [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $distance $name]
  }
  dict incr register_counts $unit
}
foreach {unit pattern} $control_units {
  lassign [dict get $worst $unit] distance name
  puts $summary [format "control %s registers %d worst distance %.1f um at %s" $unit \
    [dict get $register_counts $unit] [expr {double($distance) / $units}] $name]
}
puts $summary "control registers beyond $control_reach um of a group $beyond"

# Counts, with standard cells as the instance change counts them, and the distance from every
# standard cell to its nearest group
set standard 0
set farthest 0
set farthest_name ""
set distances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr standard
  lassign [$inst getLocation] x y
  set distance [nearest $x $y]
  lappend distances $distance
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}
set distances [lsort -integer $distances]
puts $summary [format "standard cells to the nearest group: median %.1f um, 99%% within %.1f um, worst %.1f um at %s" \
  [expr {double([lindex $distances [expr {$standard / 2}]]) / $units}] \
  [expr {double([lindex $distances [expr {$standard * 99 / 100}]]) / $units}] \
  [expr {double($farthest) / $units}] $farthest_name]
puts $summary [format "spare cells %d in %d groups, %.2f%% of %d standard cells" $spare_count $group_count \
  [expr {100.0 * $spare_count / $standard}] $standard]
puts $summary "group mix [join [list conb_1 1 {*}$group_cells]]"
dict for {master count} $master_counts {
  puts $summary "spare $master $count"
}
puts $summary "fill cells taken out $removed_fill"
puts $summary "spare cells with released met1 across a tied pin $crossed_cells"
flush $summary

# Wires as they stand, to show that only the tie nets change. Nets left free are compared
# shape by shape, the rest by length.
proc wire_shapes {wire} {
  set list {}
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    set rect [$::shape getBox]
    set layer [expr {[$::shape isVia] ? "via" : [[$::shape getTechLayer] getName]}]
    lappend list [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return [lsort $list]
}

set lengths {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
}

# Wires held while the tie nets are routed
# The router moves other nets' wires to reach new pins, and wire type FIXED or dont_touch does
# not stop it. So every other net with a wire near a group is made special for the time being,
# with its shapes copied as special wires, which the router leaves alone, and its own wire
# detached. Afterwards the copies go and the same wires return. Only nets with met1 over a tied
# pin or a met1 obstruction of a spare stay free, because they must move for the spare.
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x row_y
  foreach entry [sensitive_boxes [$inst getMaster] [$inst getOrient]] {
    lassign $entry x0 x1 - y0 y1
    dict lappend pin_boxes $row_y [list [expr {$x + $x0}] [expr {$row_y + $y0}] [expr {$x + $x1}] [expr {$row_y + $y1}]]
  }
}
proc over_spare {rect} {
  set first [expr {max(0, ([$rect yMin] - [$::core yMin]) / $::row_height - 1)}]
  set last [expr {([$rect yMax] - [$::core yMin]) / $::row_height + 1}]
  for {set row $first} {$row <= $last} {incr row} {
    set row_y [expr {[$::core yMin] + $row * $::row_height}]
    if {![dict exists $::pin_boxes $row_y]} {
      continue
    }
    foreach box [dict get $::pin_boxes $row_y] {
      lassign $box x0 y0 x1 y1
      if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
        return 1
      }
    }
  }
  return 0
}

set windows {}
foreach group $group_boxes {
  lassign $group x0 y0 x1 y1
  set margin [expr {20 * $units}]
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set held {}
set freed 0
set free_shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [string match spare_* [$net getName]]} {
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
  set free_net 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set on_met1 [expr {"met1" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    } else {
      set on_met1 [expr {[[$shape getTechLayer] getName] eq "met1"}]
    }
    if {$on_met1 && [over_spare [$shape getBox]]} {
      set free_net 1
      break
    }
  }
  if {$free_net} {
    incr freed
    dict set free_shapes [$net getName] [wire_shapes $wire]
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
puts $summary "nets near the groups held [llength $held], left free $freed"

# Supplies, then the tie nets alone are routed
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/spare_route_drc.rpt -verbose 1

foreach item $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
set markers 0
if {[file exists $reports/spare_route_drc.rpt]} {
  set file [open $reports/spare_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set rerouted 0
set tie_routed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match spare_* $name]} {
    incr tie_routed [expr {[$net getWire] ne "NULL"}]
  } elseif {[$net getWire] eq "NULL"} {
    incr rerouted [dict exists $lengths $name]
  } elseif {[dict exists $free_shapes $name]} {
    incr rerouted [expr {[wire_shapes [$net getWire]] ne [dict get $free_shapes $name]}]
  } elseif {[dict exists $lengths $name]} {
    incr rerouted [expr {[[$net getWire] getLength] != [dict get $lengths $name]}]
  }
}
puts $summary "tie nets routed $tie_routed of $group_count, other nets rerouted $rerouted, router markers $markers"

# Fill, and the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antenna_nets [check_antennas -report_file $reports/spare_antennas.log]
puts $summary "antenna nets $antenna_nets"

extract_corners final
timing_summary final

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
close $summary

orfs_write_db $results/6_1_fill.odb
file copy -force $results/5_released.sdc $results/6_1_fill.sdc
