# Lists what two revisions of a level must share: pins, macros, die and core areas, and the supply
# nets' special wires and vias with the vias' shapes. The environment names the LEFs (FLOW_LEFS),
# the DEF (CHECK_DEF) and the listing (CHECK_LISTING), one record a line, coordinates in um. The
# last line gives the number of records, so that a listing cut short is seen.
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($units)))}]
set records {}

proc um {dbu} {
    format %.*f $::digits [expr {double($dbu) / $::units}]
}

proc rect {box} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
}

# AREAS
set die [$block getDieArea]
set core [$block getCoreArea]
lappend records "area die [rect $die]" "area core [rect $core]"

# PINS
# The edge is the die edge that the pin touches. The order counts the pins of that edge from west
# to east on the north and south edges and from south to north on the east and west edges.
set edge_pins [dict create]
set pins {}
foreach bterm [$block getBTerms] {
    set index 0
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set edge inside
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        }
        set shapes [lsort [lmap shape [$bpin getBoxes] { format "%s %s" [[$shape getTechLayer] getName] [rect $shape] }]]
        set key "[$bterm getName]#$index"
        if {$edge in {north south}} {
            set position [expr {[$box xMin] + [$box xMax]}]
        } else {
            set position [expr {[$box yMin] + [$box yMax]}]
        }
        dict lappend edge_pins $edge [list $position $key]
        lappend pins [list $key $edge [join $shapes " , "]]
        incr index
    }
}
set order [dict create]
dict for {edge entries} $edge_pins {
    set rank 0
    foreach entry [lsort -integer -index 0 [lsort -index 1 $entries]] {
        dict set order [lindex $entry 1] [expr {$edge eq "inside" ? "-" : [incr rank]}]
    }
}
foreach pin $pins {
    lassign $pin key edge shapes
    lappend records "pin $key $shapes edge $edge order [dict get $order $key]"
}

# MACROS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    lappend records "macro [$inst getName] [$master getName] [um $x] [um $y] [$inst getOrient]"
}

# SUPPLY NETS
set via_types [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                lappend records "via $name [$via getName] [um $x] [um $y]"
                dict set via_types [$via getName] $via
            } else {
                lappend records "wire $name [[$sbox getTechLayer] getName] [rect $sbox] [$sbox getWireShapeType]"
            }
        }
    }
}

# VIA TYPES
# Every via of the supply nets by layer: the number of shapes, their sizes and their extent, so
# that a via type of the same name but other cuts or enclosures shows.
dict for {name via} $via_types {
    set layers [dict create]
    foreach shape [$via getBoxes] {
        dict lappend layers [[$shape getTechLayer] getName] $shape
    }
    set parts {}
    foreach layer [lsort [dict keys $layers]] {
        set shapes [dict get $layers $layer]
        set sizes [lsort -unique [lmap shape $shapes { format %sx%s [um [$shape getDX]] [um [$shape getDY]] }]]
        set extent [odb::Rect]
        $extent mergeInit
        foreach shape $shapes {
            $extent merge [$shape getBox]
        }
        lappend parts "$layer [llength $shapes] [join $sizes /] [rect $extent]"
    }
    lappend records "viatype $name [join $parts " , "]"
}

# LISTING
set channel [open $::env(CHECK_LISTING) w]
puts $channel "listing [$block getName] [file normalize $::env(CHECK_DEF)]"
foreach record $records {
    puts $channel $record
}
puts $channel "end [llength $records]"
close $channel
puts "LAYOUT LISTING: [$block getName], [llength $records] records"
