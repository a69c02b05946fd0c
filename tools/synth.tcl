# Arguments: top, output folder, SDC, file list. Libraries and settings come from the make include.
lassign $argv top out_dir sdc file_list
set threads $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the macros' views come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file
# Modules named in SYNTH_BLACKBOXES stay boxes, for a level synthesized before its blocks have views.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes {*}$sources

# REGISTERS
# Registers keep their names, their polarity and their constant or equal twins, so that the
# register-by-register checks against the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS AND BUILD
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist $out_dir/$top.v
