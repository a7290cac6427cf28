rtl/fp32_fma.v
rtl/hermite_r.v
tests/unit/hermite_r_tb.sv
