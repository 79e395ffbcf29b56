# ============================================================================
# ref_builder.shift.sdc : top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en high, so every scan flip-flop takes SI and every
# clock gate passes clk through its test enable. The divider's gate is then
# open as well, so no aclk is defined and its registers are timed on clk.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ref_builder.common.sdc]

# ----------------------------------------------------------------------------
# AXI4-Lite, north edge
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports -filter {direction == input}  s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]

set_input_delay  {*}$outside -max 900 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Test, south edge
# ----------------------------------------------------------------------------
# Tester channels, 5 ns of the 10 ns shift cycle on each side
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
