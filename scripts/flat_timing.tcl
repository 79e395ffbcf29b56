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
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {u_partition0 u_partition1 u_partition2 u_partition3}}]
set no_top_spef [expr {[info exists ::env(NO_TOP_SPEF)] && $::env(NO_TOP_SPEF) eq "1"}]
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
set libraries [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIB)]
if {![llength $libraries]} {
    fail "no Liberty files for corner $corner"
}
foreach path [concat $libraries $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $sdc] {
    require_file $path
}
if {!$no_top_spef} {
    require_file $top_spef
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
foreach lib $libraries {
    read_liberty $lib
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
set scope ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set scope [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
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
    lappend unannotated "$scope $name"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# As in the flow's read_constraints after the tree: the port budgets then
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

progress "constraints read"

# The top's SDC sees the partition through its views, which already carry the
# partition's 10% on its single-view SRAMs. Flat, those SRAMs need it here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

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

# Paths between registers alone. The port budgets count from the mean clock
# arrival of every register, partitions' included, which the top's own
# sign-off, with the partition as a Liberty model, does not see. The worst
# path to every endpoint is searched once, and paths at ports are dropped.
proc is_port {object} {
    return [expr {[get_ports -quiet [get_full_name $object]] ne ""}]
}

proc register_slack {kind} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
                          -sort_by_slack] {
        if {[is_port [get_property $path_end startpoint]] || [is_port [get_property $path_end endpoint]]} continue
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}
lassign [register_slack max] register_setup_wns register_setup_tns register_setup_fails
lassign [register_slack min] register_hold_wns register_hold_tns register_hold_fails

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
progress "slack between registers"
set setup_paths [worst_paths max]
set hold_paths  [worst_paths min]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew [sta::redirect_string_end]

progress "worst paths and skew"

# Late arrival of the rising edge at each register's clock pin, grouped by
# scope (the top's own registers or one partition copy), clock and kind.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set scope  top
    foreach copy $partitions {
        if {[string match $copy/* $name]} {
            set scope $copy
        }
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind   [expr {[string match fake* $master] ? "macros" : "flops"}]
    set names  {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    set label  [expr {[llength $names] ? [join [lsort $names] +] : "none"}]
    dict lappend arrivals [list $scope $label $kind] [get_property $pin arrival_max_rise]
}

set insertion [format "%-14s %-6s %-7s %6s %8s %8s %8s\n" scope clock kind count mean min max]
foreach scope [concat top $partitions] {
    set seen 0
    foreach key [lsort [dict keys $arrivals]] {
        lassign $key key_scope label kind
        if {$key_scope ne $scope} continue
        set values {}
        foreach value [dict get $arrivals $key] {
            if {[string is double -strict $value]} {
                lappend values $value
            }
        }
        if {![llength $values]} {
            lappend problems "$scope: registers of $label ($kind) have no clock arrival"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append insertion [format "%-14s %-6s %-7s %6d %8.1f %8.1f %8.1f\n" $scope $label $kind [llength $values] \
            $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        if {$label ne "none" && $kind eq "flops"} {
            set seen 1
        }
    }
    if {!$seen} {
        lappend problems "$scope: no clocked flip-flops found"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns $register_setup_wns $register_hold_wns] {
    if {![string is double -strict $value]} {
        fail "slack figure '$value' is not a number"
    }
}
set slack [join [list \
    [format "%-22s %9s %12s %8s" paths "WNS" "TNS" failing] \
    [format "%-22s %9.1f %12.1f %8d" "setup, all" $setup_wns $setup_tns $setup_fails] \
    [format "%-22s %9.1f %12.1f %8d" "hold, all" $hold_wns $hold_tns $hold_fails] \
    [format "%-22s %9.1f %12.1f %8d" "setup, register only" $register_setup_wns $register_setup_tns $register_setup_fails] \
    [format "%-22s %9.1f %12.1f %8d" "hold, register only" $register_hold_wns $register_hold_tns $register_hold_fails]] "\n"]
set row [format "%-6s %-6s %9.1f %11.1f %7d %9.1f %10.1f %7d %9.1f %9.1f %6d" $mode $corner \
    $setup_wns $setup_tns $setup_fails $hold_wns $hold_tns $hold_fails $register_setup_wns $register_hold_wns \
    [expr {[clock seconds] - $started}]]

set sections [list \
    "Inputs" [join [list "top netlist     $::env(TOP_NETLIST)" \
                         "top SPEF        [expr {$no_top_spef ? {none (development run, top nets unannotated)} : $top_spef}]" \
                         "partition       $::env(PARTITION_NETLIST)" \
                         "partition SPEF  $::env(PARTITION_SPEF), under $partitions" \
                         "constraints     $sdc" \
                         "libraries       [llength $libraries] files at $corner"] "\n"] \
    "Slack (ps)" $slack \
    "Unannotated nets with loads" [expr {[llength $unannotated] ? [join $unannotated "\n"] : "none"}] \
    "Worst setup paths" $setup_paths \
    "Worst hold paths" $hold_paths \
    "Clock skew" $skew \
    "Insertion delay (ps, late arrival of the rising edge)" $insertion]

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

foreach {kind text} [list setup $setup_paths hold $hold_paths] {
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
puts "report $report"
if {[llength $problems]} {
    fail [join $problems "; "]
}
puts "SUMMARY $row"
puts "FLAT TIMING DONE $mode $corner"
