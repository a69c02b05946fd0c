set design eider_ha
set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "$root_dir/build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set func_sdc [expr {[info exists ::env(FLOW_FUNC_SDC)] ? $::env(FLOW_FUNC_SDC) : "$root_dir/constraints/$design.func.sdc"}]
set report_dir $build_dir/reports
file mkdir $report_dir

foreach script {lib/design lib/floorplan lib/checks scan/swap scan/stitch} {
    source $flow_dir/$script.tcl
}

# LIBRARIES
# The slices come in as hardened blocks, a LEF and a Liberty view per corner from the slice's
# abstract, next to the register files.
set_thread_count $::env(FLOW_THREADS)
read_platform_views

# STAGE SETTINGS
set supply_nets {VDD VSS}
set signal_layers M2-M7
set clock_layers M4-M7
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set strip_least 74.0             ;# strip height from the cut count, before the 2:1 outline
set channel 6.0                  ;# plain channel between slices
set south_channel 5.4            ;# clock, reset and scan rows under the slices
set side_margin 3.0
set place_density 0.55
set scan_max_length 1000
set hold_margin 3                ;# ps beyond the constraints' hold uncertainty
# Hold repair may use the kit's delay cells, which the platform's list of barred small cells also
# takes out. A wide input port's register needs 20 to 30 ps at the fast corner, three buffers or one
# delay cell.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# first synchronizer stages, which the chains pass straight into their second stage
set scan_first_stages {*_sync.stage*}
# The scan enable, held at 0 by case analysis, reaches the slices' pins, and the timer warns that the
# slices' views cannot show what the constant holds inside them. The views come from the slice's
# functional mode, where the enable is free, so exactly that warning is accepted.
set accepted_warnings {{*STA-3793*: u_slice?/scan_en, u_slice?/scan_en, u_slice?/scan_en, u_slice?/scan_en.}}
# Insertion delay of the slice's clock tree, which the top's tree must match (ps). The slice's
# views carry it in their clock-to-output and setup arcs; a view written before the slice's tree
# has none.
# The slice's abstract gives it at an ideal edge, with its growth per ps of slew at the clock pin.
lassign [expr {[info exists ::env(SLICE_INSERTION)] ? $::env(SLICE_INSERTION) : "0 0"}] slice_insertion slice_insertion_per_slew
if {$slice_insertion_per_slew eq ""} { set slice_insertion_per_slew 0 }
# The same at the fast corner, where the slices' trees, mostly cells, speed up more than the top's
# wire-heavy tree. Without it the slices are balanced at the slow corner alone.
lassign [expr {[info exists ::env(SLICE_INSERTION_FAST)] ? $::env(SLICE_INSERTION_FAST) : ""}] \
    slice_insertion_fast slice_insertion_fast_per_slew

# The chains by scan port number: the slices' twenty first, then the top's core chains, and its MC
# chain last.
proc top_chains {} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set count [llength [lsearch -all $names {scan_in\[*}]]
    set core {}
    for {set chain 20} {$chain < $count - 1} {incr chain} {
        lappend core $chain
    }
    dict create core $core mc [expr {$count - 1}]
}

# Scan ports of the given chains, as scan_in[N] or scan_out[N].
proc chain_ports {direction chains} {
    lmap chain $chains { string cat scan_ $direction "\[" $chain "\]" }
}

# Worst setup and hold slack of each clock and the total negative slacks, in ps, at one corner or
# the worst of those loaded.
proc timing_figures {{corner {}}} {
    set at [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set figures {}
    foreach clock {core_clk mc_clk} {
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 {*}$at] 0]
            dict set figures ${check}_wns_${clock}_ps [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
    }
    dict set figures setup_tns_ps [format %.1f [total_negative_slack {*}$at -max]]
    dict set figures hold_tns_ps [format %.1f [total_negative_slack {*}$at -min]]
    return $figures
}

# Parasitics extracted from the routed wires, written as SPEF and read back for each corner, so that
# every corner is annotated as the sign-off annotates it.
proc extracted_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
    set corners $::env(FLOW_CORNERS)
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# SLICE CLOCK BALANCE
# The slices are balanced to half the clock tree budget's window of 10 ps in the clock stage, and
# their trim cells sized again on global routes and on the extracted wires of the ECO stage.
set window 5.0
# Trim cells in both threshold flavours, whose delays interleave, so that the steps are about half
# of one flavour's.
set trim_cells {}
foreach size {x2 x3 x4 x5 x6f x8 x10 x12} {
    lappend trim_cells BUF${size}_ASAP7_75t_R BUF${size}_ASAP7_75t_L
}
# Parasitics for the balance: placement estimates in the clock stage, global routes in the route stage,
# none in the ECO stage, which reads the extracted ones.
set balance_parasitics {estimate_parasitics -placement}

proc balance_parasitics {} {
    if {[llength $::balance_parasitics]} {
        {*}$::balance_parasitics
    }
}

proc driver_of {net} {
    lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0
}

# Mean of early and late arrival at one corner.
proc pin_arrival {pin source {scene slow}} {
    balance_parasitics
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($source \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "no arrival of $source at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
        error "no slew at [get_full_name $pin] at $scene"
    }
    return $slew
}

# Corners at which the slices are balanced: the fast one too where its insertion is known and loaded.
proc balance_corners {} {
    expr {$::slice_insertion_fast ne "" && "fast" in $::env(FLOW_CORNERS) ? {slow fast} : {slow}}
}

proc register_means {} {
    balance_parasitics
    lmap corner [balance_corners] { mean_clock_arrival core_clk $corner }
}

# How late a slice's registers come against the top's registers' mean at each balance corner: the
# pin's arrival and the slice's own insertion at the pin's slew.
proc slice_late {pin means} {
    lmap corner [balance_corners] mean $means {
        if {$corner eq "slow"} {
            set insertion [list $::slice_insertion $::slice_insertion_per_slew]
        } else {
            set insertion [list $::slice_insertion_fast $::slice_insertion_fast_per_slew]
        }
        lassign $insertion sharp per_slew
        expr {[pin_arrival $pin core_clk $corner] + $sharp + $per_slew * [pin_slew $pin $corner] - $mean}
    }
}

# A slice's offset as one figure, the middle of its corners, and the greater distance from the mean.
proc middle {lates} {
    expr {([tcl::mathfunc::min {*}$lates] + [tcl::mathfunc::max {*}$lates]) / 2.0}
}

proc farthest {lates} {
    tcl::mathfunc::max {*}[lmap late $lates { expr {abs($late)} }]
}

# Each slice's offsets at the balance corners, and their middles.
proc slice_lates {} {
    set means [register_means]
    lmap name $::slice_names { slice_late [get_pins $name/core_clk] $means }
}

proc slice_lateness {} {
    lmap lates [slice_lates] { middle $lates }
}

# Sizes the cell ahead of each slice's clock driver to bring the slice nearest the registers' mean.
# A slice without delay buffers gets one to size. Where no size brings a slice within the window,
# a delay buffer ahead of that cell is taken out or put in, and the cell is sized again; not on
# extracted wires, where the new nets would have no parasitics.
proc trim_slices {{restructure 1}} {
    set block [ord::get_db_block]
    balance_parasitics
    set means [register_means]
    foreach name $::slice_names {
        set pin [get_pins $name/core_clk]
        for {set step 0} {$step < 4} {incr step} {
            set slice_driver [driver_of [[[$block findInst $name] findITerm core_clk] getNet]]
            set driver [driver_of [[$slice_driver findITerm A] getNet]]
            if {![string match ${name}_clock_delay* [$driver getName]]} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$slice_driver getName]/A] \
                    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
                set driver [driver_of [[$slice_driver findITerm A] getNet]]
            }
            set best ""
            foreach cell $::trim_cells {
                replace_cell [$driver getName] $cell
                set lates [slice_late $pin $means]
                if {$best eq "" || [farthest $lates] < [farthest [lindex $best 1]]} {
                    set best [list $cell $lates]
                }
            }
            replace_cell [$driver getName] [lindex $best 0]
            set lates [lindex $best 1]
            set ahead [driver_of [[$driver findITerm A] getNet]]
            set delayed [expr {$ahead ne "" && [string match ${name}_clock_delay* [$ahead getName]]}]

            # On extracted wires no buffer can be added or taken out, and one cell's steps of about 5 ps
            # left slices 9 ps off. There the delay buffer ahead is sized with the trim cell as a pair.
            if {!$restructure && $delayed && [farthest $lates] > $::window} {
                set pair [list [[$ahead getMaster] getName] [lindex $best 0] $lates]
                foreach ahead_cell $::trim_cells {
                    replace_cell [$ahead getName] $ahead_cell
                    foreach cell $::trim_cells {
                        replace_cell [$driver getName] $cell
                        set trial [slice_late $pin $means]
                        if {[farthest $trial] < [farthest [lindex $pair 2]]} {
                            set pair [list $ahead_cell $cell $trial]
                        }
                    }
                }
                lassign $pair ahead_cell cell lates
                replace_cell [$ahead getName] $ahead_cell
                replace_cell [$driver getName] $cell
                set best [list "$ahead_cell and $cell" $lates]
            }
            set late [middle $lates]
            if {!$restructure} {
                break
            } elseif {$late > $::window && $delayed} {
                remove_buffers [$driver getName]
            } elseif {$late < -$::window} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$driver getName]/A] \
                    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            } else {
                break
            }
        }
        puts [format "%s: registers %s ps from the registers' mean at %s, driver %s" $name \
            [join [lmap late $lates { format %.1f $late }] /] [join [balance_corners] /] [lindex $best 0]]
    }
}

