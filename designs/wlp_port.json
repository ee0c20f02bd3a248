{
  "top": "wlp_port",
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
    "rtl/wlp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "se_clk",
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
    "port": "core_sync_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst_n",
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
      "rtl/wlp_top.sv",
      "model/wlp_model.sv",
      "tb/wlp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wlp_port/config.mk",
    "sdc": [
      "flow/wlp_port/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
