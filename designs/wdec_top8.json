{
  "top": "wdec_top8",
  "files": [
    "build/wdec_top8/src/rtl/wdec_pkg.sv",
    "build/wdec_top8/src/rtl/wdec_apb_slave.sv",
    "build/wdec_top8/src/rtl/wdec_apb_stage.sv",
    "build/wdec_top8/src/rtl/wdec_clock_gate.sv",
    "build/wdec_top8/src/rtl/wdec_cmd_request.sv",
    "build/wdec_top8/src/rtl/wdec_cmd_respond.sv",
    "build/wdec_top8/src/rtl/wdec_control.sv",
    "build/wdec_top8/src/rtl/wdec_dec_assemble.sv",
    "build/wdec_top8/src/rtl/wdec_dec_fetch.sv",
    "build/wdec_top8/src/rtl/wdec_dec_jump2.sv",
    "build/wdec_top8/src/rtl/wdec_dec_jump4.sv",
    "build/wdec_top8/src/rtl/wdec_dec_length.sv",
    "build/wdec_top8/src/rtl/wdec_dec_pointer.sv",
    "build/wdec_top8/src/rtl/wdec_dec_symbol.sv",
    "build/wdec_top8/src/rtl/wdec_dec_windows.sv",
    "build/wdec_top8/src/rtl/wdec_dispatch.sv",
    "build/wdec_top8/src/rtl/wdec_handshake_check.sv",
    "build/wdec_top8/src/rtl/wdec_in_skid.sv",
    "build/wdec_top8/src/rtl/wdec_lane.sv",
    "build/wdec_top8/src/rtl/wdec_lane_beats.sv",
    "build/wdec_top8/src/rtl/wdec_lane_capture.sv",
    "build/wdec_top8/src/rtl/wdec_lane_decode.sv",
    "build/wdec_top8/src/rtl/wdec_lane_slot_tables.sv",
    "build/wdec_top8/src/rtl/wdec_lane_slots.sv",
    "build/wdec_top8/src/rtl/wdec_lane_words.sv",
    "build/wdec_top8/src/rtl/wdec_merge.sv",
    "build/wdec_top8/src/rtl/wdec_merge_stage.sv",
    "build/wdec_top8/src/rtl/wdec_out_skid.sv",
    "build/wdec_top8/src/rtl/wdec_reset_sync.sv",
    "build/wdec_top8/src/rtl/wdec_spine_broadcast.sv",
    "build/wdec_top8/src/rtl/wdec_spine_return.sv",
    "build/wdec_top8/src/rtl/wdec_sram_128x64.sv",
    "build/wdec_top8/src/rtl/wdec_status_bank.sv",
    "build/wdec_top8/src/rtl/wdec_status_counter.sv",
    "build/wdec_top8/src/rtl/wdec_status_errors.sv",
    "build/wdec_top8/src/rtl/wdec_sync2.sv",
    "build/wdec_top8/src/rtl/wdec_top8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdec_tb",
    "files": [
      "build/wdec_top8/src/tb/wdec_tb_pkg.sv",
      "build/wdec_top8/src/tb/wdec_tb_if.sv",
      "build/wdec_top8/src/tb/wdec_tb_env.sv",
      "build/wdec_top8/src/tb/wdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=escapes",
      "+test=raw",
      "+test=sizes",
      "+test=order",
      "+test=tables",
      "+test=errors",
      "+test=resets",
      "+test=backpressure",
      "+test=model",
      "+test=handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chunk_codec.py",
  "macros": [
    "fakeram7_128x64",
    "wdec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdec_top8.tcl",
    "sdc": [
      "constraints/wdec_top8_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
