source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_route.odb
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports
set hold_margin 10

# SIGN-OFF PARASITICS
# The repair works on the parasitics that sign-off extracted from this database, one file a corner,
# so that it sees the misses that sign-off reported.
proc read_signoff_parasitics {} {
    foreach corner $::env(FLOW_CORNERS) {
        read_spef -corner $corner $::env(FLOW_ECO_SPEF_$corner)
    }
}
read_port_budgets $func_sdc read_signoff_parasitics
write_figures $report_dir/5_eco_before.txt [dict create \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]

# REPAIR
# Only new and resized cells may move: every other cell is locked around the legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
remove_fillers
global_route -start_incremental
repair_setup
repair_hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ROUTE THE CHANGED NETS
# Nets that gained or lost pins, or reach a new or resized cell, lose their wires and are routed again.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_drc.rpt

# FILL
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set channel [open $report_dir/5_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
write_figures $report_dir/5_eco_figures.txt [dict create \
    added_cells $added resized_cells $resized rerouted_nets [dict size $changed] \
    router_violations $violations wiring_faults [check_wiring]]
if {$violations} {
    write_db $build_dir/5_eco.failed.odb
    error "$violations routing violations are left after the ECO, see $report_dir/5_eco_drc.rpt"
}
write_vt_share $report_dir/5_eco_vt.txt
save_stage $build_dir/5_eco
