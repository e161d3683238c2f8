{
  "top": "lrc_updater",
  "files": [
    "build/g1125-compact/r2/rtl/lrc_reset_sync.v",
    "build/g1125-compact/r2/rtl/lrc_sync.v",
    "build/g1125-compact/r2/rtl/lrc_icg.v",
    "build/g1125-compact/r2/rtl/lrc_revision.v",
    "build/g1125-compact/r2/rtl/lrc_acc_ram.v",
    "build/g1125-compact/r2/rtl/lrc_profile_ram.v",
    "build/g1125-compact/r2/rtl/lrc_dirty_ram.v",
    "build/g1125-compact/r2/rtl/lrc_gf_mul.v",
    "build/g1125-compact/r2/rtl/lrc_lane.v",
    "build/g1125-compact/r2/rtl/lrc_engine.v",
    "build/g1125-compact/r2/rtl/lrc_local_xor.v",
    "build/g1125-compact/r2/rtl/lrc_init.v",
    "build/g1125-compact/r2/rtl/lrc_dispatch.v",
    "build/g1125-compact/r2/rtl/lrc_profile_loader.v",
    "build/g1125-compact/r2/rtl/lrc_hazard.v",
    "build/g1125-compact/r2/rtl/lrc_accumulator.sv",
    "build/g1125-compact/r2/rtl/lrc_flush.v",
    "build/g1125-compact/r2/rtl/lrc_egress_fifo.v",
    "build/g1125-compact/r2/rtl/lrc_cfg_regs.v",
    "build/g1125-compact/r2/rtl/lrc_cfg_port.v",
    "build/g1125-compact/r2/rtl/lrc_updater.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrc_updater_tb",
    "files": [
      "tb/lrc_updater_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=hazard",
      "+test=flush",
      "+test=errors",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=vectors",
      "+test=passes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lrc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lrc_updater_func.sdc",
      "constraints/lrc_updater_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
