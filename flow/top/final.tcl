# ============================================================================
# final.tcl : top fill, final database, netlist and routed timing
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
source flow/partition/reports.tcl
# The hold ECO's last database, or the detailed route's for a trial
read_db $results/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_2_detail_route"}].odb
apply_settings

set timing $reports/final_timing.txt
file delete -force $timing

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each threshold voltage's rows take its own fillers.
set fillers {}
foreach tag {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. Its SPEF is read for each corner,
# so that the fast corner is not timed on the slow corner's parasitics.
set ::clock_tree_built 1
read_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}
report_corner_slack $timing "routed"
report_clock_tree $reports/final_clock.txt
foreach corner $::env(CORNERS) {
    report_clock_skew -setup -scenes $corner -digits 1 >> $reports/final_clock.txt
    report_clock_skew -hold -scenes $corner -digits 1 >> $reports/final_clock.txt
    report_clock_latency -scenes $corner -digits 1 >> $reports/final_clock.txt
}
report_paths $timing
check_antennas -report_file $reports/final_antennas.txt
utl::redirectFileBegin $reports/final_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
