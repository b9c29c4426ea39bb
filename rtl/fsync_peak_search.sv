module fsync_peak_search
  import fsync_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [LANES-1:0][FUSED_BITS-1:0]  fused,
  input  logic                              search_start,
  input  logic [FRAME_BITS-1:0]             frame_cycles,
  input  logic [4:0]                        pilot_offset,
  output logic                              done,
  output logic [POSITION_BITS-1:0]          position,
  output logic [FUSED_BITS-1:0]             metric
);

  localparam int PositionOffset = CORR_LENGTH - 1;

  logic [3:0][FUSED_BITS-1:0] pair_value;
  logic [3:0]                 pair_lag;
  logic                       pair_start;
  logic [SLOT_BITS-1:0]       pair_slot;
  logic [1:0][FUSED_BITS-1:0] quad_value;
  logic [1:0][1:0]            quad_lag;
  logic                       quad_start;
  logic [SLOT_BITS-1:0]       quad_slot;
  logic [FUSED_BITS-1:0]      word_value;
  logic [2:0]                 word_lag;
  logic                       word_start;
  logic [SLOT_BITS-1:0]       word_slot;
  logic [FUSED_BITS-1:0]      best_value;
  logic [POSITION_BITS-1:0]   best_index;
  logic [4:0]                 word_offset;
  logic [4:0]                 best_offset;
  logic                       active;
  logic                       frame_done;
  logic [FUSED_BITS-1:0]      frame_value;
  logic [POSITION_BITS+1:0]   frame_position;
  logic [POSITION_BITS:0]     frame_symbols;

  // maximum of the eight lags in three levels, the lower lag wins a tie
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_lag[pair] <= fused[2*pair+1] > fused[2*pair];
      pair_value[pair] <= fused[2*pair+1] > fused[2*pair] ? fused[2*pair+1] : fused[2*pair];
    end
    pair_start <= search_start;
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 2; quad++) begin
      quad_lag[quad] <= pair_value[2*quad+1] > pair_value[2*quad] ? {1'b1, pair_lag[2*quad+1]} : {1'b0, pair_lag[2*quad]};
      quad_value[quad] <= pair_value[2*quad+1] > pair_value[2*quad] ? pair_value[2*quad+1] : pair_value[2*quad];
    end
    quad_start <= pair_start;
    quad_slot <= pair_slot;
  end

  always_ff @(posedge clk) begin
    word_lag <= quad_value[1] > quad_value[0] ? {1'b1, quad_lag[1]} : {1'b0, quad_lag[0]};
    word_value <= quad_value[1] > quad_value[0] ? quad_value[1] : quad_value[0];
    word_start <= quad_start;
    word_slot <= quad_slot;
  end

  // slot of the word at the first level, counted from the frame start
  always_ff @(posedge clk) begin
    if (search_start) begin
      pair_slot <= '0;
    end else begin
      pair_slot <= pair_slot + 1'b1;
    end
  end

  // The pilot offset with which the partitions correlated the slot of the
  // word. A partition's control register samples pilot_offset one cycle
  // after the slot's input word, METRIC_LATENCY - 1 cycles before the fused
  // metric, and its correlator uses it from the next edge; the maximum of the
  // lags adds three registers. The subcarrier with the least deskew, whose
  // slots the position counts, adds no delay.
  localparam int OffsetStages = METRIC_LATENCY + 3;

  logic [4:0] offset_delay [OffsetStages];

  always_ff @(posedge clk) begin
    offset_delay[0] <= pilot_offset;
    for (int stage = 1; stage < OffsetStages; stage++) begin
      offset_delay[stage] <= offset_delay[stage-1];
    end
  end

  assign word_offset = offset_delay[OffsetStages-1];

  // running maximum, closed in one cycle: a later word must be strictly larger
  always_ff @(posedge clk) begin
    if (word_start || word_value > best_value) begin
      best_value <= word_value;
      best_index <= {word_slot, word_lag};
      best_offset <= word_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (word_start) begin
      active <= 1'b1;
    end
  end

  // position of pilot symbol 0, in the slots of a subcarrier with zero deskew
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= word_start && active;
    end
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      frame_value <= best_value;
      frame_position <= {2'b00, best_index} - (POSITION_BITS+2)'(PositionOffset) - {9'b0, best_offset};
    end
  end

  assign frame_symbols = {frame_cycles, 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      position <= '0;
      metric <= '0;
    end else begin
      done <= frame_done;
      if (frame_done) begin
        position <= frame_position[POSITION_BITS+1] ? POSITION_BITS'(frame_position + {1'b0, frame_symbols}) : POSITION_BITS'(frame_position);
        metric <= frame_value;
      end
    end
  end

endmodule
