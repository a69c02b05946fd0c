# Stitches the scan flops of one clock domain into chains by location, after a first global placement.
#   clock        the SDC clock of the domain; flops behind its clock gates belong to it
#   scan_ins     input ports, one a chain, west to east; scan_outs likewise
#   enable       the scan enable port, which reaches every scan flop's SE pin
#   max_length   the most flops in a chain
#   first_stages name patterns of synchronizer first stages; each is stitched straight into the
#                flop that its output feeds, so that no chain leaves or ends on one
# The flops are cut into as many stripes from west to east as there are chains, with equal counts.
# A chain runs from its input up the west half of its stripe and back down the east half.
# Returns the chains as lists of instance names.
proc scan_stitch {clock scan_ins scan_outs enable max_length {first_stages {}}} {
    set block [ord::get_db_block]
    if {[llength $scan_ins] != [llength $scan_outs]} {
        error "scan inputs and outputs differ in number"
    }
    set count [llength $scan_ins]

    # scan flops of the domain
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        error "clock $clock reaches no scan flop"
    }

    # synchronizer stages travel as pairs
    set units {}
    set taken {}
    foreach inst $flops {
        if {![matches_any [$inst getName] $first_stages]} continue
        set next [flop_fed_by $inst]
        if {$next eq "" || $next ni $flops} {
            error "[$inst getName] feeds no scan flop of the same clock"
        }
        lappend units [list $inst $next]
        lappend taken $inst $next
    }
    foreach inst $flops {
        if {$inst ni $taken} {
            lappend units [list $inst]
        }
    }

    # stripes of equal flop count, west to east
    set placed {}
    foreach unit $units {
        lassign [inst_center [lindex $unit 0]] x y
        lappend placed [list $x $y $unit]
    }
    set placed [lsort -real -index 0 $placed]
    set total [llength $flops]
    set share [expr {double($total) / $count}]
    set stripes [lrepeat $count {}]
    set seen 0
    foreach entry $placed {
        set index [expr {min($count - 1, int($seen / $share))}]
        lset stripes $index [linsert [lindex $stripes $index] end $entry]
        incr seen [llength [lindex $entry 2]]
    }

    # chains up the west half and down the east half
    set enable_net [port_net $enable]
    set chains {}
    foreach stripe $stripes scan_in $scan_ins scan_out $scan_outs {
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
        set chain {}
        foreach entry [concat $up $down] {
            lappend chain {*}[lindex $entry 2]
        }
        if {[llength $chain] > $max_length} {
            error "a chain of [llength $chain] flops is longer than $max_length"
        }

        set previous [port_net $scan_in]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $enable_net
            set previous [[output_iterm $inst] getNet]
        }
        drive_port_from $scan_out $previous
        lappend chains [lmap inst $chain { $inst getName }]
    }
    return $chains
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# The flop whose data pin the output of this one reaches, straight or through one buffer or inverter.
proc flop_fed_by {inst} {
    set net [[output_iterm $inst] getNet]
    foreach step {0 1} {
        set next_net ""
        foreach iterm [$net getITerms] {
            set reader [$iterm getInst]
            if {$reader eq $inst || [$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "D"} {
                return $reader
            }
            if {[llength [$reader getITerms]] <= 4} {
                set next_net [[output_iterm $reader] getNet]
            }
        }
        if {$next_net eq "" || $next_net eq "NULL"} break
        set net $next_net
    }
    return ""
}

# The net of a port, made if the port has none.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Has an output port, tied off until now, follow the given net. A buffer that drove the port
# keeps its place and takes the net as input, and the tie cell behind it goes once it drives
# nothing. Any other driver goes, and the port joins the net itself.
proc drive_port_from {name net} {
    set port_net [port_net $name]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] == 1 && [string match -nocase *buf* [[$driver getMaster] getName]]} {
            set tie_net [[lindex $inputs 0] getNet]
            [lindex $inputs 0] connect $net
            remove_idle_drivers $tie_net
            return
        }
        odb::dbInst_destroy $driver
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect $net
    if {![llength [$port_net getITerms]] && ![llength [$port_net getBTerms]]} {
        odb::dbNet_destroy $port_net
    }
}

proc remove_idle_drivers {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Orders each chain again once the clock tree stands, so that flops on one leaf net of the tree follow
# each other. A hop between two flops of one leaf has no skew and keeps the whole tree as common path,
# so only the hops between leaves can miss hold. The leaves keep the order of their flops' mean
# position in the chain, and synchronizer pairs stay together. Reads and rewrites the chain report
# (scan port, length, flops in order); returns the number of hops between leaves.
proc scan_reorder_by_leaf {report first_stages} {
    set block [ord::get_db_block]
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel

    set rewritten {}
    set crossings 0
    foreach line $lines {
        set words [split $line " "]
        set port [lindex $words 0]
        set names [lrange $words 2 end]
        if {[llength $names] != [lindex $words 1]} {
            error "chain $port: report gives [lindex $words 1] flops and lists [llength $names]"
        }
        set chain [lmap name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "chain $port: no flop $name" }
            set inst
        }]

        # units in chain order, a synchronizer's first stage with the flop after it
        set units {}
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set inst [lindex $chain $index]
            if {[matches_any [$inst getName] $first_stages]} {
                lappend units [list $inst [lindex $chain [incr index]]]
            } else {
                lappend units [list $inst]
            }
        }

        # leaves by the mean position of their units
        set leaves {}
        set position 0
        foreach unit $units {
            set leaf [[[lindex $unit 0] findITerm CLK] getNet]
            dict lappend leaves $leaf [list $position $unit]
            incr position
        }
        set ranked {}
        dict for {leaf entries} $leaves {
            set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
            lappend ranked [list $mean [lmap entry $entries { lindex $entry 1 }]]
        }
        set ordered {}
        foreach group [lsort -real -index 0 $ranked] {
            foreach unit [lindex $group 1] {
                lappend ordered {*}$unit
            }
        }
        incr crossings [expr {[dict size $leaves] - 1}]

        # SI of each flop on the output of the one before; the chain's input stays where it was
        set previous [[[lindex $chain 0] findITerm SI] getNet]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
            }
            set previous [[output_iterm $inst] getNet]
        }
        set scan_out [string map {scan_in scan_out} $port]
        drive_port_from $scan_out $previous
        lappend rewritten [join [concat [list $port [llength $ordered]] [lmap inst $ordered { $inst getName }]] " "]
    }

    set channel [open $report w]
    puts $channel [join $rewritten "\n"]
    close $channel
    return $crossings
}
