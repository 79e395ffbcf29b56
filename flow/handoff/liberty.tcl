# ============================================================================
# liberty.tcl : hand-off timing model of the top at one corner
# ============================================================================
# One corner is loaded in each session. With several loaded, every model
# gets the slow corner's clock-to-output.
source flow/common.tcl
source flow/top/views.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "the hand-off models are written one corner a session, not for $::env(CORNERS)"
}
set corner  $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)

read_db $results/6_final.odb
apply_settings

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The hand-off SPEF of this corner is read ahead of the SDC, so that the
# reference pins of the port budgets are chosen on routed clock arrivals.
read_spef $handoff/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts the driving cell of every input into its arcs,
# the clock's too, so set_driving_cell is skipped while the SDC is read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}

# write_timing_model gives no arc to a port whose budget is set on aclk,
# since aclk starts inside the block, so the AXI4-Lite ports came out
# untimed. Their budgets are set on clk instead and aclk is removed, so clk
# reaches the AXI4-Lite registers through the divider's gate. Every aclk edge
# is a clk edge, so the arcs keep their values, but the model cannot show
# that only every second clk edge captures: the chip's SDC gives those paths
# two cycles.
foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_kept
    proc $command {args} [format {
        set index [lsearch -exact $args -clock]
        if {$index >= 0 && [lindex $args [expr {$index + 1}]] eq "aclk"} {
            lset args [expr {$index + 1}] clk
        }
        uplevel 1 [list %s_kept {*}$args]
    } $command]
}

set ::clock_tree_built 1
read_constraints func
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell
foreach command {set_input_delay set_output_delay} {
    rename $command ""
    rename ${command}_kept $command
}
delete_generated_clock [get_clocks aclk]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib

puts [format "handoff model %s %s: %d clock, clk latency %.1f" $level $corner \
    [llength [all_clocks]] [mean_clock_arrival clk]]
