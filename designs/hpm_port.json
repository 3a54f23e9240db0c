{
  "top": "hpm_port",
  "files": [
    "rtl/hpm_pkg.sv",
    "rtl/hpm_clock_gate.sv",
    "rtl/hpm_sync_fifo.sv",
    "rtl/hpm_sram_128x64.sv",
    "rtl/hpm_sram_256x64.sv",
    "rtl/hpm_sram_256x32.sv",
    "rtl/hpm_classifier.sv",
    "rtl/hpm_downstream.sv",
    "rtl/hpm_function_table.sv",
    "rtl/hpm_window_check.sv",
    "rtl/hpm_msix_remap.sv",
    "rtl/hpm_upstream.sv",
    "rtl/hpm_tag_tracker.sv",
    "rtl/hpm_flr_engine.sv",
    "rtl/hpm_own_queue.sv",
    "rtl/hpm_ring_node.sv",
    "rtl/hpm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hpm_tb",
    "files": [
      "rtl/hpm_sync.sv",
      "rtl/hpm_reset_sync.sv",
      "rtl/hpm_spine_stage.sv",
      "rtl/hpm_arbiter_fifo.sv",
      "rtl/hpm_arbiter_credits.sv",
      "rtl/hpm_arbiter.sv",
      "rtl/hpm_completion_return.sv",
      "rtl/hpm_ring_ctrl_ring_side.sv",
      "rtl/hpm_ring_ctrl_core_side.sv",
      "rtl/hpm_ring_ctrl.sv",
      "rtl/hpm_top.sv",
      "model/hpm_ref_model.sv",
      "tb/hpm_bench_pkg.sv",
      "tb/hpm_scoreboard.sv",
      "tb/hpm_host_agent.sv",
      "tb/hpm_qm_agent.sv",
      "tb/hpm_ring_agent.sv",
      "tb/hpm_bench_env.sv",
      "tb/hpm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_port",
      "+test=latency",
      "+test=host_stall",
      "+test=random_stall",
      "+test=flr_vf",
      "+test=flr_pf",
      "+test=timeout",
      "+test=resets",
      "+test=registers",
      "+test=reset_access",
      "+test=cases"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/hpm_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/settings.tcl",
    "sdc": [
      "constraints/hpm_port.func.sdc"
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
