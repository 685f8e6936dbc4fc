rtl/wdec_pkg.sv
rtl/wdec_clock_gate.sv
rtl/wdec_sram_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
rtl/wdec_lane_beats.sv
rtl/wdec_lane_capture.sv
rtl/wdec_lane_slots.sv
rtl/wdec_lane_slot_tables.sv
rtl/wdec_lane_words.sv
rtl/wdec_lane.sv
rtl/wdec_lane_decode.sv
tb/unit/lane_chunk_pkg.sv
tb/unit/lane_harness.sv
rtl/wdec_dec_assemble.sv
rtl/wdec_dec_fetch.sv
rtl/wdec_dec_jump2.sv
rtl/wdec_dec_jump4.sv
rtl/wdec_dec_length.sv
rtl/wdec_dec_pointer.sv
rtl/wdec_dec_symbol.sv
rtl/wdec_dec_windows.sv
