# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SRAM_VIEW_DIR)/*.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rows and met1 rails are left out, or they would cover the cells.
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met1"} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
# Spare cell groups
# A group's cells cover less than a pixel at this scale, so each group is drawn as a 40 um square
# of obstruction on the layer that MARK_SPARES names, centred on its cells.
if {[info exists ::env(MARK_SPARES)]} {
  set layer [[[ord::get_db] getTech] findLayer $::env(MARK_SPARES)]
  set half [expr {20 * [$block getDbUnitsPerMicron]}]
  array set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      lappend boxes($group) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach group [array names boxes] {
    set xs {}
    set ys {}
    foreach {x1 y1 x2 y2} $boxes($group) {
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  puts "spare groups marked: [array size boxes]"
}

# Spare cells in use
# A spare whose input left its group's tie net is drawn as a 32 um square on the layer that
# MARK_USED names, over its group's square.
if {[info exists ::env(MARK_USED)]} {
  set layer [[[ord::get_db] getTech] findLayer $::env(MARK_USED)]
  set half [expr {16 * [$block getDbUnitsPerMicron]}]
  set used 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_lo [$net getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        incr used
        break
      }
    }
  }
  puts "spare cells in use marked: $used"
}

# Cells added by a base-layer change
# Each instance whose name starts with NEW_PREFIX is drawn as a 32 um square on the layer that
# MARK_NEW names, since the cells alone cover less than a pixel.
if {[info exists ::env(MARK_NEW)]} {
  set layer [[[ord::get_db] getTech] findLayer $::env(MARK_NEW)]
  set half [expr {16 * [$block getDbUnitsPerMicron]}]
  set added 0
  foreach inst [$block getInsts] {
    if {[string match "$::env(NEW_PREFIX)*" [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      incr added
    }
  }
  if {$added == 0} {
    error "no instance named $::env(NEW_PREFIX)* to mark"
  }
  puts "added cells marked: $added"
}

set resolution 2.5
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# On a routed design the signal wires hide the cells, so only the supply grid is drawn.
set options {}
if {[info exists ::env(HIDE_SIGNALS)]} {
  set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
  if {[info exists ::env(HIDE_SUPPLY)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
  }
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
