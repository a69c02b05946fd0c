# Reads an SDC in which every object query must find something, so that a constraint that
# matches nothing stops the flow instead of passing with a warning.
proc read_sdc_strictly {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# Fails on unconstrained endpoints, ports without delays, unclocked registers and loops. A
# warning whose first line matches one of the accepted patterns is kept in the report only.
proc check_constraints {report {accepted {}}} {
    with_output_to_variable text { check_setup -verbose }
    set file [open $report w]
    puts -nonewline $file $text
    close $file
    set open {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [string is space [string index $line 0]]} continue
        if {![matches_any $line $accepted]} {
            lappend open $line
        }
    }
    if {[llength $open]} {
        error "constraints are incomplete, see $report: [lindex $open 0]"
    }
}

# Before placement, only the grid itself is checked.
proc check_supplies {nets report_dir {floorplanning 0}} {
    set stage [expr {$floorplanning ? "-floorplanning" : ""}]
    foreach net $nets {
        if {[catch {check_power_grid -net $net {*}$stage -error_file $report_dir/grid_$net.rpt} message]} {
            error "supply $net is not connected: $message"
        }
    }
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
    }
}

# Fails unless every macro is fixed inside the core, on the manufacturing grid, clear of the
# others, and, once they are placed, the standard cells are legal.
proc check_macro_placement {report {cells 1}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {$cells && [catch {check_placement -verbose -report_file_name $report} message]} {
        lappend faults "illegal placement: $message"
    }
    if {[llength $faults]} {
        error [join $faults "\n"]
    }
}

# Reads the constraints again behind a built tree, once parasitics are in place, so that the
# port budgets count from the registers' mean clock arrival on these wires. The parasitics are
# then set again, since loads that the constraints set later are timed wrongly until then.
proc read_port_budgets {sdc parasitics} {
    set ::clock_tree_built 1
    read_sdc_strictly $sdc
    set_propagated_clock [all_clocks]
    {*}$parasitics
}
