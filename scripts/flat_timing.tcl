# Flat timing of a level with its hardened blocks: the level's routed netlist and SPEF, each block
# copy's own netlist and SPEF under its instance path, one mode and one corner a session.
# The environment names the files (CHECK_*) and the corner's Liberty (FLOW_LIBS_<corner>).
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design -hier $::env(CHECK_TOP)

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
}
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
}

# CONSTRAINTS
# The level's own constraints, read behind the built trees so that port budgets count from the mean
# register arrival. The blocks' SRAMs take the derate of their typical-only view, as they do in the
# blocks' own constraints.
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

# REPORTS
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $report.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set endpoints [llength [sta::endpoints]]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set line [format "FLAT TIMING %s: %s %s %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d endpoints" \
    $verdict $::env(CHECK_TOP) $mode $corner $setup $setup_tns $hold $hold_tns $endpoints]
set channel [open $report.txt w]
puts $channel $line
close $channel
puts $line
if {$verdict ne "PASS"} {
    exit 1
}
