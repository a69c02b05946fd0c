source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_place.odb
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the tree runs on M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS OFF THE TREE
# The tree builder would take a slice as a sink like any register. Each slice's clock pin leaves the
# clock net here and joins again behind a driver of its own, once the register tree stands, balanced
# against the slice's insertion delay. The register files stay on the tree as sinks.
set held {}
foreach inst [instances_of ha_slice] {
    set iterm [$inst findITerm core_clk]
    lappend held [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# REGISTER TREES
# core_clk feeds the strip's core registers, clock gates and register-file ports, mc_clk the MC side's.
# Register files held off the tree and hung on it afterwards came up to 190 ps off the registers once
# routed, because the placement's estimate missed the wires to them. Without a bound the
# builder spends skew on setup, and the strip's registers spread over 80 ps; the plan's clock tree
# budget allows 35. A BUFx4 inside a gated subtree gave its leaves a 60 ps edge and left B0's write-data
# staging registers 30 ps behind the strip's earliest, so the tree uses BUFx8 and BUFx12 alone.
# A speed grade may build the register trees of another threshold voltage (FLOW_CLOCK_VT).
set clock_vt [expr {[info exists ::env(FLOW_CLOCK_VT)] && $::env(FLOW_CLOCK_VT) ne "" ? $::env(FLOW_CLOCK_VT) : "R"}]
set clock_buffers [list BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$clock_vt -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 -max_skew 30
set ::clock_tree_built 1

# SCAN ORDER ON THE LEAVES
# The chains were stitched by location before the tree. Hops between flops of different leaves took
# thousands of hold buffers, so each chain now follows the leaves.
set leaf_hops [scan_reorder_by_leaf $report_dir/scan_chains.txt $scan_first_stages]
puts "scan chains: $leaf_hops hops between leaves"

# SLICES AGAINST THEIR INSERTION DELAY
# Each slice pin gets its own buffer under it in the south channel, fed from a smaller one beside the
# clock pin that drives the channel's run and is sized last to trim the slice. Driven from beside the
# clock pin, the outer slices saw a 64 ps edge at their pins against 25 ps at the inner ones, which
# made their own trees 20 ps slower. The slice's registers then see the edge at the pin's arrival plus the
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
    $iterm connect $source_net
    set pin_box [$iterm getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list [get_pins [[$iterm getInst] getName]/core_clk]] \
        -location [list $pin_x [expr {$south_channel / 2}]] -buffer_name slice_clock_$index -net_name slice_clock_$index
    set name [[$iterm getInst] getName]
    set driver [driver_of [$iterm getNet]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$driver getName]/A] \
        -location [list [expr {$clock_x + 2.0 * ($index - 1.5)}] [expr {$south_channel / 2}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    incr index
}

# One buffer a round ahead of the driver of each slice that is early, or before the register tree's
# root when every slice is late, until all lie within the window. The driver itself stays a BUFx12:
# a weaker one gave the slice's pin a slower edge, which made the slice's own tree 20 ps slower in flat
# timing than its views tell.
set lateness [slice_lateness]
for {set round 0} {$round < 24} {incr round} {
    if {[tcl::mathfunc::min {*}$lateness] > $window} {
        set root [lmap pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] { get_full_name $pin }]
        set root [lsearch -all -inline -not -glob $root slice_clock_*]
        # The slices' delay buffers hang on the same net and must not wait with the registers.
        set root [lsearch -all -inline -not -glob $root *_clock_delay*]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $root] -buffer_name core_root_delay \
            -net_name core_root_delay
    } elseif {[tcl::mathfunc::min {*}$lateness] < -$window} {
        foreach name $::slice_names late $lateness {
            if {$late < -$window} {
                set driver [driver_of [[[[ord::get_db_block] findInst $name] findITerm core_clk] getNet]]
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$driver getName]/A] \
                    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            }
        }
    } else {
        break
    }
    set lateness [slice_lateness]
}

trim_slices
detailed_placement

# TIMING REPAIR BEHIND THE TREE
# The constraints are read again, so that the port budgets count from the tree's mean arrival.
read_sdc_strictly $func_sdc
estimate_parasitics -placement
repair_setup -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
repair_hold -hold_margin $hold_margin -max_buffer_percent 30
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

write_vt_share $report_dir/4_cts_vt.txt
save_stage $build_dir/4_cts
write_def $build_dir/4_cts.def
