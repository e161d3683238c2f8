{
  "top": "lrc_updater",
  "files": [
    "rtl/lrc_reset_sync.v",
    "rtl/lrc_sync.v",
    "rtl/lrc_icg.v",
    "rtl/lrc_revision.v",
    "rtl/lrc_acc_ram.v",
    "rtl/lrc_profile_ram.v",
    "rtl/lrc_dirty_ram.v",
    "rtl/lrc_gf_mul.v",
    "rtl/lrc_lane.v",
    "rtl/lrc_engine.v",
    "rtl/lrc_local_xor.v",
    "rtl/lrc_init.v",
    "rtl/lrc_dispatch.v",
    "rtl/lrc_profile_loader.v",
    "rtl/lrc_hazard.v",
    "rtl/lrc_accumulator.sv",
    "rtl/lrc_flush.v",
    "rtl/lrc_egress_fifo.v",
    "rtl/lrc_cfg_regs.v",
    "rtl/lrc_cfg_port.v",
    "rtl/lrc_updater.v"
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
