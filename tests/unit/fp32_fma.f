rtl/fp32_fma.v
rtl/fp32_seed.v
tests/unit/fp32_fma_tb.sv
