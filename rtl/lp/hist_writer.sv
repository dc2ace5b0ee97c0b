// History writer: one write per snapshot to each history macro
//
// The magnitudes of a snapshot are latched at mag_valid and written to all three macros in the
// next cycle, beams 2m and 2m + 1 into macro m at the snapshot number modulo 1024. written_snap
// moves on in the cycle after the wrapper has passed the write to its macro.
module hist_writer
  import msr_pkg::*;
#(
  parameter int NUM_BEAMS = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                mag_valid,
  input  logic [NUM_BEAMS-1:0][MAG_W-1:0]     mag,
  input  logic [SNAP_W-1:0]                   mag_snap,
  output logic [NUM_SLICERS-1:0]              wr_en,
  output logic [HIST_AW-1:0]                  wr_addr,
  output logic [NUM_SLICERS-1:0][31:0]        wr_data,
  output logic [SNAP_W-1:0]                   written_snap,
  output logic                                written_valid
);

  localparam int PADDED_BEAMS = 2 * NUM_SLICERS;

  logic                                write_pending;
  logic                                write_landing;
  logic                                low_clk;
  logic                                high_clk;
  logic                                written_clk;
  logic [PADDED_BEAMS-1:0][MAG_W-1:0]  padded;
  logic [PADDED_BEAMS-1:0][MAG_W-1:0]  latched;
  logic [3:0][MAG_W-1:0]               latched_low_q;
  logic [PADDED_BEAMS-5:0][MAG_W-1:0]  latched_high_q;
  logic [SNAP_W-1:0]                   snap_q;

  // A missing beam reads zero
  always_comb begin
    padded = '0;
    padded[NUM_BEAMS-1:0] = mag;
  end

  // Latch the snapshot
  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (mag_valid),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    latched_low_q <= padded[3:0];
  end

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (mag_valid),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    latched_high_q <= padded[PADDED_BEAMS-1:4];
    snap_q <= mag_snap;
  end

  // Write, then publish once the wrapper's input register has handed it to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_landing <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_pending <= mag_valid;
      write_landing <= write_pending;
      if (write_landing) begin
        written_valid <= 1'b1;
      end
    end
  end

  clock_gate u_written_gate (
    .clk     (clk),
    .enable  (write_landing),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_snap <= '0;
    end else if (write_landing) begin
      written_snap <= snap_q;
    end
  end

  assign wr_en = {NUM_SLICERS{write_pending}};
  assign wr_addr = snap_q[HIST_AW-1:0];

  assign latched = {latched_high_q, latched_low_q};

  for (genvar m = 0; m < NUM_SLICERS; m++) begin : g_word
    assign wr_data[m] = {4'd0, latched[2*m+1], 4'd0, latched[2*m]};
  end

endmodule
