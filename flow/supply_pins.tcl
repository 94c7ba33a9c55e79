# Supply pins and row check

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Feed points
# The chip grid joins at the ends of the met5 straps on the west and east die edges, so the
# supply pins are drawn there and nowhere else. Straps cut by the keep-out end on the west.
set pin_length [expr {int(5.0 * $units)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set feeds 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
        continue
      }
      foreach edge [list [$die xMin] [$die xMax]] {
        if {[$sbox xMin] == $edge || [$sbox xMax] == $edge} {
          set x1 [expr {$edge == [$die xMin] ? $edge : $edge - $pin_length}]
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$sbox getTechLayer] $x1 [$sbox yMin] [expr {$x1 + $pin_length}] [$sbox yMax]
          $bpin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  utl::info FLW 20 "$net_name has $feeds feed points on the west and east edges."
}

# Every row must be crossed by a met4 stripe of each supply.
set unfed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach net_name {VDD VSS} {
    set fed 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} {
          continue
        }
        if {[$sbox xMin] >= [$row_box xMin] && [$sbox xMax] <= [$row_box xMax] &&
            [$sbox yMin] < [$row_box yMax] && [$sbox yMax] > [$row_box yMin]} {
          set fed 1
          break
        }
      }
      if {$fed} {
        break
      }
    }
    if {!$fed} {
      incr unfed
      utl::warn FLW 21 "Row [$row getName] has no met4 stripe of $net_name."
    }
  }
}
if {$unfed > 0} {
  utl::error FLW 22 "$unfed row and supply pairs are not fed by the grid."
}
