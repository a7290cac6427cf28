rtl/fp32_fma.v
rtl/fp32_seed.v
rtl/secded_enc.v
rtl/secded_dec.v
rtl/boys.v
tests/unit/boys_tb.sv
