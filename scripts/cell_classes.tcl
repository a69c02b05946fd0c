# Counts a level's placed cells by what put them there, from the final DEF, the synthesized netlist
# and the routed netlist before the ECO. Fillers are left out, as the placed-cell figure leaves them.
# usage: tclsh cell_classes.tcl LEVEL FINAL_DEF SYNTH_NETLIST ROUTED_NETLIST
lassign $argv level final_def synth_netlist routed_netlist
if {$routed_netlist eq ""} {
    puts stderr "usage: cell_classes.tcl LEVEL FINAL_DEF SYNTH_NETLIST ROUTED_NETLIST"
    exit 2
}

proc netlist_instances {path} {
    set channel [open $path]
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
            if {$cell ni {module input output inout wire assign}} {
                dict set names [string trimleft $name \\] 1
            }
        }
    }
    close $channel
    if {![dict size $names]} { error "no instances in $path" }
    return $names
}

set synthesized [netlist_instances $synth_netlist]
set routed [netlist_instances $routed_netlist]

# CLASSES
# Name patterns of the cells that each step of the flow adds; the first that matches counts.
set classes {
    taps       {}
    clock      {clkbuf_* clkload* macro_clock_* slice_clock_* core_root_delay* *_clock_delay*}
    hold       {hold*}
    ports      {input* output*}
    repair     {rebuffer* split* load_slew* max_length* wire* remap* gate_* clone* buffer*}
}
set order {synthesis taps decaps ties clock hold ports repair eco other}
foreach class $order { dict set counts $class 0 }

set channel [open $final_def]
set section ""
set total 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} { set section components; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$section ne "components"} continue
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
    if {[string match FILLER* $master]} continue
    set name [string map {\\ {}} $name]
    incr total
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    if {[string match DECAP* $master]} {
        dict incr counts decaps
        continue
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
        continue
    }
    set class ""
    if {[dict exists $synthesized $name]} {
        set class synthesis
    } elseif {![dict exists $routed $name] && ![string match {ha_slice} $master]} {
        set class eco
    } else {
        foreach {candidate patterns} $classes {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set class $candidate; break }
            }
            if {$class ne ""} break
        }
        if {$class eq ""} { set class other }
    }
    dict incr counts $class
}
close $channel
if {!$total} {
    puts stderr "no components in $final_def"
    exit 1
}

puts "CELL CLASSES $level"
foreach class $order {
    puts [format "%-10s %7d" $class [dict get $counts $class]]
}
puts [format "%-10s %7d" total $total]
