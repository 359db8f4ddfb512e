{
  "top": "feedline",
  "files": [
    "build/grade_src/rtl/feedline/feedline_pkg.sv",
    "build/grade_src/rtl/common/clock_gate.sv",
    "build/grade_src/rtl/common/sram_256x64.sv",
    "build/grade_src/rtl/feedline/mult_pipe.sv",
    "build/grade_src/rtl/feedline/lane_projector.sv",
    "build/grade_src/rtl/feedline/projector_datapath.sv",
    "build/grade_src/rtl/feedline/demodulator.sv",
    "build/grade_src/rtl/feedline/tracker_datapath.sv",
    "build/grade_src/rtl/feedline/lane_queue.sv",
    "build/grade_src/rtl/feedline/lane.sv",
    "build/grade_src/rtl/feedline/normalizer.sv",
    "build/grade_src/rtl/feedline/link.sv",
    "build/grade_src/rtl/feedline/ring_node.sv",
    "build/grade_src/rtl/feedline/feedline.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.060, "target_ns": 6.060}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tracker_tb",
    "instance": "dut.u_feedline_0",
    "files": [
      "build/grade_src/rtl/common/sync_2ff.sv",
      "build/grade_src/rtl/common/sram_256x32.sv",
      "build/grade_src/rtl/tracker/reset_sync.sv",
      "build/grade_src/rtl/tracker/sequencer.sv",
      "build/grade_src/rtl/tracker/retune_arbiter.sv",
      "build/grade_src/rtl/tracker/frame_buffer.sv",
      "build/grade_src/rtl/tracker/ring_host.sv",
      "build/grade_src/rtl/tracker/ring_master.sv",
      "build/grade_src/rtl/tracker/tracker.sv",
      "build/grade_src/tb/tracker_model.sv",
      "build/grade_src/tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": ["build/grade_src/tests/cases/tones.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.060",
      "+test=latency +period_ns=6.060",
      "+test=backpressure +seed=1 +period_ns=6.060",
      "+test=ring +period_ns=6.060",
      "+test=resets +period_ns=6.060",
      "+test=modes +period_ns=6.060",
      "+test=tracking +period_ns=6.060",
      "+test=commonmode +period_ns=6.060",
      "+test=fullscale +period_ns=6.060",
      "+test=review +period_ns=6.060",
      "+test=epoch +period_ns=6.060",
      "+test=ranges +period_ns=6.060"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/grade_src/tb/tracker_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/feedline/config.mk", "sdc": ["constraints/feedline_165_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
