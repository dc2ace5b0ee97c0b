// APB4 completer on apb_clk, the APB side of the register crossing
//
// An access is captured into held registers when it starts and passed to the core as a level
// request. The bridge waits for the synchronised acknowledge, returns the core's read data and error,
// and drops the request. Before the next request it must see the acknowledge low for three cycles.
// While the core is in reset every access ends at once with an error, and a waiting one is dropped.
module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  // APB completer
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the core
  output logic        req,
  input  logic        ack,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  output logic [3:0]  held_strb,
  output logic        held_write,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  logic ack_sync;
  logic core_up;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Starts at "core up" after our own reset, so an access right after it is not refused. A request
  // still waits three cycles for the quiet check, by when this stage shows the real core reset.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_up)
  );

  // Acknowledge low for three cycles
  logic [1:0] quiet_count;
  logic       quiet;

  assign quiet = (quiet_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!core_up || ack_sync) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // Access sequence. An access starts in its setup phase. One whose setup phase came while our reset
  // synchroniser was still low starts in its access phase instead, and an access phase that has already
  // had its apb_pready never starts another access, however long the requester holds it.
  logic busy;
  logic answered;
  logic start;

  assign start = psel && !busy && !(penable && answered);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else begin
      answered <= pready || (answered && psel && penable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (pready) begin
      busy <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (start || (busy && !req)) begin
      busy <= 1'b1;
      if (!core_up) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (quiet) begin
        req <= 1'b1;
      end
    end else if (req) begin
      if (!core_up) begin
        req <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (ack_sync) begin
        req <= 1'b0;
        pready <= 1'b1;
        pslverr <= core_err;
        prdata <= core_rdata;
      end
    end
  end

  // Held fields have no reset, so a reset here never changes what the core may be sampling
  always_ff @(posedge clk) begin
    if (start) begin
      held_addr <= paddr;
      held_wdata <= pwdata;
      held_strb <= pstrb;
      held_write <= pwrite;
    end
  end

endmodule
