# ============================================================================
# hold.tcl : top hold repair at one corner in one mode
# ============================================================================
# Run once a corner and mode, fast first, func before shift. With one corner
# loaded, aclk carries that corner's own latency, as at sign-off.
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_wires.tcl
source flow/partition/reports.tcl
read_db $results/$::env(HOLD_INPUT).odb
apply_settings
top_clock_wires
set ::clock_tree_built 1
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
read_constraints $mode

set corner [lindex $::env(CORNERS) 0]
set timing $reports/hold_timing_${mode}_$corner.txt
file delete -force $timing
estimate_with_channel -placement
report_corner_slack $timing "before hold repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The scan enable is left free, so that hold is also repaired on the shift
# paths into every SI pin. The margin covers the change from placement
# parasitics to routed ones.
#
# The input budgets count from the mean arrival, and the derates on the
# clock paths that the port and its register do not share leave each of the
# 1,053 frame-store inputs about 40 ps short at the fast corner. With BUFx2
# alone that took 7,500 buffers, and global routing then overflowed in the
# west column. The kit's hold cells, which the platform bars with every
# *xp* cell, are freed for this repair.
#
# In shift, the AXI inputs count from clk's mean arrival while their
# registers sit behind the divider's gate, and the routed top of run R08 missed
# hold there by 81 to 116 ps; the shift sessions repair those, with the scan
# enable held at 1 as the mode sets it.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
# Hold repair may put a delay buffer ahead of a spare flop's SI or SE pin,
# which dont_touch bars (RSZ-3009, no loads left to buffer). The spare flops
# are freed for it alone, since it only adds buffers.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops
repair_timing -hold -hold_margin 10 -max_buffer_percent 100 -verbose
set_dont_touch $spare_flops
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_with_channel -placement
report_corner_slack $timing "after hold repair"
report_paths $timing

save_stage $::env(HOLD_OUTPUT)
if {$::env(HOLD_OUTPUT) eq "5_cts"} {
    utl::redirectFileBegin $reports/cts_area.txt
    report_design_area
    report_cell_usage
    utl::redirectFileEnd
    write_verilog $results/5_cts.v
}
