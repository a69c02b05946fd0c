source [file dirname [info script]]/level_timing.tcl

# Worst setup and hold slack at each port but the clocks' sources (ps), first as the sign-off
# times it and then without the credit for clock reconvergence pessimism.
set sources [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set ports [lsort -index 0 [lmap port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    expr {$name in $sources ? [continue] : [list $name $port [get_property $port direction]]}
}]]
set slacks {}
foreach pessimism {1 0} {
    set sta_crpr_enabled $pessimism
    foreach entry $ports {
        lassign $entry name port
        dict lappend slacks $name [get_property $port slack_max] [get_property $port slack_min]
    }
}

set channel [open $::env(HANDOFF_SLACKS) w]
puts $channel "# port direction setup hold setup_without_crpr hold_without_crpr"
foreach entry $ports {
    lassign $entry name port direction
    puts $channel [join [concat $name $direction [dict get $slacks $name]]]
}
close $channel
puts "[llength $ports] ports timed at the $corner corner: $::env(HANDOFF_SLACKS)"
