# ============================================================================
# buffer_census.tcl : hold, port and repair buffers of a routed level
# ============================================================================
source flow/common.tcl
if {[info exists ::env(PARTITION_VIEWS)]} {
    source flow/top/views.tcl
}
set census  $::env(CENSUS)
set mode    $::env(MODE)
set corner  $::env(CORNERS)
set started [clock seconds]
if {$corner ne "ff"} {
    error "census: the census is timed at the fast corner alone (CORNERS=ff), not '$corner'"
}
if {$mode ni {func shift}} {
    error "census: no mode '$mode', only func or shift"
}

proc progress {step} {
    puts "census: $step, [expr {[clock seconds] - $::started}] s"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Stage databases in flow order. The first also holds what came before it.
set stages [dict get {
    ref_partition {4_1_global 4_2_scan 4_place 5_cts 6_1_global_route 6_2_detail_route 6_3_eco 6_final}
    ref_builder   {4_1_global 4_2_scan 4_place 5_1_tree 5_2_hold 5_3_hold 5_4_hold 5_cts
                   6_1_global_route 6_2_detail_route 6_3_eco 6_4_eco 6_5_eco 6_final}
} $level]

# missing inputs
set missing {}
foreach file [concat [lmap stage $stages { file join $results $stage.odb }] $results/6_final.spef] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "census: missing [join $missing {, }]"
}

# Sign-off hold slack at FF in this mode, with its start point
set signoff_slack {}
set facts $::env(SIGNOFF_TIMING)/$mode/FF/sta.tsv
if {[file exists $facts]} {
    set stream [open $facts]
    while {[gets $stream line] >= 0} {
        if {![string match "slack\tmin\t*" $line]} continue
        lassign [split $line \t] - - - - slack endpoint startpoint
        set slack [expr {1000.0 * $slack}]
        if {![dict exists $signoff_slack $endpoint] || $slack < [lindex [dict get $signoff_slack $endpoint] 0]} {
            dict set signoff_slack $endpoint [list $slack $startpoint]
        }
    }
    close $stream
} else {
    puts "census: no sign-off slack, $facts is missing"
}

read_db $results/6_final.odb
set block  [ord::get_db_block]
set macros [lmap lef $::env(MACRO_LEF) { file rootname [file tail $lef] }]

# ----------------------------------------------------------------------------
# Families by name
# ----------------------------------------------------------------------------
# Leaf-name pattern, family and class. The class of a placement buffer is
# read from its net below.
set families {
    {^hold\d}                                   hold      ""
    {^eco_hold_}                                hold      ""
    {^(input|output)\d}                         port      "port isolation"
    {^scan_port_buffer_}                        port      "port isolation"
    {^wire\d}                                   repair    "long wire"
    {^load_slew\d}                              repair    "slew or capacitance"
    {^place\d}                                  repair    placement
    {^(rebuffer|split)\d}                       repair    setup
    {^gain\d}                                   repair    fanout
    {^scan_enable_(buffer|leaf|root)_}          repair    fanout
    {^(clkbuf|clkload|clkdly|clknet|delaybuf)}  clock     ""
    {^_}                                        synthesis ""
    {^spare_}                                   spare     ""
}

proc leaf_name {name} {
    lindex [regexp -all -inline {(?:\\.|[^/\\])+} $name] end
}

proc cell_role {master} {
    set cell [$master getName]
    if {[$master isBlock]} {
        return [expr {$cell in $::macros ? "macro" : "partition"}]
    }
    foreach {pattern role} {^(BUF|HB) buffer ^(INV|CKINV) inverter ^(SDF|DFF) register ^ICG gate ^TIE constant} {
        if {[regexp $pattern $cell]} {
            return $role
        }
    }
    return logic
}

# buffers and inverters by name
set members   {}
set unknown   {}
set synthesis 0
set spares    0
foreach inst [$block getInsts] {
    if {[cell_role [$inst getMaster]] ni {buffer inverter}} continue
    set name [$inst getName]
    set leaf [leaf_name $name]
    set family other
    set class  other
    foreach {pattern kind label} $families {
        if {[regexp $pattern $leaf]} {
            set family $kind
            set class  $label
            break
        }
    }
    if {$family eq "synthesis"} {
        incr synthesis
        continue
    }
    # Spare cells carry no signal until a metal-only change connects them.
    if {$family eq "spare"} {
        incr spares
        continue
    }
    if {$family eq "other"} {
        lappend unknown $name
    }
    if {$family eq "clock"} {
        regexp {^[a-z]+} $leaf class
    }
    dict set members $name [dict create inst $inst family $family class $class note ""]
}
progress "[dict size $members] buffers and inverters by name, $synthesis of synthesis and $spares spare cells left out"

# ----------------------------------------------------------------------------
# Stage of each instance
# ----------------------------------------------------------------------------
# The stage is the first of the unbroken run of databases that hold the name
# up to the final one. A name that was dropped and made again is marked.
set present {}
foreach stage [lrange $stages 0 end-1] {
    set database [odb::dbDatabase_create]
    odb::read_db $database $results/$stage.odb
    set stage_block [[$database getChip] getBlock]
    foreach name [dict keys $members] {
        if {[$stage_block findInst $name] ne "NULL"} {
            dict lappend present $name $stage
        }
    }
    odb::dbDatabase_destroy $database
}

# first stage of each name
foreach name [dict keys $members] {
    set held  [expr {[dict exists $present $name] ? [dict get $present $name] : {}}]
    set first 6_final
    foreach stage [lreverse [lrange $stages 0 end-1]] {
        if {$stage ni $held} break
        set first $stage
    }
    dict set members $name stage $first
    if {[llength $held] && [lindex $held 0] ne $first} {
        dict set members $name note "name reused"
    }
}
progress "stages read"

# ----------------------------------------------------------------------------
# Timing at FF
# ----------------------------------------------------------------------------
read_spef -corner $corner $results/6_final.spef
set ::clock_tree_built 1
read_constraints $mode
sta::find_timing
progress "timed in $mode"

proc pin_of {iterm} {
    sta::find_pin [$iterm getName]
}

proc property {pin name} {
    set value [get_property $pin $name]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc clock_arrival {inst side} {
    if {$inst eq "NULL" || [cell_role [$inst getMaster]] ne "register"} {
        return ""
    }
    property [pin_of [$inst findITerm CLK]] arrival_${side}_rise
}

# Late clock arrival at the macro clock pin that times the pin
proc macro_clock_arrival {pin} {
    set path_ends [sta::find_timing_paths -path_delay min -to [list $pin] -endpoint_path_count 1 -group_path_count 1]
    foreach path_end $path_ends {
        return [expr {[[$path_end target_clk_path] arrival] * 1e12}]
    }
    return ""
}

proc figure {value} {
    expr {$value eq "" ? "" : [format %.1f $value]}
}

# ----------------------------------------------------------------------------
# Tracing through buffers and inverters
# ----------------------------------------------------------------------------
proc input_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_of {iterm} {
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc load_count {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    return $loads
}

proc end_kind {iterm role} {
    set pin [[$iterm getMTerm] getName]
    switch $role {
        register  { return [expr {$pin in {D SI SE} ? $pin : "logic"}] }
        gate      { return gate }
        macro     { return macro }
        partition { return partition }
    }
    return logic
}

# Driver of a net, back through buffers and inverters: {kind name instance net}
proc trace_backward {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] NULL $net]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none [$net getName] NULL $net]
        }
        set inst [$driver getInst]
        set role [cell_role [$inst getMaster]]
        if {$role ni {buffer inverter}} {
            return [list $role [get_full_name [pin_of $driver]] $inst $net]
        }
        set net [net_of [input_term $inst]]
    }
    return [list none "" NULL NULL]
}

# Loads of a driver's net, on through buffers and inverters, each with the
# hold buffers on its way and the inversions ahead of each:
# {kind term {{hold inversions} ...} inversions}
proc trace_tree {net} {
    set found {}
    set queue [list [list $net {} 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net holds inversions
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $holds $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set role [cell_role [$inst getMaster]]
            if {$role ni {buffer inverter}} {
                lappend found [list [end_kind $iterm $role] $iterm $holds $inversions]
                continue
            }
            set next $holds
            if {[dict exists $::holds [$inst getName]]} {
                lappend next [list $inst $inversions]
            }
            lappend queue [list [net_of [output_term $inst]] $next [expr {$inversions ^ ($role eq "inverter")}]]
        }
    }
    return $found
}

proc path_class {start ends} {
    if {$start eq "port"} { return "input port" }
    if {"port" in $ends} { return "output port" }
    if {$start eq "partition" || "partition" in $ends} { return "partition pin" }
    if {"macro" in $ends} { return "macro input" }
    if {$start eq "register" && $ends eq "SI"} { return "scan shift" }
    if {$start eq "register" && $ends eq "D"} { return "register to register" }
    return other
}

# Rise and fall delay of a hold buffer, input to output
proc hold_delay {inst edge} {
    set name [$inst getName]
    if {![dict exists $::hold_delays $name]} {
        set input  [pin_of [input_term $inst]]
        set output [pin_of [output_term $inst]]
        foreach side {rise fall} {
            set entry   [property $input arrival_min_$side]
            set arrival [property $output arrival_min_$side]
            dict set ::hold_delays $name $side [expr {$entry eq "" || $arrival eq "" ? 0 : $arrival - $entry}]
        }
    }
    dict get $::hold_delays $name $edge
}

# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------
# A chain is every hold buffer in the buffer tree of one driver: a register,
# port, macro, partition pin or logic gate. Its endpoints are the loads of
# that tree with a hold buffer on their way. The estimate without the chain
# takes off the hold buffers' own delays on that way, edge by edge.
set holds {}
dict for {name member} $members {
    if {[dict get $member family] eq "hold"} {
        dict set holds $name [dict get $member inst]
    }
}

# chain roots
set chains {}
dict for {name inst} $holds {
    set root [trace_backward [net_of [input_term $inst]]]
    dict set chains [lindex $root 1] $root
}

set hold_delays {}
set searched    0
set chained     0
dict for {label root} $chains {
    lassign $root start_kind start start_inst net
    set ends [lmap end [trace_tree $net] { expr {[llength [lindex $end 2]] ? $end : [continue]} }]
    set chain {}
    foreach end $ends {
        foreach hold [lindex $end 2] {
            dict set chain [[lindex $hold 0] getName] 1
        }
    }
    incr chained [dict size $chain]

    # worst endpoint by the estimate without the chain
    set worst ""
    foreach end $ends {
        lassign $end kind term on_way inversions
        set pin [expr {$kind eq "port" ? [sta::find_pin [$term getName]] : [pin_of $term]}]
        set estimate ""
        foreach edge {rise fall} {
            set edge_slack [property $pin slack_min_$edge]
            if {$edge_slack eq ""} continue
            set delays {}
            foreach hold $on_way {
                lassign $hold inst before
                set inverted [expr {$inversions ^ $before}]
                lappend delays [hold_delay $inst [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]]
            }
            set delay [tcl::mathop::+ 0 {*}$delays]
            if {$estimate eq ""} {
                set estimate [dict create kind $kind term $term pin $pin slack $edge_slack delay $delay \
                    delays $delays without [expr {$edge_slack - $delay}] length [llength $on_way]]
            }
            dict set estimate slack [expr {min([dict get $estimate slack], $edge_slack)}]
            if {$edge_slack - $delay < [dict get $estimate without]} {
                dict set estimate without [expr {$edge_slack - $delay}]
                dict set estimate delay   $delay
                dict set estimate delays  $delays
            }
        }
        if {$estimate ne "" && ($worst eq "" || [dict get $estimate without] < [dict get $worst without])} {
            set worst $estimate
        }
    }
    # kinds of endpoint, the worst one where they mix
    set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    if {[llength $kinds] > 1 && [lsearch -regexp $kinds {^(port|partition|macro)$}] < 0 && $worst ne ""} {
        set kinds [list [dict get $worst kind]]
    }
    set endpoint ""
    set end_pin  NULL
    set end_inst NULL
    set end_kind ""
    if {$worst ne ""} {
        set end_pin  [dict get $worst pin]
        set endpoint [get_full_name $end_pin]
        set end_kind [dict get $worst kind]
        set end_inst [expr {$end_kind eq "port" ? "NULL" : [[dict get $worst term] getInst]}]
    }

    # Where logic hides either end, the worst hold path through the worst
    # load names both.
    set resolved netlist
    if {$worst ne "" && ($start_kind ni {register port macro partition} || $end_kind eq "logic")} {
        set resolved "hold path"
        incr searched
        set kinds {}
        foreach path_end [lrange [sta::find_timing_paths -path_delay min -through [list [dict get $worst pin]] \
                                      -endpoint_path_count 1 -group_path_count 1] 0 0] {
            set end_pin   [[$path_end path] pin]
            set start_pin [get_property $path_end startpoint]
            set endpoint  [get_full_name $end_pin]
            set start     [get_full_name $start_pin]
            if {[$start_pin is_top_level_port]} {
                set start_kind port
                set start_inst NULL
            } else {
                set start_inst [sta::sta_to_db_inst [$start_pin instance]]
                set start_kind [cell_role [$start_inst getMaster]]
            }
            if {[$end_pin is_top_level_port]} {
                set end_kind port
                set end_inst NULL
            } else {
                set term     [sta::sta_to_db_pin $end_pin]
                set end_inst [$term getInst]
                set end_kind [end_kind $term [cell_role [$end_inst getMaster]]]
            }
            set kinds [list $end_kind]
        }
    }

    # class and clock arrivals
    set class   [path_class $start_kind $kinds]
    set launch  ""
    set capture ""
    if {$start_kind eq "register" && $end_kind in {D SI}} {
        set launch  [clock_arrival $start_inst min]
        set capture [clock_arrival $end_inst max]
    } elseif {$start_kind eq "register" && $end_kind eq "macro"} {
        set launch  [clock_arrival $start_inst min]
        set capture [macro_clock_arrival $end_pin]
    }
    # slack with and without the chain
    set signoff      ""
    set without      ""
    set delay        ""
    set slack        ""
    set length       0
    set delays       {}
    if {$worst ne ""} {
        set slack   [dict get $worst slack]
        set delay   [dict get $worst delay]
        set delays  [dict get $worst delays]
        set without [dict get $worst without]
        set length  [dict get $worst length]
    }

    # Where the sign-off reads the endpoint lower, the estimate drops by as
    # much. Behind logic the endpoint has other paths, so there the sign-off's
    # path must start where the chain does.
    if {[dict exists $signoff_slack $endpoint]} {
        lassign [dict get $signoff_slack $endpoint] signoff signoff_start
        set same_path [expr {$resolved eq "netlist" || $signoff_start eq $start}]
        if {$without ne "" && $signoff < $slack && $same_path} {
            set without [expr {$without + $signoff - $slack}]
        }
    }

    # spare buffers, the fastest first
    set spare 0
    set carried 0.0
    foreach buffer_delay [lsort -real $delays] {
        set carried [expr {$carried + $buffer_delay}]
        if {$without eq "" || $carried > $without + $delay} break
        incr spare
    }

    foreach name [dict keys $chain] {
        dict set members $name class $class
        dict set members $name hold [list $label [dict size $chain] $length $start_kind $start $end_kind \
            $endpoint [llength $ends] $resolved [figure $launch] [figure $capture] [figure $slack] \
            [figure $delay] [figure $without] $spare [figure $signoff]]
    }
}
if {$chained != [dict size $holds]} {
    error "census: [dict size $holds] hold buffers but $chained in chains"
}
progress "[dict size $holds] hold buffers in [dict size $chains] chains, $searched traced by their hold path"

# ----------------------------------------------------------------------------
# Port, repair and clock buffers
# ----------------------------------------------------------------------------
# Port and repair buffers are grouped by the driver they lead back to. The
# placement's repair names no reason, so its buffers are told apart by that
# group: a tree under one driver, or a single buffer.
# drivers and loads
set roots {}
dict for {name member} $members {
    if {[dict get $member family] ni {port repair clock}} continue
    set inst [dict get $member inst]
    set net  [net_of [input_term $inst]]
    lassign [trace_backward $net] kind driver
    dict set members $name driver "$kind $driver"
    dict set members $name loads [load_count [net_of [output_term $inst]]]
    if {[dict get $member family] ne "clock"} {
        dict lappend roots $driver $name
    }
}

# placement buffers by their group
dict for {driver names} $roots {
    set placed 0
    foreach name $names {
        incr placed [expr {[dict get $members $name class] eq "placement"}]
    }
    foreach name $names {
        dict set members $name tree [llength $names]
        if {[dict get $members $name class] eq "placement"} {
            dict set members $name class [expr {$placed > 1 ? "placement tree" : "placement single"}]
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
file mkdir $census
set table  $census/$level.$mode.csv
set stream [open $table w]
puts $stream [join {level mode instance cell family class stage chain chain_buffers path_buffers start_kind start
    end_kind endpoint ends resolved launch_ps capture_ps slack_ps chain_delay_ps without_ps spare signoff_slack_ps
    driver loads tree note} ,]
dict for {name member} $members {
    set hold [expr {[dict exists $member hold] ? [dict get $member hold] : [lrepeat 16 ""]}]
    set tail {}
    foreach key {driver loads tree} {
        lappend tail [expr {[dict exists $member $key] ? [dict get $member $key] : ""}]
    }
    puts $stream [join [list $level $mode [string map {\\ {}} $name] [[[dict get $member inst] getMaster] getName] \
        [dict get $member family] [dict get $member class] [dict get $member stage] {*}$hold {*}$tail \
        [dict get $member note]] ,]
}
close $stream
progress "[dict size $members] rows in $table"

if {[llength $unknown]} {
    puts "census: [llength $unknown] buffers of no known family: [lrange $unknown 0 19]"
    error "census: [llength $unknown] buffers could not be classified"
}
