// Beam lane: complex multiply-accumulate over the eight elements, then the beam magnitude
//
// Element e arrives in cycle e + 1 and its product with the lane's weight is registered in cycle
// e + 2. The accumulator loads the product of element 0 and adds the other seven in a single-cycle
// loop, so it holds the full sum in cycle 10. The sum is scaled by 1/16, saturated to 12 bits and
// turned into max + 3/8 min in cycle 11, with mag_valid high for that one cycle.
module beam_lane
  import msr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             op_valid,
  input  logic [2:0]       op_elem,
  input  logic [15:0]      op_data,
  input  logic [127:0]     weights,
  output logic             mag_valid,
  output logic [MAG_W-1:0] mag
);

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               sum_ready;
  logic               product_clk;
  logic               accumulator_clk;
  logic [15:0]        weight;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  weight_i;
  logic signed [7:0]  weight_q;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic [11:0]        abs_i;
  logic [11:0]        abs_q;
  logic [14:0]        weighted_i_high;
  logic [14:0]        weighted_q_high;
  logic [MAG_W-1:0]   mag_next;
  logic               mag_clk;

  // Control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_ready <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
      product_first <= op_elem == 3'd0;
      product_last <= op_elem == 3'd7;
      sum_ready <= product_valid && product_last;
      mag_valid <= sum_ready;
    end
  end

  // Complex product
  assign weight = weights[16*op_elem +: 16];
  assign sample_i = op_data[7:0];
  assign sample_q = op_data[15:8];
  assign weight_i = weight[7:0];
  assign weight_q = weight[15:8];

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= 17'(sample_i * weight_i) - 17'(sample_q * weight_q);
    product_q <= 17'(sample_i * weight_q) + 17'(sample_q * weight_i);
  end

  // Accumulator
  clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    sum_i <= (product_first ? 20'sd0 : sum_i) + 20'(product_i);
    sum_q <= (product_first ? 20'sd0 : sum_q) + 20'(product_q);
  end

  // Scale by 1/16, saturate to 12 bits and take the absolute value (0 to 2048)
  function automatic logic [11:0] saturated_abs(input logic [15:0] scaled);
    if (!scaled[15] && scaled[14:11] != 4'b0000) begin
      saturated_abs = 12'd2047;
    end else if (scaled[15] && scaled[14:11] != 4'b1111) begin
      saturated_abs = 12'd2048;
    end else if (scaled[15]) begin
      saturated_abs = -scaled[11:0];
    end else begin
      saturated_abs = scaled[11:0];
    end
  endfunction

  assign abs_i = saturated_abs(sum_i[19:4]);
  assign abs_q = saturated_abs(sum_q[19:4]);

  // Magnitude max + 3/8 min, truncated. Both orders are summed while the compare settles, and
  // hi + ((3 * lo) >> 3) is formed as (8 * hi + 3 * lo) >> 3, which is equal and one adder shorter.
  assign weighted_i_high = {abs_i, 3'b000} + 15'(abs_q) + {2'b00, abs_q, 1'b0};
  assign weighted_q_high = {abs_q, 3'b000} + 15'(abs_i) + {2'b00, abs_i, 1'b0};
  assign mag_next = abs_i >= abs_q ? weighted_i_high[14:3] : weighted_q_high[14:3];

  clock_gate u_mag_gate (
    .clk     (clk),
    .enable  (sum_ready),
    .scan_en (scan_en),
    .gclk    (mag_clk)
  );

  always_ff @(posedge mag_clk) begin
    if (sum_ready) begin
      mag <= mag_next;
    end
  end

endmodule
