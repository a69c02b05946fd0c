source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# FRAME OF THE EARLIER REVISION
# Outline, rows, pins, slices, register files, obstructions, the band without cells above the slices'
# pins, taps and grid come from that revision's final layout, so that every standard cell of the new
# netlist is placed and routed in its frame.
source [file dirname [info script]]/../b0/frame.tcl
lassign [read_frame $::env(FLOW_FRAME)] pins macros taps
if {$macros != 12} {
    error "the frame placed $macros of the top's 12 blocks and register files"
}

# SCAN FLOPS
scan_swap_flops [asap7_scan_twins]
read_sdc_strictly $func_sdc

check_macro_placement $report_dir/2_floorplan_placement.rpt 0
check_supplies $supply_nets $report_dir 1
save_stage $build_dir/2_floorplan
