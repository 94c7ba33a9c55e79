# Rows and taps

set block [ord::get_db_block]
set min_width [expr {14 * [$block getDbUnitsPerMicron]}]

cut_rows -halo_width_x 1 -halo_width_y 1 -row_min_width 14

# The tap step cuts rows only at macros, so the rows under the keep-out and the port-1
# channels are cut here. Pieces under 14 um would get no tap and are dropped.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] ||
        [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set x1 [$row_box xMin]
    set x2 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {([$box xMin] - $x1) / $site_width}]
    if {$left_sites * $site_width >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $x1 $y $orient $direction $left_sites $site_width
    }
    set right_x [expr {$x1 + (([$box xMax] - $x1 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($x2 - $right_x) / $site_width}]
    if {$right_sites * $site_width >= $min_width} {
      odb::dbRow_create $block ${name}_e $site $right_x $y $orient $direction $right_sites $site_width
    }
  }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 1 -halo_width_y 1 -row_min_width 14
