module fsync_lock_fsm
  import fsync_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  restart,
  input  logic [FUSED_BITS-1:0] fused_threshold,
  input  logic [3:0]            confirm_frames,
  input  logic [3:0]            miss_frames,

  input  logic                  evaluate,
  input  logic                  commit,
  input  logic [FUSED_BITS-1:0] fused_metric,
  input  logic                  distance_ok,
  input  logic                  deskews_agree,
  input  logic                  limit_any,

  output lock_state_t           state,
  output logic                  settled,
  output logic                  entering_lock,
  output logic                  staying_lock,
  output logic                  track,
  output logic                  event_locked,
  output logic                  event_lost,
  output logic                  event_limit
);

  lock_state_t next_state;
  lock_state_t decided_state;
  logic [3:0]  count;
  logic [3:0]  next_count;
  logic [3:0]  decided_count;
  logic [4:0]  count_plus_one;
  logic        fused_pass;
  logic        limit_loss;
  logic        decided_limit;
  logic        restart_previous;
  logic        restart_edge;
  logic        restart_pending;
  logic [2:0]  event_first;
  logic [2:0]  event_second;

  // A restart register write arrives as a two-cycle level from the AXI side, together
  // with the setting that it wrote. A decision in the cycle of its edge takes both.
  assign restart_edge = restart && !restart_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_previous <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      restart_previous <= restart;
      restart_pending <= !evaluate && (restart_pending || restart_edge);
    end
  end

  assign fused_pass = fused_metric >= fused_threshold;
  assign count_plus_one = count + 1'b1;
  assign limit_loss = state == STATE_LOCK && settled && limit_any;

  // transition of one frame, decided at evaluate and applied at commit
  always_comb begin
    next_state = state;
    next_count = count;
    if (!enable || restart_pending || restart_edge) begin
      next_state = STATE_HUNT;
      next_count = '0;
    end else begin
      case (state)
        STATE_HUNT: begin
          if (fused_pass) begin
            next_state = STATE_CONFIRM;
            next_count = '0;
          end
        end
        STATE_CONFIRM: begin
          if (!fused_pass || !distance_ok || !deskews_agree) begin
            next_state = STATE_HUNT;
            next_count = '0;
          end else if (count_plus_one >= {1'b0, confirm_frames}) begin
            next_state = STATE_LOCK;
            next_count = '0;
          end else begin
            next_count = count_plus_one[3:0];
          end
        end
        default: begin
          if (limit_loss) begin
            next_state = STATE_HUNT;
            next_count = '0;
          end else if (fused_pass && distance_ok) begin
            next_count = '0;
          end else if (count_plus_one >= {1'b0, miss_frames}) begin
            next_state = STATE_HUNT;
            next_count = '0;
          end else begin
            next_count = count_plus_one[3:0];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_state <= STATE_HUNT;
      decided_count <= '0;
      decided_limit <= 1'b0;
    end else if (evaluate) begin
      decided_state <= next_state;
      decided_count <= next_count;
      decided_limit <= limit_loss;
    end
  end

  assign entering_lock = decided_state == STATE_LOCK && state != STATE_LOCK;
  assign staying_lock = decided_state == STATE_LOCK && state == STATE_LOCK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_HUNT;
      count <= '0;
      settled <= 1'b0;
      track <= 1'b0;
    end else if (commit) begin
      state <= decided_state;
      count <= decided_count;
      settled <= state == STATE_LOCK;
      track <= decided_state == STATE_LOCK;
    end
  end

  // events last two cycles, so that one AXI edge sees each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= '0;
      event_second <= '0;
    end else begin
      event_first <= commit ? {decided_limit, state == STATE_LOCK && decided_state == STATE_HUNT, entering_lock} : 3'b000;
      event_second <= event_first;
    end
  end

  assign event_locked = event_first[0] || event_second[0];
  assign event_lost = event_first[1] || event_second[1];
  assign event_limit = event_first[2] || event_second[2];

endmodule
