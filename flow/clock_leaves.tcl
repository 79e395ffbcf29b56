# ============================================================================
# clock_leaves.tcl : split of wide and slow clock leaves
# ============================================================================
# The builder's sink clusters in the north strip span up to 125 um (half
# perimeter of a leaf's flops and buffer), and a bound on their diameter or
# size (-sink_clustering_max_diameter 30, -sink_clustering_size 10) left
# leaves of 110 to 130 um. The widest, 13 flops on 214 um of wire, reached
# 147 ps of clock slew at TT against 60 ps in run R12. A wide leaf is split
# in two by location, and the group farther from its buffer gets a buffer of
# its own on the same input net. Once the clocks are propagated, the tree
# stage splits again every net to flops, at any level, whose flops' slew in
# the placement estimate or whose width is over its limits.

# First free index of the split buffers' names
proc clock_split_index {block} {
    set index 0
    while {[$block findInst clkbuf_split_$index] ne "NULL"} {
        incr index
    }
    return $index
}

proc leaf_flops {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc half_perimeter {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Two groups by location: seeded with the two pins farthest apart, then
# ten rounds of nearest-centre assignment.
proc split_two {points} {
    set best -1
    foreach a $points {
        foreach b $points {
            set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$d > $best} {
                set best $d
                set centres [list $a $b]
            }
        }
    }
    for {set round 0} {$round < 10} {incr round} {
        set groups {{} {}}
        set index 0
        foreach point $points {
            set distances {}
            foreach centre $centres {
                lappend distances [expr {abs([lindex $point 0] - [lindex $centre 0]) +
                                         abs([lindex $point 1] - [lindex $centre 1])}]
            }
            set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] $index]
            incr index
        }
        set centres {}
        foreach group $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach index $group {
                set sum_x [expr {$sum_x + [lindex $points $index 0]}]
                set sum_y [expr {$sum_y + [lindex $points $index 1]}]
            }
            set count [expr {max(1, [llength $group])}]
            lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    return [list $groups $centres]
}

# Splits the flops of one clock net in two by location. The group farther
# from the net's buffer gets a buffer of its own, a copy of that one on the
# same input net, at the group's centre.
proc split_leaf {block net pins} {
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    set points {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $pins] == 1} {
        # A lone flop gets a buffer of its own beside it.
        set groups  [list {} {0}]
        set centres [list [list $driver_x $driver_y] [lindex $points 0]]
    } else {
        lassign [split_two $points] groups centres
    }
    set far [expr {abs([lindex $centres 0 0] - $driver_x) + abs([lindex $centres 0 1] - $driver_y) >
                   abs([lindex $centres 1 0] - $driver_x) + abs([lindex $centres 1 1] - $driver_y) ? 0 : 1}]
    set index  [clock_split_index $block]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$index]
    set output [odb::dbNet_create $block clknet_split_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach member [lindex $groups $far] {
        set iterm [lindex $pins $member]
        $iterm disconnect
        $iterm connect $output
    }
    lassign [lindex $centres $far] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer [llength [lindex $groups $far]]]
}

# Width of a clock net's flops and buffer (half perimeter, database units)
proc leaf_width {net pins} {
    set points {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    return [half_perimeter [concat $points [list [list $driver_x $driver_y]]]]
}

# Clock nets that a buffer drives and that reach min_flops flops or more, as
# a dict of net to flop pins. Any level of the tree counts, not only the
# builder's leaves: in run R15 a buffer of the east column's third level
# drove 18 flops directly.
proc flop_nets {block {min_flops 2}} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set pins [leaf_flops $net]
        if {[llength $pins] >= $min_flops} {
            dict set found $net $pins
        }
    }
    return $found
}

# Splits every leaf wider than limit (database units, half perimeter of its
# flops and buffer). Returns the old leaf nets that lost pins.
proc split_wide_leaves {block limit} {
    set micron [$block getDbUnitsPerMicron]
    set split 0
    set changed {}
    dict for {net pins} [flop_nets $block] {
        set width [leaf_width $net $pins]
        if {$width <= $limit} continue
        lassign [split_leaf $block $net $pins] buffer moved
        puts [format "clock tree: leaf %s (%d flops, %.1f um) split, %d flops to %s" [$net getName] \
            [llength $pins] [expr {$width / double($micron)}] $moved [$buffer getName]]
        incr split
        lappend changed $net
    }
    puts "clock tree: $split leaves wider than [expr {$limit / $micron}] um split"
    return $changed
}

# Placement estimate, with the top's own trunk and channel parasitics where
# clock_wires.tcl is loaded
proc clock_leaves_estimate {} {
    if {[llength [info commands estimate_with_channel]]} {
        estimate_with_channel -placement
    } else {
        estimate_parasitics -placement
    }
}

# Worst slew at a clock net's flop pins, over the loaded corners (ps)
proc flop_slew {pins} {
    set worst 0.0
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach key {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $key])}]
        }
    }
    return $worst
}

# Splits, in up to rounds rounds, every clock net to min_flops flops or more
# whose flops' slew in the placement estimate exceeds slew_limit (ps) or
# whose width exceeds width_limit (database units). A net to one flop moves
# it to a buffer of its own. Needs propagated clocks. Returns the number of
# nets split.
proc split_slow_leaves {block width_limit slew_limit rounds {min_flops 2}} {
    set micron [$block getDbUnitsPerMicron]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        clock_leaves_estimate
        set split 0
        dict for {net pins} [flop_nets $block $min_flops] {
            set width [leaf_width $net $pins]
            set slew  [flop_slew $pins]
            if {$width <= $width_limit && $slew <= $slew_limit} continue
            lassign [split_leaf $block $net $pins] buffer moved
            puts [format "clock tree: round %d net %s (%d flops, %.1f um, slew %.1f ps) split, %d flops to %s" \
                $round [$net getName] [llength $pins] [expr {$width / double($micron)}] $slew $moved [$buffer getName]]
            incr split
        }
        incr total $split
        if {!$split} break
    }
    clock_leaves_estimate
    set worst 0.0
    set widest 0.0
    dict for {net pins} [flop_nets $block $min_flops] {
        set worst [expr {max($worst, [flop_slew $pins])}]
        set widest [expr {max($widest, [leaf_width $net $pins])}]
    }
    puts [format "clock tree: %d nets split for slew over %.0f ps or width over %.0f um; worst flop clock slew %.1f ps, widest net %.1f um" \
        $total $slew_limit [expr {$width_limit / double($micron)}] $worst [expr {$widest / double($micron)}]]
    return $total
}
