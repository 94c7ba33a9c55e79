# Placement reports: utilization by region and setup at the slow corner

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {$::env(KEEPOUT_SIZE) * $units}]

# Macro rows
set macros {}
set north_bottom [$core yMax]
set upper_top [$core yMin]
set lower_bottom [$core yMax]
set south_top [$core yMin]
set pair_left [$core xMax]
set south_left [$core xMax]
set south_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {[$box yMax] >= [$core yMax] - 20 * $units} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_left [$box xMin]
  } elseif {[$box yMin] <= [$core yMin] + 20 * $units} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_left [expr {min($south_left, [$box xMin])}]
    set south_right [expr {max($south_right, [$box xMax])}]
  } else {
    set upper_top [expr {max($upper_top, [$box yMax])}]
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
    set pair_left [expr {min($pair_left, [$box xMin])}]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set keepout_left [expr {[$die xMax] - $keepout}]
set keepout_top [expr {[$die yMin] + $keepout}]

set regions [list \
  "North strip" [list [list [$core xMin] $upper_top [$core xMax] $north_bottom]] \
  "North-west corner" [list [list [$core xMin] $north_bottom $north_left [$core yMax]]] \
  "West block" [list [list [$core xMin] $lower_bottom $pair_left $upper_top]] \
  "South strip west and SW corner" [list \
    [list [$core xMin] $south_top $middle $lower_bottom] \
    [list [$core xMin] [$core yMin] $south_left $south_top]] \
  "South strip east and over keep-out" [list \
    [list $middle $south_top [$core xMax] $lower_bottom] \
    [list $south_right $keepout_top [$core xMax] $south_top] \
    [list $south_right [$core yMin] $keepout_left $keepout_top]] \
  "Gaps between macros" {}]

# Cells and rows
proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

proc region_of {x y regions} {
  foreach {name boxes} $regions {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        return $name
      }
    }
  }
  return "Gaps between macros"
}

set cell_area [dict create]
set row_area [dict create]
set total_cells 0.0
foreach {name boxes} $regions {
  dict set cell_area $name 0.0
  dict set row_area $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$box dx] * double([$box dy])}]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $regions]
  dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
  set total_cells [expr {$total_cells + $area}]
}
# Rows count by their overlap with each region, and what is left lies in the gaps.
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {[$box dx] * double([$box dy])}]
  foreach {name boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box x1 y1 x2 y2
      set area [expr {[overlap [$box xMin] [$box xMax] $x1 $x2] * double([overlap [$box yMin] [$box yMax] $y1 $y2])}]
      dict set row_area $name [expr {[dict get $row_area $name] + $area}]
      set left [expr {$left - $area}]
    }
  }
  dict set row_area "Gaps between macros" [expr {[dict get $row_area "Gaps between macros"] + $left}]
}

# Utilization over the core less the SRAMs and the keep-out
set free [expr {[$core dx] * double([$core dy])}]
foreach macro $macros {
  lassign $macro x1 y1 x2 y2
  set free [expr {$free - ($x2 - $x1) * double($y2 - $y1)}]
}
set free [expr {$free - [overlap $keepout_left [$die xMax] [$core xMin] [$core xMax]] * \
  double([overlap [$die yMin] $keepout_top [$core yMin] [$core yMax]])}]

set report [open $::env(REPORTS_DIR)/3_regions.txt w]
set square [expr {$units * $units}]
set line [format "%-36s %12s %12s %7s" Region "Cells (um2)" "Rows (um2)" "Util"]
puts $report $line
utl::report $line
set worst 0.0
foreach {name boxes} $regions {
  set rows [dict get $row_area $name]
  set cells [dict get $cell_area $name]
  set util [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  set worst [expr {max($worst, $util)}]
  set line [format "%-36s %12.0f %12.0f %6.1f%%" $name [expr {$cells / $square}] [expr {$rows / $square}] $util]
  puts $report $line
  utl::report $line
}
set line [format "Utilization %.1f%% (%.0f um2 of cells over %.0f um2 free), worst region %.1f%%" \
  [expr {100.0 * $total_cells / $free}] [expr {$total_cells / $square}] [expr {$free / $square}] $worst]
puts $report $line
utl::report $line
close $report

# Setup at the slow corner
# Clocks are still ideal here, so these paths carry the uncertainty and the derates of the SDC
# but no skew. Setup binds at the slow corner, so the worst slack over both is the slow one.
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_setup_slow.txt
report_worst_slack -max > $timing_report
report_tns -max >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded >> $timing_report
