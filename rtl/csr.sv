// Registers, counters and interrupt, and the core side of the register crossing
//
// A rising synchronised request, after the request line has been low for three cycles, captures the
// bridge's held fields. The next cycle decodes and performs the access, loads the read data and error,
// and raises the acknowledge, which falls when the request does. A commit holds the acknowledge back
// until the weight tables have flipped.
module csr
  import msr_pkg::*;
#(
  parameter int NUM_BEAMS = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                apb_reset_n,

  // Crossing from the bridge
  input  logic                                req,
  output logic                                ack,
  input  logic [11:0]                         held_addr,
  input  logic [31:0]                         held_wdata,
  input  logic [3:0]                          held_strb,
  input  logic                                held_write,
  output logic [31:0]                         rdata,
  output logic                                err,

  // Settings
  output logic                                det_enable,
  output logic [NUM_BEAMS-1:0][THRESH_W-1:0]  thresh,
  output logic [DEADLINE_W-1:0]               deadline,

  // Weights
  output logic                                wt_wr_en,
  output logic [2:0]                          wt_wr_lane,
  output logic [2:0]                          wt_wr_elem,
  output logic [15:0]                         wt_wr_data,
  output logic [2:0]                          wt_rd_lane,
  output logic [2:0]                          wt_rd_elem,
  input  logic [15:0]                         wt_rd_data,
  output logic                                wt_commit_req,
  input  logic                                wt_commit_done,
  input  logic                                wt_active_bank,

  // Status, events and interrupt
  input  logic                                merge_ready,
  input  events_t                             events,
  output logic                                irq
);

  localparam logic [31:0] ID_VALUE = 32'h4D535201;
  localparam int NUM_IRQ = 7;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DEADLINE = 12'h018;
  localparam logic [11:0] ADDR_CNT_CLEAR = 12'h01C;

  // Crossing
  logic req_sync;
  logic apb_up;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_2ff u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_reset_n),
    .q     (apb_up)
  );

  // Request line low for three cycles
  logic [1:0] quiet_count;
  logic       quiet;

  assign quiet = (quiet_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!apb_up || req_sync) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  typedef enum logic [1:0] {
    C_IDLE,
    C_EXECUTE,
    C_COMMIT,
    C_ACK
  } state_t;

  state_t state;
  logic   start;

  assign start = (state == C_IDLE) && req_sync && quiet && apb_up;

  // Captured access
  logic [11:0] access_addr;
  logic [15:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_write;

  logic access_clk;

  clock_gate u_access_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= held_addr;
    access_wdata <= held_wdata[15:0];
    access_strb <= held_strb;
    access_write <= held_write;
  end

  // Decode
  logic [2:0] beam_index;
  logic [3:0] counter_index;
  logic       aligned;
  logic       is_thresh;
  logic       is_counter;
  logic       is_weight;
  logic       read_only;
  logic       known;
  logic       error;
  logic       write;

  assign beam_index = access_addr[7:5];
  assign counter_index = access_addr[5:2];
  assign aligned = (access_addr[1:0] == 2'b00);
  assign is_thresh = aligned && access_addr[11:5] == 7'h01 && int'(access_addr[4:2]) < NUM_BEAMS;
  assign is_counter = aligned && access_addr[11:6] == 6'h01 && int'(counter_index) < NUM_EVENTS;
  assign is_weight = aligned && access_addr[11:8] == 4'h1 && int'(beam_index) < NUM_BEAMS;
  assign read_only = access_addr == ADDR_ID || access_addr == ADDR_STATUS || is_counter;
  assign known = read_only || is_thresh || is_weight || access_addr == ADDR_CTRL || access_addr == ADDR_COMMIT
                 || access_addr == ADDR_IRQ_STATUS || access_addr == ADDR_IRQ_ENABLE
                 || access_addr == ADDR_DEADLINE || access_addr == ADDR_CNT_CLEAR;
  assign error = !known || (access_write && (read_only || access_strb != 4'hF));
  assign write = (state == C_EXECUTE) && access_write && !error;

  // Weights go by the captured address and data, which stay put until the next access
  assign wt_wr_lane = beam_index;
  assign wt_wr_elem = access_addr[4:2];
  assign wt_wr_data = access_wdata[15:0];
  assign wt_rd_lane = beam_index;
  assign wt_rd_elem = access_addr[4:2];

  // Counters, in the order of the register map
  logic [NUM_EVENTS-1:0]             event_pulse;
  logic [NUM_EVENTS-1:0][15:0]       counter;
  logic                              counter_clear;

  assign event_pulse = {events.reply_sent, events.unmerged, events.late_copy, events.merged,
                        events.corrected, events.crc_failed, events.overwritten, events.dropped_load,
                        events.dropped_no_slot, events.detection, events.lost_snapshot, events.snapshot};
  assign counter_clear = write && access_addr == ADDR_CNT_CLEAR;

  // Counter and setting gates also open in reset, so the registers clear from any power-up state of
  // the gate's latch
  for (genvar i = 0; i < NUM_EVENTS; i++) begin : g_counter
    logic        count;
    logic        counter_clk;
    logic [15:0] count_q;

    assign count = event_pulse[i] && count_q != 16'hFFFF;

    clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (!rst_n || counter_clear || count),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (counter_clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign counter[i] = count_q;
  end

  // Interrupt status, where a new event wins over a clear of its bit
  logic [NUM_IRQ-1:0] irq_status;
  logic [NUM_IRQ-1:0] irq_enable;
  logic [NUM_IRQ-1:0] irq_event;
  logic [NUM_IRQ-1:0] irq_clear;

  assign irq_event = {events.crc_failed, events.unmerged, events.late_copy, events.overwritten,
                      events.dropped_no_slot || events.dropped_load, events.lost_snapshot, events.reply_sent};
  assign irq_clear = (write && access_addr == ADDR_IRQ_STATUS) ? access_wdata[NUM_IRQ-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Settings
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (!rst_n || write),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_enable <= 1'b0;
      irq_enable <= '0;
      deadline <= DEADLINE_W'(DEADLINE_RESET);
    end else begin
      if (access_addr == ADDR_CTRL) begin
        det_enable <= access_wdata[0];
      end
      if (access_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[NUM_IRQ-1:0];
      end
      if (access_addr == ADDR_DEADLINE) begin
        deadline <= access_wdata[DEADLINE_W-1:0];
      end
    end
  end

  logic thresh_write;
  logic thresh_clk;

  assign thresh_write = write && is_thresh;

  clock_gate u_thresh_gate (
    .clk     (clk),
    .enable  (!rst_n || thresh_write),
    .scan_en (scan_en),
    .gclk    (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= '0;
    end else begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        if (access_addr[4:2] == 3'(b)) begin
          thresh[b] <= access_wdata[THRESH_W-1:0];
        end
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = det_enable;
      ADDR_STATUS: read_value[1:0] = {merge_ready, wt_active_bank};
      ADDR_IRQ_STATUS: read_value[NUM_IRQ-1:0] = irq_status;
      ADDR_IRQ_ENABLE: read_value[NUM_IRQ-1:0] = irq_enable;
      ADDR_DEADLINE: read_value[DEADLINE_W-1:0] = deadline;
      default: read_value = '0;
    endcase
    for (int b = 0; b < NUM_BEAMS; b++) begin
      if (is_thresh && access_addr[4:2] == 3'(b)) begin
        read_value[THRESH_W-1:0] = thresh[b];
      end
    end
    for (int i = 0; i < NUM_EVENTS; i++) begin
      if (is_counter && counter_index == 4'(i)) begin
        read_value[15:0] = counter[i];
      end
    end
    if (is_weight) begin
      read_value[15:0] = wt_rd_data;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= C_IDLE;
      ack <= 1'b0;
      wt_wr_en <= 1'b0;
      wt_commit_req <= 1'b0;
    end else begin
      wt_wr_en <= 1'b0;

      case (state)
        C_IDLE: begin
          if (start) begin
            state <= C_EXECUTE;
          end
        end

        C_EXECUTE: begin
          wt_wr_en <= write && is_weight;
          if (write && access_addr == ADDR_COMMIT && access_wdata[0]) begin
            wt_commit_req <= 1'b1;
            state <= C_COMMIT;
          end else begin
            ack <= 1'b1;
            state <= C_ACK;
          end
        end

        C_COMMIT: begin
          if (wt_commit_done) begin
            wt_commit_req <= 1'b0;
            ack <= 1'b1;
            state <= C_ACK;
          end
        end

        C_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Read data and error have no reset, so a core reset never changes what the bridge may be sampling
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (state == C_EXECUTE),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rdata <= (access_write || error) ? 32'd0 : read_value;
    err <= error;
  end

endmodule
