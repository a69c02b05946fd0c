source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_place.odb
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the tree runs on M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREES
# The tree builder would put the register files and the slices on a macro tree of their own, clocked
# apart from the registers. Their clock pins leave the clock nets here and join again once the
# register trees stand.
set held {}
foreach {master pins} {fakeregfile_128x64 {rclk wclk} fakeregfile_64x64 {rclk wclk} ha_slice {core_clk}} {
    foreach inst [instances_of $master] {
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            lappend held [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# REGISTER TREES
# core_clk feeds the strip's core registers and clock gates, mc_clk the MC side's.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R -sink_clustering_size 24 \
    -sink_clustering_max_diameter 50
set ::clock_tree_built 1

# The nets of a tree that feed registers or clock gates, with the buffers that drive them, found by
# walking the tree's buffers from its source net.
proc clock_leaves {source} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $source]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$sinks && $driver ne ""} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

# REGISTER FILES ON THE LEAVES
# Each register-file clock pin gets a buffer of its own beside the pin, fed from the net that feeds the
# nearest leaf buffer of its clock, so that the macro takes its edge with the registers around it and
# its 25 fF pin loads no leaf.
set index 0
foreach entry $held {
    lassign $entry iterm source
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "ha_slice"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [clock_leaves $source] {
        lassign $leaf net driver
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $driver $distance]
        }
    }
    set driver [lindex $best 0]
    set feed [lindex [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }] 0]
    $iterm connect $feed
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
        -location [list [expr {[microns $x] - 2.0}] [microns $y]] -buffer_name macro_clock_$index -net_name macro_clock_$index
    incr index
}

# SLICES AGAINST THEIR INSERTION DELAY
# Each slice pin gets its own buffer beside the clock pin in the south channel, which drives the
# channel's run to the slice. The slice's registers then see the edge at the pin's arrival plus the
# slice's insertion delay, which is to meet the mean arrival at the top's core registers. Buffers
# before a slice pin make up what it lacks; where the slices come late, the register tree's root
# waits instead.
set_propagated_clock [all_clocks]
set source_net [[ord::get_db_block] findNet core_clk]
set clock_pin [[[ord::get_db_block] findBTerm core_clk] getBBox]
set clock_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set index 0
foreach entry $held {
    lassign $entry iterm source
    if {[[[$iterm getInst] getMaster] getName] ne "ha_slice"} continue
    $iterm connect $source_net
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list [get_pins [[$iterm getInst] getName]/core_clk]] \
        -location [list [expr {$clock_x + 2.0 * ($index - 1.5)}] [expr {$south_channel / 2}]] \
        -buffer_name slice_clock_$index -net_name slice_clock_$index
    incr index
}

proc slice_lateness {} {
    estimate_parasitics -placement
    set registers [mean_clock_arrival core_clk slow]
    lmap name $::slice_names {
        expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $::slice_insertion - $registers}
    }
}

# One buffer a round before each slice that is early, or before the register tree's root when every
# slice is late, until all lie within the window.
set window 10.0
set lateness [slice_lateness]
for {set round 0} {$round < 24} {incr round} {
    if {[tcl::mathfunc::min {*}$lateness] > $window} {
        set root [lmap pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] { get_full_name $pin }]
        set root [lsearch -all -inline -not -glob $root slice_clock_*]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $root] -buffer_name core_root_delay \
            -net_name core_root_delay
    } elseif {[tcl::mathfunc::min {*}$lateness] < -$window} {
        foreach name $::slice_names late $lateness {
            if {$late < -$window} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/core_clk] \
                    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            }
        }
    } else {
        break
    }
    set lateness [slice_lateness]
}
detailed_placement

# TIMING REPAIR BEHIND THE TREE
# The constraints are read again, so that the port budgets count from the tree's mean arrival.
read_sdc_strictly $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_macro_placement $report_dir/4_cts_placement.rpt

# REPORTS
estimate_parasitics -placement
set file [open $report_dir/4_cts.txt w]
foreach clock {core_clk mc_clk} {
    puts $file [format "%s mean register latency %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
}
foreach name $slice_names late [slice_lateness] {
    puts $file [format "%s pin %.1f ps, registers %.1f ps after the top's mean" $name \
        [get_property [get_pins $name/core_clk] arrival_max_rise] $late]
}
foreach side {max min} {
    foreach clock {core_clk mc_clk} {
        set path [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1] 0]
        puts $file [format "%s %s worst slack %.1f ps" $clock [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack]]
    }
}
close $file
report_clock_skew > $report_dir/4_cts_skew.rpt
report_checks -path_delay min_max -group_path_count 5 -format full_clock > $report_dir/4_cts_paths.rpt
check_constraints $report_dir/4_cts_constraints.rpt $accepted_warnings

save_stage $build_dir/4_cts
write_def $build_dir/4_cts.def
