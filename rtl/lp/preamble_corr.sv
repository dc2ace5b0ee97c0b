// Preamble correlator for one beam
//
// Each magnitude is rounded to 8 bits and shifted into a 64-entry delay line, entry 63 newest.
// Over the next two cycles registered adder trees form the pulse sum P, the quiet-gap sum N and the
// score S = P - N of the new alignment, and the scores of the last three alignments are kept. In the
// cycle after that we report the middle alignment when its score clears the threshold, is a peak
// (the first of a flat top) and no report was made for the seven magnitudes before.
module preamble_corr
  import msr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mag_valid,
  input  logic [MAG_W-1:0]    mag,
  input  logic [SNAP_W-1:0]   mag_snap,
  input  logic [THRESH_W-1:0] thresh,
  input  logic                det_enable,
  output logic                det_valid,
  output logic [LEVEL_W-1:0]  det_level,
  output logic [SNAP_W-1:0]   det_first
);

  localparam int LINE_LENGTH = 64;
  localparam int SEGMENT_LENGTH = 8;
  localparam int FILL_TARGET = LINE_LENGTH + 2;

  logic [12:0]             rounded;
  logic [7:0]              sample;
  logic [7:0]              line [LINE_LENGTH];
  logic                    shifted;
  logic                    partial_valid;
  logic                    history_valid;
  logic [6:0]              fill_count;
  logic [2:0]              holdoff;
  logic [SNAP_W-1:0]       first_q;
  logic                    fill_clk;
  logic                    first_clk;
  logic                    pulse_clk;
  logic                    gap_clk;
  logic                    history_clk;
  logic [3:0][9:0]         pulse_partial;
  logic [3:0][9:0]         gap_partial;
  logic [11:0]             pulse_total;
  logic [11:0]             gap_total;
  logic signed [12:0]      score;
  logic signed [12:0]      score_now;
  logic signed [12:0]      score_last;
  logic signed [12:0]      score_before;
  logic [11:0]             pulse_now;
  logic [11:0]             pulse_last;
  logic                    aligned;
  logic                    crossing;
  logic                    peak;
  logic                    found;

  // Round to 8 bits, clamped at 255
  assign rounded = {1'b0, mag} + 13'd8;
  assign sample = rounded[11:4] | {8{rounded[12]}};

  // Delay line in eight clock-gated segments
  for (genvar s = 0; s < LINE_LENGTH / SEGMENT_LENGTH; s++) begin : g_segment
    logic       segment_clk;
    logic [7:0] entries_q [SEGMENT_LENGTH];
    logic [7:0] shift_in;

    if (s == LINE_LENGTH / SEGMENT_LENGTH - 1) begin : g_newest
      assign shift_in = sample;
    end else begin : g_older
      assign shift_in = line[SEGMENT_LENGTH * (s + 1)];
    end

    clock_gate u_segment_gate (
      .clk     (clk),
      .enable  (mag_valid),
      .scan_en (scan_en),
      .gclk    (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      for (int i = 0; i < SEGMENT_LENGTH - 1; i++) begin
        entries_q[i] <= entries_q[i + 1];
      end
      entries_q[SEGMENT_LENGTH - 1] <= shift_in;
    end

    for (genvar i = 0; i < SEGMENT_LENGTH; i++) begin : g_entry
      assign line[SEGMENT_LENGTH * s + i] = entries_q[i];
    end
  end

  // Stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
      partial_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      shifted <= mag_valid;
      partial_valid <= shifted;
      history_valid <= partial_valid;
    end
  end

  // Fill count, which stops once the line is full
  clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (mag_valid && fill_count != 7'(FILL_TARGET)),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 7'd0;
    end else if (mag_valid && fill_count != 7'(FILL_TARGET)) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  // Snapshot number of the oldest entry
  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (mag_valid),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (mag_valid) begin
      first_q <= mag_snap - SNAP_W'(LINE_LENGTH);
    end
  end

  // Partial sums of four entries each: the pulses at 0, 8, 28 and 36, the gap from 12 to 27
  clock_gate u_pulse_gate (
    .clk     (clk),
    .enable  (shifted),
    .scan_en (scan_en),
    .gclk    (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    pulse_partial[0] <= 10'(line[0]) + 10'(line[1]) + 10'(line[2]) + 10'(line[3]);
    pulse_partial[1] <= 10'(line[8]) + 10'(line[9]) + 10'(line[10]) + 10'(line[11]);
    pulse_partial[2] <= 10'(line[28]) + 10'(line[29]) + 10'(line[30]) + 10'(line[31]);
    pulse_partial[3] <= 10'(line[36]) + 10'(line[37]) + 10'(line[38]) + 10'(line[39]);
  end

  clock_gate u_gap_gate (
    .clk     (clk),
    .enable  (shifted),
    .scan_en (scan_en),
    .gclk    (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    for (int g = 0; g < 4; g++) begin
      gap_partial[g] <= 10'(line[12 + 4*g]) + 10'(line[13 + 4*g]) + 10'(line[14 + 4*g]) + 10'(line[15 + 4*g]);
    end
  end

  // Totals and score history of the last three alignments
  assign pulse_total = 12'(pulse_partial[0]) + 12'(pulse_partial[1]) + 12'(pulse_partial[2]) + 12'(pulse_partial[3]);
  assign gap_total = 12'(gap_partial[0]) + 12'(gap_partial[1]) + 12'(gap_partial[2]) + 12'(gap_partial[3]);
  assign score = $signed({1'b0, pulse_total}) - $signed({1'b0, gap_total});

  clock_gate u_history_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    score_now <= score;
    score_last <= score_now;
    score_before <= score_last;
    pulse_now <= pulse_total;
    pulse_last <= pulse_now;
  end

  // Decision on the middle alignment
  assign aligned = fill_count == 7'(FILL_TARGET);
  assign crossing = score_last >= $signed({1'b0, thresh});
  assign peak = score_last > score_before && score_last >= score_now;
  assign found = history_valid && aligned && crossing && peak && holdoff == 3'd0 && det_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      holdoff <= 3'd0;
    end else begin
      det_valid <= found;
      if (found) begin
        holdoff <= 3'd7;
      end else if (history_valid && holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // Held until the next magnitude reaches the score history, well after det_valid
  assign det_level = pulse_last[11:4];
  assign det_first = first_q;

endmodule
