{
  "top": "lbt_top",
  "files": [
    "build/lbt_top_eco/src/rtl/common/lbt_clock_gate.sv",
    "build/lbt_top_eco/src/rtl/common/lbt_core_reset.sv",
    "build/lbt_top_eco/src/rtl/common/lbt_reset_sync.sv",
    "build/lbt_top_eco/src/rtl/common/lbt_ring_address_map.sv",
    "build/lbt_top_eco/src/rtl/common/lbt_ring_core_side.sv",
    "build/lbt_top_eco/src/rtl/common/lbt_ring_node.sv",
    "build/lbt_top_eco/src/rtl/common/lbt_sync2.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_cb_bank.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_codebook.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_cov_array.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_cov_lane.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_proj_lane.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_projection.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_sb_regs.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_snapshot.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_sram_256x32.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_sram_256x64.sv",
    "build/lbt_top_eco/src/rtl/partition/lbt_subband.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_cot.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_energy_gather.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_result_fifo.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_result_stream.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_sample_pipe.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_skip_queue.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_slot_ctrl.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_threshold.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_top.sv",
    "build/lbt_top_eco/src/rtl/top/lbt_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/lbt_model.py",
  "macros": [
    "lbt_subband",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "core_rst_n",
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
    "top": "lbt_tb",
    "files": [
      "build/lbt_top_eco/src/tb/lbt_tb_pkg.sv",
      "build/lbt_top_eco/src/tb/lbt_ring_host.sv",
      "build/lbt_top_eco/src/tb/lbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=acceptance",
      "+test=workload",
      "+test=backpressure",
      "+test=cbwrite",
      "+test=rewrite",
      "+test=cot",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=registers",
      "+test=cbcount",
      "+test=scanpick"
    ]
  },
  "flow": {
    "config": "flow/settings/lbt_top.tcl",
    "sdc": [
      "constraints/lbt_top.sdc"
    ]
  }
}
