module fsync_acquisition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] word,
  input  logic         word_valid,
  input  logic         frame_start,
  input  logic [9:0]   frame_cycles,
  input  logic [2:0]   quant_shift,
  input  logic [3:0]   metric_shift,
  input  logic [4:0]   pilot_offset,
  input  logic [63:0]  pilot_x,
  input  logic [63:0]  pilot_y,
  output logic [63:0]  metric_data,
  output logic         peak_valid,
  output logic [11:0]  peak_position,
  output logic [7:0]   peak_metric,
  output logic [9:0]   peak_phase_x,
  output logic [9:0]   peak_phase_y
);

  // quantizer, cycle 1
  logic [127:0] levels;

  fsync_quantizer u_quantizer (
    .clk        (clk),
    .word       (word),
    .word_valid (word_valid),
    .quant_shift(quant_shift),
    .levels     (levels)
  );

  // pilot correlator, cycles 2 to 4
  logic [319:0] correlation;
  logic [4:0]   correlation_offset;

  fsync_correlator u_correlator (
    .clk               (clk),
    .levels            (levels),
    .pilot_x           (pilot_x),
    .pilot_y           (pilot_y),
    .pilot_offset      (pilot_offset),
    .correlation       (correlation),
    .correlation_offset(correlation_offset)
  );

  // metric, cycles 5 and 6
  logic [63:0] metric;

  fsync_metric u_metric (
    .clk         (clk),
    .correlation (correlation),
    .metric_shift(metric_shift),
    .metric      (metric)
  );

  // metric stream delay and output register, cycles 7 and 8
  logic [63:0] metric_delay;

  always_ff @(posedge clk) begin
    metric_delay <= metric;
    metric_data <= metric_delay;
  end

  // peak detector and pilot phase
  fsync_peak_detector u_peak_detector (
    .clk               (clk),
    .rst_n             (rst_n),
    .metric            (metric),
    .correlation       (correlation),
    .correlation_offset(correlation_offset),
    .frame_start       (frame_start),
    .frame_cycles      (frame_cycles),
    .peak_valid        (peak_valid),
    .peak_position     (peak_position),
    .peak_metric       (peak_metric),
    .peak_phase_x      (peak_phase_x),
    .peak_phase_y      (peak_phase_y)
  );

endmodule
