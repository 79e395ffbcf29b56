# ============================================================================
# ref_partition.common.sdc : partition constraints shared by both modes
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

# The bank macros have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Inputs are driven as by one of the top's scan flip-flops, which register
# every signal into a partition. Outputs load as one register of the top's
# east column with about 15 um of wire (3 fF). The clock is driven as by a
# buffer of the top's tree. write_timing_model counts that buffer into every
# arc, so the partition's views must be written without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R                -pin Y  [get_ports clk]
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -from_pin CLK -pin QN [all_inputs -no_clocks]
set_load         3                                                  [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge
set_input_delay  {*}$outside -max 400 [get_ports {in_* cfg_trim}]
set_input_delay  {*}$outside -min 0   [get_ports {in_* cfg_trim}]

# Reset
set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# East edge
set_output_delay {*}$outside -max 500 [get_ports out_*]
set_output_delay {*}$outside -min 0   [get_ports out_*]
