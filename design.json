{
  "top": "msr_top",
  "files": [
    "rtl/msr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_hist.sv",
    "rtl/sram_cand.sv",
    "rtl/sram_merge.sv",
    "rtl/smp_capture.sv",
    "rtl/bcast_seq.sv",
    "rtl/weight_bank.sv",
    "rtl/beam_lane.sv",
    "rtl/preamble_corr.sv",
    "rtl/hist_writer.sv",
    "rtl/cand_arb.sv",
    "rtl/slicer.sv",
    "rtl/cand_mgr.sv",
    "rtl/crc_fix.sv",
    "rtl/merge_out.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr.sv",
    "rtl/msr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "apb_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "msr_tb",
    "files": ["tb/msr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=correct",
      "+test=formats",
      "+test=commit",
      "+test=merge",
      "+test=load",
      "+test=lost",
      "+test=backpressure",
      "+test=reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/msr_top/setup.tcl",
    "sdc": ["constraints/msr_top.func.sdc"]
  },
  "goal": {"figure": "bench_decode_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
