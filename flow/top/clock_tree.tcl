# ============================================================================
# clock_tree.tcl : top clock tree, trunk and branch balance
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_wires.tcl
source flow/clock_leaves.tcl
source flow/partition/reports.tcl
read_db $results/4_place.odb
apply_settings
top_clock_wires
read_constraints func

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set vt      [string index $::env(TAP_CELL) end]
set timing  $reports/cts_timing.txt
set clocks  $reports/cts_clock.txt
set balance $reports/cts_balance.txt
file delete -force $timing $clocks $balance

# ----------------------------------------------------------------------------
# Spare flops as sinks
# ----------------------------------------------------------------------------
# The spare flops are dont_touch, and the tree builder stops on a dont_touch
# flop (ODB-0370), since it moves every sink's clock pin. The flag is lifted
# here, so that the spares on clk join their region's root and those on aclk
# the divider's tree as ordinary sinks, through the leaf splits and the
# balance below, and set again ahead of setup repair.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops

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
# its tree stays inside it. The roots hang on the trunk built below. The
# west column is split in three, since one tree over its 330 um spread its
# registers' arrivals over 50 ps.
proc region_of {block x y} {
    set micron [$block getDbUnitsPerMicron]
    if {$x < 19.20 * $micron} {
        return west_[expr {min(2, int($y / (112.0 * $micron)))}]
    } elseif {$x > 269.76 * $micron} {
        return east
    }
    return north
}

set clock_buffer BUFx12_ASAP7_75t_$vt
set clock_master [[ord::get_db] findMaster $clock_buffer]
set clock_net [$block findNet clk]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        dict set gates [[$iterm getInst] getName] [region_of $block $x $y]
        continue
    }
    dict lappend sinks [region_of $block $x $y] $iterm
}
set tree_nets {}
set roots {}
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
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    dict set roots $region $buffer
    lappend tree_nets clk_$region
    puts "clock tree: [llength $iterms] sinks in the $region region"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The clock pin lies at the south-west corner. The trunk climbs the west
# column, with taps for the partitions beside their clock pins, for the west
# root and for the north root, and reaches the east column through the
# channel between partitions 1 and 2. A trunk through the north strip and
# down the east column had 13 stages and put the east's registers 640 ps
# after the clock pin. The channel's wire has no row for a repeater, and its
# delay does not scale with the cells' from the slow corner to the fast one.
# The branches are balanced with delay buffers once the region trees are
# built.
proc place_buffer {block master name x y} {
    set micron [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {block inst net_name} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
set trunk_nets {}
set feed $clock_net
foreach {name y} {west_0 9.0 west_1 88.0 west_2 171.0 west_3 255.0 west_4 335.0} {
    set inst [place_buffer $block $trunk_master clkbuf_trunk_$name 9.0 $y]
    [$inst findITerm A] connect $feed
    set feed [drive $block $inst clknet_trunk_$name]
    dict set trunk_nets $name $feed
}
set channel [place_buffer $block $trunk_master clkbuf_trunk_channel 14.0 171.0]
[$channel findITerm A] connect [dict get $trunk_nets west_2]
set channel_net [drive $block $channel clknet_trunk_channel]
set east_entry [place_buffer $block $trunk_master clkbuf_trunk_east 274.0 171.0]
[$east_entry findITerm A] connect $channel_net
dict set trunk_nets east [drive $block $east_entry clknet_trunk_east]

# Branch roots and the trunk nets that feed them. A clock gate is a branch
# of its own, fed from the trunk net nearest to it in its region.
proc nearest_net {block nets names x y} {
    set best ""
    set distance 1e30
    foreach name $names {
        set net [dict get $nets $name]
        lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
        set d [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    return $best
}

set west_taps {west_0 west_1 west_2 west_3 west_4}
set region_taps [dict create west_0 $west_taps west_1 $west_taps west_2 $west_taps north {west_4} east {east}]
set branches {}
dict for {region root} $roots {
    lassign [$root getLocation] x y
    dict set branches [$root getName] [nearest_net $block $trunk_nets [dict get $region_taps $region] $x $y]
}
dict for {name region} $gates {
    lassign [[$block findInst $name] getLocation] x y
    dict set branches $name [nearest_net $block $trunk_nets [dict get $region_taps $region] $x $y]
}

# Partitions: a buffer beside each clock pin, fed from the trunk net nearest
# in height.
set index 0
dict for {name pin} $partitions {
    lassign [$pin getAvgXY] found x y
    set buffer [place_buffer $block $clock_master clkbuf_partition_$index 17.28 [expr {$y / double($micron)}]]
    $pin connect [drive $block $buffer clknet_partition_$index]
    dict set branches clkbuf_partition_$index [nearest_net $block $trunk_nets $west_taps [expr {round(9.0 * $micron)}] $y]
    incr index
}

proc branch_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

dict for {name net} $branches {
    [branch_input [$block findInst $name]] connect $net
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
# The builder's wire repair is left out. It found long wires only on the
# trunk, and put a repeater for the channel's wire over a partition, where
# legalization moved it far off.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets $tree_nets \
    -sink_clustering_enable

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------
# Leaves wider than 80 um are split in two (clock_leaves.tcl).
split_wide_leaves $block [expr {80 * $micron}]

# The builder's latency balancing puts a chain of about 25 delay buffers
# ahead of the clock gates, which clocked aclk 700 ps after clk. The chains
# are taken out, and the gates are balanced with the other branches below.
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
    set box [[$block findInst $name] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set place_x [expr {([$box xMin] - $micron) / double($micron)}]
    } else {
        set place_x [expr {([$box xMax] + $micron) / double($micron)}]
    }
    set buffer [place_buffer $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] clkbuf_regfile_$index \
        $place_x [expr {$y / double($micron)}]]
    [$buffer findITerm A] connect $feed
    set net [drive $block $buffer clknet_regfile_$index]
    foreach iterm $pins {
        $iterm connect $net
    }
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
estimate_with_channel -placement

# ----------------------------------------------------------------------------
# Clock slew at the flops
# ----------------------------------------------------------------------------
# Sign-off holds the flops' clock slew to 60 ps at TT on the routed top. In
# run R15 it read 71.8 ps on a third-level east-column net that drove 18
# flops over 60 um, and the routed database gave 79 ps on a north-strip net
# of 16 flops over 123 um, left after one split at 80 um. Over R15's 205 nets
# to flops, this stage's placement estimate at SS came within 8 ps of the
# routed slew at TT wherever the net was narrower than 60 um, and up to 13 ps
# under it on wider ones. In run R18 the worst pin, 58.6 ps at TT, was the
# one flop of a third-level east-column net, 60 um from its buffer on M3
# beside two signal nets (12.5 fF, 1.85 kohm), which the estimate gave 38.0
# ps at SS; a net to one flop was not checked at all. Over R18's 159 nets to
# flops, the routed slew at TT came at most 0.9 ps over the estimate at SS on
# every net narrower than 50 um, and up to 20.6 ps over it on two wider nets
# to one and four flops. Every net to flops, at any level and with any
# number of flops, whose flops see more than 45 ps at SS in the estimate or
# that spans more than 50 um is split (clock_leaves.tcl), in up to three
# rounds, before the branches are balanced. A lone flop gets a buffer beside
# it.
set flop_width_limit [expr {50 * $micron}]
set flop_slew_limit  45.0
split_slow_leaves $block $flop_width_limit $flop_slew_limit 3 1

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $times] {
        if {[dict exists $times $clock $corner]} {
            return [sta::time_sta_ui [dict get $times $clock $corner]]
        }
    }
    return ""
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

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Each branch (a region root, a partition's buffer) reaches its registers
# after an insertion delay of its own. Delay buffers ahead of the earlier
# branches bring each to the latest. Their count is taken from both corners,
# since the trunk's wires scale less than cells from the slow corner to the
# fast one, and is corrected over a few rounds of measurement.
proc branch_arrival {block name corner} {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
    } else {
        set net [[$inst findITerm Y] getNet]
    }
    if {[string match clkbuf_partition_* $name]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "clk"} {
                set pin [get_pins [[$iterm getInst] getName]/clk]
                return [expr {[pin_arrival $pin $corner] + [view_insertion $corner]}]
            }
        }
        error "$name drives no partition clock pin"
    }
    set times {}
    foreach pin [gated_registers $net] {
        lappend times {*}[pin_arrival $pin $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc add_delay {block name master} {
    set input [branch_input [$block findInst $name]]
    set feed [$input getNet]
    set tag [regsub -all {[^A-Za-z0-9]+} $name _]
    set index 0
    while {[$block findInst clkdly_${tag}_$index] ne "NULL"} {
        incr index
    }
    set cell [odb::dbInst_create $block $master clkdly_${tag}_$index]
    set net [odb::dbNet_create $block clknet_dly_${tag}_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $cell setLocation {*}[[$block findInst $name] getLocation]
    $cell setPlacementStatus PLACED
}

# Takes out the delay buffer next to a branch's input, if it has one.
# Returns 1 when one was removed.
proc remove_delay {block name} {
    set input [branch_input [$block findInst $name]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdly_* [[$driver getInst] getName]]} {
        return 0
    }
    set cell [$driver getInst]
    set net [$input getNet]
    set feed [[$cell findITerm A] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    return 1
}

proc delay_count {block name} {
    set count 0
    set input [branch_input [$block findInst $name]]
    while 1 {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkdly_* [[$driver getInst] getName]]} {
            return $count
        }
        incr count
        set input [[$driver getInst] findITerm A]
    }
}

# Each branch is brought to a common target at both corners. A delay
# buffer adds about 17.4 ps at SS and 9.7 ps at FF (run R15: 16 buffers
# ahead of the west_0 root added 278 ps and 155 ps), while the trunk's wires
# scale less, so that one count seldom fits both corners. The count chosen
# for a branch, negative to take buffers out, is the one with the least of
# its offset at SS and 0.6 times its offset at FF. The weight follows the
# port-skew limit, which is the same 50 ps at every corner: the registers'
# spread within a region and the change from placement to routing are about
# 0.6 times as large at FF as at SS, so SS has less room left. In run R15 a
# plain mean of the two corners' counts added a last buffer to the west
# column's roots that put them 26 ps later at SS for 12 ps at FF, and the
# top missed port skew at SS (53.6 ps). Every round is measured before the
# next, and the stage stops on a measured round.
#
# With both corners in one session, aclk keeps the slow corner's latency up
# to the divider at the fast corner too, so the divider's gate is set to the
# north root's arrival at the slow corner, the region of the registers that
# it exchanges data with.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
set cell_delay   {ss 17.4 ff 9.7}
set ff_weight    0.6
set divider      u_clock_divider/u_icg
set stream [open $balance a]
set last_round 6
for {set round 1} {$round <= $last_round} {incr round} {
    estimate_with_channel -placement
    sta::worst_slack -max
    set totals {}
    foreach corner {ss ff} {
        foreach name [dict keys $branches] {
            dict set totals $name $corner [branch_arrival $block $name $corner]
        }
    }
    # The target at each corner is the earliest arrival that every branch
    # can reach: a branch's arrival less its delay buffers, the latest of
    # those over the branches.
    set latest {ss -1e30 ff -1e30}
    dict for {name times} $totals {
        if {$name eq $divider} continue
        set count [delay_count $block $name]
        foreach corner {ss ff} {
            set floor [expr {[dict get $times $corner] - $count * [dict get $cell_delay $corner]}]
            dict set latest $corner [expr {max([dict get $latest $corner], $floor)}]
        }
    }

    # Buffers that each branch lacks (negative: too many)
    set counts {}
    dict for {name times} $totals {
        set short_ss [expr {[dict get $latest ss] - [dict get $times ss]}]
        set short_ff [expr {[dict get $latest ff] - [dict get $times ff]}]
        if {$name eq $divider} {
            set north [dict get $totals clkbuf_region_north]
            set short [expr {[dict get $north ss] - [dict get $times ss]}]
            set count [expr {int(round($short / [dict get $cell_delay ss]))}]
        } else {
            set best 1e30
            set count 0
            set fewest [expr {-[delay_count $block $name]}]
            for {set k $fewest} {$k <= 40} {incr k} {
                set cost [expr {max(abs($short_ss - $k * [dict get $cell_delay ss]),
                                    $ff_weight * abs($short_ff - $k * [dict get $cell_delay ff]))}]
                if {$cost < $best - 0.01} {
                    set best $cost
                    set count $k
                }
            }
        }
        dict set counts $name $count
    }

    # Buffers are only added or taken out while rounds remain to measure
    # them.
    set changed 0
    dict for {name times} $totals {
        set count [dict get $counts $name]
        if {$round == $last_round} {
            set count 0
        }
        set line [format "balance round %d %-26s  ss %6.1f  ff %6.1f  delay buffers %+d" $round $name \
            [dict get $times ss] [dict get $times ff] $count]
        puts $line
        puts $stream $line
        for {set k 0} {$k < $count} {incr k} {
            add_delay $block $name $delay_master
            set changed 1
        }
        for {set k 0} {$k < -$count} {incr k} {
            if {[remove_delay $block $name]} {
                set changed 1
            }
        }
    }
    if {!$changed} break
}
close $stream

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
estimate_with_channel -placement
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
        foreach region [dict keys $::roots] {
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
# Setup repair
# ----------------------------------------------------------------------------
set_dont_touch $spare_flops

# The scan enable is left free, as at placement. Hold is repaired in the next
# stage, one corner a session: with both corners loaded, aclk keeps the slow
# corner's latency up to the divider at the fast corner too, and hold repair
# chased those false misses with thousands of buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_with_channel -placement
report_corner_slack $timing "after setup repair"
split_slow_leaves $block $flop_width_limit $flop_slew_limit 0 1
report_balance $balance "after setup repair"
report_clock_tree $clocks
report_paths $timing

save_stage 5_1_tree
