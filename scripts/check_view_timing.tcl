# Holds arcs of a level's Liberty view to flat timing of the level with its blocks' netlists and
# SPEF, at one corner a session. The environment names the files (CHECK_*) as for flat_timing.tcl,
# the view's arcs as view_arcs.tcl read them (CHECK_VIEW_ARCS), the ports whose arcs are compared
# (CHECK_OUTPUTS, CHECK_INPUTS) and the tolerance in ps (CHECK_TOLERANCE_PS).
set corner $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE_PS)
set clock_slew 40.0
set data_slew 40.0
set load 5.76

# VIEW ARCS
set view_arcs {}
set channel [open $::env(CHECK_VIEW_ARCS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 6} { error "unread line in $::env(CHECK_VIEW_ARCS): $line" }
    lassign $line port kind edge side clock value
    dict set view_arcs $port $kind $edge $side [list $clock $value]
}
close $channel

proc view_arc {port kind edge side} {
    global view_arcs
    if {![dict exists $view_arcs $port $kind $edge $side]} { error "no $kind $edge $side arc of $port in the view" }
    dict get $view_arcs $port $kind $edge $side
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
    set clock [lindex [view_arc $port output rise max] 0]
    set period [get_property [get_clocks $clock] period]
    set_load $load [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
            if {![llength $paths]} { error "no $side path to $port" }
            set slack [get_property [lindex $paths 0] slack]
            set flat [expr {$side eq "max" ? $period - $slack : $slack}]
            with_output_to_variable text { report_checks -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side -fields {slew capacitance} }
            puts $channel $text
            set view [lindex [view_arc $port output $edge $side] 1]
            lappend rows [list "$clock -> $port" "clock-to-output $side $edge" $view $flat [through_sram $text]]
        }
    }
}

foreach port $::env(CHECK_INPUTS) {
    set clock [lindex [view_arc $port input rise max] 0]
    set period [get_property [get_clocks $clock] period]
    set_input_transition $data_slew [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
        lassign [worst_path [list -${edge}_from [get_ports $port] -path_delay max]] slack text
        puts $channel $text
        set flat [expr {$period - $slack}]
        set view [lindex [view_arc $port input $edge max] 1]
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
