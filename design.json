{
  "top": "rua",
  "files": [
    "rtl/rua_sync.sv",
    "rtl/rua_reset_sync.sv",
    "rtl/rua_clock_gate.sv",
    "rtl/rua_sram_2p.sv",
    "rtl/rua_lane_rx.sv",
    "rtl/rua_align.sv",
    "rtl/rua_dispatch.sv",
    "rtl/rua_merge.sv",
    "rtl/rua_bank_dir.sv",
    "rtl/rua_bank.sv",
    "rtl/rua_packer.sv",
    "rtl/rua_regs.sv",
    "rtl/rua_cfg_cdc.sv",
    "rtl/rua.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rua_tb",
    "files": [
      "model/rua_ref_pkg.sv",
      "tb/rua_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rotation +seed=2",
      "+test=packer +seed=3",
      "+test=combine +seed=5",
      "+test=evict +seed=303",
      "+test=evict +seed=312",
      "+test=flush +seed=7",
      "+test=packets +seed=8",
      "+test=lanes +seed=9",
      "+test=registers +seed=10",
      "+test=resets +seed=11",
      "+test=reset_access +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rua_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rua_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
