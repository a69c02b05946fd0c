set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set slices $::env(CHECK_BLOCK_INSTANCES)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design -hier $::env(CHECK_TOP)

# PARASITICS
read_spef $::env(CHECK_SPEF)
foreach instance $slices {
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# BUDGETS (ps)
set offset_budget $::env(CHECK_OFFSET_PS)
set skew_budget $::env(CHECK_SKEW_PS)
set mean_budget $::env(CHECK_MEAN_PS)
set clocks {core_clk mc_clk}

# SINKS
# Each clock pin goes into a group named by its clock, its area (the strip or a slice instance) and
# its kind: plain registers, registers behind a clock gate, register files and other RAMs.
proc area_of {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} {
            return $slice
        }
    }
    return strip
}

set gated {}
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
    foreach out [get_pins -of_objects $gate -filter "direction == output"] {
        foreach pin [get_fanout -from $out -endpoints_only] {
            dict set gated [get_full_name $pin] 1
        }
    }
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory]} continue
    set name [get_full_name $pin]
    lappend sinks [list $pin $name [expr {[dict exists $gated $name] ? "gated" : "registers"}]]
}
foreach cell [get_cells -hierarchical * -filter "is_memory == 1"] {
    set kind [expr {[string match fakeregfile_* [get_property $cell ref_name]] ? "regfiles" : "rams"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
            lappend sinks [list $pin [get_full_name $pin] $kind]
        }
    }
}

# ARRIVALS
# The arrival of a pin is taken midway between its early and late arrival of the rising edge, as the
# constraints take the mean that the port budgets count from. A pin that no clock reaches, or that
# two clocks reach, has no arrival and fails the check.
set arrivals {}
set unclocked {}
foreach sink $sinks {
    lassign $sink pin name kind
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $names] != 1 || [lindex $names 0] ni $clocks
        || ![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e5 || abs($late) > 1e5} {
        lappend unclocked "$name ($kind, clocks: [join $names {, }])"
        continue
    }
    dict lappend arrivals "[lindex $names 0] [area_of $name] $kind" [expr {($early + $late) / 2.0}]
}

# FIGURES
# Every group that the layout must have, with the registers of an area being its plain and gated
# registers together, which is the set that the constraints take their mean over.
set expected {}
foreach area [concat strip $slices] {
    lappend expected "core_clk $area registers" "core_clk $area gated" "core_clk $area regfiles"
}
foreach area $slices {
    lappend expected "core_clk $area rams"
}
lappend expected "mc_clk strip registers" "mc_clk strip gated" "mc_clk strip regfiles"

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict create count [llength $values] mean $mean earliest [lindex $sorted 0] latest [lindex $sorted end] \
        skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set figures {}
set problems {}
foreach key $expected {
    if {![dict exists $arrivals $key] || [llength [dict get $arrivals $key]] == 0} {
        lappend problems "empty group: $key"
    }
}
dict for {key values} $arrivals {
    dict set figures $key [statistics $values]
}
foreach clock $clocks {
    foreach area [concat strip $slices] {
        set values {}
        foreach kind {registers gated} {
            if {[dict exists $arrivals "$clock $area $kind"]} {
                lappend values {*}[dict get $arrivals "$clock $area $kind"]
            }
        }
        if {[llength $values]} {
            dict set figures "$clock $area all" [statistics $values]
        }
    }
}

# CHECKS
# A figure that cannot be computed fails like one outside its budget.
set lines {}
set failed 0
set checked 0
proc verdict {text value budget} {
    upvar lines lines failed failed checked checked
    incr checked
    if {$value eq ""} {
        lappend lines [format "FAIL %s: not computed, budget %s ps" $text $budget]
        incr failed
    } elseif {abs($value) <= $budget} {
        lappend lines [format "PASS %s: %+.1f ps, budget %s ps" $text $value $budget]
    } else {
        lappend lines [format "FAIL %s: %+.1f ps, budget %s ps" $text $value $budget]
        incr failed
    }
}
proc figure {key item} {
    if {[dict exists $::figures $key]} {
        return [dict get $::figures $key $item]
    }
    return ""
}
proc offset {key reference} {
    set value [figure $key mean]
    set base [figure $reference mean]
    if {$value eq "" || $base eq ""} {
        return ""
    }
    expr {$value - $base}
}

foreach clock $clocks {
    set areas [expr {$clock eq "core_clk" ? [concat strip $slices] : "strip"}]
    foreach area $areas {
        verdict "$clock $area registers skew" [figure "$clock $area all" skew] [dict get $skew_budget $clock]
        verdict "$clock $area gated registers from plain registers" \
            [offset "$clock $area gated" "$clock $area registers"] $offset_budget
        set kinds [expr {$area eq "strip" ? "regfiles" : "regfiles rams"}]
        foreach kind $kinds {
            verdict "$clock $area $kind skew" [figure "$clock $area $kind" skew] [dict get $skew_budget $clock]
            verdict "$clock $area $kind from $area registers" [offset "$clock $area $kind" "$clock $area all"] \
                $offset_budget
        }
        if {$area ne "strip"} {
            verdict "$clock $area registers from strip registers" [offset "$clock $area all" "$clock strip all"] \
                $offset_budget
        }
    }
    verdict "$clock strip registers mean insertion" [figure "$clock strip all" mean] [dict get $mean_budget $clock]
}
foreach problem $problems {
    lappend lines "FAIL $problem"
    incr failed
}
if {[llength $unclocked]} {
    lappend lines "FAIL [llength $unclocked] clock pins without a single clock arrival, first [lindex $unclocked 0]"
    incr failed
}

# REPORT
set table [list [format "%-8s %-9s %-9s %6s %8s %8s %8s %6s %8s" clock area group pins mean earliest latest skew offset]]
foreach clock $clocks {
    foreach area [concat strip $slices] {
        foreach kind {all registers gated regfiles rams} {
            set key "$clock $area $kind"
            if {![dict exists $figures $key]} continue
            set offset [offset $key "$clock strip all"]
            lappend table [format "%-8s %-9s %-9s %6d %8.1f %8.1f %8.1f %6.1f %+8.1f" $clock $area $kind \
                [figure $key count] [figure $key mean] [figure $key earliest] [figure $key latest] \
                [figure $key skew] $offset]
        }
    }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
set summary [format "CLOCK TREE %s: %s %s %s, %d of %d figures outside budget" $verdict $::env(CHECK_TOP) $mode \
    $corner $failed [expr {$checked + [llength $problems] + ([llength $unclocked] > 0)}]]
set channel [open $::env(CHECK_REPORT).txt w]
puts $channel "Clock arrival at register clock pins (ps), $mode mode, $corner corner; offset from the strip's registers"
puts $channel [join $table \n]
puts $channel ""
puts $channel [join $lines \n]
foreach pin $unclocked {
    puts $channel "no arrival: $pin"
}
puts $channel $summary
close $channel
puts [join $table \n]
puts [join $lines \n]
puts $summary
if {$failed} {
    exit 1
}
