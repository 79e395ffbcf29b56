# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================
source flow/common.tcl
read_db $results/3_1_spares.odb
apply_settings
read_constraints func

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.55}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

save_stage 4_1_global
