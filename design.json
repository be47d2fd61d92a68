{
  "top": "snoop_filter",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_apb_regs.sv",
    "rtl/sf_biq.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_collect.sv",
    "rtl/sf_config_sync.sv",
    "rtl/sf_error_counters.sv",
    "rtl/sf_fifo.sv",
    "rtl/sf_ha_arb.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_plru_store.sv",
    "rtl/sf_plru_tree.sv",
    "rtl/sf_probe_arb.sv",
    "rtl/sf_regfile_64x64.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_secded_decode.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_slice_accept.sv",
    "rtl/sf_slice_correct.sv",
    "rtl/sf_slice_match.sv",
    "rtl/sf_slice_port.sv",
    "rtl/sf_slice_scrub.sv",
    "rtl/sf_slice_update.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_status_sync.sv",
    "rtl/sf_steer.sv",
    "rtl/sf_sync2.sv",
    "rtl/sf_victim_copy.sv",
    "rtl/snoop_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_stream",
      "+test=same_set",
      "+test=errors",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=starve",
      "+test=binv",
      "+test=regs",
      "+test=probe_miss",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snoop_filter/config.mk",
    "sdc": [
      "constraints/snoop_filter.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
