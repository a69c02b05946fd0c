# Worst setup path of each class of a level at one corner: ports, registers, the bucket loop,
# macros and, at the top, the slice ports and the clock crossings. Reads CLASS_DB (a database or
# DEF), CLASS_SDC, CLASS_LEVEL and CLASS_REPORT; CLASS_SPEF if the layout is routed, else the
# placement's estimate. Exits 1 if a class matches no path.
set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_slow) {
    read_liberty $lib
}
set layout $::env(CLASS_DB)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
source [file dirname [info script]]/../flow/lib/checks.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS AND PARASITICS
set routed [info exists ::env(CLASS_SPEF)]
set built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc_strictly $::env(CLASS_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# CLASSES
set macros [get_cells -quiet -filter "ref_name =~ fake*"]
set registers [all_registers -edge_triggered]
set level $::env(CLASS_LEVEL)
set classes {}
if {$level eq "ha_slice"} {
    lappend classes {slice ports in} [list -from [all_inputs -no_clocks]]
    lappend classes {slice ports out} [list -to [all_outputs]]
    lappend classes {bucket loop} [list -from [get_cells u_bucket.*] -to [get_cells u_bucket.*]]
    lappend classes {registers} [list -from $registers -to $registers]
    lappend classes {macros out} [list -from $macros]
    lappend classes {macros in} [list -to $macros]
} else {
    set slices [get_cells u_slice*]
    set core_inputs [get_ports -filter "direction == input" {req_* snp_req_* snp_rsp_* wb_* rsp_*}]
    set core_outputs [get_ports -filter "direction == output" {req_* snp_req_* wb_* rsp_*}]
    set mc_inputs [get_ports -filter "direction == input" {mcreq_* mcrd_* mcwd_*}]
    set mc_outputs [get_ports -filter "direction == output" {mcreq_* mcrd_* mcwd_*}]
    lappend classes {core ports in} [list -from $core_inputs]
    lappend classes {core ports out} [list -to $core_outputs]
    lappend classes {mc ports in} [list -from $mc_inputs]
    lappend classes {mc ports out} [list -to $mc_outputs]
    lappend classes {slice ports in} [list -to $slices]
    lappend classes {slice ports out} [list -from $slices]
    lappend classes {registers} [list -from $registers -to $registers]
    lappend classes {macros out} [list -from $macros]
    lappend classes {macros in} [list -to $macros]
    lappend classes {crossings core to mc} [list -from [get_clocks core_clk] -to [get_clocks mc_clk]]
    lappend classes {crossings mc to core} [list -from [get_clocks mc_clk] -to [get_clocks core_clk]]
}

# REPORT
set channel [open $::env(CLASS_REPORT) w]
puts $channel [format "%-22s %9s %7s  %s" class slack_ps failing "startpoint -> endpoint"]
set empty 0
foreach {name filter} $classes {
    set paths [find_timing_paths -path_delay max {*}$filter -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $channel [format "%-22s %9s" $name "no path"]
        incr empty
        continue
    }
    set path [lindex $paths 0]
    set failing [llength [find_timing_paths -path_delay max {*}$filter -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    puts $channel [format "%-22s %9.1f %7d  %s -> %s" $name [get_property $path slack] $failing \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
foreach {name filter} $classes {
    report_checks -path_delay max {*}$filter -group_path_count 1 -fields {fanout} >> $::env(CLASS_REPORT).paths
}
if {$empty} {
    error "$empty classes match no path"
}
