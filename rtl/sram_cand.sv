// Candidate memory wrapper, one 512x64 macro with a bit-masked write
//
// A request presented in cycle t with en high reaches the macro on the edge that ends cycle t + 1.
// A read returns rdata in cycle t + 3, where it stays until the next read completes.
module sram_cand (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        write_request;
  logic        read_request;
  logic        memory_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic        read_pending_q;
  logic        data_clk;
  logic        mask_clk;
  logic        output_clk;
  logic [8:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [63:0] macro_dout;

  assign write_request = en && we;
  assign read_request = en && !we;

  // Control pipeline, no reset: an access in flight when the core is reset completes harmlessly
  always_ff @(posedge clk) begin
    memory_enable_q <= en;
    write_enable_q <= write_request;
    read_enable_q <= read_request;
    read_pending_q <= read_enable_q;
  end

  // Input register stage
  always_ff @(posedge clk) begin
    if (en) begin
      address_q <= addr;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (write_request),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= wdata;
  end

  clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (write_request),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_q <= wmask;
  end

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output register, straight from the macro pins
  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (read_pending_q),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata <= macro_dout;
  end

endmodule
