--timescale 1ns/1ps
rtl/fp32_fma.v
rtl/fp32_seed.v
rtl/pair_stream.v
rtl/pair_setup.v
tests/unit/pair_setup_tb.sv
