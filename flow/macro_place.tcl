# SRAM rows, keep-out and channels

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  # Manufacturing grid of 5 nm
  return [expr {int(round($value * $units / 5.0)) * 5}]
}

# Routing from the top edge of an SRAM only converges where that edge lies 0.8 um above a
# multiple of 6.9 um, so every macro's top edge is snapped to that grid.
proc top_on_grid {y direction} {
  set steps [expr {($y - 0.8) / 6.9}]
  if {$direction < 0} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {ceil($steps - 1e-6)}]
  }
  return [expr {$steps * 6.9 + 0.8}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_urx [um [$die xMax]]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# Gaps are rounded up to whole sites, so that every macro edge stays on the site grid.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel $::env(PORT1_CHANNEL)
set gap [expr {$site_width * ceil($::env(MACRO_GAP) / $site_width - 1e-6)}]
set keepout $::env(KEEPOUT_SIZE)

# Macros by master and hierarchy
set history {}
set metric {}
set detector {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  switch -glob -- "[$master getName] $name" {
    "sky130_sram_2kbyte_1rw1r_32x512_8 *history*" { lappend history $inst }
    "sky130_sram_2kbyte_1rw1r_32x512_8 *pm_engine*" { lappend metric $inst }
    "sky130_sram_1kbyte_1rw1r_32x256_8 *detector*" { lappend detector $inst }
    default { utl::error FLW 1 "No place planned for macro $name ([$master getName])." }
  }
}
if {[llength $history] != 8 || [llength $metric] != 4 || [llength $detector] != 1} {
  utl::error FLW 2 "Expected 8 history, 4 metric and 1 detector SRAMs, found\
    [llength $history], [llength $metric] and [llength $detector]."
}

proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set history [by_name $history]
set metric [by_name $metric]

set wide [[lindex $history 0] getMaster]
set wide_width [um [$wide getWidth]]
set wide_height [um [$wide getHeight]]
set small [[lindex $detector 0] getMaster]
set small_width [um [$small getWidth]]
set small_height [um [$small getHeight]]
set row_span [expr {3 * $wide_width + 2 * $gap}]

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 3 [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc place_row {insts x_right y orient gap} {
  set width [um [[[lindex $insts 0] getMaster] getWidth]]
  set x [expr {$x_right - [llength $insts] * ($width + $gap) + $gap}]
  foreach inst $insts {
    place_sram $inst $x $y $orient
    set x [expr {$x + $width + $gap}]
  }
}

# North row, flush with the core's north and east edges
set north_top [top_on_grid $core_ury -1]
set north_bottom [expr {$north_top - $wide_height}]
place_row [lrange $history 0 2] $core_urx $north_bottom R0 $gap

# South row, port 1 to the south, west of the keep-out. It is shifted west by half a macro
# pitch from the rows above, which keeps its gaps on the supply stripes of those rows.
set south_bottom [expr {[top_on_grid [expr {$core_lly + $wide_height}] 1] - $wide_height}]
set south_top [expr {$south_bottom + $wide_height}]
set south_right [expr {$core_urx - ($wide_width + $gap) / 2.0}]
if {$south_right + $channel > $die_urx - $keepout} {
  utl::error FLW 6 "South row reaches into the keep-out channel."
}
place_row [lrange $metric 0 2] $south_right $south_bottom MX $gap

# Middle pair, back to back
# The channel between them is widened from 15 um so that both top edges stay on the 6.9 um grid.
set pair_channel [expr {6.9 * ceil(($wide_height + $channel) / 6.9 - 1e-6) - $wide_height}]
set pair_height [expr {2 * $wide_height + $pair_channel}]
set strip [expr {($north_bottom - $south_top - $pair_height) / 2.0}]
set lower_top [top_on_grid [expr {$south_top + $strip + $wide_height}] -1]
set lower_bottom [expr {$lower_top - $wide_height}]
set upper_bottom [expr {$lower_top + $pair_channel}]
set upper_top [expr {$upper_bottom + $wide_height}]
place_row [list [lindex $history 6] [lindex $history 7] [lindex $metric 3]] $core_urx $lower_bottom R0 $gap
place_row [lrange $history 3 5] $core_urx $upper_bottom MX $gap
set pair_left [expr {$core_urx - $row_span}]

# Detector SRAM in the north-west corner, mirrored so that its port 0 faces east and south
# A detector SRAM in the west block left only a 46 um gap at the north strip's west end for
# every net between the north and south halves, and global routing overflowed there.
set detector_top $north_top
set detector_bottom [expr {$detector_top - $small_height}]
set detector_left [expr {$core_llx + $channel}]
set north_left [expr {$core_urx - $row_span}]
place_sram [lindex $detector 0] $detector_left $detector_bottom MY
if {$north_left - ($detector_left + $small_width) < 2 * $gap} {
  utl::warn FLW 4 "North-west corner leaves only [expr {$north_left - $detector_left - $small_width}] um east of the detector SRAM."
}

# Blockages
proc hard_blockage {x1 y1 x2 y2} {
  return [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  return $blockage
}

# Keep-out
# It is obstructed on every routing and cut layer, so it holds no wires and no grid. The row
# blockage reaches 1 um further, because the met1 rails run a little past the ends of their rows.
set keepout_left [expr {$die_urx - $keepout}]
hard_blockage [expr {$keepout_left - 1}] 0 $die_urx [expr {$keepout + 1}]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [dbu $keepout_left] 0 [dbu $die_urx] [dbu $keepout]
  }
}

# Port-1 channels: top edge of R0 macros, bottom edge of MX macros, and every east side
# They are soft, so that global placement keeps them for routing while the tie cells of the
# port-1 pins can be legalized into them, beside their pins.
foreach inst [concat $history $metric $detector] {
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set orient [$inst getOrient]
  if {$orient in {R0 MY}} {
    soft_blockage $x1 $y2 $x2 [expr {$y2 + $channel}]
  } else {
    soft_blockage $x1 [expr {$y1 - $channel}] $x2 $y1
  }
  if {$orient eq "MY"} {
    soft_blockage [expr {$x1 - $channel}] $y1 $x1 $y2
  } else {
    soft_blockage $x2 $y1 [expr {$x2 + $channel}] $y2
  }
}

# The thin slivers of rows left between the outer rows and the core edge belong to those channels.
hard_blockage $pair_left $north_top $core_urx $core_ury
hard_blockage [expr {$south_right - $row_span}] $core_lly $south_right $south_bottom
soft_blockage $pair_left $lower_top $core_urx $upper_bottom
hard_blockage $core_llx $detector_top [expr {$detector_left + $small_width}] $core_ury

# The rest of each gap between macros stays free in global placement to avoid congestion at
# its mouths, and is filled only by legalization.
foreach {x_right y1 y2} [list \
    $core_urx $north_bottom $north_top \
    $core_urx $upper_bottom $upper_top \
    $core_urx $lower_bottom $lower_top \
    $south_right $south_bottom $south_top] {
  for {set i 1} {$i < 3} {incr i} {
    set x1 [expr {$x_right - $row_span + $i * ($wide_width + $gap) - $gap + $channel}]
    soft_blockage $x1 $y1 [expr {$x1 + $gap - $channel}] $y2
  }
}

utl::info FLW 5 [format "Strips %.1f um, pair channel %.2f um, SW corner %.1f um wide." \
  $strip $pair_channel [expr {$south_right - $row_span - $core_llx}]]
