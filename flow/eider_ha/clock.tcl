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
# core_clk feeds the strip's core registers and clock gates, mc_clk the MC side's. Without a bound the
# builder spends skew on setup, and the strip's registers spread over 80 ps; the plan's clock tree
# budget allows 35.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R -sink_clustering_size 24 \
    -sink_clustering_max_diameter 50 -max_skew 30
set ::clock_tree_built 1

# SCAN ORDER ON THE LEAVES
# The chains were stitched by location before the tree. Hops between flops of different leaves took
# thousands of hold buffers, so each chain now follows the leaves.
set leaf_hops [scan_reorder_by_leaf $report_dir/scan_chains.txt $scan_first_stages]
puts "scan chains: $leaf_hops hops between leaves"

# REGISTER FILES
# Each register-file clock pin gets a buffer of its own, placed beside a buffer of the register tree
# and fed from that buffer's input, so that the macro takes its edge with the registers around it.
# Placed at the macro, as before, the buffer put its long wire on the tree's inner net and slowed the
# whole branch: three gated groups of write-data staging came 50 ps late. Of the eight tree buffers
# nearest the pin and the two levels above each, the one whose input brings the pin nearest the
# registers' mean without coming late feeds it, and the buffer stands beside it. A pin that is still early waits behind delay buffers, and last its buffer is sized to
# bring it nearest the mean.
proc tree_buffers {source} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [$block findNet $source]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match {BUF*} [[$inst getMaster] getName]] || [string match macro_clock* [$inst getName]]} continue
            lappend found $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}

proc input_net {inst} {
    lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }] 0
}

proc driver_of {net} {
    lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0
}

# Mean of early and late arrival at the slow corner.
proc pin_arrival {pin source} {
    estimate_parasitics -placement
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp "\\($source \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "no arrival of $source at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Sizes a clock buffer to bring a lateness, measured by the given command, nearest to zero.
proc trim_driver {inst measure} {
    set best ""
    foreach cell {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
            BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R} {
        replace_cell [$inst getName] $cell
        set late [{*}$measure]
        if {$best eq "" || abs($late) < abs([lindex $best 1])} {
            set best [list $cell $late]
        }
    }
    replace_cell [$inst getName] [lindex $best 0]
    return [lindex $best 1]
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Routing moved these arrivals by up to 8 ps from their estimates on the placement, so they are
# balanced to half the clock tree budget's window of 10 ps.
set window 5.0
# A feed further away than this from the pin left a long wire whose delay the placement's estimate
# missed: one register file came 190 ps early once routed.
set macro_reach 80.0
set index 0
foreach entry $held {
    lassign $entry iterm source
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "ha_slice"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set mean [mean_clock_arrival $source slow]
    set near {}
    foreach buffer [tree_buffers $source] {
        lassign [$buffer getLocation] buffer_x buffer_y
        lappend near [list $buffer [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
    }
    set near [lsort -integer -index 1 $near]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set name macro_clock_$index
    $iterm connect [input_net [lindex $near 0 0]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -buffer_name $name -net_name $name
    set buffer [driver_of [$iterm getNet]]
    set measure [list apply {{pin source mean} { expr {[pin_arrival $pin $source] - $mean} }} $pin $source $mean]

    # the feed that leaves the pin nearest the mean without coming late
    set candidates {}
    foreach candidate [lrange $near 0 7] {
        set beside [lindex $candidate 0]
        for {set level 0} {$level < 3} {incr level} {
            if {$beside in $candidates} break
            lappend candidates $beside
            set beside [driver_of [input_net $beside]]
            if {$beside eq "" || ![string match {BUF*} [[$beside getMaster] getName]]} break
            lassign [$beside getLocation] buffer_x buffer_y
            if {abs($buffer_x - $x) + abs($buffer_y - $y) > [dbu $macro_reach]} break
        }
    }
    set best ""
    foreach beside $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [input_net $beside]
        $buffer setLocation {*}[$beside getLocation]
        set late [{*}$measure]
        set score [expr {$late <= $window ? -$late : 1000.0 + $late}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $beside $score]
        }
    }
    set beside [lindex $best 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [input_net $beside]
    $buffer setLocation {*}[$beside getLocation]
    for {set round 0} {$round < 12 && [{*}$measure] < -$window} {incr round} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins [$buffer getName]/A]] \
            -location [list [microns [lindex [$beside getLocation] 0]] [microns [lindex [$beside getLocation] 1]]] \
            -buffer_name ${name}_delay -net_name ${name}_delay
    }
    set late [trim_driver $buffer $measure]
    puts [format "%s: %.1f ps from the registers' mean" [get_full_name $pin] $late]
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
    set mean [mean_clock_arrival core_clk slow]
    lmap name $::slice_names {
        expr {[pin_arrival [get_pins $name/core_clk] core_clk] + $::slice_insertion - $mean}
    }
}

# One buffer a round before each slice that is early, or before the register tree's root when every
# slice is late, until all lie within the window.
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

# Each slice's own driver is then sized to bring it nearest the registers' mean.
set mean [mean_clock_arrival core_clk slow]
foreach name $slice_names {
    set pin [get_pins $name/core_clk]
    set driver [driver_of [[[$block findInst $name] findITerm core_clk] getNet]]
    set late [trim_driver $driver [list apply {{pin mean} { expr {[pin_arrival $pin core_clk] + $::slice_insertion - $mean} }} $pin $mean]]
    puts [format "%s: registers %.1f ps from the registers' mean" $name $late]
}
detailed_placement

# TIMING REPAIR BEHIND THE TREE
# The constraints are read again, so that the port budgets count from the tree's mean arrival.
read_sdc_strictly $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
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
