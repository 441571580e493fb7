{
  "top": "rob_release",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_sram_64x64.sv",
    "rtl/rob_release_bank.sv",
    "rtl/rob_counter_pipe.sv",
    "rtl/rob_arbiter.sv",
    "rtl/rob_staging.sv",
    "rtl/rob_credit.sv",
    "rtl/rob_counters.sv",
    "rtl/rob_release.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_sync.sv",
      "rtl/rob_desc_bank.sv",
      "rtl/rob_slice_arrival.sv",
      "rtl/rob_slot_state.sv",
      "rtl/rob_slice_read.sv",
      "rtl/rob_slice.sv",
      "rtl/rob_reset.sv",
      "rtl/rob_ingress.sv",
      "rtl/rob_egress.sv",
      "rtl/rob_regport.sv",
      "rtl/rob_csr.sv",
      "rtl/rob_mbist.sv",
      "rtl/rob_top.sv",
      "tb/rob_ref.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drops",
      "+test=losses",
      "+test=late",
      "+test=credits",
      "+test=polling +counter_pipes +loss_priority",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_slice1-g_bank1-u_bank +stuck_bit=17 +stuck_value=1 +expect_fail=9",
      "+test=bist_fault +stuck_macro=ucountersupipe1 +stuck_bit=40 +stuck_value=0 +expect_fail=35",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2"
    ],
    "instance": "dut.u_release"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_release/config.mk",
    "sdc": [
      "flow/constraints/rob_release.sdc"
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
