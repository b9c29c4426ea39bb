`timescale 1ns / 1ps

module fsync_tb;

  localparam int CORR_LENGTH = fsync_pkg::CORR_LENGTH;
  localparam int RING_SYMBOLS = 16384;
  localparam int OCCURRENCES = 32;
  localparam int MAX_ERRORS = 40;

  localparam int HUNT = 0;
  localparam int CONFIRM = 1;
  localparam int LOCK = 2;

  localparam int SYMBOLS_QPSK = 0;
  localparam int SYMBOLS_ROTATED = 1;
  localparam int SYMBOLS_TOGGLE = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_FRAME = 12'h014;
  localparam logic [11:0] ADDR_QUANT = 12'h018;
  localparam logic [11:0] ADDR_PILOT_OFFSET = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_COUNTS = 12'h024;
  localparam logic [11:0] ADDR_LOOP = 12'h028;
  localparam logic [11:0] ADDR_FUSED = 12'h02C;
  localparam logic [11:0] ADDR_MARKER = 12'h030;
  localparam logic [11:0] ADDR_FREQ_SCALE = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h46530100;

  localparam logic [63:0] DEFAULT_PILOT_X [4] = '{
    64'h16FB6803_9B8B425A, 64'h4A3D391C_1852180F, 64'h4B38A5A6_8E7A84D2, 64'h9B004654_5A8C9E96
  };
  localparam logic [63:0] DEFAULT_PILOT_Y [4] = '{
    64'hF450609E_890F6F48, 64'h630C5B09_FFDDE052, 64'h9048A33F_39F5DC3A, 64'h03FA615B_E475825F
  };

  function automatic logic [11:0] peak_address(int i);
    return 12'h040 + 12'(16 * i);
  endfunction

  function automatic logic [11:0] delay_address(int i);
    return 12'h044 + 12'(16 * i);
  endfunction

  function automatic logic [11:0] phase_address(int i);
    return 12'h048 + 12'(16 * i);
  endfunction

  function automatic logic [11:0] freq_address(int i);
    return 12'h04C + 12'(16 * i);
  endfunction

  function automatic logic [11:0] pilot_address(int i, int word);
    return 12'h100 + 12'(32 * i) + 12'(4 * word);
  endfunction

  // ports

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [255:0] eq_data [4];
  logic eq_valid [4];
  wire [255:0] cr_data [4];
  wire cr_valid [4];
  wire cr_marker [4];
  wire [15:0] cr_freq [4];

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [1:0] lock_state;
  wire lock_irq;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      eq_data[i] = '0;
      eq_valid[i] = 1'b0;
    end
  end

  fsync dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_data_0(eq_data[0]),
    .eq_valid_0(eq_valid[0]),
    .eq_data_1(eq_data[1]),
    .eq_valid_1(eq_valid[1]),
    .eq_data_2(eq_data[2]),
    .eq_valid_2(eq_valid[2]),
    .eq_data_3(eq_data[3]),
    .eq_valid_3(eq_valid[3]),
    .cr_data_0(cr_data[0]),
    .cr_valid_0(cr_valid[0]),
    .cr_marker_0(cr_marker[0]),
    .cr_freq_0(cr_freq[0]),
    .cr_data_1(cr_data[1]),
    .cr_valid_1(cr_valid[1]),
    .cr_marker_1(cr_marker[1]),
    .cr_freq_1(cr_freq[1]),
    .cr_data_2(cr_data[2]),
    .cr_valid_2(cr_valid[2]),
    .cr_marker_2(cr_marker[2]),
    .cr_freq_2(cr_freq[2]),
    .cr_data_3(cr_data[3]),
    .cr_valid_3(cr_valid[3]),
    .cr_marker_3(cr_marker[3]),
    .cr_freq_3(cr_freq[3]),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .lock_state(lock_state),
    .lock_irq(lock_irq),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run settings

  string test_name = "workload";
  real period_ns = 1.0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  int frame_cycles = 128;
  int frame_symbols = 1024;
  int symbol_mode = SYMBOLS_QPSK;
  bit inject_reserved = 1'b0;
  real symbol_amplitude = 84.0;
  real symbol_noise = 0.0;
  logic [7:0] positive_byte = 8'h78;
  logic [7:0] negative_byte = 8'h87;
  int quant_shift = 4;
  int metric_shift = 8;
  longint quant_new_slot = -1;
  longint quant_old_slot = -1;
  int quant_shift_next = 4;
  int metric_shift_next = 8;
  int pilot_offset = 0;
  int track_threshold = 64;
  int fused_threshold = 400;
  int kf_shift = 3;
  logic [31:0] loop_setting = 32'h00030E03;
  int freq_scale = 256;
  int freq_scale_before = 256;
  longint freq_scale_edge = 0;
  int freq_register_checks = 0;
  int irq_enable = 0;
  logic [63:0] pilot_x [4];
  logic [63:0] pilot_y [4];
  int rotation [4];
  int start_position [4];
  bit expect_zero_freq = 1'b1;
  longint settle_edge = -1;

  int errors = 0;

  // core timing

  longint edge_count = 0;
  int tick = -1;
  bit rst_sampled = 1'b0;
  longint reset_edge = -1;
  bit core_started = 1'b0;
  realtime e0_time = 0;
  longint abs_slot = 0;
  longint base_slot = 0;
  // slot where frame 0 starts
  longint frame_origin = 0;
  bit markers_unjudged = 1'b0;
  bit schedule_ready = 1'b0;

  // generator

  logic [31:0] ring_data [4][RING_SYMBOLS];
  bit ring_valid [4][RING_SYMBOLS];
  bit ring_p0 [4][RING_SYMBOLS];
  longint ring_stamp [4][RING_SYMBOLS];
  longint next_pilot [4];
  longint pilot_nominal [4];
  longint shift_from [4][$];
  int shift_amount [4][$];
  bit pilot_on [4];
  bit invalid_slots [longint];
  logic [255:0] forced_words [longint];
  logic [255:0] last_word [4];
  // after a pilot moves, markers in this range of output slots may sit up to tolerance_span symbols off
  longint tolerance_low [4];
  longint tolerance_high [4];
  int tolerance_span [4];
  int minimum_span = 2;
  int watchdog_cycles = 60000;
  longint judge_from [4];
  longint exact_from [4];
  int markers_exact [4];
  int markers_early [4];
  int markers_late [4];

  typedef struct packed {
    longint abs_index;
    int metric;
    int phase_x;
    int phase_y;
    bit complete;
    bit present;
    bit all_valid;
  } occurrence_t;

  occurrence_t occurrences [4][OCCURRENCES];
  int occurrence_count [4];

  // output checking

  int delay_now [4];
  int previous_delay [4];
  int delay_change_slot [4];
  bit delay_open [4];
  bit delay_tentative [4];
  int alternatives [4][$];
  int open_marker_slot [4];
  int slips_early [4];
  int slips_late [4];
  int loads [4];
  bit lock_load_due [4];
  bit load_seen [4];
  int marker_count [4];
  int last_marker_slot [4];
  int last_marker_epoch [4];
  int tolerated_markers [4];
  int lost_slots [4][$];
  bit lost_pending [4];
  int lost_words [4];
  int extra_row_changes = 0;
  int extra_row_intact = 0;
  int lock_deskew [4];
  bit lock_deskew_known = 1'b0;
  int slips_in_lock = 0;
  int early_deskew_subcarrier [$];
  int early_deskew_value [$];
  logic [15:0] freq_previous [4];
  bit freq_previous_valid [4];
  int freq_previous_epoch [4];
  longint freq_change_edge [4];
  logic [15:0] freq_sampled [4];
  logic [15:0] freq_before [4];
  int freq_checks [4];
  int freq_settled_checks [4];
  int freq_worst [4];

  // tracking loop model, one copy per update latency
  localparam int LATENCIES = 48;
  localparam longint HALF_SYMBOL = 64'sd2147483648;
  localparam longint ONE_SYMBOL = 64'sd4294967296;
  localparam longint INTEGRATOR_LIMIT = 64'sd16777216;
  bit loop_on [4];
  longint first_marker_slot = -1;
  bit loop_blocked = 1'b0;
  longint loop_start_slot = -1;
  longint loop_done_slot = -1;
  int loop_marker_slot = 0;
  longint loop_phase [4][LATENCIES];
  longint loop_integrator [4][LATENCIES];
  int loop_pending [4][LATENCIES];
  int loop_frequency [4][LATENCIES];
  int loop_delay [4][LATENCIES];
  bit loop_qualified [4][LATENCIES];
  int loop_phase_x [4][LATENCIES];
  int loop_phase_y [4][LATENCIES];
  bit latency_alive [LATENCIES];
  int loop_frames [4];
  int loop_slip_checks [4];
  int load_slip [4];

  int lock_epoch = 0;
  int state_now = HUNT;
  longint last_lock_edge = -100000;
  longint lock_since_edge = -1;
  int lock_since_tick = 0;
  int late_loads = 0;
  longint state_since_edge = 0;
  int state_tick = 0;
  int confirm_to_hunt = 0;
  int confirm_frames = 3;
  bit hunt_from_confirm = 1'b0;
  int lock_entries = 0;
  int lock_exits = 0;
  bit lock_delays_pending = 1'b0;
  int lock_delays_slot = -1;
  int lock_delay_checks = 0;

  bit measure_on = 1'b0;
  longint measure_cycles = 0;
  longint measure_symbols = 0;
  longint toggle_bits = 0;
  longint toggle_cycles = 0;
  realtime measure_start_time = 0;
  realtime measure_end_time = 0;
  bit measure_broken = 1'b0;

  int fused_checks = 0;
  longint zero_fused_frame = -1;
  int bump_position [4];
  int bump_metric [4];
  int bump_phase [4];
  int bump_fused_position = 0;
  int bump_fused_metric = 0;
  longint quiet_frames [$];
  int sweep_checks = 0;
  int sweep_fused_checks = 0;
  int zero_peak_checks = 0;
  longint zero_frame [4] = '{-1, -1, -1, -1};
  int peak_checks = 0;
  int deskew_checks = 0;
  int hunt_deskew_checks = 0;
  int early_deskew_checks = 0;
  longint markers_quiet_from = -1;

  // axi monitor state

  longint axi_edge = 0;
  bit axi_rst_sampled = 1'b0;
  longint axi_reset_edge = -1;
  longint axi_release_edge = -1;
  bit axi_checking = 1'b0;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  longint both_taken_edge = -1;
  bit read_pending = 1'b0;
  longint read_taken_edge = -1;
  int lock_state_axi_previous = 0;

  // Tasks wait for these events and read the sampled copies, not the ports, because a task resumed by a
  // clock edge can run after the design's updates of that edge.
  event core_sample;
  event axi_sample;
  int axi_tick_q = -1;
  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic bvalid_q = 1'b0;
  logic [1:0] bresp_q = '0;
  logic arready_q = 1'b0;
  logic rvalid_q = 1'b0;
  logic [31:0] rdata_q = '0;
  logic [1:0] rresp_q = '0;
  logic [1:0] lock_state_q = '0;
  logic lock_irq_q = 1'b0;
  logic [15:0] freq_q [4];

  realtime read_time = 0;
  int read_state [3];
  bit read_irq = 1'b0;
  logic [15:0] read_freq [4];

  // register model

  logic [31:0] model_value [logic [11:0]];

  // utilities

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %t (%s): %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic longint posmod(longint value, longint modulus);
    longint remainder;
    remainder = value % modulus;
    return (remainder < 0) ? remainder + modulus : remainder;
  endfunction

  function automatic int wrap_frame(longint difference);
    return int'(posmod(difference + frame_symbols / 2, frame_symbols) - frame_symbols / 2);
  endfunction

  function automatic int frame_slot_of(longint slot);
    return int'(posmod(slot - frame_origin, frame_cycles));
  endfunction

  function automatic int wrap_phase(int difference);
    return ((difference + 512) & 1023) - 512;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'd2685821657736338717) >> 32);
  endfunction

  function automatic int quantize(logic signed [7:0] value, int shift);
    int rounding;
    int shifted;
    rounding = (shift > 0) ? (1 << (shift - 1)) : 0;
    shifted = (int'(value) + rounding) >>> shift;
    if (shifted > 7) return 7;
    if (shifted < -7) return -7;
    return shifted;
  endfunction

  function automatic int cordic_phase(int c_i, int c_q);
    int angles [12] = '{2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1};
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    if (c_i == 0 && c_q == 0) return 0;
    x = 16 * c_i;
    y = 16 * c_q;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 8192;
    end
    for (int step = 0; step < 12; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        z = z + angles[step];
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        z = z - angles[step];
      end
      x = x_next;
      y = y_next;
    end
    return ((z + 8) >>> 4) & 1023;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // the step is rounded away from zero, so that f settles exactly on 32 times the phase sum
  function automatic int frequency_step(int frequency, int phase_sum);
    int difference;
    int step;
    difference = 32 * phase_sum - frequency;
    if (difference >= 0) step = (difference + (1 << kf_shift) - 1) >>> kf_shift;
    else step = difference >>> kf_shift;
    return saturate16(longint'(frequency) + longint'(step));
  endfunction

  function automatic logic [31:0] output_lane(logic [31:0] value, bit valid);
    logic [31:0] lane;
    if (!valid) return 32'h80808080;
    lane = value;
    for (int b = 0; b < 4; b++) begin
      if (lane[8*b+:8] == 8'h80) lane[8*b+:8] = 8'h81;
    end
    return lane;
  endfunction

  function automatic int tick_at(realtime when);
    return int'((when - e0_time) / period_ns);
  endfunction

  // symbol generation

  function automatic logic [7:0] sign_byte(bit negative);
    return negative ? negative_byte : positive_byte;
  endfunction

  // bytes that land on a rounding tie of the quantizer are moved one step outwards, so that the
  // quantizer stays odd-symmetric and a quarter-turn rotation gives exactly rotated correlations
  function automatic logic [7:0] real_byte(real value);
    int rounded;
    int magnitude;
    rounded = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
    magnitude = (rounded < 0) ? -rounded : rounded;
    if (magnitude % 16 == 8) magnitude = magnitude + 1;
    if (magnitude > 127) magnitude = 127;
    rounded = (rounded < 0) ? -magnitude : magnitude;
    return 8'(rounded);
  endfunction

  function automatic logic [31:0] make_symbol(int i, longint abs_index, bit x_i, bit x_q, bit y_i, bit y_q);
    real turns;
    real angle;
    real c;
    real s;
    real a_x;
    real b_x;
    real a_y;
    real b_y;
    if (symbol_mode != SYMBOLS_ROTATED) begin
      return {sign_byte(y_q), sign_byte(y_i), sign_byte(x_q), sign_byte(x_i)};
    end
    turns = real'(posmod(abs_index * rotation[i], 64 * frame_symbols)) / real'(64 * frame_symbols);
    angle = 6.283185307179586 * turns;
    c = symbol_amplitude * $cos(angle);
    s = symbol_amplitude * $sin(angle);
    a_x = x_i ? -1.0 : 1.0;
    b_x = x_q ? -1.0 : 1.0;
    a_y = y_i ? -1.0 : 1.0;
    b_y = y_q ? -1.0 : 1.0;
    return {real_byte(a_y * s + b_y * c + noise()), real_byte(a_y * c - b_y * s + noise()),
            real_byte(a_x * s + b_x * c + noise()), real_byte(a_x * c - b_x * s + noise())};
  endfunction

  // uniform within the noise amplitude, and no draw at all without noise
  function automatic real noise();
    if (symbol_noise == 0.0) return 0.0;
    return symbol_noise * (real'(random32() % 32'd2001) / 1000.0 - 1.0);
  endfunction

  function automatic void evaluate_occurrence(int i, int slot);
    longint start;
    longint index;
    int position;
    int c_xi;
    int c_xq;
    int c_yi;
    int c_yq;
    int x_i;
    int x_q;
    int y_i;
    int y_q;
    int a_x;
    int b_x;
    int a_y;
    int b_y;
    int total;
    int shift;
    int scale;
    logic [31:0] value;
    bit all_valid;
    start = occurrences[i][slot].abs_index;
    c_xi = 0;
    c_xq = 0;
    c_yi = 0;
    c_yq = 0;
    all_valid = 1'b1;

    // a QUANT write applies to the words sampled 3 cycles after it, and to none sampled before it
    shift = quant_shift;
    scale = metric_shift;
    if (quant_new_slot >= 0) begin
      if ((start + pilot_offset) >>> 3 >= quant_new_slot) begin
        shift = quant_shift_next;
        scale = metric_shift_next;
      end else if ((start + pilot_offset + CORR_LENGTH - 1) >>> 3 > quant_old_slot) begin
        all_valid = 1'b0;
      end
    end
    for (int m = 0; m < CORR_LENGTH; m++) begin
      index = start + pilot_offset + m;
      position = int'(posmod(index, RING_SYMBOLS));
      if (ring_stamp[i][position] != index || !ring_valid[i][position]) begin
        all_valid = 1'b0;
        continue;
      end
      value = ring_data[i][position];
      x_i = quantize(value[7:0], shift);
      x_q = quantize(value[15:8], shift);
      y_i = quantize(value[23:16], shift);
      y_q = quantize(value[31:24], shift);
      a_x = pilot_x[i][2*(pilot_offset+m)] ? -1 : 1;
      b_x = pilot_x[i][2*(pilot_offset+m)+1] ? -1 : 1;
      a_y = pilot_y[i][2*(pilot_offset+m)] ? -1 : 1;
      b_y = pilot_y[i][2*(pilot_offset+m)+1] ? -1 : 1;
      c_xi += a_x * x_i + b_x * x_q;
      c_xq += a_x * x_q - b_x * x_i;
      c_yi += a_y * y_i + b_y * y_q;
      c_yq += a_y * y_q - b_y * y_i;
    end
    total = (c_xi * c_xi + c_xq * c_xq + c_yi * c_yi + c_yq * c_yq) >>> scale;
    occurrences[i][slot].metric = (total > 255) ? 255 : total;
    occurrences[i][slot].phase_x = cordic_phase(c_xi, c_xq);
    occurrences[i][slot].phase_y = cordic_phase(c_yi, c_yq);
    occurrences[i][slot].all_valid = all_valid;
    occurrences[i][slot].complete = 1'b1;
  endfunction

  function automatic void generate_word(int i, output logic [255:0] word, output bit valid);
    longint index;
    longint m;
    int position;
    int slot;
    logic [31:0] lane;
    bit p0;
    logic [31:0] random_bits;
    valid = !invalid_slots.exists(abs_slot * 4 + i);
    for (int k = 0; k < 8; k++) begin
      index = 8 * abs_slot + k;
      m = schedule_ready ? index - next_pilot[i] : -1;
      p0 = (m == 0);
      if (m == 0) begin
        slot = occurrence_count[i] % OCCURRENCES;
        occurrences[i][slot] = '0;
        occurrences[i][slot].abs_index = index;
        occurrences[i][slot].present = pilot_on[i];
        occurrence_count[i]++;
      end
      if (m >= 0 && m < 32 && pilot_on[i]) begin
        lane = make_symbol(i, index, pilot_x[i][2*m], pilot_x[i][2*m+1], pilot_y[i][2*m], pilot_y[i][2*m+1]);
      end else if (symbol_mode == SYMBOLS_TOGGLE) begin
        lane = ~last_word[i][32*k+:32];
      end else begin
        random_bits = random32();
        lane = make_symbol(i, index, random_bits[0], random_bits[1], random_bits[2], random_bits[3]);
        if (inject_reserved && random_bits[9:4] == 6'd0) lane[8*random_bits[11:10]+:8] = 8'h80;
      end
      if (forced_words.exists(abs_slot * 4 + i)) lane = forced_words[abs_slot * 4 + i][32*k+:32];
      position = int'(posmod(index, RING_SYMBOLS));
      ring_data[i][position] = lane;
      ring_valid[i][position] = valid;
      ring_p0[i][position] = p0;
      ring_stamp[i][position] = index;
      word[32*k+:32] = valid ? lane : {random32()};
      if (m == 31) begin
        evaluate_occurrence(i, (occurrence_count[i] - 1) % OCCURRENCES);
        next_pilot[i] = next_pilot[i] + frame_symbols;
        pilot_nominal[i] = next_pilot[i];
        apply_shifts(i);
      end
    end
    last_word[i] = word;
  endfunction

  // a shift moves the first pilot whose unshifted start lies at or after its point, and every later one
  function automatic void apply_shifts(int i);
    int shift;
    while (shift_from[i].size() > 0 && pilot_nominal[i] >= shift_from[i][0]) begin
      shift = shift_amount[i].pop_front();
      next_pilot[i] += shift;
      void'(shift_from[i].pop_front());
      if (tolerance_high[i] < (next_pilot[i] >>> 3) - base_slot) begin
        tolerance_low[i] = (next_pilot[i] >>> 3) - base_slot;
        tolerance_span[i] = minimum_span;
      end
      if (shift > tolerance_span[i] - 1) tolerance_span[i] = shift + 1;
      if (-shift > tolerance_span[i] - 1) tolerance_span[i] = 1 - shift;
      tolerance_high[i] = (next_pilot[i] >>> 3) - base_slot + 16 * frame_cycles;
      if (next_pilot[i] < 8 * abs_slot) fail($sformatf("subcarrier %0d pilot moved into slots already sent", i));
    end
  endfunction

  function automatic void drive_inputs();
    logic [255:0] word;
    bit valid;
    if (tick == 3) begin
      base_slot = abs_slot;
      if (!schedule_ready) begin
        for (int i = 0; i < 4; i++) begin
          next_pilot[i] = 8 * base_slot + start_position[i];
          pilot_nominal[i] = next_pilot[i];
        end
        schedule_ready = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      generate_word(i, word, valid);
      if (measure_on) toggle_bits += $countones(word ^ eq_data[i]);
      eq_data[i] <= word;
      eq_valid[i] <= valid;
    end
    if (measure_on) toggle_cycles++;
    abs_slot++;
  endfunction

  // history lookup by stream index of this reset epoch

  function automatic bit lookup(int i, longint stream_index, output logic [31:0] value, output bit valid,
                                output bit p0);
    longint index;
    int position;
    value = '0;
    valid = 1'b0;
    p0 = 1'b0;
    if (stream_index < 0) return 1'b0;
    index = stream_index + 8 * base_slot;
    position = int'(posmod(index, RING_SYMBOLS));
    if (ring_stamp[i][position] != index) return 1'b0;
    value = ring_data[i][position];
    valid = ring_valid[i][position];
    p0 = ring_p0[i][position];
    return 1'b1;
  endfunction

  function automatic int stream_position(longint abs_index);
    return int'(posmod(abs_index - 8 * (base_slot + frame_origin), frame_symbols));
  endfunction

  function automatic longint detection_frame(int i, int slot);
    longint last_slot;
    last_slot = ((occurrences[i][slot].abs_index + pilot_offset + CORR_LENGTH - 1) >>> 3) - base_slot - frame_origin;
    if (last_slot < 0) return -1;
    return last_slot / frame_cycles;
  endfunction

  function automatic bit occurrence_clean(int i, int slot);
    occurrence_t o;
    o = occurrences[i][slot];
    return o.complete && o.present && o.all_valid && o.metric >= track_threshold &&
           o.abs_index + pilot_offset >= 8 * base_slot;
  endfunction

  function automatic int occurrence_in_frame(int i, longint k);
    int slot;
    for (int back = 1; back <= OCCURRENCES - 2 && back <= occurrence_count[i]; back++) begin
      slot = (occurrence_count[i] - back) % OCCURRENCES;
      if (occurrences[i][slot].complete && detection_frame(i, slot) == k) return slot;
    end
    return -1;
  endfunction

  function automatic int latest_completed(int i, int back);
    int count;
    int slot;
    count = 0;
    for (int j = 1; j <= OCCURRENCES - 2 && j <= occurrence_count[i]; j++) begin
      slot = (occurrence_count[i] - j) % OCCURRENCES;
      if (occurrences[i][slot].complete) begin
        if (count == back) return slot;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int latest_subcarrier();
    int best;
    int best_relative;
    int relative;
    int reference;
    reference = stream_position(occurrences[0][latest_completed(0, 0)].abs_index);
    best = 0;
    best_relative = 0;
    for (int i = 1; i < 4; i++) begin
      relative = wrap_frame(stream_position(occurrences[i][latest_completed(i, 0)].abs_index) - reference);
      if (relative > best_relative) begin
        best = i;
        best_relative = relative;
      end
    end
    return best;
  endfunction

  // last three pilots in place, and at lane 0 of the marker when locked
  function automatic bit positions_stable();
    int slot;
    int position;
    for (int i = 0; i < 4; i++) begin
      if (latest_completed(i, 2) < 0) return 1'b0;
      position = stream_position(occurrences[i][latest_completed(i, 0)].abs_index);
      for (int back = 1; back < 3; back++) begin
        slot = latest_completed(i, back);
        if (stream_position(occurrences[i][slot].abs_index) != position) return 1'b0;
      end
      if (state_now == LOCK) begin
        if (last_marker_slot[i] < 0 || last_marker_epoch[i] != lock_epoch) return 1'b0;
        if (posmod(8 * (longint'(last_marker_slot[i]) - frame_origin) - delay_now[i], frame_symbols) != position) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // output word checks

  function automatic bit word_matches(int i, int slot, int delay, logic [255:0] data);
    logic [31:0] value;
    bit valid;
    bit p0;
    for (int k = 0; k < 8; k++) begin
      if (!lookup(i, 8 * longint'(slot) + k - delay, value, valid, p0)) return 1'b0;
      if (!valid) return 1'b0;
      if (data[32*k+:32] != output_lane(value, 1'b1)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void find_delays(int i, int slot, logic [255:0] data);
    alternatives[i].delete();
    for (int distance = 1; distance <= 4000; distance++) begin
      if (delay_now[i] - distance >= 64 && word_matches(i, slot, delay_now[i] - distance, data))
        alternatives[i].push_back(delay_now[i] - distance);
      if (delay_now[i] + distance <= 4000 && word_matches(i, slot, delay_now[i] + distance, data))
        alternatives[i].push_back(delay_now[i] + distance);
    end
  endfunction

  function automatic void change_delay(int i, int slot, int delay);
    previous_delay[i] = delay_now[i];
    delay_now[i] = delay;
    delay_change_slot[i] = slot;
    delay_tentative[i] = 1'b1;
  endfunction

  // the word after a change tells the chosen delay from others that the pilot made fit
  function automatic void confirm_delay(int i);
    int difference;
    delay_tentative[i] = 1'b0;
    difference = delay_now[i] - previous_delay[i];
    if (needs_extra_row(previous_delay[i], delay_now[i])) begin
      extra_row_changes++;
      if (!lost_pending[i]) extra_row_intact++;
      $display("%t: subcarrier %0d delay %0d to %0d needs an extra row, words lost at output slots %s", $realtime, i,
               previous_delay[i], delay_now[i], lost_pending[i] ? $sformatf("%p", lost_slots[i]) : "none");
    end
    resolve_lost_words(i, previous_delay[i], delay_now[i]);
    if (difference == 0) return;
    if (state_now == LOCK) slips_in_lock++;
    if (difference == 1) slips_early[i]++;
    else if (difference == -1) slips_late[i]++;
    else loads[i]++;

    // in LOCK only the lock's load and single-symbol slips
    if (difference != 1 && difference != -1) begin
      if (state_now != LOCK) load_seen[i] = 1'b1;
      else if (lock_load_due[i]) lock_load_due[i] = 1'b0;
      else fail($sformatf("subcarrier %0d delay moved from %0d to %0d while locked", i, previous_delay[i],
                          delay_now[i]));
    end
    if (difference == 1 || difference == -1) begin
      $display("%t: subcarrier %0d slips from delay %0d to %0d at output slot %0d", $realtime, i,
               previous_delay[i], delay_now[i], delay_change_slot[i]);
      // lock_state crosses to the AXI side, so it may show HUNT a few cycles before the slip's marked slot
      if (edge_count - (tick - 4 - delay_change_slot[i]) > last_lock_edge + 16)
        fail($sformatf("subcarrier %0d slipped outside LOCK", i));
    end else begin
      $display("%t: subcarrier %0d delay %0d loaded at output slot %0d", $realtime, i, delay_now[i],
               delay_change_slot[i]);
    end
    if (delay_now[i] < 64 || delay_now[i] > 4000)
      fail($sformatf("subcarrier %0d delay %0d outside 64 to 4000", i, delay_now[i]));
  endfunction

  // a change needs an extra buffer row when it moves the cycle part of D to a delay whose symbol part is not 0
  function automatic bit needs_extra_row(int old_delay, int new_delay);
    int cycle_move;
    cycle_move = (new_delay >>> 3) - (old_delay >>> 3);
    if (cycle_move == 0)
      return 1'b0;
    return (new_delay & 7) != 0 || (cycle_move % 2 != 0 && cycle_move != 1);
  endfunction

  // lost words and the delay change
  function automatic void resolve_lost_words(int i, int old_delay, int new_delay);
    if (!lost_pending[i]) return;
    lost_pending[i] = 1'b0;
    if (!needs_extra_row(old_delay, new_delay))
      fail($sformatf("subcarrier %0d: words at output slots %0d to %0d left invalid, but the delay change from %0d to %0d at the marked slot needs no extra row",
                     i, lost_slots[i][0], lost_slots[i][lost_slots[i].size() - 1], old_delay, new_delay));
    lost_words[i] += lost_slots[i].size();
    lost_slots[i].delete();
  endfunction

  // lost words before a marked slot
  function automatic void track_lost_words(int i, int slot, bit marker);
    int first;
    if (lost_slots[i].size() == 0 || lost_pending[i]) return;
    first = lost_slots[i][0];
    if (marker) begin
      if (first < slot - 2) begin
        fail($sformatf("subcarrier %0d: invalid words at output slots %0d to %0d built from valid symbols, not among the two before the marked slot %0d",
                       i, first, lost_slots[i][lost_slots[i].size() - 1], slot));
        lost_slots[i].delete();
        return;
      end
      lost_pending[i] = 1'b1;
    end else if (first < slot - 2) begin
      fail($sformatf("subcarrier %0d output slot %0d: cr_valid low on a word built from valid symbols, with no marked slot after it",
                     i, first));
      lost_slots[i].delete();
    end
  endfunction

  function automatic void check_invalid_word(int i, int slot, logic [255:0] data);
    logic [31:0] value;
    bit valid;
    bit p0;
    bit any_invalid;
    int lanes_matching;
    any_invalid = 1'b0;
    lanes_matching = 0;
    for (int k = 0; k < 8; k++) begin
      if (!lookup(i, 8 * longint'(slot) + k - delay_now[i], value, valid, p0)) return;
      if (!valid) any_invalid = 1'b1;
    end
    if (data == {8{32'h80808080}}) begin
      for (int k = 0; k < 8; k++) begin
        void'(lookup(i, 8 * longint'(slot) + k - delay_now[i], value, valid, p0));
        if (valid) begin
          lost_slots[i].push_back(slot);
          return;
        end
      end
    end
    if (!any_invalid) begin
      for (int k = 0; k < 8; k++) begin
        void'(lookup(i, 8 * longint'(slot) + k - delay_now[i], value, valid, p0));
        if (data[32*k+:32] == output_lane(value, 1'b1)) lanes_matching++;
      end
      fail($sformatf("subcarrier %0d output slot %0d: cr_valid low on a word built from valid symbols (%0d of 8 lanes carry the right symbol at delay %0d)",
                     i, slot, lanes_matching, delay_now[i]));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      void'(lookup(i, 8 * longint'(slot) + k - delay_now[i], value, valid, p0));
      if (data[32*k+:32] != output_lane(value, valid)) begin
        fail($sformatf("subcarrier %0d output slot %0d lane %0d: %08h, expected %08h", i, slot, k,
                       data[32*k+:32], output_lane(value, valid)));
        return;
      end
    end
  endfunction

  // lane 0 less the nearest pilot symbol 0, in symbols, or 99 with none within 8
  function automatic int marker_offset(int i, longint stream_index);
    logic [31:0] value;
    bit valid;
    bit p0;
    for (int distance = 0; distance <= 8; distance++) begin
      if (lookup(i, stream_index - distance, value, valid, p0) && p0) return distance;
      if (lookup(i, stream_index + distance, value, valid, p0) && p0) return -distance;
    end
    return 99;
  endfunction

  function automatic void check_marker_lane(int i, int slot, int delay);
    logic [31:0] value;
    bit valid;
    bit p0;
    longint stream_index;
    longint index;
    int offset;
    if (markers_unjudged) return;
    stream_index = 8 * longint'(slot) - delay;
    if (!lookup(i, stream_index, value, valid, p0)) begin
      fail($sformatf("subcarrier %0d marked slot %0d points outside the history", i, slot));
      return;
    end
    offset = marker_offset(i, stream_index);
    index = stream_index + 8 * base_slot;
    if (judge_from[i] >= 0 && index >= judge_from[i]) begin
      if (offset == 0) markers_exact[i]++;
      else if (offset == 1) markers_early[i]++;
      else if (offset == -1) markers_late[i]++;
    end
    if (offset == 0) return;
    if (exact_from[i] >= 0 && index >= exact_from[i]) begin
      fail($sformatf("subcarrier %0d marked slot %0d: lane 0 is %0d symbols from pilot symbol 0 of a pilot that has not moved since the lock",
                     i, slot, offset));
      return;
    end
    if (slot >= tolerance_low[i] && slot <= tolerance_high[i] && offset <= tolerance_span[i] &&
        offset >= -tolerance_span[i])
      tolerated_markers[i]++;
    else
      fail($sformatf("subcarrier %0d marked slot %0d: lane 0 (stream index %0d) is %0d symbols from pilot symbol 0", i,
                     slot, stream_index, offset));
  endfunction

  function automatic bit recent_phase_sums(int i, output int sums [4], output int count);
    int newer;
    int older;
    count = 0;
    for (int back = 0; back < 4; back++) begin
      newer = latest_completed(i, back);
      older = latest_completed(i, back + 1);
      if (newer < 0 || older < 0) return 1'b0;
      if (!occurrences[i][newer].present || !occurrences[i][older].present) return 1'b0;
      if (occurrences[i][newer].metric < track_threshold + 8 || occurrences[i][older].metric < track_threshold + 8)
        return 1'b0;
      sums[count] = wrap_phase(occurrences[i][newer].phase_x - occurrences[i][older].phase_x) +
                    wrap_phase(occurrences[i][newer].phase_y - occurrences[i][older].phase_y);
      count++;
    end
    return 1'b1;
  endfunction

  function automatic void check_marker_frequency(int i);
    int sums [4];
    int count;
    int frequency;
    int previous;
    int target;
    int tolerance;
    int deviation;
    bit allowed;
    frequency = int'($signed(cr_freq[i]));
    if (state_now != LOCK) return;
    if (freq_previous_valid[i] && freq_previous_epoch[i] == lock_epoch && recent_phase_sums(i, sums, count)) begin
      previous = int'($signed(freq_previous[i]));
      allowed = (frequency == previous) || (frequency == 0);
      for (int n = 0; n < count; n++) begin
        if (frequency == frequency_step(previous, sums[n])) allowed = 1'b1;
      end
      freq_checks[i]++;
      if (!allowed)
        fail($sformatf("subcarrier %0d: cr_freq went from %0d to %0d, not one loop step (phase sums %0d %0d %0d %0d)",
                       i, previous, frequency, sums[0], sums[1], sums[2], sums[3]));
      if (settle_edge >= 0 && edge_count >= settle_edge) begin
        target = 1024 * rotation[i];
        deviation = 0;
        for (int n = 0; n < count; n++) begin
          if (sums[n] - 32 * rotation[i] > deviation) deviation = sums[n] - 32 * rotation[i];
          if (32 * rotation[i] - sums[n] > deviation) deviation = 32 * rotation[i] - sums[n];
        end
        tolerance = 32 * deviation;
        if (frequency - target > freq_worst[i]) freq_worst[i] = frequency - target;
        if (target - frequency > freq_worst[i]) freq_worst[i] = target - frequency;
        freq_settled_checks[i]++;
        if (frequency > target + tolerance || frequency < target - tolerance)
          fail($sformatf("subcarrier %0d: settled cr_freq %0d, true offset %0d (tolerance %0d)", i, frequency,
                         target, tolerance));
      end
    end
    freq_previous[i] = cr_freq[i];
    freq_previous_valid[i] = 1'b1;
    freq_previous_epoch[i] = lock_epoch;
  endfunction

  function automatic void check_marker(int i, int slot, bit valid);
    if (last_marker_slot[i] >= 0 && last_marker_epoch[i] == lock_epoch && slot - last_marker_slot[i] != frame_cycles)
      fail($sformatf("subcarrier %0d markers at output slots %0d and %0d, not one frame apart", i,
                     last_marker_slot[i], slot));
    last_marker_slot[i] = slot;
    last_marker_epoch[i] = lock_epoch;
    marker_count[i]++;
    if (edge_count - last_lock_edge > 2 * frame_cycles + 64)
      fail($sformatf("subcarrier %0d marker at output slot %0d while not locked", i, slot));
    if (markers_quiet_from >= 0 && edge_count >= markers_quiet_from)
      fail($sformatf("subcarrier %0d marker at output slot %0d after the lock was released", i, slot));
    if (valid) check_marker_lane(i, slot, delay_now[i]);
    check_marker_frequency(i);
  endfunction

  function automatic void check_subcarrier(int i, int slot);
    logic [255:0] data;
    bit valid;
    bit marker;
    int delay;
    data = cr_data[i];
    valid = cr_valid[i];
    marker = cr_marker[i];
    if (slot < 512) begin
      if (valid) fail($sformatf("subcarrier %0d cr_valid high at output slot %0d, before the buffer has filled", i, slot));
      if (marker) fail($sformatf("subcarrier %0d cr_marker high at output slot %0d", i, slot));
      return;
    end
    track_lost_words(i, slot, marker);
    if (valid) begin
      if (delay_tentative[i] && !marker) begin
        if (!word_matches(i, slot, delay_now[i], data)) begin
          foreach (alternatives[i][n]) begin
            if (word_matches(i, slot, alternatives[i][n], data)) begin
              delay_now[i] = alternatives[i][n];
              break;
            end
          end
        end
        confirm_delay(i);
      end
      if (delay_open[i] || !word_matches(i, slot, delay_now[i], data)) begin
        if (delay_tentative[i]) confirm_delay(i);
        if (word_matches(i, slot, delay_now[i], data)) begin
          alternatives[i].delete();
        end else begin
          find_delays(i, slot, data);
          if (alternatives[i].size() == 0) begin
            fail($sformatf("subcarrier %0d output slot %0d: valid word matches no delay of the input stream", i, slot));
            return;
          end
          delay = alternatives[i].pop_front();
          if (!marker && !delay_open[i])
            fail($sformatf("subcarrier %0d output slot %0d: stream jumps from delay %0d to %0d on an unmarked word", i,
                           slot, delay_now[i], delay));
          change_delay(i, slot, delay);
        end
      end
      if ((marker || delay_open[i]) && !delay_tentative[i]) resolve_lost_words(i, delay_now[i], delay_now[i]);
      if (delay_open[i]) begin
        delay_open[i] = 1'b0;
        if (slot - open_marker_slot[i] < frame_cycles) check_marker_lane(i, open_marker_slot[i], delay_now[i]);
      end
    end else if (marker) begin
      if (!delay_open[i]) begin
        delay_open[i] = 1'b1;
        open_marker_slot[i] = slot;
      end
    end else if (!delay_open[i]) begin
      check_invalid_word(i, slot, data);
    end
    if (marker) check_marker(i, slot, valid);
  endfunction

  // tracking loop model

  function automatic void loop_accumulate(int i, int n, longint value);
    longint total;
    total = loop_phase[i][n] + value;
    if (total >= HALF_SYMBOL) begin
      if (loop_pending[i][n] < 1) begin
        total -= ONE_SYMBOL;
        loop_pending[i][n]++;
      end else begin
        total = HALF_SYMBOL - 1;
      end
    end else if (total < -HALF_SYMBOL) begin
      if (loop_pending[i][n] > -1) begin
        total += ONE_SYMBOL;
        loop_pending[i][n]--;
      end else begin
        total = -HALF_SYMBOL;
      end
    end
    loop_phase[i][n] = total;
  endfunction

  function automatic longint limit(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // 1 for a qualified update, which replaces that cycle's addition
  function automatic bit loop_update(int i, int n, int slot);
    int predicted;
    int offset;
    longint error;
    int change;
    int difference;
    int step;
    int kp;
    int ki;
    int kf;
    kp = int'(model_value[ADDR_LOOP][3:0]);
    ki = int'(model_value[ADDR_LOOP][12:8]);
    kf = int'(model_value[ADDR_LOOP][19:16]);
    predicted = int'(posmod(8 * loop_marker_slot - loop_delay[i][n] + loop_pending[i][n], frame_symbols));
    offset = wrap_frame(stream_position(occurrences[i][slot].abs_index) - predicted);
    if (occurrences[i][slot].metric < int'(model_value[ADDR_THRESHOLD][23:16]) || offset > 4 || offset < -4) begin
      loop_qualified[i][n] = 1'b0;
      return 1'b0;
    end
    error = (longint'(offset) <<< 32) - loop_phase[i][n];
    loop_accumulate(i, n, limit(error >>> kp, -HALF_SYMBOL, HALF_SYMBOL - 1));
    loop_integrator[i][n] = limit(loop_integrator[i][n] + (error >>> ki), -INTEGRATOR_LIMIT, INTEGRATOR_LIMIT);
    if (loop_qualified[i][n]) begin
      change = wrap_phase(occurrences[i][slot].phase_x - loop_phase_x[i][n]) +
               wrap_phase(occurrences[i][slot].phase_y - loop_phase_y[i][n]);
      difference = 32 * change - loop_frequency[i][n];
      if (difference >= 0) step = (difference + (1 << kf) - 1) >>> kf;
      else step = difference >>> kf;
      loop_frequency[i][n] = saturate16(longint'(loop_frequency[i][n]) + longint'(step));
    end
    loop_phase_x[i][n] = occurrences[i][slot].phase_x;
    loop_phase_y[i][n] = occurrences[i][slot].phase_y;
    loop_qualified[i][n] = 1'b1;
    return 1'b1;
  endfunction

  // The copy of latency n applies a frame's peak n + 1 slots after its last input slot. The latency is fixed for
  // a run, so one that disagrees with a slip or a frequency at any marked word is dropped for every subcarrier.
  function automatic void loop_step(int i, longint slot);
    longint frame;
    int occurrence;
    bit known;
    bit qualified;
    int alive;
    int slip;
    frame = (slot - frame_origin) / frame_cycles;
    alive = 0;
    for (int n = 0; n < LATENCIES; n++) begin
      if (!latency_alive[n]) continue;
      if (frame_slot_of(slot) == loop_marker_slot && slot >= first_marker_slot) begin
        if (loop_frequency[i][n] != int'($signed(freq_sampled[i]))) latency_alive[n] = 1'b0;
        slip = 0;
        if (loop_pending[i][n] != 0 && loop_delay[i][n] - loop_pending[i][n] >= 64 &&
            loop_delay[i][n] - loop_pending[i][n] <= 4000) begin
          slip = loop_pending[i][n];
          loop_delay[i][n] -= loop_pending[i][n];
          loop_pending[i][n] = 0;
        end
        if (loop_delay[i][n] != delay_now[i]) latency_alive[n] = 1'b0;
        if (!latency_alive[n]) continue;
        if (slot == first_marker_slot) load_slip[i] = slip;
      end
      qualified = 1'b0;
      if (frame_slot_of(slot - n - 1) == frame_cycles - 1 && slot - n - 1 >= loop_start_slot) begin
        occurrence = occurrence_in_frame(i, (slot - n - 1 - frame_origin) / frame_cycles);
        known = 1'b1;
        if (occurrence >= 0 && occurrences[i][occurrence].present && !occurrence_clean(i, occurrence) &&
            (!occurrences[i][occurrence].complete || !occurrences[i][occurrence].all_valid))
          known = 1'b0;
        if (!known) begin
          loop_on[i] = 1'b0;
          return;
        end
        if (occurrence >= 0 && occurrences[i][occurrence].present) qualified = loop_update(i, n, occurrence);
        else loop_qualified[i][n] = 1'b0;
      end
      if (!qualified) loop_accumulate(i, n, loop_integrator[i][n]);
      alive++;
    end
    if (frame_slot_of(slot) == loop_marker_slot && slot >= first_marker_slot) loop_slip_checks[i]++;
    if (frame_slot_of(slot) == frame_cycles - 1) loop_frames[i]++;
    if (alive == 0) begin
      fail($sformatf("subcarrier %0d: delay %0d and cr_freq %0d at the marked output slot %0d follow the tracking loop at no update latency from 1 to %0d cycles",
                     i, delay_now[i], $signed(freq_sampled[i]), slot, LATENCIES));
      loop_on[i] = 1'b0;
    end
  endfunction

  // delays that the top loads at the change to LOCK, from the pilots of the frame that completed CONFIRM
  function automatic bit lock_rule(longint frame, output int delays [4]);
    int slot;
    int position [4];
    int relative [4];
    int latest;
    int late;
    for (int i = 0; i < 4; i++) begin
      slot = occurrence_in_frame(i, frame);
      if (slot < 0 || !occurrence_clean(i, slot)) return 1'b0;
      position[i] = stream_position(occurrences[i][slot].abs_index);
    end
    late = 0;
    latest = 0;
    for (int i = 0; i < 4; i++) begin
      relative[i] = wrap_frame(position[i] - position[0]);
      if (relative[i] > latest) begin
        late = i;
        latest = relative[i];
      end
    end
    for (int i = 0; i < 4; i++)
      delays[i] = 1792 + int'(posmod(-position[late], 8)) + ((latest - relative[i] > 511) ? 511 : latest - relative[i]);
    return 1'b1;
  endfunction

  // The load clears the loop at the change to LOCK, so the model starts from zero with the frame in which the lock
  // is seen and with the loaded delays, which take effect at the first marked slot together with any slip that
  // the first frame asks for. Without a clean frame before the lock it starts from the delays that the first
  // marked word shows.
  function automatic void loop_start(longint marker_slot);
    longint lock_frame;
    int loaded [4];
    bit known;
    lock_frame = (longint'(lock_since_tick) - 4 - frame_origin) / frame_cycles;
    loop_start_slot = frame_origin + lock_frame * frame_cycles;
    if (loop_start_slot > marker_slot) loop_start_slot = marker_slot;
    loop_marker_slot = frame_slot_of(marker_slot);
    known = lock_rule(lock_frame - 1, loaded);
    for (int i = 0; i < 4; i++) begin
      loop_on[i] = 1'b1;
      load_slip[i] = 0;
      for (int n = 0; n < LATENCIES; n++) begin
        loop_phase[i][n] = 0;
        loop_integrator[i][n] = 0;
        loop_pending[i][n] = 0;
        loop_frequency[i][n] = 0;
        loop_delay[i][n] = known ? loaded[i] : delay_now[i];
        loop_qualified[i][n] = 1'b0;
      end
    end
  endfunction

  function automatic string loop_latencies();
    string text;
    text = "";
    for (int n = 0; n < LATENCIES; n++) if (latency_alive[n]) text = {text, $sformatf(" %0d", n + 1)};
    return text;
  endfunction

  // The model runs two slots behind the output checks, so that the delay of a marked word is settled.
  function automatic void run_loop_model(int slot);
    if (loop_blocked) return;
    if (cr_marker[0] && first_marker_slot < 0 && state_now != HUNT) first_marker_slot = slot;
    if (state_now != LOCK || first_marker_slot < 0 || slot - 2 < first_marker_slot) return;
    if (loop_start_slot < 0) begin
      loop_start(first_marker_slot);
      loop_done_slot = loop_start_slot - 1;
    end
    while (loop_done_slot < slot - 2) begin
      loop_done_slot++;
      for (int i = 0; i < 4; i++) begin
        if (!loop_on[i]) continue;
        if (frame_slot_of(loop_done_slot) == loop_marker_slot && loop_done_slot > first_marker_slot &&
            (delay_open[i] || delay_tentative[i])) begin
          loop_on[i] = 1'b0;
          continue;
        end
        loop_step(i, loop_done_slot);
      end
    end
  endfunction

  // Delays chosen at the change to LOCK. The first marked word shows them less the slip that the loop made on
  // the load, which the loop model gives.
  function automatic void check_lock_delays(int slot);
    int loaded [4];
    int minimum;
    int late;
    int late_slot;
    int position;
    int delay;
    int marker_slot;
    bit matched;
    bit skew_matched;
    int skew;
    for (int i = 0; i < 4; i++) loaded[i] = delay_now[i] + load_slip[i];
    late = latest_subcarrier();
    matched = 1'b0;
    for (int back = 0; back < 4; back++) begin
      late_slot = latest_completed(late, back);
      if (late_slot < 0) continue;
      position = stream_position(occurrences[late][late_slot].abs_index);
      delay = 1792 + int'(posmod(-position, 8));
      marker_slot = int'(posmod((delay + position) / 8, frame_cycles));
      if (loaded[late] == delay && frame_slot_of(slot) == marker_slot) matched = 1'b1;
    end
    lock_delay_checks++;
    minimum = loaded[0];
    for (int i = 1; i < 4; i++) if (loaded[i] < minimum) minimum = loaded[i];
    for (int i = 0; i < 4; i++) lock_deskew[i] = loaded[i] - minimum;
    lock_deskew_known = 1'b1;
    while (early_deskew_subcarrier.size() > 0) begin
      deskew_checks++;
      early_deskew_checks++;
      if (early_deskew_value[0] != lock_deskew[early_deskew_subcarrier[0]])
        fail($sformatf("DELAY_%0d deskew %0d read before the loaded delays took effect, expected the deskew %0d chosen at the lock",
                       early_deskew_subcarrier[0], early_deskew_value[0], lock_deskew[early_deskew_subcarrier[0]]));
      void'(early_deskew_subcarrier.pop_front());
      void'(early_deskew_value.pop_front());
    end
    if (!matched) begin
      fail($sformatf("at lock: latest subcarrier %0d has loaded delay %0d and marker slot %0d, not 1792 + ((-P) mod 8) and ((D + P) / 8) mod F",
                     late, loaded[late], frame_slot_of(slot)));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      skew_matched = 1'b0;
      for (int back = 0; back < 4; back++) begin
        for (int other = 0; other < 4; other++) begin
          if (latest_completed(late, back) < 0 || latest_completed(i, other) < 0) continue;
          skew = int'(posmod(occurrences[late][latest_completed(late, back)].abs_index -
                             occurrences[i][latest_completed(i, other)].abs_index, frame_symbols));
          if (loaded[i] - loaded[late] == skew) skew_matched = 1'b1;
        end
      end
      if (!skew_matched)
        fail($sformatf("at lock: subcarrier %0d loaded delay %0d is not the latest's %0d plus its skew", i, loaded[i],
                       loaded[late]));
    end
  endfunction

  function automatic void check_outputs(int slot);
    bit all_marked;
    bit any_marked;
    all_marked = 1'b1;
    any_marked = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if ($isunknown({cr_valid[i], cr_marker[i], cr_freq[i], cr_data[i]}))
        fail($sformatf("subcarrier %0d output unknown at output slot %0d", i, slot));
      if (cr_marker[i]) any_marked = 1'b1;
      else all_marked = 1'b0;
    end
    if (any_marked && !all_marked) fail($sformatf("markers differ between subcarriers at output slot %0d", slot));
    for (int i = 0; i < 4; i++) check_subcarrier(i, slot);
    run_loop_model(slot);
    for (int i = 0; i < 4; i++) begin
      if (cr_freq[i] != freq_sampled[i]) begin
        if (expect_zero_freq) fail($sformatf("subcarrier %0d cr_freq %0d with no carrier offset", i,
                                             $signed(cr_freq[i])));
        if (!cr_marker[i])
          fail($sformatf("subcarrier %0d cr_freq changed from %0d to %0d on an unmarked word at output slot %0d", i,
                         $signed(freq_sampled[i]), $signed(cr_freq[i]), slot));
        freq_change_edge[i] = edge_count;
        freq_before[i] = freq_sampled[i];
        freq_sampled[i] = cr_freq[i];
      end
    end
    if (lock_delays_slot >= 0 && !delay_tentative[0] && !delay_tentative[1] && !delay_tentative[2] &&
        !delay_tentative[3] &&
        (loop_blocked || state_now != LOCK || (loop_start_slot >= 0 && loop_done_slot >= lock_delays_slot))) begin
      check_lock_delays(lock_delays_slot);
      lock_delays_slot = -1;
    end
    if (lock_delays_pending && all_marked && cr_valid[0] && cr_valid[1] && cr_valid[2] && cr_valid[3] &&
        !delay_open[0] && !delay_open[1] && !delay_open[2] && !delay_open[3]) begin
      lock_delays_pending = 1'b0;
      lock_delays_slot = slot;
      if (slot > ((lock_since_tick - 4) / frame_cycles + 1) * frame_cycles + 32) late_loads++;
    end
    if (state_now == LOCK && lock_since_edge >= 0 && edge_count - lock_since_edge > 3 * frame_cycles) begin
      for (int i = 0; i < 4; i++) begin
        if (slot - last_marker_slot[i] > frame_cycles + 1 || last_marker_epoch[i] != lock_epoch)
          fail($sformatf("subcarrier %0d: no marker for a frame while locked (output slot %0d)", i, slot));
      end
    end
    if (measure_on) begin
      measure_cycles++;
      for (int i = 0; i < 4; i++) if (cr_valid[i]) measure_symbols += 8;
      if (state_now != LOCK) measure_broken = 1'b1;
    end
  endfunction

  function automatic void sample_lock_state();
    int state;
    state = int'(lock_state);
    if (state == 3) fail("lock_state reads 3");
    if (state != state_now) begin
      if (state == LOCK && state_now != CONFIRM) fail($sformatf("lock_state went from %0d to LOCK", state_now));
      if (state == CONFIRM && state_now != HUNT) fail($sformatf("lock_state went from %0d to CONFIRM", state_now));
      if (state_now == CONFIRM && state == HUNT) confirm_to_hunt++;
      if (state_now == LOCK) lock_exits++;

      // the frame that starts CONFIRM does not count, and a failed frame starts no new CONFIRM
      if (state == LOCK && (edge_count - state_since_edge - confirm_frames * frame_cycles > frame_cycles / 2 ||
                            confirm_frames * frame_cycles - (edge_count - state_since_edge) > frame_cycles / 2))
        fail($sformatf("LOCK %0d cycles after CONFIRM, not CONFIRM_FRAMES = %0d frames", edge_count - state_since_edge,
                       confirm_frames));
      if (state == CONFIRM && hunt_from_confirm && edge_count - state_since_edge < frame_cycles / 2)
        fail($sformatf("CONFIRM again %0d cycles after a failed CONFIRM frame", edge_count - state_since_edge));
      if (state == HUNT && state_now == CONFIRM && pilots_steady() && latest_fused_metric() >= fused_threshold)
        fail("CONFIRM left on a frame whose fused peak matches the one before it");
      hunt_from_confirm = (state_now == CONFIRM && state == HUNT);

      for (int i = 0; i < 4; i++) begin
        lock_load_due[i] = (state == LOCK) && !load_seen[i];
        load_seen[i] = 1'b0;
      end
      if (state != LOCK) begin
        first_marker_slot = -1;
        loop_start_slot = -1;
      end else begin
        loop_blocked = 1'b0;
      end
      if (state == LOCK) begin
        lock_entries++;
        for (int i = 0; i < 4; i++) load_slip[i] = 0;
        lock_since_edge = edge_count;
        lock_since_tick = tick;
        lock_delays_pending = 1'b1;
        lock_deskew_known = 1'b0;
        slips_in_lock = 0;
        early_deskew_subcarrier.delete();
        early_deskew_value.delete();
      end else begin
        lock_since_edge = -1;
      end
      $display("%t: lock_state %0d -> %0d at input frame slot %0d", $realtime, state_now, state,
               posmod(tick - 4, frame_cycles));
      state_now = state;
      state_since_edge = edge_count;
      state_tick = tick;
      lock_epoch++;
    end
    if (state == LOCK) last_lock_edge = edge_count;
  endfunction

  function automatic void start_epoch();
    for (int i = 0; i < 4; i++) begin
      delay_now[i] = 2048;
      previous_delay[i] = 2048;
      delay_change_slot[i] = 0;
      delay_open[i] = 1'b0;
      delay_tentative[i] = 1'b0;
      alternatives[i].delete();
      last_marker_slot[i] = -1;
      freq_previous_valid[i] = 1'b0;
      freq_sampled[i] = '0;
      freq_before[i] = '0;
      lost_slots[i].delete();
      lost_pending[i] = 1'b0;
    end
    lock_delays_slot = -1;
    lock_deskew_known = 1'b0;
    hunt_from_confirm = 1'b0;
    first_marker_slot = -1;
    loop_start_slot = -1;
    lock_epoch++;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && !rst_sampled) begin
      tick = 0;
      e0_time = $realtime;
      start_epoch();
    end else if (rst_n && tick >= 0) begin
      tick++;
    end else if (!rst_n) begin
      if (rst_sampled || reset_edge < 0) reset_edge = edge_count;
      tick = -1;
    end
    rst_sampled = rst_n;

    if (tick >= 8) core_started = 1'b1;
    if (core_started) sample_lock_state();

    if (tick >= 4) begin
      check_outputs(tick - 4);
    end else if (core_started && !rst_n && edge_count >= reset_edge + 3) begin
      for (int i = 0; i < 4; i++) begin
        if (cr_valid[i] !== 1'b0 || cr_marker[i] !== 1'b0)
          fail($sformatf("subcarrier %0d cr_valid or cr_marker not low in core reset", i));
      end
      if (edge_count >= reset_edge + 12 && lock_state !== 2'd0) fail("lock_state not HUNT in core reset");
    end
    drive_inputs();
    -> core_sample;
  end

  // axi protocol monitor

  always @(posedge axi_clk) begin
    longint since_release;
    axi_edge++;
    if (!axi_rst_n) begin
      if (axi_rst_sampled || axi_reset_edge < 0) axi_reset_edge = axi_edge;
      if (axi_checking && axi_edge >= axi_reset_edge + 3) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high while axi_rst_n is low");
        if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid while axi_rst_n is low");
      end
      aw_taken = 1'b0;
      w_taken = 1'b0;
      both_taken_edge = -1;
      read_pending = 1'b0;
      axi_rst_sampled = 1'b0;
    end else begin
      if (!axi_rst_sampled) axi_release_edge = axi_edge;
      axi_rst_sampled = 1'b1;
      since_release = axi_edge - axi_release_edge;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, lock_state, lock_irq}) &&
          since_release >= 3)
        fail("AXI side output unknown");
      // the release passes two synchronizer flops, and the readies stay low one AXI cycle more
      if (since_release <= 2) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI ready high %0d AXI cycles after the reset release", since_release));
      end else begin
        if (s_axi_awready !== !aw_taken) fail($sformatf("s_axi_awready is %0b, expected %0b", s_axi_awready, !aw_taken));
        if (s_axi_wready !== !w_taken) fail($sformatf("s_axi_wready is %0b, expected %0b", s_axi_wready, !w_taken));
        if (s_axi_arready !== !read_pending)
          fail($sformatf("s_axi_arready is %0b with a read response %0s", s_axi_arready,
                         read_pending ? "pending" : "not pending"));
      end
      if (both_taken_edge < 0 && s_axi_bvalid) fail("s_axi_bvalid without a write");
      if (both_taken_edge >= 0 && axi_edge == both_taken_edge + 1 && s_axi_bvalid)
        fail("s_axi_bvalid high before the write took effect");
      if (both_taken_edge >= 0 && axi_edge >= both_taken_edge + 2 && !s_axi_bvalid)
        fail("s_axi_bvalid not high one AXI cycle after both write channels were taken");
      if (!read_pending && s_axi_rvalid) fail("s_axi_rvalid without a read");
      if (read_pending && axi_edge >= read_taken_edge + 1 && !s_axi_rvalid)
        fail("s_axi_rvalid not high after the read address was taken");

      if (s_axi_bvalid && s_axi_bready) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
        both_taken_edge = -1;
      end
      if (s_axi_rvalid && s_axi_rready) read_pending = 1'b0;
      if (s_axi_awvalid && s_axi_awready) aw_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_taken = 1'b1;
      if (aw_taken && w_taken && both_taken_edge < 0) both_taken_edge = axi_edge;
      if (s_axi_arvalid && s_axi_arready) begin
        read_pending = 1'b1;
        read_taken_edge = axi_edge;
      end
      axi_checking = 1'b1;
    end
    lock_state_axi_previous = int'(lock_state_q);
    axi_tick_q = (tick >= 0) ? tick_at($realtime) : -1;
    awready_q = s_axi_awready;
    wready_q = s_axi_wready;
    bvalid_q = s_axi_bvalid;
    bresp_q = s_axi_bresp;
    arready_q = s_axi_arready;
    rvalid_q = s_axi_rvalid;
    rdata_q = s_axi_rdata;
    rresp_q = s_axi_rresp;
    lock_state_q = lock_state;
    lock_irq_q = lock_irq;
    for (int i = 0; i < 4; i++) freq_q[i] = cr_freq[i];
    -> axi_sample;
  end

  // axi transfers

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(axi_sample);
    while (!(address_done && data_done) && waited < 64) begin
      if (waited == address_delay) begin
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1'b1;
      end
      if (waited == data_delay) begin
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        s_axi_wvalid <= 1'b1;
      end
      @(axi_sample);
      waited++;
      if (s_axi_awvalid && awready_q) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && wready_q) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
    end
    s_axi_bready <= 1'b1;
    waited = 0;
    do begin
      @(axi_sample);
      waited++;
    end while (!bvalid_q && waited < 64);
    s_axi_bready <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (!bvalid_q) begin
      fail($sformatf("no write response for address %03h", address));
      return;
    end
    response = bresp_q;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    data = '0;
    response = 2'b11;
    @(axi_sample);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(axi_sample);
      waited++;
    end while (!arready_q && waited < 64);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    read_time = $realtime;
    read_state[0] = lock_state_axi_previous;
    read_state[1] = int'(lock_state_q);
    read_irq = lock_irq_q;
    for (int i = 0; i < 4; i++) read_freq[i] = freq_q[i];
    @(axi_sample);
    read_state[2] = int'(lock_state_q);
    s_axi_rready <= 1'b0;
    if (!rvalid_q) begin
      fail($sformatf("no read response for address %03h", address));
      return;
    end
    data = rdata_q;
    response = rresp_q;
  endtask

  // register model

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word <= 12'h034) return 1'b1;
    if (word >= 12'h040 && word <= 12'h07C) return 1'b1;
    if (word >= 12'h100 && word <= 12'h16C && word[4:0] <= 5'h0C) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word >= 12'h100) return is_mapped(word);
    return word == ADDR_CONTROL || word == ADDR_IRQ_ENABLE || word == ADDR_FRAME || word == ADDR_QUANT ||
           word == ADDR_PILOT_OFFSET || word == ADDR_THRESHOLD || word == ADDR_COUNTS || word == ADDR_LOOP ||
           word == ADDR_FREQ_SCALE;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] old, logic [31:0] data,
                                               logic [3:0] strobe);
    logic [31:0] merged;
    logic [31:0] result;
    for (int b = 0; b < 4; b++) merged[8*b+:8] = strobe[b] ? data[8*b+:8] : old[8*b+:8];
    result = '0;
    case (address & 12'hFFC)
      ADDR_CONTROL: result[0] = merged[0];
      ADDR_IRQ_ENABLE: result[2:0] = merged[2:0];
      ADDR_FRAME: result[9:0] = 10'(clamp(int'(merged[9:0]), 128, 512));
      ADDR_QUANT: begin
        result[2:0] = 3'(clamp(int'(merged[2:0]), 0, 4));
        result[11:8] = merged[11:8];
      end
      ADDR_PILOT_OFFSET: result[4:0] = 5'(clamp(int'(merged[4:0]), 0, 32 - CORR_LENGTH));
      ADDR_THRESHOLD: begin
        result[9:0] = merged[9:0];
        result[23:16] = merged[23:16];
      end
      ADDR_COUNTS: begin
        result[3:0] = 4'(clamp(int'(merged[3:0]), 1, 15));
        result[11:8] = 4'(clamp(int'(merged[11:8]), 1, 15));
      end
      ADDR_LOOP: begin
        result[3:0] = 4'(clamp(int'(merged[3:0]), 1, 8));
        result[12:8] = 5'(clamp(int'(merged[12:8]), 8, 24));
        result[19:16] = 4'(clamp(int'(merged[19:16]), 1, 8));
      end
      ADDR_FREQ_SCALE: result[15:0] = merged[15:0];
      ADDR_EVENTS: begin
        for (int b = 0; b < 3; b++) result[b] = old[b] && !(strobe[0] && data[b]);
      end
      default: result = merged;
    endcase
    return result;
  endfunction

  function automatic void model_reset();
    model_value.delete();
    model_value[ADDR_CONTROL] = 32'h0;
    model_value[ADDR_IRQ_ENABLE] = 32'h0;
    model_value[ADDR_FRAME] = 32'd256;
    model_value[ADDR_QUANT] = 32'h00000804;
    model_value[ADDR_PILOT_OFFSET] = 32'h0;
    model_value[ADDR_THRESHOLD] = 32'h00400190;
    model_value[ADDR_COUNTS] = 32'h00000403;
    model_value[ADDR_LOOP] = 32'h00030E03;
    model_value[ADDR_FREQ_SCALE] = 32'h00000100;
    for (int i = 0; i < 4; i++) begin
      model_value[pilot_address(i, 0)] = DEFAULT_PILOT_X[i][31:0];
      model_value[pilot_address(i, 1)] = DEFAULT_PILOT_X[i][63:32];
      model_value[pilot_address(i, 2)] = DEFAULT_PILOT_Y[i][31:0];
      model_value[pilot_address(i, 3)] = DEFAULT_PILOT_Y[i][63:32];
    end
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int address_delay = 0, input int data_delay = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, address_delay, data_delay, response);
    if (!is_mapped(address)) begin
      if (response != 2'b10) fail($sformatf("write to unmapped %03h answered %0d, not SLVERR", address, response));
      return;
    end
    if (response != 2'b00) fail($sformatf("write to %03h answered %0d, not OKAY", address, response));
    if (is_writable(address))
      model_value[address & 12'hFFC] = stored_value(address, model_value[address & 12'hFFC], data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (!is_mapped(address)) begin
      if (response != 2'b10) fail($sformatf("read of unmapped %03h answered %0d, not SLVERR", address, response));
      if (data != 0) fail($sformatf("read of unmapped %03h returned %08h, not 0", address, data));
      return;
    end
    if (response != 2'b00) fail($sformatf("read of %03h answered %0d, not OKAY", address, response));
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
    if (data !== model_value[address & 12'hFFC])
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, model_value[address & 12'hFFC]));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // status polling

  function automatic void candidate_frames(int latency, output longint first, output longint last);
    longint slot_now;
    slot_now = longint'(tick_at(read_time)) - 4 - frame_origin;
    last = slot_now / frame_cycles - 1;
    first = (slot_now - latency) / frame_cycles - 1;
    if (first > last) first = last;
  endfunction

  function automatic bit lock_settled();
    if (state_now != LOCK || lock_since_edge < 0) return 1'b0;
    if (edge_count - lock_since_edge < 3 * frame_cycles + 64) return 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (delay_open[i]) return 1'b0;
      if (tick - 4 - delay_change_slot[i] < 2 * frame_cycles + 64) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_peak(int i, logic [31:0] value, bit phase);
    longint first;
    longint last;
    int slot;
    bit matched;
    candidate_frames(40, first, last);
    matched = 1'b0;
    for (longint k = first; k <= last; k++) begin
      if (k < 1) return;

      // with every correlation of the frame at zero the first lag wins, at phase 0
      if (k == zero_frame[i]) begin
        zero_peak_checks++;
        if (!phase && value[11:0] == 12'(posmod(8 * k * frame_cycles - CORR_LENGTH + 1 - pilot_offset, frame_symbols)) &&
            value[23:16] == 0)
          matched = 1'b1;
        if (phase && value[25:0] == 0) matched = 1'b1;
        continue;
      end

      slot = occurrence_in_frame(i, k);
      if (slot < 0 || !occurrence_clean(i, slot)) return;
      if (!phase && value[11:0] == 12'(stream_position(occurrences[i][slot].abs_index)) &&
          value[23:16] == 8'(occurrences[i][slot].metric))
        matched = 1'b1;
      if (phase && value[9:0] == 10'(occurrences[i][slot].phase_x) && value[25:16] == 10'(occurrences[i][slot].phase_y))
        matched = 1'b1;
    end
    peak_checks++;
    if (!matched && last == zero_frame[i]) begin
      fail($sformatf("subcarrier %0d: %s %08h for a frame with every correlation at zero", i, phase ? "PHASE" : "PEAK",
                     value));
    end else if (!matched) begin
      slot = occurrence_in_frame(i, last);
      if (phase)
        fail($sformatf("subcarrier %0d: PHASE %08h, expected phases %0d and %0d", i, value,
                       occurrences[i][slot].phase_x, occurrences[i][slot].phase_y));
      else
        fail($sformatf("subcarrier %0d: PEAK %08h, expected position %0d metric %0d", i, value,
                       stream_position(occurrences[i][slot].abs_index), occurrences[i][slot].metric));
    end
  endfunction

  function automatic void check_fused(logic [31:0] fused);
    longint first;
    longint last;
    int late;
    int late_slot;
    int slot;
    int expected_position;
    int expected_metric;
    bit matched;
    longint late_index;
    if (read_state[1] == HUNT || state_now == HUNT) return;
    if (state_now == CONFIRM && (read_state[1] != CONFIRM || edge_count - state_since_edge < 64)) return;
    if (state_now == LOCK && !lock_settled()) return;
    if (!positions_stable()) return;
    late = latest_subcarrier();
    candidate_frames(56, first, last);
    matched = 1'b0;
    for (longint k = first; k <= last; k++) begin
      if (k < 1) return;
      late_slot = occurrence_in_frame(late, k);
      if (late_slot < 0 || !occurrence_clean(late, late_slot)) return;
      late_index = occurrences[late][late_slot].abs_index;
      expected_position = stream_position(late_index);
      expected_metric = 0;
      for (int i = 0; i < 4; i++) begin
        slot = -1;
        for (int back = 0; back < 6; back++) begin
          int candidate;
          candidate = latest_completed(i, back);
          if (candidate >= 0 && late_index - occurrences[i][candidate].abs_index >= 0 &&
              late_index - occurrences[i][candidate].abs_index < frame_symbols / 2)
            slot = candidate;
        end
        if (slot < 0 || !occurrence_clean(i, slot)) return;
        expected_metric += occurrences[i][slot].metric;
      end
      if (fused[11:0] == 12'(expected_position) && fused[25:16] == 10'(expected_metric)) matched = 1'b1;
    end
    fused_checks++;
    metric_latency : assert (matched)
    else fail($sformatf("FUSED %08h: position %0d metric %0d, expected position %0d (pilot symbol 0 of the latest subcarrier %0d) metric %0d",
                        fused, fused[11:0], fused[25:16], expected_position, late, expected_metric));
  endfunction

  function automatic void check_delay(int i, logic [31:0] value);
    int minimum;
    int expected_deskew;
    if (delay_open[i] || tick < 520) return;
    if (tick - 4 - delay_change_slot[i] >= 2 * frame_cycles + 64) begin
      if (int'(value[11:0]) != delay_now[i])
        fail($sformatf("DELAY_%0d reads delay %0d, the output shows %0d", i, value[11:0], delay_now[i]));
    end else if (int'(value[11:0]) != delay_now[i] && int'(value[11:0]) != previous_delay[i]) begin
      fail($sformatf("DELAY_%0d reads delay %0d, the output shows %0d (before %0d)", i, value[11:0], delay_now[i],
                     previous_delay[i]));
    end
    if (state_now == LOCK && read_state[0] == LOCK && read_state[2] == LOCK) begin
      // until every partition shows its loaded delay the estimator keeps the deskews chosen at the lock
      if (!lock_deskew_known) begin
        early_deskew_subcarrier.push_back(i);
        early_deskew_value.push_back(int'(value[24:16]));
      end else if (slips_in_lock == 0) begin
        deskew_checks++;
        if (int'(value[24:16]) != lock_deskew[i])
          fail($sformatf("DELAY_%0d deskew %0d in LOCK before any slip, expected the deskew %0d chosen at the lock", i,
                         value[24:16], lock_deskew[i]));
      end else if (lock_settled()) begin
        minimum = delay_now[0];
        for (int j = 1; j < 4; j++) if (delay_now[j] < minimum) minimum = delay_now[j];
        expected_deskew = (delay_now[i] - minimum > 511) ? 511 : delay_now[i] - minimum;
        deskew_checks++;
        if (int'(value[24:16]) != expected_deskew)
          fail($sformatf("DELAY_%0d deskew %0d in LOCK, expected D - min D = %0d", i, value[24:16], expected_deskew));
      end
    end else if (state_now == CONFIRM && read_state[1] == CONFIRM && positions_stable() &&
               edge_count - state_since_edge > frame_cycles) begin
      expected_deskew = hunt_deskew(i);
      deskew_checks++;
      if (int'(value[24:16]) != expected_deskew)
        fail($sformatf("DELAY_%0d deskew %0d in CONFIRM, expected %0d", i, value[24:16], expected_deskew));
    end else if (state_now == HUNT && read_state[0] == HUNT && read_state[2] == HUNT &&
                 edge_count - state_since_edge > 3 * frame_cycles && positions_stable() && pilots_clean()) begin
      expected_deskew = hunt_deskew(i);
      deskew_checks++;
      hunt_deskew_checks++;
      if (int'(value[24:16]) != expected_deskew)
        fail($sformatf("DELAY_%0d deskew %0d in HUNT, expected %0d", i, value[24:16], expected_deskew));
    end
  endfunction

  function automatic int hunt_deskew(int i);
    int late;
    late = latest_subcarrier();
    return int'(posmod(occurrences[late][latest_completed(late, 0)].abs_index -
                       occurrences[i][latest_completed(i, 0)].abs_index, frame_symbols));
  endfunction

  // last four pilots clean and in place, so that the deskews in use came from them too
  function automatic bit pilots_steady();
    int slot;
    int position;
    for (int i = 0; i < 4; i++) begin
      if (latest_completed(i, 3) < 0) return 1'b0;
      position = stream_position(occurrences[i][latest_completed(i, 0)].abs_index);
      for (int back = 0; back < 4; back++) begin
        slot = latest_completed(i, back);
        if (!occurrence_clean(i, slot) || stream_position(occurrences[i][slot].abs_index) != position) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int latest_fused_metric();
    int total;
    total = 0;
    for (int i = 0; i < 4; i++) total += occurrences[i][latest_completed(i, 0)].metric;
    return total;
  endfunction

  // last two pilots clean
  function automatic bit pilots_clean();
    int slot;
    for (int i = 0; i < 4; i++) begin
      for (int back = 0; back < 2; back++) begin
        slot = latest_completed(i, back);
        if (slot < 0 || !occurrence_clean(i, slot)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int scaled_frequency(logic [15:0] frequency, int scale);
    return saturate16((longint'($signed(frequency)) * longint'(scale)) >>> 8);
  endfunction

  // The estimator forms FREQ once a frame, within 64 cycles of the peaks, which come within 32 cycles of the
  // frame's end. Within a frame and that time of a change the value from before the change is allowed too.
  function automatic void check_frequency_register(int i, logic [31:0] value);
    bit recent_frequency;
    bit recent_scale;
    bit allowed;
    if (tick_at(read_time) < 0) return;
    recent_frequency = edge_count - freq_change_edge[i] < frame_cycles + 112;
    recent_scale = edge_count - freq_scale_edge < frame_cycles + 112;
    allowed = $signed(value[15:0]) == scaled_frequency(read_freq[i], freq_scale);
    if (recent_frequency && $signed(value[15:0]) == scaled_frequency(freq_before[i], freq_scale)) allowed = 1'b1;
    if (recent_scale && $signed(value[15:0]) == scaled_frequency(read_freq[i], freq_scale_before)) allowed = 1'b1;
    if (recent_frequency && recent_scale && $signed(value[15:0]) == scaled_frequency(freq_before[i], freq_scale_before))
      allowed = 1'b1;
    freq_register_checks++;
    if (!allowed)
      fail($sformatf("FREQ_%0d reads %0d, cr_freq %0d (before %0d) times FREQ_SCALE %0d (before %0d) / 256 is %0d",
                     i, $signed(value[15:0]), $signed(read_freq[i]), $signed(freq_before[i]), freq_scale,
                     freq_scale_before, scaled_frequency(read_freq[i], freq_scale)));
    if (value[31:16] != 0) fail($sformatf("FREQ_%0d upper bits set: %08h", i, value));
  endfunction

  task automatic poll_registers();
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (int'(value[1:0]) != read_state[0] && int'(value[1:0]) != read_state[1] && int'(value[1:0]) != read_state[2])
      fail($sformatf("STATUS.STATE %0d, lock_state %0d", value[1:0], read_state[1]));
    for (int i = 0; i < 4; i++) begin
      if (!delay_open[i] && !delay_tentative[i] && tick - 4 - delay_change_slot[i] >= 2 * frame_cycles + 64 &&
          value[4+i] != (delay_now[i] < 256 || delay_now[i] > 3840))
        fail($sformatf("STATUS.LIMIT %04b with subcarrier %0d at delay %0d", value[7:4], i, delay_now[i]));
    end
    if (value[31:8] != 0 || value[3:2] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
    read_register(ADDR_FUSED, value);
    check_fused(value);
    read_register(ADDR_MARKER, value);
    if (lock_settled() && last_marker_epoch[0] == lock_epoch) begin
      if (int'(value) != frame_slot_of(last_marker_slot[0]))
        fail($sformatf("MARKER reads %0d, markers at frame slot %0d", value, frame_slot_of(last_marker_slot[0])));
    end
    for (int i = 0; i < 4; i++) begin
      read_register(peak_address(i), value);
      check_peak(i, value, 1'b0);
      read_register(phase_address(i), value);
      check_peak(i, value, 1'b1);
      read_register(delay_address(i), value);
      check_delay(i, value);
      read_register(freq_address(i), value);
      check_frequency_register(i, value);
    end
  endtask

  // sequencing helpers

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(core_sample);
  endtask

  task automatic wait_frames(input int frames, input bit poll = 1'b1);
    longint last_edge;
    last_edge = edge_count + longint'(frames) * frame_cycles;
    while (edge_count < last_edge) begin
      if (poll) poll_registers();
      do @(core_sample); while (edge_count < last_edge && !(tick >= 0 && frame_slot_of(tick) == frame_cycles / 2));
    end
  endtask

  task automatic wait_state(input int state, input int frames);
    int waited;
    waited = 0;
    while (state_now != state) begin
      @(core_sample);
      waited++;
      if (waited > frames * frame_cycles) begin
        fail($sformatf("lock_state %0d not reached within %0d frames (now %0d)", state, frames, state_now));
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    $display("loop model: %0d, %0d, %0d and %0d frames, %0d, %0d, %0d and %0d marked words, update latencies%s",
             loop_frames[0], loop_frames[1], loop_frames[2], loop_frames[3], loop_slip_checks[0], loop_slip_checks[1],
             loop_slip_checks[2], loop_slip_checks[3], loop_latencies());
    for (int i = 0; i < 4; i++)
      $display("subcarrier %0d: delay %0d, slips %0d later and %0d earlier, loads %0d, markers %0d, tolerated %0d, lost words %0d, freq checks %0d/%0d, worst %0d",
               i, delay_now[i], slips_late[i], slips_early[i], loads[i], marker_count[i], tolerated_markers[i],
               lost_words[i], freq_checks[i], freq_settled_checks[i], freq_worst[i]);
    $display("checks: fused %0d, peak %0d, deskew %0d (HUNT %0d, before the loads %0d), lock delays %0d, FREQ %0d; lock entries %0d, exits %0d",
             fused_checks, peak_checks, deskew_checks, hunt_deskew_checks, early_deskew_checks, lock_delay_checks,
             freq_register_checks, lock_entries, lock_exits);
    $display("locks whose loads came after the next frame's peak: %0d", late_loads);
    $display("delay changes that need an extra row: %0d, of which %0d lost no word", extra_row_changes,
             extra_row_intact);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic longint next_frame_slot(int frames_ahead, int frame_slot);
    longint slot;
    slot = longint'(tick) - 3 - frame_origin;
    return base_slot + frame_origin + (slot / frame_cycles + frames_ahead) * frame_cycles + frame_slot;
  endfunction

  function automatic longint future_pilot(int i);
    longint index;
    index = next_pilot[i];
    while (index < 8 * (abs_slot + 24)) index += frame_symbols;
    return index;
  endfunction

  function automatic void set_invalid(int i, longint slot);
    invalid_slots[slot * 4 + i] = 1'b1;
  endfunction

  // moves the pilot of subcarrier i by shift symbols from the stream frame frames_ahead on, and by
  // shift_after more from the frame after that
  function automatic void shift_pilot(int i, int shift, int shift_after, int frames_ahead = 2);
    longint frame_index;
    frame_index = (longint'(tick) - 3 - frame_origin) / frame_cycles + frames_ahead;
    shift_from[i].push_back(8 * (base_slot + frame_origin + frame_index * frame_cycles));
    shift_amount[i].push_back(shift);
    if (shift_after != 0) begin
      shift_from[i].push_back(8 * (base_slot + frame_origin + (frame_index + 1) * frame_cycles));
      shift_amount[i].push_back(shift_after);
    end

    // a pilot already scheduled past the point has not started yet, so it moves now
    if (next_pilot[i] >= 8 * abs_slot) apply_shifts(i);
  endfunction

  function automatic void expect_slips(int i, int later, int earlier, string what);
    if (slips_late[i] != later || slips_early[i] != earlier)
      fail($sformatf("%s: subcarrier %0d slipped %0d later and %0d earlier, expected %0d and %0d", what, i,
                     slips_late[i], slips_early[i], later, earlier));
  endfunction

  task automatic program_settings(input int frame, input int quant, input int metric, input int offset,
                                  input logic [31:0] loop);
    write_register(ADDR_FRAME, frame);
    write_register(ADDR_QUANT, {20'h0, 4'(metric), 5'h0, 3'(quant)});
    write_register(ADDR_PILOT_OFFSET, offset);
    write_register(ADDR_LOOP, loop);
    for (int i = 0; i < 4; i++) begin
      write_register(pilot_address(i, 0), pilot_x[i][31:0]);
      write_register(pilot_address(i, 1), pilot_x[i][63:32]);
      write_register(pilot_address(i, 2), pilot_y[i][31:0]);
      write_register(pilot_address(i, 3), pilot_y[i][63:32]);
    end
    frame_cycles = frame;
    frame_symbols = 8 * frame;
    quant_shift = quant;
    metric_shift = metric;
    pilot_offset = offset;
    kf_shift = int'(loop[19:16]);
    check_register(ADDR_FRAME);
    check_register(ADDR_QUANT);
    check_register(ADDR_PILOT_OFFSET);
    check_register(ADDR_LOOP);
  endtask

  task automatic release_axi_reset();
    @(axi_sample);
    axi_rst_n <= 1'b1;
    repeat (4) @(axi_sample);
  endtask

  task automatic release_core_reset();
    @(core_sample);
    rst_n <= 1'b1;
  endtask

  function automatic int pilot_metric();
    int power;
    power = (392 * CORR_LENGTH * CORR_LENGTH) >> metric_shift;
    return (power > 255) ? 255 : power;
  endfunction

  // a threshold that three aligned subcarriers pass, so that a step on one of them keeps the lock until it slips
  function automatic int three_subcarrier_threshold();
    if (3 * pilot_metric() >= 480) return 400;
    return 5 * pilot_metric() / 2;
  endfunction

  // Full-scale pilot peak between 128 and 255. It is the default 8 at the chosen length, and a longer correlation
  // gets a larger shift, because saturated lags tie and the earliest one wins.
  function automatic int full_scale_metric_shift();
    for (int shift = 0; shift < 16; shift++) begin
      if (((392 * CORR_LENGTH * CORR_LENGTH) >> shift) <= 255) return shift;
    end
    return 15;
  endfunction

  // rotated peak between about 110 and 250
  function automatic int rotated_metric_shift();
    return (CORR_LENGTH < 18) ? 8 : 9;
  endfunction

  // tests

  task automatic start_measure();
    measure_on = 1'b1;
    measure_cycles = 0;
    measure_symbols = 0;
    toggle_bits = 0;
    toggle_cycles = 0;
    measure_broken = 1'b0;
    measure_start_time = $realtime;
  endtask

  task automatic stop_measure();
    measure_on = 1'b0;
    measure_end_time = $realtime;
  endtask

  task automatic test_workload();
    real aggregate;
    int checks_before;
    int scales [3] = '{32'h1FF, 32'h201, 32'hFFFF};
    wait_state(LOCK, 40);
    settle_edge = edge_count + 20 * frame_cycles;
    wait_frames(22);
    start_measure();
    wait_frames(16);
    stop_measure();
    aggregate = real'(measure_symbols) / (real'(measure_cycles) * period_ns);
    $display("FIGURE aggregate_gbaud %.1f", aggregate);
    $display("FIGURE window_start_ns %.0f", measure_start_time);
    $display("FIGURE window_end_ns %.0f", measure_end_time);
    if (measure_cycles < 1000) fail($sformatf("throughput window of %0d cycles is too short", measure_cycles));
    if (measure_broken) fail("lock lost in the throughput window");
    if (measure_symbols != 32 * measure_cycles)
      fail($sformatf("aggregate %.3f GBd, not 32.0: %0d symbols in %0d cycles", aggregate, measure_symbols,
                     measure_cycles));
    for (int i = 0; i < 4; i++) begin
      expect_slips(i, 0, 0, "carrier offset without timing drift");
      if (freq_settled_checks[i] < 8) fail($sformatf("subcarrier %0d: only %0d settled frequency checks", i,
                                                     freq_settled_checks[i]));
    end

    // frequency registers up to positive saturation, after the window
    foreach (scales[n]) begin
      checks_before = freq_register_checks;
      set_freq_scale(scales[n]);
      wait_frames(4);
      if (freq_register_checks - checks_before < 2)
        fail($sformatf("only %0d FREQ checks at FREQ_SCALE %0h", freq_register_checks - checks_before, scales[n]));
    end
    if (lock_exits != 0) fail("lock lost in the workload");
  endtask

  task automatic test_virus();
    wait_state(LOCK, 16);
    wait_frames(4);
    start_measure();
    wait_frames(2);
    stop_measure();
    $display("FIGURE window_start_ns %.0f", measure_start_time);
    $display("FIGURE window_end_ns %.0f", measure_end_time);
    $display("FIGURE virus_toggle_pct %.2f", 100.0 * real'(toggle_bits) / (1024.0 * real'(toggle_cycles)));
    if (measure_broken) fail("lock lost in the power-virus window");
    if (measure_symbols != 32 * measure_cycles) fail("not every output word valid in the power-virus window");
    if (100.0 * real'(toggle_bits) / (1024.0 * real'(toggle_cycles)) < 99.0) fail("input toggle rate below 99%");
    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "power virus");
    if (lock_exits != 0) fail("lock lost in the power virus");
  endtask

  task automatic test_deskew();
    wait_state(CONFIRM, 12);
    wait_frames(2);
    wait_state(LOCK, 12);
    wait_frames(8);
    expect_register(ADDR_MARKER, 32'(frame_slot_of(last_marker_slot[0])), "marker slot");
    if (deskew_checks < 8) fail($sformatf("only %0d deskew checks", deskew_checks));
    if (fused_checks < 3) fail($sformatf("only %0d fused checks", fused_checks));
    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "deskew");
    sweep_lags();
  endtask

  task automatic test_frame_edge();
    // the pilots of the next stream frame, detected in the third CONFIRM frame, move from N - 1 to 0
    wait_state(CONFIRM, 12);
    if (tick % frame_cycles > frame_cycles / 2) fail("CONFIRM seen late in the frame");
    for (int i = 0; i < 4; i++) shift_pilot(i, 1, -1, 1);
    wait_state(LOCK, 12);
    wait_frames(16);
    if (confirm_to_hunt != 0) fail("CONFIRM fell back to HUNT on a peak that moved across the frame edge");
    if (fused_checks < 3) fail($sformatf("only %0d fused checks", fused_checks));
    expect_register(ADDR_MARKER, 32'(frame_slot_of(last_marker_slot[0])), "marker slot");
  endtask

  task automatic test_drift();
    wait_state(LOCK, 16);
    wait_frames(3);

    // step outside the loop's window
    shift_pilot(1, -5, 0);
    wait_frames(6);
    shift_pilot(1, 5, 0);
    wait_frames(8);
    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "five-symbol step and return");

    // lone jitter
    for (int i = 0; i < 4; i++) shift_pilot(i, (i == 2) ? -1 : 1, (i == 2) ? 1 : -1);
    wait_frames(10);
    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "one-symbol jitter");

    // one step on one subcarrier
    shift_pilot(1, 1, 0);
    wait_frames(14);
    for (int i = 0; i < 4; i++) expect_slips(i, (i == 1) ? 1 : 0, 0, "one-symbol step");

    // skews drift by 0, +1, -1, +2, one subcarrier at a time
    shift_pilot(2, -1, 0);
    wait_frames(14);
    shift_pilot(3, 1, 0);
    wait_frames(14);
    shift_pilot(3, 1, 0);
    wait_frames(14);
    expect_slips(0, 0, 0, "skew drift");
    expect_slips(1, 1, 0, "skew drift");
    expect_slips(2, 0, 1, "skew drift");
    expect_slips(3, 2, 0, "skew drift");

    // common timing drift
    for (int step = 0; step < 3; step++) begin
      for (int i = 0; i < 4; i++) shift_pilot(i, -1, 0);
      wait_frames(10);
    end
    wait_frames(6);
    expect_slips(0, 0, 3, "timing drift");
    expect_slips(1, 1, 3, "timing drift");
    expect_slips(2, 0, 4, "timing drift");
    expect_slips(3, 2, 3, "timing drift");

    // steps of 4 symbols at KP_SHIFT 1, where the proportional step is limited to half a symbol
    write_register(ADDR_LOOP, 32'h0003_0E01);
    wait_frames(2);
    shift_pilot(0, 4, 0);
    wait_frames(14);
    shift_pilot(2, -4, 0);
    wait_frames(14);
    expect_slips(0, 4, 3, "four-symbol step");
    expect_slips(1, 1, 3, "four-symbol step");
    expect_slips(2, 0, 8, "four-symbol step");
    expect_slips(3, 2, 3, "four-symbol step");
    if (lock_exits != 0) fail("lock lost while the pilots drifted");
    if (fused_checks < 3) fail($sformatf("only %0d fused checks", fused_checks));
  endtask

  // Every pilot moves one symbol later from the first frame seen in LOCK, the frame after the one that completed
  // CONFIRM. With the marker slot at 51 the loads reach the buffers in the frame after the lock, after that frame's
  // update, and at KP_SHIFT 1 its error of one symbol has wrapped the NCO by then, so the slip lands on the load. At
  // 256 cycles a frame the first marked word carries the moved pilot, which is then in lane 0 from the first marker.
  task automatic test_load_window();
    longint lock_frame;
    int loaded [4];
    wait_state(CONFIRM, 12);
    for (int i = 0; i < 4; i++) shift_pilot(i, 1, 0, 3);
    wait_state(LOCK, 6);
    lock_frame = input_frame();
    if (!lock_rule(lock_frame - 1, loaded)) fail("no clean pilots in the frame that completed CONFIRM");
    for (int i = 0; i < 4; i++) begin
      exact_from[i] = next_pilot[i];
      judge_from[i] = next_pilot[i];
      if (stream_position(next_pilot[i]) != start_position[i] + 1)
        fail($sformatf("subcarrier %0d: the first pilot after the lock is at %0d, not moved one symbol from %0d", i,
                       stream_position(next_pilot[i]), start_position[i]));
    end
    wait_frames(12);

    if (late_loads != 1) fail("the loads took effect before the peak of the frame after the lock");
    for (int i = 0; i < 4; i++) begin
      $display("load_window: subcarrier %0d loaded %0d, delay %0d with a slip of %0d on the load, markers exact %0d of %0d",
               i, loaded[i], delay_now[i], load_slip[i], markers_exact[i], marker_count[i]);
      if (load_slip[i] != 1 || delay_now[i] != loaded[i] - 1)
        fail($sformatf("subcarrier %0d: delay %0d after the load of %0d, expected one slip to %0d on the load", i,
                       delay_now[i], loaded[i], loaded[i] - 1));
      if (loads[i] != 1) fail($sformatf("subcarrier %0d: %0d loads", i, loads[i]));
      expect_slips(i, 0, 0, "after the load");
      if (markers_exact[i] != marker_count[i] || markers_exact[i] < 10 || tolerated_markers[i] != 0)
        fail($sformatf("subcarrier %0d: %0d of %0d markers exact, %0d one symbol early, %0d late, expected every marker on the moved pilot",
                       i, markers_exact[i], marker_count[i], markers_early[i], markers_late[i]));
    end
    if (lock_exits != 0) fail("lock lost after the pilots moved");
  endtask

  // A core reset after which the pilots start afresh at the given positions. The settings are written while the
  // core is held, and the release puts e0, and with it every even tick, on an AXI edge.
  task automatic restart_core(input int positions [4], input int confirm, input int miss, input int track,
                              input logic [31:0] loop, input bit enable);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;

    // no pilot until the frames are counted again, and no history from before the reset
    schedule_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      start_position[i] = positions[i];
      occurrence_count[i] = 0;
      shift_from[i].delete();
      shift_amount[i].delete();
      tolerance_high[i] = -1;
      judge_from[i] = 0;
      exact_from[i] = -1;
    end
    wait_cycles(8);

    write_register(ADDR_COUNTS, {20'h0, 4'(miss), 4'h0, 4'(confirm)});
    confirm_frames = confirm;
    write_register(ADDR_THRESHOLD, {8'h0, 8'(track), 6'h0, 10'(fused_threshold)});
    track_threshold = track;
    write_register(ADDR_LOOP, loop);
    kf_shift = int'(loop[19:16]);
    write_register(ADDR_CONTROL, 32'(enable));
    write_register(ADDR_EVENTS, 32'h0000_0007);

    @(axi_sample);
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic wait_input_slot(input longint slot);
    while (tick < 4 || longint'(tick) - 4 < slot) @(core_sample);
  endtask

  // lane 0 of the marked word at output slot slot less the nearest pilot symbol 0, within half a frame
  function automatic int pilot_distance(int i, int slot);
    logic [31:0] value;
    bit valid;
    bit p0;
    longint stream_index;
    stream_index = 8 * longint'(slot) - delay_now[i];
    for (int distance = 0; distance < frame_symbols / 2; distance++) begin
      if (lookup(i, stream_index - distance, value, valid, p0) && p0) return distance;
      if (lookup(i, stream_index + distance, value, valid, p0) && p0) return -distance;
    end
    return frame_symbols;
  endfunction

  // every marked word since the counts were taken has pilot symbol 0 in lane 0
  task automatic expect_markers_on_pilot(input string what, input int marker_base [4], input int exact_base [4]);
    int fewest;
    int judged;
    int exact;
    int distance;
    for (int frames = 0; frames < 8; frames++) begin
      fewest = 4;
      for (int i = 0; i < 4; i++) if (marker_count[i] - marker_base[i] < fewest) fewest = marker_count[i] - marker_base[i];
      if (fewest >= 4) break;
      wait_frames(1);
    end
    for (int i = 0; i < 4; i++) begin
      judged = marker_count[i] - marker_base[i];
      exact = markers_exact[i] - exact_base[i];
      if (judged < 4)
        fail($sformatf("%s: only %0d marked words of subcarrier %0d in 8 frames of LOCK", what, judged, i));
      if (judged < 4 || exact == judged) continue;
      distance = pilot_distance(i, last_marker_slot[i]);
      fail($sformatf("%s: subcarrier %0d: pilot symbol 0 in lane 0 of %0d of %0d marked words, lane 0 of the last one %0d symbols %s it",
                     what, i, exact, judged, (distance < 0) ? -distance : distance, (distance < 0) ? "before" : "after"));
    end
  endtask

  // Frames 0 and 1 are fused with the reset's deskews of 0, under which subcarrier 3's pilot, 100 symbols later
  // than the others, stays out of the fused peak. Frame 1's own peaks give other deskews, so it must not complete
  // CONFIRM, and the lock comes from frames fused with the deskews that the peaks give.
  task automatic lock_rules_stale_deskews();
    int marker_base [4];
    int exact_base [4];
    restart_core('{546, 546, 546, 646}, 1, 15, 64, 32'h00030E03, 1'b1);
    marker_base = marker_count;
    exact_base = markers_exact;
    wait_state(LOCK, 10);
    expect_markers_on_pilot("lock_rules 1A", marker_base, exact_base);
  endtask

  // Subcarrier 0's pilot is lost in the frame after the one that started CONFIRM. Its peak there comes from data
  // above TRACK_THRESHOLD and moves its deskew, while the other three hold the fused peak in place. That frame must
  // fail CONFIRM, and so must the one fused with the deskews it gave.
  task automatic lock_rules_lost_pilot();
    int marker_base [4];
    int exact_base [4];
    longint frame;
    longint pilot;
    logic [31:0] value;
    restart_core('{620, 540, 410, 700}, 2, 4, 24, 32'h00030E03, 1'b1);
    marker_base = marker_count;
    exact_base = markers_exact;

    wait_state(CONFIRM, 8);
    frame = input_frame();
    pilot = next_pilot[0];
    if (pilot < 8 * abs_slot || (pilot >>> 3) - base_slot - frame_origin >= (frame + 1) * frame_cycles)
      fail("lock_rules 1B: subcarrier 0's pilot in the frame after the start of CONFIRM has already begun");
    for (longint s = pilot >>> 3; s <= (pilot + 31) >>> 3; s++) set_invalid(0, s);

    wait_input_slot(frame_origin + (frame + 1) * frame_cycles + 48);
    read_register(peak_address(0), value);
    if (int'(value[23:16]) < track_threshold || int'(value[11:0]) == stream_position(pilot))
      fail($sformatf("lock_rules 1B: PEAK_0 %08h in the frame without subcarrier 0's pilot, not a data peak of at least TRACK_THRESHOLD %0d",
                     value, track_threshold));

    wait_state(LOCK, 12);
    expect_markers_on_pilot("lock_rules 1B", marker_base, exact_base);
  endtask

  // Locked with the least delay on subcarrier 2, whose pilot then moves 2 symbols earlier. Its loop slips twice, a
  // frame apart, and each frame must be judged against the delays its deskews came from.
  task automatic lock_rules_newer_delays();
    int exits;
    int early;
    int late;
    restart_core('{291, 299, 410, 385}, 2, 1, 64, 32'h00030801, 1'b1);
    wait_state(LOCK, 10);
    expect_lock_delays("lock_rules 2");
    wait_frames(2);

    exits = lock_exits;
    early = slips_early[2];
    late = slips_late[2];
    shift_pilot(2, -2, 0);
    wait_frames(6);
    if (lock_exits != exits || state_now != LOCK)
      fail("lock_rules 2: lock lost while subcarrier 2, the least delay, slipped twice after a step of 2 symbols");
    if (slips_early[2] - early != 2 || slips_late[2] != late)
      fail($sformatf("lock_rules 2: subcarrier 2 slipped %0d later and %0d earlier after its step, expected 0 and 2",
                     slips_late[2] - late, slips_early[2] - early));
    expect_events(3'b001, "lock_rules 2");
  endtask

  // Every pilot moves one symbol later each frame. The frames after each lock are judged here from FUSED, MARKER
  // and DELAY_i: against P up to the third frame after the one that completed CONFIRM, and from then on against
  // 8 x MARKER_SLOT less the least delay read two frames before. MISS_FRAMES misses in a row must end the lock.
  task automatic lock_rules_drift();
    logic [31:0] value;
    longint lock_frame;
    longint frame;
    int lock_position;
    int marker_slot;
    int least [longint];
    int position;
    int metric;
    int expected;
    int misses;
    int miss_frames;
    int late;
    string reason;

    restart_core('{20, 45, 100, 70}, 3, 3, 64, 32'h00030801, 1'b1);
    miss_frames = int'(model_value[ADDR_COUNTS][11:8]);
    for (int i = 0; i < 4; i++) begin
      for (int k = 1; k < 40; k++) begin
        shift_from[i].push_back(8 * (base_slot + frame_origin + longint'(k) * frame_cycles));
        shift_amount[i].push_back(1);
      end
      if (next_pilot[i] >= 8 * abs_slot) apply_shifts(i);
    end

    for (int locks = 0; locks < 2; locks++) begin
      wait_state(LOCK, 12);
      lock_frame = input_frame() - 1;
      wait_input_slot(frame_origin + (lock_frame + 1) * frame_cycles + 48);
      read_register(ADDR_FUSED, value);
      lock_position = int'(value[11:0]);
      late = latest_subcarrier();
      if (lock_position != stream_position(occurrences[late][occurrence_in_frame(late, lock_frame)].abs_index))
        fail($sformatf("lock_rules 2, drift: FUSED at %0d for frame %0d, whose latest pilot is at %0d", lock_position,
                       lock_frame, stream_position(occurrences[late][occurrence_in_frame(late, lock_frame)].abs_index)));
      read_register(ADDR_MARKER, value);
      marker_slot = int'(value[8:0]);
      if (marker_slot != int'(posmod((1792 + posmod(-lock_position, 8) + lock_position) / 8, frame_cycles)))
        fail($sformatf("lock_rules 2, drift: MARKER_SLOT %0d for a lock at %0d", marker_slot, lock_position));

      misses = 0;
      for (frame = lock_frame + 1; frame <= lock_frame + 12; frame++) begin
        wait_input_slot(frame_origin + (frame + 1) * frame_cycles + 48);
        read_register(ADDR_FUSED, value);
        position = int'(value[11:0]);
        metric = int'(value[25:16]);
        least[frame] = 4095;
        for (int i = 0; i < 4; i++) begin
          read_register(delay_address(i), value);
          if (int'(value[11:0]) < least[frame]) least[frame] = int'(value[11:0]);
        end

        // read ahead of the next marked slot, DELAY_i still holds the delays shown at this frame's peak
        if (frame_slot_of(longint'(tick) - 4) >= marker_slot)
          fail($sformatf("lock_rules 2, drift: DELAY_i of frame %0d read after the next marked slot %0d", frame,
                         marker_slot));

        if (frame <= lock_frame + 3) begin
          expected = lock_position;
          reason = "the fused position P of the lock";
        end else begin
          expected = int'(posmod(8 * marker_slot - least[frame - 2], frame_symbols));
          reason = $sformatf("8 x MARKER_SLOT %0d less the least delay %0d of frame %0d", marker_slot,
                             least[frame - 2], frame - 2);
        end
        if (metric >= fused_threshold && wrap_frame(position - expected) <= 1 && wrap_frame(position - expected) >= -1)
          misses = 0;
        else
          misses++;

        wait_input_slot(frame_origin + (frame + 1) * frame_cycles + 100);
        if (misses >= miss_frames) begin
          if (state_now == LOCK)
            fail($sformatf("lock_rules 2, drift: frame %0d is the miss %0d in a row, FUSED %0d at %0d against %0d (%s), and the lock is kept",
                           frame, misses, metric, position, expected, reason));
          else
            $display("%t: lock_rules 2, drift: lock left after frame %0d, the miss %0d in a row at %0d against %0d (%s)",
                     $realtime, frame, misses, position, expected, reason);
          break;
        end
        if (state_now != LOCK) begin
          fail($sformatf("lock_rules 2, drift: lock left after frame %0d, miss %0d in a row, FUSED %0d at %0d against %0d (%s)",
                         frame, misses, metric, position, expected, reason));
          break;
        end
      end
      if (state_now == LOCK) break;
    end
    expect_events(3'b011, "lock_rules 2, drift");
  endtask

  function automatic string state_names(int states [3]);
    string names [3] = '{"HUNT", "CONFIRM", "LOCK"};
    return $sformatf("%s, %s, %s", names[states[0]], names[states[1]], names[states[2]]);
  endfunction

  // From HUNT with ENABLE 0, CONTROL is written with ENABLE 1 so that the write takes effect about when a frame is
  // decided, 35 cycles after the edge that samples its last word, and then at every AXI edge 8 either side. The
  // decision that sees the write goes to HUNT and uses up its restart. Between the points, a step of the pilots
  // ends CONFIRM and ENABLE goes back to 0.
  task automatic lock_rules_enable();
    logic [31:0] value;
    longint frame;
    longint target;
    int offset;
    int states [3];
    bit seen [int];
    bit both;
    restart_core('{400, 392, 350, 260}, 15, 4, 64, 32'h00030E03, 1'b0);
    frame = 3;
    for (int n = 0; n < 17; n++) begin
      offset = (n == 0) ? 0 : ((n <= 8) ? n - 9 : n - 8);
      target = frame_origin + (frame + 1) * frame_cycles + 3 + 35 + 2 * offset;
      access_at(target, ADDR_CONTROL, 32'h1, 4'hF, ADDR_CONTROL, value);
      if (value != 0)
        fail($sformatf("lock_rules 3: CONTROL read at the edge of its write returned %08h, not the old 0", value));
      for (int d = 0; d < 3; d++) begin
        wait_input_slot(frame_origin + (frame + 1 + d) * frame_cycles + 96);
        states[d] = state_now;
        if (d == 1 && n < 16) for (int i = 0; i < 4; i++) shift_pilot(i, 3, -3, 1);
      end
      if (states[0] == HUNT && states[1] == CONFIRM && states[2] == CONFIRM) begin
        seen[offset] = 1'b1;
      end else if (states[0] == HUNT && states[1] == HUNT && states[2] == CONFIRM) begin
        seen[offset] = 1'b0;
      end else begin
        fail($sformatf("lock_rules 3: ENABLE set at tick %0d, 35 cycles and %0d AXI cycles after the last word of frame %0d: %s after the next three decisions, expected HUNT, CONFIRM, CONFIRM (write seen) or HUNT, HUNT, CONFIRM (not seen)",
                       target, offset, frame, state_names(states)));
      end
      $display("%t: lock_rules 3: ENABLE set 35 cycles and %0d AXI cycles after the last word of frame %0d: %s",
               $realtime, offset, frame, state_names(states));
      if (n < 16) write_register(ADDR_CONTROL, 0);
      frame += 4;
    end

    // a decision sees every write before its edge and none after it
    both = 1'b0;
    for (int a = -8; a <= 8; a++) begin
      for (int b = a + 1; b <= 8; b++) begin
        if (seen.exists(a) && seen.exists(b) && !seen[a] && seen[b])
          fail($sformatf("lock_rules 3: a write at %0d AXI cycles went unseen and a later one at %0d was seen", a, b));
        if (seen.exists(a) && seen.exists(b) && seen[a] && !seen[b]) both = 1'b1;
      end
    end
    if (!both) fail("lock_rules 3: no write of the sweep met the decision");
  endtask

  task automatic test_lock_rules();
    string which;
    if (!$value$plusargs("case=%s", which)) which = "all";
    if (which == "all" || which == "1A") lock_rules_stale_deskews();
    if (which == "all" || which == "1B") lock_rules_lost_pilot();
    if (which == "all" || which == "2") lock_rules_newer_delays();
    if (which == "all" || which == "2" || which == "drift") lock_rules_drift();
    if (which == "all" || which == "3") lock_rules_enable();
  endtask

  // The pilots stay where they are while PILOT_OFFSET changes, so every peak must stand for the position that its
  // own correlation gives, whatever the offset is when the frame ends. The write takes effect at an AXI edge a set
  // number of cycles from the edge that samples input slot edge_slot of a frame, for each of the cycles in
  // first_cycle to last_cycle that an AXI edge meets; PEAK_i and FUSED of that frame and of the next one must read
  // the pilots' positions, FUSED at the subcarrier with the least deskew.
  task automatic pilot_offset_sweep(input string what, input int edge_slot, input int first_cycle, input int last_cycle);
    logic [31:0] value;
    logic [31:0] peak [4];
    int largest;
    int written [2];
    int old_offset;
    int new_offset;
    int writes;
    int slot;
    int expected;
    int late;
    int metrics;
    longint frame;
    longint target;

    largest = 32 - CORR_LENGTH;
    written = '{7, (largest < 19) ? largest : 19};
    restart_core('{290, 298, 307, 315}, 15, 4, 64, 32'h00030E03, 1'b0);
    frame_origin = 0;
    wait_cycles(6 * frame_cycles);
    writes = 0;
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      frame = input_frame() + 2;
      target = frame_origin + frame * frame_cycles + edge_slot + 4 + cycle;
      if ((target - axi_tick_q) % 2 != 0) continue;
      old_offset = pilot_offset;
      new_offset = (old_offset == 0) ? written[(writes / 2) % 2] : 0;
      access_at(target, ADDR_PILOT_OFFSET, 32'(new_offset), 4'hF, ADDR_PILOT_OFFSET, value);
      pilot_offset = new_offset;
      writes++;
      for (longint k = frame; k <= frame + 1; k++) begin
        wait_input_slot(frame_origin + (k + 1) * frame_cycles + 48);
        metrics = 0;
        for (int i = 0; i < 4; i++) begin
          read_register(peak_address(i), peak[i]);
          metrics += int'(peak[i][23:16]);
          slot = occurrence_in_frame(i, k);
          if (slot < 0) begin
            fail($sformatf("%s: no pilot of subcarrier %0d in frame %0d", what, i, k));
            continue;
          end
          expected = stream_position(occurrences[i][slot].abs_index);
          if (int'(peak[i][11:0]) != expected)
            fail($sformatf("%s: PILOT_OFFSET %0d to %0d at %0d cycles from the edge that samples slot %0d of frame %0d: PEAK_%0d of frame %0d reads %0d at %0d, its pilot is at %0d",
                           what, old_offset, new_offset, cycle, edge_slot, frame, i, k, peak[i][23:16], peak[i][11:0],
                           expected));
        end
        read_register(ADDR_FUSED, value);
        late = latest_subcarrier();
        slot = occurrence_in_frame(late, k);
        if (slot < 0) continue;
        expected = stream_position(occurrences[late][slot].abs_index);
        if (int'(value[11:0]) != expected || int'(value[25:16]) != metrics)
          fail($sformatf("%s: PILOT_OFFSET %0d to %0d at %0d cycles from the edge that samples slot %0d of frame %0d: FUSED of frame %0d reads %0d at %0d, expected the sum %0d of the peaks at %0d, subcarrier %0d's pilot",
                         what, old_offset, new_offset, cycle, edge_slot, frame, k, value[25:16], value[11:0], metrics,
                         expected, late));
      end
      $display("%t: %s: PILOT_OFFSET %0d to %0d at %0d cycles from the edge that samples slot %0d of frame %0d",
               $realtime, what, old_offset, new_offset, cycle, edge_slot, frame);
    end
    if (writes < 5) fail($sformatf("%s: only %0d writes met an AXI edge", what, writes));
  endtask

  task automatic test_invalid();
    longint frame_start;
    longint pilot;

    // invalid words before lock
    frame_start = next_frame_slot(1, 0);
    set_invalid(0, frame_start + 20);
    set_invalid(3, frame_start + 21);
    wait_state(LOCK, 16);
    wait_frames(2);

    // mid-frame words
    frame_start = next_frame_slot(1, 0);
    set_invalid(0, frame_start + 60);
    for (int s = 70; s < 73; s++) set_invalid(2, frame_start + s);
    for (int i = 0; i < 4; i++) set_invalid(i, frame_start + 90);
    wait_frames(4);

    // one word inside the pilot of every subcarrier
    for (int i = 0; i < 4; i++) begin
      pilot = future_pilot(i);
      set_invalid(i, (pilot + 8) / 8);
    end
    wait_frames(4);

    // all four pilot cycles of subcarrier 1
    pilot = future_pilot(1);
    if (pilot % 8 != 0) fail("subcarrier 1 pilot is not word aligned");
    for (int s = 0; s < 4; s++) set_invalid(1, pilot / 8 + s);
    wait_frames(6);

    // a whole frame of subcarrier 2, and the words its first lags reach back to
    frame_start = next_frame_slot(2, 0);
    for (longint s = frame_start - 3; s < frame_start + frame_cycles; s++) set_invalid(2, s);
    zero_frame[2] = (frame_start - base_slot) / frame_cycles;
    wait_frames(6);
    if (zero_peak_checks < 2) fail($sformatf("only %0d checks of the zero-correlation frame", zero_peak_checks));

    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "invalid words");
    if (lock_exits != 0) fail("lock lost on invalid words");
  endtask

  task automatic test_ramp();
    wait_state(LOCK, 16);
    wait_frames(4);

    // the loop follows a drift of one symbol every 4 frames without lag only through its integrator
    for (int step = 0; step < 16; step++) begin
      for (int i = 0; i < 4; i++) shift_pilot(i, 1, 0);
      if (step == 6) for (int i = 0; i < 4; i++) judge_from[i] = next_pilot[i];
      wait_frames(4);
    end
    wait_frames(12);
    for (int i = 0; i < 4; i++) begin
      if (slips_late[i] - slips_early[i] != 16 || slips_early[i] > 1)
        fail($sformatf("ramp: subcarrier %0d slipped %0d later and %0d earlier for 16 steps", i, slips_late[i],
                       slips_early[i]));
      if (markers_late[i] != 0)
        fail($sformatf("ramp: subcarrier %0d has %0d markers one symbol before the pilot once the integrator has settled",
                       i, markers_late[i]));
      if (markers_exact[i] + markers_early[i] < 40)
        fail($sformatf("ramp: only %0d markers of subcarrier %0d judged", markers_exact[i] + markers_early[i], i));
      $display("ramp: subcarrier %0d markers exact %0d, one symbol early %0d, late %0d", i, markers_exact[i],
               markers_early[i], markers_late[i]);
    end
    if (lock_exits != 0) fail("lock lost in the ramp");
  endtask

  task automatic test_guard();
    logic [31:0] value;
    longint frame_index;
    wait_state(LOCK, 16);
    wait_frames(2);
    write_register(ADDR_EVENTS, 32'h0000_0007);
    expect_events(3'b000, "before the drift");
    if (delay_now[0] < 2300) fail($sformatf("subcarrier 0 locked at delay %0d, not near the top of the guard range", delay_now[0]));

    // Subcarrier 0 moves one symbol earlier in 49 frames of every 50, and the others hold the lock. A full symbol
    // a frame would outrun the loop, because at 128 cycles a frame its proportional step and its integrator each
    // give at most half a symbol a frame.
    frame_index = (longint'(tick) - 3) / frame_cycles + 2;
    for (int k = 0; k < 1650; k++) begin
      if (k % 50 == 49) continue;
      shift_from[0].push_back(8 * (base_slot + (frame_index + k) * frame_cycles));
      shift_amount[0].push_back(-1);
    end
    if (next_pilot[0] >= 8 * abs_slot) apply_shifts(0);
    for (int k = 0; state_now == LOCK && delay_now[0] <= 3843; k++) begin
      wait_frames(1, k % 64 == 0);
      if (k % 64 == 32 && delay_now[0] - delay_now[1] > 520 && delay_now[0] <= 3840) begin
        read_register(delay_address(0), value);
        deskew_checks++;
        if (value[24:16] != 511) fail($sformatf("DELAY_0 deskew %0d with D - min D = %0d, not limited to 511",
                                               value[24:16], delay_now[0] - delay_now[1]));
      end
    end
    if (state_now == LOCK) fail($sformatf("still locked with subcarrier 0 at delay %0d", delay_now[0]));
    if (delay_now[0] < 3841 || delay_now[0] > 3843)
      fail($sformatf("lock left with subcarrier 0 at delay %0d, not on leaving the guard range at 3,840", delay_now[0]));
    $display("%t: lock left at delay %0d after %0d slips", $realtime, delay_now[0], slips_early[0]);
    for (int i = 0; i < 4; i++) shift_from[i].delete();
    markers_quiet_from = edge_count + 2 * frame_cycles + 64;
    wait_frames(1, 1'b0);
    expect_events(3'b110, "guard limit");
    read_register(ADDR_STATUS, value);
    if (value[7:4] != 4'b0001) fail($sformatf("STATUS %08h after the guard limit, LIMIT expected at subcarrier 0 alone", value));
    for (int i = 1; i < 4; i++) expect_slips(i, 0, 0, "guard");
    if (lock_exits != 1) fail($sformatf("%0d lock exits before the guard limit", lock_exits - 1));
  endtask

  // a write with no byte strobe to a restart register leaves it as it is and still restarts
  task automatic restart_write(input int which);
    logic [11:0] restart_registers [6] = '{ADDR_PILOT_OFFSET, ADDR_FRAME, ADDR_QUANT, 12'h124, ADDR_CONTROL, 12'h168};
    logic [11:0] address;
    longint written_edge;
    address = restart_registers[which % 6];
    written_edge = edge_count;
    write_register(address, 32'hFFFF_FFFF, 4'b0000);
    wait_state(HUNT, 3);
    for (int i = 0; i < 4; i++) exact_from[i] = -1;
    if (edge_count - written_edge > frame_cycles + 48)
      fail($sformatf("HUNT %0d cycles after a restart write to %03h, not at the next frame boundary",
                     edge_count - written_edge, address));
    check_register(address);
  endtask

  task automatic test_aimed();
    logic [31:0] value;
    logic [31:0] old_quant;
    longint pilot_slot [2];
    longint target;
    longint aimed_frame;
    int chosen;
    int slot;
    int previous_metric;
    int offset;
    int trials;
    int outcome [int];
    bit found;
    int hunts;
    longint state_edge;
    string sweep;

    // QUANT_SHIFT 4 keeps the pilots below the fused threshold, and the aimed write raises them
    wait_frames(3);
    for (int i = 0; i < 2; i++) begin
      pilot_slot[i] = (future_pilot(i) + frame_symbols) >>> 3;
      if (future_pilot(i) % 8 != 0 || pilot_offset != 0) fail("aimed pilots are not word aligned");
    end

    // the pilots of subcarriers 0 and 1 start on slots of opposite parity, and the one that is sampled 3 cycles
    // after an AXI edge is aimed at
    chosen = ((pilot_slot[0] - base_slot + 1 - axi_tick_q) % 2 == 0) ? 0 : 1;
    target = pilot_slot[chosen] - base_slot + 1;
    quant_shift_next = 3;
    metric_shift_next = metric_shift;
    quant_new_slot = pilot_slot[chosen];
    quant_old_slot = pilot_slot[chosen] - 4;
    old_quant = model_value[ADDR_QUANT];
    access_at(target, ADDR_QUANT, {20'h0, 4'(metric_shift), 5'h0, 3'd3}, 4'hF, ADDR_QUANT, value);
    if (value != old_quant) fail($sformatf("QUANT read at its own write edge returned %08h, not the old %08h", value, old_quant));
    $display("%t: QUANT written at tick %0d, pilot of subcarrier %0d sampled from tick %0d", $realtime, target, chosen,
             target + 3);

    // peaks before and after
    while (occurrence_count[chosen] == 0 || occurrences[chosen][(occurrence_count[chosen] - 1) % OCCURRENCES].abs_index
           < 8 * pilot_slot[chosen] || !occurrences[chosen][(occurrence_count[chosen] - 1) % OCCURRENCES].complete)
      @(core_sample);
    slot = (occurrence_count[chosen] - 1) % OCCURRENCES;
    aimed_frame = detection_frame(chosen, slot);
    previous_metric = occurrences[chosen][occurrence_in_frame(chosen, aimed_frame - 1)].metric;
    if (previous_metric == occurrences[chosen][slot].metric)
      fail("the aimed QUANT write would not change the peak metric");
    while (tick - 4 < aimed_frame * frame_cycles + 40) @(core_sample);
    read_register(peak_address(chosen), value);
    if (value[23:16] != 8'(previous_metric))
      fail($sformatf("PEAK_%0d metric %0d in the frame before the QUANT write, expected %0d", chosen, value[23:16],
                     previous_metric));
    while (tick - 4 < (aimed_frame + 1) * frame_cycles + 40) @(core_sample);
    read_register(peak_address(chosen), value);
    if (value[23:16] != 8'(occurrences[chosen][slot].metric) ||
        value[11:0] != 12'(stream_position(occurrences[chosen][slot].abs_index)))
      fail($sformatf("PEAK_%0d %08h for a pilot sampled from 3 cycles after the QUANT write, expected metric %0d at %0d",
                     chosen, value, occurrences[chosen][slot].metric, stream_position(occurrences[chosen][slot].abs_index)));
    quant_shift = quant_shift_next;
    metric_shift = metric_shift_next;

    // LOCKED that arrives in the cycle of its clearing write stays set. The write is moved from relock to relock
    // until the read taken with it changes from clear to set.
    wait_state(LOCK, 12);
    wait_frames(2);
    offset = -2;
    trials = 0;
    found = 1'b0;
    while (!found && trials < 8) begin
      restart_write(trials);
      write_register(ADDR_EVENTS, 32'h0000_0007);
      wait_state(CONFIRM, 4);
      target = state_tick - 1 + confirm_frames * frame_cycles + 2 * offset;
      if ((target - axi_tick_q) % 2 != 0) target++;
      access_at(target, ADDR_EVENTS, 32'h0000_0001, 4'hF, ADDR_EVENTS, value);
      wait_state(LOCK, 4);
      wait_cycles(24);
      outcome[offset] = value[0];
      read_register(ADDR_EVENTS, value);
      if (outcome[offset] && value[0])
        fail($sformatf("LOCKED pending before a clearing write at tick %0d and still set after it", target));
      if (!outcome[offset] && !value[0])
        fail($sformatf("LOCKED lost to a clearing write at tick %0d that took effect no later than the event", target));
      $display("%t: clearing write at tick %0d (offset %0d): LOCKED %0b before it, %0b after", $realtime, target,
               offset, outcome[offset], value[0]);
      if (outcome.exists(offset - 1) && outcome[offset - 1] == 0 && outcome[offset] == 1) found = 1'b1;
      if (outcome.exists(offset + 1) && outcome[offset + 1] == 1 && outcome[offset] == 0) found = 1'b1;
      offset += outcome[offset] ? -1 : 1;
      trials++;
    end
    if (!found) fail("no clearing write met the arrival of LOCKED");

    // failed CONFIRM frame
    restart_write(trials);
    wait_state(CONFIRM, 4);
    hunts = confirm_to_hunt;
    // The step lands in the second CONFIRM frame, which fails. The frame after it, seen in HUNT, starts CONFIRM
    // again, and CONFIRM_FRAMES more frames lock.
    for (int i = 0; i < 4; i++) shift_pilot(i, 3, 0, 1);
    state_edge = edge_count;
    wait_state(HUNT, 4);
    expect_frames(state_edge, 2, "CONFIRM to HUNT on a 3-symbol step");
    state_edge = edge_count;
    wait_state(CONFIRM, 4);
    expect_frames(state_edge, 1, "HUNT to CONFIRM after the failed frame");
    state_edge = edge_count;
    wait_state(LOCK, 6);
    expect_frames(state_edge, confirm_frames, "CONFIRM to LOCK after the step");
    for (int i = 0; i < 4; i++) exact_from[i] = occurrences[i][latest_completed(i, 0)].abs_index;
    if (confirm_to_hunt != hunts + 1) fail("a pilot step of 3 symbols did not end CONFIRM once");
    expect_lock_delays("after the step");
    wait_frames(3);

    // drift during CONFIRM, one symbol in each of the second and third frames
    restart_write(trials + 1);
    wait_state(CONFIRM, 4);
    hunts = confirm_to_hunt;
    for (int i = 0; i < 4; i++) shift_pilot(i, 1, 1, 1);
    state_edge = edge_count;
    wait_state(LOCK, 6);
    expect_frames(state_edge, confirm_frames, "CONFIRM to LOCK with a drifting pilot");

    // the delays come from the frame that completed CONFIRM, so the markers of its pilot and the later ones are exact
    for (int i = 0; i < 4; i++) exact_from[i] = occurrences[i][latest_completed(i, 0)].abs_index;
    if (confirm_to_hunt != hunts) fail("CONFIRM fell back to HUNT on a pilot that drifts one symbol a frame");
    expect_lock_delays("after the drift");
    wait_frames(4);
    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "aimed accesses");

    change_frame_length(160);

    // PILOT_OFFSET written after every pilot metric of a frame, around the edge that samples its last input slot,
    // and after the fused frame has started but before the pilots (+offset_sweep=end or start runs one alone)
    if (!$value$plusargs("offset_sweep=%s", sweep)) sweep = "both";
    if (sweep != "start") pilot_offset_sweep("aimed PILOT_OFFSET, end of frame", frame_cycles - 1, -9, 9);
    if (sweep != "end") pilot_offset_sweep("aimed PILOT_OFFSET, start of frame", 0, 2, 38);
  endtask

  // A write of FRAME_CYCLES while locked restarts the lock at the next frame boundary. Where the first frame of
  // the new length starts is not given, so it is taken from the first peak of subcarrier 0 and then held to by
  // every later check. The pilots take the new period from their next frame on.
  task automatic change_frame_length(input int frames);
    logic [31:0] value;
    longint written_edge;
    longint offset;
    int slot;
    int fused_before;
    int peaks_before;
    for (int i = 0; i < 4; i++) exact_from[i] = -1;
    written_edge = edge_count;
    write_register(ADDR_FRAME, frames);

    // The core takes the new length at once, and until HUNT its markers follow the new frames. Their spacing
    // starts afresh, and their lanes are not judged, because the pilots keep their old place in the frame.
    frame_cycles = frames;
    frame_symbols = 8 * frames;
    lock_epoch++;
    lock_since_edge = edge_count;
    markers_unjudged = 1'b1;
    loop_blocked = 1'b1;
    wait_state(HUNT, 3);
    if (edge_count - written_edge > frame_cycles + 48)
      fail($sformatf("HUNT %0d cycles after FRAME was written, not at the next frame boundary", edge_count - written_edge));
    markers_quiet_from = edge_count + 2 * frame_cycles + 64;
    wait_frames(3, 1'b0);
    markers_quiet_from = -1;

    read_register(peak_address(0), value);
    slot = latest_completed(0, 0);
    offset = occurrences[0][slot].abs_index - 8 * base_slot - longint'(value[11:0]);
    if (posmod(offset, 8) != 0)
      fail($sformatf("PEAK_0 position %0d after the frame length change is not a whole slot from the pilot", value[11:0]));
    frame_origin = posmod(offset / 8, frame_cycles);
    $display("%t: frames of %0d cycles start at output slots %0d mod %0d", $realtime, frames, frame_origin, frames);

    wait_state(LOCK, 8);
    markers_unjudged = 1'b0;
    for (int i = 0; i < 4; i++) exact_from[i] = occurrences[i][latest_completed(i, 0)].abs_index;
    expect_lock_delays("after the frame length change");
    fused_before = fused_checks;
    peaks_before = peak_checks;
    wait_frames(6);
    if (fused_checks == fused_before || peak_checks - peaks_before < 16)
      fail($sformatf("%0d fused and %0d peak checks at the new frame length", fused_checks - fused_before,
                     peak_checks - peaks_before));
  endtask

  // state changes come from one decision a frame, so they lie whole frames apart
  function automatic void expect_frames(longint from_edge, int frames, string what);
    longint cycles;
    cycles = edge_count - from_edge;
    if (cycles < frames * frame_cycles - 8 || cycles > frames * frame_cycles + 8)
      fail($sformatf("%s: %0d cycles, expected %0d frames", what, cycles, frames));
  endfunction

  // Delays loaded at the lock, from the pilots of the frame that completed CONFIRM, which have not moved since.
  // The latest subcarrier gets D = 1792 + ((-P) mod 8) and the others D plus their skew.
  task automatic expect_lock_delays(input string what);
    int late;
    int position;
    int delay;
    int marker_slot;
    int expected;
    logic [31:0] value;
    wait_cycles(1);
    while (lock_delays_pending || lock_delays_slot >= 0) begin
      @(core_sample);
      if (edge_count - lock_since_edge > 3 * frame_cycles) begin
        fail($sformatf("%s: loaded delays not seen within 3 frames of the lock", what));
        return;
      end
    end
    late = latest_subcarrier();
    position = stream_position(occurrences[late][latest_completed(late, 0)].abs_index);
    delay = 1792 + int'(posmod(-position, 8));
    marker_slot = int'(posmod((delay + position) / 8, frame_cycles));
    for (int i = 0; i < 4; i++) begin
      expected = delay + wrap_frame(position - stream_position(occurrences[i][latest_completed(i, 0)].abs_index));
      if (delay_now[i] != expected)
        fail($sformatf("%s: subcarrier %0d loaded delay %0d, expected %0d for a fused peak at %0d", what, i,
                       delay_now[i], expected, position));
    end
    if (frame_slot_of(last_marker_slot[0]) != marker_slot)
      fail($sformatf("%s: markers at frame slot %0d, expected %0d", what, frame_slot_of(last_marker_slot[0]),
                     marker_slot));
    expect_register(ADDR_MARKER, 32'(marker_slot), what);
  endtask

  function automatic longint input_frame();
    return (longint'(tick) - 4 - frame_origin) / frame_cycles;
  endfunction

  task automatic wait_frame_slot(input int frame_slot);
    do @(core_sample); while (tick < 4 || frame_slot_of(tick - 4) != frame_slot);
  endtask

  function automatic bit quiet_frame(longint frame);
    foreach (quiet_frames[n]) if (quiet_frames[n] == frame) return 1'b1;
    return 1'b0;
  endfunction

  // Pilots that end after the words already sent are judged only once the write has taken effect. Their frames
  // give no peak check, because the metric shift changes within them.
  task automatic change_quant(input int quant, input int metric, input real amplitude);
    quant_shift = quant_shift_next;
    metric_shift = metric_shift_next;
    quant_shift_next = quant;
    metric_shift_next = metric;
    quant_old_slot = abs_slot - 16;
    quant_new_slot = 64'h3FFF_FFFF_FFFF_FFFF;
    quiet_frames.push_back(input_frame());
    write_register(ADDR_QUANT, {20'h0, 4'(metric), 5'h0, 3'(quant)});
    quant_new_slot = abs_slot + 4;
    symbol_amplitude = amplitude;
    quiet_frames.push_back(input_frame());
  endtask

  // metric shift that brings a pilot of amplitude ratio times the quantizer step just below 256
  function automatic int sweep_metric_shift(real ratio);
    real power;
    power = 8.0 * real'(CORR_LENGTH * CORR_LENGTH) * ratio * ratio;
    for (int shift = 0; shift < 16; shift++) begin
      if (power / real'(1 << shift) <= 255.0) return shift;
    end
    return 15;
  endfunction

  // peaks, phases and the fused peak of the last frame, read once all are out and before the next
  task automatic check_sweep();
    longint frame;
    logic [31:0] value;
    int slot [4];
    bit clean;
    int zero_position;
    int late;
    int relative;
    int latest_relative;
    int expected_metric;
    bit aligned;
    int older;
    frame = input_frame() - 1;
    zero_position = int'(posmod(-CORR_LENGTH + 1 - pilot_offset, frame_symbols));
    clean = !quiet_frame(frame);
    for (int i = 0; i < 4; i++) begin
      slot[i] = occurrence_in_frame(i, frame);
      if (slot[i] < 0 || !occurrence_clean(i, slot[i])) clean = 1'b0;
    end

    for (int i = 0; i < 4; i++) begin
      read_register(peak_address(i), value);
      if (frame == zero_fused_frame && bump_metric[i] > 0) begin
        sweep_checks++;
        if (value != {8'h0, 8'(bump_metric[i]), 4'h0, 12'(bump_position[i])})
          fail($sformatf("PEAK_%0d %08h for a lone symbol, expected position %0d metric %0d", i, value,
                         bump_position[i], bump_metric[i]));
      end else if (frame == zero_fused_frame) begin
        sweep_checks++;
        if (value != {8'h0, 8'h0, 4'h0, 12'(zero_position)})
          fail($sformatf("PEAK_%0d %08h for a frame of zero correlations, expected position %0d metric 0", i, value,
                         zero_position));
      end else if (clean) begin
        sweep_checks++;
        if (value != {8'h0, 8'(occurrences[i][slot[i]].metric), 4'h0,
                      12'(stream_position(occurrences[i][slot[i]].abs_index))})
          fail($sformatf("PEAK_%0d %08h in frame %0d, expected position %0d metric %0d", i, value, frame,
                         stream_position(occurrences[i][slot[i]].abs_index), occurrences[i][slot[i]].metric));
      end
      read_register(phase_address(i), value);
      if (frame == zero_fused_frame) begin
        if (value != 32'(bump_phase[i]))
          fail($sformatf("PHASE_%0d %08h in the frame of zero correlations, expected %08h", i, value, bump_phase[i]));
      end else if (clean) begin
        if (value != {6'h0, 10'(occurrences[i][slot[i]].phase_y), 6'h0, 10'(occurrences[i][slot[i]].phase_x)})
          fail($sformatf("PHASE_%0d %08h in frame %0d, expected phases %0d and %0d", i, value, frame,
                         occurrences[i][slot[i]].phase_x, occurrences[i][slot[i]].phase_y));
      end
    end

    // The deskews in use come from the peaks of two frames before, so the skews must not have changed since. A
    // frame in which the metric shift changed may peak on data, and the deskews from it are not judged.
    read_register(ADDR_FUSED, value);
    if (frame == zero_fused_frame) begin
      sweep_fused_checks++;
      if (value != {6'h0, 10'(bump_fused_metric), 4'h0, 12'(bump_fused_position)})
        fail($sformatf("FUSED %08h for two lone symbols, expected position %0d metric %0d", value, bump_fused_position,
                       bump_fused_metric));
    end else if (clean) begin
      late = 0;
      latest_relative = 0;
      expected_metric = 0;
      aligned = 1'b1;
      for (int i = 0; i < 4; i++) begin
        relative = wrap_frame(stream_position(occurrences[i][slot[i]].abs_index) -
                              stream_position(occurrences[0][slot[0]].abs_index));
        if (relative > latest_relative) begin
          late = i;
          latest_relative = relative;
        end
        expected_metric += occurrences[i][slot[i]].metric;
        for (int back = 1; back <= 2; back++) begin
          older = occurrence_in_frame(i, frame - back);
          if (occurrence_in_frame(0, frame - back) < 0 || older < 0 || !occurrence_clean(i, older) ||
              quiet_frame(frame - back) ||
              wrap_frame(stream_position(occurrences[i][older].abs_index) -
                         stream_position(occurrences[0][occurrence_in_frame(0, frame - back)].abs_index)) != relative)
            aligned = 1'b0;
        end
      end
      if (aligned) begin
        sweep_fused_checks++;
        if (value != {6'h0, 10'(expected_metric), 4'h0, 12'(stream_position(occurrences[late][slot[late]].abs_index))})
          fail($sformatf("FUSED %08h in frame %0d, expected position %0d (subcarrier %0d) metric %0d", value, frame,
                         stream_position(occurrences[late][slot[late]].abs_index), late, expected_metric));
      end
    end
    if (input_frame() - 1 != frame) fail("peak reads ran into the next frame");
  endtask

  // one valid word that holds a lone X-I symbol at stream index index of this frame numbering
  function automatic void place_symbol(int i, longint index, logic [7:0] value, int shift);
    longint slot;
    int level;
    int sign_i;
    int sign_q;
    slot = base_slot + frame_origin + index / 8;
    invalid_slots.delete(slot * 4 + i);
    forced_words[slot * 4 + i] = 256'(value) << (32 * (index % 8));
    bump_position[i] = int'(posmod(index - CORR_LENGTH + 1 - pilot_offset, frame_symbols));
    level = quantize(value, shift);
    bump_metric[i] = 2 * level * level;
    sign_i = pilot_x[i][2 * (pilot_offset + CORR_LENGTH - 1)] ? -1 : 1;
    sign_q = pilot_x[i][2 * (pilot_offset + CORR_LENGTH - 1) + 1] ? 1 : -1;
    bump_phase[i] = cordic_phase(level * sign_i, level * sign_q);
  endfunction

  task automatic sweep_lags();
    int quants [7] = '{4, 0, 1, 2, 3, 2, 2};
    real ratios [7] = '{5.25, 5.0, 5.0, 5.0, 5.0, 2.5, 1.25};
    int metric;
    longint frame;
    longint ends;

    // HUNT throughout, where the deskews still follow the peaks, with rotated symbols
    write_register(ADDR_CONTROL, 0);
    markers_quiet_from = edge_count + 2 * frame_cycles + 64;
    quant_shift_next = quant_shift;
    metric_shift_next = metric_shift;
    rotation = '{7, -5, 11, 3};
    symbol_mode = SYMBOLS_ROTATED;

    // Every pilot moves 3 symbols a frame, so each subcarrier's peak visits all 8 lags in each setting, and three
    // times in the last two. The quantized symbols stay within 7 at every shift, the metric saturates in the fourth
    // setting, and the last two bring the low bits of the metric into view, where a single bit of one square shows.
    // Noise makes the terms of a correlation differ.
    for (int phase = 0; phase < 7; phase++) begin
      if (phase == 0) metric = rotated_metric_shift();
      else metric = sweep_metric_shift(ratios[phase]) - ((phase == 3) ? 1 : 0);
      change_quant(quants[phase], metric, ratios[phase] * real'(1 << quants[phase]));
      symbol_noise = 0.3 * symbol_amplitude;
      for (int step = 0; step < (phase >= 5 ? 24 : 8); step++) begin
        for (int i = 0; i < 4; i++) shift_pilot(i, 3, 0, 1);
        wait_frame_slot(40);
        check_sweep();
      end
    end

    // A frame of zero correlations at METRIC_SHIFT 0, in which any set bit of a correlation, metric or fused sum
    // moves the peak off the first lag. The invalid words start early enough to cover the deskew and the
    // correlator history of every subcarrier. The deskews in use come from the pilots two frames before.
    symbol_noise = 0.0;
    frame = input_frame() + 2;
    for (longint s = frame * frame_cycles - 72; s < (frame + 1) * frame_cycles; s++)
      for (int i = 0; i < 4; i++) set_invalid(i, base_slot + frame_origin + s);
    zero_fused_frame = frame;

    // Subcarriers 1 and 2 each get a lone symbol, which quantizes to 1 and 2 in X-I. Each ties over the twelve lags
    // that hold it, at metrics of 2 and 8, and the earliest lag wins. After the deskew the two overlap on lags 1
    // and 2 of one fused word, whose lags 3 to 7 hold 8, so the fused peak of 10 sits in the first half of its
    // word above a smaller second half.
    ends = 8 * (frame * frame_cycles + 40) + 1;
    place_symbol(1, ends - 10 - hunt_deskew(1), 8'h10, 4);
    place_symbol(2, ends - hunt_deskew(2), 8'h20, 4);
    bump_fused_position = int'(posmod(ends - CORR_LENGTH + 1 - pilot_offset, frame_symbols));
    bump_fused_metric = 10;
    while (input_frame() < frame - 1) wait_frame_slot(60);
    change_quant(4, 0, 84.0);
    while (input_frame() <= frame) wait_frame_slot(40);
    check_sweep();
    wait_frames(1, 1'b0);

    $display("lags: %0d peak checks, %0d fused checks", sweep_checks, sweep_fused_checks);
    if (sweep_checks < 4 * 44) fail($sformatf("only %0d peak checks in the sweep", sweep_checks));
    if (sweep_fused_checks < 36) fail($sformatf("only %0d fused checks in the sweep", sweep_fused_checks));
  endtask

  // register access while the core is held in reset
  task automatic register_tests();
    logic [31:0] data;
    logic [11:0] unmapped [10] = '{12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h110, 12'h11C, 12'h130, 12'h180, 12'h800, 12'hFFC};
    logic [11:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_FUSED, ADDR_MARKER, 12'h040, 12'h054, 12'h068, 12'h07C};

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 0, "STATUS in reset");
    expect_register(ADDR_EVENTS, 0, "EVENTS after reset");
    expect_register(ADDR_FUSED, 0, "FUSED in reset");
    expect_register(ADDR_MARKER, 0, "MARKER in reset");
    for (int i = 0; i < 4; i++) begin
      expect_register(peak_address(i), 0, "PEAK in reset");
      expect_register(delay_address(i), 32'd2048, "DELAY in reset");
      expect_register(phase_address(i), 0, "PHASE in reset");
      expect_register(freq_address(i), 0, "FREQ in reset");
    end
    foreach (model_value[address]) check_register(address);

    // field widths and clamps
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_register(ADDR_CONTROL);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5);
    check_register(ADDR_IRQ_ENABLE);
    write_register(ADDR_FRAME, 32'd100);
    check_register(ADDR_FRAME);
    write_register(ADDR_FRAME, 32'd600);
    check_register(ADDR_FRAME);
    write_register(ADDR_FRAME, 32'hFFFF_F0C8);
    check_register(ADDR_FRAME);
    write_register(ADDR_QUANT, 32'hFFFF_FFFF);
    check_register(ADDR_QUANT);
    write_register(ADDR_QUANT, 32'h0000_0A03);
    check_register(ADDR_QUANT);
    write_register(ADDR_PILOT_OFFSET, 32'd31);
    check_register(ADDR_PILOT_OFFSET);
    write_register(ADDR_PILOT_OFFSET, 32'hFFFF_FFE3);
    check_register(ADDR_PILOT_OFFSET);
    write_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_COUNTS, 32'h0000_0000);
    check_register(ADDR_COUNTS);
    write_register(ADDR_COUNTS, 32'hFFFF_FFFF);
    check_register(ADDR_COUNTS);
    write_register(ADDR_LOOP, 32'h0000_0000);
    check_register(ADDR_LOOP);
    write_register(ADDR_LOOP, 32'hFFFF_FFFF);
    check_register(ADDR_LOOP);
    write_register(ADDR_LOOP, 32'h0005_1206);
    check_register(ADDR_LOOP);
    write_register(ADDR_FREQ_SCALE, 32'hDEAD_BEEF);
    check_register(ADDR_FREQ_SCALE);
    write_register(pilot_address(2, 1), 32'h1234_5678);
    check_register(pilot_address(2, 1));

    // byte strobes and channel order
    write_register(ADDR_FRAME, 32'd256);
    write_register(ADDR_FRAME, 32'hAAAA_AA80, 4'b0001);
    check_register(ADDR_FRAME);
    write_register(ADDR_FRAME, 32'h5555_0155, 4'b0010);
    check_register(ADDR_FRAME);
    write_register(ADDR_THRESHOLD, 32'h0012_0345, 4'b0100);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h0000_0000, 4'b0000);
    check_register(ADDR_THRESHOLD);
    write_register(pilot_address(3, 2), 32'hA5A5_A5A5, 4'b1010);
    check_register(pilot_address(3, 2));
    write_register(ADDR_FREQ_SCALE, 32'h0000_0123, 4'hF, 3, 0);
    check_register(ADDR_FREQ_SCALE);
    write_register(ADDR_FREQ_SCALE, 32'h0000_0456, 4'hF, 0, 3);
    check_register(ADDR_FREQ_SCALE);
    write_register(ADDR_FREQ_SCALE, 32'h0000_0789, 4'hF, 1, 1);
    check_register(ADDR_FREQ_SCALE);

    // address bits 1:0
    expect_register(ADDR_ID | 12'h003, ID_VALUE, "ID at offset 3");
    write_register(ADDR_FREQ_SCALE | 12'h002, 32'h0000_0222);
    check_register(ADDR_FREQ_SCALE);

    // unmapped and read-only
    foreach (unmapped[n]) begin
      read_register(unmapped[n], data);
      write_register(unmapped[n], 32'hFFFF_FFFF);
    end
    foreach (read_only[n]) begin
      read_register(read_only[n], data);
      write_register(read_only[n], ~data);
      expect_register(read_only[n], data, "read-only register after a write");
    end
    write_register(ADDR_EVENTS, 32'hFFFF_FFFF);
    expect_register(ADDR_EVENTS, 0, "EVENTS after a clear with nothing pending");

    // requests that meet
    collision_test(ADDR_FREQ_SCALE, 32'h0000_0111, 0, 0, ADDR_FREQ_SCALE, 1);
    collision_test(ADDR_FREQ_SCALE, 32'h0000_0333, 0, 0, ADDR_FREQ_SCALE, 2);
    collision_test(ADDR_FREQ_SCALE, 32'h0000_0444, 0, 0, ADDR_FREQ_SCALE, 0);
    collision_test(ADDR_IRQ_ENABLE, 32'h0000_0005, 2, 0, ADDR_IRQ_ENABLE, 1);
    collision_test(ADDR_IRQ_ENABLE, 32'h0000_0002, 0, 2, ADDR_IRQ_ENABLE, 2);
    collision_test(ADDR_THRESHOLD, 32'h0077_0155, 0, 0, ADDR_FREQ_SCALE, 1);
    collision_test(pilot_address(1, 3), 32'h0F0F_0F0F, 1, 0, ADDR_THRESHOLD, 2);

    // every pilot register on its own
    for (int n = 0; n < 16; n++) write_register(pilot_address(n / 4, n % 4), (32'h0101_0101 * n) ^ 32'hC35A_96E1);
    for (int n = 0; n < 16; n++) check_register(pilot_address(n / 4, n % 4));

    // back to the defaults
    model_reset();
    foreach (model_value[address]) write_register(address, model_value[address]);
    foreach (model_value[address]) check_register(address);
  endtask

  // a write and a read in flight together; the read is taken offset AXI edges after both write channels
  task automatic collision_test(input logic [11:0] write_address, input logic [31:0] data, input int address_delay,
                                input int data_delay, input logic [11:0] read_address, input int read_offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] expected;
    int edge_number;
    int both_edge;
    int read_edge;
    int planned_both;
    bit read_started;
    bit write_done;
    bit read_done;
    bit aw_done;
    bit w_done;
    old_value = model_value[write_address];
    new_value = stored_value(write_address, old_value, data, 4'hF);
    planned_both = ((address_delay > data_delay) ? address_delay : data_delay) + 1;
    edge_number = 0;
    both_edge = -1;
    read_edge = -1;
    read_started = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    read_data = '0;
    @(axi_sample);
    s_axi_bready <= 1'b1;
    while (!(write_done && read_done) && edge_number < 32) begin
      if (edge_number == address_delay) begin
        s_axi_awaddr <= write_address;
        s_axi_awvalid <= 1'b1;
      end
      if (edge_number == data_delay) begin
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hF;
        s_axi_wvalid <= 1'b1;
      end
      if (!read_started && edge_number == planned_both + read_offset - 1) begin
        s_axi_araddr <= read_address;
        s_axi_arvalid <= 1'b1;
        read_started = 1'b1;
      end
      @(axi_sample);
      edge_number++;
      if (s_axi_awvalid && awready_q) begin
        aw_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && wready_q) begin
        w_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (aw_done && w_done && both_edge < 0) both_edge = edge_number;
      if (s_axi_arvalid && arready_q) begin
        read_edge = edge_number;
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b1;
      end
      if (rvalid_q && s_axi_rready) begin
        read_data = rdata_q;
        read_done = 1'b1;
        s_axi_rready <= 1'b0;
      end
      if (bvalid_q && s_axi_bready) begin
        write_done = 1'b1;
        s_axi_bready <= 1'b0;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    s_axi_bready <= 1'b0;
    if (!(write_done && read_done)) begin
      fail($sformatf("collision test on %03h did not complete", write_address));
      return;
    end
    if (both_edge != planned_both || read_edge != planned_both + read_offset) begin
      fail($sformatf("collision test on %03h: write taken at edge %0d and read at %0d, planned %0d and %0d",
                     write_address, both_edge, read_edge, planned_both, planned_both + read_offset));
      return;
    end
    model_value[write_address] = new_value;
    if (read_address == write_address) expected = (read_offset <= 1) ? old_value : new_value;
    else expected = model_value[read_address];
    if (read_data !== expected)
      fail($sformatf("read of %03h taken %0d AXI cycles after a write to %03h returned %08h, expected %08h",
                     read_address, read_offset, write_address, read_data, expected));
    check_register(write_address);
  endtask

  task automatic expect_events(input logic [2:0] expected, input string what, input logic [2:0] ignored = 3'b000);
    logic [31:0] data;
    read_register(ADDR_EVENTS, data);
    if (data[31:3] != 0 || (data[2:0] & ~ignored) !== (expected & ~ignored))
      fail($sformatf("%s: EVENTS %08h, expected %0h", what, data, expected));
    if (read_irq !== |(data[2:0] & irq_enable[2:0]))
      fail($sformatf("%s: lock_irq %0b with EVENTS %0h and IRQ_ENABLE %0h", what, read_irq, data[2:0], irq_enable));
  endtask

  task automatic set_irq_enable(input int value);
    write_register(ADDR_IRQ_ENABLE, value);
    irq_enable = value;
  endtask

  task automatic set_freq_scale(input int value);
    write_register(ADDR_FREQ_SCALE, value);
    freq_scale_before = freq_scale;
    freq_scale = value;
    freq_scale_edge = edge_count;
  endtask

  task automatic test_axi();
    longint written_edge;
    int checks_before;
    int scales [7] = '{32'h80, 32'h300, 32'h1FF, 32'h201, 32'hFFFF, 32'h1, 32'h100};
    wait_state(LOCK, 16);
    wait_frames(1);
    expect_events(3'b001, "after lock");
    set_irq_enable(2);
    expect_events(3'b001, "LOCKED masked");
    set_irq_enable(7);
    write_register(ADDR_EVENTS, 32'h0000_0006);
    expect_events(3'b001, "clear of bits not pending");
    collision_events();
    expect_events(3'b000, "after clear");

    // frequency scaling
    wait_frames(6);
    foreach (scales[n]) begin
      checks_before = freq_register_checks;
      set_freq_scale(scales[n]);
      wait_frames(4);
      if (freq_register_checks - checks_before < 2)
        fail($sformatf("only %0d FREQ checks at FREQ_SCALE %0h", freq_register_checks - checks_before, scales[n]));
    end

    // restart write with the value unchanged
    written_edge = edge_count;
    write_register(ADDR_PILOT_OFFSET, pilot_offset);
    wait_state(HUNT, 3);
    if (edge_count - written_edge > frame_cycles + 48)
      fail($sformatf("HUNT %0d cycles after a restart write, not at the next frame boundary", edge_count - written_edge));
    expect_events(3'b010, "after restart");
    write_register(ADDR_EVENTS, 32'h0000_0002);
    wait_state(LOCK, 16);
    wait_frames(2);
    expect_events(3'b001, "relock after restart");
    write_register(ADDR_EVENTS, 32'h0000_0001);

    // pilots removed and restored
    for (int i = 0; i < 4; i++) pilot_on[i] = 1'b0;
    written_edge = edge_count;
    wait_state(HUNT, 12);
    if (edge_count - written_edge < 3 * frame_cycles || edge_count - written_edge > 7 * frame_cycles)
      fail($sformatf("lock lost %0d cycles after the pilots stopped, with MISS_FRAMES 4", edge_count - written_edge));
    markers_quiet_from = edge_count + 2 * frame_cycles + 64;
    expect_events(3'b010, "pilots removed");
    wait_frames(4, 1'b0);
    for (int i = 0; i < 4; i++) pilot_on[i] = 1'b1;
    markers_quiet_from = -1;
    wait_state(LOCK, 16);
    wait_frames(2);
    expect_events(3'b011, "relock after pilot loss");
    write_register(ADDR_EVENTS, 32'h0000_0003);

    // enable off and on
    written_edge = edge_count;
    write_register(ADDR_CONTROL, 0);
    markers_quiet_from = edge_count + 2 * frame_cycles + 64;
    wait_state(HUNT, 3);
    if (edge_count - written_edge > frame_cycles + 48)
      fail($sformatf("HUNT %0d cycles after ENABLE was cleared, not at the next frame boundary", edge_count - written_edge));

    // deskews while disabled
    checks_before = hunt_deskew_checks;
    shift_pilot(3, 2, 0);
    wait_frames(8);
    if (hunt_deskew_checks - checks_before < 4)
      fail($sformatf("only %0d deskew checks while disabled", hunt_deskew_checks - checks_before));
    expect_events(3'b010, "disabled");
    markers_quiet_from = -1;
    write_register(ADDR_CONTROL, 1);
    wait_state(LOCK, 16);
    wait_frames(2);
    expect_events(3'b011, "enabled again");
    for (int i = 0; i < 4; i++) expect_slips(i, 0, 0, "carrier offsets");
  endtask

  // The write takes effect, and the read is taken, at the AXI edge of core tick target. Both write channels are
  // presented two AXI edges ahead, so that they are taken at the edge before it.
  task automatic access_at(input longint target, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [11:0] read_address, output logic [31:0] read_data);
    bit aimed;
    read_data = '1;
    while (axi_tick_q < target - 4) @(axi_sample);
    if (axi_tick_q != target - 4) begin
      fail($sformatf("aimed access: AXI edge at tick %0d, target %0d not reachable", axi_tick_q, target));
      return;
    end
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    @(axi_sample);
    aimed = awready_q && wready_q;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_araddr <= read_address;
    s_axi_arvalid <= 1'b1;
    @(axi_sample);
    aimed = aimed && arready_q;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    @(axi_sample);
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    if (!aimed || !bvalid_q || !rvalid_q) begin
      fail($sformatf("aimed access to %03h at tick %0d not taken as planned", address, target));
      return;
    end
    if (bresp_q != 2'b00 || rresp_q != 2'b00) fail($sformatf("aimed access to %03h not OKAY", address));
    read_data = rdata_q;
    if (is_writable(address))
      model_value[address & 12'hFFC] = stored_value(address, model_value[address & 12'hFFC], data, strobe);
  endtask

  // a W1C clear that takes effect at the edge where the read is taken returns the old value
  task automatic collision_events();
    model_value[ADDR_EVENTS] = 32'h1;
    collision_test(ADDR_EVENTS, 32'h0000_0001, 0, 0, ADDR_EVENTS, 1);
    model_value.delete(ADDR_EVENTS);
  endtask

  task automatic test_resets();
    logic [1:0] response;
    logic [31:0] read_data;

    wait_state(LOCK, 16);
    wait_frames(5);
    expect_events(3'b001, "locked");

    // core reset alone in mid-traffic
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(8);
    expect_register(ADDR_STATUS, 0, "STATUS in core reset");
    expect_register(ADDR_FUSED, 0, "FUSED in core reset");
    expect_register(ADDR_MARKER, 0, "MARKER in core reset");
    for (int i = 0; i < 4; i++) begin
      expect_register(peak_address(i), 0, "PEAK in core reset");
      expect_register(delay_address(i), 32'd2048, "DELAY in core reset");
      expect_register(phase_address(i), 0, "PHASE in core reset");
      expect_register(freq_address(i), 0, "FREQ in core reset");
    end
    check_register(ADDR_CONTROL);
    check_register(ADDR_IRQ_ENABLE);
    check_register(ADDR_THRESHOLD);
    expect_events(3'b001, "core reset leaves the events", 3'b010);

    // release at an AXI edge, with a read and a write in the first cycle after it
    @(axi_sample);
    rst_n <= 1'b1;
    s_axi_araddr <= ADDR_STATUS;
    s_axi_arvalid <= 1'b1;
    s_axi_awaddr <= ADDR_IRQ_ENABLE;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0003;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    first_cycle_access(1, read_data, response);
    if (read_data != 0) fail($sformatf("STATUS %08h in the first cycle after the core reset", read_data));
    irq_enable = 3;
    model_value[ADDR_IRQ_ENABLE] = 3;
    check_register(ADDR_IRQ_ENABLE);
    write_register(ADDR_EVENTS, 32'h0000_0007);

    // relock
    wait_state(LOCK, 16);
    wait_frames(5);
    expect_events(3'b001, "relock after core reset");

    // axi reset alone in mid-traffic, with a read response pending and half a write taken
    @(axi_sample);
    s_axi_araddr <= ADDR_ID;
    s_axi_arvalid <= 1'b1;
    s_axi_awaddr <= ADDR_FREQ_SCALE;
    s_axi_awvalid <= 1'b1;
    @(axi_sample);
    s_axi_arvalid <= 1'b0;
    s_axi_awvalid <= 1'b0;
    @(axi_sample);
    #(period_ns * 0.7);
    axi_rst_n = 1'b0;
    markers_quiet_from = edge_count + frame_cycles + 80;

    // QUANT returns to its default with the register file
    quant_shift_next = 4;
    metric_shift_next = 8;
    quant_old_slot = abs_slot - 1;
    quant_new_slot = abs_slot + 16;
    wait_cycles(2 * frame_cycles);
    if (state_now != HUNT) fail("lock state not back in HUNT a frame after the AXI reset");
    for (int i = 0; i < 4; i++) if (!cr_valid[i]) fail("symbols stopped in the AXI reset");
    model_reset();
    irq_enable = 0;
    freq_scale_before = freq_scale;
    freq_scale = 256;
    freq_scale_edge = edge_count;
    quant_shift = quant_shift_next;
    metric_shift = metric_shift_next;

    @(axi_sample);
    axi_rst_n <= 1'b1;
    s_axi_araddr <= ADDR_CONTROL;
    s_axi_arvalid <= 1'b1;
    s_axi_awaddr <= ADDR_CONTROL;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0001;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    first_cycle_access(4, read_data, response);
    if (read_data != 0) fail($sformatf("CONTROL %08h in the first cycle after the AXI reset", read_data));
    model_value[ADDR_CONTROL] = 1;
    foreach (model_value[address]) check_register(address);
    expect_events(3'b000, "after the AXI reset");
    wait_frames(1, 1'b0);
    markers_quiet_from = -1;
    set_irq_enable(1);
    wait_state(LOCK, 16);
    wait_frames(3);
    expect_events(3'b001, "relock after AXI reset");
    if (confirm_to_hunt != 0) fail("CONFIRM fell back to HUNT");
  endtask

  task automatic first_cycle_access(input int expected_edge, output logic [31:0] read_data,
                                    output logic [1:0] write_response);
    int edge_number;
    bit read_done;
    bit write_done;
    int accepted;
    edge_number = 0;
    read_done = 1'b0;
    write_done = 1'b0;
    accepted = -1;
    read_data = '1;
    write_response = 2'b11;
    while (!(read_done && write_done) && edge_number < 16) begin
      @(axi_sample);
      edge_number++;
      if (s_axi_arvalid && arready_q) begin
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b1;
        accepted = edge_number;
      end
      if (s_axi_awvalid && awready_q) s_axi_awvalid <= 1'b0;
      if (s_axi_wvalid && wready_q) s_axi_wvalid <= 1'b0;
      if (rvalid_q && s_axi_rready) begin
        read_data = rdata_q;
        read_done = 1'b1;
        s_axi_rready <= 1'b0;
      end
      if (bvalid_q && s_axi_bready) begin
        write_response = bresp_q;
        write_done = 1'b1;
        s_axi_bready <= 1'b0;
      end
    end
    if (!(read_done && write_done)) fail("access in the first cycle after a reset release did not complete");
    if (accepted != expected_edge)
      fail($sformatf("access started with a reset release taken at AXI edge %0d after it, expected %0d", accepted,
                     expected_edge));
    if (write_response != 2'b00) fail("write in the first cycle after a reset release not OKAY");
    $display("%t: first-cycle read taken %0d AXI edges after the release", $realtime, accepted);
  endtask

  // run setup

  task automatic configure();
    int frame;
    frame = 128;
    loop_setting = 32'h00030E03;
    for (int i = 0; i < 4; i++) begin
      pilot_x[i] = DEFAULT_PILOT_X[i];
      pilot_y[i] = DEFAULT_PILOT_Y[i];
      rotation[i] = 0;
      pilot_on[i] = 1'b1;
      shift_from[i].delete();
      shift_amount[i].delete();
      tolerance_low[i] = 0;
      tolerance_high[i] = -1;
      tolerance_span[i] = minimum_span;
      judge_from[i] = -1;
      exact_from[i] = -1;
      markers_exact[i] = 0;
      markers_early[i] = 0;
      markers_late[i] = 0;
      lost_slots[i].delete();
      lost_pending[i] = 1'b0;
      lost_words[i] = 0;
      occurrence_count[i] = 0;
      slips_early[i] = 0;
      slips_late[i] = 0;
      loads[i] = 0;
      lock_load_due[i] = 1'b0;
      load_seen[i] = 1'b0;
      loop_on[i] = 1'b0;
      loop_frames[i] = 0;
      loop_slip_checks[i] = 0;
      marker_count[i] = 0;
      last_marker_slot[i] = -1;
      last_marker_epoch[i] = -1;
      tolerated_markers[i] = 0;
      freq_change_edge[i] = 0;
      freq_sampled[i] = 0;
      freq_before[i] = 0;
      freq_checks[i] = 0;
      freq_settled_checks[i] = 0;
      freq_worst[i] = 0;
      freq_previous_valid[i] = 1'b0;
      delay_now[i] = 2048;
      previous_delay[i] = 2048;
      delay_open[i] = 1'b0;
      delay_tentative[i] = 1'b0;
      last_word[i] = '0;
      for (int n = 0; n < RING_SYMBOLS; n++) ring_stamp[i][n] = -1;
    end
    quant_shift = 4;
    metric_shift = full_scale_metric_shift();
    pilot_offset = 0;
    for (int i = 0; i < 4; i++) begin
      bump_position[i] = 0;
      bump_metric[i] = 0;
      bump_phase[i] = 0;
    end
    for (int n = 0; n < LATENCIES; n++) latency_alive[n] = 1'b1;

    case (test_name)
      "workload": begin
        symbol_mode = SYMBOLS_ROTATED;
        start_position = '{900, 897, 831, 694};
        for (int i = 0; i < 4; i++) rotation[i] = 16;
        metric_shift = rotated_metric_shift();
        loop_setting = 32'h00010E03;
        expect_zero_freq = 1'b0;
      end
      "virus": begin
        frame = 512;
        symbol_mode = SYMBOLS_TOGGLE;
        start_position = '{3000, 2995, 2900, 2700};
      end
      "resets": begin
        frame = 256;
        start_position = '{1500, 1499, 1483, 1370};
      end
      "axi": begin
        symbol_mode = SYMBOLS_ROTATED;
        start_position = '{300, 290, 205, 100};
        rotation = '{-16, -16, -5, -3};
        metric_shift = rotated_metric_shift();
        loop_setting = 32'h00010E03;
        expect_zero_freq = 1'b0;
      end
      "deskew": begin
        start_position = '{196, 700, 692, 444};
        pilot_offset = 32 - CORR_LENGTH;
        pilot_x[3] = DEFAULT_PILOT_Y[3];
        pilot_y[3] = DEFAULT_PILOT_X[3];
      end
      "drift": begin
        frame = 160;
        start_position = '{600, 590, 555, 300};
        fused_threshold = three_subcarrier_threshold();
      end
      "invalid": begin
        inject_reserved = 1'b1;
        start_position = '{400, 392, 350, 260};
      end
      "frame_edge": begin
        frame = 200;
        start_position = '{1599, 1597, 1594, 1589};
      end
      "ramp": begin
        start_position = '{410, 402, 333, 250};
        loop_setting = 32'h00030C02;
      end
      "guard": begin
        start_position = '{100, 611, 400, 250};
        loop_setting = 32'h00030901;
        fused_threshold = three_subcarrier_threshold();
        minimum_span = 4;
        watchdog_cycles = 220000;
      end
      "load_window": begin
        frame = 256;
        start_position = '{661, 656, 615, 505};
        loop_setting = 32'h00030E01;
      end
      "aimed": begin
        start_position = '{400, 408, 333, 250};
        positive_byte = 8'h3C;
        negative_byte = 8'hC4;
      end
      "lock_rules": begin
        start_position = '{546, 546, 546, 646};
        positive_byte = 8'h60;
        negative_byte = 8'hA0;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    frame_cycles = frame;
    frame_symbols = 8 * frame;
    kf_shift = int'(loop_setting[19:16]);
    model_reset();
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (longint'(seed) * 64'h100000001B3);
    foreach (test_name[n]) random_state = random_state * 64'd1099511628211 + longint'(test_name[n]);
    if (random_state == 0) random_state = 1;
    $display("bench: test %s, CORR_LENGTH %0d, clk period %.3f ns", test_name, CORR_LENGTH, period_ns);
    configure();
    fork
      run_clocks();
      run_watchdog();
      run_test();
    join_none
  end

  // axi_clk rises on every second rising edge of clk
  task automatic run_clocks();
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_watchdog();
    #(period_ns * real'(watchdog_cycles));
    fail($sformatf("watchdog: run did not finish in %0d cycles", watchdog_cycles));
    finish_run();
  endtask

  task automatic run_test();
    wait_cycles(16);
    release_axi_reset();
    if (test_name == "axi") register_tests();
    if (frame_cycles != 256 || metric_shift != 8 || pilot_offset != 0 || loop_setting != 32'h00030E03 ||
        test_name == "deskew")
      program_settings(frame_cycles, quant_shift, metric_shift, pilot_offset, loop_setting);
    if (fused_threshold != 400) begin
      write_register(ADDR_THRESHOLD, {8'h0, 8'(track_threshold), 6'h0, 10'(fused_threshold)});
      check_register(ADDR_THRESHOLD);
    end
    set_irq_enable(7);
    write_register(ADDR_CONTROL, 1);
    check_register(ADDR_CONTROL);
    wait_cycles(8);
    release_core_reset();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "resets": test_resets();
      "axi": test_axi();
      "deskew": test_deskew();
      "drift": test_drift();
      "invalid": test_invalid();
      "frame_edge": test_frame_edge();
      "ramp": test_ramp();
      "aimed": test_aimed();
      "guard": test_guard();
      "load_window": test_load_window();
      "lock_rules": test_lock_rules();
      default: ;
    endcase
    finish_run();
  endtask

endmodule
