# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2, straps on M5 and M6 where the top has rows, and M7 to M9 over the whole die.
# The block is fed on its M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# M6 straps are twice the stock pitch apart, because the strip's east-west buses need the M6 tracks.
# No pair may lie within 1.8 um of the slices' pin landing strip or of the band above it, where the
# slices' pin wires spread out. Of the offsets that keep clear, the one that brings the last pair
# nearest 3 um below the core's north edge is taken, where the port buffers and the register files'
# clock buffers sit between the macros; with the last pair 9.5 um down they drew their current over
# a single M5 strap.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set keep_low [expr {[microns $slice_top] - 0.3 - 1.8}]
set keep_high [expr {[microns [lindex $band 3]] + 1.8}]
set core_area [[ord::get_db_block] getCoreArea]
set core_low [microns [$core_area yMin]]
set core_high [microns [$core_area yMax]]
set m6_offset ""
set best_miss ""
for {set step 0} {$step < 900} {incr step} {
    set offset [expr {$step * 0.012}]
    set clear 1
    set last_top ""
    for {set centre [expr {$core_low + $offset}]} {$centre - $m6_width / 2 + $m6_pair <= $core_high} \
        {set centre [expr {$centre + $m6_pitch}]} {
        set bottom [expr {$centre - $m6_width / 2}]
        set top [expr {$bottom + $m6_pair}]
        if {$top > $keep_low && $bottom < $keep_high} {
            set clear 0
            break
        }
        set last_top $top
    }
    if {!$clear || $last_top eq ""} continue
    set miss [expr {abs($core_high - $last_top - 3.0)}]
    if {$best_miss eq "" || $miss < $best_miss - 1e-6} {
        set best_miss $miss
        set m6_offset $offset
        set m6_last_gap [expr {$core_high - $last_top}]
    }
}
if {$m6_offset eq ""} {
    error "no M6 strap offset keeps the pairs clear of the slices' pin edge"
}
puts [format "M6 strap offset %.3f um, last pair %.3f um below the core's north edge" $m6_offset $m6_last_gap]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
# Each slice takes its current from its M6 straps into the M7 straps above, so these are 10.8 um
# apart. Signals take about 6% of the M7 tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 carries no signals, so its straps are as wide as the layer allows and close together.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
# M9 straps are 2 um wide, the widest the rules allow, in pairs 10.8 um apart. The feed points
# stay 21.6 um apart across the die, on every second strap of each rail: VSS at 4.54 + 21.6 k and
# VDD at 7.74 + 21.6 k um.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Via arrays above M6 at the default pitch break the cut spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice brings its own grid up to M6 straps, which the top's M7 straps join from above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ha_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILES
# Their supply pins are M4 bars across the macro. M5 straps over each macro join the bars to the top's
# M6 straps, and M7 straps over it join those to the M8 straps. Without the M7 straps the write-data
# buffer's east macro, beyond the last M7 strap of the strip, drew its current over 10 um of M6.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo 1.0
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.9
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 1.5
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen
