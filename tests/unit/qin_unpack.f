--timescale 1ns/1ps
rtl/qin_unpack.v
tests/unit/qin_unpack_tb.sv
