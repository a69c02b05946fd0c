source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCKS BEFORE THE TREE
# The tree will bring the core clock to the slices' pins earlier than to the top's registers, by the
# slices' own insertion delay, so that the registers on both sides of the boundary see the same edge.
# Until it is built, the slice pins are taken that much early, and all other sinks at zero.
set_clock_latency [expr {-$slice_insertion}] [get_pins u_slice*/core_clk]

# WRITE-DATA BUS REGISTER
# Slices 0 and 1 share one register on their way to the write-data buffer. Held in a region west of
# the read-data buffer, it takes one of their two 256-bit buses off the cut through that buffer.
set block [ord::get_db_block]
set strip_bottom [tcl::mathfunc::max {*}[lmap inst [instances_of ha_slice] { [$inst getBBox] yMax }]]
set buffer_west [tcl::mathfunc::min {*}[lmap inst [instances_of fakeregfile_128x64] { [$inst getBBox] xMin }]]
set region [odb::dbRegion_create $block write_bus]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$buffer_west - [dbu 40.0]}] $strip_bottom [expr {$buffer_west - [dbu 10.0]}] \
    [[$block getCoreArea] yMax]
set group [odb::dbGroup_create $region write_bus]
set members 0
foreach inst [$block getInsts] {
    if {[string match {u_write_data_intake.bus_*} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "no write-data bus register found"
}

# FIRST PLACEMENT
# Only to give the scan flops their places for the chain order.
global_placement -density $place_density

# SCAN CHAINS
# The core domain's chains and the MC domain's one; the slices stitch their own.
set core_chains [dict get [top_chains] core]
set mc_chains [dict get [top_chains] mc]
set chains [concat \
    [scan_stitch core_clk [chain_ports in $core_chains] [chain_ports out $core_chains] scan_en $scan_max_length $scan_first_stages] \
    [scan_stitch mc_clk [chain_ports in $mc_chains] [chain_ports out $mc_chains] scan_en $scan_max_length $scan_first_stages]]
set file [open $report_dir/scan_chains.txt w]
foreach chain $chains port [chain_ports in [concat $core_chains $mc_chains]] {
    puts $file "$port [llength $chain] [join $chain { }]"
}
close $file

# GLOBAL PLACEMENT
# The strip is sized by its wires, not its cells, so the density target spreads the cells only
# as far as the routes need.
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_macro_placement $report_dir/3_place_placement.rpt

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {capacitance slew fanout} \
    > $report_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/3_place_ends.rpt
set file [open $report_dir/3_place.txt w]
foreach clock {core_clk mc_clk} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts $file "wns $clock $slack ps"
}
puts $file "tns [format %.1f [total_negative_slack -max]] ps"

# UTILIZATION OF THE STRIP
# The top's own cells over the strip's area less the register files; taps are counted apart.
set die [$block getDieArea]
set strip_area [expr {[microns [$die dx]] * [microns [expr {[$die yMax] - $strip_bottom}]]}]
set macro_area 0.0
set logic_area 0.0
set tap_area 0.0
set outside_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[$box yMin] >= $strip_bottom} { set macro_area [expr {$macro_area + $area}] }
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$box yMin] >= $strip_bottom} {
        set logic_area [expr {$logic_area + $area}]
    } else {
        set outside_area [expr {$outside_area + $area}]
    }
}
puts $file [format "strip %.0f um2, register files %.0f um2, cells in the strip %.0f um2, utilization %.1f %%" \
    $strip_area $macro_area $logic_area [expr {100.0 * $logic_area / ($strip_area - $macro_area)}]]
puts $file [format "cells under the strip %.0f um2, taps and end caps %.0f um2" $outside_area $tap_area]
close $file

check_constraints $report_dir/3_place_constraints.rpt $accepted_warnings
check_supplies $supply_nets $report_dir

save_stage $build_dir/3_place
write_def $build_dir/3_place.def

# GLOBAL ROUTE
# A first look at congestion only; the routes are not kept.
global_route -allow_congestion -verbose -guide_file $build_dir/3_place.guide \
    -congestion_report_file $report_dir/3_place_congestion.rpt
