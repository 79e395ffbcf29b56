# ============================================================================
# pdn.tcl : partition power grid, supply pins on M6
# ============================================================================
source flow/common.tcl
read_db $results/2_floorplan.odb
apply_settings

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 pitch of 7.68 um divides the 84.48 um partition spacing, so that one
# top-level M8 pattern lands on every copy. The M1 rails are doubled on M2 as
# in the platform's grid, whose via stacks pass the kit's rules.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 3.84 -offset 0.960
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 7.68 -offset 0.960
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------
# M5 straps cross each macro's horizontal M4 supply pins and meet the M6
# straps above.
# The halo ends half a row off the macro edge. A halo that ends on a rail
# leaves that rail without vias, so it carries its cells' current along M1 and
# M2 for about 40 um over a back to back macro pair.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo {1.0 0.27 1.0 0.27}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 3.84 -offset 1.920
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
