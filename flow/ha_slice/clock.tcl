source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_place.odb
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports

# CLOCK TREE
# The tree is estimated on M5, where it will route, rather than on the platform's mean of all
# layers, which is nearly three times as resistive. The skew bound keeps the port registers near
# the mean arrival that the port budgets count from.
set_wire_rc -clock -layer M5
# A speed grade may build the tree of another threshold voltage (FLOW_CLOCK_VT), the same as the top's,
# so that the slices' registers keep their place against the strip's at both corners.
set clock_vt [expr {[info exists ::env(FLOW_CLOCK_VT)] && $::env(FLOW_CLOCK_VT) ne "" ? $::env(FLOW_CLOCK_VT) : "R"}]
clock_tree_synthesis \
    -buf_list [lmap size {4 6f 8 12f} { expr {"BUFx${size}_ASAP7_75t_$clock_vt"} }] \
    -root_buf BUFx12f_ASAP7_75t_$clock_vt \
    -max_skew 25

# PORT BUDGETS BEHIND THE TREE
estimate_parasitics -placement
read_port_budgets $func_sdc {estimate_parasitics -placement}

# TIMING REPAIR
# Hold is closed with 6 ps more than the constraints ask, for the blocks' flat timing at the top.
# The margin is 10 ps, because sign-off's extraction read the input ports' hold paths 4 ps worse
# than the flow's parasitics did.
set hold_margin 10
repair_setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/4_cts_hold.rpt
write_figures $report_dir/4_cts_timing.txt [dict create \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]

check_constraints $report_dir/4_cts_constraints.rpt
write_vt_share $report_dir/4_cts_vt.txt
save_stage $build_dir/4_cts
