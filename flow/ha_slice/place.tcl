source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set report_dir $build_dir/reports
file mkdir $report_dir

# FIRST PLACEMENT
# Only to give the scan flops their places for the chain order.
set density 0.62
global_placement -density $density

# SCAN CHAINS
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ins "scan_in\[$chain\]"
    lappend scan_outs "scan_out\[$chain\]"
}
set chains [scan_stitch core_clk $scan_ins $scan_outs scan_en $scan_max_length]
set file [open $report_dir/scan_chains.txt w]
foreach chain $chains scan_in $scan_ins {
    puts $file "$scan_in [llength $chain] [join $chain { }]"
}
close $file

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement

# SETUP REPAIR
# Only for a speed grade, whose setup-only cells enter here as threshold swaps on the failing ends.
if {[llength [env_patterns FLOW_SETUP_ONLY_CELLS]]} {
    estimate_parasitics -placement
    repair_setup
    detailed_placement
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/3_place_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/3_place_paths.rpt
write_figures $report_dir/3_place_timing.txt [dict create \
    wns_ps [worst_slack -max] tns_ps [total_negative_slack -max] utilization [dict get [area_figures] utilization]]
report_wns
report_tns

# CHECKS
check_constraints $report_dir/3_place_constraints.rpt
check_macro_placement $report_dir/3_place_placement.rpt
check_supplies $supply_nets $report_dir

write_vt_share $report_dir/3_place_vt.txt
save_stage $build_dir/3_place
write_def $build_dir/3_place.def
