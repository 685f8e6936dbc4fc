rtl/wdec_pkg.sv
rtl/wdec_clock_gate.sv
rtl/wdec_sync2.sv
rtl/wdec_reset_sync.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/wdec_apb_slave.sv
rtl/wdec_apb_stage.sv
rtl/wdec_cmd_request.sv
rtl/wdec_cmd_respond.sv
rtl/wdec_status_bank.sv
rtl/wdec_status_counter.sv
rtl/wdec_status_errors.sv
rtl/wdec_control.sv
rtl/wdec_in_skid.sv
rtl/wdec_dispatch.sv
rtl/wdec_spine_broadcast.sv
rtl/wdec_spine_return.sv
rtl/wdec_merge_stage.sv
rtl/wdec_out_skid.sv
rtl/wdec_merge.sv
rtl/wdec_top.sv
tb/unit/top_lane_stub.sv
tb/unit/top_tb.sv
