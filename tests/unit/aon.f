--timescale 1ns/1ps
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
rtl/eri_engine.v
rtl/eri_aon.v
rtl/row_stage.v
rtl/apb_regs.v
rtl/pwr_ctl.v
rtl/iso_clamp.v
rtl/clamp_and.v
rtl/sync_2ff.v
rtl/reset_sync.v
tests/unit/aon_core_standin.sv
tests/unit/aon_tb.sv
