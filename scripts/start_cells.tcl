# Standard-cell area of a slice netlist at the start of layout: the synthesized netlist with every
# flop swapped for its scan twin, as the floorplan stage does, macros left out. The environment names
# the netlist (CHECK_NETLIST) and the figures file to write (CHECK_START_CELLS).
source [file dirname [info script]]/../flow/ha_slice/setup.tcl

read_verilog $::env(CHECK_NETLIST)
link_design $design
scan_swap_flops [asap7_scan_twins]

set cells 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
if {!$cells} {
    error "no standard cell in $::env(CHECK_NETLIST)"
}
set area [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
write_figures $::env(CHECK_START_CELLS) [dict create cell_area $area cells $cells]
puts [format "START CELLS: %d cells, %.3f um2" $cells $area]
