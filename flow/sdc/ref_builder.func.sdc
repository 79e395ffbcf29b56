# ============================================================================
# ref_builder.func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# aclk leaves the clock gate of u_clock_divider, which passes every second
# rise of clk (edges 1, 2 and 5). The gate is found by its cell under either
# hierarchy separator, since netlists and layouts name it differently.
set divider_gate [get_cells -hierarchical -filter {ref_name =~ ICGx* && (full_name =~ u_clock_divider/* || full_name =~ u_clock_divider.*)} *]
if {[llength $divider_gate] != 1} { error "u_clock_divider holds [llength $divider_gate] clock gates, not one" }
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $divider_gate -filter {lib_pin_name == GCLK}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds scan_en low, so every scan flip-flop takes its
# D input and every clock gate, the divider's too, follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ref_builder.common.sdc]

# ----------------------------------------------------------------------------
# AXI4-Lite, north edge
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival aclk]
set axi_inputs  [get_ports -filter {direction == input}  s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]

set_input_delay  {*}$axi_outside -max 900 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Test, south edge
# ----------------------------------------------------------------------------
# The chains are idle in functional operation. A small outside budget keeps
# the scan ports timed for setup and hold without binding the layout.
set_input_delay  {*}$outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
