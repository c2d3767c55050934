{
  "top": "visor_fsi",
  "files": [
    "rtl/visor_pkg.sv",
    "rtl/visor_train_pkg.sv",
    "rtl/visor_lane_pkg.sv",
    "rtl/visor_sync.sv",
    "rtl/visor_sync_clear.sv",
    "rtl/visor_reset_sync.sv",
    "rtl/visor_clock_gate.sv",
    "rtl/visor_clock_scan_mux.sv",
    "rtl/visor_clock_mux.sv",
    "rtl/visor_correlator.sv",
    "rtl/visor_lane_metric.sv",
    "rtl/visor_lag_slot.sv",
    "rtl/visor_check_slot.sv",
    "rtl/visor_lane_coefficients.sv",
    "rtl/visor_lane_input.sv",
    "rtl/visor_lane_report.sv",
    "rtl/visor_lane_schedule.sv",
    "rtl/visor_lane_step_best.sv",
    "rtl/visor_lane.sv",
    "rtl/visor_report_queue.sv",
    "rtl/visor_lane_sequencer.sv",
    "rtl/visor_sequencer.sv",
    "rtl/visor_cfg_parser.sv",
    "rtl/visor_mode_ctrl.sv",
    "rtl/visor_sram_256x128.sv",
    "rtl/visor_regfile_64x64.sv",
    "rtl/visor_fec_fifo.sv",
    "rtl/visor_deframer.sv",
    "rtl/visor_channel.sv",
    "rtl/visor_fsi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclka", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lclkb", "period_ns": 1.3333, "target_ns": 1.3333},
    {"port": "fclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "sclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "visor_fsi_tb",
    "files": [
      "tb/visor_tb_pkg.sv",
      "tb/visor_fsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=config,tie,slot_align,cross_pairs +seed=2",
      "+test=bursts,cross_ids",
      "+test=phases",
      "+test=peaks,cross_pairs",
      "+test=swap,lane_order,group_end",
      "+test=margins",
      "+test=loss,false_candidate",
      "+test=resets,check_clear,fifo_resets",
      "+test=mode_switch",
      "+test=model,idle_slots,fec_hold,cross_ids +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "visor_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/visor_fsi_func_a.sdc"
    ]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
