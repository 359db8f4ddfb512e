{
  "top": "tracker",
  "files": [
    "rtl/feedline/feedline_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/feedline/mult_pipe.sv",
    "rtl/feedline/lane_projector.sv",
    "rtl/feedline/projector_datapath.sv",
    "rtl/feedline/demodulator.sv",
    "rtl/feedline/tracker_datapath.sv",
    "rtl/feedline/lane_queue.sv",
    "rtl/feedline/lane.sv",
    "rtl/feedline/normalizer.sv",
    "rtl/feedline/link.sv",
    "rtl/feedline/ring_node.sv",
    "rtl/feedline/feedline.sv",
    "rtl/tracker/reset_sync.sv",
    "rtl/tracker/sequencer.sv",
    "rtl/tracker/retune_arbiter.sv",
    "rtl/tracker/frame_buffer.sv",
    "rtl/tracker/ring_host.sv",
    "rtl/tracker/ring_master.sv",
    "rtl/tracker/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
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
    "top": "tracker_tb",
    "files": [
      "tb/tracker_model.sv",
      "tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tones.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=ring",
      "+test=resets",
      "+test=modes",
      "+test=tracking",
      "+test=commonmode",
      "+test=fullscale",
      "+test=review",
      "+test=epoch",
      "+test=ranges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tracker_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "feedline"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tracker/config.mk",
    "sdc": [
      "constraints/tracker_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
