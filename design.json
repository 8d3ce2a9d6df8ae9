{
  "top": "larache_rx",
  "files": [
    "rtl/search_tables_pkg.sv",
    "rtl/sine_table.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/spare_cells.sv",
    "rtl/clock_reset.sv",
    "rtl/ram_512x32.sv",
    "rtl/ram_256x32.sv",
    "rtl/sample_in.sv",
    "rtl/block_mover.sv",
    "rtl/residual_ring.sv",
    "rtl/read_capture.sv",
    "rtl/segment_correlator.sv",
    "rtl/dechirp_lane.sv",
    "rtl/peak_unit.sv",
    "rtl/scheduler.sv",
    "rtl/tracker.sv",
    "rtl/canceller.sv",
    "rtl/symbol_out.sv",
    "rtl/apb_regs.sv",
    "rtl/larache_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 10.1725,
      "target_ns": 10.1725
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "tb_larache_rx",
    "files": [
      "tb/tb_larache_rx.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/workload",
      "+test=resets +case=tests/cases/basic +seed=1",
      "+test=backpressure +case=tests/cases/collision +stall_case=tests/cases/overload_bank +seed=2",
      "+test=phase +case=tests/cases/first_offset +seed=3",
      "+test=overload +case=tests/cases/overload_bank +seed=4",
      "+test=apb +seed=5",
      "+test=case +case=tests/cases/collision +second_case=tests/cases/strong_train +third_case=tests/cases/shaped_lone",
      "+test=case +case=tests/cases/near_pair +second_case=tests/cases/chip_start +third_case=tests/cases/weak_shaped",
      "+test=case +case=tests/cases/window_edges +second_case=tests/cases/boundary_split",
      "+test=case +case=tests/cases/leakage +second_case=tests/cases/boundary_flags +third_case=tests/cases/shaped_full_scale",
      "+test=case +case=tests/cases/full_bank +second_case=tests/cases/lone_strong +third_case=tests/cases/reference_renewal",
      "+test=case +case=tests/cases/second_bank +second_case=tests/cases/full_scale +third_case=tests/cases/checked_pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/larache_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
