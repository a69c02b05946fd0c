source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations_left 20

# GLOBAL ROUTE
# No overflow is allowed: the strip is sized for its wires, so an overflow means the strip must grow.
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
read_port_budgets $func_sdc {estimate_parasitics -global_routing}

# REPAIR ON GLOBAL ROUTES
# Timing only: the electrical repair here would also buffer every net into or over a slice against
# crosstalk, which no limit asks for and which the strip has no tracks for.
global_route -start_incremental

# SLICE CLOCK BALANCE ON GLOBAL ROUTES
set balance_parasitics {estimate_parasitics -global_routing}
trim_slices
read_port_budgets $func_sdc {estimate_parasitics -global_routing}

repair_setup -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
repair_hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_route -end_incremental

# The repaired netlist is routed again from the start, which stops on any overflow.
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 5 -format full_clock > $report_dir/5_global_route_paths.rpt
write_figures $report_dir/5_global_route_timing.txt [timing_figures]

# DETAILED ROUTE
# A route that does not close in its first rounds gets new starts for up to 25 minutes.
detailed_route -droute_time_limit 1500 -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $report_dir/5_route_drc.rpt

set channel [open $report_dir/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
write_figures $report_dir/5_route_figures.txt [dict create router_violations $violations]
# A few violations that the router cannot open are left to the ECO stage and counted by the sign-off;
# more mean that the floorplan must change.
if {$violations > $violations_left} {
    write_db $build_dir/5_route.failed.odb
    error "$violations routing violations are left, see $report_dir/5_route_drc.rpt"
}
check_macro_placement $report_dir/5_route_placement.rpt
write_vt_share $report_dir/5_route_vt.txt
save_stage $build_dir/5_route

# TIMING ON EXTRACTED WIRES
# After the database is saved, because extraction drops the router's patches.
read_port_budgets $func_sdc [list extracted_parasitics $build_dir/5_route.spef]
report_checks -path_delay min_max -group_path_count 5 -format full_clock > $report_dir/5_route_paths.rpt
foreach corner $::env(FLOW_CORNERS) {
    write_figures $report_dir/5_route_timing_$corner.txt [timing_figures $corner]
}
