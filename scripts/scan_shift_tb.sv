// Scan shift through every chain of the final netlist at 25 MHz
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int WINDOW = 256;

  // Ports of msr_top
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_tsync = 1'b0;
  logic         rpl_tready = 1'b0;
  wire          rpl_tvalid;
  wire  [63:0]  rpl_tdata;
  wire          rpl_tlast;
  wire          irq;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  msr_top dut (.*);

  always #(PERIOD_NS / 2) core_clk = !core_clk;
  always #(PERIOD_NS / 2) apb_clk = !apb_clk;

  // One pseudo-random stream per chain, from a 16-bit LFSR with its own seed
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int lengths[CHAINS];
  int longest;
  logic sent[CHAINS][$];
  logic [15:0] state[CHAINS];
  int errors[CHAINS];
  int compared[CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      state[chain] = 16'hACE1 + 16'(chain * 977);
    end

    // Inputs change on the falling edge, scan_out is read just before the next one
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          // The bit shifted in at rising edge s leaves the last flop after edge s + length - 1
          if (compared[chain] < WINDOW) begin
            if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
              if (errors[chain] < 3) begin
                $display("SCAN FAIL chain %0d: cycle %0d gave %b, %b expected", chain, cycle,
                         scan_out[chain], sent[chain][cycle - lengths[chain]]);
              end
              errors[chain]++;
            end
            compared[chain]++;
          end
        end
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
        state[chain] = lfsr_next(state[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
               compared[chain], errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || compared[chain] != WINDOW) begin
        $display("SCAN FAIL");
        $fatal(1);
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
