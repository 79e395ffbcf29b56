# ============================================================================
# detail_place.tcl : electrical repair, legal placement and reports
# ============================================================================
source flow/common.tcl
read_db $results/4_2_scan.odb
apply_settings
read_constraints func

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Left to repair_design, the scan enable's 3,700 SE pins took 718 buffers in
# run R16, most of them BUFx2. The pins are split here by recursive bisection
# of their locations into groups of at most 24, each driven by a BUFx4f, and
# those buffers into groups of at most 12 under a BUFx12f. repair_design
# below mends whatever slew or load this leaves.
proc bisect {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set left   [expr {$groups / 2}]
    set cut    [expr {int(round([llength $sorted] * double($left) / $groups))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                   [bisect [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

# Groups of at most limit items
proc group_count {items limit} {
    return [expr {([llength $items] + $limit - 1) / $limit}]
}

proc drive_groups {block net groups master prefix} {
    set drivers {}
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_net_$index]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $output
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $drivers
}

# The spare flops' SE pins join the tree too. They are dont_touch, which
# bars any change to their pins, so the flag is lifted for the move.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops

set block [ord::get_db_block]
set tag   [string index $::env(TAP_CELL) end]
set scan_enable [$block findNet scan_en]
set pins {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
}
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$tag]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$tag]
set leaves [drive_groups $block $scan_enable [bisect $pins [group_count $pins 24]] $leaf_master scan_enable_leaf]
set roots  [drive_groups $block $scan_enable [bisect $leaves [group_count $leaves 12]] $root_master scan_enable_root]
puts "scan enable: [llength $pins] pins under [llength $leaves] leaf and [llength $roots] root buffers"
set_dont_touch $spare_flops

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, so the scan enable
# (held at 0 in func) would keep its fanout of several thousand pins without
# buffers. Its case is lifted for the repair and set again for the reports.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from placement and repair join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
# With several corners loaded, setup paths are reported at the slowest.
set timing $reports/place_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
utl::redirectFileBegin $reports/place_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

save_stage 4_place
write_verilog $results/4_place.v
write_def $results/4_place.def
