// History memory wrapper, one 1024x32 macro shared by a write port and a read port
//
// A write wins the macro, so rd_ready is low in a cycle with wr_en. A read accepted in cycle t
// returns rd_valid and rd_data in cycle t + 3: input register in t + 1, macro read on the edge that
// ends t + 1, output register in t + 3. A write presented in cycle t reaches the array on the edge
// that ends cycle t + 1.
module sram_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic        rd_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  logic        read_accept;
  logic        access;
  logic        memory_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic        read_pending_q;
  logic        pins_clk;
  logic        output_clk;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] macro_dout;

  // Port arbitration
  assign rd_ready = !wr_en;
  assign read_accept = rd_en && !wr_en;
  assign access = wr_en || read_accept;

  // Control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_pending_q <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      memory_enable_q <= access;
      write_enable_q <= wr_en;
      read_enable_q <= read_accept;
      read_pending_q <= read_enable_q;
      rd_valid <= read_pending_q;
    end
  end

  // Input register stage
  clock_gate u_pins_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    address_q <= wr_en ? wr_addr : rd_addr;
    data_q <= wr_data;
  end

  // Macro
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Output register, straight from the macro pins because their clock-to-output takes most of the cycle
  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (read_pending_q),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= macro_dout;
  end

endmodule
