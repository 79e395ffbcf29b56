# ============================================================================
# clock_tree.tcl : top clock tree, partition balance and repair
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
source flow/partition/reports.tcl
read_db $results/4_place.odb
apply_settings
read_constraints func

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set vt      [string index $::env(TAP_CELL) end]
set timing  $reports/cts_timing.txt
set clocks  $reports/cts_clock.txt
set balance $reports/cts_balance.txt
file delete -force $timing $clocks $balance

# ----------------------------------------------------------------------------
# Macros and partitions off the clock net
# ----------------------------------------------------------------------------
# The tree builder puts macros and hardened blocks on a tree of their own and
# then delays the register tree to match it. The register files' wclk and
# rclk and the partitions' clk are taken off clk for the build and hung on
# the register tree afterwards.
set regfiles   {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        set names {wclk rclk}
    } elseif {$master eq "ref_partition"} {
        set names {clk}
    } else {
        continue
    }
    set pins {}
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {[[$iterm getNet] getName] ne "clk"} {
            error "[$inst getName]/$name is not on clk"
        }
        $iterm disconnect
        lappend pins $iterm
    }
    if {$master eq "ref_partition"} {
        dict set partitions [$inst getName] [lindex $pins 0]
    } else {
        dict set regfiles [$inst getName] $pins
    }
}
puts "clock tree: [dict size $regfiles] register files and [dict size $partitions] partitions taken off clk"

# ----------------------------------------------------------------------------
# Region roots
# ----------------------------------------------------------------------------
# The top's rows lie only in the west and east columns and the north strip.
# A tree over the whole die puts its branch buffers over the partitions, and
# legalization then moved them up to 125 um, with 400 ps of skew. Each
# region gets a root buffer of its own at the middle of its sinks, so that
# its tree stays inside it, and the trunk from the clock pin is buffered
# afterwards. The regions are not delayed to match each other: buffer chains
# that evened them out raised the insertion delay to 600 ps, and the 5% OCV
# on it gave 2,400 hold misses that 4,000 buffers did not repair.
proc region_of {block x y} {
    set micron [$block getDbUnitsPerMicron]
    if {$x < 19.20 * $micron} {
        return west
    } elseif {$x > 269.76 * $micron} {
        return east
    }
    return north
}

set clock_buffer BUFx12_ASAP7_75t_$vt
set clock_master [[ord::get_db] findMaster $clock_buffer]
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [region_of $block $x $y] $iterm
}
set tree_nets {}
dict for {region iterms} $sinks {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $clock_master clkbuf_region_$region]
    set net [odb::dbNet_create $block clk_$region]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend tree_nets clk_$region
    puts "clock tree: [llength $iterms] sinks in the $region region"
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# Nets behind a clock gate get a tree only when they are listed.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets $tree_nets \
    -sink_clustering_enable -repair_clock_nets
repair_clock_nets

# The builder's latency balancing puts a chain of about 25 delay buffers
# ahead of the clock gates, which clocked aclk 700 ps after clk. The chains
# are taken out, and the gates are hung on the tree by measured arrival below.
proc bypass {block inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set removed 0
foreach inst [$block getInsts] {
    if {[string match *delaybuf_* [$inst getName]]} {
        bypass $block $inst
        incr removed
    }
}
puts "clock tree: $removed delay buffers of the latency balancing removed"

# ----------------------------------------------------------------------------
# Histogram macros on the register tree
# ----------------------------------------------------------------------------
# The free tree is walked from clk through buffers alone. A leaf is a buffer
# that drives flop clock pins.
proc register_pin {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

proc free_tree {block} {
    set leaves {}
    set tree {}
    set nets [list [$block findNet clk]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend tree $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[register_pin $iterm]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        dict set leaves [[$driver getInst] getName] [$driver getInst]
                    }
                }
            }
        }
        set nets $next
    }
    return [list [dict values $leaves] $tree]
}

# Each register file gets one buffer for both clock pins, driven by the net
# that feeds the nearest leaf, so that it sees about the flops' insertion
# delay.
lassign [free_tree $block] leaves tree
set index 0
dict for {name pins} $regfiles {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $leaf
        }
    }
    set feed [[$best findITerm A] getNet]
    foreach iterm $pins {
        $iterm connect $feed
    }
    set box [[$block findInst $name] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set place_x [expr {([$box xMin] - $micron) / double($micron)}]
    } else {
        set place_x [expr {([$box xMax] + $micron) / double($micron)}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -load_pins [get_pins [list $name/wclk $name/rclk]] \
        -location [list $place_x [expr {$y / double($micron)}]] \
        -buffer_name clkbuf_regfile_$index -net_name clknet_regfile_$index
    puts [format "clock tree: %s fed from %s (%s), %.1f um from its leaf" $name \
        [$feed getName] [$best getName] [expr {$distance / double($micron)}]]
    incr index
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the top's registers, which
# the SDC reads from the tree once it is built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gates and partitions on the register tree
# ----------------------------------------------------------------------------
# Each branch root (a clock gate's CLK, a partition's clk) is fed from the
# tree net whose arrival at the slow corner is nearest the mean arrival at
# the top's registers less the branch's own delay. The wire to a distant net
# adds delay that the arrival does not show, so distance is charged at
# 0.2 ps/um.
proc pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $times] {
        if {[dict exists $times $clock $corner]} {
            return [sta::time_sta_ui [dict get $times $clock $corner]]
        }
    }
    return ""
}

proc choose_feed {block tree location target corner} {
    lassign $location x y
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set best ""
    set error 1e30
    foreach net $tree {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $micron}]
        set arrival [pin_arrival [get_pins [[$driver getInst] getName]/Y] $corner]
        if {$arrival eq ""} continue
        set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
        if {$cost < $error} {
            set error $cost
            set best $net
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "no clock tree net has an arrival at $corner"
    }
    return [list $best $best_arrival]
}

# Registers behind a gate, through the buffers of its own tree
proc gated_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[register_pin $iterm]} {
                    lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set nets $next
    }
    return $found
}

# A partition's registers see its clock pin's arrival plus the insertion
# delay that its view carries (the mean of the view's shortest and longest
# clock tree paths).
proc view_insertion {corner} {
    set stream [open $::env(PARTITION_VIEWS)/ref_partition_$corner.lib]
    set text [read $stream]
    close $stream
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> shortest] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
        error "the partition view at $corner gives no clock tree path"
    }
    return [expr {($shortest + $longest) / 2.0}]
}

lassign [free_tree $block] leaves tree

set corner [lindex $::env(CORNERS) 0]
set top    [mean_clock_arrival clk $corner]
set on_tree {}
foreach net $tree {
    dict set on_tree [$net getName] 1
}

# Gates: the branch delay is the mean arrival behind the gate less the
# arrival at its CLK.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {![dict exists $on_tree [[$clock_pin getNet] getName]]} continue
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set times {}
    foreach pin $registers {
        lappend times {*}[pin_arrival $pin $corner]
    }
    set branch [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [pin_arrival [get_pins [$inst getName]/CLK] $corner]}]
    lassign [choose_feed $block $tree [$inst getLocation] [expr {$top - $branch}] $corner] feed arrival
    dict set gates [$inst getName] $feed
    puts [format "clock tree: gate %s (%d registers, branch %.1f ps) fed from %s at %.1f ps for %.1f ps" \
        [$inst getName] [llength $registers] $branch [$feed getName] $arrival [expr {$top - $branch}]]
}

# Partitions: the branch delay is a new buffer beside the pin, taken as
# 30 ps, and the view's insertion delay.
set feeds {}
set target [expr {$top - [view_insertion $corner] - 30.0}]
dict for {name pin} $partitions {
    lassign [$pin getAvgXY] found x y
    lassign [choose_feed $block $tree [list $x $y] $target $corner] feed arrival
    dict set feeds $name $feed
    puts [format "clock tree: partition %s fed from %s at %.1f ps for %.1f ps" $name [$feed getName] $arrival $target]
}

# The edits are made in the database, since the resizer's insert_buffer
# stops on the parasitics estimated for the choices above.
dict for {name feed} $gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed
}

set index 0
dict for {name pin} $partitions {
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $clock_master clkbuf_partition_$index]
    set net [odb::dbNet_create $block clknet_partition_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $feeds $name]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round(17.28 * $micron)}] $y
    $buffer setPlacementStatus PLACED
    incr index
}

# Tree buffers left without a load are removed.
set pruned 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr pruned
            set again 1
        }
    }
}
puts "clock tree: $pruned clock buffers without a load removed"

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_corner_slack $timing "after tree"
report_clock_tree $clocks

proc report_balance {file label} {
    set stream [open $file a]
    foreach corner $::env(CORNERS) {
        set top [mean_clock_arrival clk $corner]
        set insertion [view_insertion $corner]
        foreach pin [get_pins u_partition*/clk] {
            set arrival [pin_arrival $pin $corner]
            set line [format "%-12s %-3s %-16s pin %6.1f + view %6.1f = %6.1f  top registers %6.1f  offset %6.1f" \
                $label $corner [get_full_name $pin] $arrival $insertion [expr {$arrival + $insertion}] $top \
                [expr {$arrival + $insertion - $top}]]
            puts $line
            puts $stream $line
        }
        foreach region {west east north} {
            set registers [gated_registers [[ord::get_db_block] findNet clk_$region]]
            if {![llength $registers]} continue
            set times {}
            foreach pin $registers {
                lappend times {*}[pin_arrival $pin $corner]
            }
            set times [lsort -real $times]
            set line [format "%-12s %-3s %-28s registers %6.1f  top registers %6.1f  offset %6.1f  range %6.1f to %6.1f" \
                $label $corner "$region region" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $top \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $top}] [lindex $times 0] [lindex $times end]]
            puts $line
            puts $stream $line
        }
        set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
        foreach gate $gates {
            set registers [gated_registers [[[[ord::get_db_block] findInst [get_full_name $gate]] findITerm GCLK] getNet]]
            if {![llength $registers]} continue
            set times {}
            foreach pin $registers {
                lappend times {*}[pin_arrival $pin $corner]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%-12s %-3s %-28s registers %6.1f  top registers %6.1f  offset %6.1f" \
                $label $corner [get_full_name $gate] $mean $top [expr {$mean - $top}]]
            puts $line
            puts $stream $line
        }
    }
    close $stream
}
report_balance $balance "after tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The scan enable is left free, as at placement, so that hold is also
# repaired on the shift paths into every SI pin.
#
# With both corners in one session, aclk keeps the slow corner's latency up
# to the divider at the fast corner too, about 150 ps late, and hold repair
# chased those false misses with over 1,600 buffers. Hold into aclk is left
# out of this repair, and is judged one corner at a time at sign-off.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
set_false_path -hold -to [get_clocks aclk]
#
# The hold repair is bounded by its iterations, since the top's misses
# between regions and at the partitions' outputs took over 4,000 buffers
# without closing, and the buffer limit stops the stage (RSZ-0060).
repair_timing -hold -hold_margin 15 -max_iterations 1500 -verbose
unset_path_exceptions -hold -to [get_clocks aclk]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slack $timing "after repair"
report_balance $balance "after repair"
report_clock_tree $clocks
report_paths $timing
utl::redirectFileBegin $reports/cts_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

save_stage 5_cts
write_verilog $results/5_cts.v
