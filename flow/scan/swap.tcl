# Replaces each flop that has a scan twin by that twin, in place and under its own name, so that
# checks which pair registers by name still find it. The twin keeps clock, data and output; scan
# input and enable stay open until the chains are stitched. Returns the number of flops swapped.
proc scan_swap_flops {twins} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $twins $plain]} continue
        set master [$db findMaster [dict get $twins $plain]]
        if {$master eq "NULL"} {
            error "no scan twin [dict get $twins $plain] for $plain"
        }

        set name [$inst getName]
        set scan [odb::dbInst_create $block $master "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set twin [$scan findITerm $pin]
            if {$twin eq "NULL"} {
                error "$name: pin $pin has no place on [$master getName]"
            }
            $twin connect $net
        }
        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setLocation {*}[$inst getLocation]
            $scan setPlacementStatus PLACED
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    return $swapped
}

# Plain flops and their scan twins in the ASAP7 library, by size and threshold voltage.
proc asap7_scan_twins {} {
    set twins {}
    foreach vt {R L SL} {
        foreach size {1 2 3} {
            dict set twins DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
            dict set twins DFFLQNx${size}_ASAP7_75t_$vt SDFLx${size}_ASAP7_75t_$vt
        }
    }
    return $twins
}
