rtl/fp32_fma.v
rtl/contract_lane.v
rtl/contract_ctl.v
rtl/xbar.v
rtl/out_buf.v
tests/unit/contract_tb.sv
