# Traces every scan chain of a routed netlist from its scan input to its scan output and writes one
# line a chain: chain number, flops, and whether the chain inverts (1) or not (0). A level's own
# netlist and those of its blocks are linked flat, so a top's chain runs through the slices. Each
# chain's length is held to the stitched length (CHECK_EXPECTED, lines of chain and flops).
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# The scan inputs and scan outputs reached from a net through buffers and inverters, each with the
# number of inversions on the way: a list of {kind object inversions}.
proc reached_from {net} {
    set found {}
    set frontier [list [list $net 0]]
    for {set hop 0} {$hop < 24 && [llength $frontier]} {incr hop} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(CK)?INV} $master]} {
                    lappend next [list [[output_iterm $inst] getNet] [expr {$inversions + 1}]]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next [list [[output_iterm $inst] getNet] $inversions]
                }
            }
        }
        set frontier $next
    }
    return $found
}

set expected [dict create]
set channel [open $::env(CHECK_EXPECTED)]
foreach {chain flops} [read $channel] {
    dict set expected $chain $flops
}
close $channel

set table [open $::env(CHECK_OUT) w]
set faults 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set inversions 0
    set end ""
    while {$net ne "NULL"} {
        set found [reached_from $net]
        if {[llength $found] != 1} {
            puts "chain $chain: after $flops flops the chain reaches [llength $found] scan inputs or outputs"
            break
        }
        lassign [lindex $found 0] kind object hops
        incr inversions $hops
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr flops
        set output [output_iterm $object]
        if {[[$output getMTerm] getName] eq "QN"} {
            incr inversions
        }
        set net [$output getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "chain $chain from $port does not end at scan_out\[$chain\]"
        incr faults
        continue
    }
    if {![dict exists $expected $chain] || [dict get $expected $chain] != $flops} {
        puts "chain $chain holds $flops flops, stitched with [expr {[dict exists $expected $chain] ? [dict get $expected $chain] : "none"}]"
        incr faults
    }
    dict unset expected $chain
    puts $table "$chain $flops [expr {$inversions % 2}]"
}
close $table
foreach chain [dict keys $expected] {
    puts "chain $chain was stitched but has no scan input"
    incr faults
}
if {$faults} {
    exit 1
}
