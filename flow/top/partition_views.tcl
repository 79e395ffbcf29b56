# ============================================================================
# partition_views.tcl : abstract and timing model of the placed partition
# ============================================================================
# One corner is loaded in each session. With several loaded, every model
# gets the slow corner's clock-to-output, which hides hold misses at the top.
source flow/common.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "the views are written one corner a session, not for $::env(CORNERS)"
}
set corner $::env(CORNERS)
set views  $::env(VIEWS)

read_db $results/4_place.odb
apply_settings

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# write_timing_model counts the driving cell of every input into its arcs,
# the clock's too, so set_driving_cell is skipped while the SDC is read.
# Clocks are ideal and wires estimated from placement.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

set stream [open $reports/views_placed_$corner.txt w]
puts $stream [format "%s placed views at %s: setup WNS %.1f hold WNS %.1f" $level $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
close $stream
