# Compares the layout listings of two revisions of one level and lists every difference. Pins,
# macros, areas and via types are matched by name; supply wires and vias, which have none, are
# matched as whole records. Exits 1 on any difference, or when a listing is unreadable, cut short
# or has an empty class.
lassign $argv level label_a listing_a label_b listing_b report
set classes {area pin macro wire via viatype}
set named {area pin macro viatype}
set console_lines 20
set faults {}

proc read_listing {path} {
    set records [dict create]
    foreach class $::classes {
        dict set records $class [dict create]
        set tallies($class) [dict create]
    }
    if {[catch {open $path} channel]} {
        lappend ::faults "cannot read $path"
        return $records
    }
    set count 0
    set complete 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) (\S+)(?: (.*))?$} $line -> class name value]} {
            lappend ::faults "$path: unreadable line '$line'"
            continue
        }
        if {$class eq "listing"} continue
        if {$class eq "end"} {
            set complete [expr {$name eq $count}]
            continue
        }
        if {$class ni $::classes} {
            lappend ::faults "$path: unknown record '$line'"
            continue
        }
        incr count
        if {$class in $::named} {
            if {[dict exists $records $class $name]} {
                lappend ::faults "$path: $class $name is listed twice"
            }
            dict set records $class $name $value
        } else {
            dict incr tallies($class) "$name $value"
        }
    }
    close $channel
    foreach class $::classes {
        if {$class ni $::named} {
            dict set records $class $tallies($class)
        }
    }
    if {!$complete} {
        lappend ::faults "$path is cut short"
    }
    return $records
}

proc total {entries class} {
    if {$class in $::named} {
        return [dict size $entries]
    }
    set sum 0
    foreach number [dict values $entries] {
        incr sum $number
    }
    return $sum
}

# READ BOTH
set a [read_listing $listing_a]
set b [read_listing $listing_b]
foreach class $classes {
    foreach label [list $label_a $label_b] records [list $a $b] {
        if {![dict size [dict get $records $class]]} {
            lappend faults "$label has no $class records"
        }
    }
}

# DIFFERENCES
set differences [dict create]
set counts {}
foreach class $classes {
    set entries_a [dict get $a $class]
    set entries_b [dict get $b $class]
    set lines {}
    foreach key [lsort -unique [concat [dict keys $entries_a] [dict keys $entries_b]]] {
        set in_a [dict exists $entries_a $key]
        set in_b [dict exists $entries_b $key]
        if {$class in $named} {
            if {!$in_b} {
                lappend lines "$class $key only in $label_a: [dict get $entries_a $key]"
            } elseif {!$in_a} {
                lappend lines "$class $key only in $label_b: [dict get $entries_b $key]"
            } elseif {[dict get $entries_a $key] ne [dict get $entries_b $key]} {
                lappend lines "$class $key differs"
                lappend lines "    $label_a: [dict get $entries_a $key]"
                lappend lines "    $label_b: [dict get $entries_b $key]"
            }
        } else {
            set number_a [expr {$in_a ? [dict get $entries_a $key] : 0}]
            set number_b [expr {$in_b ? [dict get $entries_b $key] : 0}]
            if {$number_a > $number_b} {
                lappend lines "$class $key only in $label_a ([expr {$number_a - $number_b}] of $number_a)"
            } elseif {$number_b > $number_a} {
                lappend lines "$class $key only in $label_b ([expr {$number_b - $number_a}] of $number_b)"
            }
        }
    }
    set found [llength [lsearch -all -not -glob $lines "    *"]]
    lappend counts [list $class [total $entries_a $class] [total $entries_b $class] $found]
    dict set differences $class $lines
}

# REPORT
# The report file holds every difference, the console the first few of each class.
set header [list "REVISION COMPARISON $level: $label_a [file normalize $listing_a]" \
    "    against $label_b [file normalize $listing_b]" \
    [format "  %-8s %9s %9s %12s" class $label_a $label_b differences]]
foreach entry $counts {
    lappend header [format "  %-8s %9d %9d %12d" {*}$entry]
}
set total_differences 0
foreach entry $counts {
    incr total_differences [lindex $entry 3]
}
set failed [expr {$total_differences > 0 || [llength $faults]}]
set verdict [format "REVISION COMPARISON %s %s: %d differences, %d faults" \
    $level [expr {$failed ? "FAILED" : "PASSED"}] $total_differences [llength $faults]]

set channel [open $report w]
puts $channel [join $header \n]
foreach fault $faults {
    puts $channel "fault: $fault"
}
foreach class $classes {
    foreach line [dict get $differences $class] {
        puts $channel $line
    }
}
puts $channel $verdict
close $channel

puts [join $header \n]
foreach fault $faults {
    puts "fault: $fault"
}
foreach class $classes {
    set lines [dict get $differences $class]
    foreach line [lrange $lines 0 [expr {$console_lines - 1}]] {
        puts $line
    }
    if {[llength $lines] > $console_lines} {
        puts "  and [expr {[llength $lines] - $console_lines}] more lines of $class in [file normalize $report]"
    }
}
puts $verdict
exit $failed
