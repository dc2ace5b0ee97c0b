// CRC check and correction of decoded candidates
//
// We read one record at a time, dividing its hard bits by the generator as the words arrive and
// summing the confidences into the score. A 112-bit job that is not a clean DF 17 or 18 takes its
// five least confident bits, one per cycle from per-level masks, and tries every single and pair
// flip at once against a constant table of single-bit syndromes. Corrected bits are written back
// to the record before the reply goes to the merge.
module crc_fix
  import msr_pkg::*;
  import msr_lp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Jobs from the candidate manager
  input  logic               job_valid,
  input  crc_job_lp_t        job,
  output logic               job_ready,

  // Candidate memory client
  output logic               cm_req,
  output logic               cm_we,
  output logic [CAND_AW-1:0] cm_addr,
  output logic [63:0]        cm_wdata,
  output logic [63:0]        cm_wmask,
  input  logic               cm_gnt,
  input  logic               cm_rvalid,
  input  logic [63:0]        cm_rdata,

  // Outcome and accepted reply
  output logic               result_valid,
  output crc_result_t        result,
  output logic               reply_valid,
  output reply_lp_t          reply,
  input  logic               reply_ready,

  // Events
  output logic               ev_crc_failed,
  output logic               ev_corrected
);

  localparam int REPLY_BITS = 112;
  localparam int NUM_PICKS = 5;
  localparam int NUM_TRIALS = 15;
  localparam logic [23:0] GENERATOR = 24'hFFF409;

  // Syndrome of bit i alone in a 112-bit reply, x^(111-i) mod G, padded to 128 entries
  function automatic logic [127:0][23:0] single_bit_syndromes();
    logic [127:0][23:0] table_out;
    logic [23:0] power;
    table_out = '0;
    power = 24'd1;
    for (int i = REPLY_BITS - 1; i >= 0; i--) begin
      table_out[i] = power;
      power = {power[22:0], 1'b0} ^ (power[23] ? GENERATOR : 24'd0);
    end
    return table_out;
  endfunction

  localparam logic [127:0][23:0] BIT_SYNDROME = single_bit_syndromes();

  // Long division by the generator, first bit on the air first
  function automatic logic [23:0] divide(input logic [23:0] remainder, input logic [15:0] data,
                                         input int count);
    logic [23:0] value;
    value = remainder;
    for (int j = 0; j < count; j++) begin
      value = {value[22:0], data[j]} ^ (value[23] ? GENERATOR : 24'd0);
    end
    return value;
  endfunction

  // Lowest set bit of a mask, as a balanced tree of (found, index) pairs
  function automatic logic [7:0] lowest_set(input logic [127:0] mask);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    found = mask;
    for (int i = 0; i < 128; i++) begin
      index[i] = 7'(i);
    end
    for (int level = 1; level <= 7; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Trial t flips pick TRIAL_FIRST[t], and also TRIAL_SECOND[t] when TRIAL_PAIR[t] is set
  localparam int TRIAL_FIRST [NUM_TRIALS] = '{0, 1, 2, 3, 4, 0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  localparam int TRIAL_SECOND [NUM_TRIALS] = '{0, 1, 2, 3, 4, 1, 2, 3, 4, 2, 3, 4, 3, 4, 4};
  localparam logic [NUM_TRIALS-1:0] TRIAL_PAIR = 15'b111111111100000;

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ,
    S_CHECK,
    S_SELECT,
    S_TRIAL,
    S_BEST,
    S_FLIP,
    S_WRITE,
    S_RESULT,
    S_REPLY
  } state_t;

  state_t state;

  // Job
  logic              job_start;
  logic [SLOT_W-1:0] job_slot;
  job_kind_t         job_kind;
  logic [SNAP_FULL_W-1:0] job_last_snap;
  logic [2:0]        job_beam;
  logic              job_short;
  logic [2:0]        last_word;

  assign job_start = (state == S_IDLE) && job_valid;
  assign job_short = (job_kind == JOB_SHORT);
  assign last_word = job_short ? 3'd3 : 3'd6;

  // Record reads
  logic [2:0] issue_word;
  logic       issue_done;
  logic [2:0] receive_word;
  logic       receive_done;
  logic       word_arrives;
  logic       upper_half;

  assign issue_done = (issue_word > last_word);
  assign receive_done = (receive_word > last_word);
  assign word_arrives = cm_rvalid && (state == S_READ);
  assign upper_half = !(job_short && receive_word == 3'd3);

  // Reply bits, confidences, syndrome and score
  logic [REPLY_BITS-1:0]      hard;
  logic [REPLY_BITS-1:0][2:0] confidence;
  logic [23:0]                syndrome;
  logic [SCORE_W-1:0]         score;
  logic [4:0]                 df;

  assign df = {hard[0], hard[1], hard[2], hard[3], hard[4]};

  // Confidences of the arriving word, summed as a balanced tree
  logic [15:0][2:0] word_confidence;
  logic [7:0][3:0]  pair_sum;
  logic [3:0][4:0]  quad_sum;
  logic [1:0][5:0]  octet_sum;
  logic [6:0]       word_score;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_confidence[j] = cm_rdata[8+3*j +: 3];
      word_confidence[8+j] = upper_half ? cm_rdata[40+3*j +: 3] : 3'd0;
    end
    for (int j = 0; j < 8; j++) begin
      pair_sum[j] = 4'(word_confidence[2*j]) + 4'(word_confidence[2*j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      quad_sum[j] = 5'(pair_sum[2*j]) + 5'(pair_sum[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      octet_sum[j] = 6'(quad_sum[2*j]) + 6'(quad_sum[2*j+1]);
    end
    word_score = 7'(octet_sum[0]) + 7'(octet_sum[1]);
  end

  // Five least confident bits, in bit order within each confidence level
  logic [2:0]                select_level;
  logic [6:0]                select_start;
  logic [REPLY_BITS-1:0]     level_mask;
  logic [7:0]                lowest;
  logic [2:0]                pick_count;
  logic                      picking;
  logic [NUM_PICKS-1:0][6:0] pick_index;

  always_comb begin
    for (int i = 0; i < REPLY_BITS; i++) begin
      level_mask[i] = (confidence[i] == select_level) && 7'(i) >= select_start;
    end
  end

  assign lowest = lowest_set({16'd0, level_mask});
  assign picking = (state == S_SELECT) && pick_count != 3'(NUM_PICKS);

  // Table lookup one cycle after each pick, so the select path stays short
  logic                       lookup_valid;
  logic [2:0]                 lookup_slot;
  logic [6:0]                 lookup_index;
  logic [NUM_PICKS-1:0][23:0] pick_syndrome;

  // Trials
  logic [NUM_PICKS-1:0][4:0] pick_df;
  logic [NUM_TRIALS-1:0]     solution_next;
  logic [NUM_TRIALS-1:0]     solution;

  always_comb begin
    for (int p = 0; p < NUM_PICKS; p++) begin
      pick_df[p] = '0;
      for (int d = 0; d < 5; d++) begin
        pick_df[p][4-d] = (pick_index[p] == 7'(d));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TRIALS; t++) begin
      logic [23:0] trial_syndrome;
      logic [4:0]  trial_df;
      trial_syndrome = syndrome ^ pick_syndrome[TRIAL_FIRST[t]];
      trial_df = df ^ pick_df[TRIAL_FIRST[t]];
      if (TRIAL_PAIR[t]) begin
        trial_syndrome = trial_syndrome ^ pick_syndrome[TRIAL_SECOND[t]];
        trial_df = trial_df ^ pick_df[TRIAL_SECOND[t]];
      end
      solution_next[t] = (trial_syndrome == 24'd0) && (trial_df == 5'd17 || trial_df == 5'd18);
    end
  end

  // The single and pair syndromes of all 112 bits are distinct and non-zero, so at most one trial
  // can reach a zero syndrome. That solution is also the one of lowest summed confidence, and we
  // need no cost comparison.
  logic       best_found;
  logic       best_pair;
  logic [6:0] best_first;
  logic [6:0] best_second;

  always_comb begin
    best_found = |solution;
    best_pair = |(solution & TRIAL_PAIR);
    best_first = '0;
    best_second = '0;
    for (int t = 0; t < NUM_TRIALS; t++) begin
      if (solution[t]) begin
        best_first = best_first | pick_index[TRIAL_FIRST[t]];
        best_second = best_second | pick_index[TRIAL_SECOND[t]];
      end
    end
  end

  // Decision
  logic       accept;
  logic [1:0] flips;
  logic [6:0] flip_first;
  logic [6:0] flip_second;
  logic       address_from_syndrome;
  logic       clean_extended;
  logic       short_by_syndrome;
  logic       short_accepted;
  logic       long_as_is;

  assign clean_extended = (df == 5'd17 || df == 5'd18) && syndrome == 24'd0;
  assign short_by_syndrome = (df == 5'd0 || df == 5'd4 || df == 5'd5);
  assign short_accepted = short_by_syndrome || (df == 5'd11 && syndrome[23:7] == 17'd0);
  assign long_as_is = (job_kind == JOB_LONG) && (df == 5'd16 || df == 5'd20 || df == 5'd21);

  // Write-back of the corrected half words
  logic [2:0]   write_word;
  logic [2:0]   second_word;
  logic         second_write;
  logic [63:0]  half_mask_first;
  logic [63:0]  half_mask_second;
  logic [127:0] hard_padded;

  assign second_word = flip_second[6:4];
  assign half_mask_first = flip_first[3] ? 64'h000000FF_00000000 : 64'h00000000_000000FF;
  assign half_mask_second = flip_second[3] ? 64'h000000FF_00000000 : 64'h00000000_000000FF;
  assign hard_padded = {16'd0, hard};

  // Content hash and address field of the corrected reply
  logic [15:0] hash;
  logic [23:0] field_address;

  always_comb begin
    hash = '0;
    for (int g = 0; g < 7; g++) begin
      for (int j = 0; j < 16; j++) begin
        hash[15-j] = hash[15-j] ^ hard[16*g+j];
      end
    end
    for (int j = 0; j < 24; j++) begin
      field_address[23-j] = hard[8+j];
    end
  end

  // Control
  assign job_ready = (state == S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      select_level <= '0;
      pick_count <= '0;
      lookup_valid <= 1'b0;
      flips <= '0;
      accept <= 1'b0;
      address_from_syndrome <= 1'b0;
      second_write <= 1'b0;
      write_word <= '0;
      result_valid <= 1'b0;
      reply_valid <= 1'b0;
      ev_crc_failed <= 1'b0;
      ev_corrected <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      ev_crc_failed <= 1'b0;
      ev_corrected <= 1'b0;
      lookup_valid <= picking && lowest[7];

      case (state)
        S_IDLE: begin
          if (job_valid) begin
            state <= S_READ;
          end
        end

        S_READ: begin
          if (receive_done) begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          flips <= '0;
          address_from_syndrome <= 1'b1;
          if (job_short) begin
            accept <= short_accepted;
            address_from_syndrome <= short_by_syndrome;
            state <= S_RESULT;
          end else if (clean_extended) begin
            accept <= 1'b1;
            address_from_syndrome <= 1'b0;
            state <= S_RESULT;
          end else begin
            select_level <= '0;
            pick_count <= '0;
            state <= S_SELECT;
          end
        end

        S_SELECT: begin
          if (!picking) begin
            state <= S_TRIAL;
          end else if (lowest[7]) begin
            pick_count <= pick_count + 3'd1;
          end else begin
            select_level <= select_level + 3'd1;
          end
        end

        S_TRIAL: begin
          state <= S_BEST;
        end

        S_BEST: begin
          if (best_found) begin
            accept <= 1'b1;
            address_from_syndrome <= 1'b0;
            flips <= best_pair ? 2'd2 : 2'd1;
            state <= S_FLIP;
          end else begin
            accept <= long_as_is;
            state <= S_RESULT;
          end
        end

        S_FLIP: begin
          write_word <= flip_first[6:4];
          second_write <= (flips == 2'd2) && (second_word != flip_first[6:4]);
          state <= S_WRITE;
        end

        S_WRITE: begin
          if (cm_req && cm_gnt) begin
            if (second_write) begin
              second_write <= 1'b0;
              write_word <= second_word;
            end else begin
              state <= S_RESULT;
            end
          end
        end

        S_RESULT: begin
          result_valid <= 1'b1;
          ev_crc_failed <= !accept;
          ev_corrected <= accept && (flips != 2'd0);
          if (accept) begin
            reply_valid <= 1'b1;
            state <= S_REPLY;
          end else begin
            state <= S_IDLE;
          end
        end

        S_REPLY: begin
          if (reply_ready) begin
            reply_valid <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Record word counts
  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (job_start || state == S_READ),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
      receive_word <= '0;
    end else if (job_start) begin
      issue_word <= '0;
      receive_word <= '0;
    end else if (state == S_READ) begin
      if (cm_req && cm_gnt) begin
        issue_word <= issue_word + 3'd1;
      end
      if (cm_rvalid) begin
        receive_word <= receive_word + 3'd1;
      end
    end
  end

  // Outcome to the candidate manager
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (state == S_RESULT),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (state == S_RESULT) begin
      result.slot <= job_slot;
      result.accepted <= accept;
    end
  end

  // Job fields
  logic job_clk;

  clock_gate u_job_gate (
    .clk     (clk),
    .enable  (job_start),
    .scan_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_slot <= job.slot;
    job_kind <= job.kind;
    job_last_snap <= job.last_snap;
    job_beam <= job.beam;
  end

  // Syndrome and score as the words arrive
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (job_start || word_arrives),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (job_start) begin
      syndrome <= '0;
      score <= '0;
    end else begin
      if (upper_half) begin
        syndrome <= divide(syndrome, {cm_rdata[39:32], cm_rdata[7:0]}, 16);
      end else begin
        syndrome <= divide(syndrome, {8'd0, cm_rdata[7:0]}, 8);
      end
      score <= score + SCORE_W'(word_score);
    end
  end

  // Bits and confidences of each record word, then the flips
  for (genvar w = 0; w < REPLY_BITS / 16; w++) begin : g_word
    logic             word_load;
    logic             hard_clk;
    logic             confidence_clk;
    logic [15:0]      hard_q;
    logic [15:0][2:0] confidence_q;

    assign word_load = word_arrives && receive_word == 3'(w);

    clock_gate u_hard_gate (
      .clk     (clk),
      .enable  (job_start || word_load || state == S_FLIP),
      .scan_en (scan_en),
      .gclk    (hard_clk)
    );

    always_ff @(posedge hard_clk) begin
      if (job_start) begin
        hard_q <= '0;
      end else if (word_load) begin
        hard_q[7:0] <= cm_rdata[7:0];
        if (upper_half) begin
          hard_q[15:8] <= cm_rdata[39:32];
        end
      end else if (state == S_FLIP) begin
        for (int j = 0; j < 16; j++) begin
          if (flip_first == 7'(16*w+j) || (flips == 2'd2 && flip_second == 7'(16*w+j))) begin
            hard_q[j] <= !hard_q[j];
          end
        end
      end
    end

    clock_gate u_confidence_gate (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (confidence_clk)
    );

    always_ff @(posedge confidence_clk) begin
      for (int j = 0; j < 8; j++) begin
        confidence_q[j] <= cm_rdata[8+3*j +: 3];
        if (upper_half) begin
          confidence_q[8+j] <= cm_rdata[40+3*j +: 3];
        end
      end
    end

    assign hard[16*w +: 16] = hard_q;
    assign confidence[16*w +: 16] = confidence_q;
  end

  // Picks
  logic select_clk;

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (state == S_CHECK || picking),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (state == S_CHECK) begin
      select_start <= '0;
    end else if (picking) begin
      if (lowest[7]) begin
        select_start <= lowest[6:0] + 7'd1;
      end else begin
        select_start <= '0;
      end
    end
  end

  logic pick_clk;

  clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (picking),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (lowest[7]) begin
      pick_index[pick_count] <= lowest[6:0];
    end
    lookup_slot <= pick_count;
    lookup_index <= lowest[6:0];
  end

  for (genvar k = 0; k < NUM_PICKS; k++) begin : g_pick
    logic        syndrome_clk;
    logic [23:0] syndrome_q;

    clock_gate u_syndrome_gate (
      .clk     (clk),
      .enable  (lookup_valid && lookup_slot == 3'(k)),
      .scan_en (scan_en),
      .gclk    (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
      syndrome_q <= BIT_SYNDROME[lookup_index];
    end

    assign pick_syndrome[k] = syndrome_q;
  end

  // Trial outcome and the chosen flips
  logic solution_clk;
  logic flip_clk;

  clock_gate u_solution_gate (
    .clk     (clk),
    .enable  (state == S_TRIAL),
    .scan_en (scan_en),
    .gclk    (solution_clk)
  );

  always_ff @(posedge solution_clk) begin
    solution <= solution_next;
  end

  clock_gate u_flip_gate (
    .clk     (clk),
    .enable  (state == S_BEST),
    .scan_en (scan_en),
    .gclk    (flip_clk)
  );

  always_ff @(posedge flip_clk) begin
    if (state == S_BEST) begin
      flip_first <= best_first;
      flip_second <= best_second;
    end
  end

  // Reply to the merge, held in the working registers until it is taken
  assign reply.slot = job_slot;
  assign reply.long_reply = !job_short;
  assign reply.df = df;
  assign reply.address = address_from_syndrome ? syndrome : field_address;
  assign reply.hash = hash;
  assign reply.score = score;
  assign reply.flips = flips;
  assign reply.last_snap = job_last_snap;
  assign reply.beam = job_beam;

  // Memory requests
  always_comb begin
    cm_req = 1'b0;
    cm_we = 1'b0;
    cm_addr = {job_slot, issue_word};
    cm_wdata = '0;
    cm_wmask = '0;
    if (state == S_READ && !issue_done) begin
      cm_req = 1'b1;
    end
    if (state == S_WRITE) begin
      cm_req = 1'b1;
      cm_we = 1'b1;
      cm_addr = {job_slot, write_word};
      cm_wdata = {24'd0, hard_padded[16*write_word+8 +: 8], 24'd0, hard_padded[16*write_word +: 8]};
      if (write_word == flip_first[6:4]) begin
        cm_wmask = cm_wmask | half_mask_first;
      end
      if (flips == 2'd2 && write_word == second_word) begin
        cm_wmask = cm_wmask | half_mask_second;
      end
    end
  end

endmodule
