tb/models/ICGx1_ASAP7_75t_R.sv
rtl/wdec_clock_gate.sv
rtl/wdec_dec_length.sv
rtl/wdec_dec_jump2.sv
rtl/wdec_dec_jump4.sv
rtl/wdec_dec_windows.sv
tb/unit/dec_codec_pkg.sv
tb/unit/dec_windows_tb.sv
