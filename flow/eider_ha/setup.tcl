set design eider_ha
set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "$root_dir/build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set func_sdc $root_dir/constraints/$design.func.sdc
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
set slice_insertion [expr {[info exists ::env(SLICE_INSERTION)] ? $::env(SLICE_INSERTION) : 0}]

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
