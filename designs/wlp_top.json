{
  "top": "wlp_top",
  "files": [
    "rtl/wlp_pkg.sv",
    "rtl/wlp_sync.sv",
    "rtl/wlp_reset_sync.sv",
    "rtl/wlp_clock_mux.sv",
    "rtl/wlp_clock_gate.sv",
    "rtl/wlp_batch_in.sv",
    "rtl/wlp_async_fifo.sv",
    "rtl/wlp_compact.sv",
    "rtl/wlp_coalesce.sv",
    "rtl/wlp_beat_queue.sv",
    "rtl/wlp_port.sv",
    "rtl/wlp_core_reset.sv",
    "rtl/wlp_arbiter.sv",
    "rtl/wlp_context.sv",
    "rtl/wlp_crossbar.sv",
    "rtl/wlp_slot_pool.sv",
    "rtl/wlp_bank_ram.sv",
    "rtl/wlp_launch_buffer.sv",
    "rtl/wlp_ready_queue.sv",
    "rtl/wlp_launcher.sv",
    "rtl/wlp_timeout.sv",
    "rtl/wlp_axi_regs.sv",
    "rtl/wlp_launch_check.sv",
    "rtl/wlp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.88,
      "target_ns": 1.88
    },
    {
      "port": "se_clk[0]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[1]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[2]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[3]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[4]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[5]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[6]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "se_clk[7]",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "se_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wlp_tb",
    "files": [
      "model/wlp_model.sv",
      "tb/wlp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_port",
      "+test=se_ratio",
      "+test=backpressure",
      "+test=contexts",
      "+test=timeout",
      "+test=core_reset",
      "+test=se_reset",
      "+test=cfg_reset",
      "+test=reset_all",
      "+test=random",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wlp_model.sv",
  "macros": [
    "wlp_port",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wlp_top/config.mk",
    "sdc": [
      "flow/wlp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
