--timescale 1ns/1ps
rtl/mbist.v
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
tests/unit/mbist_tb.sv
