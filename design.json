{
  "top": "srs_tracker",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/booth_multiplier.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/comb_gather.sv",
    "rtl/command_queue.sv",
    "rtl/complex_rotate.sv",
    "rtl/core_regs.sv",
    "rtl/correlator.sv",
    "rtl/ctx_ram.sv",
    "rtl/early_late_divider.sv",
    "rtl/lane_reduce.sv",
    "rtl/loop_filter.sv",
    "rtl/loop_update.sv",
    "rtl/papr_table.sv",
    "rtl/pass_sequencer.sv",
    "rtl/pass_setup.sv",
    "rtl/prompt_cordic.sv",
    "rtl/re_bank.sv",
    "rtl/re_ingress.sv",
    "rtl/record_format.sv",
    "rtl/reset_sync.sv",
    "rtl/result_stream.sv",
    "rtl/sine_table.sv",
    "rtl/srs_lane.sv",
    "rtl/srs_tracker.sv",
    "rtl/sync_bit.sv",
    "rtl/tap_normalize.sv",
    "rtl/tap_powers.sv",
    "rtl/tap_rotator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srs_tracker_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/context_model.sv",
      "tb/result_monitor.sv",
      "tb/stream_source.sv",
      "tb/srs_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=errors",
      "+test=fullscale",
      "+test=rows",
      "+test=loop",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=context",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
