# Power of one sign-off run split into internal, switching and leakage, and the leakage by threshold
# voltage, from the per-instance table that the sign-off's power check writes (watts).
# Arguments: label, then the run's power/instances.tsv. Exits 1 on a missing file or an unread line.
lassign $argv label table
if {![file exists $table]} {
    puts "$label: $table is missing: run the level's sign-off first"
    exit 1
}
set channel [open $table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "$label: unknown header in $table: $header"
    exit 1
}
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set leakage [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
set lines 0
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "$label: unread line in $table: $line"
        exit 1
    }
    lassign $fields instance cell internal switching leak total
    foreach name {internal switching leakage total} value [list $internal $switching $leak $total] {
        dict set sums $name [expr {[dict get $sums $name] + $value}]
    }
    set vt [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> found] ? $found : "other"}]
    dict set leakage $vt [expr {[dict get $leakage $vt] + $leak}]
    incr lines
}
close $channel
if {!$lines} {
    puts "$label: $table has no instance"
    exit 1
}
set milli [lmap name {total internal switching leakage} { format %.2f [expr {1e3 * [dict get $sums $name]}] }]
set micro [lmap vt {R L SL other} { format %.1f [expr {1e6 * [dict get $leakage $vt]}] }]
puts [format "POWER %s: cells and macro views %s mW, internal %s, switching %s, leakage %s; leakage RVT %s uW, LVT %s, SLVT %s, macros and other %s" \
    $label {*}$milli {*}$micro]
