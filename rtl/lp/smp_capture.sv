// Sample port capture, snapshot numbering and time base
//
// A snapshot is accepted when smp_valid comes at least 12 cycles after the last accepted one, and
// the capture register then holds it from the next cycle, flagged by cap_valid for that one cycle.
// Every accepted snapshot takes the next snapshot number and the current time base, which counts
// accepted snapshots and is cleared by smp_tsync. A snapshot that breaks the spacing is dropped and
// counted as lost. The epoch counts the wraps of the snapshot number since the core reset, so that
// {cap_epoch, cap_snap} is the 29-bit snapshot number that the merge compares last chips in.
module smp_capture
  import msr_pkg::*;
  import msr_lp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              smp_valid,
  input  logic [127:0]      smp_data,
  input  logic              smp_tsync,
  output logic              cap_valid,
  output logic [127:0]      cap_data,
  output logic [SNAP_W-1:0] cap_snap,
  output logic [EPOCH_W-1:0] cap_epoch,
  output logic [31:0]       cap_tb,
  output logic              ev_snapshot,
  output logic              ev_lost_snapshot
);

  logic        accept;
  logic        spacing_met;
  logic [3:0]  spacing_count;
  logic [31:0] time_base;
  logic [31:0] stamp;
  logic        capture_clk;
  logic        count_clk;
  logic        epoch_clk;

  // Spacing rule
  assign spacing_met = spacing_count == 4'd0;
  assign accept = smp_valid && spacing_met;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= 4'd0;
    end else if (accept) begin
      spacing_count <= 4'(MIN_SPACING - 1);
    end else if (!spacing_met) begin
      spacing_count <= spacing_count - 4'd1;
    end
  end

  // Capture register
  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (accept) begin
      cap_data <= smp_data;
    end
  end

  // Snapshot number and time base, which change only on an accepted snapshot or a time-sync pulse
  assign stamp = smp_tsync ? 32'd0 : time_base;

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (accept || smp_tsync),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_snap <= '1;
      cap_tb <= 32'd0;
      time_base <= 32'd0;
    end else begin
      if (accept) begin
        cap_snap <= cap_snap + 1'b1;
        cap_tb <= stamp;
        time_base <= stamp + 32'd1;
      end else if (smp_tsync) begin
        time_base <= 32'd0;
      end
    end
  end

  // Epoch, which steps as the snapshot number wraps to 0, and so reads 0 from the first snapshot on
  clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (accept && cap_snap == '1),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_epoch <= '1;
    end else if (accept && cap_snap == '1) begin
      cap_epoch <= cap_epoch + 1'b1;
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      ev_lost_snapshot <= 1'b0;
    end else begin
      cap_valid <= accept;
      ev_lost_snapshot <= smp_valid && !spacing_met;
    end
  end

  assign ev_snapshot = cap_valid;

endmodule
