{
  "top": "eri_engine",
  "files": [
    "rtl/apb_regs.v",
    "rtl/boys.v",
    "rtl/clamp_and.v",
    "rtl/clock_gate.v",
    "rtl/contract_ctl.v",
    "rtl/contract_lane.v",
    "rtl/core_regs.v",
    "rtl/eri_aon.v",
    "rtl/eri_core.v",
    "rtl/eri_engine.v",
    "rtl/fp32_fma.v",
    "rtl/fp32_seed.v",
    "rtl/hermite_r.v",
    "rtl/iso_clamp.v",
    "rtl/mbist.v",
    "rtl/mem_boys.v",
    "rtl/mem_ebuf.v",
    "rtl/mem_obuf.v",
    "rtl/mem_rbank.v",
    "rtl/out_buf.v",
    "rtl/pair_setup.v",
    "rtl/pair_stream.v",
    "rtl/pwr_ctl.v",
    "rtl/qin_unpack.v",
    "rtl/reset_sync.v",
    "rtl/row_stage.v",
    "rtl/secded_dec.v",
    "rtl/secded_enc.v",
    "rtl/sequencer.v",
    "rtl/sync_2ff.v",
    "rtl/xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "row_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "row_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eri_tb",
    "files": [
      "tb/eri_tb_rowbus.sv",
      "tb/eri_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=core_reset",
      "+test=row_reset",
      "+test=apb_reset",
      "+test=power_down",
      "+test=secded",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eri.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/eri_engine.sdc"
    ]
  },
  "goal": {
    "figure": "pppp_cycles_at_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
