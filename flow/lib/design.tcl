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
