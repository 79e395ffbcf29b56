# ============================================================================
# constraints.tcl : hand-off SDC of the top in one mode
# ============================================================================
# The mode's SDC is read in full, driving cells included, and written back
# with every port budget resolved against the routed clock tree.
source flow/common.tcl
source flow/top/views.tcl

set mode    $::env(MODE)
set handoff $::env(HANDOFF_DIR)

read_db $results/6_final.odb
apply_settings

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One corner only: with several loaded, aclk keeps the slow corner's latency
# at the others, and the budgets' reference pins would be chosen on it.
if {[llength $::env(CORNERS)] != 1} {
    error "the hand-off constraints are written with one corner, not $::env(CORNERS)"
}
read_spef $handoff/${level}_$::env(CORNERS).spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $handoff/$level.$mode.sdc

puts [format "handoff constraints %s %s: %d clocks, setup WNS %.1f hold WNS %.1f" $level $mode \
    [llength [all_clocks]] [sta::worst_slack -max] [sta::worst_slack -min]]
