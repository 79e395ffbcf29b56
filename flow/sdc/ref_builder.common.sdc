# ============================================================================
# ref_builder.common.sdc : top constraints shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The histogram macros have a typical view only, so they carry 10% each way.
# The partitions' own views cover every corner and keep the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The clock is driven as by a buffer of the chip's tree. write_timing_model
# counts that buffer into every arc, so the block's views must be written
# without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load         3                                  [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Frame store, west edge
set_input_delay  {*}$outside -max 500 [get_ports fs_*]
set_input_delay  {*}$outside -min 0   [get_ports fs_*]

# Detector, east edge
set_output_delay {*}$outside -max 400 [get_ports det_*]
set_output_delay {*}$outside -min 0   [get_ports det_*]

# Reset and controller phase, south edge
set_input_delay  {*}$outside -max 500 [get_ports {rst_n axi_phase}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n axi_phase}]
