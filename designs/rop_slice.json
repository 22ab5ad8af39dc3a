{
  "top": "rop_slice",
  "files": [
    "rtl/rop_sram_128x64.sv",
    "rtl/rop_sram_64x64.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_bank_hash.sv",
    "rtl/rop_age_matrix.sv",
    "rtl/rop_sb_write_queue.sv",
    "rtl/rop_scoreboard.sv",
    "rtl/rop_wait_queue.sv",
    "rtl/rop_release_fifo.sv",
    "rtl/rop_release_queue.sv",
    "rtl/rop_intake.sv",
    "rtl/rop_grant.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_tb",
    "files": [
      "rtl/rop_reset_control.sv",
      "rtl/rop_top_staging.sv",
      "rtl/rop_top_intake_queue.sv",
      "rtl/rop_top_dispatch.sv",
      "rtl/rop_top_release_edge.sv",
      "rtl/rop_top_wake.sv",
      "rtl/rop_top_counters.sv",
      "rtl/rop_top_status_sync.sv",
      "rtl/rop_ahb_regs.sv",
      "rtl/rop_top.sv",
      "tb/rop_tb_pkg.sv",
      "tb/rop_ref_model.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=ahb",
      "+test=protocol,cases",
      "+test=reuse",
      "+test=parity",
      "+test=group3",
      "+test=overlap +seed=2",
      "+test=group3 +seed=2"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rop_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rop_slice.sdc"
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
