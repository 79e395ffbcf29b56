# ============================================================================
# clock_tree.tcl : clock tree, then timing repair on the built tree
# ============================================================================
source flow/common.tcl
source flow/partition/reports.tcl
source flow/clock_leaves.tcl
read_db $results/4_place.odb
apply_settings
read_constraints func

set block  [ord::get_db_block]
set timing $reports/cts_timing.txt
set clocks $reports/cts_clock.txt
file delete -force $timing $clocks

# ----------------------------------------------------------------------------
# Spare flops as sinks
# ----------------------------------------------------------------------------
# The spare flops are dont_touch, and the tree builder stops on a dont_touch
# flop (ODB-0370), since it moves every sink's clock pin. The flag is lifted
# here, so that they are balanced as ordinary sinks and may also meet a port
# buffer or a leaf split, and set again ahead of timing repair.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port meets a buffer first. Without one, the scan ports sit
# straight on the chains' end flops and SI pins, and in_valid on its gates.
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]

# ----------------------------------------------------------------------------
# Bank macros off the clock net
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. Their clock pins are taken off clk for the build and fed
# from the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_pins] macro clock pins taken off clk"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set clock_buffer BUFx12_ASAP7_75t_[string index $::env(TAP_CELL) end]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# Bank macros on the register tree
# ----------------------------------------------------------------------------
# The free tree is walked from clk through buffers alone, so that no macro
# hangs behind a clock gate. A leaf is a buffer that drives flop clock pins.
proc free_leaves {block} {
    set leaves {}
    set nets [list [$block findNet clk]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    lappend next $output
                } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        dict set leaves [[$driver getInst] getName] [$driver getInst]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $leaves]
}

# Each macro gets a BUFx12 of its own, driven by the net that feeds the
# nearest leaf. The macro's clock pin takes 25 fF, and in run R16 a BUFx4
# there clocked the macros 57 ps after their launching flops at FF on
# average, so that their inputs, with a hold time of 50 ps, took 3,633 of the
# partition's 5,812 hold buffers. Those inputs have 380 ps of setup to spare
# at SS.
set leaves [free_leaves $block]
set macro_buffer BUFx12_ASAP7_75t_[string index $::env(TAP_CELL) end]
set clock_net [$block findNet clk]
set index 0
foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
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
    $iterm connect $feed
    set inst  [$iterm getInst]
    set box   [$inst getBBox]
    set micron [$block getDbUnitsPerMicron]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set place_x [expr {([$box xMin] - $micron) / double($micron)}]
    } else {
        set place_x [expr {([$box xMax] + $micron) / double($micron)}]
    }
    insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$inst getName]/clk] \
        -location [list $place_x [expr {$y / double($micron)}]] \
        -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts [format "clock tree: %s fed from %s (%s), %.1f um from its leaf" [$inst getName] \
        [$feed getName] [$best getName] [expr {$distance / double($micron)}]]
    incr index
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the SDC
# reads from the tree once it is built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_corner_slack $timing "after tree"

# ----------------------------------------------------------------------------
# Clock slew at the flops
# ----------------------------------------------------------------------------
# In run R16 the partition's worst clock slew, 49.5 ps at TT, and its worst
# port register, 49.5 ps after the mean at SS against 50, were one flop
# (u_bank3 word_ready) on a wide leaf. Every net to flops whose flops see
# more than 40 ps at SS in the placement estimate, or that spans more than
# 50 um, is split (clock_leaves.tcl).
set micron [$block getDbUnitsPerMicron]
split_slow_leaves $block [expr {50 * $micron}] 40.0 3
detailed_placement
estimate_parasitics -placement
report_corner_slack $timing "after leaf split"

# ----------------------------------------------------------------------------
# Port registers against the delay chains
# ----------------------------------------------------------------------------
# The tree builder delays the ungated branch clk_regs by a chain of buffers
# (delaybuf_*) to meet the gated branches' insertion. Most port registers
# are the input stage's, behind a gate, and the branch's own port registers
# (control, crossbar enables) came 45 to 57 ps after their mean at SS in
# run R16's estimate, 50 to 68 ps in R18's, where sign-off read the worst
# 49.5 and 59.0 ps after it. A delay buffer is taken out of a chain while
# that brings the port register farthest from the mean nearer to it.
proc sequential {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Registers reached from the data inputs and reaching the outputs
proc port_registers {block} {
    set registers {}
    foreach direction {INPUT OUTPUT} {
        set nets {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getIoType] ne $direction || $name in {clk scan_en} || [string match scan_* $name]} continue
            lappend nets [$bterm getNet]
        }
        set seen {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                set terms {}
                if {$direction eq "INPUT"} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            lappend terms $iterm
                        }
                    }
                } elseif {[$net getFirstOutput] ne "NULL"} {
                    lappend terms [$net getFirstOutput]
                }
                foreach iterm $terms {
                    set inst [$iterm getInst]
                    if {[sequential $inst]} {
                        if {[[$iterm getMTerm] getName] ne "CLK"} {
                            dict set registers [$inst getName] $inst
                        }
                        continue
                    }
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        if {($direction eq "INPUT" && [$other isOutputSignal]) ||
                            ($direction eq "OUTPUT" && [$other isInputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $registers]
}

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# Delay buffers that drive the clock of each port register, as a dict of
# buffer name to the port registers behind it
proc chains_above {registers} {
    set chains {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[string match delaybuf_* [$cell getName]]} {
                dict lappend chains [$cell getName] $inst
            }
            set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return $chains
}

proc port_spread {times} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set worst 0.0
    foreach time [dict values $times] {
        set worst [expr {max($worst, abs($time - $mean))}]
    }
    return $worst
}

proc remove_delay_buffer {block name} {
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Each round takes out the delay buffer whose removal, by its own delay in
# the estimate, leaves the smallest worst offset, and stops when none helps.
set registers [port_registers $block]
for {set round 1} {$round <= 4} {incr round} {
    set times {}
    foreach inst $registers {
        dict set times [$inst getName] [clock_arrival $inst]
    }
    set worst [port_spread $times]
    puts [format "clock tree: round %d, %d port registers, worst %.1f ps from their mean at SS" \
        $round [llength $registers] $worst]
    set best ""
    set best_worst $worst
    dict for {name members} [chains_above $registers] {
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                         [get_property [get_pins $name/A] arrival_max_rise]}]
        set trial $times
        foreach inst $members {
            dict set trial [$inst getName] [expr {[dict get $times [$inst getName]] - $delay}]
        }
        set trial_worst [port_spread $trial]
        if {$trial_worst < $best_worst - 1.0} {
            set best $name
            set best_worst $trial_worst
            set best_delay $delay
        }
    }
    if {$best eq ""} break
    remove_delay_buffer $block $best
    estimate_parasitics -placement
    puts [format "clock tree: %s (%.1f ps) taken out, %.1f ps expected" $best $best_delay $best_worst]
}
report_corner_slack $timing "after port balance"
report_clock_tree $clocks

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set_dont_touch $spare_flops

# The scan enable is left free, as at placement, so that hold is also
# repaired on the shift paths into every SI pin.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

# The kit's hold cells, which the platform bars with every *xp* cell, give
# 2.7 times the delay of BUFx2 at FF for 1.4 times its area. With BUFx2
# alone run R16 took 5,793 buffers here.
#
# Over run R16's 4,925 endpoints within 30 ps of a hold miss at FF, the
# routed slack came out 0.7 ps above this stage's estimate on average, and
# 4.1 ps below it at the 5th percentile (17.6 at worst). A 10 ps margin
# leaves the few endpoints beyond it to global route and the hold ECO.
#
# Hold repair may put a delay buffer ahead of a spare flop's SI or SE pin,
# which dont_touch bars (RSZ-3009, no loads left to buffer). The spare flops
# are freed for it alone, since it only adds buffers.
unset_dont_touch $spare_flops
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_touch $spare_flops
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
report_clock_tree $clocks
report_paths $timing
utl::redirectFileBegin $reports/cts_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

save_stage 5_cts
write_verilog $results/5_cts.v
