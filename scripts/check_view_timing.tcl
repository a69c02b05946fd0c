# Holds arcs of a level's Liberty view to flat timing of the level with its blocks' netlists and
# SPEF, at one corner a session. The environment names the files (CHECK_*) as for flat_timing.tcl,
# with the view (CHECK_LIBERTY), the ports whose arcs are compared (CHECK_OUTPUTS, CHECK_INPUTS)
# and the tolerance in ps (CHECK_TOLERANCE_PS).
set corner $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE_PS)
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

proc numbers {text} {
    regexp -all -inline {[-+0-9.eE]+} $text
}

# Table value at the given variables, interpolated between index points and extrapolated beyond
# them as a timer does.
proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} { return [lindex $values 0] }
    set segment 0
    while {$segment < $last - 1 && $x > [lindex $index $segment+1]} { incr segment }
    set x0 [lindex $index $segment]
    set x1 [lindex $index $segment+1]
    set y0 [lindex $values $segment]
    set y1 [lindex $values $segment+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc table_value {table variables} {
    global liberty
    lassign $table template body
    set template_at [string first "lu_table_template($template)" $liberty]
    if {$template_at < 0} { error "no template $template" }
    set shape [group_at $liberty $template_at]
    set axes {}
    foreach number {1 2} {
        if {[regexp "variable_$number : (\\w+)" $shape -> variable]} {
            set index [numbers [lindex [regexp -inline "index_$number\\(\"(\[^\"\]*)\"\\)" $body] 1]]
            if {![llength $index]} {
                set index [numbers [lindex [regexp -inline "index_$number\\(\"(\[^\"\]*)\"\\)" $shape] 1]]
            }
            lappend axes [list $variable $index]
        }
    }
    regexp {values\((.*)\)} $body -> rows
    set rows [lmap row [regexp -all -inline {"[^"]*"} $rows] { numbers $row }]
    lassign [lindex $axes 0] variable index
    if {![dict exists $variables $variable]} { error "no value for $variable" }
    if {[llength $axes] == 1} {
        return [interpolate $index [lindex $rows 0] [dict get $variables $variable]]
    }
    lassign [lindex $axes 1] column_variable column_index
    if {![dict exists $variables $column_variable]} { error "no value for $column_variable" }
    set column [lmap row $rows { interpolate $column_index $row [dict get $variables $column_variable] }]
    interpolate $index $column [dict get $variables $variable]
}

# {related clock, type, early, {table name {template body}}} of every timing group of a pin.
proc pin_arcs {pin} {
    global liberty
    set at [string first "pin(\"$pin\")" $liberty]
    if {$at < 0} { error "pin $pin is not in the view" }
    set text [group_at $liberty $at]
    set arcs {}
    foreach {start} [regexp -all -indices -inline {timing\(\)} $text] {
        set group [group_at $text [lindex $start 0]]
        regexp {related_pin : "([^"]+)"} $group -> related
        regexp {timing_type : (\w+)} $group -> type
        set tables {}
        foreach {all name template} [regexp -all -inline {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $group] {
            set body [group_at $group [string first $all $group]]
            dict set tables $name [list $template $body]
        }
        lappend arcs [list $related $type [string match "*sdf_cond*" $group] $tables]
    }
    return $arcs
}

proc view_value {pin type early table variables} {
    foreach arc [pin_arcs $pin] {
        lassign $arc related arc_type arc_early tables
        if {$arc_type eq $type && $arc_early == $early && [dict exists $tables $table]} {
            return [table_value [dict get $tables $table] $variables]
        }
    }
    error "$pin has no $type arc with $table"
}

proc view_clock {pin type} {
    foreach arc [pin_arcs $pin] {
        lassign $arc related arc_type
        if {$arc_type eq $type} {
            return $related
        }
    }
    error "$pin has no $type arc"
}

# DERATES
# A timer applies the constraints' cell derate to the view's delay arcs as to any cell's, while the
# view's setup arcs already hold the derated data and clock paths. So the clock-to-output arcs are
# compared at the view's figure times the derate of their side.
set channel [open $::env(CHECK_SDC)]
set constraints [read $channel]
close $channel
foreach side {early late} {
    set found [regexp -all -inline -line "^set_timing_derate -cell_delay -$side (\[0-9.\]+)\\s*$" $constraints]
    if {[llength $found] != 2} { error "no single cell derate for $side in $::env(CHECK_SDC)" }
    set derate($side) [lindex $found 1]
}

# FLAT DESIGN
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design -hier $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
}

# CONSTRAINTS
# The view's own constraints, with the blocks' SRAMs derated as in flat_timing.tcl. The ports under
# test then get a plain budget of 0 against their clock and no uncertainty, so that a slack reads
# as the arrival or setup margin that the view's arc must give.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $clock_slew [get_ports {core_clk mc_clk}]

# COMPARISON
set report $::env(CHECK_REPORT)
set channel [open $report.rpt w]
set rows {}

# Worst path of the given find_timing_paths options to a register, not to a port: its slack and the
# path's report, which shows whether it passes an SRAM macro.
proc worst_path {options} {
    set worst ""
    foreach path [find_timing_paths {*}$options -group_path_count 200 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string first / $endpoint] < 0} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    if {$worst eq ""} { error "no path for $options" }
    lassign $worst slack endpoint
    with_output_to_variable text { report_checks {*}$options -to [get_pins $endpoint] -fields {slew capacitance} }
    list $slack $text
}

proc through_sram {text} {
    regexp {fakeram7_\w+|fakeregfile_\w+} $text
}

foreach port $::env(CHECK_OUTPUTS) {
    set clock [view_clock $port rising_edge]
    set period [get_property [get_clocks $clock] period]
    set_load $load [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach {edge table} {rise cell_rise fall cell_fall} {
        foreach {side early} {max 0 min 1} {
            set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
            if {![llength $paths]} { error "no $side path to $port" }
            set slack [get_property [lindex $paths 0] slack]
            set flat [expr {$side eq "max" ? $period - $slack : $slack}]
            with_output_to_variable text { report_checks -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side -fields {slew capacitance} }
            puts $channel $text
            set view [view_value $port rising_edge $early $table \
                [dict create input_net_transition $clock_slew total_output_net_capacitance $load]]
            set view [expr {$view * $derate([expr {$early ? "early" : "late"}])}]
            lappend rows [list "$clock -> $port" "clock-to-output $side $edge" $view $flat [through_sram $text]]
        }
    }
}

foreach port $::env(CHECK_INPUTS) {
    set clock [view_clock $port setup_rising]
    set period [get_property [get_clocks $clock] period]
    set_input_transition $data_slew [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach {edge table} {rise rise_constraint fall fall_constraint} {
        lassign [worst_path [list -${edge}_from [get_ports $port] -path_delay max]] slack text
        puts $channel $text
        set flat [expr {$period - $slack}]
        set view [view_value $port setup_rising 0 $table \
            [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew]]
        lappend rows [list "$port -> $clock" "setup $edge" $view $flat [through_sram $text]]
    }
}
close $channel

# VERDICT
set channel [open $report.txt w]
set failed 0
foreach row $rows {
    lassign $row arc kind view flat sram
    set difference [expr {$view - $flat}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "MISMATCH"}]
    if {$verdict ne "ok"} { incr failed }
    set line [format "%-8s %-28s %-24s view %8.1f flat %8.1f difference %+6.1f %s%s" $corner $arc $kind $view $flat \
        $difference $verdict [expr {$sram ? " (SRAM, estimate)" : ""}]]
    puts $channel $line
    puts $line
}
set line [format "VIEW TIMING %s: %s %s, %d arcs, %d beyond %.1f ps" [expr {$failed ? "FAIL" : "PASS"}] \
    $::env(CHECK_TOP) $corner [llength $rows] $failed $tolerance]
puts $channel $line
close $channel
puts $line
if {$failed} {
    exit 1
}
