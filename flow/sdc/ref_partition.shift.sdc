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
# Tester channels, 4 ns of the 10 ns shift cycle on each side
set_input_delay  {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
