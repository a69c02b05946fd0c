# Holds a level's LEF abstract to its DEF: the same pins with the same direction, use, layers and
# shapes, every shape within the die. Usage: tclsh check_pins.tcl level lef def
lassign $argv level lef_file def_file
set problems {}

proc problem {text} {
    lappend ::problems $text
}

# Rectangle in integer database units, lower left first.
proc box {x0 y0 x1 y1} {
    list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

proc inside {rect area} {
    lassign $rect x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    expr {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1}
}

# Offset (x, y) of a shape whose pin sits at the origin with the given orientation.
proc orient {x y orientation} {
    switch -- $orientation {
        N  { list $x $y }
        S  { list [expr {-$x}] [expr {-$y}] }
        W  { list [expr {-$y}] $x }
        E  { list $y [expr {-$x}] }
        FN { list [expr {-$x}] $y }
        FS { list $x [expr {-$y}] }
        FW { list $y $x }
        FE { list [expr {-$y}] [expr {-$x}] }
        default { error "orientation $orientation" }
    }
}

# LEF
set channel [open $lef_file]
set lef_text [read $channel]
close $channel
set scale 1000
set lef_pins {}
set pin ""
set section ""
foreach line [split $lef_text "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        UNITS { set section units }
        DATABASE { set scale [lindex $words 2] }
        MACRO { set macro [lindex $words 1] }
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
            set pin [lindex $words 1]
            set section pin
            dict set lef_pins $pin {direction "" use SIGNAL shapes {}}
        }
        OBS { set section obstruction }
        DIRECTION { if {$section eq "pin"} { dict set lef_pins $pin direction [lindex $words 1] } }
        USE { if {$section eq "pin"} { dict set lef_pins $pin use [lindex $words 1] } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$section eq "pin"} {
                set corners [lmap value [lrange $words end-3 end] { expr {round($value * $scale)} }]
                set shapes [dict get $lef_pins $pin shapes]
                lappend shapes [list $layer [box {*}$corners]]
                dict set lef_pins $pin shapes $shapes
            }
        }
        POLYGON {
            if {$section eq "pin"} { problem "LEF pin $pin: polygon shapes are not compared" }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
        }
    }
}
if {![info exists macro] || ![info exists size]} {
    puts "PIN CHECK FAIL $level: no macro with a size in $lef_file"
    exit 1
}
if {$macro ne $level} {
    problem "LEF macro $macro, expected $level"
}
set lef_die [list 0 0 [expr {round([lindex $size 0] * $scale)}] [expr {round([lindex $size 1] * $scale)}]]

# DEF
# Only the head and the pin section are read, which come before the components in every DEF that
# the flow writes.
set channel [open $def_file]
set def_scale ""
set die ""
set pin_text ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_scale]} continue
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [box $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^\s*PINS\s+(\d+)} $line -> def_count]} {
        while {[gets $channel line] >= 0 && ![regexp {^\s*END PINS} $line]} {
            append pin_text $line "\n"
        }
        break
    }
}
close $channel
if {$def_scale eq "" || $die eq "" || ![info exists def_count]} {
    puts "PIN CHECK FAIL $level: no units, die area or pin section in $def_file"
    exit 1
}
if {$def_scale != $scale} {
    problem "DEF units $def_scale per micron, LEF $scale"
}
lassign $die die_x die_y
set def_die [list 0 0 [expr {[lindex $die 2] - $die_x}] [expr {[lindex $die 3] - $die_y}]]
if {$def_die ne $lef_die} {
    problem "die [join $def_die] in the DEF, [join $lef_die] in the LEF"
}

# Each statement is one pin, of one or several ports, each with its shapes and its placement.
set def_pins {}
foreach statement [lrange [split $pin_text ";"] 0 end-1] {
    set tokens [regexp -all -inline {\S+} [string map {( " " ) " "} $statement]]
    if {![llength $tokens]} continue
    if {[lindex $tokens 0] ne "-"} {
        problem "DEF pin statement not understood: [string range [string trim $statement] 0 60]"
        continue
    }
    set pin [lindex $tokens 1]
    set direction ""
    set use SIGNAL
    set ports {}
    set port {shapes {} place {}}
    set index 2
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token ne "+"} {
            incr index
            continue
        }
        set keyword [lindex $tokens $index+1]
        switch -- $keyword {
            DIRECTION { set direction [lindex $tokens $index+2]; incr index 3 }
            USE { set use [lindex $tokens $index+2]; incr index 3 }
            PORT {
                if {[llength [dict get $port shapes]]} { lappend ports $port }
                set port {shapes {} place {}}
                incr index 2
            }
            LAYER {
                set layer [lindex $tokens $index+2]
                set at [expr {$index + 3}]
                while {![string is integer -strict [lindex $tokens $at]]} { incr at 2 }
                set shapes [dict get $port shapes]
                lappend shapes [list $layer {*}[lrange $tokens $at $at+3]]
                dict set port shapes $shapes
                set index [expr {$at + 4}]
            }
            FIXED - PLACED - COVER {
                dict set port place [lrange $tokens $index+2 $index+4]
                incr index 5
            }
            POLYGON - VIA {
                problem "DEF pin $pin: $keyword shapes are not compared"
                incr index 2
            }
            default { incr index 2 }
        }
    }
    if {[llength [dict get $port shapes]]} { lappend ports $port }
    set placed {}
    foreach port $ports {
        if {![llength [dict get $port place]]} {
            problem "DEF pin $pin: a port without placement"
            continue
        }
        lassign [dict get $port place] px py orientation
        foreach shape [dict get $port shapes] {
            lassign $shape layer x0 y0 x1 y1
            lassign [orient $x0 $y0 $orientation] ax ay
            lassign [orient $x1 $y1 $orientation] bx by
            lappend placed [list $layer [box [expr {$px + $ax - $die_x}] [expr {$py + $ay - $die_y}] \
                [expr {$px + $bx - $die_x}] [expr {$py + $by - $die_y}]]]
        }
    }
    dict set def_pins $pin [dict create direction $direction use $use shapes $placed]
}
if {[dict size $def_pins] != $def_count} {
    problem "DEF declares $def_count pins, [dict size $def_pins] read"
}

# COMPARISON
set shape_count 0
foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $def_pins]]] {
    if {![dict exists $def_pins $pin]} {
        problem "$pin: in the LEF only"
        continue
    }
    if {![dict exists $lef_pins $pin]} {
        problem "$pin: in the DEF only"
        continue
    }
    foreach field {direction use} {
        set in_lef [dict get $lef_pins $pin $field]
        set in_def [dict get $def_pins $pin $field]
        if {$in_lef ne $in_def} {
            problem "$pin: $field $in_lef in the LEF, $in_def in the DEF"
        }
    }
    set lef_shapes [lsort -unique [dict get $lef_pins $pin shapes]]
    set def_shapes [lsort -unique [dict get $def_pins $pin shapes]]
    if {![llength $lef_shapes]} {
        problem "$pin: no shape in the LEF"
    }
    foreach shape $lef_shapes {
        if {$shape ni $def_shapes} {
            problem "$pin: LEF shape [join [lindex $shape 1]] on [lindex $shape 0] not in the DEF"
        }
        if {![inside [lindex $shape 1] $lef_die]} {
            problem "$pin: LEF shape [join [lindex $shape 1]] on [lindex $shape 0] outside the die"
        }
    }
    foreach shape $def_shapes {
        if {$shape ni $lef_shapes} {
            problem "$pin: DEF shape [join [lindex $shape 1]] on [lindex $shape 0] not in the LEF"
        }
        if {![inside [lindex $shape 1] $def_die]} {
            problem "$pin: DEF shape [join [lindex $shape 1]] on [lindex $shape 0] outside the die"
        }
    }
    incr shape_count [llength $lef_shapes]
}

# VERDICT
foreach text [lrange $problems 0 19] {
    puts "  $text"
}
if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts [format "PIN CHECK %s %s: %d pins in the LEF, %d in the DEF, %d shapes, %d mismatches" \
    $verdict $level [dict size $lef_pins] [dict size $def_pins] $shape_count [llength $problems]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
