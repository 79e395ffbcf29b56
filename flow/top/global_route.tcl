# ============================================================================
# global_route.tcl : top global route, repair and antennas
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_wires.tcl
source flow/partition/reports.tcl
read_db $results/5_cts.odb
apply_settings
top_clock_wires
set ::clock_tree_built 1
read_constraints func

set timing $reports/route_timing.txt
file delete -force $timing

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and the tree on M4 to M7 (apply_settings), with
# M8 and M9 left to the grid. The partitions' abstracts block M1 to M6 over
# them, so only M7 crosses a partition. M2 carries the cells' pin access and
# the doubled M1 rails, so it gives up half of its tracks. Above it a tenth is
# held back: the north strip's histogram and register file nets overflowed
# M4 and M6 by 2,800 with the partition's quarter.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion, an overflow left after the congestion
# iterations stops the stage. Without -resistance_aware the layer assignment
# put the placement repair's 150 um segments on M2 and M3 (46 and 36 ohm/um
# against 12 on M6), up to 335 ps a segment, and setup read -2.3 ns at SS.
# Every call sets the mode again, so the incremental ones carry it too.
pin_access
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt \
    -verbose

estimate_with_channel -global_routing
report_corner_slack $timing "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction of the routed top of run R08 put 65 pins over the
# 0.32 ns slew limit at SS, the worst at 0.418 ns (31% over), where the
# global-route estimate had them within it. The repair keeps a margin of 30%.
unset_case_analysis [get_ports scan_en]

# The slew and hold repairs may buffer the scan enable or a chain ahead of a
# spare flop's SE or SI pin, and stop on a dont_touch load (RSZ-3006,
# RSZ-3009). The spare flops are freed for those two repairs alone.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops
repair_design -slew_margin 30
set_dont_touch $spare_flops
global_route -resistance_aware -start_incremental
detailed_placement
global_route -resistance_aware -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_with_channel -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# With both corners in one session, aclk keeps the slow corner's latency up
# to the divider at the fast corner too, and the repair chased false misses
# between aclk and clk. Those are left out here, since the clock tree stage
# repairs hold one corner a session and the routed database gets an ECO.
set_false_path -hold -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk]
unset_dont_touch $spare_flops
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_iterations 1000 -verbose
set_dont_touch $spare_flops
unset_path_exceptions -hold -to [get_clocks aclk]
unset_path_exceptions -hold -from [get_clocks aclk]
global_route -resistance_aware -start_incremental
detailed_placement
global_route -resistance_aware -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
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
estimate_with_channel -global_routing
report_corner_slack $timing "after route repair"
report_clock_tree $reports/route_clock.txt
report_paths $timing

save_stage 6_1_global_route
