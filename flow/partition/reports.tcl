# ============================================================================
# reports.tcl : timing and clock reports of the later stages
# ============================================================================

# Setup and hold of each corner, one line a corner, in the log and the report
proc report_corner_slack {file label} {
    set stream [open $file a]
    foreach corner $::env(CORNERS) {
        set line [format "%-24s %-3s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
        puts $line
        puts $stream $line
    }
    close $stream
}

proc report_clock_tree {file} {
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
}

proc report_paths {file} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
