// Double-buffered beam weights
//
// Each lane has two tables of eight complex weights. Writes and reads from the register interface
// go to the inactive table while the lanes read the active one. A commit flips the active table in
// the first cycle with no broadcast in progress, so a snapshot always sees one table, and
// commit_done then tells the register block that the flip has happened.
module weight_bank
  import msr_pkg::*;
#(
  parameter int NUM_BEAMS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        wr_en,
  input  logic [2:0]                  wr_lane,
  input  logic [2:0]                  wr_elem,
  input  logic [15:0]                 wr_data,
  input  logic [2:0]                  rd_lane,
  input  logic [2:0]                  rd_elem,
  output logic [15:0]                 rd_data,
  input  logic                        commit_req,
  output logic                        commit_done,
  input  logic                        bcast_busy,
  output logic                        active_bank,
  output logic [NUM_BEAMS-1:0][127:0] weights
);

  logic                                  flip;
  logic                                  commit_held;
  logic [1:0][NUM_BEAMS-1:0][127:0]      tables;

  // One copy of the bank select per lane, placed at the lane, to split the fanout of 128 loads each
  (* keep *) logic [NUM_BEAMS-1:0] bank_select_q;

  // Commit handshake
  assign flip = commit_req && !bcast_busy && !commit_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      bank_select_q <= '0;
      commit_done <= 1'b0;
      commit_held <= 1'b0;
    end else begin
      if (flip) begin
        active_bank <= !active_bank;
        bank_select_q <= {NUM_BEAMS{!active_bank}};
      end
      commit_done <= flip;
      commit_held <= commit_req && (commit_held || flip);
    end
  end

  // Tables, one clock gate per word so that a write needs no load multiplexer
  for (genvar k = 0; k < 2; k++) begin : g_bank
    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_lane
      for (genvar e = 0; e < NUM_ELEMENTS; e++) begin : g_word
        logic        word_write;
        logic        word_clk;
        logic [15:0] word_q;

        // The gate also opens in reset, so the word clears from any power-up state of its latch
        assign word_write = !rst_n || (wr_en && active_bank != 1'(k) && wr_lane == 3'(b) && wr_elem == 3'(e));

        clock_gate u_word_gate (
          .clk     (clk),
          .enable  (word_write),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
          if (!rst_n) begin
            word_q <= '0;
          end else begin
            word_q <= wr_data;
          end
        end

        assign tables[k][b][16*e +: 16] = word_q;
      end
    end
  end

  // Lane outputs
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_out
    assign weights[b] = bank_select_q[b] ? tables[1][b] : tables[0][b];
  end

  // Read back from the inactive table
  always_comb begin
    rd_data = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      if (rd_lane == 3'(b)) begin
        rd_data = tables[!active_bank][b][16*rd_elem +: 16];
      end
    end
  end

endmodule
