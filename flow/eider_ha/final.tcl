source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_eco.odb
source $platform_dir/setRC.tcl
set final_dir $build_dir/final
file mkdir $final_dir

# FILL
# Plain fillers only: decap cells put in after routing can come too close to the wires. The areas
# are taken before, so that the fillers count in no figure.
write_figures $report_dir/6_final_area.txt [area_figures]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_placement.rpt
check_supplies $supply_nets $report_dir

# HAND-OFF FILES
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells [concat [tap_masters] $fill_masters] $final_dir/$design.v

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
read_port_budgets $func_sdc [list extracted_parasitics $final_dir/$design.spef]
foreach corner $::env(FLOW_CORNERS) {
    write_figures $report_dir/6_final_timing_$corner.txt [timing_figures $corner]
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/6_final_hold.rpt
report_clock_skew > $report_dir/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
check_constraints $report_dir/6_final_constraints.rpt $accepted_warnings
