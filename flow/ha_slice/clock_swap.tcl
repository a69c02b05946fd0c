source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_route.odb
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set report_dir $build_dir/reports

# RAM CLOCK LEAVES IN LVT
# The tree builder may hang a RAM's leaf buffer one level deeper than the registers' leaves, which put
# B0's RAMs 10.2 ps after the slice's register mean at SS against a budget of 10 ps. Each RAM's clock
# driver takes the LVT cell of the same footprint, about 8 ps faster, so no wire moves.
set block [ord::get_db_block]
set swapped {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set leaf [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set master [[$leaf getMaster] getName]
    if {![string match BUF*_ASAP7_75t_R $master]} continue
    $leaf swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
    lappend swapped "[$leaf getName] $master for [$inst getName]"
}
set channel [open $report_dir/5_swap.txt w]
puts $channel [join $swapped \n]
close $channel
puts "CLOCK SWAP: [llength $swapped] RAM clock leaves in LVT"

save_stage $build_dir/5_swap
