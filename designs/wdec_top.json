{
  "top": "wdec_top",
  "files": [
    "rtl/wdec_pkg.sv",
    "rtl/wdec_apb_slave.sv",
    "rtl/wdec_apb_stage.sv",
    "rtl/wdec_clock_gate.sv",
    "rtl/wdec_cmd_request.sv",
    "rtl/wdec_cmd_respond.sv",
    "rtl/wdec_control.sv",
    "rtl/wdec_dec_assemble.sv",
    "rtl/wdec_dec_fetch.sv",
    "rtl/wdec_dec_jump2.sv",
    "rtl/wdec_dec_jump4.sv",
    "rtl/wdec_dec_length.sv",
    "rtl/wdec_dec_pointer.sv",
    "rtl/wdec_dec_symbol.sv",
    "rtl/wdec_dec_windows.sv",
    "rtl/wdec_dispatch.sv",
    "rtl/wdec_handshake_check.sv",
    "rtl/wdec_in_skid.sv",
    "rtl/wdec_lane.sv",
    "rtl/wdec_lane_beats.sv",
    "rtl/wdec_lane_capture.sv",
    "rtl/wdec_lane_decode.sv",
    "rtl/wdec_lane_slot_tables.sv",
    "rtl/wdec_lane_slots.sv",
    "rtl/wdec_lane_words.sv",
    "rtl/wdec_merge.sv",
    "rtl/wdec_merge_stage.sv",
    "rtl/wdec_out_skid.sv",
    "rtl/wdec_reset_sync.sv",
    "rtl/wdec_spine_broadcast.sv",
    "rtl/wdec_spine_return.sv",
    "rtl/wdec_sram_128x64.sv",
    "rtl/wdec_status_bank.sv",
    "rtl/wdec_status_counter.sv",
    "rtl/wdec_status_errors.sv",
    "rtl/wdec_sync2.sv",
    "rtl/wdec_top.sv"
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
      "tb/wdec_tb_pkg.sv",
      "tb/wdec_tb_if.sv",
      "tb/wdec_tb_env.sv",
      "tb/wdec_tb.sv"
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
    "config": "flow/wdec_top.tcl",
    "sdc": [
      "constraints/wdec_top_func.sdc"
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