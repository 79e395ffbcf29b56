# ============================================================================
# global_place.tcl : timing-driven global placement of the top's cells
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
read_db $results/3_1_spares.odb
apply_settings
read_constraints func

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port meets a buffer first. They are inserted ahead of global
# placement, which spreads them with the rest: a trial that buffered the
# ports on the placed database legalized 1,629 buffers into the crowded west
# column, and global routing's detours there cost 1.8 ns. The scan ports are
# found by their port nets when the chains are stitched, so their buffers are
# taken out again here and put back once the chains stand.
#
# The spare flops' SE pins move to the scan enable's buffer and back. They
# are dont_touch, which bars any change to their pins, so the flag is lifted
# meanwhile.
set block [ord::get_db_block]
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]
set scan_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ne ""} {
            lappend scan_buffers [$inst getName]
        }
    }
}
if {[llength $scan_buffers]} {
    remove_buffers {*}$scan_buffers
}
puts "port buffers: [llength $scan_buffers] buffers on scan ports taken out"
set_dont_touch $spare_flops

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's cells cover a small share of its rows, so a moderate target
# density keeps each register group near the pins and partition edge it serves.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
# Routability-driven, with global route's layer adjustments. The histogram
# logic between the north strip's register files left global route 6,400
# overflows before its extra iterations. Timing-driven alone, a tree with
# three more buffers (run R14) then took 29 iterations, and one net went
# 460 um round through a channel between partitions: setup -1,523 ps at SS.
# Routability-driven, the same flow took 22 and reached +12.2 ps after
# repair, on 204,157 um of wire (R12: 203,853 um).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.10
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

save_stage 4_1_global
