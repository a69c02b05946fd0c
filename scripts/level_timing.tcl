# LEVEL AT ONE CORNER
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}
set layout $::env(HANDOFF_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set spef $::env(HANDOFF_SPEF)
read_spef $spef

# CONSTRAINTS
# Read behind a built tree with the parasitics in place, as the final stage reads them. The
# parasitics are read again afterwards, since loads that the constraints set are timed wrongly
# until then.
source [file dirname [info script]]/../flow/lib/checks.tcl
set ::clock_tree_built 1
read_sdc_strictly $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $spef
