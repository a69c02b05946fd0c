source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc_strictly $func_sdc
estimate_parasitics -placement
read_port_budgets $func_sdc {estimate_parasitics -placement}
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set report_dir $build_dir/reports
set hold_margin 10

# M6 KEEP-OUT AT THE PIN EDGES
# The top lands its wires on the north and south pins with a via whose M6 pad lies just inside the
# slice's edge. The slice therefore keeps its own M6 wires 0.3 um clear of those two edges while it
# routes; the blockages leave the database before it is saved, so the abstract does not carry them.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set keep_out [dbu 0.3]
set edge_blockages [list \
    [odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $keep_out}]] \
    [odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$die yMax] - $keep_out}] [$die xMax] [$die yMax]]]

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
read_port_budgets $func_sdc {estimate_parasitics -global_routing}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_setup
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_figures $report_dir/5_global_route_timing.txt [dict create \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt
foreach blockage $edge_blockages {
    odb::dbObstruction_destroy $blockage
}

# FILL
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set channel [open $report_dir/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
write_figures $report_dir/5_route_figures.txt [dict create router_violations $violations wiring_faults [check_wiring]]
if {$violations} {
    write_db $build_dir/5_route.failed.odb
    error "$violations routing violations are left, see $report_dir/5_route_drc.rpt"
}
write_vt_share $report_dir/5_route_vt.txt
save_stage $build_dir/5_route
