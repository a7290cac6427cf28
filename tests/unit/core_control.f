--timescale 1ns/1ps
rtl/sync_2ff.v
rtl/secded_enc.v
rtl/core_regs.v
rtl/sequencer.v
rtl/mbist.v
tests/unit/core_control_tb.sv
