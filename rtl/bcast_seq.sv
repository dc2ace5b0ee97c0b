// Element broadcast to the beam lanes
//
// From cap_valid (cycle 0) a central 8:1 multiplexer walks through the eight elements of the
// captured snapshot, and each lane's own copy of the operand registers holds element e in cycle
// e + 1. The copies are kept apart in synthesis so that each can be placed at its lane, which
// keeps the enable and operand fanout local. The snapshot number and time base are held from the
// start of one broadcast to the start of the next, beyond the magnitudes that they tag.
module bcast_seq
  import msr_pkg::*;
#(
  parameter int NUM_BEAMS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cap_valid,
  input  logic [127:0]               cap_data,
  input  logic [SNAP_W-1:0]          cap_snap,
  input  logic [31:0]                cap_tb,
  output logic [NUM_BEAMS-1:0]       op_valid,
  output logic [NUM_BEAMS-1:0][2:0]  op_elem,
  output logic [NUM_BEAMS-1:0][15:0] op_data,
  output logic [SNAP_W-1:0]          bc_snap,
  output logic [31:0]                bc_tb,
  output logic                       bcast_busy
);

  logic        issue;
  logic        running;
  logic        lanes_reading;
  logic [2:0]  next_elem;
  logic [15:0] element;
  logic        tag_clk;

  // Element sequencer, idle at element 0
  assign issue = cap_valid || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      next_elem <= 3'd0;
      lanes_reading <= 1'b0;
    end else begin
      running <= issue && next_elem != 3'd7;
      if (issue) begin
        next_elem <= next_elem + 3'd1;
      end
      lanes_reading <= issue;
    end
  end

  // The lanes read the weight table in the cycle after each issue
  assign bcast_busy = issue || lanes_reading;

  // Central element multiplexer
  assign element = cap_data[16*next_elem +: 16];

  // Per-lane operand copies
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_lane
    (* keep *) logic        op_valid_q;
    (* keep *) logic [2:0]  op_elem_q;
    (* keep *) logic [15:0] op_data_q;
    logic                   operand_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_valid_q <= 1'b0;
      end else begin
        op_valid_q <= issue;
      end
    end

    clock_gate u_operand_gate (
      .clk     (clk),
      .enable  (issue),
      .scan_en (scan_en),
      .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      op_elem_q <= next_elem;
      op_data_q <= element;
    end

    assign op_valid[b] = op_valid_q;
    assign op_elem[b] = op_elem_q;
    assign op_data[b] = op_data_q;
  end

  // Snapshot tags
  clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (cap_valid),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    bc_snap <= cap_snap;
    bc_tb <= cap_tb;
  end

endmodule
