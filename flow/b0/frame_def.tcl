# Writes the frame of a final layout as DEF: die, rows, tracks, pins, macros, taps, blockages and the
# supply wiring, without the standard cells and the signal wiring.
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FRAME_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    odb::dbInst_destroy $inst
}

# Port nets stay, without their wires, so that the pins keep their shapes.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getBTerms]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    odb::dbNet_destroy $net
}
write_def $::env(FRAME_OUT)
