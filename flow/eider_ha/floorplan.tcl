source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# DIE
# Four slices in a row along the south edge with plain channels between them, a channel for clock,
# reset and scan wires under them, and the top's strip along the north edge. The die is a 2:1
# rectangle: the slices set its width unless the strip's height asks for more. Slice origins sit on
# a 0.432 um grid, common to the M3 and M5 tracks and the placement sites, so that slice pins land
# on the top's tracks.
set slice [[ord::get_db] findMaster ha_slice]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set column 0.432
set row 0.27

set slice_pitch [expr {ceil(($slice_width + $channel) / $column - 1e-6) * $column}]
set row_width [expr {3 * $slice_pitch + $slice_width}]
set width_least [expr {$row_width + 2 * $side_margin}]
set height [expr {max($south_channel + $slice_height + $strip_least, $width_least / 2)}]
set height [expr {ceil($height / $row - 1e-6) * $row}]
set width [expr {2 * $height}]
set strip [expr {$height - $south_channel - $slice_height}]
set core_space 0.54

# The row of slices stands at the west edge of the core, so that the rows east of it run from the
# south channel to the strip. Where no row lies beside the slices, the core's rows leave a gap over
# their height, and the sign-off's placement check stops on an index error.
set row_start [expr {ceil($core_space / $column - 1e-6) * $column}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_space $core_space [expr {$width - $core_space}] [expr {$height - $core_space}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
set slices [instances_of ha_slice]
if {[lmap inst $slices { $inst getName }] ne $slice_names} {
    error "expected the slices $slice_names, found [lmap inst $slices { $inst getName }]"
}
set index 0
foreach inst $slices {
    place_macro_fixed $inst [expr {$row_start + $index * $slice_pitch}] $south_channel R0
    incr index
}

# NORTH PINS
# The stop's groups west to east. Each group takes a share of the edge in proportion to its pins.
set groups {
    request  {req_*}
    snoop    {snp_req_* snp_rsp_*}
    wb       {wb_*}
    response {rsp_*}
    mcreq    {mcreq_*}
    mcrd     {mcrd_*}
    mcwd     {mcwd_*}
}
set edge_begin [expr {$core_space + 2.0}]
set edge_end [expr {$width - $core_space - 2.0}]
set total 0
foreach {group patterns} $groups {
    set ports($group) [ports_matching $patterns]
    incr total [llength $ports($group)]
}
set begin $edge_begin
foreach {group patterns} $groups {
    set end [expr {$begin + ($edge_end - $edge_begin) * [llength $ports($group)] / $total}]
    set span($group) [list $begin $end]
    set begin $end
}

# CROSSING BUFFERS
# The read-data buffer stands under the mcrd_ pins and the write-data buffer under the mcwd_ pins,
# each macro upright against the north edge of the core with its pins facing west into a channel of
# its own. The request crossing is left to the placer, which keeps it under the mcreq_ pins, so that
# its outputs do not cross the read-data buffer.
proc place_buffer_row {masters span top} {
    set macros [concat {*}[lmap master $masters { instances_of $master }]]
    lassign $span begin end
    set pitch [expr {($end - $begin) / [llength $macros]}]
    set index 0
    foreach inst $macros {
        set master [$inst getMaster]
        set x [expr {$begin + ($index + 1) * $pitch - [microns [$master getWidth]]}]
        set y [snap [expr {$top - [microns [$master getHeight]]}] 0.048]
        place_macro_fixed $inst [snap $x 0.432] $y R0
        incr index
    }
    return [llength $macros]
}
set core_top [expr {$height - $core_space}]
if {[place_buffer_row fakeregfile_128x64 $span(mcrd) $core_top] != 4} {
    error "the read-data buffer needs four fakeregfile_128x64"
}
if {[place_buffer_row fakeregfile_64x64 $span(mcwd) $core_top] != 4} {
    error "the write-data buffer needs four fakeregfile_64x64"
}

foreach {group patterns} $groups {
    place_pins_in_order north $ports($group) M5 {*}$span($group)
}

# SOUTH PINS
# Each slice's scan ports sit under the slice's own scan pins. The core clock, reset and scan enable
# enter under the middle channel, the MC clock and reset under the channel next to the MC side, and
# the top's own chains under the two middle channels.
proc pin_under {port inst term} {
    set box [[$inst findITerm $term] getBBox]
    place_pin -pin_name $port -layer M5 -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
        -force_to_die_boundary
}
set chains_per_slice 5
set index 0
foreach inst $slices {
    for {set chain 0} {$chain < $chains_per_slice} {incr chain} {
        set bit [expr {$index * $chains_per_slice + $chain}]
        pin_under "scan_in\[$bit\]" $inst "scan_in\[$chain\]"
        pin_under "scan_out\[$bit\]" $inst "scan_out\[$chain\]"
    }
    incr index
}
proc channel_middle {west east} {
    expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
lassign $slices slice0 slice1 slice2 slice3
set middle [channel_middle $slice1 $slice2]
place_pins_in_order south {core_clk core_rst_n scan_en} M5 [expr {$middle - 3.0}] [expr {$middle + 0.5}]
set east [channel_middle $slice2 $slice3]
set core_chains [dict get [top_chains] core]
set mc_chain [dict get [top_chains] mc]
place_pins_in_order south [concat {mc_clk mc_rst_n} [chain_ports in $mc_chain] [chain_ports out $mc_chain]] M5 \
    [expr {$east - 2.0}] [expr {$east + 2.0}]
set half [expr {[llength $core_chains] / 2}]
set west_chains [lrange $core_chains 0 [expr {$half - 1}]]
set middle_chains [lrange $core_chains $half end]
set west [channel_middle $slice0 $slice1]
place_pins_in_order south [concat [chain_ports in $west_chains] [chain_ports out $west_chains]] M5 \
    [expr {$west - 2.5}] [expr {$west + 2.5}]
place_pins_in_order south [concat [chain_ports in $middle_chains] [chain_ports out $middle_chains]] M5 \
    [expr {$middle + 1.0}] [expr {$middle + 3.0}]

# Every port must have its place, so that a chain added in the package fails here rather than at routing.
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

# ROWS AND TAPS
# The halo clears the rows out of the 6 um channels between slices, which stay plain, and keeps a
# micron between the slices and the rows of the strip and of the south channel.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 3.0 -halo_width_y 1.0

# SLICE EDGES
# The slices own M1 to M6, so the top routes over them on M7 only. The last 0.3 um at their north and
# south edges stay open, where the pins are reached from the strip and from the south channel.
set pin_reach [dbu 0.3]
foreach inst $slices {
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [expr {[$box yMin] + $pin_reach}] [$box xMax] [expr {[$box yMax] - $pin_reach}]
    }
}

# REGISTER FILE PIN EDGES
# A via dropped from M5 onto a register file's M4 pin lands within spacing of the ends of the macro's
# supply bars beside it, so the pins are reached along M4 from outside and V4 is blocked over each
# pin edge, from 0.1 um outside to 0.3 um inside.
foreach inst [concat [instances_of fakeregfile_128x64] [instances_of fakeregfile_64x64]] {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer V4] \
        [expr {[$box xMin] - [dbu 0.1]}] [$box yMin] [expr {[$box xMin] + [dbu 0.3]}] [$box yMax]
}

# Each slice brings about 970 pins to its north edge, 0.08 um apart under the buses. A band of twelve
# rows without cells above them, across the whole row of slices, lets their wires spread out before they meet the
# strip's rows. The taps that the band covers go, since no cell there needs them.
set slice_top [[[lindex $slices 0] getBBox] yMax]
set core [[ord::get_db_block] getCoreArea]
set band [list [$core xMin] $slice_top [$core xMax] [expr {$slice_top + 12 * [dbu $row]}]]
odb::dbBlockage_create [ord::get_db_block] {*}$band
foreach tap [[ord::get_db_block] getInsts] {
    if {[[$tap getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$tap getBBox]
    if {[$box yMax] > [lindex $band 1] && [$box yMin] < [lindex $band 3]} {
        odb::dbInst_destroy $tap
    }
}

# SCAN FLOPS
# The swap makes new instances under the old names, so the constraints, whose exceptions name
# registers, are read after it.
scan_swap_flops [asap7_scan_twins]
read_sdc_strictly $func_sdc

# POWER GRID
source [file dirname [info script]]/grid.tcl

# CHECKS AND REPORT
check_macro_placement $report_dir/2_floorplan_placement.rpt 0
check_supplies $supply_nets $report_dir 1

set file [open $report_dir/2_floorplan.txt w]
puts $file [format "die %.3f x %.3f um, strip %.3f um, slices %.3f x %.3f um, channels %.3f um" \
    $width $height $strip $slice_width $slice_height [expr {$slice_pitch - $slice_width}]]
foreach {group patterns} $groups {
    puts $file [format "%-9s %4d pins  x %.2f to %.2f" $group [llength $ports($group)] {*}$span($group)]
}
foreach inst [concat $slices [instances_of fakeregfile_128x64] [instances_of fakeregfile_64x64]] {
    set box [$inst getBBox]
    puts $file [format "%-32s %-20s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $file

save_stage $build_dir/2_floorplan
