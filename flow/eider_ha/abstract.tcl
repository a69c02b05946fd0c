source [file dirname [info script]]/setup.tcl

# One corner a session, as for the slice: with several loaded, every view would take the slow
# clock-to-output.
set corner $::env(FLOW_CORNERS)
set view_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $view_dir $work_dir
read_db $build_dir/final/$design.odb

# The views are timed without the driving cell of the constraints, which the SoC's own driver
# replaces; left in, it would count into every arc.
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
set view_sdc $work_dir/$design.$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -glob [split $constraints "\n"] set_driving_cell*] "\n"]
close $channel

# TIMING MODEL ON EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc_strictly $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.$corner.spef
read_spef $view_dir/$design.$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# ABSTRACT
# As in the slice's abstract, an obstruction that lies within a pin shape of its layer is dropped:
# the SoC's router would take it for a foreign shape on the wire that lands on the pin and mark an
# end-of-line keep-out there.
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$design.lef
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
            RECT { if {$section eq "pin"} { dict lappend pin_shapes $layer [lrange $words 1 4] } }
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
