{
  "top": "fsync_subcarrier",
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
    "rtl/fsync_subcarrier.sv"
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
    "top": "fsync_tb",
    "files": [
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
      "rtl/fsync.sv",
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_subcarrier_0",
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
      "+test=load_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsync_subcarrier.tcl",
    "sdc": [
      "constraints/fsync_subcarrier.func.sdc",
      "constraints/fsync_subcarrier.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
