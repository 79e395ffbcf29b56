# ============================================================================
# route.tcl : detailed route of the ECO's nets, one a session
# ============================================================================
# Sourced by edit.tcl for the first route. Run alone (ECO_ROUTE_AGAIN = 1),
# it routes the work database that an earlier session left.
#
# The router keeps its own copy of the design when it is called twice in one
# session, so a route that stops with DRT-1231 or ends with violations takes
# up the wires of the nets that the router names and leaves the next route
# to a new session. The tree's double-spacing rules are taken off for the
# route, since the router reads them against the wires that the first route
# laid at pins, and put back after it.

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets that the router names in a log or report line, as net:NAME or as a
# bare net or pin name
proc named_nets {block path pattern} {
    set stream [open $path]
    set lines [lsearch -all -inline [split [read $stream] \n] $pattern]
    close $stream
    set nets {}
    foreach line $lines {
        foreach word [regexp -all -inline {[^\s,'"()]+} $line] {
            set word [string trimprefix [string trimright $word .:] net:]
            set net [$block findNet [string map {\\ ""} $word]]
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

# Every net that the edit touched must have its wire. A net that the global
# router was not told of gets none, and the detailed router reports nothing.
proc unrouted_nets {block path} {
    set stream [open $path]
    set unrouted {}
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    close $stream
    return $unrouted
}

# Writes OUTPUT.odb and the state "done", or OUTPUT_work.odb and "again".
proc route_session {block output attempt} {
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    set drc_report $::reports/${output}_drc.rpt
    set route_log $::results/logs/${output}_route_$attempt.log
    file delete -force $drc_report
    utl::redirectFileBegin $route_log
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    utl::redirectFileEnd
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }

    if {$failed} {
        if {![string match "*1231*" $message]} {
            error "eco: detailed route failed ($message), log $route_log"
        }
        set nets [named_nets $block $route_log "*DRT-1231*"]
        puts "eco: route $attempt stopped by DRT-1231 on [dict keys $nets]"
    } else {
        set violations [drt::detailed_route_num_drvs]
        puts "eco: route $attempt ended with $violations violations, log $route_log"
        set nets {}
        if {$violations > 0} {
            set nets [named_nets $block $drc_report "*srcs:*"]
            puts "eco: violations on [dict size $nets] nets: [dict keys $nets]"
        }
    }
    set unrouted [unrouted_nets $block $::reports/${output}_nets.txt]
    if {!$failed && [llength $unrouted]} {
        error "eco: [llength $unrouted] touched nets have no wire after the route: [lrange $unrouted 0 9]"
    }

    set state $::results/$output.route_state
    if {$failed || [dict size $nets] || ($violations > 0)} {
        if {![dict size $nets]} {
            error "eco: the router names no net, log $route_log"
        }
        destroy_wires [dict values $nets]
        save_stage ${output}_work
        set next again
    } else {
        save_stage $output
        file delete -force $::results/${output}_work.odb
        set next done
    }
    set stream [open $state w]
    puts $stream "$next $attempt"
    close $stream
}

if {[info exists ::env(ECO_ROUTE_AGAIN)] && $::env(ECO_ROUTE_AGAIN) eq "1"} {
    source flow/common.tcl
    source flow/top/views.tcl
    set output $::env(ECO_OUTPUT)
    read_db $results/${output}_work.odb
    apply_settings
    set attempt [expr {[lindex [read [open $results/$output.route_state]] 1] + 1}]
    route_session [ord::get_db_block] $output $attempt
}
