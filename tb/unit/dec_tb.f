tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
rtl/wdec_clock_gate.sv
rtl/wdec_sram_128x64.sv
rtl/wdec_dec_fetch.sv
rtl/wdec_dec_length.sv
rtl/wdec_dec_jump2.sv
rtl/wdec_dec_jump4.sv
rtl/wdec_dec_windows.sv
rtl/wdec_dec_pointer.sv
rtl/wdec_dec_symbol.sv
rtl/wdec_dec_assemble.sv
rtl/wdec_lane_decode.sv
tb/unit/dec_codec_pkg.sv
tb/unit/dec_tb.sv
