# ============================================================================
# eco.tcl : one session of the hold ECO on a routed level
# ============================================================================
# The partition runs the ECO with both corners loaded, from 6_2_detail_route
# to 6_3_eco. The top runs it once a corner (ECO_INPUT, ECO_OUTPUT), since a
# session with both corners gives aclk the slow corner's latency up to the
# divider at the fast one too; its partitions are read as their views.
#
# eco.py runs this script session by session until the state file says done.
# A session either extracts, reports and repairs, and then routes the changed
# nets, or only routes again. Each session ends after its route, so that the
# detailed router reads the database afresh every time: called a second time
# in one session, it keeps its own copy of the design. A trial on run R18's
# placement, whose first route stopped with DRT-1231, then ended three routes
# in a row with the same 71 violations, although the wires of every net that
# they named had been taken up; the same database and nets routed clean in a
# fresh session.
source flow/common.tcl
if {[info exists ::env(PARTITION_VIEWS)]} {
    source flow/top/views.tcl
}
set eco_input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "6_2_detail_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_3_eco"}]
set eco_work   ${eco_output}_work
set state_file $results/$eco_output.eco_state

# The state between sessions: the next step, the round and route attempt, the
# names of the inserted buffers' counter, the original instance count and the
# setup WNS before the first repair.
if {[file exists $state_file]} {
    set stream [open $state_file]
    set state [read $stream]
    close $stream
} else {
    set state [dict create step repair round 0 attempt 0 index 0 original -1 before {}]
}
proc save_state {} {
    set stream [open $::state_file w]
    puts $stream $::state
    close $stream
}
set step  [dict get $state step]
set round [dict get $state round]
puts "eco: session for step $step, round $round, attempt [dict get $state attempt]"

read_db $results/[expr {$round == 0 && $step eq "repair" ? $eco_input : $eco_work}].odb
apply_settings
set ::clock_tree_built 1

set block  [ord::get_db_block]
set timing $reports/[expr {[info exists ::env(ECO_OUTPUT)] ? "${eco_output}_timing.txt" : "eco_timing.txt"}]
if {$round == 0 && $step eq "repair"} {
    file delete -force $timing
}

# Flat timing at the top reads hold inside the partition 4 to 6 ps worse than
# the partition alone, so every endpoint is repaired to 8 ps beyond the SDC.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]

# The modes judged in one session. The top's shift constraints cannot follow
# its func ones in a session (an input delay with a reference pin cannot be
# replaced), so the top runs a session for each mode. The scan enable is left
# free in the repair, which times the shift paths into every SI pin in func
# too; the shift session adds the AXI inputs, whose budgets count from clk in
# that mode.
set eco_modes [expr {[info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : "func shift"}]

# Slew repair on the extracted route (ECO_SLEW = 1), at the slow corner. The
# routed top of run R12 had 11 pins over the 0.32 ns limit at SS, up to
# 0.352 ns, on nets that global route had estimated within its 30% margin:
# a NOR2x1 drove 60 um of detoured wire in the north strip.
set eco_slew [expr {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW) eq "1"}]

# Wide clock leaves split on the routed top (ECO_SPLIT_LEAVES = 1), for a
# database whose tree was built before the clock tree stage split them.
set eco_split [expr {[info exists ::env(ECO_SPLIT_LEAVES)] && $::env(ECO_SPLIT_LEAVES) eq "1"}]
set split_nets {}

# Setup repair by sizing and buffering on the extracted route
# (ECO_SETUP_MARGIN, ps), in the session's mode and corner. In the top's
# north strip, routed wires can outgrow the global router's estimate. Only
# the nets of changed cells are routed again.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : ""}]

# ----------------------------------------------------------------------------
# Extracted timing of both modes
# ----------------------------------------------------------------------------
# Extraction rewrites the routed wires and drops the router's patches. Each
# signal net's wire is therefore set aside and a copy of it is extracted.
# The kept wires go back before the next route and before the save.
proc keep_wires {block} {
    set kept {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $wire detach
        [odb::dbWire_create $net] append $wire
        dict set kept [$net getName] $wire
    }
    return $kept
}

proc restore_wires {block kept} {
    dict for {name wire} $kept {
        $wire attach [$block findNet $name]
    }
    $block destroyParasitics [$block getNets]
}

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc hold_endpoints {margin args} {
    set pins {}
    foreach end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                     -endpoint_path_count 1 {*}$args] {
        lappend pins [get_full_name [[$end path] pin]]
    }
    return [lsort -unique $pins]
}

# One line a mode and corner. Returns the endpoints under the hold margin in
# either mode, and leaves the functional constraints loaded.
proc report_modes {file label} {
    set stream [open $file a]
    set misses {}
    foreach mode $::eco_modes {
        read_constraints $mode
        foreach corner $::env(CORNERS) {
            set setup [sta::worst_slack -max -corner $corner]
            set hold  [sta::worst_slack -min -corner $corner]
            set pins  [hold_endpoints $::hold_margin -corner $corner]
            dict set ::setup_wns $label $mode $corner $setup
            set slews [sta::max_slew_violation_count]
            dict set ::slew_misses $label $slews
            set line [format "%-10s %-5s %-3s setup WNS %7.1f  hold WNS %6.1f  under %d ps %4d  slew over %d" \
                $label $mode $corner $setup $hold $::hold_margin [llength $pins] $slews]
            puts $line
            puts $stream $line
            foreach pin $pins {
                dict set misses $pin $mode
            }
        }
    }
    # With one mode judged, its constraints stay loaded for the repair.
    if {[llength $::eco_modes] > 1} {
        read_constraints func
    }
    close $stream
    return [dict keys $misses]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The ECO route reads the tree's double-spacing rules against the wires that
# the first route laid at pins, and stalled at 418 spacing markers on M1 and
# M2, each on a tree net, until DRT-1231. The rules are taken off for the
# route and put back after it, so the tree keeps the wires it was routed with.
#
# An ECO route can also stop with DRT-1231 (a pin without access point) on a
# net that was not touched. That net's wires are taken up too, and a new
# session routes again. The router writes to a log of its own, so that an
# error that is recovered from does not fail the stage.
#
# A route can also end with violations that its iterations do not clear: 71
# (33 shorts, 30 end-of-line keep-outs) on run R18's placement, the same
# count from the third iteration to the last. The wires of every net that the
# router's report names are then taken up, and a new session routes again.
# A round whose fourth route still fails or leaves violations fails the stage.
set eco_route_attempts 4

# Nets that a line of the router's log or report names, as net:NAME or as a
# bare net or pin name.
proc named_nets {block lines} {
    set nets {}
    foreach line $lines {
        foreach word [regexp -all -inline {[^\s,'"()]+} $line] {
            set word [string trimright $word .:]
            if {[string match "net:*" $word]} {
                set word [string range $word 4 end]
            }
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $word]]
            }
            if {$net eq "NULL" && [string first / $word] > 0} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc file_lines {path pattern} {
    set stream [open $path]
    set lines [lsearch -all -inline [split [read $stream] \n] $pattern]
    close $stream
    return $lines
}

# Routes the changed nets, the session's only detailed route, and saves the
# work database. Violations or DRT-1231 take up the wires of the nets that
# the router names and leave the next route to a new session.
proc route_session {block} {
    set round   [dict get $::state round]
    set attempt [expr {[dict get $::state attempt] + 1}]
    dict set ::state attempt $attempt
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }

    set drc_report $::reports/eco_drc.rpt
    set route_log $::results/logs/${::eco_output}_route_${round}_$attempt.log
    file delete -force $drc_report
    utl::redirectFileBegin $route_log
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    utl::redirectFileEnd

    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    set nets {}
    if {$failed} {
        if {![string match "*1231*" $message] || $attempt == $::eco_route_attempts} {
            error "eco: detailed route failed ($message), log $route_log"
        }
        set nets [named_nets $block [file_lines $route_log "*DRT-1231*"]]
        if {![dict size $nets]} {
            error "eco: DRT-1231 names no net, log $route_log"
        }
        puts "eco: round $round attempt $attempt stopped by DRT-1231 on [dict keys $nets]"
    } else {
        set violations [drt::detailed_route_num_drvs]
        puts "eco: round $round attempt $attempt ended with $violations violations, log $route_log"
        dict set ::state violations $violations
        if {$violations > 0} {
            if {$attempt == $::eco_route_attempts} {
                error "eco: $violations router violations left after $attempt attempts, report $drc_report"
            }
            if {![file exists $drc_report]} {
                error "eco: $violations router violations and no report $drc_report"
            }
            set nets [named_nets $block [file_lines $drc_report "*srcs:*"]]
            if {![dict size $nets]} {
                error "eco: the report $drc_report names no net for $violations violations"
            }
            puts "eco: violations on [dict size $nets] nets: [dict keys $nets]"
        }
    }
    if {[dict size $nets]} {
        puts "eco: their wires are taken up, and a new session routes again"
        destroy_wires [dict values $nets]
        dict set ::state step route
    } else {
        dict set ::state step repair
        dict set ::state attempt 0
    }
    save_stage $::eco_work
    save_state
}

if {$step eq "route"} {
    route_session $block
    exit
}

# ----------------------------------------------------------------------------
# Extracted timing of both modes
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
set kept [keep_wires $block]
if {$round == 0} {
    extract_corners $results/$eco_input.spef
    set label "before"
    dict set state original [llength [$block getInsts]]
} else {
    extract_corners $results/$eco_output.spef
    set label "round $round"
}
set misses [report_modes $timing $label]
puts "eco: [llength $misses] endpoints under the hold margin: $misses"
if {$round == 0} {
    dict set state before $setup_wns
}

# ----------------------------------------------------------------------------
# Summary, when no round is left to run
# ----------------------------------------------------------------------------
proc slew_left {label} {
    return [expr {$::eco_slew && [dict get $::slew_misses $label] > 0}]
}
proc setup_left {label} {
    if {$::eco_setup_margin eq ""} {
        return 0
    }
    foreach mode $::eco_modes {
        foreach corner $::env(CORNERS) {
            if {[dict get $::setup_wns $label $mode $corner] < $::eco_setup_margin} {
                return 1
            }
        }
    }
    return 0
}
if {!([llength $misses] || [slew_left $label] || [setup_left $label] || ($eco_split && $round == 0)) \
        || $round >= 3} {
    restore_wires $block $kept
    save_stage $eco_output
    file delete -force $results/$eco_work.odb

    set buffers [expr {[llength [$block getInsts]] - [dict get $state original]}]
    set violations [expr {[dict exists $state violations] ? [dict get $state violations] : "no route"}]
    set first  [lindex $::env(CORNERS) 0]
    set stream [open $timing a]
    foreach mode $eco_modes {
        set change [expr {[dict get $setup_wns $label $mode $first] \
            - [dict get $state before before $mode $first]}]
        puts $stream [format "setup WNS change at %s, %-5s  %+.1f ps" $first $mode $change]
    }
    puts $stream "repair rounds                  $round"
    puts $stream "cells added                    $buffers"
    puts $stream "endpoints under the margin     [llength $misses] $misses"
    puts $stream "router violations              $violations"
    puts $stream "pins over the slew limit       [dict get $slew_misses $label]"
    close $stream
    puts "eco: $round rounds, $buffers hold buffers, [llength $misses] endpoints under the hold margin,\
        $violations router violations"
    dict set state step done
    save_state
    exit
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Each round repairs on extracted parasitics, routes and extracts again. The
# resizer's estimate of the nets that it changes can be off the extraction
# (12.0 against 4.7 ps at one macro address pin), so a miss that is left
# after the route gets another round.
incr round
dict set state round $round
set index [dict get $state index]
set split_nets {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold buffers
# The scan enable is left free, so that one repair covers the functional
# and the shift paths. Endpoints that repair_timing leaves (RSZ-0064) get
# a buffer in front of the load pin. BUFx2 in regular Vt is the slowest
# buffer that the platform leaves free.
#
# In a second round, repair_timing read the two misses that extraction
# had left (4.7 ps) and then passed them at 8.0 ps without a change. From
# the second round on, every endpoint that extraction leaves under the
# margin gets the buffer instead.
global_route -start_incremental
if {$eco_split && $round == 1} {
    source flow/clock_leaves.tcl
    set split_nets [split_wide_leaves $block [expr {80 * [$block getDbUnitsPerMicron]}]]
}

# The slew repair, hold repair and endpoint buffers may buffer a net ahead
# of a spare flop's SE or SI pin, and stop on a dont_touch load (RSZ-3006,
# RSZ-3009). The spare flops are freed meanwhile.
set spare_flops [get_cells spare_*_flop]
unset_dont_touch $spare_flops
if {[slew_left $label]} {
    repair_design -slew_margin 10 -verbose
    puts "eco: round $round slew repair, [sta::max_slew_violation_count] pins over left in the estimate"
}
if {[setup_left $label]} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" -verbose
    puts "eco: round $round setup repair, WNS [sta::worst_slack -max] in the estimate"
}
if {$round == 1} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -verbose
    set leftovers [hold_endpoints $hold_margin]
} else {
    set leftovers $misses
}
foreach pin $leftovers {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
}
set_dont_touch $spare_flops
dict set state index $index
puts "eco: round $round buffers [llength $leftovers] endpoints by insert_buffer"

# Placement of the new cells
# Unchanged cells are locked, so that the legalizer moves only new and
# resized ones.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach inst $changed {
    puts [format "eco: round %d %-44s %-20s at %s" $round [$inst getName] \
        [[$inst getMaster] getName] [$inst getLocation]]
}

# Wires of the changed nets
restore_wires $block $kept
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
destroy_wires [dict values $touched]
puts "eco: round $round takes up the wires of [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
dict set state attempt 0
route_session $block
