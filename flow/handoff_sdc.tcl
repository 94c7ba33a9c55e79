# Hand-off SDC of one mode and corner, with the port budgets resolved to numbers

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set source_sdc $::env(HANDOFF_SOURCE_SDC)
set corner $::env(HANDOFF_CORNER_NAME)
set ::clock_tree_built 1
source $source_sdc

set file [open $source_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Clock arrival at each reference register
# With a reference register, the timer launches an input's -max from the register's late clock
# arrival and its -min from the early one, and captures an output's -max on the early arrival
# and its -min on the late one. The written numbers take the same arrivals. An output also loses
# the credit for the clock path that its launching register shares with the reference register,
# at most the early-to-late spread, so the numbers err on the safe side there.
set arrivals {}
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} continue
    set words [set ::$name]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "$clock has no reference register: $words"
    }
    set pin [lindex $words 3]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[0-9.]+):(\[0-9.]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    dict set arrivals $name [list $clock $early $late [get_full_name $pin]]
}
if {![dict size $arrivals]} {
    error "$source_sdc has no port budget against the mean clock arrival"
}

# Port slacks as the project's constraints give them, and the arrivals taken, which the
# hand-off check compares with the written file
set record [open $::env(HANDOFF_RECORD) w]
dict for {name arrival} $arrivals {
    puts $record [join [concat clock [lrange $arrival 0 2]] \t]
}
foreach port [concat [all_inputs] [all_outputs]] {
    puts $record [join [list port [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $record

# Hand-off file
# Numbers are rounded to 1 ps towards less slack: -max up, -min down.
proc resolved {direction side delay early late} {
    if {$direction eq "input"} {
        set value [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
        set value [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    if {$side eq "max"} {
        set value [expr {ceil($value * 1000 - 1e-6) / 1000}]
    } else {
        set value [expr {floor($value * 1000 + 1e-6) / 1000}]
    }
    return [format %.3f $value]
}

set out [open $::env(HANDOFF_OUT) w]
set heading [string trimleft [lindex $lines 0] "# "]
puts $out "# $heading at $corner, port budgets resolved on the hand-off layout"
set clock_seen 0
set propagated 0
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s} $line]} continue

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> name]} {
        lassign [dict get $arrivals $name] clock early late pin
        puts $out "# $clock reaches its register nearest the mean arrival ($pin) [format %.3f $early] ns early and [format %.3f $late] ns late."
        continue
    }

    if {[regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line -> command direction name side delay rest]} {
        lassign [dict get $arrivals $name] clock early late
        puts $out "$command -clock $clock -$side [resolved $direction $side $delay $early $late] $rest"
        continue
    }

    if {[regexp {\{\*\}|at_mean_arrival|mean_clock_arrival|reference_pin} $line]} {
        error "$source_sdc: no rule to resolve '$line'"
    }

    if {$clock_seen && !$propagated && [string trim $line] eq ""} {
        puts $out "# The port budgets count from the block's own clock tree, so the clocks are propagated."
        puts $out "set_propagated_clock \[all_clocks\]"
        set propagated 1
    }
    if {[regexp {^\s*create_clock\s} $line]} {
        set clock_seen 1
    }
    puts $out $line
}
close $out
