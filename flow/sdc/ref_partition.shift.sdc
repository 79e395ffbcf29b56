# ============================================================================
# ref_partition.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en high, so every scan flip-flop takes SI and every
# clock gate passes clk through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ref_partition.common.sdc]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# The top's tester budget of 5 ns on each side, and 0.5 ns for the top's
# scan wiring between its pins and the partition's
set_input_delay  {*}$outside -max 5500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
