# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set prefix sky130_fd_sc_hd__

# The scan twin of each flop keeps its drive where the library has it. The odb master swap
# refuses cells with more pins, so each flop is rebuilt under its own name.
set twins {
  dfxtp sdfxtp dfxbp sdfxbp dfrtp sdfrtp dfrbp sdfrbp dfstp sdfstp dfsbp sdfsbp
  dfbbp sdfbbp dfbbn sdfbbn dfrtn sdfrtn edfxtp sedfxtp edfxbp sedfxbp
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${prefix}(\[a-z\]+)_(\[0-9\]+)\$" $master_name -> type drive]} {
    continue
  }
  if {![dict exists $twins $type]} {
    continue
  }
  set scan_type [dict get $twins $type]
  set scan_master "NULL"
  foreach size [list $drive 2 1] {
    set scan_master [$db findMaster ${prefix}${scan_type}_$size]
    if {$scan_master ne "NULL"} {
      break
    }
  }
  if {$scan_master eq "NULL"} {
    utl::error FLW 30 "No scan flop for $master_name."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

utl::info FLW 31 "Swapped $swapped flops for scan flops."

# Exceptions that named the old flops went with them, so the constraints are read again.
read_sdc $::env(FLOW_SDC_FILE)
