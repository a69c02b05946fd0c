# Sum of the static IR drop of every level, rail by rail, from the sign-off reports. The drops of
# the levels add, so their sum is held to the block's limit.
# Arguments: limit in percent, then one report.json a level.
package require json
set limit [lindex $argv 0]
set reports [lrange $argv 1 end]

set sums [dict create]
set faults {}
foreach report $reports {
    if {![file exists $report]} {
        lappend faults "$report is missing: run the level's sign-off first"
        continue
    }
    set channel [open $report]
    set data [json::json2dict [read $channel]]
    close $channel
    set level [dict get $data name]
    if {![dict exists $data checks ir items]} {
        lappend faults "$level: the report holds no IR drop"
        continue
    }
    set rails 0
    foreach item [dict get $data checks ir items] {
        if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} continue
        if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
            lappend faults "$level: no drop in \"[dict get $item text]\""
            continue
        }
        dict lappend sums $rail [list $level $percent]
        incr rails
    }
    if {!$rails} {
        lappend faults "$level: IR drop did not run ([dict get $data checks ir status])"
    }
}

dict for {rail parts} $sums {
    set total 0.0
    set terms {}
    foreach part $parts {
        lassign $part level percent
        set total [expr {$total + $percent}]
        lappend terms [format "%s %.3f%%" $level $percent]
    }
    set verdict [expr {$total <= $limit ? "pass" : "FAIL"}]
    puts [format "%s %s: %.3f%% (%s), limit %g%%" $rail $verdict $total [join $terms " + "] $limit]
    if {$total > $limit} {
        lappend faults [format "%s drops %.3f%% over the levels" $rail $total]
    }
    if {[llength $parts] != [llength $reports]} {
        lappend faults "$rail is in [llength $parts] of [llength $reports] reports"
    }
}
if {[llength $faults]} {
    puts "IR SUM FAILED"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "IR SUM PASSED"
