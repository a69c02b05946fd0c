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

# BUS REGIONS
# Registers that carry a 256-bit bus are held in a region of the strip, so that the bus crosses
# the read-data buffer once, in one direction.
set block [ord::get_db_block]
set strip_bottom [tcl::mathfunc::max {*}[lmap inst [instances_of ha_slice] { [$inst getBBox] yMax }]]
set strip_top [[$block getCoreArea] yMax]
set buffer_macros [instances_of fakeregfile_128x64]
set buffer_west [tcl::mathfunc::min {*}[lmap inst $buffer_macros { [$inst getBBox] xMin }]]

proc hold_in_region {name xlo xhi patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $xlo $::strip_bottom $xhi $::strip_top
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[matches_any [$inst getName] $patterns]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "no register of $name matches $patterns"
    }

    # Logic whose outputs feed only the group joins it, so that the muxes in front of the held
    # registers stay in the region with them.
    set held [dict create]
    foreach inst [$group getInsts] {
        dict set held $inst 1
    }
    set frontier [$group getInsts]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[dict exists $held $cell] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
                    if {[feeds_only $cell $held]} {
                        dict set held $cell 1
                        $group addInst $cell
                        lappend next $cell
                        incr members
                    }
                }
            }
        }
        set frontier $next
    }
    return $members
}

proc feeds_only {inst held} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $held [$load getInst]]} {
                return 0
            }
        }
    }
    return 1
}

# Slices 0 and 1 share one write-data register on their way to the write-data buffer. It is held 40
# to 10 um west of the read-data buffer with the two slices' staging queues, whose outputs it selects,
# so that only the register's bus runs on east.
puts "write_bus: [hold_in_region write_bus [expr {$buffer_west - [dbu 40.0]}] [expr {$buffer_west - [dbu 10.0]}] {
    u_write_data_intake.bus_* {u_write_data_intake.g_staging\\\[[01]\\\].*}
}] cells"

# A speed grade's own placement regions.
if {[info exists ::env(FLOW_PLACE_HOOK)] && $::env(FLOW_PLACE_HOOK) ne ""} {
    source $::env(FLOW_PLACE_HOOK)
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
# Setup repair would otherwise move logic onto a port's net ahead of its buffer, as it did with the
# slice-select fold on req_addr. So each port net keeps its buffer as the only load or driver.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets [get_full_name $port]]
}
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_setup -setup_margin 0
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

write_vt_share $report_dir/3_place_vt.txt
save_stage $build_dir/3_place
write_def $build_dir/3_place.def

# GLOBAL ROUTE
# A first look at congestion only; the routes are not kept.
global_route -allow_congestion -verbose -guide_file $build_dir/3_place.guide \
    -congestion_report_file $report_dir/3_place_congestion.rpt
