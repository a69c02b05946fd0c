# RESET SYNCHRONIZERS ABOVE THEIR PINS
# The bound from a reset pin is one core period from the ideal edge, and the pin's arrival is its
# budget after the mean clock arrival at the registers. At 1000 ps that leaves about 50 ps for the
# wire up the channel, the buffers and the recovery time. Each synchronizer is therefore held at the
# foot of the strip right above its pin. Held in the south channel beside the pin, the synchronizers
# drew the register tree down to the die's edge and added 30 ps to every register's latency.
set core [$block getCoreArea]
foreach {pin pattern} {core_rst_n u_core_reset_sync.* mc_rst_n u_mc_reset_sync.*} {
    set box [[$block findBTerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set name [string map {_n {}} $pin]_sync
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {max([$core xMin], $x - [dbu 6.0])}] $strip_bottom \
        [expr {min([$core xMax], $x + [dbu 6.0])}] [expr {$strip_bottom + [dbu 4.32]}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members < 2} {
        error "$name holds $members cells"
    }
    puts "$name: $members cells above $pin"
}
