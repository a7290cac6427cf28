--timescale 1ns/1ps
rtl/eri_core.v
rtl/reset_sync.v
rtl/sync_2ff.v
rtl/core_regs.v
rtl/secded_enc.v
rtl/secded_dec.v
rtl/sequencer.v
rtl/mbist.v
rtl/qin_unpack.v
rtl/pair_setup.v
rtl/pair_stream.v
rtl/boys.v
rtl/hermite_r.v
rtl/contract_ctl.v
rtl/contract_lane.v
rtl/xbar.v
rtl/out_buf.v
rtl/fp32_fma.v
rtl/fp32_seed.v
rtl/clock_gate.v
rtl/mem_ebuf.v
rtl/mem_boys.v
rtl/mem_rbank.v
rtl/mem_obuf.v
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_2048x39.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeram_256x128.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/core_bist_tb.sv
