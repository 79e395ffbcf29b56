name,figure,value
ref_builder,bench_cycles,18483
ref_builder,bench_latency_cycles,17
ref_builder,bench_positions_per_cycle_per_lane,4
ref_builder,bench_stream_end_ns,2028
ref_builder,bench_stream_start_ns,195
ref_builder,cell_area_um2,2367.75
ref_builder,core_area_um2,108444
ref_builder,die_area_um2,108464
ref_builder,excepted_endpoints,0
ref_builder,exceptions,2
ref_builder,hold_slack_ns,0.005018
ref_builder,period_ns,1
ref_builder,power_mw,166.181
ref_builder,setup_slack_ns,0.015104
ref_builder,synth_cells,12202
ref_builder,timed_endpoints,15486
ref_builder,wire_length_um,177217
ref_builder_eco1,bench_cycles,18483
ref_builder_eco1,bench_latency_cycles,17
ref_builder_eco1,bench_positions_per_cycle_per_lane,4
ref_builder_eco1,bench_stream_end_ns,2028
ref_builder_eco1,bench_stream_start_ns,195
ref_builder_eco1,cell_area_um2,2326.46
ref_builder_eco1,core_area_um2,108444
ref_builder_eco1,die_area_um2,108464
ref_builder_eco1,excepted_endpoints,0
ref_builder_eco1,exceptions,2
ref_builder_eco1,hold_slack_ns,0.004505
ref_builder_eco1,period_ns,1
ref_builder_eco1,power_mw,165.082
ref_builder_eco1,setup_slack_ns,0.044361
ref_builder_eco1,synth_cells,12068
ref_builder_eco1,timed_endpoints,15374
ref_builder_eco1,wire_length_um,176086
ref_partition,bench_cycles,18483
ref_partition,bench_latency_cycles,17
ref_partition,bench_positions_per_cycle_per_lane,4
ref_partition,bench_stream_end_ns,2028
ref_partition,bench_stream_start_ns,195
ref_partition,cell_area_um2,4380.56
ref_partition,core_area_um2,19483.5
ref_partition,die_area_um2,19483.5
ref_partition,excepted_endpoints,0
ref_partition,exceptions,2
ref_partition,hold_slack_ns,0.008027
ref_partition,period_ns,1
ref_partition,power_mw,36.6673
ref_partition,setup_slack_ns,0.107826
ref_partition,synth_cells,30883
ref_partition,timed_endpoints,17544
ref_partition,wire_length_um,230458
