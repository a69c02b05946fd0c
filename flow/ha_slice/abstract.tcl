source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corner $::env(FLOW_CORNERS)
set view_dir $build_dir/abstract
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "5_route"}]
file mkdir $view_dir
read_db $build_dir/$routed.odb

# The views are timed without the driving cell of the constraints, which the top's own driver
# replaces; left in, it would count into every arc.
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
set view_sdc $view_dir/$design.$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -glob [split $constraints "\n"] set_driving_cell*] "\n"]
close $channel

set ::clock_tree_built 1
read_sdc_strictly $view_sdc
set_propagated_clock [all_clocks]
# Extraction alone leaves the timer on wires without parasitics, which took about 80 ps off the
# clock insertion. The views are therefore timed on the extracted SPEF, read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.$corner.spef
read_spef $view_dir/$design.$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The top's placement takes the slice pins this much early before its own tree is built, and its
# clock stages balance the slices at the slow and fast corners.
# The insertion grows with the edge's slew at the clock pin, which the top's driver sets. The files
# give the insertion at an ideal edge and its growth per ps of slew, from edges of 0 and 60 ps.
if {$corner in {slow fast}} {
    set_input_transition 0 [get_ports core_clk]
    set sharp [mean_clock_arrival core_clk]
    set_input_transition 60 [get_ports core_clk]
    set slow_edge [mean_clock_arrival core_clk]
    set_input_transition 0 [get_ports core_clk]
    set channel [open $view_dir/[expr {$corner eq "slow" ? "insertion_ps.txt" : "insertion_fast_ps.txt"}] w]
    puts $channel [format "%.1f %.4f" $sharp [expr {($slow_edge - $sharp) / 60.0}]]
    close $channel
}

if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$design.lef

    # The abstract repeats each pin's own wire as an obstruction. At the top, the router then sees a
    # foreign shape on every wire that lands on such a pin and marks an end-of-line keep-out. So an
    # obstruction that lies within a pin shape of its layer is dropped.
    set channel [open $view_dir/$design.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set pin_shapes {}
    set section ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set section pin }
            OBS { set section obstruction }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$section eq "pin"} { dict lappend pin_shapes $layer [lrange $words 1 4] }
            }
        }
    }
    set kept {}
    set dropped 0
    set section ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set section pin }
            OBS { set section obstruction }
            LAYER { set layer [lindex $words 1] }
        }
        if {$section eq "obstruction" && [lindex $words 0] eq "RECT" && [dict exists $pin_shapes $layer]} {
            lassign [lrange $words 1 4] x0 y0 x1 y1
            set inside 0
            foreach shape [dict get $pin_shapes $layer] {
                lassign $shape px0 py0 px1 py1
                if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} { set inside 1; break }
            }
            if {$inside} { incr dropped; continue }
        }
        lappend kept $line
    }
    set channel [open $view_dir/$design.lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "abstract: $dropped obstructions within pin shapes dropped"
}
