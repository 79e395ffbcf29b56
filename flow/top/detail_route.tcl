# ============================================================================
# detail_route.tcl : top detailed route on the global-route guides
# ============================================================================
source flow/common.tcl
read_db $results/6_1_global_route.odb
apply_settings

detailed_route -output_drc $reports/route_drc.rpt -output_maze $results/route_maze.log -verbose 1

check_antennas -report_file $reports/route_antennas.txt

save_stage 6_2_detail_route
