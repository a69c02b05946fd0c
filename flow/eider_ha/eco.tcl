source [file dirname [info script]]/setup.tcl

# Two rounds: the first starts from the routed database and may put in or take out a slice's delay
# buffer, whose new nets it can only estimate; the second starts from the first's database and its
# extracted wires, and sizes the slices' trim cells alone.
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set from [expr {$round == 1 ? "5_route" : "5_eco1"}]
set to [expr {$round == 1 ? "5_eco1" : "5_eco"}]
read_db $build_dir/$from.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations_left 20

# TIMING ON THE ROUTED WIRES
read_port_budgets $func_sdc [list read_corner_parasitics $build_dir/$from.spef]
set before [timing_figures]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
dict set before electrical_violations $electrical

# SLICE CLOCK BALANCE ON EXTRACTED WIRES
set balance_parasitics {}
set unbalanced 0
foreach name $slice_names lates [slice_lates] {
    dict set before ${name}_clock_late_ps [join [lmap late $lates { format %.1f $late }] /]
    if {[farthest $lates] > $window} { set unbalanced 1 }
}

# STRIP CLOCK SPREAD ON EXTRACTED WIRES
# The tree builder bounds the strip's spread at 30 ps on its estimates, and B0's extracted tree of release
# 1.1 spread 35.3 ps against the plan's 35, between two gated subtrees. Where the spread comes within
# 2 ps of the budget, the clock gate of the earliest subtree is sized down, which delays that subtree
# alone, as far as the spread falls at every balance corner.
set spread_limit 33.0
proc strip_spread {} {
    balance_parasitics
    set spread 0
    set earliest ""
    dict for {corner pins} [::clock_arrival::sinks core_clk] {
        set times [lsort -real -index 1 [lmap {pin time} $pins { list $pin $time }]]
        set spread [expr {max($spread, [lindex $times end 1] - [lindex $times 0 1])}]
        if {$earliest eq ""} {
            set earliest [lindex $times 0 0]
        }
    }
    list $spread $earliest
}
# The clock gate ahead of a register's clock pin, through the subtree's buffers.
proc clock_gate_of {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
lassign [strip_spread] spread earliest
dict set before strip_spread_ps [format %.1f $spread]
set skewed [expr {$spread > $spread_limit}]

# Only the ends that miss are mended, to no margin. A database that misses nothing and whose slices
# are balanced passes on as it is.
set missed [expr {$electrical || [worst_slack -max] < 0 || [worst_slack -min] < 0 || $unbalanced || $skewed}]
if {!$missed} {
    write_figures $report_dir/$to.txt [dict merge [dict create changed_cells 0] $before]
    save_stage $build_dir/$to
    file copy -force $build_dir/$from.spef $build_dir/$to.spef
    exit
}

# Cells and their nets before the repair, so that the wires of every net that a new, changed,
# moved or removed cell touches can be taken out for the router.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" || [$net isSpecial] ? [continue] : [$net getName]}
        }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}
set states [cell_states]

# REPAIR
# Only new and resized cells move in the legalisation, the rest are held in place.
global_route -start_incremental
if {$unbalanced} {
    trim_slices [expr {$round == 1}]
}
if {$skewed} {
    set gate [clock_gate_of $earliest]
    if {$gate ne ""} {
        set best [list [[$gate getMaster] getName] $spread]
        foreach size {8DC 6p67DC 5 4 3 2} {
            foreach vt {L R} {
                set cell ICGx${size}_ASAP7_75t_$vt
                if {[[ord::get_db] findMaster $cell] eq "NULL"} continue
                replace_cell [$gate getName] $cell
                set trial [lindex [strip_spread] 0]
                puts [format "clock gate %s as %s: strip spread %.1f ps" [$gate getName] $cell $trial]
                if {$trial < [lindex $best 1] - 0.1} {
                    set best [list $cell $trial]
                }
            }
        }
        replace_cell [$gate getName] [lindex $best 0]
        puts [format "clock gate %s kept as %s: strip spread %.1f ps" [$gate getName] {*}$best]
    }
}
# Only the limits are repaired: cures against crosstalk over the slices, which no limit asks for,
# would buffer thousands of nets that the strip has no tracks for.
set_signoff_parts -noise_cures 0
repair_design
if {[worst_slack -max] < 0} {
    repair_setup -setup_margin 0 -skip_cell_moves
}
if {[worst_slack -min] < 0} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_hold -hold_margin 0 -skip_cell_moves
}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set touched {}
set changed 0
set after [cell_states]
dict for {name state} $after {
    if {![dict exists $states $name] || [lrange [dict get $states $name] 0 2] ne [lrange $state 0 2]} {
        lappend touched {*}[lindex $state 3]
        incr changed
    }
}
dict for {name state} $states {
    if {![dict exists $after $name]} {
        lappend touched {*}[lindex $state 3]
        incr changed
    }
}
set touched [lsort -unique $touched]
set rewired 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
global_route -end_incremental -congestion_report_file $report_dir/${to}_congestion.rpt

# ROUTE OF THE TOUCHED NETS
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $report_dir/${to}_drc.rpt
set channel [open $report_dir/${to}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations > $violations_left} {
    write_db $build_dir/$to.failed.odb
    error "$violations routing violations are left after the ECO, see $report_dir/${to}_drc.rpt"
}
check_macro_placement $report_dir/${to}_placement.rpt
write_vt_share $report_dir/${to}_vt.txt
save_stage $build_dir/$to

# TIMING AFTER THE ECO
read_port_budgets $func_sdc [list extracted_parasitics $build_dir/$to.spef]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set figures [dict create changed_cells $changed rewired_nets $rewired router_violations $violations]
dict for {name value} $before {
    dict set figures before_$name $value
}
write_figures $report_dir/$to.txt [dict merge $figures [timing_figures] [dict create electrical_violations $electrical]]
report_checks -path_delay min_max -group_path_count 5 -format full_clock > $report_dir/${to}_paths.rpt
