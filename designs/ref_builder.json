{
  "top": "ref_builder",
  "files": [
    "rtl/ref_config.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/compare_exchange.sv",
    "rtl/control_registers.sv",
    "rtl/histogram.sv",
    "rtl/input_stage.sv",
    "rtl/lane_gather.sv",
    "rtl/output_stage.sv",
    "rtl/partition_input.sv",
    "rtl/partition_output.sv",
    "rtl/ref_bank.sv",
    "rtl/ref_builder.sv",
    "rtl/ref_lane.sv",
    "rtl/ref_partition.sv",
    "rtl/regfile_128x64.sv",
    "rtl/revision_bit.sv",
    "rtl/sort_network.sv",
    "rtl/square.sv",
    "rtl/sram_128x64.sv",
    "rtl/tile_control.sv",
    "rtl/tile_tables.sv",
    "rtl/write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ref_builder_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ref_builder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=streaming",
      "+test=registers",
      "+test=histogram",
      "+test=config_sweep",
      "+test=swap_sweep",
      "+test=bad_tiles",
      "+test=resets",
      "+test=reset_sweep",
      "+test=region15",
      "+test=swap_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ref_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "ref_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ref_builder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_positions_per_cycle_per_lane",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}