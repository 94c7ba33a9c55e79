# Nets of the release 1.2 change and the free spares, from a routed database and its SPEF

set out_dir $::env(COUNT_OUT)
foreach lib $::env(COUNT_LIBS) {
  read_liberty $lib
}
read_db $::env(COUNT_ODB)
read_spef $::env(COUNT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COUNT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  format %.1f [expr {double($value) / $::units}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {net} {
  lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm
  }
}

# Spares: tied when every input is on its group's tie net
set spare_file [open $out_dir/spares.tsv w]
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> group kind]} {
    continue
  }
  set tie [$block findNet "spare_${group}_tie_lo"]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set tied 0
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $spare_file [join [list [$inst getName] $kind $group [um $x] [um $y] $tied] \t]
  if {!$tied} {
    dict set used [$inst getName] 1
  }
}
close $spare_file

# Nets of the change: every net with a pin on a spare in use
set nets {}
dict for {name value} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}

# Net, and its pins with place, slew and capacitance
set net_file [open $out_dir/nets.tsv w]
dict for {name net} $nets {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  set pin_cap 0
  set wire_cap 0
  regexp {Pin capacitance:\s*([0-9.e+-]+)} $text -> pin_cap
  regexp {Wire capacitance:\s*([0-9.e+-]+)} $text -> wire_cap
  puts $net_file [join [list net $name $pin_cap $wire_cap] \t]
  foreach iterm [signal_iterms $net] {
    set pin [get_pins [pin_name $iterm]]
    set slew [get_property $pin slew_max]
    set cap 0
    if {[$iterm isInputSignal]} {
      set cap [get_property [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    }
    puts $net_file [join [list pin [pin_name $iterm] [[[$iterm getInst] getMaster] getName] \
      [expr {[$iterm isOutputSignal] ? "out" : "in"}] {*}[centre $iterm] $slew $cap] \t]
  }
}
close $net_file

# Released cells whose outputs all sit on nets without a load
set orphan_file [open $out_dir/orphans.tsv w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set outputs {}
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lappend outputs $iterm
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [signal_iterms $net]] > 1} {
      set loaded 1
    }
  }
  if {[llength $outputs] && !$loaded} {
    set iterm [lindex $outputs 0]
    puts $orphan_file [join [list [$inst getName] [[$inst getMaster] getName] {*}[centre $iterm] \
      [[$iterm getNet] getName]] \t]
  }
}
close $orphan_file
