# Holds a placed slice and the flow's settings to the floorplan and scan targets.
# The environment names the placed database (CHECK_DB), the floorplan's area figures (CHECK_FIGURES)
# and B0's standard-cell area at the start (CHECK_B0_CELLS). Exits 1 with the list of misses.
source [file dirname [info script]]/../flow/ha_slice/setup.tcl
set placed_db $::env(CHECK_DB)
set floorplan_figures $::env(CHECK_FIGURES)
read_db $placed_db
set block [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# TARGETS
set b0_utilization 0.54
set b0_tolerance 0.0025            ;# about one row
set placed_utilization_max 0.62     ;# room for the tree, hold buffers and B0's logic
set pin_layers {M3 M5}
set supply_pin_layers {M6}
set strap_layers {M1 M2 M5 M6}
set top_signal_layer M6
set north_groups {
    {in_req_}
    {out_snp_}
    {in_srsp_}
    {in_wb_}
    {out_rsp_}
    {out_mcreq_}
    {in_mcans_ in_mc_down}
    {out_wd_}
}
set south_pins {core_clk core_rst_n scan_en scan_in* scan_out*}
# macro master, where its pins must face: centre (the core's vertical middle), west or east
set macro_faces {
    fakeram7_64x256 centre
    fakeregfile_64x64 west
    fakeregfile_128x64 east
}

# UTILIZATION
# B0 is measured: its synthesized cells with scan flops in A0's core less the macros, which B0 shares.
proc read_figures {file} {
    set figures [dict create]
    set channel [open $file]
    foreach {name value} [read $channel] {
        dict set figures $name $value
    }
    close $channel
    return $figures
}
set figures [read_figures $floorplan_figures]
set a0 [dict get $figures utilization]
set b0_cells [dict get [read_figures $::env(CHECK_B0_CELLS)] cell_area]
set b0 [expr {$b0_cells / ([dict get $figures core_area] - [dict get $figures macro_area])}]
if {abs($b0 - $b0_utilization) > $b0_tolerance} {
    fault [format "B0 starts at %.2f%%, not within %.2f point of %.0f%%" \
        [expr {100 * $b0}] [expr {100 * $b0_tolerance}] [expr {100 * $b0_utilization}]]
}
set placed [dict get [area_figures] utilization]
if {$placed > $placed_utilization_max} {
    fault [format "placed utilization %.3f is over %.2f" $placed $placed_utilization_max]
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set halo [dbu $macro_halo]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fault "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# MACRO ORIENTATION
# The side of a macro that holds its signal pins, after placement.
proc pin_side {inst} {
    set width [[$inst getMaster] getWidth]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set west 0
    set east 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin [$mterm getBBox]
        if {([$pin xMin] + [$pin xMax] < $width) != $mirrored} { incr west } else { incr east }
    }
    expr {$west > $east ? "west" : "east"}
}
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0}]
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {[$macro getOrient] ni {R0 MY}} {
        fault "$master [$macro getName] is turned [$macro getOrient], not upright"
    }
    set want [dict get $macro_faces $master]
    if {$want eq "centre"} {
        set box [$macro getBBox]
        set want [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "east" : "west"}]
    }
    set side [pin_side $macro]
    if {$side ne $want} {
        fault "[$macro getName] has its pins on the $side side, not the $want side"
    }
}

# PINS
# Functional pins on the north edge in group order, west to east; the rest on the south edge.
set die [$block getDieArea]
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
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
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
        fault "pin $name lies on $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_north [expr {[$box yMax] == [$die yMax]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set group -1
    foreach prefixes $north_groups {
        incr group
        if {[matches_any $name [lmap prefix $prefixes { string cat $prefix * }]]} break
    }
    if {[matches_any $name $south_pins]} {
        if {!$on_south} { fault "pin $name is not on the south edge" }
    } elseif {!$on_north} {
        fault "pin $name is not on the north edge"
    } else {
        lappend north [list $x $group $name]
    }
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

# SCAN CHAINS
# Each chain is traced from its input port through buffers and scan flops to its output port.
proc driven_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
# The next scan input behind a net and its trees of buffers and inverters, as {flop instance} or
# {port name}. Repair may hang a scan input behind the inverter of a flop's output.
proc next_in_chain {net} {
    set nets [list $net]
    for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach iterm [driven_loads $net] {
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [driven_loads $net] {
                set inst [$iterm getInst]
                if {[regexp -nocase {^(ck)?(buf|inv|hb)} [[$inst getMaster] getName]]} {
                    lappend next [[output_iterm $inst] getNet]
                }
            }
        }
        set nets $next
    }
    return {}
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [next_in_chain [$bterm getNet]] kind step
    set length 0
    while {$kind eq "flop" && $length <= [llength [$block getInsts]]} {
        incr length
        lassign [next_in_chain [[output_iterm $step] getNet]] kind step
    }
    if {$kind ne "port" || $step ne "scan_out\[$chain\]"} {
        fault "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    }
    if {$length > $scan_max_length} {
        fault "chain $chain holds $length flops, over $scan_max_length"
    }
    incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { incr flops }
}
if {$chained != $flops} {
    fault "the chains hold $chained of $flops scan flops"
}
set plain [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]
if {[llength $plain]} {
    fault "[llength $plain] flops have no scan"
}

# The enable reaches every scan flop through a tree of buffers or inverter pairs.
set enable_fanout_max 64
set nets [list [[$block findBTerm scan_en] getNet]]
set enabled 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [driven_loads $net]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr enabled
            } elseif {[regexp -nocase {^(ck)?(buf|inv|hb)} [[$inst getMaster] getName]]} {
                lappend next [[output_iterm $inst] getNet]
            }
        }
    }
    set nets $next
}
if {$enabled < $flops} {
    fault "scan_en reaches $enabled of $flops scan flops through buffers"
}
if {$widest > $enable_fanout_max} {
    fault "a net of the scan_en tree has $widest loads, over $enable_fanout_max"
}

# ROUTING LAYERS
# Signals route up to the top signal layer, and the grid keeps to its strap layers.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    foreach name [split $range -] {
        if {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top_level} {
            fault "the flow routes on $name, above $top_signal_layer"
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $strap_layers} {
                fault "supply net [$net getName] has a wire on $layer"
                break
            }
        }
    }
}

# VERDICT
set report [format "start utilization A0 %.2f%%, B0 %.2f%% (measured), placed %.3f, %d scan flops on %d chains" \
    [expr {100 * $a0}] [expr {100 * $b0}] $placed $flops $scan_chains]
if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAILED: $report"
    set faults [dict keys [dict create {*}[concat {*}[lmap line $faults { list $line 1 }]]]]
    foreach line [lrange $faults 0 19] {
        puts "  $line"
    }
    if {[llength $faults] > 20} {
        puts "  and [expr {[llength $faults] - 20}] more"
    }
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $report"
