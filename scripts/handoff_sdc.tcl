source [file dirname [info script]]/level_timing.tcl
set mode $::env(HANDOFF_MODE)

# Rising-edge registers of the clock with the early and late arrival of the clock at each, in ps
# after the clock's rising edge. Macros (the slices, seen from the top) and clock gates are no
# registers of this level's tree.
proc register_arrivals {clock} {
    with_output_to_variable text [list report_clock_properties $clock]
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+\\S+\\s*$" $text -> rise]} {
        error "no waveform of $clock in:\n$text"
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[get_property [get_lib_cells */[get_property $cell ref_name]] is_clock_gate]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        lappend arrivals [list [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}]]
    }
    if {![llength $arrivals]} { error "$clock reaches no register" }
    return $arrivals
}

# The mean of the registers' arrivals, each midway between early and late, and half the difference
# between late and early at the register nearest that mean, the one that the project's constraints
# count the budgets from (the first by name of equally near ones).
proc mean_arrival {clock} {
    set arrivals [register_arrivals $clock]
    set sum 0.0
    foreach arrival $arrivals {
        lassign $arrival pin early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set ranked [lmap arrival $arrivals {
        lassign $arrival pin early late
        list [expr {abs(($early + $late) / 2 - $mean)}] $pin [expr {($late - $early) / 2}]
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin spread
    puts [format "mean arrival of %s, %s corner, %s mode: %.3f ps at %d registers, spread %.3f ps at %s (%.3f ps off)" \
        $clock $::corner $::mode $mean [llength $arrivals] $spread $pin $off]
    list $mean $spread
}

# HAND-OFF SDC
# The project's constraints with the sign-off helper replaced by numbers. Each 'set NAME
# [at_mean_arrival CLOCK]' becomes the clock's measured mean and spread, and each port delay that
# expands NAME becomes a plain delay against the clock that counts from the reference register's
# arrival as the timer takes it: late for the latest data (input -max, output -min) and early for
# the earliest. Any other use of the helper stops the script.
set channel [open $::env(HANDOFF_CONSTRAINTS)]
set lines [split [read -nonewline $channel] "\n"]
close $channel

set references {}
set measured {}
set written {}
foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
        if {![string match */signoff/sdc.tcl [lindex $line 1]]} { error "unknown source: $line" }
        continue
    }
    if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
        dict set references $name $clock
        if {![dict size $measured]} {
            lappend written \
                "# Measured on the final layout at the $corner corner in $mode mode (ps): the mean clock arrival at the" \
                "# registers, each midway between early and late, and half the difference between late and early at" \
                "# the register nearest the mean. The budgets count from that register's clock as the timer takes it," \
                "# late for the latest data and early for the earliest."
        }
        if {![dict exists $measured $clock]} {
            dict set measured $clock [mean_arrival $clock]
            lassign [dict get $measured $clock] mean spread
            lappend written "set ${clock}_mean [format %.2f $mean]" "set ${clock}_spread [format %.2f $spread]" \
                "set ${clock}_early \[expr {\$${clock}_mean - \$${clock}_spread}\]" \
                "set ${clock}_late \[expr {\$${clock}_mean + \$${clock}_spread}\]"
        }
        continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\$\w+|[-0-9.]+) (.*)$} $line -> indent \
            direction name side value rest] && [dict exists $references $name]} {
        set clock [dict get $references $name]
        set late [expr {($direction eq "input") == ($side eq "max")}]
        set from [expr {$late ? "${clock}_late" : "${clock}_early"}]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        lappend written "${indent}set_${direction}_delay -clock $clock -$side \[expr {$value $sign \$$from}\] $rest"
        continue
    }
    foreach name [dict keys $references] {
        if {[regexp "\\\$$name\\M" $line]} { error "unread use of \$$name: $line" }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} { error "unread use of the helper: $line" }
    lappend written $line
}
if {![dict size $measured]} { error "$::env(HANDOFF_CONSTRAINTS) counts no budget from a mean arrival" }

set output $::env(HANDOFF_OUTPUT)
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $written "\n"]
close $channel
puts "hand-off SDC written: $output"
