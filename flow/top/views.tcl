# ============================================================================
# views.tcl : partition timing models for the top's sessions
# ============================================================================
# Each corner takes the model written at that corner. Without PARTITION_VIEWS
# the one model given as EXTRA_LIB has been read for every corner already.
if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach corner $::env(CORNERS) {
        set view $::env(PARTITION_VIEWS)/ref_partition_$corner.lib
        if {![file exists $view]} {
            error "the partition view $view is missing"
        }
        read_liberty -corner $corner $view
    }
}
if {[llength [get_lib_cells -quiet */ref_partition]] == 0} {
    error "no timing model of ref_partition was read"
}
