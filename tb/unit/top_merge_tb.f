rtl/wdec_pkg.sv
rtl/wdec_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/wdec_merge_stage.sv
rtl/wdec_out_skid.sv
rtl/wdec_merge.sv
tb/unit/top_merge_tb.sv
