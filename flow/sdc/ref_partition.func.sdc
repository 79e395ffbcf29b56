# ============================================================================
# ref_partition.func.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds scan_en low, so every scan flip-flop takes its
# D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ref_partition.common.sdc]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# The chains are idle in functional operation. A small outside budget keeps
# the scan ports timed for setup and hold without binding the layout.
set_input_delay  {*}$outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
