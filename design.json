{
  "top": "vls",
  "files": [
    "rtl/vls_pkg.sv",
    "rtl/vls_gf_pkg.sv",
    "rtl/vls.sv",
    "rtl/vls_ahb.sv",
    "rtl/vls_beat_fifo.sv",
    "rtl/vls_clock_gate.sv",
    "rtl/vls_cmd_queue.sv",
    "rtl/vls_conv.sv",
    "rtl/vls_csr.sv",
    "rtl/vls_dec_lane.sv",
    "rtl/vls_enc_lane.sv",
    "rtl/vls_encode.sv",
    "rtl/vls_hold.sv",
    "rtl/vls_intake.sv",
    "rtl/vls_map.sv",
    "rtl/vls_mbist.sv",
    "rtl/vls_reset_sync.sv",
    "rtl/vls_rsp.sv",
    "rtl/vls_sram_hold.sv",
    "rtl/vls_sram_map.sv",
    "rtl/vls_sub.sv",
    "rtl/vls_sync.sv",
    "rtl/vls_tracker.sv",
    "rtl/vls_wr_beat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "sync": false
    }
  ],
  "bench": {
    "top": "vls_tb",
    "files": [
      "model/vls_ref_pkg.sv",
      "tb/vls_tb_pkg.sv",
      "tb/vls_sb_pkg.sv",
      "tb/vls_test_pkg.sv",
      "tb/vls_fe_agent.sv",
      "tb/vls_sched_model.sv",
      "tb/vls_dp_model.sv",
      "tb/vls_ahb_master.sv",
      "tb/vls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=latency",
      "+test=rmw",
      "+test=convert",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset +sram_fault=usrambumacro +sram_fault_word=173 +sram_fault_bit=28 +sram_fault_from_ns=45000",
      "+test=fabric_reset",
      "+test=mbist",
      "+test=mbist +sram_fault=uholdaubank2umacro +sram_fault_until_ns=6000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vls_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vls_func.sdc",
      "constraints/vls_mbist.sdc",
      "constraints/vls_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "On Comparing Functional Fault Coverage and Defect Coverage for Memory Testing",
      "Testing Embedded-Core Based System Chips",
      "Testing Core-Based Systems with Transparent Cores"
    ]
  }
}
