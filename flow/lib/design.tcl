# Platform views for one level. Make exports the file lists: FLOW_LEFS (technology first),
# FLOW_CORNERS and, for each corner, FLOW_LIBS_<corner> with the macros' views last.
proc read_platform_views {} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    set corners $::env(FLOW_CORNERS)
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $::env(FLOW_LIBS_$corner) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $::env(FLOW_LIBS_[lindex $corners 0]) {
            read_liberty $lib
        }
    }
}

# Writes a stage's database and netlist; tap cells stay out of the netlist.
proc save_stage {path} {
    write_db $path.odb
    write_verilog -remove_cells [tap_masters] $path.v
}

proc tap_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Instances of a master, by name, so that a script finds its macros by query.
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A length in microns rounded down to a multiple of the pitch, counted from the origin.
proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Areas in square microns: standard cells without taps, taps, macros, the core, and the
# utilization of the core less the macros by the standard cells.
proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set taps 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    dict create cell_area [expr {$cells / $square}] tap_area [expr {$taps / $square}] \
        macro_area [expr {$macros / $square}] core_area [expr {$core_area / $square}] \
        utilization [expr {$cells / ($core_area - $macros)}]
}

proc write_figures {file figures} {
    set channel [open $file w]
    dict for {name value} $figures {
        puts $channel "$name $value"
    }
    close $channel
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# TIMING REPAIR
# A speed grade may name cells that only setup repair can choose (FLOW_SETUP_ONLY_CELLS) and cells
# that hold repair must not choose (FLOW_HOLD_BARRED_CELLS). Without them both are plain repairs.
proc env_patterns {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}

proc repair_setup {args} {
    set only [env_patterns FLOW_SETUP_ONLY_CELLS]
    if {[llength $only]} {
        # The platform's bars hold among those cells too.
        unset_dont_use [get_lib_cells $only]
        set_dont_use [lmap pattern $::env(FLOW_DONT_USE) { expr {$pattern in $only ? [continue] : $pattern} }]
    }
    repair_timing -setup {*}$args
    if {[llength $only]} {
        set_dont_use [get_lib_cells $only]
    }
}

proc repair_hold {args} {
    set barred [env_patterns FLOW_HOLD_BARRED_CELLS]
    if {[llength $barred]} {
        set_dont_use [get_lib_cells $barred]
    }
    repair_timing -hold {*}$args
    if {[llength $barred]} {
        unset_dont_use [get_lib_cells $barred]
        set_dont_use $::env(FLOW_DONT_USE)
    }
}

# Standard cells by threshold voltage, taps and fillers left out, with the SLVT share.
proc write_vt_share {file} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]
                || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
    write_figures $file [dict create cells $total rvt [dict get $counts R] lvt [dict get $counts L] \
        slvt [dict get $counts SL] slvt_pct [format %.2f $share]]
}
