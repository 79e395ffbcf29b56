# ============================================================================
# global_route.tcl : global route, repair on its parasitics, antennas
# ============================================================================
source flow/common.tcl
source flow/partition/reports.tcl
read_db $results/5_cts.odb
apply_settings
set ::clock_tree_built 1
read_constraints func

set timing $reports/route_timing.txt
file delete -force $timing

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Signals route on M2 to M6 and the tree on M4 to M6 (apply_settings). M2
# carries the cells' pin access and the doubled M1 rails, so it gives up half
# of its tracks, where the platform takes a quarter on every layer.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion, an overflow left after the congestion
# iterations stops the stage.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_corner_slack $timing "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
unset_case_analysis [get_ports scan_en]

# The slew and hold repairs may buffer the scan enable or a chain ahead of a
# spare flop's SE or SI pin, and stop on a dont_touch load (RSZ-3006,
# RSZ-3009). The spare flops are freed for those two repairs alone.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops
repair_design
set_dont_touch $spare_flops
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_dont_touch $spare_flops
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_touch $spare_flops
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes are inserted only where the technology gives antenna rules.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr rules
    }
}
if {$rules} {
    repair_antennas -iterations 5
    check_placement -verbose
} else {
    puts "antennas: the technology LEF gives no antenna rule, no diode is inserted"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_slack $timing "after route repair"
report_clock_tree $reports/route_clock.txt
report_paths $timing

save_stage 6_1_global_route
