{
  "top": "fsync",
  "files": [
    "rtl/fsync_pkg.sv",
    "rtl/fsync_clock_gate.sv",
    "rtl/fsync_prefix_adder.sv",
    "rtl/fsync_adder_tree.sv",
    "rtl/fsync_quantizer.sv",
    "rtl/fsync_correlator_tree.sv",
    "rtl/fsync_correlator.sv",
    "rtl/fsync_metric.sv",
    "rtl/fsync_cordic.sv",
    "rtl/fsync_peak_detector.sv",
    "rtl/fsync_acquisition.sv",
    "rtl/fsync_buffer_ram.sv",
    "rtl/fsync_symbol_buffer.sv",
    "rtl/fsync_symbol_rotator.sv",
    "rtl/fsync_tracking_loop.sv",
    "rtl/fsync_subcarrier.sv",
    "rtl/fsync_reset_sync.sv",
    "rtl/fsync_axi_slave.sv",
    "rtl/fsync_registers.sv",
    "rtl/fsync_shadow.sv",
    "rtl/fsync_deskew_ram.sv",
    "rtl/fsync_deskew.sv",
    "rtl/fsync_lag_rotator.sv",
    "rtl/fsync_fusion.sv",
    "rtl/fsync_peak_search.sv",
    "rtl/fsync_booth_multiplier.sv",
    "rtl/fsync_freq_scaler.sv",
    "rtl/fsync_joint_estimator.sv",
    "rtl/fsync_lock_fsm.sv",
    "rtl/fsync_frame_timing.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=resets",
      "+test=axi",
      "+test=deskew",
      "+test=drift",
      "+test=invalid",
      "+test=frame_edge",
      "+test=ramp",
      "+test=aimed",
      "+test=load_window",
      "+test=lock_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fsync_subcarrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsync.tcl",
    "sdc": [
      "constraints/fsync.func.sdc",
      "constraints/fsync.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aggregate_gbaud",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
