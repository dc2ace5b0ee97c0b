// Round-robin arbiter of the two candidate memory macros, one access per cycle
module cand_arb
  import msr_pkg::*;
#(
  parameter int NUM_CLIENTS = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_CLIENTS-1:0]               req,
  input  logic [NUM_CLIENTS-1:0]               we,
  input  logic [NUM_CLIENTS-1:0][CAND_AW-1:0]  addr,
  input  logic [NUM_CLIENTS-1:0][63:0]         wdata,
  input  logic [NUM_CLIENTS-1:0][63:0]         wmask,
  output logic [NUM_CLIENTS-1:0]               gnt,
  output logic [NUM_CLIENTS-1:0]               rvalid,
  output logic [63:0]                          rdata,

  output logic [1:0]                           mem_en,
  output logic [1:0]                           mem_we,
  output logic [1:0][CAND_AW-2:0]              mem_addr,
  output logic [1:0][63:0]                     mem_wdata,
  output logic [1:0][63:0]                     mem_wmask,
  input  logic [1:0][63:0]                     mem_rdata
);

  localparam int CLIENT_W = $clog2(NUM_CLIENTS);

  // sram_cand returns read data in the third cycle after the request
  localparam int READ_LATENCY = 3;

  logic [CLIENT_W-1:0]  last_client;
  logic [CLIENT_W-1:0]  winner;
  logic                 granted;
  logic [NUM_CLIENTS-1:0] after_last;
  logic [CAND_AW-1:0]   access_addr;
  logic                 access_we;
  logic [63:0]          access_wdata;
  logic [63:0]          access_wmask;
  logic                 high_half;

  logic [READ_LATENCY-1:0]                 read_pending;
  logic [READ_LATENCY-1:0][CLIENT_W-1:0]   read_client;
  logic [READ_LATENCY-1:0]                 read_macro;

  // Requests after the last client granted go first, then the rest, lowest index first
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      after_last[c] = req[c] && CLIENT_W'(c) > last_client;
    end
    granted = |req;
    winner = '0;
    for (int c = NUM_CLIENTS - 1; c >= 0; c--) begin
      if (req[c] && (after_last[c] || after_last == '0)) begin
        winner = CLIENT_W'(c);
      end
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      gnt[c] = granted && winner == CLIENT_W'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_client <= CLIENT_W'(NUM_CLIENTS - 1);
    end else if (granted) begin
      last_client <= winner;
    end
  end

  // Macro pins. The wrapper registers them, so both macros can share the address and data.
  always_comb begin
    access_addr = '0;
    access_we = 1'b0;
    access_wdata = '0;
    access_wmask = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (gnt[c]) begin
        access_addr = addr[c];
        access_we = we[c];
        access_wdata = wdata[c];
        access_wmask = wmask[c];
      end
    end
  end

  assign high_half = access_addr[2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_en[m] = granted && high_half == m[0];
      mem_we[m] = access_we;
      mem_addr[m] = {access_addr[CAND_AW-1:3], access_addr[1:0]};
      mem_wdata[m] = access_wdata;
      mem_wmask[m] = access_wmask;
    end
  end

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], granted && !access_we};
    end
  end

  // Without a grant the winner and the half are zero, so idle cycles shift only zeros in. The client
  // and half need a clock only on a grant or while one of them is non-zero.
  logic return_clk;

  clock_gate u_return_gate (
    .clk     (clk),
    .enable  (granted || read_client != '0 || read_macro != '0),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    read_client <= {read_client[READ_LATENCY-2:0], winner};
    read_macro <= {read_macro[READ_LATENCY-2:0], high_half};
  end

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      rvalid[c] = read_pending[READ_LATENCY-1] && read_client[READ_LATENCY-1] == CLIENT_W'(c);
    end
  end

  assign rdata = mem_rdata[read_macro[READ_LATENCY-1]];

endmodule
