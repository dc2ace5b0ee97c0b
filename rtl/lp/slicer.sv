// History slicer, one per history macro
//
// A pass reads 72 consecutive snapshots of the macro and decides one 8-bit chunk for each of up to four
// candidates on the macro's two beams. Every member keeps a running chip A minus chip B sum, and each
// finished chip pair waits for the shared decision logic, which shifts a hard bit and a confidence into
// the member's result word. After the last read the result words go to the candidate records while the
// next pass already reads.
module slicer
  import msr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            cmd_valid,
  input  pass_cmd_t                       cmd,
  output logic                            cmd_ready,

  output logic                            rd_en,
  output logic [HIST_AW-1:0]              rd_addr,
  input  logic                            rd_ready,
  input  logic                            rd_valid,
  input  logic [31:0]                     rd_data,

  output logic                            cw_req,
  output logic [CAND_AW-1:0]              cw_addr,
  output logic [63:0]                     cw_data,
  output logic [63:0]                     cw_mask,
  input  logic                            cw_gnt,

  output logic                            done_valid,
  output pass_done_t [PASS_MEMBERS-1:0]   done
);

  localparam int COUNT_W = $clog2(PASS_READS + 1);
  localparam int DIFF_W = CHIP_W + 1;
  localparam int SCALED_W = CHIP_W - 3;
  localparam int HARD_W = 8;
  localparam int CONF_W = 3 * HARD_W;

  // A new pass may issue this many reads while the last pass's results are still being written.
  // Read 7 completes the first chip pair of a member at offset 0, which overwrites its result word.
  localparam int EARLY_READS = 7;

  logic                   busy;
  logic [COUNT_W-1:0]     issue_count;
  logic [COUNT_W-1:0]     return_count;
  logic [HIST_AW-1:0]     read_addr;
  logic                   take_cmd;
  logic                   take_read;
  logic                   last_return;
  logic                   finish;
  logic                   writeback_busy;

  // Member configuration of the running pass
  logic [PASS_MEMBERS-1:0]               member_valid;
  logic [PASS_MEMBERS-1:0][SLOT_W-1:0]   member_slot;
  logic [PASS_MEMBERS-1:0]               member_beam_sel;
  logic [PASS_MEMBERS-1:0][3:0]          member_offset;
  logic [PASS_MEMBERS-1:0][3:0]          member_chunk;
  logic [PASS_MEMBERS-1:0][LEVEL_W-1:0]  member_level;

  // Chip sums and decisions
  logic signed [DIFF_W-1:0] chip_sum [PASS_MEMBERS];
  logic signed [DIFF_W-1:0] pair_diff [PASS_MEMBERS];
  logic [LEVEL_W-1:0]       pair_level [PASS_MEMBERS];
  logic [PASS_MEMBERS-1:0]  pair_end;
  logic [PASS_MEMBERS-1:0]  pair_pending;
  logic                     decide;
  logic [1:0]               decide_member;
  logic signed [DIFF_W-1:0] decide_diff;
  logic [CHIP_W-1:0]        distance;
  logic [SCALED_W-1:0]      scaled;
  logic [6:0]               above;
  logic [2:0]               confidence;
  logic [HARD_W-1:0]        result_hard [PASS_MEMBERS];
  logic [CONF_W-1:0]        result_conf [PASS_MEMBERS];

  // Write-back of the finished pass
  logic [PASS_MEMBERS-1:0]               wb_valid;
  logic [PASS_MEMBERS-1:0]               wb_pending;
  logic [PASS_MEMBERS-1:0][SLOT_W-1:0]   wb_slot;
  logic [PASS_MEMBERS-1:0][3:0]          wb_chunk;
  logic [1:0]                            wb_member;
  logic                                  wb_last;
  logic                                  wb_armed;

  assign cmd_ready = !busy;
  assign take_cmd = cmd_valid && cmd_ready;
  assign writeback_busy = wb_armed || wb_pending != '0;

  // History reads
  assign rd_en = busy && issue_count < COUNT_W'(PASS_READS)
                 && (issue_count < COUNT_W'(EARLY_READS) || !writeback_busy);
  assign rd_addr = read_addr;
  assign take_read = rd_en && rd_ready;
  assign last_return = rd_valid && return_count == COUNT_W'(PASS_READS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= last_return;
      if (take_cmd) begin
        busy <= 1'b1;
      end else if (last_return) begin
        busy <= 1'b0;
      end
    end
  end

  // Read counts and address
  logic count_clk;

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (take_cmd || take_read || rd_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      return_count <= '0;
    end else if (take_cmd) begin
      issue_count <= '0;
      return_count <= '0;
    end else begin
      if (take_read) begin
        issue_count <= issue_count + 1'b1;
      end
      if (rd_valid) begin
        return_count <= return_count + 1'b1;
      end
    end
  end

  always_ff @(posedge count_clk) begin
    if (take_cmd) begin
      read_addr <= cmd.base[HIST_AW-1:0];
    end else if (take_read) begin
      read_addr <= read_addr + 1'b1;
    end
  end

  // Pass command
  logic cmd_clk;

  clock_gate u_cmd_gate (
    .clk     (clk),
    .enable  (take_cmd),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      member_valid <= '0;
    end else begin
      for (int k = 0; k < PASS_MEMBERS; k++) begin
        member_valid[k] <= cmd.member[k].valid;
      end
    end
  end

  always_ff @(posedge cmd_clk) begin
    for (int k = 0; k < PASS_MEMBERS; k++) begin
      member_slot[k] <= cmd.member[k].slot;
      member_beam_sel[k] <= cmd.member[k].beam_sel;
      member_offset[k] <= cmd.member[k].offset;
      member_chunk[k] <= cmd.member[k].chunk;
      member_level[k] <= cmd.member[k].level;
    end
  end

  // Chip sums, one sample per member and read
  for (genvar k = 0; k < PASS_MEMBERS; k++) begin : g_member
    logic [COUNT_W-1:0]        sample_index;
    logic                      in_chunk;
    logic [2:0]                phase;
    logic signed [DIFF_W-1:0]  sample;
    logic signed [DIFF_W-1:0]  chip_next;

    // Reads before the member's offset, or past its 64 samples, wrap above 63
    assign sample_index = return_count - COUNT_W'(member_offset[k]);
    assign in_chunk = rd_valid && member_valid[k] && !sample_index[COUNT_W-1];
    assign phase = sample_index[2:0];
    assign sample = DIFF_W'(member_beam_sel[k] ? rd_data[16 +: MAG_W] : rd_data[MAG_W-1:0]);
    assign chip_next = phase[2] ? chip_sum[k] - sample : chip_sum[k] + sample;
    assign pair_end[k] = in_chunk && phase == 3'd7;

    logic sum_clk;
    logic pair_clk;
    logic result_clk;

    clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (in_chunk),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    logic signed [DIFF_W-1:0] sum_q;
    logic signed [DIFF_W-1:0] diff_q;
    logic [LEVEL_W-1:0]       level_q;
    logic [HARD_W-1:0]        hard_q;
    logic [CONF_W-1:0]        conf_q;

    always_ff @(posedge sum_clk) begin
      sum_q <= phase == 3'd0 ? sample : chip_next;
    end

    clock_gate u_pair_gate (
      .clk     (clk),
      .enable  (pair_end[k]),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      diff_q <= chip_next;
      level_q <= member_level[k];
    end

    // Bits arrive in order, so shifting in from the top leaves bit j in position j
    clock_gate u_result_gate (
      .clk     (clk),
      .enable  (decide && decide_member == 2'(k)),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      hard_q <= {decide_diff > 0, hard_q[HARD_W-1:1]};
      conf_q <= {confidence, conf_q[CONF_W-1:3]};
    end

    assign chip_sum[k] = sum_q;
    assign pair_diff[k] = diff_q;
    assign pair_level[k] = level_q;
    assign result_hard[k] = hard_q;
    assign result_conf[k] = conf_q;
  end

  // One decision a cycle, lowest member first. A member's next chip pair is eight reads away, and the
  // pair keeps its own copy of the level, so the last decisions of a pass may overlap the next command.
  always_comb begin
    decide_member = 2'd0;
    for (int k = PASS_MEMBERS - 1; k >= 0; k--) begin
      if (pair_pending[k]) begin
        decide_member = 2'(k);
      end
    end
  end

  assign decide = |pair_pending;
  assign decide_diff = pair_diff[decide_member];
  assign distance = decide_diff[DIFF_W-1] ? CHIP_W'(-decide_diff) : CHIP_W'(decide_diff);
  assign scaled = distance[CHIP_W-1:3];

  // Confidence: the count of j in 1..7 with distance >= 8 * j * level
  always_comb begin
    for (int j = 1; j <= 7; j++) begin
      above[j-1] = {3'b000, scaled} >= (SCALED_W + 3)'(j) * (SCALED_W + 3)'(pair_level[decide_member]);
    end
    confidence = '0;
    for (int j = 0; j < 7; j++) begin
      confidence = confidence + 3'(above[j]);
    end
  end

  // Decision and write-back flags
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (pair_end != '0 || decide || wb_armed || cw_gnt),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= '0;
    end else begin
      for (int k = 0; k < PASS_MEMBERS; k++) begin
        if (pair_end[k]) begin
          pair_pending[k] <= 1'b1;
        end else if (decide && decide_member == 2'(k)) begin
          pair_pending[k] <= 1'b0;
        end
      end
    end
  end

  // Write-back, one record write per member
  always_comb begin
    wb_member = 2'd0;
    for (int k = PASS_MEMBERS - 1; k >= 0; k--) begin
      if (wb_pending[k]) begin
        wb_member = 2'(k);
      end
    end
  end

  assign wb_last = (wb_pending & ~(4'b0001 << wb_member)) == '0;

  assign cw_req = wb_pending != '0;
  assign cw_addr = {wb_slot[wb_member], wb_chunk[wb_member][3:1]};
  assign cw_data = {2{result_conf[wb_member], result_hard[wb_member]}};
  assign cw_mask = wb_chunk[wb_member][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_armed <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= cw_gnt && cw_req && wb_last;
      if (finish) begin
        wb_armed <= 1'b1;
      end else if (wb_armed && !decide) begin
        wb_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pending <= '0;
    end else if (!finish) begin
      if (wb_armed && !decide) begin
        wb_pending <= wb_valid;
      end else if (cw_gnt) begin
        wb_pending[wb_member] <= 1'b0;
      end
    end
  end

  logic wb_clk;

  clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= '0;
    end else begin
      wb_valid <= member_valid;
    end
  end

  always_ff @(posedge wb_clk) begin
    wb_slot <= member_slot;
    wb_chunk <= member_chunk;
  end

  // Pass report
  always_comb begin
    for (int k = 0; k < PASS_MEMBERS; k++) begin
      done[k].valid = wb_valid[k];
      done[k].slot = wb_slot[k];
      done[k].chunk = wb_chunk[k];
      done[k].bit0 = result_hard[k][0];
      done[k].conf0 = result_conf[k][2:0];
    end
  end

endmodule
