set design ha_slice
set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "$root_dir/build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set func_sdc [expr {[info exists ::env(FLOW_FUNC_SDC)] ? $::env(FLOW_FUNC_SDC) : "$root_dir/constraints/$design.func.sdc"}]

foreach script {lib/design lib/floorplan lib/checks scan/swap scan/stitch} {
    source $flow_dir/$script.tcl
}

# LIBRARIES
set_thread_count $::env(FLOW_THREADS)
read_platform_views

# STAGE SETTINGS
set supply_nets {VDD VSS}
set signal_layers M2-M6
set clock_layers M4-M6
set macro_halo 2.0
set scan_chains 5                ;# ha_pkg SLICE_CHAINS
set scan_max_length 1000
