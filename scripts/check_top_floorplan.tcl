# Holds the routed top to the floorplan targets: the slices' utilization at the start, the row of
# slices and the channels between them, the outline, pin sides and order, and routing layers.
# The environment names the LEFs (FLOW_LEFS and CHECK_BLOCK_LEF), the top's DEF (CHECK_DEF) and the
# slice's floorplan figures (CHECK_BLOCK_FIGURES). Exits 1 with the list of misses.
foreach lef [concat $::env(FLOW_LEFS) $::env(CHECK_BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# TARGETS
set b0_growth 1.08
set b0_utilization_max 0.54
set a0_utilization_range {0.46 0.52}   ;# about four points under B0
set slice_master ha_slice
set slice_count 4
set channel_max 12.0
set aspect 2.0
set top_signal_layer M7
set top_supply_layer M9
set north_groups {
    {req_}
    {snp_req_ snp_rsp_}
    {wb_}
    {rsp_}
    {mcreq_}
    {mcrd_}
    {mcwd_}
}
set south_pins {core_clk mc_clk core_rst_n mc_rst_n scan_en scan_in* scan_out*}

# PARTITION UTILIZATION AT THE START
# The slice's scan netlist in the floorplan's core less the macros. On A0's layout B0 is A0 with 8%
# more logic, as the specification sizes it; on B0's layout B0 is measured, to within a point of 54%.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A0"}]
set figures [dict create]
set channel [open $::env(CHECK_BLOCK_FIGURES)]
foreach {name value} [read $channel] {
    dict set figures $name $value
}
close $channel
set measured [dict get $figures utilization]
switch -- $revision {
    A0 {
        set a0 $measured
        set b0 [expr {$a0 * $b0_growth}]
        set b0_kind projected
        if {$b0 > $b0_utilization_max + 0.0005} {
            fault [format "slice B0 utilization %.3f is over %.2f" $b0 $b0_utilization_max]
        }
        lassign $a0_utilization_range low high
        if {$a0 < $low || $a0 > $high} {
            fault [format "slice A0 utilization %.3f lies outside %.2f to %.2f" $a0 $low $high]
        }
    }
    B0 {
        set b0 $measured
        set a0 [expr {$b0 / $b0_growth}]
        set b0_kind measured
        if {abs($b0 - $b0_utilization_max) > 0.01} {
            fault [format "slice B0 utilization %.3f is not within a point of %.2f" $b0 $b0_utilization_max]
        }
    }
    default { error "unknown revision $revision" }
}

# OUTLINE
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect) > 0.01} {
    fault [format "the die is %.2f x %.2f um, not %g:1" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# SLICES AND CHANNELS
# The slices stand in one row along the south edge, upright, with plain channels between them.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $slices] != $slice_count} {
    fault "the top holds [llength $slices] slices, not $slice_count"
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
set channels {}
set previous ""
foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fault "[$inst getName] is turned [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        fault "[$inst getName] is not fixed"
    }
    if {$previous ne ""} {
        set last [$previous getBBox]
        if {[$box yMin] != [$last yMin]} {
            fault "[$inst getName] is not in one row with [$previous getName]"
        }
        set width [microns [expr {[$box xMin] - [$last xMax]}]]
        lappend channels [format %.2f $width]
        if {$width <= 0 || $width > $channel_max} {
            fault [format "the channel between %s and %s is %.2f um, over %g um or closed" \
                [$previous getName] [$inst getName] $width $channel_max]
        }
    }
    set previous $inst
}
foreach inst $slices {
    if {[[$inst getBBox] yMin] - [$die yMin] > ([$die dy] / 4)} {
        fault "[$inst getName] does not stand along the south edge"
    }
}

# PINS
# Functional pins on the north edge in the stop's group order, west to east; clocks, resets and
# scan on the south edge; all on layers up to the top signal layer.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    fault "supply pin $name lies on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fault "port $name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin $name lies on [[$box getTechLayer] getName]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_north [expr {[$box yMax] == [$die yMax]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    if {[matches_any $name $south_pins]} {
        if {!$on_south} {
            fault "pin $name is not on the south edge"
        }
        continue
    }
    if {!$on_north} {
        fault "pin $name is not on the north edge"
        continue
    }
    set group -1
    set found 0
    foreach prefixes $north_groups {
        incr group
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                set found 1
            }
        }
        if {$found} break
    }
    if {!$found} {
        fault "pin $name belongs to no group of the north edge"
        continue
    }
    lappend north [list $x $group $name]
}
set last_group 0
set last_name ""
foreach pin [lsort -integer -index 0 $north] {
    lassign $pin x group name
    if {$group < $last_group} {
        fault "pin $name of group [expr {$group + 1}] lies east of $last_name of group [expr {$last_group + 1}]"
    }
    set last_group $group
    set last_name $name
}

# ROUTING LAYERS
# Signal and clock wires stay on the top signal layer and below, and only supply nets use the
# layers above it.
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            fault "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
if {!$wires} {
    fault "the top has no routed signal net"
}

# VERDICT
set report [format "%s layout, slice A0 %.3f, B0 %.3f (%s), channels %s um, die %.2f x %.2f um, %d north pins, %d routed nets" \
    $revision $a0 $b0 $b0_kind [join $channels {, }] [microns [$die dx]] [microns [$die dy]] [llength $north] $wires]
if {[llength $faults]} {
    puts "TOP FLOORPLAN CHECK FAILED: $report"
    set faults [dict keys [dict create {*}[concat {*}[lmap line $faults { list $line 1 }]]]]
    foreach line [lrange $faults 0 19] {
        puts "  $line"
    }
    if {[llength $faults] > 20} {
        puts "  and [expr {[llength $faults] - 20}] more"
    }
    exit 1
}
puts "TOP FLOORPLAN CHECK PASSED: $report"
