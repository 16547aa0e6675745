{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/tile_reset.sv",
    "rtl/tile_control.sv",
    "rtl/tile_staging.sv",
    "rtl/tile_window.sv",
    "rtl/tile_lane.sv",
    "rtl/tile_group.sv",
    "rtl/tile_results.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_top_reset_fanout.sv",
    "rtl/input_stage.sv",
    "rtl/feeder.sv",
    "rtl/sequencer.sv",
    "rtl/weight_fetch.sv",
    "rtl/output_stage_fifo.sv",
    "rtl/output_stage.sv",
    "rtl/register_file.sv",
    "rtl/ring_toggle_sync.sv",
    "rtl/ring_compute.sv",
    "rtl/ring_node.sv",
    "rtl/capture_secded.sv",
    "rtl/capture_memory.sv",
    "rtl/capture_unit.sv",
    "rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=vectors",
      "+test=sets",
      "+test=capture",
      "+test=errors",
      "+test=resets",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "dpd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/dpd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
