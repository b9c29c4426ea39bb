module fsync_peak_detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  metric,
  input  logic [319:0] correlation,
  input  logic [4:0]   correlation_offset,
  input  logic         frame_start,
  input  logic [9:0]   frame_cycles,
  output logic         peak_valid,
  output logic [11:0]  peak_position,
  output logic [7:0]   peak_metric,
  output logic [9:0]   peak_phase_x,
  output logic [9:0]   peak_phase_y
);

  localparam int LENGTH = fsync_pkg::CORR_LENGTH;

  // frame start, correlations and their pilot offset, aligned with the metric
  logic [5:0] start_delay;
  logic [319:0] correlation_delay [2];
  logic [4:0] offset_delay [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[4:0], frame_start};
    end
  end

  always_ff @(posedge clk) begin
    correlation_delay[0] <= correlation;
    correlation_delay[1] <= correlation_delay[0];
    offset_delay[0] <= correlation_offset;
    offset_delay[1] <= offset_delay[0];
  end

  // frame slot of the metric
  logic start;
  logic armed;
  logic [8:0] slot;
  logic [8:0] current_slot;
  logic first;
  logic last;
  logic active;

  assign start = start_delay[5];
  assign active = start | armed;
  assign current_slot = start ? 9'd0 : slot;
  assign first = current_slot == 9'd0;
  assign last = current_slot == 9'(frame_cycles - 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    slot <= last ? 9'd0 : current_slot + 9'd1;
  end

  // slot winner: largest metric, lowest lag on ties
  logic [7:0] lag_metric [8];
  logic [7:0] wins;

  for (genvar lag = 0; lag < 8; lag++) begin : g_lag
    assign lag_metric[lag] = metric[8*lag+:8];
  end

  for (genvar lag = 0; lag < 8; lag++) begin : g_win
    logic [7:0] ahead;

    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other < lag) begin : g_lower
        assign ahead[other] = lag_metric[lag] > lag_metric[other];
      end else if (other > lag) begin : g_higher
        assign ahead[other] = lag_metric[lag] >= lag_metric[other];
      end else begin : g_self
        assign ahead[other] = 1'b1;
      end
    end

    assign wins[lag] = &ahead;
  end

  logic [7:0] winner_metric;
  logic [2:0] winner_lag;
  logic [39:0] winner_correlation;

  always_comb begin
    winner_metric = '0;
    winner_lag = '0;
    winner_correlation = '0;
    for (int lag = 0; lag < 8; lag++) begin
      winner_metric |= wins[lag] ? lag_metric[lag] : 8'd0;
      winner_lag |= wins[lag] ? 3'(lag) : 3'd0;
      winner_correlation |= wins[lag] ? correlation_delay[1][40*lag+:40] : 40'd0;
    end
  end

  // the winner waits a cycle, so that the running maximum is a short loop
  logic candidate_active;
  logic candidate_first;
  logic candidate_last;
  logic [7:0] candidate_metric;
  logic [11:0] candidate_index;
  logic [4:0] candidate_offset;
  logic [39:0] candidate_correlation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_active <= 1'b0;
    end else begin
      candidate_active <= active;
    end
  end

  always_ff @(posedge clk) begin
    candidate_first <= first;
    candidate_last <= last;
    candidate_metric <= winner_metric;
    candidate_index <= {current_slot, winner_lag};
    candidate_offset <= offset_delay[1];
    candidate_correlation <= winner_correlation;
  end

  // running maximum, earlier slot on ties
  logic [7:0] best_metric;
  logic [11:0] best_index;
  logic [4:0] best_offset;
  logic [39:0] best_correlation;
  logic update;

  assign update = candidate_active & (candidate_first | candidate_metric > best_metric);

  always_ff @(posedge clk) begin
    if (update) begin
      best_metric <= candidate_metric;
      best_index <= candidate_index;
      best_offset <= candidate_offset;
      best_correlation <= candidate_correlation;
    end
  end

  // phase of the frame's peak
  logic load;
  logic busy;
  logic [3:0] step;
  logic run;
  logic [7:0] held_metric;
  logic [11:0] held_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      busy <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      load <= candidate_active & candidate_last;
      busy <= load | (busy & step != 4'd12);
      peak_valid <= busy & step == 4'd12;
    end
  end

  assign run = busy & step != 4'd12;

  always_ff @(posedge clk) begin
    if (load) begin
      step <= 4'd0;
    end else if (run) begin
      step <= step + 4'd1;
    end
  end

  // position of pilot symbol 0, LENGTH - 1 + PILOT_OFFSET symbols before the
  // newest symbol of the lag, with the offset that the peak's correlation
  // used; N = 4096 reads as 0 in 12 bits, which is exact
  logic signed [12:0] difference;

  assign difference = signed'({1'b0, best_index}) - 13'(LENGTH - 1) - 13'(best_offset);

  always_ff @(posedge clk) begin
    if (load) begin
      held_metric <= best_metric;
      held_position <= difference < 0 ? 12'(difference) + {frame_cycles[8:0], 3'b000} : 12'(difference);
    end
  end

  logic [9:0] phase_x;
  logic [9:0] phase_y;

  fsync_cordic u_cordic_x (
    .clk       (clk),
    .load      (load),
    .run       (run),
    .step      (step),
    .in_phase  (best_correlation[9:0]),
    .quadrature(best_correlation[19:10]),
    .phase     (phase_x)
  );

  fsync_cordic u_cordic_y (
    .clk       (clk),
    .load      (load),
    .run       (run),
    .step      (step),
    .in_phase  (best_correlation[29:20]),
    .quadrature(best_correlation[39:30]),
    .phase     (phase_y)
  );

  always_ff @(posedge clk) begin
    if (busy & step == 4'd12) begin
      peak_position <= held_position;
      peak_metric <= held_metric;
      peak_phase_x <= phase_x;
      peak_phase_y <= phase_y;
    end
  end

endmodule
