# Usage: tclsh compare_port_slacks.tcl LABEL PROJECT HANDOFF TOLERANCE_PS REPORT
lassign $argv label project_file handoff_file tolerance report

# SLACK FILES
# port direction setup hold setup_without_crpr hold_without_crpr, in ps or INF
proc read_slacks {file} {
    if {![file exists $file]} { error "no slacks: $file" }
    set channel [open $file]
    set slacks {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6} { error "unread line in $file: $line" }
        foreach value [lrange $line 2 end] {
            if {![string is double -strict $value] && $value ni {INF -INF}} { error "unread line in $file: $line" }
        }
        dict set slacks [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {![dict size $slacks]} { error "no ports in $file" }
    return $slacks
}
set project [read_slacks $project_file]
set handoff [read_slacks $handoff_file]

# COMPARISON
# Without the credit for clock reconvergence pessimism both constraints must give the same slack.
# With it, as the sign-off times, the project's output delays count from a register on the tree and
# earn a credit that a number cannot carry, so the hand-off may be lower there but never higher.
set faults {}
set rows {}
set largest [dict create equal 0.0 input 0.0 output 0.0]
foreach port [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
    if {![dict exists $project $port] || ![dict exists $handoff $port]} {
        lappend faults "$port: timed with one constraint file only"
        continue
    }
    set ours [dict get $project $port]
    set theirs [dict get $handoff $port]
    set direction [lindex $ours 0]
    if {$direction ne [lindex $theirs 0]} {
        lappend faults "$port: direction $direction against [lindex $theirs 0]"
        continue
    }
    set row [list $port $direction]
    foreach column {1 2 3 4} check {setup hold setup hold} credit {1 1 0 0} {
        set a [lindex $ours $column]
        set b [lindex $theirs $column]
        if {$a in {INF -INF} || $b in {INF -INF}} {
            if {$a ne $b} { lappend faults "$port: $check slack $a against $b" }
            lappend row -
            continue
        }
        set difference [expr {$b - $a}]
        lappend row [format %+.3f $difference]
        if {$credit} {
            if {$difference > $tolerance} {
                lappend faults [format "%s: %s slack %.3f, hand-off %.3f (higher, with the credit)" $port $check $a $b]
            }
            if {-$difference > [dict get $largest $direction]} { dict set largest $direction [expr {-$difference}] }
        } else {
            if {abs($difference) > $tolerance} {
                lappend faults [format "%s: %s slack %.3f, hand-off %.3f (without the credit)" $port $check $a $b]
            }
            if {abs($difference) > [dict get $largest equal]} { dict set largest equal [expr {abs($difference)}] }
        }
    }
    lappend rows $row
}

# REPORT
set channel [open $report w]
puts $channel "# hand-off less project slack (ps): port direction setup hold, with the credit, then without it"
foreach row $rows {
    puts $channel [join $row]
}
foreach fault $faults {
    puts $channel "FAULT $fault"
}
close $channel
foreach fault [lrange $faults 0 9] {
    puts "  $fault"
}
if {[llength $faults] > 10} {
    puts "  ... [expr {[llength $faults] - 10}] more in $report"
}
puts [format "HAND-OFF SDC %s: %s, %d ports, largest difference %.3f ps without the credit; with it the hand-off is lower by at most %.3f ps at inputs and %.3f ps at outputs (tolerance %.1f ps)" \
    [expr {[llength $faults] ? "FAIL" : "PASS"}] $label [llength $rows] [dict get $largest equal] \
    [dict get $largest input] [dict get $largest output] $tolerance]
exit [expr {[llength $faults] ? 1 : 0}]
