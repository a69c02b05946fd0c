# Cut count of the top's strip: at every north-south cut, the horizontal tracks left on M2, M4 and M6
# beside the macros and supply straps, at 60% use, against the signal nets that cross the cut in the
# strip. Exits 1 where the wires exceed the tracks.
#
#   CUT_LEFS="tech.lef cells.lef ..." CUT_DEF=placed.def CUT_REPORT=cut.txt openroad -exit -no_init scripts/cut_count.tcl
#
# From a placement, each net counts once where its pins in the strip span the cut. With the global
# router's guides (CUT_GUIDES), each net counts once for every horizontal layer on which a guide
# crosses the cut inside the strip.

set layers {M2 M4 M6}
set use [expr {[info exists ::env(CUT_USE)] ? $::env(CUT_USE) : 0.6}]
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 2.0}]

foreach lef $::env(CUT_LEFS) {
    read_lef $lef
}
read_def $::env(CUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# STRIP
# From the top of the slices to the north edge of the die.
set bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
}
if {!$bottom} {
    error "no slice found in $::env(CUT_DEF)"
}
set top [$die yMax]

# A box of a master, placed with its instance (the four orientations that keep the macro upright).
proc placed_box {inst box} {
    set bbox [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
    switch [$inst getOrient] {
        R0   { }
        MY   { lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi }
        MX   { lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi }
        R180 {
            lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi
            lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
        }
        default { error "[$inst getName]: orientation [$inst getOrient] is not counted" }
    }
    list [expr {[$bbox xMin] + $xlo}] [expr {[$bbox yMin] + $ylo}] [expr {[$bbox xMin] + $xhi}] [expr {[$bbox yMin] + $yhi}]
}

# BLOCKAGES ON EACH LAYER
# Macro obstructions and supply wires, as {xlo xhi ylo yhi} widened by half a pitch across the layer,
# so that a track whose centre line falls inside is lost.
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set tracks($name) [lsort -integer [lmap y [$grid getGridY] { expr {$y >= $bottom && $y <= $top ? $y : [continue]} }]]
    set half [expr {[$layer getPitchY] / 2}]
    set boxes($name) {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            lassign [placed_box $inst $obstruction] xlo ylo xhi yhi
            if {$yhi < $bottom} continue
            lappend boxes($name) [list $xlo $xhi [expr {$ylo - $half}] [expr {$yhi + $half}]]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] < $bottom} continue
                lappend boxes($name) [list [$box xMin] [$box xMax] [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
            }
        }
    }
}

# WIRES
# Spans {xlo xhi} of the signal nets in the strip.
set spans {}
if {[info exists ::env(CUT_GUIDES)]} {
    set source "guides of the global route"
    set file [open $::env(CUT_GUIDES)]
    set net ""
    set cell inf
    set runs_found {}
    while {[gets $file line] >= 0} {
        set words [split [string trim $line]]
        if {[llength $words] == 1 && $words ni {( )}} {
            set net [lindex $words 0]
            array unset guide
        } elseif {[llength $words] == 5 && [lindex $words 4] in $layers} {
            lassign $words xlo ylo xhi yhi name
            set cell [expr {min($cell, $xhi - $xlo)}]
            if {$yhi > $bottom && $ylo < $top} {
                lappend guide($name) $xlo $xhi
            }
        } elseif {$words eq ")"} {
            foreach name [array names guide] {
                # a net's guides on one layer merge into one run per connected stretch
                set runs [lsort -integer -stride 2 -index 0 $guide($name)]
                lassign [lrange $runs 0 1] low high
                foreach {xlo xhi} [lrange $runs 2 end] {
                    if {$xlo > $high} {
                        lappend runs_found [list $low $high]
                        set low $xlo
                    }
                    set high [expr {max($high, $xhi)}]
                }
                lappend runs_found [list $low $high]
            }
        }
    }
    close $file

    # a run within one gcell is a pin or a via, not a horizontal wire
    foreach run $runs_found {
        if {[lindex $run 1] - [lindex $run 0] > 1.5 * $cell} {
            lappend spans $run
        }
    }
} else {
    set source "pin spans of the placement"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set xs {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            if {[$box yMax] >= $bottom} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {[llength $xs] > 1} {
            lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }
    }
}

# CUTS
set report [open $::env(CUT_REPORT) w]
puts $report "strip from [format %.2f [expr {double($bottom) / $unit}]] to [format %.2f [expr {double($top) / $unit}]] um, wires from the $source, tracks at [expr {round($use * 100)}]% use"
puts $report [format "%8s %6s %6s %6s %7s %6s %6s" x_um M2 M4 M6 usable wires ratio]
set worst {}
set failed 0
for {set x [expr {[$die xMin] + round($step * $unit / 2)}]} {$x < [$die xMax]} {incr x [expr {round($step * $unit)}]} {
    set free {}
    set total 0
    foreach name $layers {
        set blocked {}
        foreach box $boxes($name) {
            lassign $box xlo xhi ylo yhi
            if {$x >= $xlo && $x <= $xhi} {
                lappend blocked [list $ylo $yhi]
            }
        }
        set count 0
        set intervals [lsort -integer -index 0 $blocked]
        set index 0
        foreach y $tracks($name) {
            while {$index < [llength $intervals] && [lindex $intervals $index 1] <= $y} {
                incr index
            }
            set open 1
            for {set next $index} {$next < [llength $intervals] && [lindex $intervals $next 0] < $y} {incr next} {
                if {[lindex $intervals $next 1] > $y} {
                    set open 0
                    break
                }
            }
            incr count $open
        }
        lappend free $count
        incr total $count
    }
    set usable [expr {int($use * $total)}]
    set wires 0
    foreach span $spans {
        if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
            incr wires
        }
    }
    set ratio [expr {$usable ? double($wires) / $usable : 99.0}]
    puts $report [format "%8.2f %6d %6d %6d %7d %6d %6.2f" [expr {double($x) / $unit}] {*}$free $usable $wires $ratio]
    if {$wires > $usable} {
        set failed 1
    }
    if {![llength $worst] || $ratio > [lindex $worst 3]} {
        set worst [list [expr {double($x) / $unit}] $usable $wires $ratio]
    }
}
lassign $worst x usable wires ratio
set verdict [expr {$failed ? "FAIL" : "pass"}]
set line [format "cut count %s: worst cut at x = %.2f um, %d wires on %d usable tracks (%.0f%%)" $verdict $x $wires $usable [expr {100 * $ratio}]]
puts $report $line
close $report
puts $line
if {$failed} {
    exit 1
}
