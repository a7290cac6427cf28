{
  "top": "eri_engine",
  "files": [
    "build/eco2/src/rtl/apb_regs.v",
    "build/eco2/src/rtl/boys.v",
    "build/eco2/src/rtl/clamp_and.v",
    "build/eco2/src/rtl/clock_gate.v",
    "build/eco2/src/rtl/contract_ctl.v",
    "build/eco2/src/rtl/contract_lane.v",
    "build/eco2/src/rtl/core_regs.v",
    "build/eco2/src/rtl/eri_aon.v",
    "build/eco2/src/rtl/eri_core.v",
    "build/eco2/src/rtl/eri_engine.v",
    "build/eco2/src/rtl/fp32_fma.v",
    "build/eco2/src/rtl/fp32_seed.v",
    "build/eco2/src/rtl/hermite_r.v",
    "build/eco2/src/rtl/iso_clamp.v",
    "build/eco2/src/rtl/mbist.v",
    "build/eco2/src/rtl/mem_boys.v",
    "build/eco2/src/rtl/mem_ebuf.v",
    "build/eco2/src/rtl/mem_obuf.v",
    "build/eco2/src/rtl/mem_rbank.v",
    "build/eco2/src/rtl/out_buf.v",
    "build/eco2/src/rtl/pair_setup.v",
    "build/eco2/src/rtl/pair_stream.v",
    "build/eco2/src/rtl/pwr_ctl.v",
    "build/eco2/src/rtl/qin_unpack.v",
    "build/eco2/src/rtl/reset_sync.v",
    "build/eco2/src/rtl/row_stage.v",
    "build/eco2/src/rtl/secded_dec.v",
    "build/eco2/src/rtl/secded_enc.v",
    "build/eco2/src/rtl/sequencer.v",
    "build/eco2/src/rtl/sync_2ff.v",
    "build/eco2/src/rtl/xbar.v"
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
      "build/eco2/src/tb/eri_tb_rowbus.sv",
      "build/eco2/src/tb/eri_tb.sv"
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
      "+test=bist",
      "+test=ecc_restart",
      "+test=access_reset"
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
