`timescale 1ns / 1ps

module peak_tb;
  import fsync_pkg::*;

  localparam int Frame = 128;
  localparam int Frames = 16;
  localparam int Slots = Frame * Frames;
  localparam int OffsetLead = 12;

  logic                                          clk = 1'b0;
  logic                                          rst_n = 1'b0;
  logic [SUBCARRIERS-1:0][LANES*METRIC_BITS-1:0] metrics = '0;
  logic [LANES-1:0][FUSED_BITS-1:0]              fused;
  logic                                          search_start = 1'b0;
  logic [FRAME_BITS-1:0]                         frame_cycles = FRAME_BITS'(Frame);
  logic [4:0]                                    pilot_offset = '0;
  logic                                          done;
  logic [POSITION_BITS-1:0]                      position;
  logic [FUSED_BITS-1:0]                         metric;

  logic [7:0] stream [Slots][SUBCARRIERS][LANES];
  int         offsets [Frames];
  int         errors = 0;
  int         results = 0;
  int         slot = -10;

  always #0.5 clk = !clk;

  fsync_fusion u_fusion (
    .clk     (clk),
    .metrics (metrics),
    .fused   (fused)
  );

  fsync_peak_search u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .fused        (fused),
    .search_start (search_start),
    .frame_cycles (frame_cycles),
    .pilot_offset (pilot_offset),
    .done         (done),
    .position     (position),
    .metric       (metric)
  );

  function automatic int fused_sum(input int at_slot, input int lag);
    int sum = 0;
    for (int index = 0; index < SUBCARRIERS; index++) begin
      sum += int'(stream[at_slot][index][lag]);
    end
    return sum;
  endfunction

  // plants the same value in every subcarrier at one slot and lag of a frame
  task automatic plant(input int frame_index, input int frame_slot, input int lag, input int value);
    for (int index = 0; index < SUBCARRIERS; index++) begin
      stream[frame_index * Frame + frame_slot][index][lag] = 8'(value);
    end
  endtask

  // the largest sum of a frame, earlier slot and then lower lag winning ties
  task automatic expected_peak(input int frame_index, output int value, output int place);
    value = -1;
    place = 0;
    for (int frame_slot = 0; frame_slot < Frame; frame_slot++) begin
      for (int lag = 0; lag < LANES; lag++) begin
        int sum = fused_sum(frame_index * Frame + frame_slot, lag);
        if (sum > value) begin
          value = sum;
          place = ((8 * frame_slot + lag - (CORR_LENGTH - 1) - offsets[frame_index]) % (8 * Frame) + 8 * Frame) % (8 * Frame);
        end
      end
    end
  endtask

  // fused sums reach the peak search register two edges after the partition word is sampled
  always @(posedge clk) begin
    #0.1;
    if (slot >= 2 && slot < Slots + 2) begin
      for (int lag = 0; lag < LANES; lag++) begin
        if (int'(fused[lag]) != fused_sum(slot - 2, lag)) begin
          errors++;
          $display("BENCH FAIL slot %0d lag %0d fused %0d, expected %0d", slot - 2, lag, fused[lag], fused_sum(slot - 2, lag));
        end
      end
    end
    if (done) begin
      int value;
      int place;
      expected_peak(results, value, place);
      if (int'(metric) != value || int'(position) != place) begin
        errors++;
        $display("BENCH FAIL frame %0d peak %0d at %0d, expected %0d at %0d", results, metric, position, value, place);
      end
      results++;
    end
  end

  initial begin
    for (int at_slot = 0; at_slot < Slots; at_slot++) begin
      for (int index = 0; index < SUBCARRIERS; index++) begin
        for (int lag = 0; lag < LANES; lag++) begin
          stream[at_slot][index][lag] = 8'(((at_slot * 7 + index * 13 + lag * 5) ^ (at_slot >> 3)) & 8'h3F);
        end
      end
    end
    for (int frame_index = 0; frame_index < Frames; frame_index++) begin
      offsets[frame_index] = (frame_index < 9 || frame_index == 14) ? 0 : 32 - CORR_LENGTH;
    end

    // ordinary peak, peak whose position wraps below zero, the last and first symbols of a frame
    plant(1, 100, 3, 250);
    plant(2, 0, 3, 250);
    plant(3, 1, 6, 255);
    plant(4, 1, 7, 255);
    plant(5, Frame - 1, 7, 255);

    // ties: two lags of one slot, two slots, lags in different halves
    plant(6, 40, 2, 200);
    plant(6, 40, 5, 200);
    plant(7, 41, 2, 200);
    plant(7, 46, 2, 200);
    plant(8, 40, 1, 200);
    plant(8, 40, 7, 200);

    // pilot offset, saturated metrics in every subcarrier
    plant(9, 2, 0, 180);
    plant(10, 3, 7, 180);
    plant(11, 0, 0, 255);
    plant(11, 0, 1, 255);
    plant(12, Frame - 2, 4, 255);
    plant(12, Frame - 1, 4, 255);
    plant(13, 60, 0, 90);

    // the offset changes at the frame boundary, between peaks on the last and the first slot
    plant(14, Frame - 1, 7, 255);
    plant(15, 0, 0, 255);

    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    for (slot = 0; slot < Slots + 40; slot++) begin
      @(posedge clk);
      #0.2;
      if (slot < Slots) begin
        for (int index = 0; index < SUBCARRIERS; index++) begin
          for (int lag = 0; lag < LANES; lag++) begin
            metrics[index][8*lag+:8] = stream[slot][index][lag];
          end
        end
      end
      search_start = slot >= 2 && (slot - 2) % Frame == 0;
      // the offset with which the partitions correlated a slot reaches the
      // peak search 12 cycles before the slot's metrics reach the fusion
      if ((slot + OffsetLead) % Frame == 0 && (slot + OffsetLead) / Frame < Frames) begin
        pilot_offset = 5'(offsets[(slot + OffsetLead) / Frame]);
      end
    end
    wait (case_finished);
    repeat (8) @(posedge clk);
    if (case_results != case_frames || case_frames == 0) begin
      errors++;
      $display("BENCH FAIL case: %0d peaks of %0d frames", case_results, case_frames);
    end
    if (errors == 0 && results == Frames) begin
      $display("frames %0d, model case frames %0d", results, case_results);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d of %0d frames", errors, results, Frames);
    end
    $finish;
  end

  // reference model case: one metric stream straight into a second search, whose frame ends at the next start
  localparam int CaseSlotsMax = 2048;
  localparam int CaseFramesMax = 16;

  logic [LANES-1:0][FUSED_BITS-1:0] case_fused = '0;
  logic                             case_start = 1'b0;
  logic                             case_done;
  logic [POSITION_BITS-1:0]         case_position;
  logic [FUSED_BITS-1:0]            case_metric;
  logic [63:0]                      case_stream [CaseSlotsMax];
  bit                               case_frame_start [CaseSlotsMax];
  int                               case_expected [CaseFramesMax][3];
  int                               case_slots = 0;
  int                               case_frames = 0;
  int                               case_results = 0;
  int                               case_length = 0;
  bit                               case_finished = 1'b0;

  fsync_peak_search u_case_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .fused        (case_fused),
    .search_start (case_start),
    .frame_cycles (FRAME_BITS'(case_length)),
    .pilot_offset (5'd0),
    .done         (case_done),
    .position     (case_position),
    .metric       (case_metric)
  );

  task automatic read_case();
    int file;
    int count;
    string line;
    int start;
    logic [63:0] word;
    int frame;
    int frame_slot;
    int lag;
    int value;
    int place;
    file = $fopen("tests/cases/peak_search_in.txt", "r");
    if (file == 0) begin
      errors++;
      $display("BENCH FAIL cannot open tests/cases/peak_search_in.txt");
      return;
    end
    while ($fgets(line, file) > 0 && case_slots < CaseSlotsMax) begin
      if (line[0] == "#") continue;
      count = $sscanf(line, "%h %h", start, word);
      case_frame_start[case_slots] = start != 0;
      case_stream[case_slots] = word;
      if (start != 0 && case_slots > 0 && case_length == 0) case_length = case_slots;
      case_slots++;
    end
    $fclose(file);
    file = $fopen("tests/cases/peak_search_out.txt", "r");
    if (file == 0) begin
      errors++;
      $display("BENCH FAIL cannot open tests/cases/peak_search_out.txt");
      return;
    end
    while ($fgets(line, file) > 0 && case_frames < CaseFramesMax) begin
      if (line[0] == "#") continue;
      count = $sscanf(line, "%h %h %h %h %h", frame, frame_slot, lag, value, place);
      case_expected[case_frames][0] = value;
      case_expected[case_frames][1] = frame_slot;
      case_expected[case_frames][2] = lag;
      case_frames++;
    end
    $fclose(file);
  endtask

  // the case gives the slot and lag of each peak, and the position follows from this package's CORR_LENGTH
  always @(posedge clk) begin
    #0.1;
    if (case_done) begin
      if (case_results >= case_frames) begin
        errors++;
        $display("BENCH FAIL case: more peaks than frames");
      end else begin
        int place;
        place = ((8 * case_expected[case_results][1] + case_expected[case_results][2] - (CORR_LENGTH - 1)) % (8 * case_length)
                 + 8 * case_length) % (8 * case_length);
        if (int'(case_metric) != case_expected[case_results][0] || int'(case_position) != place) begin
          errors++;
          $display("BENCH FAIL case frame %0d peak %0d at %0d, model %0d at %0d", case_results, case_metric, case_position,
                   case_expected[case_results][0], place);
        end
      end
      case_results++;
    end
  end

  initial begin
    read_case();
    @(posedge rst_n);
    for (int index = 0; index < case_slots + 8; index++) begin
      @(posedge clk);
      #0.2;
      case_start = index == case_slots ? 1'b1 : index < case_slots && case_frame_start[index];
      for (int lag = 0; lag < LANES; lag++) begin
        case_fused[lag] = index < case_slots ? FUSED_BITS'(case_stream[index][8*lag+:8]) : '0;
      end
    end
    case_finished = 1'b1;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
