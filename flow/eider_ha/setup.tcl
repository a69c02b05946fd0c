# LIBRARY PROCS
foreach file [glob $::env(FLOW_LIB)/*.tcl] {
    source $file
}
set_thread_count $::env(THREADS)

# VIEWS
# The slices come in as hardened blocks (LEF and one Liberty view per corner) next to the register files.
read_platform_views

# WIRE MODEL
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
