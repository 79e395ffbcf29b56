# ============================================================================
# global_place.tcl : timing-driven global placement of the top's cells
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
read_db $results/3_pdn.odb
apply_settings
read_constraints func

# The top's cells cover a small share of its rows, so a moderate target
# density keeps each register group near the pins and partition edge it serves.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

save_stage 4_1_global
