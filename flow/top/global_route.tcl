# ============================================================================
# global_route.tcl : top global route, repair and antennas
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_wires.tcl
source flow/partition/reports.tcl
read_db $results/5_cts.odb
apply_settings
top_clock_wires
set ::clock_tree_built 1
read_constraints func

set timing $reports/route_timing.txt
file delete -force $timing

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and the tree on M4 to M7 (apply_settings), with
# M8 and M9 left to the grid. The partitions' abstracts block M1 to M6 over
# them, so only M7 crosses a partition. M2 carries the cells' pin access and
# the doubled M1 rails, so it gives up half of its tracks. Above it a tenth is
# held back: the north strip's histogram and register file nets overflowed
# M4 and M6 by 2,800 with the partition's quarter.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.10

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------
# The trunk's estimate counts its nets at M5's resistance (clock_wires.tcl),
# but the global router chose their layers among the tree's M4 to M7. In run
# R16 clknet_trunk_west_4 ran 82 um on M4 and 37 um on M2 and M3 and clocked
# the north strip about 30 ps late at SS. A trial that gave the whole tree M5
# to M7 kept that net up on a first route, but the route repair's incremental
# passes then moved it to M2 and M3 (run R17, section 5).
#
# So a first global route with the tree on M5 to the top layer gives the
# trunk's nets their guides, and the stage's own route (tree on M4 up, for
# the channel's net, whose estimate is an M4 wire) and its repair follow.
# Before the save, each trunk net other than the channel's gets the first
# route's guides back, provided its pins have not moved. The detailed router
# routes inside a net's guides. The global router's own route of those nets,
# which the stage's estimates read, is left as it is.
proc trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string match clknet_trunk_* $name] && $name ne "clknet_trunk_channel"} {
            lappend nets $net
        }
    }
    return $nets
}

# Each pin's name and mean location.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $x $y]
    }
    return $pins
}

# Guide length a layer, in um, as "M5 90.1 M6 10.2".
proc guide_layers {net} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text $layer [format %.1f [expr {[dict get $lengths $layer] / double($micron)}]]
    }
    return $text
}

proc keep_trunk_guides {block} {
    set kept {}
    foreach net [trunk_nets $block] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set kept [$net getName] [list [net_pins $net] $guides]
        puts "trunk: [$net getName] first route [guide_layers $net]"
    }
    return $kept
}

# The repair's detailed placement shifted a trunk buffer by 1.1 um, out of
# its first route's guides, so the trunk's cells are locked from the first
# route to the save. A net takes its first route's guides back if the same
# pins are on it and each pin that moved lies inside one of those guides;
# otherwise the stage fails.
proc lock_trunk_cells {block} {
    set locked {}
    foreach net [$block getNets] {
        if {![string match clknet_trunk_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    puts "trunk: [llength $locked] cells on the trunk's nets locked"
    return $locked
}

proc restore_trunk_guides {block kept} {
    set restored 0
    dict for {name entry} $kept {
        lassign $entry pins guides
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trunk: $name is gone after the first route"
        }
        set now [net_pins $net]
        if {[lsort [dict keys $now]] ne [lsort [dict keys $pins]]} {
            error "trunk: the pins on $name changed after the first route: [dict keys $now]"
        }
        dict for {pin location} $now {
            if {$location eq [dict get $pins $pin]} continue
            lassign $location x y
            set inside 0
            foreach guide $guides {
                lassign [lindex $guide 2] x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                error "trunk: $pin moved from [dict get $pins $pin] to $location, outside the first route's guides of $name"
            }
        }
        puts "trunk: $name stage route [guide_layers $net]"
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via box congested term jumper
            set created [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested]
            $created setIsConnectedToTerm $term
            $created setIsJumper $jumper
        }
        puts "trunk: $name restored [guide_layers $net]"
        incr restored
    }
    return $restored
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion, an overflow left after the congestion
# iterations stops the stage.
pin_access
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M5-$::env(TOP_LAYER)
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion_trunk.rpt
set trunk_guides [keep_trunk_guides [ord::get_db_block]]
set trunk_cells  [lock_trunk_cells [ord::get_db_block]]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt \
    -verbose

estimate_with_channel -global_routing
report_corner_slack $timing "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction of the routed top of run R08 put 65 pins over the
# 0.32 ns slew limit at SS, the worst at 0.418 ns (31% over), where the
# global-route estimate had them within it. The repair keeps a margin of 30%.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_with_channel -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# With both corners in one session, aclk keeps the slow corner's latency up
# to the divider at the fast corner too, and the repair chased false misses
# between aclk and clk. Those are left out here, since the clock tree stage
# repairs hold one corner a session and the routed database gets an ECO.
set_false_path -hold -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_iterations 1000 -verbose
unset_path_exceptions -hold -to [get_clocks aclk]
unset_path_exceptions -hold -from [get_clocks aclk]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes are inserted only where the technology gives antenna rules.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr rules
    }
}
if {$rules} {
    repair_antennas -iterations 5
    check_placement -verbose
} else {
    puts "antennas: the technology LEF gives no antenna rule, no diode is inserted"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_with_channel -global_routing
report_corner_slack $timing "after route repair"
report_clock_tree $reports/route_clock.txt
report_paths $timing

# The trunk's guides from the first route, after the last change of the
# stage's placement.
puts "trunk: [restore_trunk_guides [ord::get_db_block] $trunk_guides] nets take the first route's guides"
foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
}
save_stage 6_1_global_route
