{
  "top": "rru_top",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_sram_256x64.sv",
    "rtl/rru_sram_64x256.sv",
    "rtl/rru_bank_tracker.sv",
    "rtl/rru_bank_freelist.sv",
    "rtl/rru_bank_table.sv",
    "rtl/rru_bank_migseq.sv",
    "rtl/rru_bank_lookup.sv",
    "rtl/rru_bank.sv",
    "rtl/rru_req_port.sv",
    "rtl/rru_hash.sv",
    "rtl/rru_req_xbar.sv",
    "rtl/rru_ret_xbar.sv",
    "rtl/rru_mig_hub.sv",
    "rtl/rru_refresh.sv",
    "rtl/rru_cfg.sv",
    "rtl/rru_pt_station.sv",
    "rtl/rru_reset_buffer.sv",
    "rtl/rru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rru_tb",
    "files": [
      "tb/rru_model_pkg.sv",
      "tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=config",
      "+test=migration",
      "+test=tracker_full,open_rows,retire_burst",
      "+test=parity,query_entries",
      "+test=reset",
      "+test=refresh,refresh_mask",
      "+test=passthrough,bank_copies",
      "+test=random +seed=2",
      "+test=migration +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rru_model_pkg.sv",
  "macros": [
    "rru_bank",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_top/config.mk",
    "sdc": [
      "constraints/rru_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
