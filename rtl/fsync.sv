module fsync
  import fsync_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [WORD_BITS-1:0] eq_data_0,
  input  logic                 eq_valid_0,
  input  logic [WORD_BITS-1:0] eq_data_1,
  input  logic                 eq_valid_1,
  input  logic [WORD_BITS-1:0] eq_data_2,
  input  logic                 eq_valid_2,
  input  logic [WORD_BITS-1:0] eq_data_3,
  input  logic                 eq_valid_3,

  output logic [WORD_BITS-1:0] cr_data_0,
  output logic                 cr_valid_0,
  output logic                 cr_marker_0,
  output logic [FREQ_BITS-1:0] cr_freq_0,
  output logic [WORD_BITS-1:0] cr_data_1,
  output logic                 cr_valid_1,
  output logic                 cr_marker_1,
  output logic [FREQ_BITS-1:0] cr_freq_1,
  output logic [WORD_BITS-1:0] cr_data_2,
  output logic                 cr_valid_2,
  output logic                 cr_marker_2,
  output logic [FREQ_BITS-1:0] cr_freq_2,
  output logic [WORD_BITS-1:0] cr_data_3,
  output logic                 cr_valid_3,
  output logic                 cr_marker_3,
  output logic [FREQ_BITS-1:0] cr_freq_3,

  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [1:0]           lock_state,
  output logic                 lock_irq,

  input  logic [39:0]          scan_in,
  output logic [39:0]          scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode
);

  // stages of the top between the partition's metric port and the peak search register
  localparam int TopMetricLatency = 6;

  // The partitions' buffer read offsets are computed from this latency. The
  // checks are elaborated only on a violation, so synthesis sees no check cell.
  if (METRIC_LATENCY > 16) begin : g_latency_limit
    initial assert (METRIC_LATENCY <= 16);
  end

  if (METRIC_LATENCY != PARTITION_METRIC_LATENCY + TopMetricLatency) begin : g_latency_stages
    initial assert (METRIC_LATENCY == PARTITION_METRIC_LATENCY + TopMetricLatency);
  end

  logic core_sync_rst_n;
  logic axi_sync_rst_n;
  logic frame_start;
  logic deskew_apply;
  logic search_start;

  logic        write_enable;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:2] read_address;
  logic [31:0] read_data;
  logic        read_error;

  logic                         enable;
  logic                         restart;
  logic [FRAME_BITS-1:0]        frame_cycles;
  logic [2:0]                   quant_shift;
  logic [3:0]                   metric_shift;
  logic [4:0]                   pilot_offset;
  logic [FUSED_BITS-1:0]        fused_threshold;
  logic [METRIC_BITS-1:0]       track_threshold;
  logic [3:0]                   confirm_frames;
  logic [3:0]                   miss_frames;
  logic [3:0]                   kp_shift;
  logic [4:0]                   ki_shift;
  logic [3:0]                   kf_shift;
  logic [15:0]                  freq_scale;
  logic [SUBCARRIERS-1:0][63:0] pilot_x;
  logic [SUBCARRIERS-1:0][63:0] pilot_y;

  logic                         core_enable;
  logic                         core_restart;
  logic [FRAME_BITS-1:0]        core_frame_cycles;
  logic [2:0]                   core_quant_shift;
  logic [3:0]                   core_metric_shift;
  logic [4:0]                   core_pilot_offset;
  logic [FUSED_BITS-1:0]        core_fused_threshold;
  logic [METRIC_BITS-1:0]       core_track_threshold;
  logic [3:0]                   core_confirm_frames;
  logic [3:0]                   core_miss_frames;
  logic [3:0]                   core_kp_shift;
  logic [4:0]                   core_ki_shift;
  logic [3:0]                   core_kf_shift;
  logic [15:0]                  core_freq_scale;
  logic [SUBCARRIERS-1:0][63:0] core_pilot_x;
  logic [SUBCARRIERS-1:0][63:0] core_pilot_y;

  logic [SUBCARRIERS-1:0][LANES*METRIC_BITS-1:0] metric_data;
  logic [SUBCARRIERS-1:0]                        peak_valid;
  logic [SUBCARRIERS-1:0][POSITION_BITS-1:0]     peak_position;
  logic [SUBCARRIERS-1:0][METRIC_BITS-1:0]       peak_metric;
  logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]        peak_phase_x;
  logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]        peak_phase_y;
  logic [SUBCARRIERS-1:0][DELAY_BITS-1:0]        peak_delay;
  logic [SUBCARRIERS-1:0]                        peak_limit;
  logic [SUBCARRIERS-1:0][FREQ_BITS-1:0]         out_freq;
  logic [SUBCARRIERS-1:0][DELAY_BITS-1:0]        ctrl_delay;
  logic                                          ctrl_delay_load;
  logic                                          ctrl_track;
  logic [SLOT_BITS-1:0]                          marker_slot;

  logic [SUBCARRIERS-1:0][8:0]                   deskew;
  logic [SUBCARRIERS-1:0][LANES*METRIC_BITS-1:0] deskewed;
  logic [SUBCARRIERS-1:0][2:0]                   rotation;
  logic [SUBCARRIERS-1:0][LANES*METRIC_BITS-1:0] rotated;
  logic [LANES-1:0][FUSED_BITS-1:0]              fused;
  logic                                          fused_done;
  logic [POSITION_BITS-1:0]                      fused_position;
  logic [FUSED_BITS-1:0]                         fused_metric;

  lock_state_t state;
  logic        settled;
  logic        entering_lock;
  logic        staying_lock;
  logic        evaluate;
  logic        commit;
  logic        distance_ok;
  logic        deskews_agree;
  logic        limit_any;
  logic        event_locked;
  logic        event_lost;
  logic        event_limit;

  logic [SUBCARRIERS-1:0][POSITION_BITS-1:0] status_position;
  logic [SUBCARRIERS-1:0][METRIC_BITS-1:0]   status_metric;
  logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]    status_phase_x;
  logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]    status_phase_y;
  logic [SUBCARRIERS-1:0][DELAY_BITS-1:0]    status_delay;
  logic [SUBCARRIERS-1:0]                    status_limit;
  logic [SUBCARRIERS-1:0][FREQ_BITS-1:0]     status_freq;

  // resets
  fsync_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_rst_n)
  );

  fsync_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_sync_rst_n)
  );

  // AXI4-Lite slave and register file
  fsync_axi_slave u_axi (
    .clk           (axi_clk),
    .rst_n         (axi_sync_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  fsync_registers u_registers (
    .clk                   (axi_clk),
    .rst_n                 (axi_sync_rst_n),
    .scan_en               (scan_en),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .write_error           (write_error),
    .read_address          (read_address),
    .read_data             (read_data),
    .read_error            (read_error),
    .enable                (enable),
    .restart               (restart),
    .frame_cycles          (frame_cycles),
    .quant_shift           (quant_shift),
    .metric_shift          (metric_shift),
    .pilot_offset          (pilot_offset),
    .fused_threshold       (fused_threshold),
    .track_threshold       (track_threshold),
    .confirm_frames        (confirm_frames),
    .miss_frames           (miss_frames),
    .kp_shift              (kp_shift),
    .ki_shift              (ki_shift),
    .kf_shift              (kf_shift),
    .freq_scale            (freq_scale),
    .pilot_x               (pilot_x),
    .pilot_y               (pilot_y),
    .status_state          (state),
    .status_limit          (status_limit),
    .status_fused_position (fused_position),
    .status_fused_metric   (fused_metric),
    .status_marker_slot    (marker_slot),
    .status_peak_position  (status_position),
    .status_peak_metric    (status_metric),
    .status_delay          (status_delay),
    .status_deskew         (deskew),
    .status_phase_x        (status_phase_x),
    .status_phase_y        (status_phase_y),
    .status_freq           (status_freq),
    .event_locked          (event_locked),
    .event_lost            (event_lost),
    .event_limit           (event_limit),
    .lock_state            (lock_state),
    .lock_irq              (lock_irq)
  );

  fsync_shadow u_shadow (
    .clk                  (clk),
    .enable               (enable),
    .restart              (restart),
    .frame_cycles         (frame_cycles),
    .quant_shift          (quant_shift),
    .metric_shift         (metric_shift),
    .pilot_offset         (pilot_offset),
    .fused_threshold      (fused_threshold),
    .track_threshold      (track_threshold),
    .confirm_frames       (confirm_frames),
    .miss_frames          (miss_frames),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .kf_shift             (kf_shift),
    .freq_scale           (freq_scale),
    .pilot_x              (pilot_x),
    .pilot_y              (pilot_y),
    .core_enable          (core_enable),
    .core_restart         (core_restart),
    .core_frame_cycles    (core_frame_cycles),
    .core_quant_shift     (core_quant_shift),
    .core_metric_shift    (core_metric_shift),
    .core_pilot_offset    (core_pilot_offset),
    .core_fused_threshold (core_fused_threshold),
    .core_track_threshold (core_track_threshold),
    .core_confirm_frames  (core_confirm_frames),
    .core_miss_frames     (core_miss_frames),
    .core_kp_shift        (core_kp_shift),
    .core_ki_shift        (core_ki_shift),
    .core_kf_shift        (core_kf_shift),
    .core_freq_scale      (core_freq_scale),
    .core_pilot_x         (core_pilot_x),
    .core_pilot_y         (core_pilot_y)
  );

  // frame timing
  fsync_frame_timing u_frame (
    .clk             (clk),
    .rst_n           (core_sync_rst_n),
    .frame_cycles    (core_frame_cycles),
    .frame_start     (frame_start),
    .deskew_apply    (deskew_apply),
    .search_start    (search_start)
  );

  // partitions
  fsync_subcarrier u_subcarrier_0 (
    .clk                  (clk),
    .rst_n                (core_sync_rst_n),
    .in_data              (eq_data_0),
    .in_valid             (eq_valid_0),
    .out_data             (cr_data_0),
    .out_valid            (cr_valid_0),
    .out_marker           (cr_marker_0),
    .out_freq             (out_freq[0]),
    .metric_data          (metric_data[0]),
    .peak_valid           (peak_valid[0]),
    .peak_position        (peak_position[0]),
    .peak_metric          (peak_metric[0]),
    .peak_phase_x         (peak_phase_x[0]),
    .peak_phase_y         (peak_phase_y[0]),
    .peak_delay           (peak_delay[0]),
    .peak_limit           (peak_limit[0]),
    .ctrl_frame_start     (frame_start),
    .ctrl_frame_cycles    (core_frame_cycles),
    .ctrl_quant_shift     (core_quant_shift),
    .ctrl_metric_shift    (core_metric_shift),
    .ctrl_pilot_offset    (core_pilot_offset),
    .ctrl_pilot_x         (core_pilot_x[0]),
    .ctrl_pilot_y         (core_pilot_y[0]),
    .ctrl_delay           (ctrl_delay[0]),
    .ctrl_delay_load      (ctrl_delay_load),
    .ctrl_marker_slot     (marker_slot),
    .ctrl_track           (ctrl_track),
    .ctrl_track_threshold (core_track_threshold),
    .ctrl_kp_shift        (core_kp_shift),
    .ctrl_ki_shift        (core_ki_shift),
    .ctrl_kf_shift        (core_kf_shift),
    .scan_in              (scan_in[0+:8]),
    .scan_out             (scan_out[0+:8]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  fsync_subcarrier u_subcarrier_1 (
    .clk                  (clk),
    .rst_n                (core_sync_rst_n),
    .in_data              (eq_data_1),
    .in_valid             (eq_valid_1),
    .out_data             (cr_data_1),
    .out_valid            (cr_valid_1),
    .out_marker           (cr_marker_1),
    .out_freq             (out_freq[1]),
    .metric_data          (metric_data[1]),
    .peak_valid           (peak_valid[1]),
    .peak_position        (peak_position[1]),
    .peak_metric          (peak_metric[1]),
    .peak_phase_x         (peak_phase_x[1]),
    .peak_phase_y         (peak_phase_y[1]),
    .peak_delay           (peak_delay[1]),
    .peak_limit           (peak_limit[1]),
    .ctrl_frame_start     (frame_start),
    .ctrl_frame_cycles    (core_frame_cycles),
    .ctrl_quant_shift     (core_quant_shift),
    .ctrl_metric_shift    (core_metric_shift),
    .ctrl_pilot_offset    (core_pilot_offset),
    .ctrl_pilot_x         (core_pilot_x[1]),
    .ctrl_pilot_y         (core_pilot_y[1]),
    .ctrl_delay           (ctrl_delay[1]),
    .ctrl_delay_load      (ctrl_delay_load),
    .ctrl_marker_slot     (marker_slot),
    .ctrl_track           (ctrl_track),
    .ctrl_track_threshold (core_track_threshold),
    .ctrl_kp_shift        (core_kp_shift),
    .ctrl_ki_shift        (core_ki_shift),
    .ctrl_kf_shift        (core_kf_shift),
    .scan_in              (scan_in[8+:8]),
    .scan_out             (scan_out[8+:8]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  fsync_subcarrier u_subcarrier_2 (
    .clk                  (clk),
    .rst_n                (core_sync_rst_n),
    .in_data              (eq_data_2),
    .in_valid             (eq_valid_2),
    .out_data             (cr_data_2),
    .out_valid            (cr_valid_2),
    .out_marker           (cr_marker_2),
    .out_freq             (out_freq[2]),
    .metric_data          (metric_data[2]),
    .peak_valid           (peak_valid[2]),
    .peak_position        (peak_position[2]),
    .peak_metric          (peak_metric[2]),
    .peak_phase_x         (peak_phase_x[2]),
    .peak_phase_y         (peak_phase_y[2]),
    .peak_delay           (peak_delay[2]),
    .peak_limit           (peak_limit[2]),
    .ctrl_frame_start     (frame_start),
    .ctrl_frame_cycles    (core_frame_cycles),
    .ctrl_quant_shift     (core_quant_shift),
    .ctrl_metric_shift    (core_metric_shift),
    .ctrl_pilot_offset    (core_pilot_offset),
    .ctrl_pilot_x         (core_pilot_x[2]),
    .ctrl_pilot_y         (core_pilot_y[2]),
    .ctrl_delay           (ctrl_delay[2]),
    .ctrl_delay_load      (ctrl_delay_load),
    .ctrl_marker_slot     (marker_slot),
    .ctrl_track           (ctrl_track),
    .ctrl_track_threshold (core_track_threshold),
    .ctrl_kp_shift        (core_kp_shift),
    .ctrl_ki_shift        (core_ki_shift),
    .ctrl_kf_shift        (core_kf_shift),
    .scan_in              (scan_in[16+:8]),
    .scan_out             (scan_out[16+:8]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  fsync_subcarrier u_subcarrier_3 (
    .clk                  (clk),
    .rst_n                (core_sync_rst_n),
    .in_data              (eq_data_3),
    .in_valid             (eq_valid_3),
    .out_data             (cr_data_3),
    .out_valid            (cr_valid_3),
    .out_marker           (cr_marker_3),
    .out_freq             (out_freq[3]),
    .metric_data          (metric_data[3]),
    .peak_valid           (peak_valid[3]),
    .peak_position        (peak_position[3]),
    .peak_metric          (peak_metric[3]),
    .peak_phase_x         (peak_phase_x[3]),
    .peak_phase_y         (peak_phase_y[3]),
    .peak_delay           (peak_delay[3]),
    .peak_limit           (peak_limit[3]),
    .ctrl_frame_start     (frame_start),
    .ctrl_frame_cycles    (core_frame_cycles),
    .ctrl_quant_shift     (core_quant_shift),
    .ctrl_metric_shift    (core_metric_shift),
    .ctrl_pilot_offset    (core_pilot_offset),
    .ctrl_pilot_x         (core_pilot_x[3]),
    .ctrl_pilot_y         (core_pilot_y[3]),
    .ctrl_delay           (ctrl_delay[3]),
    .ctrl_delay_load      (ctrl_delay_load),
    .ctrl_marker_slot     (marker_slot),
    .ctrl_track           (ctrl_track),
    .ctrl_track_threshold (core_track_threshold),
    .ctrl_kp_shift        (core_kp_shift),
    .ctrl_ki_shift        (core_ki_shift),
    .ctrl_kf_shift        (core_kf_shift),
    .scan_in              (scan_in[24+:8]),
    .scan_out             (scan_out[24+:8]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  assign cr_freq_0 = out_freq[0];
  assign cr_freq_1 = out_freq[1];
  assign cr_freq_2 = out_freq[2];
  assign cr_freq_3 = out_freq[3];

  // chains of the top itself, low until stitched
  assign scan_out[39:32] = '0;

  // deskew and lag rotation
  for (genvar index = 0; index < SUBCARRIERS; index++) begin : g_deskew
    fsync_deskew u_deskew (
      .clk         (clk),
      .rst_n       (core_sync_rst_n),
      .metric_data (metric_data[index]),
      .deskew      (deskew[index]),
      .deskewed    (deskewed[index]),
      .rotation    (rotation[index])
    );

    fsync_lag_rotator u_rotator (
      .clk      (clk),
      .current  (deskewed[index]),
      .rotation (rotation[index]),
      .rotated  (rotated[index])
    );
  end

  // fusion and peak search
  fsync_fusion u_fusion (
    .clk     (clk),
    .metrics (rotated),
    .fused   (fused)
  );

  fsync_peak_search u_peak_search (
    .clk          (clk),
    .rst_n        (core_sync_rst_n),
    .fused        (fused),
    .search_start (search_start),
    .frame_cycles (core_frame_cycles),
    .pilot_offset (core_pilot_offset),
    .done         (fused_done),
    .position     (fused_position),
    .metric       (fused_metric)
  );

  // joint estimator and lock state machine
  fsync_joint_estimator u_estimator (
    .clk             (clk),
    .rst_n           (core_sync_rst_n),
    .scan_en         (scan_en),
    .frame_cycles    (core_frame_cycles),
    .track_threshold (core_track_threshold),
    .freq_scale      (core_freq_scale),
    .peak_valid      (peak_valid),
    .peak_position   (peak_position),
    .peak_metric     (peak_metric),
    .peak_phase_x    (peak_phase_x),
    .peak_phase_y    (peak_phase_y),
    .peak_delay      (peak_delay),
    .peak_limit      (peak_limit),
    .out_freq        (out_freq),
    .fused_done      (fused_done),
    .fused_position  (fused_position),
    .state           (state),
    .settled         (settled),
    .entering_lock   (entering_lock),
    .staying_lock    (staying_lock),
    .evaluate        (evaluate),
    .commit          (commit),
    .distance_ok     (distance_ok),
    .deskews_agree   (deskews_agree),
    .limit_any       (limit_any),
    .deskew_apply    (deskew_apply),
    .deskew          (deskew),
    .ctrl_delay      (ctrl_delay),
    .ctrl_delay_load (ctrl_delay_load),
    .marker_slot     (marker_slot),
    .status_position (status_position),
    .status_metric   (status_metric),
    .status_phase_x  (status_phase_x),
    .status_phase_y  (status_phase_y),
    .status_delay    (status_delay),
    .status_limit    (status_limit),
    .status_freq     (status_freq)
  );

  fsync_lock_fsm u_lock (
    .clk             (clk),
    .rst_n           (core_sync_rst_n),
    .enable          (core_enable),
    .restart         (core_restart),
    .fused_threshold (core_fused_threshold),
    .confirm_frames  (core_confirm_frames),
    .miss_frames     (core_miss_frames),
    .evaluate        (evaluate),
    .commit          (commit),
    .fused_metric    (fused_metric),
    .distance_ok     (distance_ok),
    .deskews_agree   (deskews_agree),
    .limit_any       (limit_any),
    .state           (state),
    .settled         (settled),
    .entering_lock   (entering_lock),
    .staying_lock    (staying_lock),
    .track           (ctrl_track),
    .event_locked    (event_locked),
    .event_lost      (event_lost),
    .event_limit     (event_limit)
  );

endmodule
