# ============================================================================
# congestion.tcl : trial global route of the placed level
# ============================================================================
source flow/common.tcl
read_db $results/4_place.odb
apply_settings

# The route is thrown away. It measures the crossbar congestion of the
# placement before clock tree synthesis.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/congestion.rpt -verbose
