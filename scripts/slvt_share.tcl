# Share of SLVT cells among the standard cells of a level's routed netlist. Fill, decap and tap
# cells are not counted, and neither are macros or hardened blocks.
# Arguments: level name, limit in percent, netlist.
lassign $argv level limit netlist

set channel [open $netlist]
set text [read $channel]
close $channel

set cells 0
set slvt 0
set keywords {module endmodule input output inout wire assign reg}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {$master in $keywords} continue
    if {![string match *_ASAP7_75t_* $master]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {!$cells} {
    puts "$level: no standard cells found in $netlist"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %s has %d SLVT cells of %d, %.1f%% (limit %g%%)" $verdict $level $slvt $cells $share $limit]
exit [expr {$verdict ne "PASS"}]
