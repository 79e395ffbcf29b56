# ============================================================================
# report.tcl : routed timing of the ECO's top, one mode and corner
# ============================================================================
# The top's shift constraints cannot follow its func ones in a session, and
# a session with several corners gives aclk the slow corner's latency up to
# its divider, so each mode and corner has a session of its own.
source flow/common.tcl
source flow/top/views.tcl
read_db $results/6_final.odb
apply_settings

set mode   $::env(MODE)
set corner $::env(CORNERS)
# The port delays count from the register nearest the clock's mean arrival,
# which the constraints choose as they are read, so the parasitics come
# first.
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_constraints $mode

set setup  [sta::worst_slack -max]
set hold   [sta::worst_slack -min]
set verdict [expr {$setup < 0 || $hold < 0 ? "MISS" : "met"}]
set stream [open $reports/eco1_timing_${mode}_${corner}.txt w]
puts $stream [format "%-5s %-3s setup WNS %8.1f  TNS %8.1f  hold WNS %6.1f  TNS %8.1f  %s" $mode $corner \
    $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min] $verdict]
close $stream
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/eco1_${mode}_${corner}_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/eco1_${mode}_${corner}_hold.txt
report_checks -path_delay min_max -through [get_pins eco1_*/Y] -group_path_count 40 -format end -digits 1 \
    > $reports/eco1_${mode}_${corner}_cells.txt
