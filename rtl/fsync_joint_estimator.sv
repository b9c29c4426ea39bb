module fsync_joint_estimator
  import fsync_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic [FRAME_BITS-1:0]                     frame_cycles,
  input  logic [METRIC_BITS-1:0]                    track_threshold,
  input  logic [15:0]                               freq_scale,

  input  logic [SUBCARRIERS-1:0]                    peak_valid,
  input  logic [SUBCARRIERS-1:0][POSITION_BITS-1:0] peak_position,
  input  logic [SUBCARRIERS-1:0][METRIC_BITS-1:0]   peak_metric,
  input  logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]    peak_phase_x,
  input  logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]    peak_phase_y,
  input  logic [SUBCARRIERS-1:0][DELAY_BITS-1:0]    peak_delay,
  input  logic [SUBCARRIERS-1:0]                    peak_limit,
  input  logic [SUBCARRIERS-1:0][FREQ_BITS-1:0]     out_freq,

  input  logic                                      fused_done,
  input  logic [POSITION_BITS-1:0]                  fused_position,

  input  lock_state_t                               state,
  input  logic                                      settled,
  input  logic                                      entering_lock,
  input  logic                                      staying_lock,
  output logic                                      evaluate,
  output logic                                      commit,
  output logic                                      distance_ok,
  output logic                                      deskews_agree,
  output logic                                      limit_any,

  input  logic                                      deskew_apply,
  output logic [SUBCARRIERS-1:0][8:0]               deskew,
  output logic [SUBCARRIERS-1:0][DELAY_BITS-1:0]    ctrl_delay,
  output logic                                      ctrl_delay_load,
  output logic [SLOT_BITS-1:0]                      marker_slot,

  output logic [SUBCARRIERS-1:0][POSITION_BITS-1:0] status_position,
  output logic [SUBCARRIERS-1:0][METRIC_BITS-1:0]   status_metric,
  output logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]    status_phase_x,
  output logic [SUBCARRIERS-1:0][PHASE_BITS-1:0]    status_phase_y,
  output logic [SUBCARRIERS-1:0][DELAY_BITS-1:0]    status_delay,
  output logic [SUBCARRIERS-1:0]                    status_limit,
  output logic [SUBCARRIERS-1:0][FREQ_BITS-1:0]     status_freq
);

  // schedule of one frame, in cycles from the start
  localparam logic [4:0] StepWrapFirst = 5'd1;
  localparam logic [4:0] StepWrapLast = 5'd4;
  localparam logic [4:0] StepReduceLoad = 5'd2;
  localparam logic [4:0] StepDistance = 5'd7;
  localparam logic [4:0] StepDistanceResult = 5'd11;
  localparam logic [4:0] StepEvaluate = 5'd12;
  localparam logic [4:0] StepDelayFirst = 5'd12;
  localparam logic [4:0] StepDelayLast = 5'd15;
  localparam logic [4:0] StepCommit = 5'd17;
  localparam logic [4:0] WrapLatency = 5'd4;
  localparam int WaitLimit = 63;

  logic [POSITION_BITS:0]   frame_symbols;
  logic [POSITION_BITS-1:0] half_symbols;

  logic                         start;
  logic                         busy;
  logic [4:0]                   step;
  logic [SUBCARRIERS-1:0]       fresh;
  logic                         fused_pending;
  logic [5:0]                   wait_count;
  logic                         work_clk;
  logic [SUBCARRIERS-1:0]       qualified;

  logic [1:0]                   wrap_index;
  logic [1:0]                   result_index;
  logic [1:0]                   delay_index;
  logic [1:0]                   write_index;

  logic [POSITION_BITS-1:0]     wrap_first;
  logic [POSITION_BITS-1:0]     wrap_second;
  logic [POSITION_BITS-1:0]     wrap_minuend;
  logic [POSITION_BITS-1:0]     wrap_subtrahend;
  logic [POSITION_BITS:0]       wrap_difference;
  logic [POSITION_BITS:0]       wrap_modulo;
  logic [POSITION_BITS:0]       wrap_result;
  logic [POSITION_BITS-1:0]     reference;
  logic [SUBCARRIERS-1:0][POSITION_BITS:0] relative;
  logic [POSITION_BITS:0]       latest;

  logic [1:0][DELAY_BITS-1:0]   delay_pair;
  logic [DELAY_BITS-1:0]        least_delay;
  logic [DELAY_BITS-1:0]        lock_delay;
  logic [DELAY_BITS-1:0]        base_pending;
  logic [DELAY_BITS-1:0]        base_next;
  logic [DELAY_BITS-1:0]        base_fused;
  logic [POSITION_BITS+1:0]     reduce;
  logic [POSITION_BITS+1:0]     reduce_less;
  logic [POSITION_BITS-1:0]     expected;
  logic [POSITION_BITS-1:0]     last_position;

  logic [SUBCARRIERS-1:0][POSITION_BITS:0] deskew_difference;
  logic [SUBCARRIERS-1:0][8:0]  deskew_new;
  logic [SUBCARRIERS-1:0][8:0]  deskew_own;
  logic [SUBCARRIERS-1:0][8:0]  deskew_pending;
  logic [SUBCARRIERS-1:0][8:0]  deskew_fused;
  logic                         apply_clk;
  logic [8:0]                   delay_operand;

  assign frame_symbols = {frame_cycles, 3'b000};
  assign half_symbols = {frame_cycles, 2'b00};

  // captured peak fields, loaded only with peak_valid
  for (genvar index = 0; index < SUBCARRIERS; index++) begin : g_capture
    logic                     capture_clk;
    logic [POSITION_BITS-1:0] position;
    logic [METRIC_BITS-1:0]   metric;
    logic [PHASE_BITS-1:0]    phase_x;
    logic [PHASE_BITS-1:0]    phase_y;
    logic [DELAY_BITS-1:0]    delay;

    fsync_clock_gate u_gate (
      .clk         (clk),
      .enable      (peak_valid[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (!rst_n) begin
        position <= '0;
        metric <= '0;
        phase_x <= '0;
        phase_y <= '0;
        delay <= DELAY_BITS'(DELAY_RESET);
      end else begin
        position <= peak_position[index];
        metric <= peak_metric[index];
        phase_x <= peak_phase_x[index];
        phase_y <= peak_phase_y[index];
        delay <= peak_delay[index];
      end
    end

    assign status_position[index] = position;
    assign status_metric[index] = metric;
    assign status_phase_x[index] = phase_x;
    assign status_phase_y[index] = phase_y;
    assign status_delay[index] = delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_limit <= '0;
    end else begin
      status_limit <= peak_limit;
    end
  end

  assign limit_any = |status_limit;

  // Starts once the fused peak and the four partition peaks of a frame are in. A
  // partition peak that never arrives would stall the state machine, so the frame
  // is taken 63 cycles after the fused peak anyway, without that partition.
  assign start = fused_pending && !busy && (&fresh || wait_count == 6'(WaitLimit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      fused_pending <= 1'b0;
      wait_count <= '0;
    end else begin
      fresh <= (fresh & ~{SUBCARRIERS{start}}) | peak_valid;
      fused_pending <= (fused_pending && !start) || fused_done;
      wait_count <= fused_pending && !start ? wait_count + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != StepCommit;
      step <= step + 1'b1;
    end
  end

  assign evaluate = busy && step == StepEvaluate;
  assign commit = busy && step == StepCommit;

  fsync_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (start) begin
      for (int index = 0; index < SUBCARRIERS; index++) begin
        qualified[index] <= fresh[index] && status_metric[index] >= track_threshold;
      end
    end
  end

  // wrapN(first - second) in four stages: operands, difference, modulo N, wrap to half N
  assign wrap_index = 2'(step - StepWrapFirst);
  assign result_index = 2'(step - StepWrapFirst - WrapLatency);

  always_comb begin
    if (step == StepDistance) begin
      wrap_first = fused_position;
      wrap_second = reference;
    end else begin
      wrap_first = status_position[wrap_index];
      wrap_second = status_position[0];
    end
  end

  always_ff @(posedge work_clk) begin
    wrap_minuend <= wrap_first;
    wrap_subtrahend <= wrap_second;
    wrap_difference <= {1'b0, wrap_minuend} - {1'b0, wrap_subtrahend};
    wrap_modulo <= wrap_difference[POSITION_BITS] ? wrap_difference + frame_symbols : wrap_difference;
    wrap_result <= wrap_modulo[POSITION_BITS-1:0] >= half_symbols ? wrap_modulo - frame_symbols : wrap_modulo;
  end

  always_ff @(posedge work_clk) begin
    if (step == StepDistanceResult) begin
      distance_ok <= wrap_result == '0 || wrap_result == 13'h0001 || wrap_result == '1;
    end
  end

  // relative positions and the latest qualified one
  always_ff @(posedge work_clk) begin
    if (step == '0) begin
      latest <= {1'b1, {POSITION_BITS{1'b0}}};
    end else if (step >= StepWrapFirst + WrapLatency && step <= StepWrapLast + WrapLatency) begin
      relative[result_index] <= wrap_result;
      if (qualified[result_index] && signed'(wrap_result) > signed'(latest)) begin
        latest <= wrap_result;
      end
    end
  end

  // least buffer delay of the four partitions
  always_ff @(posedge work_clk) begin
    delay_pair[0] <= status_delay[1] < status_delay[0] ? status_delay[1] : status_delay[0];
    delay_pair[1] <= status_delay[3] < status_delay[2] ? status_delay[3] : status_delay[2];
    least_delay <= delay_pair[1] < delay_pair[0] ? delay_pair[1] : delay_pair[0];
  end

  // the latest subcarrier is given 1,792 plus the symbol part that puts its pilot in lane 0
  always_ff @(posedge work_clk) begin
    lock_delay <= DELAY_BITS'(DELAY_LOCK_BASE) + {9'b0, 3'(-fused_position[2:0])};
  end

  // reduction modulo N, at most five steps: marker slot before LOCK, expected position in LOCK
  assign reduce_less = reduce - {1'b0, frame_symbols};

  always_ff @(posedge work_clk) begin
    if (step == StepReduceLoad) begin
      if (state == STATE_LOCK) begin
        reduce <= {2'b00, marker_slot, 3'b000} - {2'b00, base_fused};
      end else begin
        reduce <= {2'b00, lock_delay} + {2'b00, fused_position};
      end
    end else if (reduce[POSITION_BITS+1]) begin
      reduce <= reduce + {1'b0, frame_symbols};
    end else if (!reduce_less[POSITION_BITS+1]) begin
      reduce <= reduce_less;
    end
  end

  always_comb begin
    if (state == STATE_CONFIRM) begin
      reference = last_position;
    end else if (settled) begin
      reference = reduce[POSITION_BITS-1:0];
    end else begin
      reference = expected;
    end
  end

  // deskews of the four subcarriers: from the peaks in HUNT and CONFIRM, from the buffer delays in LOCK
  for (genvar index = 0; index < SUBCARRIERS; index++) begin : g_deskew
    always_ff @(posedge work_clk) begin
      if (state == STATE_LOCK) begin
        deskew_difference[index] <= {1'b0, status_delay[index]} - {1'b0, least_delay};
      end else begin
        deskew_difference[index] <= latest - relative[index];
      end
      deskew_new[index] <= deskew_difference[index][POSITION_BITS:9] != '0 ? 9'(DESKEW_MAX) : deskew_difference[index][8:0];
    end
  end

  // A frame counts towards CONFIRM only when its own peaks give the deskews that it was
  // fused with and that the next frame is fused with, so that P and the deskews agree.
  for (genvar index = 0; index < SUBCARRIERS; index++) begin : g_own
    assign deskew_own[index] = qualified[index] ? deskew_new[index] : deskew_pending[index];
  end

  always_ff @(posedge work_clk) begin
    deskews_agree <= deskew_own == deskew_fused && deskew == deskew_fused;
  end

  // lock delays, one subcarrier a cycle
  assign delay_index = 2'(step - StepDelayFirst);
  assign write_index = 2'(step - StepDelayFirst - 1'b1);

  always_ff @(posedge work_clk) begin
    delay_operand <= deskew_fused[delay_index];
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      ctrl_delay <= {SUBCARRIERS{DELAY_BITS'(DELAY_RESET)}};
    end else if (entering_lock && step > StepDelayFirst && step <= StepDelayLast + 1'b1) begin
      ctrl_delay[write_index] <= lock_delay + {3'b000, delay_operand};
    end
  end

  // commit of the frame
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      marker_slot <= '0;
      expected <= '0;
      last_position <= '0;
      deskew_pending <= '0;
      base_pending <= '0;
    end else if (commit) begin
      last_position <= fused_position;
      if (entering_lock) begin
        marker_slot <= reduce[POSITION_BITS-1:3];
        expected <= fused_position;
        deskew_pending <= deskew_fused;
        base_pending <= lock_delay;
      end else if (state != STATE_LOCK) begin
        deskew_pending <= deskew_own;
      end else if (staying_lock && settled) begin
        deskew_pending <= deskew_new;
        base_pending <= least_delay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_delay_load <= 1'b0;
    end else begin
      ctrl_delay_load <= commit && entering_lock;
    end
  end

  // New deskews take effect at the frame boundary of the deskew read. The set that the
  // frame now being estimated was fused with, and the delay that its deskew 0 stands for
  // in LOCK, move one place on at each boundary.
  fsync_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (deskew_apply || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (!rst_n) begin
      deskew <= '0;
      deskew_fused <= '0;
      base_next <= '0;
      base_fused <= '0;
    end else begin
      deskew <= deskew_pending;
      deskew_fused <= deskew;
      base_next <= base_pending;
      base_fused <= base_next;
    end
  end

  fsync_freq_scaler u_freq (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .freq_scale  (freq_scale),
    .out_freq    (out_freq),
    .status_freq (status_freq)
  );

endmodule
