# ============================================================================
# setup.tcl : setup check and repair of the ECO's route, one step a session
# ============================================================================
# setup.py runs this script a session a step and a mode, at the slow corner:
#
#   check   extracts ECO_INPUT, reads one mode and writes the endpoints whose
#           setup slack is under the margin to the state file. It saves no
#           database, since extraction rewrites the routed wires.
#   repair  reads ECO_INPUT with the check's parasitics and resizes the
#           ECO's own cells on the paths that miss in that mode: the frozen
#           goals allow no start cell resized or moved. The changed cells are
#           legalized with every start cell locked, and their nets are routed
#           as edit.tcl routes (route.tcl).
#
# A repair whose sizing leaves a miss stops the stage before the route. A
# miss that the route brings back stops it at the second check.
#
# ECO_SETUP_MARGIN (ps, default 0) is the slack that an endpoint must reach.
# ECO_SETUP_SCOPE = eco1 judges only the paths through the ECO's cells, so
# that a repair can be exercised on a database that meets setup.
source flow/common.tcl
source flow/top/views.tcl
source eco/route.tcl

set step   $::env(ECO_SETUP_STEP)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set mode   $::env(MODE)
set corner $::env(CORNERS)
set spef   $::env(ECO_SETUP_SPEF)
set state  $::env(ECO_SETUP_STATE)
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set scope  [expr {[info exists ::env(ECO_SETUP_SCOPE)] ? $::env(ECO_SETUP_SCOPE) : "all"}]
if {[llength $corner] != 1} {
    error "eco: the setup step reads one corner, not $corner"
}
if {$scope ni {all eco1}} {
    error "eco: unknown setup scope $scope"
}

read_db $results/$input.odb
apply_settings
set ::clock_tree_built 1
set block [ord::get_db_block]

# The port delays count from the register nearest the clock's mean arrival,
# which the constraints choose as they are read, so the parasitics come
# first.
if {$step eq "check"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
} elseif {$step ne "repair"} {
    error "eco: unknown setup step $step"
}
read_spef $spef
read_constraints $mode

# Endpoints under the margin, with their slack, worst first
proc eco_through {} {
    return [expr {$::scope eq "eco1" ? [list -through [get_pins eco1_*/Y]] : {}}]
}

proc setup_misses {} {
    set through [eco_through]
    set misses {}
    foreach end [sta::find_timing_paths -path_delay max -slack_max $::margin -group_path_count 100000 \
                     -endpoint_path_count 1 -sort_by_slack {*}$through] {
        set pin [[$end path] pin]
        lappend misses [list [get_full_name $pin] [expr {[$end slack] * 1e12}] $pin]
    }
    return $misses
}

proc write_state {verdict misses} {
    set stream [open $::state w]
    puts $stream "$verdict [llength $misses]"
    foreach miss $misses {
        lassign $miss name slack
        puts $stream [format "%s %.1f" $name $slack]
    }
    close $stream
}

set misses [setup_misses]
set worst [sta::worst_slack -max]
puts [format "eco: %s %s %s, setup WNS %.1f ps, %d endpoints under %s ps (scope %s)" \
    $step $mode $corner $worst [llength $misses] $margin $scope]
foreach miss [lrange $misses 0 19] {
    puts [format "eco:   %-60s %7.1f" {*}[lrange $miss 0 1]]
}

if {$step eq "check"} {
    write_state [expr {[llength $misses] ? "miss" : "met"}] $misses
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only the ECO's own cells change, by the drive and threshold of the same
# function, so no net is added and no start cell is touched. On each
# endpoint under the margin, worst first, every ECO cell of its worst path
# tries each master of its function that the platform leaves free, and
# keeps the one that raises the endpoint's slack most without lowering the
# design's WNS below where it stood or below the margin. The resizer is not
# used: with a global route started it asks for route trees of start nets
# that the detailed route has laid (RSZ-0074 on request_write, seen on the
# first trial of this step).
if {![llength $misses]} {
    error "eco: the repair session finds no endpoint under the margin"
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc free_master {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Masters of the same function: the name up to the drive (x1, x2, ...) and
# any threshold of the platform.
proc alternatives {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+?)x[0-9][0-9a-z]*_ASAP7_75t_(R|L|SL)$} $name -> function]} {
        error "eco: the master $name of [$inst getName] has no drive in its name"
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {$other ne $name && [regexp "^${function}x\[0-9\]\[0-9a-z\]*_ASAP7_75t_(R|L|SL)\$" $other]
                && [free_master $other]} {
                lappend found $master
            }
        }
    }
    return $found
}

# The worst path to an endpoint pin, through the ECO's cells in that scope
proc worst_path {pin} {
    return [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
        -endpoint_path_count 1 {*}[eco_through]] 0]
}

proc endpoint_slack {pin} {
    set path [worst_path $pin]
    return [expr {$path ne "" ? [$path slack] * 1e12 : 1e9}]
}

proc path_eco_cells {pin} {
    set path [worst_path $pin]
    if {$path eq ""} {
        return {}
    }
    set cells {}
    foreach path_pin [[$path path] pins] {
        set inst [$::block findInst [get_full_name [$path_pin instance]]]
        if {$inst ne "NULL" && [string match eco1_* [$inst getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

remove_fillers
global_route -start_incremental
set resized {}
foreach round {1 2 3} {
    set progress 0
    foreach miss [setup_misses] {
        lassign $miss name - pin
        foreach inst [path_eco_cells $pin] {
            set now [endpoint_slack $pin]
            set wns [sta::worst_slack -max]
            set floor [expr {min($wns, $margin)}]
            set current [$inst getMaster]
            set best $current
            set best_slack $now
            foreach master [alternatives $inst] {
                $inst swapMaster $master
                set slack [endpoint_slack $pin]
                if {$slack > $best_slack + 0.1 && [sta::worst_slack -max] >= $floor - 0.05} {
                    set best $master
                    set best_slack $slack
                }
            }
            $inst swapMaster $best
            if {$best ne $current} {
                puts [format "eco: round %d %-24s %s -> %s, %s %.1f -> %.1f ps" $round [$inst getName] \
                    [$current getName] [$best getName] $name $now $best_slack]
                dict set resized [$inst getName] $inst
                set progress 1
            }
        }
    }
    if {!$progress} break
}
set left [setup_misses]
puts [format "eco: after sizing, setup WNS %.1f ps, %d endpoints under %s ps" \
    [sta::worst_slack -max] [llength $left] $margin]
# The sizing is judged on the check's parasitics. A miss that it leaves stops
# the stage here, since a route would not mend it.
if {[llength $left]} {
    error [format "eco: %d endpoints stay under %s ps after the repair, first %s at %.1f ps" \
        [llength $left] $margin {*}[lrange [lindex $left 0] 0 1]]
}

# Every change must be an ECO cell.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco: the repair added the cell $name"
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        if {![string match eco1_* $name]} {
            error "eco: the repair resized the start cell $name"
        }
        lappend changed $inst
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: the repair removed cells"
}
if {![llength $changed]} {
    error "eco: the repair changed no cell, so no endpoint under the margin can improve"
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $changed} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set stream [open $reports/${output}_cells.txt w]
set dbu [$block getDbUnitsPerMicron]
puts $stream [format "%-24s %-22s %-22s %9s %9s" cell was master x_um y_um]
foreach inst $changed {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set was [expr {[dict exists $masters $name] ? [dict get $masters $name] : "added"}]
    puts $stream [format "%-24s %-22s %-22s %9.3f %9.3f" $name $was [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $stream
puts "eco: the setup repair changed [llength $changed] cells"

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
destroy_wires [dict values $touched]
set stream [open $reports/${output}_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "eco: wires of [dict size $touched] nets taken up"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
route_session $block $output 1
