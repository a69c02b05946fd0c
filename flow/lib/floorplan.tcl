# Port names of the block that match the patterns, pattern by pattern, bits in ascending order.
proc ports_matching {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set found {}
    foreach pattern $patterns {
        set matches [lsearch -all -inline -glob $names $pattern]
        if {![llength $matches]} {
            error "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $matches]
    }
    return $found
}

# Places ports in the given order along one die edge (north, south, west or east), from begin to
# end in microns along that edge, on every second track of the layers given. An empty name leaves
# a slot free, as a gap between groups. Tracks beside supply straps and tracks over macros that
# block the layer within reach of the edge are skipped, so that each pin has a straight way in.
proc place_pins_in_order {edge ports layers begin end {reach 12}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set vertical [expr {$edge in {north south}}]
    set from [dbu $begin]
    set to [dbu $end]

    # free slots on each layer
    set slots {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set blocked [edge_blockages $edge $layer [dbu $reach]]
        set count 0
        foreach position $positions {
            if {$position < $from || $position > $to} continue
            if {[incr count] % 2} continue
            set free 1
            foreach span $blocked {
                if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend slots [list $position $name]
            }
        }
    }
    set slots [lsort -integer -index 0 $slots]

    # ports spread evenly over the slots, in order
    set needed [llength $ports]
    if {$needed > [llength $slots]} {
        error "$needed pins need more than the [llength $slots] free slots on the $edge edge"
    }
    set step [expr {$needed > 1 ? double([llength $slots] - 1) / ($needed - 1) : 0}]
    set index 0
    foreach port $ports {
        lassign [lindex $slots [expr {round($index * $step)}]] position layer
        incr index
        if {$port eq ""} continue
        switch $edge {
            north { set location [list [microns $position] [microns [$die yMax]]] }
            south { set location [list [microns $position] [microns [$die yMin]]] }
            west  { set location [list [microns [$die xMin]] [microns $position]] }
            east  { set location [list [microns [$die xMax]] [microns $position]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# Spans {low high} along an edge where pins on this layer would meet a supply strap or run into a
# macro's obstruction within reach of the edge.
proc edge_blockages {edge layer reach} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set vertical [expr {$edge in {north south}}]
    set margin [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
    set boxes {}

    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend boxes $box
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set bbox [$inst getBBox]
        set near [switch $edge {
            north { expr {[$core yMax] - [$bbox yMax] < $reach} }
            south { expr {[$bbox yMin] - [$core yMin] < $reach} }
            west  { expr {[$bbox xMin] - [$core xMin] < $reach} }
            east  { expr {[$core xMax] - [$bbox xMax] < $reach} }
        }]
        if {!$near} continue
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                lappend boxes $bbox
                break
            }
        }
    }

    set spans {}
    foreach box $boxes {
        if {$vertical} {
            lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        } else {
            lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $spans
}

# Places a macro with its lower left corner at x y (microns), in the orientation given, on the
# manufacturing grid, and fixes it.
proc place_macro_fixed {inst x y orientation} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set x [expr {round([dbu $x] / $grid) * $grid}]
    set y [expr {round([dbu $y] / $grid) * $grid}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
