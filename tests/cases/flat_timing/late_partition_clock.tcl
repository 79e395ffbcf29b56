# ============================================================================
# late_partition_clock.tcl : delay the clock root buffer of u_partition2
# ============================================================================
# The buffer behind the copy's clock pin is assigned 150 ps, so every register
# of the copy captures late and the top's launches into it miss hold.
set roots {}
foreach pin [get_pins -quiet -of_objects [get_nets u_partition2/clk] -filter {direction == input}] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    lappend roots $pin
}
if {[llength $roots] != 1} {
    error "u_partition2/clk drives [llength $roots] cells, not one root buffer"
}
set root [lindex $roots 0]
set output [get_pins -of_objects [get_cells -of_objects $root] -filter {direction == output}]
set_assigned_delay -cell -from $root -to $output 150
puts "case: [get_full_name $root] to [get_full_name $output] assigned 150 ps"
