# Sorts a level's hold cells by the endpoint that each chain of them serves and by where its data
# comes from. Reads the database named by CHECK_DB; hold cells are the cells named hold*.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }

# The first pins past a chain of hold cells, from the net that a hold cell drives.
proc endpoints {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[endpoints [$out getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The driver ahead of a chain of hold cells: an instance pin, or a port name.
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [source_of [$in getNet]] }
            }
        }
        return $iterm
    }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}

# A port's data passes through its port buffer and any repair buffers and inverters before the
# registers.
proc from_port {net} {
    for {set step 0} {$step < 8} {incr step} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
        foreach in [$driver getITerms] {
            if {[$in isInputSignal]} { set net [$in getNet] }
        }
    }
    return 0
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set sink [lindex [endpoints $output] 0]
    set source [source_of $input]
    if {$sink eq ""} {
        set class "no endpoint"
    } else {
        set master [[$sink getInst] getMaster]
        set pin [[$sink getMTerm] getName]
        if {[$master isBlock] && [$master getName] eq "ha_slice"} {
            set class "slice input pins"
        } elseif {[$master isBlock]} {
            set class "register-file pins"
        } elseif {$pin eq "SI"} {
            set class "scan hops"
        } elseif {[string match *sync* [[$sink getInst] getName]]} {
            set class "reset synchronizers"
        } elseif {$source ne "" && [catch {$source getInst} driver]} {
            set class "port registers"
        } elseif {$source ne "" && [[$driver getMaster] getName] eq "ha_slice"} {
            set class "registers fed by slice outputs"
        } elseif {[from_port $input]} {
            set class "port registers"
        } else {
            set class "other registers"
        }
    }
    dict incr counts $class
}

puts "HOLD CELLS [$block getName]"
foreach class {"scan hops" "port registers" "registers fed by slice outputs" "slice input pins" \
        "register-file pins" "reset synchronizers" "other registers" "no endpoint"} {
    puts [format "%-32s %6d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts [format "%-32s %6d" total $total]
