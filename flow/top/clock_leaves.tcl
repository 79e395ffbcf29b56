# ============================================================================
# clock_leaves.tcl : split of the top's wide clock leaves
# ============================================================================
# The builder's sink clusters in the north strip span up to 125 um (half
# perimeter of a leaf's flops and buffer), and a bound on their diameter or
# size (-sink_clustering_max_diameter 30, -sink_clustering_size 10) left
# leaves of 110 to 130 um. The widest, 13 flops on 214 um of wire, reached
# 147 ps of clock slew at TT against 60 ps in run R12. A wide leaf is split
# in two by location, and the group farther from its buffer gets a buffer of
# its own on the same input net.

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

# Splits every leaf wider than limit (database units, half perimeter of its
# flops and buffer). Returns the old leaf nets that lost pins.
proc split_wide_leaves {block limit} {
    set micron [$block getDbUnitsPerMicron]
    set split 0
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        set pins [leaf_flops $net]
        if {[llength $pins] < 2} continue
        set points {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set width [half_perimeter [concat $points [list [list $driver_x $driver_y]]]]
        if {$width <= $limit} continue
        lassign [split_two $points] groups centres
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
        puts [format "clock tree: leaf %s (%d flops, %.1f um) split, %d flops to %s" [$net getName] \
            [llength $pins] [expr {$width / double($micron)}] [llength [lindex $groups $far]] [$buffer getName]]
        incr split
        lappend changed $net
    }
    puts "clock tree: $split leaves wider than [expr {$limit / $micron}] um split"
    return $changed
}
