source [file dirname [info script]]/setup.tcl

# The routed database, or its ECO
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "5_route"}]

read_db $build_dir/$routed.odb
set report_dir $build_dir/reports
set final_dir $build_dir/final
file mkdir $final_dir

# HAND-OFF FILES
# The DEF is written before extraction, which drops the router's patches.
write_def $final_dir/$design.def
write_verilog -remove_cells [tap_masters] $final_dir/$design.v
write_gds -tech $platform_dir/KLayout/asap7.lyt \
    -cells $::env(FLOW_GDS) \
    -allow_empty {fake.*} \
    $final_dir/$design.gds

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_port_budgets $func_sdc [list read_spef $final_dir/$design.spef]
report_clock_skew > $report_dir/6_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/6_final_hold.rpt
write_figures $report_dir/6_final_timing.txt [dict create \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]

check_constraints $report_dir/6_final_constraints.rpt
check_supplies $supply_nets $report_dir
