{
  "top": "dmma_core",
  "files": [
    "rtl/dmma_sram.v",
    "rtl/dmma_clock_gate.v",
    "rtl/dmma_sync.v",
    "rtl/tile/dmma_tile.v",
    "rtl/tile/dmma_tile_compressor.v",
    "rtl/tile/dmma_tile_fma.v",
    "rtl/tile/dmma_tile_lza.v",
    "rtl/tile/dmma_tile_lzc.v",
    "rtl/tile/dmma_tile_operand.v",
    "rtl/tile/dmma_tile_prefix_adder.v",
    "rtl/tile/dmma_tile_stage_l1.v",
    "rtl/tile/dmma_tile_stage_l2.v",
    "rtl/tile/dmma_tile_stage_l3.v",
    "rtl/tile/dmma_tile_stage_l4.v",
    "rtl/tile/dmma_tile_stage_m1.v",
    "rtl/tile/dmma_tile_stage_m2.v",
    "rtl/tile/dmma_tile_stage_s0.v",
    "rtl/core/dmma_core.v",
    "rtl/core/dmma_core_a_feeder.v",
    "rtl/core/dmma_core_command.v",
    "rtl/core/dmma_core_compute.v",
    "rtl/core/dmma_core_drain.v",
    "rtl/core/dmma_core_gather.v",
    "rtl/core/dmma_core_host.v",
    "rtl/core/dmma_core_load.v",
    "rtl/core/dmma_core_slice.v",
    "rtl/core/dmma_core_spine_stage.v",
    "rtl/core/dmma_core_status.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmma_tb",
    "files": [
      "tb/dmma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ieee",
      "+test=random +seed=1",
      "+test=chain",
      "+test=stall +seed=2",
      "+test=hazard",
      "+test=errors",
      "+test=ahb",
      "+test=reset_core +seed=4",
      "+test=reset_ahb +seed=5",
      "+test=reset_min +seed=3",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dmma_model.py",
  "macros": [
    "fakeram_256x64",
    "dmma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmma_core/setup.tcl",
    "sdc": [
      "constraints/dmma_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
