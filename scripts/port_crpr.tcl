source [file dirname [info script]]/level_timing.tcl
set port [get_ports $::env(CRPR_PORT)]

# WORST PATHS WITH THE WHOLE CLOCK TREE
foreach delay {max min} {
    report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 3 -fields {input_pins fanout}
}

# COMMON POINT OF THE LAUNCH AND CAPTURE CLOCK PATHS
# Read off the setup report: the last clock pin that both paths pass is where the credit is taken, the
# launch path late and the capture path early there. At an output the capture path ends at the register
# that the port's budget counts from.
with_output_to_variable text {
    report_checks -to $port -path_delay max -format full_clock_expanded -digits 6 -fields input_pins
}
set section launch
set reported 0.0
set launch {}
set capture {}
foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
        set section between
        continue
    }
    if {$section eq "between" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \(\S+ edge\)} $line -> edge]} {
        set section capture
        continue
    }
    regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> reported
    if {![regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} continue
    if {$section eq "launch"} { lappend launch $pin $time }
    if {$section eq "capture"} { lappend capture $pin $time }
}
if {![llength $launch] || ![llength $capture]} { error "no clock paths to $::env(CRPR_PORT) in:\n$text" }

set common ""
foreach {pin time} $capture {
    if {[dict exists $launch $pin]} {
        set common $pin
        set late [dict get $launch $pin]
        set early [expr {$time - $edge}]
    }
}
if {$common eq ""} { error "the clock paths to $::env(CRPR_PORT) share no pin" }
set path [find_timing_paths -to $port -path_delay max]
puts [format "LAUNCH %s" [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
puts [format "REFERENCE %s" [lindex $capture end-1]]
puts [format "COMMON %s late %.3f early %.3f credit %.3f ps (%.3f ps in the report)" $common $late $early \
    [expr {$late - $early}] $reported]

# The rise-to-rise credit of a setup path is the late less the early arrival at the common pin, so the
# pin is wrong if the two differ.
if {abs($late - $early - $reported) > 0.01} { error "the credit at $common is not the one reported" }
