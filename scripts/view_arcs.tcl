# The arcs of a level's Liberty view as a timer reads them: the view alone, linked under a wrapper
# with the level's clocks and cell derates, one corner a session. Writes one line for each arc of the
# ports under test to CHECK_VIEW_ARCS, which check_view_timing.tcl holds to flat timing.
set clock_slew 40.0
set data_slew 40.0
set load 5.76

# LIBERTY VIEW
set channel [open $::env(CHECK_LIBERTY)]
set liberty [read $channel]
close $channel

# Text of the group that opens at index start, braces included.
proc group_at {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set at $open} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $open $at] } }
        }
    }
    error "group at $start does not close"
}

# Text of the first group of the given kind and name, such as cell ("eider_ha").
proc named_group {text kind name} {
    set pattern [format {\m%s\s*\(\s*"?%s"?\s*\)} $kind [regsub -all {[][\\.]} $name {\\&}]]
    if {![regexp -indices $pattern $text at]} { error "no $kind $name in the view" }
    group_at $text [lindex $at 0]
}

proc attribute {group name} {
    set pattern [format {[\s;\{]%s : "?([^";]+)"?;} $name]
    if {![regexp $pattern $group -> value]} { error "no $name in group" }
    return $value
}

set cell $::env(CHECK_CELL)
set cell_text [named_group $liberty cell $cell]

# WRAPPER
# Every port of the cell, buses whole, wired to a port of the same name.
set declarations {}
set connections {}
foreach {match name} [regexp -all -inline {\mbus\s*\(\s*"?(\w+)"?\s*\)} $cell_text] {
    set group [named_group $cell_text bus $name]
    set type_text [named_group $liberty type [attribute $group bus_type]]
    set range "\[[attribute $type_text bit_from]:[attribute $type_text bit_to]\]"
    lappend declarations "[attribute $group direction] $range $name;"
    lappend connections ".$name\($name\)"
}
foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)} $cell_text] {
    set group [named_group $cell_text pin $name]
    lappend declarations "[attribute $group direction] $name;"
    lappend connections ".$name\($name\)"
}
set names [lmap connection $connections { regexp -inline {\w+} [string range $connection 1 end] }]
set wrapper $::env(CHECK_VIEW_ARCS).v
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join $names {, }]);"
foreach declaration $declarations { puts $channel "  $declaration" }
puts $channel "  $cell view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(CHECK_LIBERTY)
read_verilog $wrapper
link_design view_wrapper

# CONSTRAINTS
# The level's clocks and cell derates, a plain budget of 0 on the ports under test and no
# uncertainty, as in the flat comparison.
set channel [open $::env(CHECK_SDC)]
set constraints [read $channel]
close $channel
set clocks {}
set numbers {}
foreach {line name value} [regexp -all -inline -line {^set (\w+) ([0-9.]+)\s*$} $constraints] {
    dict set numbers $name $value
}
foreach {line name period port} [regexp -all -inline -line {^create_clock -name (\w+) -period (\$?[\w.]+) \[get_ports (\w+)\]} $constraints] {
    if {[string index $period 0] eq "\$"} {
        set period [dict get $numbers [string range $period 1 end]]
    }
    create_clock -name $name -period $period [get_ports $port]
    lappend clocks $name
}
if {![llength $clocks]} { error "no clock in $::env(CHECK_SDC)" }
foreach side {early late} {
    set found [regexp -all -inline -line "^set_timing_derate -cell_delay -$side (\[0-9.\]+)\\s*$" $constraints]
    if {[llength $found] != 2} { error "no single cell derate for $side in $::env(CHECK_SDC)" }
    set_timing_derate -cell_delay -$side [lindex $found 1]
}
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports [lmap clock $clocks { get_full_name [get_property [get_clocks $clock] sources] }]]

# Clock of a port's arc of the given type in the view.
proc view_clock {port type} {
    global cell_text
    set group [named_group $cell_text pin $port]
    foreach {start} [regexp -all -indices -inline {timing\(\)} $group] {
        set arc [group_at $group [lindex $start 0]]
        if {[regexp "timing_type : $type;" $arc] && [regexp {related_pin : "?(\w+)"?;} $arc -> related]} {
            return $related
        }
    }
    error "$port has no $type arc"
}

# ARCS
set channel [open $::env(CHECK_VIEW_ARCS) w]
foreach port $::env(CHECK_OUTPUTS) {
    set clock [view_clock $port rising_edge]
    set period [get_property [get_clocks $clock] period]
    set_load $load [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] 0]
            if {$path eq ""} { error "no $side path to $port in the view" }
            set slack [get_property $path slack]
            puts $channel [list $port output $edge $side $clock [expr {$side eq "max" ? $period - $slack : $slack}]]
        }
    }
}
foreach port $::env(CHECK_INPUTS) {
    set clock [view_clock $port setup_rising]
    set period [get_property [get_clocks $clock] period]
    set_input_transition $data_slew [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
        if {$path eq ""} { error "no path from $port in the view" }
        puts $channel [list $port input $edge max $clock [expr {$period - [get_property $path slack]}]]
    }
}
close $channel
puts "view arcs: [llength $::env(CHECK_OUTPUTS)] outputs and [llength $::env(CHECK_INPUTS)] inputs written"
