# ============================================================================
# detail_place.tcl : electrical repair, legal placement and reports
# ============================================================================
source flow/common.tcl
read_db $results/4_2_scan.odb
apply_settings
read_constraints func

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, so the scan enable
# (held at 0 in func) would keep its fanout of several thousand pins without
# buffers. Its case is lifted for the repair and set again for the reports.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from placement and repair join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
# With several corners loaded, setup paths are reported at the slowest.
set timing $reports/place_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
utl::redirectFileBegin $reports/place_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

save_stage 4_place
write_verilog $results/4_place.v
write_def $results/4_place.def
