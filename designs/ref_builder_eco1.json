{
  "top": "ref_builder",
  "files": [
    "build/eco1/src/rtl/ref_config.sv",
    "build/eco1/src/rtl/axi_lite_slave.sv",
    "build/eco1/src/rtl/clock_divider.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/compare_exchange.sv",
    "build/eco1/src/rtl/control_registers.sv",
    "build/eco1/src/rtl/histogram.sv",
    "build/eco1/src/rtl/input_stage.sv",
    "build/eco1/src/rtl/lane_gather.sv",
    "build/eco1/src/rtl/output_stage.sv",
    "build/eco1/src/rtl/partition_input.sv",
    "build/eco1/src/rtl/partition_output.sv",
    "build/eco1/src/rtl/ref_bank.sv",
    "build/eco1/src/rtl/ref_builder.sv",
    "build/eco1/src/rtl/ref_lane.sv",
    "build/eco1/src/rtl/ref_partition.sv",
    "build/eco1/src/rtl/regfile_128x64.sv",
    "build/eco1/src/rtl/sort_network.sv",
    "build/eco1/src/rtl/square.sv",
    "build/eco1/src/rtl/sram_128x64.sv",
    "build/eco1/src/rtl/tile_control.sv",
    "build/eco1/src/rtl/tile_tables.sv",
    "build/eco1/src/rtl/write_crossbar.sv"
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
      "build/eco1/src/tb/models/fakeram7_128x64.sv",
      "build/eco1/src/tb/models/fakeregfile_128x64.sv",
      "build/eco1/src/tb/ref_builder_tb.sv"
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
      "+test=eco1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/ref_model.py",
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
