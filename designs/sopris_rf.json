{
  "top": "sopris_rf",
  "files": [
    "rtl/rf_pkg.sv",
    "rtl/rf_sync.sv",
    "rtl/rf_clock_gate.sv",
    "rtl/rf_sram.sv",
    "rtl/rf_slice_bank.sv",
    "rtl/rf_slice_fifo.sv",
    "rtl/rf_slice_lines.sv",
    "rtl/rf_slice_operand.sv",
    "rtl/rf_slice.sv",
    "rtl/rf_sched_bank.sv",
    "rtl/rf_sched_capture.sv",
    "rtl/rf_sched_csr.sv",
    "rtl/rf_sched_deliver.sv",
    "rtl/rf_sched_issue.sv",
    "rtl/rf_sched_slots.sv",
    "rtl/rf_sched_tag.sv",
    "rtl/rf_sched_wb.sv",
    "rtl/rf_sched.sv",
    "rtl/rf_cfg_bridge.sv",
    "rtl/rf_cfg_port.sv",
    "rtl/rf_reset.sv",
    "rtl/rf_station.sv",
    "rtl/rf_wb_stage.sv",
    "rtl/sopris_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sopris_rf_tb",
    "files": [
      "tb/rf_tb_pkg.sv",
      "tb/rf_ref_model.sv",
      "tb/rf_instr_source.sv",
      "tb/rf_lane_model.sv",
      "tb/rf_cfg_host.sv",
      "tb/sopris_rf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=partial +seed=3",
      "+test=slots +seed=4",
      "+test=buffers",
      "+test=stress +round_trip=40 +seed=5",
      "+test=hazards",
      "+test=errors",
      "+test=control +cfg_phase_ps=7919",
      "+test=resets +cfg_phase_ps=1234 +seed=6",
      "+test=random +seed=7"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/rf_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "rf_slice",
    "rf_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sopris_rf.sdc"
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
