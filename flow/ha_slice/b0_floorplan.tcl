source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# FRAME OF THE EARLIER REVISION
# Outline, rows, pins, macros, their V4 obstructions, taps and grid come from that revision's final
# layout, so that every standard cell of the new netlist is placed and routed in its frame.
source [file dirname [info script]]/../b0/frame.tcl
lassign [read_frame $::env(FLOW_FRAME)] pins macros taps
if {$macros != 4} {
    error "the frame placed $macros of the slice's 4 macros"
}

# SCAN FLOPS
scan_swap_flops [asap7_scan_twins]

file mkdir $build_dir/reports
write_figures $build_dir/reports/2_floorplan_area.txt [area_figures]
check_supplies $supply_nets $build_dir/reports 1
save_stage $build_dir/2_floorplan
