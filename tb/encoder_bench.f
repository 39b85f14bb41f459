rtl/common/dsr_clock_gate.v
rtl/common/dsr_sram_64x256.v
rtl/encoder/dsr_encoder.v
rtl/encoder/enc_bg_rom.v
rtl/encoder/enc_crc.v
rtl/encoder/enc_ldpc.v
rtl/encoder/enc_output.v
rtl/encoder/enc_rotate.v
rtl/encoder/enc_segment.v
sim/ICGx1_ASAP7_75t_R.v
sim/fakeram7_64x256.v
tb/dsr_encoder_tb.sv
