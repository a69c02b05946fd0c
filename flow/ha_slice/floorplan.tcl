source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc_strictly $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# OUTLINE
# The width keeps four slices and their channels within the die and the north pins at their pitch.
# The die cannot grow past the specification's 9,900 um2, so the side margins of 14 sites and the row
# count together start B0's measured cells nearest 54% of the core less the macros.
set die_width 90.0
set core_rows 390
set margin_x 0.756
set margin_y 2.16
set die_height [expr {$core_rows * 0.27 + 2 * $margin_y}]

# The north edge is raised to 0.09 um above a multiple of 0.192 um, so that in the top, where the
# slice stands at 5.4 um, it lies 0.034 um above an M6 track and 0.006 um above an M4 track. With
# the edge on an M4 track, the top reached 21 pins a slice from the M6 track 0.06 um below it, and
# the via's enclosure ran 3 nm past the pin into the slice's obstruction.
set edge_phase 0.09
set die_height [expr {ceil(($die_height - $edge_phase) / 0.192 - 1e-6) * 0.192 + $edge_phase}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_bottom [microns [$core yMin]]

# MACROS
# Macro rows lie on multiples of 2.16 um, where rows and M4 tracks meet, so that every macro pin
# sits on a track. The pins of all four macros are on one edge, turned towards their logic.
set row_pitch 2.16
set site_width 0.054

# line buffer halves in the south corners, facing the data path between them
lassign [instances_of fakeram7_64x256] line_west line_east
place_macro_fixed $line_west $core_left $core_bottom MY
place_macro_fixed $line_east [snap [expr {$core_right - 33.25}] $site_width] $core_bottom R0

# tracker and bucket tables back to back under the north edge: the tracker faces the request
# ingress in the west, the bucket its pipeline in the east. The rows west of them stay over 14 um
# long, so that they get taps.
set tables_x [snap [expr {$core_left + 16.2}] $site_width]
set tables_top [expr {$core_top - 2.7}]
set tracker [instances_of fakeregfile_64x64]
set bucket [instances_of fakeregfile_128x64]
place_macro_fixed $tracker $tables_x [snap [expr {$tables_top - 28.0}] $row_pitch] R0
place_macro_fixed $bucket [expr {$tables_x + 8.36}] [snap [expr {$tables_top - 33.6}] $row_pitch] MY

# The router must reach the tables' pins along M4 from outside the macro: a via dropped from M5
# onto a pin lands within spacing of the ends of the macro's supply bars beside it. V4 is blocked
# over each pin edge for that.
set block [ord::get_db_block]
set via_layer [[ord::get_db_tech] findLayer V4]
foreach table [list $tracker $bucket] {
    set box [$table getBBox]
    set edge [expr {[$table getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set inward [expr {[$table getOrient] eq "MY" ? -1 : 1}]
    set inner [expr {$edge + $inward * [dbu 0.3]}]
    set outer [expr {$edge - $inward * [dbu 0.1]}]
    odb::dbObstruction_create $block $via_layer [expr {min($inner, $outer)}] [$box yMin] \
        [expr {max($inner, $outer)}] [$box yMax]
}

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# SCAN FLOPS
scan_swap_flops [asap7_scan_twins]

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's supply pins, which the
# top joins from M7. Straps run over the macros and join their M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid line_buffer -layers {M4 M5}

# The register files draw their current along M4 bars across the macro, which the core's 5.4 um
# straps cross only once or twice. Each gets its own M5 straps over its middle instead, 1.5 um clear
# of its pin edge. The tables abut, so neither keeps a halo towards the other.
define_pdn_grid -name tracker -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo [list $macro_halo $macro_halo 0 $macro_halo]
add_pdn_stripe -grid tracker -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 1.5 -number_of_straps 7
add_pdn_connect -grid tracker -layers {M4 M5}
add_pdn_connect -grid tracker -layers {M5 M6}
define_pdn_grid -name bucket -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list 0 $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bucket -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.5 -number_of_straps 5
add_pdn_connect -grid bucket -layers {M4 M5}
add_pdn_connect -grid bucket -layers {M5 M6}
pdngen

# PINS
# Functional pins on the north edge in the top's group order, west to east, with a gap between
# groups. Clock, reset and scan pins on the south edge: each chain's pins under its stripe, the
# clock, reset and enable in the middle.
set groups {
    {in_req_valid in_req_opcode* in_req_addr* in_req_src* in_req_txn* in_req_credit}
    {out_snp_valid out_snp_index* out_snp_addr* out_snp_type out_snp_src* out_snp_credit}
    {in_srsp_valid in_srsp_index* in_srsp_opcode*}
    {in_wb_valid in_wb_index* in_wb_status in_wb_data* in_wb_credit}
    {out_rsp_valid out_rsp_kind* out_rsp_opcode* out_rsp_dst* out_rsp_txn* out_rsp_index* out_rsp_slot* out_rsp_last out_rsp_data* out_rsp_credit}
    {out_mcreq_valid out_mcreq_opcode* out_mcreq_addr* out_mcreq_slot* out_mcreq_credit}
    {in_mcans_valid in_mcans_slot* in_mcans_status* in_mc_down}
    {out_wd_valid out_wd_last out_wd_data* out_wd_credit}
}
set north {}
foreach group $groups {
    if {[llength $north]} {
        lappend north {*}[lrepeat 8 ""]
    }
    lappend north {*}[ports_matching $group]
}
place_pins_in_order north $north {M3 M5} 1.0 [expr {$die_width - 1.0}]

set middle [expr {$die_width / 2}]
place_pins_in_order south {core_rst_n core_clk scan_en} {M5} [expr {$middle - 1.5}] [expr {$middle + 1.5}]
set stripe [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {($chain + 0.5) * $stripe + 4.0}]
    place_pins_in_order south [list scan_in\[$chain\] scan_out\[$chain\]] {M5} [expr {$x - 1.0}] [expr {$x + 1.0}]
}

file mkdir $build_dir/reports
write_figures $build_dir/reports/2_floorplan_area.txt [area_figures]
check_supplies $supply_nets $build_dir/reports 1
save_stage $build_dir/2_floorplan
