# Puts the design read from the netlist into the frame of an earlier revision's final layout: die,
# rows, tracks, pin shapes, macro places, obstructions and the supply grid come from the frame's DEF,
# and its taps are placed again where they stood.
proc read_frame {frame_def} {
    set block [ord::get_db_block]

    # SUPPLY NETS
    # The DEF's supply wiring is read only onto nets that exist.
    foreach {name type} {VDD POWER VSS GROUND} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType $type
    }
    read_def -floorplan_initialize $frame_def

    # TAPS
    set channel [open $frame_def]
    set text [read $channel]
    close $channel
    set taps 0
    foreach {- name master x y orient} [regexp -all -inline -- \
            {-\s+(\S+)\s+(TAPCELL\S*)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr taps
    }
    if {!$taps} {
        error "the frame $frame_def has no taps"
    }

    # SUPPLY CONNECTIONS
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    set block [ord::get_db_block]
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]]} { incr pins }
    }
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst isPlaced]} { incr macros }
    }
    puts "frame: [$block getName] in [file tail $frame_def], $pins pins, $macros macros, $taps taps"
    return [list $pins $macros $taps]
}
