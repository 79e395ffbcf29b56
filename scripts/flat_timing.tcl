# ============================================================================
# flat_timing.tcl : flat timing of the top and its partition copies
# ============================================================================
# Run by OpenSTA (sta -exit) from the repository root. The session reads one
# corner only: with several, a generated or divided clock mixes the slow
# corner's latency into the fast one.
fconfigure stdout -buffering line
set started    [clock seconds]
set mode       $::env(MODE)
set corner     $::env(CORNER)
set report     $::env(REPORT)
set sinks_file [file rootname $report].sinks.tsv
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {u_partition0 u_partition1 u_partition2 u_partition3}}]
set no_top_spef [expr {[info exists ::env(NO_TOP_SPEF)] && $::env(NO_TOP_SPEF) eq "1"}]
set case_tcl   [expr {[info exists ::env(CASE_TCL)] ? $::env(CASE_TCL) : ""}]
set unannotated_limit 5
set problems {}

proc progress {step} {
    puts "[expr {[clock seconds] - $::started}] s: $step"
}

proc fail {message} {
    puts "FLAT TIMING FAIL: $message"
    exit 1
}

proc require_file {path} {
    if {$path eq "" || ![file readable $path]} {
        fail "file [expr {$path eq {} ? {(none given)} : $path}] is missing"
    }
}

set sdc_variable SDC_[string toupper $mode]
if {![info exists ::env($sdc_variable)]} {
    fail "no constraints for mode $mode ($sdc_variable is not set)"
}
set sdc $::env($sdc_variable)
set top_spef [expr {$no_top_spef ? "" : $::env(TOP_SPEF)}]
set macro_libraries $::env(MACRO_LIB)
set libraries [concat $::env(LIB_[string toupper $corner]) $macro_libraries]
if {![llength $libraries]} {
    fail "no Liberty files for corner $corner"
}
foreach path [concat $libraries $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $sdc] {
    require_file $path
}
if {!$no_top_spef} {
    require_file $top_spef
}
if {$case_tcl ne ""} {
    require_file $case_tcl
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
foreach lib $libraries {
    read_liberty $lib
}

# Each macro Liberty file is named after its one cell.
set macros {}
foreach lib $macro_libraries {
    set name [file rootname [file tail $lib]]
    if {[get_lib_cells -quiet */$name] eq ""} {
        fail "$lib holds no cell $name"
    }
    lappend macros $name
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The partition is read as a Verilog module, so that its copies are linked as
# hierarchical instances and not as the Liberty models of its views.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design ref_builder} message]} {
    fail "ref_builder does not link: $message"
}

set copies [get_cells -quiet -filter {ref_name == ref_partition} *]
set found {}
foreach copy $copies {
    lappend found [get_full_name $copy]
}
if {[lsort $found] ne [lsort $partitions]} {
    fail "the top holds ref_partition copies {$found}, expected {$partitions}"
}
foreach copy $copies {
    if {![get_property $copy is_hierarchical]} {
        fail "[get_full_name $copy] is linked as a leaf cell, not as the partition's netlist"
    }
}

progress "linked"

# Filler and tap cells have no timing view and are expected as black boxes.
set black_boxes {}
foreach cell [get_cells -hierarchical -filter {is_hierarchical == false} *] {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        set master [get_property $cell ref_name]
        if {![string match FILLER* $master] && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
            dict incr black_boxes $master
        }
    }
}
if {[dict size $black_boxes]} {
    fail "cells without a timing view: $black_boxes"
}

# Scope of a pin or instance name: one partition copy, the top, or a port.
proc scope {name} {
    set head [lindex [split $name /] 0]
    if {$head eq $name} {
        return port
    }
    if {$head in $::partitions} {
        return $head
    }
    return top
}

proc level {scope} {
    return [expr {$scope in {top port} ? $scope : "partition"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF holds its nets up to the partition pins, and each copy takes
# the partition's SPEF under its own path. OpenSTA joins them at the pins.
if {!$no_top_spef} {
    read_spef $top_spef
}
foreach copy $partitions {
    read_spef -path $copy $::env(PARTITION_SPEF)
}

progress "parasitics read"

# A driver without a load (dummy clock loads, unread inputs) has no wire to
# annotate and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set heading ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set heading [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$no_top_spef && ![string match u_partition*/* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unparsed line of the annotation report: $line"
    }
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter {direction == input}]
    set ports [get_ports -quiet -of_objects $net -filter {direction == output}]
    if {[llength $loads] + [llength $ports] == 0} continue
    lappend unannotated "$heading $name"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The top's sign-off times the partitions as Liberty models, and its helper
# leaves macros out, so at_mean_arrival there averages the top's own
# flip-flops. Flat, all_registers also returns every partition register and
# macro, which would move the port budgets. It is narrowed to the top's own
# flip-flops while the SDC is read, and restored after.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set pins [expr {[lsearch -glob $args -*_pins] >= 0}]
    set own {}
    foreach object [flat_all_registers {*}$args] {
        if {[::scope [get_full_name $object]] ne "top"} continue
        set cell [expr {$pins ? [get_cells -of_objects $object] : $object}]
        if {[get_property $cell ref_name] in $::macros} continue
        lappend own $object
    }
    return $own
}

# The top's SDC sees the partition through its views, which already carry the
# partition's 10% on its single-view SRAMs. Flat, those SRAMs need it here.
# It is set ahead of the SDC, whose global derates leave it in place, so that
# the timing is updated once.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

set ::clock_tree_built 1
set read_status [catch {read_sdc $sdc} message]
set top_means {}
if {!$read_status} {
    foreach clock [all_clocks] {
        dict set top_means [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$read_status} {
    fail "constraints $sdc: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated after the constraints"
    }
}

# The reference pin that at_mean_arrival chose for each clock
set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    dict set references $clock [string range $key [string length $clock,] end]
}
dict for {clock mean} $top_means {
    if {![dict exists $references $clock]} {
        fail "the port budgets of $clock have no reference pin"
    }
    if {[scope [dict get $references $clock]] ne "top"} {
        fail "the reference pin of $clock, [dict get $references $clock], is not the top's own"
    }
}

progress "constraints read"

if {$case_tcl ne ""} {
    source $case_tcl
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns   [sta::worst_slack -max]
set setup_tns   [sta::total_negative_slack -max]
set setup_fails [sta::endpoint_violation_count max]
set hold_wns    [sta::worst_slack -min]
set hold_tns    [sta::total_negative_slack -min]
set hold_fails  [sta::endpoint_violation_count min]

progress "slack of all paths"

# The worst path to every endpoint, sorted by where it starts and ends: the
# top's ports (input or output side), the top's own registers, inside one
# copy, or across a level (scan ports that go straight to a copy included).
proc endpoint_class {start end} {
    switch -- [level $start],[level $end] {
        port,top - port,port {
            return input
        }
        top,port {
            return output
        }
        top,top {
            return top
        }
    }
    if {$start eq $end} {
        return partition
    }
    return crossing
}

set classes {input output top partition crossing}
set by_class {}
foreach kind {max min} {
    foreach class $classes {
        dict set by_class $kind $class [list 0 "" 0 ""]
    }
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 10000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set class [endpoint_class [scope $start] [scope $end]]
        lassign [dict get $by_class $kind $class] count worst failing example
        set slack [get_property $path_end slack]
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set example "$start -> $end"
        }
        if {$slack < 0} {
            incr failing
        }
        dict set by_class $kind $class [list $count $worst $failing $example]
    }
}

progress "slack by endpoint class"

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Latency of every register and macro clock pin, midway between early and
# late, as the sign-off helper counts it for its mean arrival.
set latencies [::clock_arrival::latencies {}]
if {![dict size $latencies]} {
    fail "no clock reaches a register"
}

# Registers at the ports of each scope: the top's own at the block's ports,
# and each copy's at its pins. Constant inputs have no timing arcs to follow.
proc register_names {pins} {
    set names {}
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $names
}

set port_registers {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach name [dict keys [register_names [concat \
        [sta::get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] \
        [sta::get_fanin -to $outputs -startpoints_only -flat -trace_arcs timing]]]] {
    if {[scope $name] eq "top"} {
        dict set port_registers $name 1
    }
}
set copy_inputs {}
set copy_outputs {}
foreach copy $partitions {
    # A hierarchical pin carries no clock property, so a clock pin is known
    # by the register clock pins in its fanout.
    set pins_in {}
    foreach pin [get_pins -filter {direction == input} $copy/*] {
        set loads [sta::get_fanout -from $pin -endpoints_only -flat -trace_arcs timing]
        if {[llength $loads] && [llength [get_pins -quiet $loads -filter {is_register_clock == 1}]]} continue
        lappend pins_in $pin
    }
    set pins_out [get_pins -filter {direction == output} $copy/*]
    lappend copy_inputs {*}$pins_in
    lappend copy_outputs {*}$pins_out
    foreach name [dict keys [register_names [concat \
            [sta::get_fanout -from $pins_in -endpoints_only -flat -trace_arcs timing] \
            [sta::get_fanin -to $pins_out -startpoints_only -flat -trace_arcs timing]]]] {
        if {[scope $name] eq $copy} {
            dict set port_registers $name 1
        }
    }
}

# One row a clock pin, for level_skew.py
set sinks {}
set stream [open $sinks_file w]
puts $stream "# sinks of $mode at $corner, latency in ps midway between early and late"
dict for {clock mean} $top_means {
    puts $stream "# top_mean\t$clock\t[format %.3f $mean]\t[dict get $references $clock]"
}
puts $stream [join {mode corner clock period scope kind port latency pin} \t]
dict for {clock pins} $latencies {
    set period [get_property [get_clocks $clock] period]
    dict for {pin corners} $pins {
        set name     [get_full_name $pin]
        set instance [get_cells -of_objects $pin]
        set kind     [expr {[get_property $instance ref_name] in $macros ? "macro" : "flop"}]
        set where    [scope $name]
        set latency  [sta::time_sta_ui [lindex [dict values $corners] 0]]
        set port     [dict exists $port_registers [get_full_name $instance]]
        dict lappend sinks [list $clock $where $kind] [list $latency $pin]
        puts $stream [join [list $mode $corner $clock [format %.3f $period] $where $kind $port \
                                [format %.3f $latency] $name] \t]
    }
}
close $stream

# Each copy's own reference, as its SDC would choose it standing alone: the
# flip-flop nearest the mean of its flip-flops. A partition input budget
# counts from this pin's early arrival.
set copy_references {}
foreach copy $partitions {
    if {![dict exists $sinks [list clk $copy flop]]} {
        fail "$copy has no flip-flop on clk"
    }
    set values [dict get $sinks [list clk $copy flop]]
    set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
    set nearest [lindex [lsort -real -index 0 [lmap value $values {
        list [expr {abs([lindex $value 0] - $mean)}] [lindex $value 1]
    }]] 0 1]
    dict set copy_references $copy [list $mean [get_full_name $nearest] [get_property $nearest arrival_min_rise]]
}

progress "clock sinks"

# ----------------------------------------------------------------------------
# Paths across a level
# ----------------------------------------------------------------------------
# The worst path through the copies' pins to each endpoint. Every partition
# port is registered, so these are top to partition, partition to top, and
# partition to partition, besides the scan ports that go straight to a copy.
proc clock_pin {pin} {
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter {is_register_clock == 1}]
}

set crossings {}
set crossing_paths {}
set input_budget ""
foreach kind {max min} {
    set seen {}
    foreach through [list $copy_inputs $copy_outputs] {
        foreach path_end [find_timing_paths -path_delay $kind -through $through -group_path_count 10000000 \
                              -endpoint_path_count 1] {
            set start [get_full_name [get_property $path_end startpoint]]
            set end   [get_full_name [get_property $path_end endpoint]]
            if {[dict exists $seen $end]} continue
            dict set seen $end 1
            set from [scope $start]
            set to   [scope $end]
            set label "[expr {$from eq {port} ? {port} : [level $from]}] to [expr {$to eq {port} ? {port} : [level $to]}]"
            set slack [get_property $path_end slack]
            if {![dict exists $crossings $label $kind]} {
                dict set crossings $label $kind [list 0 "" 0]
            }
            lassign [dict get $crossings $label $kind] count worst failing
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                incr failing
            }
            dict set crossings $label $kind [list $count $worst $failing]

            set capture [expr {$to eq "port" ? "" : [$path_end target_clk_delay] * 1e12}]

            # A partition input's arrival, taken at the top's driver of the
            # pin, sets the budget that would cover this path at the
            # partition's own sign-off.
            set arrival ""
            if {$kind eq "min" && $from eq "top" && $to in $partitions} {
                foreach point [get_property $path_end points] {
                    if {[scope [get_full_name [get_property $point pin]]] ne $to} {
                        set arrival [get_property $point arrival]
                    }
                }
            }
            lappend crossing_paths [list $kind $slack $label $start $end $capture $arrival]
        }
    }
}

# Launch and capture clock arrival, early launch and late capture for hold
# and the other way round for setup. Pin arrivals are read only once the
# path ends are no longer needed.
set paths {}
foreach path $crossing_paths {
    lassign $path kind slack label start end capture arrival
    set launch ""
    if {[scope $start] ne "port"} {
        set launch_pin [clock_pin [get_pins $start]]
        if {[llength $launch_pin] == 1} {
            set launch [get_property $launch_pin [expr {$kind eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]]
        }
    }
    set skew [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
    set margin ""
    if {$arrival ne ""} {
        set margin [expr {$arrival - [lindex [dict get $copy_references [scope $end]] 2]}]
        if {$input_budget eq "" || $margin < [lindex $input_budget 0]} {
            set input_budget [list $margin $start $end]
        }
    }
    lappend paths [list $kind $slack $label $start $end $launch $capture $skew $margin]
}
set crossing_paths $paths
foreach label {"top to partition" "partition to top"} {
    foreach kind {max min} {
        if {![dict exists $crossings $label $kind]} {
            fail "no $label path was found ($kind), so the copies are not linked as expected"
        }
    }
}

# The worst hold path of each kind across a level, in full
sta::redirect_string_begin
foreach label {"top to partition" "partition to top" "partition to partition"} {
    set worst [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $crossing_paths min] $label]
    if {![llength $worst]} continue
    lassign [lindex [lsort -real -index 1 $worst] 0] kind slack label start end
    report_checks -path_delay min -from [clock_pin [get_pins $start]] -to [get_pins $end] -digits 1
}
set crossing_text [sta::redirect_string_end]

progress "paths across a level"

# ----------------------------------------------------------------------------
# Worst paths and skew
# ----------------------------------------------------------------------------
# Each report_checks frees the path ends of the search before it, so the
# endpoints are taken first. Reading a freed path end crashed OpenSTA.
proc worst_paths {kind} {
    set endpoints {}
    foreach path_end [lrange [find_timing_paths -path_delay $kind -group_path_count 5 -endpoint_path_count 1 \
                                  -sort_by_slack] 0 4] {
        lappend endpoints [get_property $path_end endpoint]
    }
    sta::redirect_string_begin
    foreach endpoint $endpoints {
        report_checks -path_delay $kind -to $endpoint -fields {slew cap fanout} -digits 1
    }
    return [sta::redirect_string_end]
}
set setup_paths [worst_paths max]
set hold_paths  [worst_paths min]

sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew [sta::redirect_string_end]

progress "worst paths and skew"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
    if {![string is double -strict $value]} {
        fail "slack figure '$value' is not a number"
    }
}

proc figure {value {format %.1f}} {
    return [expr {$value eq "" ? "-" : [format $format $value]}]
}

set slack [list \
    [format "%-22s %9s %12s %8s" paths WNS TNS failing] \
    [format "%-22s %9.1f %12.1f %8d" "setup, all" $setup_wns $setup_tns $setup_fails] \
    [format "%-22s %9.1f %12.1f %8d" "hold, all" $hold_wns $hold_tns $hold_fails]]
lappend slack "" "Worst path to each endpoint, by where it starts and ends" \
    [format "%-12s %8s %10s %8s %10s %8s  %s" class endpoints setup failing hold failing "worst hold path"]
foreach class $classes {
    lassign [dict get $by_class max $class] count setup setup_failing
    lassign [dict get $by_class min $class] - hold hold_failing example
    lappend slack [format "%-12s %8d %10s %8d %10s %8d  %s" $class $count [figure $setup] $setup_failing \
                       [figure $hold] $hold_failing $example]
}
set slack [join $slack "\n"]

set crossing_table [list [format "%-26s %9s %10s %8s %10s %8s" paths endpoints setup failing hold failing]]
foreach label [lsort [dict keys $crossings]] {
    set counts {}
    foreach kind {max min} {
        lappend counts {*}[expr {[dict exists $crossings $label $kind] ? [dict get $crossings $label $kind] : {0 "" 0}}]
    }
    lassign $counts setup_count setup setup_failing hold_count hold hold_failing
    lappend crossing_table [format "%-26s %9d %10s %8d %10s %8d" $label [expr {max($setup_count, $hold_count)}] \
                                [figure $setup] $setup_failing [figure $hold] $hold_failing]
}
if {![dict exists $crossings "partition to partition"]} {
    lappend crossing_table [format "%-26s %9d %10s %8d %10s %8d" "partition to partition" 0 - 0 - 0]
}
lappend crossing_table "" "Worst hold paths across a level (ps): launch early, capture late, skew = capture - launch" \
    [format "%8s %8s %8s %8s %8s  %-20s %s" slack launch capture skew budget class path]
set shown 0
foreach path [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $crossing_paths min]] {
    lassign $path kind path_slack label start end launch capture path_skew margin
    if {$label in {"port to partition" "partition to port"}} continue
    lappend crossing_table [format "%8.1f %8s %8s %8s %8s  %-20s %s -> %s" $path_slack [figure $launch] [figure $capture] \
                                [figure $path_skew] [figure $margin] $label $start $end]
    if {[incr shown] == 10} break
}

set budget_text "no top to partition hold path"
if {$input_budget ne ""} {
    lassign $input_budget margin start end
    set budget_text [format "%.1f ps, %s -> %s" $margin $start $end]
}

set references_table [list [format "%-14s %-6s %8s  %s" scope clock mean "reference pin"]]
dict for {clock mean} $top_means {
    lappend references_table [format "%-14s %-6s %8.1f  %s (of %d flip-flops)" top $clock $mean \
                                  [dict get $references $clock] [llength [dict get $sinks [list $clock top flop]]]]
}
dict for {copy reference} $copy_references {
    lassign $reference mean pin early
    lappend references_table [format "%-14s %-6s %8.1f  %s (early arrival %.1f)" $copy clk $mean $pin $early]
}

set row [format "%-6s %-6s %9.1f %7d %9.1f %7d %9s %9s %9s %9s %9s %9s %8s %6d" $mode $corner \
    $setup_wns $setup_fails $hold_wns $hold_fails \
    [figure [lindex [dict get $by_class max input] 1]] [figure [lindex [dict get $by_class min input] 1]] \
    [figure [lindex [dict get $by_class max output] 1]] [figure [lindex [dict get $by_class min output] 1]] \
    [figure [lindex [dict get $crossings "top to partition" min] 1]] \
    [figure [lindex [dict get $crossings "partition to top" min] 1]] \
    [figure [expr {$input_budget eq "" ? "" : [lindex $input_budget 0]}]] \
    [expr {[clock seconds] - $started}]]

set sections [list \
    "Inputs" [join [list "top netlist     $::env(TOP_NETLIST)" \
                         "top SPEF        [expr {$no_top_spef ? {none (development run, top nets unannotated)} : $top_spef}]" \
                         "partition       $::env(PARTITION_NETLIST)" \
                         "partition SPEF  $::env(PARTITION_SPEF), under $partitions" \
                         "constraints     $sdc[expr {$case_tcl eq {} ? {} : ", then $case_tcl"}]" \
                         "libraries       [llength $libraries] files at $corner" \
                         "clock sinks     $sinks_file"] "\n"] \
    "Port budget references (ps, mean of the top's own flip-flops)" [join $references_table "\n"] \
    "Slack (ps)" $slack \
    "Paths across a level (ps, worst path to each endpoint)" [join $crossing_table "\n"] \
    "Partition input hold budget (ps, arrival at the pin against the copy's reference)" $budget_text \
    "Unannotated nets with loads" [expr {[llength $unannotated] ? [join $unannotated "\n"] : "none"}] \
    "Worst setup paths" $setup_paths \
    "Worst hold paths" $hold_paths \
    "Worst hold paths across a level" $crossing_text \
    "Clock skew" $skew]

file mkdir [file dirname $report]
set stream [open $report w]
foreach {title text} $sections {
    puts $stream "# [string repeat - 76]\n# $title\n# [string repeat - 76]"
    puts $stream "[string trimright $text]\n"
    if {[string trim $text] eq ""} {
        lappend problems "report section '$title' is empty"
    }
}
close $stream

foreach {kind text} [list setup $setup_paths hold $hold_paths "crossing hold" $crossing_text] {
    if {![regexp {slack} $text]} {
        lappend problems "no $kind path was reported"
    }
}
if {![regexp {skew} $skew]} {
    lappend problems "no clock skew was reported"
}
if {[llength $unannotated] > $unannotated_limit} {
    lappend problems "[llength $unannotated] driven nets lack parasitics (limit $unannotated_limit)"
    puts [join $unannotated "\n"]
}

puts $slack
puts ""
puts [join $crossing_table "\n"]
puts "report $report"
if {[llength $problems]} {
    fail [join $problems "; "]
}
puts "SUMMARY $row"
dict for {label kinds} $crossings {
    foreach kind {max min} {
        if {[dict exists $kinds $kind]} {
            lassign [dict get $kinds $kind] count worst failing
            puts [format "CROSSING %-6s %-6s %-4s %-24s %6d %9.1f %6d" $mode $corner \
                      [expr {$kind eq "max" ? "setup" : "hold"}] $label $count $worst $failing]
        }
    }
}
puts "FLAT TIMING MEASURED $mode $corner"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set misses {}
if {$setup_wns < 0} {
    lappend misses [format "setup WNS %.1f ps on %d endpoints" $setup_wns $setup_fails]
}
if {$hold_wns < 0} {
    lappend misses [format "hold WNS %.1f ps on %d endpoints" $hold_wns $hold_fails]
}
foreach kind {max min} {
    foreach class $classes {
        lassign [dict get $by_class $kind $class] count worst failing example
        if {$failing} {
            lappend misses [format "%s %s paths: %.1f ps on %d endpoints, worst %s" \
                                $class [expr {$kind eq "max" ? "setup" : "hold"}] $worst $failing $example]
        }
    }
}
foreach path $crossing_paths {
    lassign $path kind path_slack label start end launch capture path_skew margin
    if {$path_slack >= 0 || $label in {"port to partition" "partition to port"}} continue
    lappend misses [format "%s %s %s -> %s: slack %.1f ps, launch %s, capture %s, skew %s ps" \
                        [expr {$kind eq "max" ? "setup" : "hold"}] $label $start $end $path_slack \
                        [figure $launch] [figure $capture] [figure $path_skew]]
}
foreach miss [lrange $misses 0 19] {
    puts "FLAT TIMING FAIL: $mode $corner: $miss"
}
if {[llength $misses]} {
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
