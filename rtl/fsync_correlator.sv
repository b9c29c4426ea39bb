module fsync_correlator (
  input  logic         clk,
  input  logic [127:0] levels,
  input  logic [63:0]  pilot_x,
  input  logic [63:0]  pilot_y,
  input  logic [4:0]   pilot_offset,
  output logic [319:0] correlation,
  output logic [4:0]   correlation_offset
);

  localparam int LENGTH = fsync_pkg::CORR_LENGTH;
  localparam int SPAN = LENGTH + 7;

  // sum and difference of each received symbol
  // A symbol keeps I+Q and the upper four bits of I-Q for each polarization
  // (X in bits 8:0, Y in bits 17:9), because both have the same lowest bit.
  logic [17:0] fresh [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      logic signed [4:0] in_phase;
      logic signed [4:0] quadrature;
      logic [4:0] plus;
      logic [4:0] minus;

      assign in_phase = 5'(signed'(levels[16*lane+8*pol+:4]));
      assign quadrature = 5'(signed'(levels[16*lane+8*pol+4+:4]));
      assign plus = in_phase + quadrature;
      assign minus = in_phase - quadrature;
      assign fresh[lane][9*pol+:9] = {minus[4:1], plus};
    end
  end

  // symbol window, index w is stream index 8s + w - LENGTH + 1
  logic [17:0] window [SPAN];

  always_ff @(posedge clk) begin
    for (int w = 0; w < LENGTH - 1; w++) begin
      window[w] <= window[w+8];
    end
    for (int lane = 0; lane < 8; lane++) begin
      window[LENGTH-1+lane] <= fresh[lane];
    end
  end

  // pilot symbols PILOT_OFFSET to PILOT_OFFSET + LENGTH - 1
  logic [2*LENGTH-1:0] pilot_bits [2];

  always_ff @(posedge clk) begin
    pilot_bits[0] <= (2*LENGTH)'(pilot_x >> {pilot_offset, 1'b0});
    pilot_bits[1] <= (2*LENGTH)'(pilot_y >> {pilot_offset, 1'b0});
  end

  // the offset of the pilot symbols that meet the window, taken with them and
  // carried through the tree's two registers beside the correlation
  logic [4:0] offset_delay [3];

  always_ff @(posedge clk) begin
    offset_delay[0] <= pilot_offset;
    offset_delay[1] <= offset_delay[0];
    offset_delay[2] <= offset_delay[1];
  end

  assign correlation_offset = offset_delay[2];

  logic [LENGTH-1:0] sign_i [2];
  logic [LENGTH-1:0] sign_q [2];
  logic [LENGTH-1:0] equal [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_pilot
    for (genvar m = 0; m < LENGTH; m++) begin : g_symbol
      assign sign_i[pol][m] = pilot_bits[pol][2*m];
      assign sign_q[pol][m] = pilot_bits[pol][2*m+1];
    end

    assign equal[pol] = ~(sign_i[pol] ^ sign_q[pol]);
  end

  // corrections: negations less 16 per term
  localparam logic [9:0] OFFSET = 10'(-16 * LENGTH);

  function automatic logic [(LENGTH+1)*10-1:0] count_mask();
    logic [(LENGTH+1)*10-1:0] mask;
    mask = '0;
    for (int m = 0; m < LENGTH; m++) mask[10*m] = 1'b1;
    mask[10*LENGTH+:10] = OFFSET;
    return mask;
  endfunction

  logic [9:0] correction [2][2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_correction
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [LENGTH-1:0] negations;
      logic [(LENGTH+1)*10-1:0] rows;
      logic [9:0] count;

      assign negations = part == 0 ? sign_i[pol] : ~sign_q[pol];

      for (genvar m = 0; m < LENGTH; m++) begin : g_row
        assign rows[10*m+:10] = {9'd0, negations[m]};
      end

      assign rows[10*LENGTH+:10] = OFFSET;

      fsync_adder_tree #(
        .ROWS (LENGTH + 1),
        .WIDTH(10),
        .MASK (count_mask()),
        .CUT  (3)
      ) u_count (
        .clk (clk),
        .rows(rows),
        .sum (count)
      );

      always_ff @(posedge clk) begin
        correction[pol][part] <= count;
      end
    end
  end

  // 32 sums: lag j, polarization, real and imaginary part
  for (genvar lag = 0; lag < 8; lag++) begin : g_lag
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      logic [5*LENGTH-1:0] plus;
      logic [5*LENGTH-1:0] minus;

      for (genvar m = 0; m < LENGTH; m++) begin : g_term
        assign plus[5*m+:5] = window[lag+m][9*pol+:5];
        assign minus[5*m+:5] = {window[lag+m][9*pol+5+:4], window[lag+m][9*pol]};
      end

      // real part: a (I+Q) or a (I-Q)
      fsync_correlator_tree u_real (
        .clk        (clk),
        .first      (plus),
        .second     (minus),
        .select     (equal[pol]),
        .negate     (sign_i[pol]),
        .correction (correction[pol][0]),
        .correlation(correlation[40*lag+20*pol+:10])
      );

      // imaginary part: -a (I-Q) or a (I+Q)
      fsync_correlator_tree u_imaginary (
        .clk        (clk),
        .first      (minus),
        .second     (plus),
        .select     (equal[pol]),
        .negate     (~sign_q[pol]),
        .correction (correction[pol][1]),
        .correlation(correlation[40*lag+20*pol+10+:10])
      );
    end
  end

endmodule
