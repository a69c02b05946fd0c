# Counts the pin slots of the slice's north edge on each layer, as the floorplan's pin placement
# finds them (every second track between 1 um from each corner, less the tracks beside supply
# straps and over macros near the edge), and the pins that stand on each layer. The pins are
# spread evenly over the slots of both layers together, so a change in the slot count moves them
# along the edge, and a pin moved by one slot changes layer.
# Environment: SLOTS_DB, the floorplan's database.
source [file dirname [info script]]/../flow/lib/design.tcl
source [file dirname [info script]]/../flow/lib/floorplan.tcl

read_db $::env(SLOTS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set from [dbu 1.0]
set to [expr {[$die xMax] - [dbu 1.0]}]
set total 0
foreach name {M3 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set blocked [edge_blockages north $layer [dbu 12]]
    set count 0
    set free 0
    foreach position [[$block findTrackGrid $layer] getGridX] {
        if {$position < $from || $position > $to} continue
        if {[incr count] % 2} continue
        set open 1
        foreach span $blocked {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} { set open 0; break }
        }
        incr free $open
    }
    set pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq $name} { incr pins }
            }
        }
    }
    puts [format "EDGE SLOTS %s: %d free slots, %d north pins" $name $free $pins]
    incr total $free
}
if {$total == 0} {
    error "no free slot found on the north edge"
}
puts "EDGE SLOTS total: $total"
