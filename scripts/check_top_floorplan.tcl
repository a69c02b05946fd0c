# Holds the routed top to the floorplan targets: the slices' utilization at the start, the row of
# slices and the channels between them, the outline, the M6 straps at the slices' pin edge, pin sides
# and order, and routing layers. The environment names the LEFs (FLOW_LEFS and CHECK_BLOCK_LEF), the
# top's DEF (CHECK_DEF), the revision (CHECK_REVISION), the floorplan figures of this revision's slice
# (CHECK_BLOCK_FIGURES) and of A0's (CHECK_A0_FIGURES), and B0's standard-cell area at the start
# (CHECK_B0_CELLS, read on A0's layout). Exits 1 with the list of misses.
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
set b0_utilization 0.54
set b0_tolerance 0.0025            ;# about one row
set pin_strip 0.3                  ;# open to the top's wires at the slices' north edge
set pin_band 3.24                  ;# twelve rows without cells above the slices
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
# The slice's standard cells with scan flops in the floorplan's core less the macros. B0 is measured:
# on B0's layout from its own floorplan, on A0's layout from B0's synthesized cells in A0's core,
# which B0 shares. A0 is printed as measured.
proc read_figures {file} {
    set figures [dict create]
    set channel [open $file]
    foreach {name value} [read $channel] {
        dict set figures $name $value
    }
    close $channel
    return $figures
}
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A0"}]
set block_figures [read_figures $::env(CHECK_BLOCK_FIGURES)]
set a0 [dict get [read_figures $::env(CHECK_A0_FIGURES)] utilization]
switch -- $revision {
    A0 {
        set b0_cells [dict get [read_figures $::env(CHECK_B0_CELLS)] cell_area]
        set b0 [expr {$b0_cells / ([dict get $block_figures core_area] - [dict get $block_figures macro_area])}]
        set b0_kind "B0's cells in A0's core"
    }
    B0 - B0_1GHZ {
        set b0 [dict get $block_figures utilization]
        set b0_kind "$revision's layout"
    }
    default { error "unknown revision $revision" }
}
if {abs($b0 - $b0_utilization) > $b0_tolerance} {
    fault [format "slice B0 starts at %.2f%%, not within %.2f point of %.0f%%" \
        [expr {100 * $b0}] [expr {100 * $b0_tolerance}] [expr {100 * $b0_utilization}]]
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

# M6 STRAPS AT THE SLICES' PIN EDGE
# No M6 supply wire lies over the strip where the top's wires reach the slices' north pins, or over
# the band without cells above it.
set slice_top [expr {[llength $slices] ? [[[lindex $slices 0] getBBox] yMax] : 0}]
set keep_low [expr {$slice_top - round($pin_strip * [$block getDbUnitsPerMicron])}]
set keep_high [expr {$slice_top + round($pin_band * [$block getDbUnitsPerMicron])}]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_wires 0
set m6_clearance ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            incr m6_wires
            if {[$box yMax] > $keep_low && [$box yMin] < $keep_high} {
                fault [format "%s M6 strap at y %.3f to %.3f um lies over the slices' pin edge (%.3f to %.3f um)" \
                    [$net getName] [microns [$box yMin]] [microns [$box yMax]] [microns $keep_low] [microns $keep_high]]
                set gap 0
            } else {
                set gap [expr {max($keep_low - [$box yMax], [$box yMin] - $keep_high)}]
            }
            if {$m6_clearance eq "" || $gap < $m6_clearance} {
                set m6_clearance $gap
            }
        }
    }
}
if {!$m6_wires} {
    fault "the top has no M6 supply strap"
    set m6_clearance 0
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
set report [format "%s layout, slice start A0 %.2f%%, B0 %.2f%% (%s), channels %s um, die %.2f x %.2f um, M6 straps %.2f um clear of the pin edge, %d north pins, %d routed nets" \
    $revision [expr {100 * $a0}] [expr {100 * $b0}] $b0_kind [join $channels {, }] [microns [$die dx]] [microns [$die dy]] \
    [microns $m6_clearance] [llength $north] $wires]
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
