// Duplicate removal across beams and the reply stream
//
// Each accepted copy probes its two merge table entries, then merges into a pending copy of the
// same reply, is dropped as late, or becomes pending itself, with or without an entry. Last chips are
// 29-bit snapshot numbers, which the entry holds whole. Pending replies wait in a 16-place list until
// their deadline or the pending limit. The sender marks the entry sent, fills each beat from the
// candidate record while the previous one is on the stream, and frees the slot after the last beat.
// The table is cleared after reset, and a sweep clears each sent entry once 2^28 snapshots have passed
// since its last chip, before its last chip can look recent again.
module merge_out
  import msr_pkg::*;
  import msr_lp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Accepted copies from crc_fix
  input  logic                  reply_valid,
  input  reply_lp_t             reply,
  output logic                  reply_ready,

  // Time and settings
  input  logic [SNAP_W-1:0]     snap_count,
  input  logic [EPOCH_W-1:0]    snap_epoch,
  input  logic [DEADLINE_W-1:0] deadline,

  // Candidate memory client, reads only
  output logic                  cm_req,
  output logic [CAND_AW-1:0]    cm_addr,
  input  logic                  cm_gnt,
  input  logic                  cm_rvalid,
  input  logic [63:0]           cm_rdata,

  // Merge table
  output logic                  mg_en,
  output logic                  mg_we,
  output logic [MERGE_AW-1:0]   mg_addr,
  output logic [63:0]           mg_wdata,
  input  logic [63:0]           mg_rdata,

  // Slot release
  output logic                  free_valid,
  output logic [SLOT_W-1:0]     free_slot,

  // Reply stream
  output logic                  rpl_tvalid,
  input  logic                  rpl_tready,
  output logic [63:0]           rpl_tdata,
  output logic                  rpl_tlast,

  // Events and status
  output logic                  ev_merged,
  output logic                  ev_late_copy,
  output logic                  ev_unmerged,
  output logic                  ev_reply_sent,
  output logic                  merge_ready
);

  localparam int PLACE_W = $clog2(PENDING_ENTRIES);
  localparam int LAST_W = 12;
  localparam int AGE_W = $clog2(PENDING_TIMEOUT) + 1;

  // sram_merge returns read data in the third cycle after the request and holds it
  localparam int TABLE_LATENCY = 3;

  // A sent entry lives 2^SENT_LIFE_W snapshots after its last chip. The sweep visits one entry every
  // 2^SWEEP_BIT snapshots, so it clears a sent entry within 8,192 snapshots of that, long before its
  // 29-bit last chip wraps. A copy whose own last chip is that old matches no sent entry, and a reply
  // that starts to leave that old leaves its entry empty.
  localparam int SENT_LIFE_W = 28;
  localparam int SWEEP_BIT = 5;

  // The index and the way give address bits 7:0: the reply's index is the entry's index with bit 0
  // inverted when way is set, and address[7:0] is that index ^ hash[7:0] ^ hash[15:8]
  typedef struct packed {
    logic                    valid;
    logic                    sent;
    logic [15:0]             address_high;
    logic [15:0]             hash;
    logic                    way;
    logic [SNAP_FULL_W-1:0]  last;
  } entry_t;

  typedef enum logic [3:0] {
    M_CLEAR,
    M_IDLE,
    M_PROBE_FIRST,
    M_PROBE_SECOND,
    M_PROBE_WAIT,
    M_DECIDE,
    M_COMPARE,
    M_APPLY,
    M_MARK_READ,
    M_MARK_WAIT,
    M_MARK_WRITE,
    M_SWEEP_READ,
    M_SWEEP_WAIT,
    M_SWEEP_WRITE
  } main_state_t;

  typedef enum logic [1:0] {
    A_MERGE,
    A_LATE,
    A_ENTRY,
    A_UNMERGED
  } action_t;

  typedef enum logic [2:0] {
    T_IDLE,
    T_FILL,
    T_PUT,
    T_LAST,
    T_FREE
  } send_state_t;

  main_state_t main_state;
  send_state_t send_state;

  // Pending list
  logic [PENDING_ENTRIES-1:0]               pend_valid;
  logic [PENDING_ENTRIES-1:0]               pend_sending;
  logic [PENDING_ENTRIES-1:0]               pend_has_entry;
  logic [PENDING_ENTRIES-1:0][MERGE_AW-1:0] pend_entry;
  logic [PENDING_ENTRIES-1:0][SLOT_W-1:0]   pend_slot;
  logic [PENDING_ENTRIES-1:0]               pend_long;
  logic [PENDING_ENTRIES-1:0][23:0]         pend_address;
  logic [PENDING_ENTRIES-1:0][SCORE_W-1:0]  pend_score;
  logic [PENDING_ENTRIES-1:0][1:0]          pend_flips;
  logic [PENDING_ENTRIES-1:0][2:0]          pend_beam;
  logic [PENDING_ENTRIES-1:0][LAST_W-1:0]   pend_last;
  logic [PENDING_ENTRIES-1:0][AGE_W-1:0]    pend_age;

  // Due replies, by deadline or by the pending limit
  logic [PENDING_ENTRIES-1:0] due;
  logic [PENDING_ENTRIES-1:0] due_ready;
  logic [PLACE_W-1:0]         due_place;
  logic                       send_now;
  logic                       due_clk;

  // Nothing can become due while the list is empty, so the flags are held then
  clock_gate u_due_gate (
    .clk     (clk),
    .enable  (|pend_valid || |due),
    .scan_en (scan_en),
    .gclk    (due_clk)
  );

  always_ff @(posedge due_clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      for (int p = 0; p < PENDING_ENTRIES; p++) begin
        logic [LAST_W-1:0] elapsed;
        elapsed = snap_count[LAST_W-1:0] - pend_last[p];
        due[p] <= pend_valid[p] && (pend_age[p][AGE_W-1] || elapsed >= LAST_W'(deadline));
      end
    end
  end

  assign due_ready = due & pend_valid & ~pend_sending;

  always_comb begin
    due_place = '0;
    for (int p = PENDING_ENTRIES - 1; p >= 0; p--) begin
      if (due_ready[p]) begin
        due_place = PLACE_W'(p);
      end
    end
  end

  // Sweep requests, one every 2^SWEEP_BIT snapshots, ahead of replies and copies
  logic sweep_bit_q;
  logic sweep_request;
  logic sweep_start;

  assign sweep_start = (main_state == M_IDLE) && sweep_request;
  assign send_now = (main_state == M_IDLE) && (send_state == T_IDLE) && |due_ready && !sweep_request;

  // Free place for a new pending reply
  logic               list_full;
  logic [PLACE_W-1:0] free_place;

  assign list_full = &pend_valid;

  always_comb begin
    free_place = '0;
    for (int p = PENDING_ENTRIES - 1; p >= 0; p--) begin
      if (!pend_valid[p]) begin
        free_place = PLACE_W'(p);
      end
    end
  end

  // crc_fix holds the copy until it is taken, which is when we are done with it
  logic [MERGE_AW-1:0] copy_index;

  assign copy_index = reply.address[7:0] ^ reply.hash[7:0] ^ reply.hash[15:8];
  assign reply_ready = (main_state == M_APPLY);

  // Table reads in flight, tagged with the way they return
  logic [TABLE_LATENCY-1:0] read_pending;
  logic [TABLE_LATENCY-1:0] read_way;
  logic                     read_issue;
  logic                     read_done;

  assign read_issue = (main_state == M_PROBE_FIRST) || (main_state == M_PROBE_SECOND)
                      || (main_state == M_MARK_READ) || (main_state == M_SWEEP_READ);
  assign read_done = read_pending[TABLE_LATENCY-1] && !(|read_pending[TABLE_LATENCY-2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[TABLE_LATENCY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_way <= {read_way[TABLE_LATENCY-2:0], main_state == M_PROBE_SECOND};
  end

  // Whole snapshot numbers and the copy's age
  logic [SNAP_FULL_W-1:0] snap_full;
  logic [SNAP_FULL_W-1:0] copy_age;
  logic                   copy_old;

  assign snap_full = {snap_epoch, snap_count};
  assign copy_age = snap_full - reply.last_snap;
  assign copy_old = copy_age[SENT_LIFE_W];

  // Match flags of both ways, taken as each entry returns. A sent entry matches only a copy younger
  // than its life.
  entry_t                 table_entry;
  logic                   returned_way;
  logic [SNAP_FULL_W-1:0] distance;
  logic [SNAP_FULL_W-1:0] entry_age;
  logic                   entry_old;
  logic                   entry_match;
  logic [1:0]             way_valid;
  logic [1:0]             way_sent;
  logic [1:0]             way_match;

  assign table_entry = mg_rdata;
  assign returned_way = read_way[TABLE_LATENCY-1];
  assign distance = reply.last_snap - table_entry.last;
  assign entry_age = snap_full - table_entry.last;
  assign entry_old = entry_age[SENT_LIFE_W];
  assign entry_match = table_entry.valid && table_entry.address_high == reply.address[23:8]
                       && table_entry.hash == reply.hash && table_entry.way == returned_way
                       && !(table_entry.sent && copy_old)
                       && (distance <= SNAP_FULL_W'(MERGE_WINDOW)
                           || distance >= SNAP_FULL_W'(-MERGE_WINDOW));

  always_ff @(posedge clk) begin
    if (read_pending[TABLE_LATENCY-1]) begin
      way_valid[returned_way] <= table_entry.valid;
      way_sent[returned_way] <= table_entry.sent;
      way_match[returned_way] <= entry_match;
    end
  end

  // Pending copy that a merge meets, compared a cycle before the merge is applied
  action_t                    action;
  logic [MERGE_AW-1:0]        action_index;
  logic [PENDING_ENTRIES-1:0] owner;
  logic [PENDING_ENTRIES-1:0] owner_q;
  logic [SCORE_W-1:0]         kept_score;
  logic [2:0]                 kept_beam;
  logic [SLOT_W-1:0]          kept_slot;
  logic                       copy_wins;
  logic                       copy_wins_q;

  always_comb begin
    kept_score = '0;
    kept_beam = '0;
    kept_slot = '0;
    for (int p = 0; p < PENDING_ENTRIES; p++) begin
      owner[p] = pend_valid[p] && !pend_sending[p] && pend_has_entry[p] && pend_entry[p] == action_index;
      if (owner[p]) begin
        kept_score = kept_score | pend_score[p];
        kept_beam = kept_beam | pend_beam[p];
      end
      if (owner_q[p]) begin
        kept_slot = kept_slot | pend_slot[p];
      end
    end
    copy_wins = (reply.score > kept_score) || (reply.score == kept_score && reply.beam < kept_beam);
  end

  logic compare_clk;

  clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (main_state == M_COMPARE),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    owner_q <= owner;
    copy_wins_q <= copy_wins;
  end

  // Main sequence
  logic [MERGE_AW-1:0] clear_index;
  logic [MERGE_AW-1:0] sweep_index;
  logic [PLACE_W-1:0]  send_place;
  logic                apply_free;
  logic [SLOT_W-1:0]   apply_free_slot;
  logic                send_start;
  logic                send_release;
  logic                insert;

  assign apply_free = (main_state == M_APPLY) && (action == A_MERGE || action == A_LATE);
  assign apply_free_slot = (action == A_MERGE && copy_wins_q) ? kept_slot : reply.slot;
  assign send_start = (send_now && !pend_has_entry[due_place]) || (main_state == M_MARK_WRITE);
  assign insert = (main_state == M_APPLY) && (action == A_ENTRY || action == A_UNMERGED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state <= M_CLEAR;
      merge_ready <= 1'b0;
      clear_index <= '0;
      sweep_index <= '0;
      sweep_bit_q <= 1'b0;
      sweep_request <= 1'b0;
      send_place <= '0;
      action <= A_MERGE;
      action_index <= '0;
      ev_merged <= 1'b0;
      ev_late_copy <= 1'b0;
      ev_unmerged <= 1'b0;
    end else begin
      ev_merged <= 1'b0;
      ev_late_copy <= 1'b0;
      ev_unmerged <= 1'b0;

      sweep_bit_q <= snap_count[SWEEP_BIT];
      if (snap_count[SWEEP_BIT] != sweep_bit_q) begin
        sweep_request <= 1'b1;
      end else if (sweep_start) begin
        sweep_request <= 1'b0;
      end

      case (main_state)
        M_CLEAR: begin
          clear_index <= clear_index + 1'b1;
          if (&clear_index) begin
            merge_ready <= 1'b1;
            main_state <= M_IDLE;
          end
        end

        M_IDLE: begin
          if (sweep_start) begin
            main_state <= M_SWEEP_READ;
          end else if (send_now) begin
            send_place <= due_place;
            if (pend_has_entry[due_place]) begin
              main_state <= M_MARK_READ;
            end
          end else if (reply_valid && !list_full) begin
            main_state <= M_PROBE_FIRST;
          end
        end

        M_PROBE_FIRST: begin
          main_state <= M_PROBE_SECOND;
        end

        M_PROBE_SECOND: begin
          main_state <= M_PROBE_WAIT;
        end

        M_PROBE_WAIT: begin
          if (read_done) begin
            main_state <= M_DECIDE;
          end
        end

        // A pending match wins over a sent one in the other way
        M_DECIDE: begin
          action_index <= copy_index;
          if (way_match[0] && !way_sent[0]) begin
            action <= A_MERGE;
          end else if (way_match[1] && !way_sent[1]) begin
            action <= A_MERGE;
            action_index <= copy_index ^ 8'd1;
          end else if (|way_match) begin
            action <= A_LATE;
          end else if (!way_valid[0]) begin
            action <= A_ENTRY;
          end else if (!way_valid[1]) begin
            action <= A_ENTRY;
            action_index <= copy_index ^ 8'd1;
          end else if (way_sent[0]) begin
            action <= A_ENTRY;
          end else if (way_sent[1]) begin
            action <= A_ENTRY;
            action_index <= copy_index ^ 8'd1;
          end else begin
            action <= A_UNMERGED;
          end
          main_state <= M_COMPARE;
        end

        M_COMPARE: begin
          main_state <= M_APPLY;
        end

        M_APPLY: begin
          ev_merged <= (action == A_MERGE);
          ev_late_copy <= (action == A_LATE);
          ev_unmerged <= (action == A_UNMERGED);
          main_state <= M_IDLE;
        end

        M_MARK_READ: begin
          main_state <= M_MARK_WAIT;
        end

        M_MARK_WAIT: begin
          if (read_done) begin
            main_state <= M_MARK_WRITE;
          end
        end

        M_MARK_WRITE: begin
          main_state <= M_IDLE;
        end

        M_SWEEP_READ: begin
          main_state <= M_SWEEP_WAIT;
        end

        M_SWEEP_WAIT: begin
          if (read_done) begin
            main_state <= M_SWEEP_WRITE;
          end
        end

        M_SWEEP_WRITE: begin
          sweep_index <= sweep_index + 1'b1;
          main_state <= M_IDLE;
        end

        default: begin
          main_state <= M_IDLE;
        end
      endcase
    end
  end

  // Merge table port
  always_comb begin
    entry_t written;
    written = '0;
    written.valid = 1'b1;
    written.address_high = reply.address[23:8];
    written.hash = reply.hash;
    written.way = action_index[0] ^ copy_index[0];
    written.last = reply.last_snap;
    mg_en = 1'b0;
    mg_we = 1'b0;
    mg_addr = copy_index;
    mg_wdata = written;
    case (main_state)
      M_CLEAR: begin
        mg_en = 1'b1;
        mg_we = 1'b1;
        mg_addr = clear_index;
        mg_wdata = '0;
      end
      M_PROBE_FIRST: begin
        mg_en = 1'b1;
      end
      M_PROBE_SECOND: begin
        mg_en = 1'b1;
        mg_addr = copy_index ^ 8'd1;
      end
      M_APPLY: begin
        mg_en = (action == A_ENTRY);
        mg_we = 1'b1;
        mg_addr = action_index;
      end
      M_MARK_READ: begin
        mg_en = 1'b1;
        mg_addr = pend_entry[send_place];
      end
      M_MARK_WRITE: begin
        mg_en = 1'b1;
        mg_we = 1'b1;
        mg_addr = pend_entry[send_place];
        mg_wdata = mg_rdata;
        mg_wdata[62] = 1'b1;
        if (entry_old) begin
          mg_wdata = '0;
        end
      end
      M_SWEEP_READ: begin
        mg_en = 1'b1;
        mg_addr = sweep_index;
      end
      M_SWEEP_WRITE: begin
        mg_en = table_entry.valid && table_entry.sent && entry_old;
        mg_we = 1'b1;
        mg_addr = sweep_index;
        mg_wdata = '0;
      end
      default: begin
        mg_en = 1'b0;
      end
    endcase
  end

  // Pending list updates
  logic list_clk;

  clock_gate u_list_gate (
    .clk     (clk),
    .enable  (insert || send_start || send_release),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
      pend_sending <= '0;
    end else begin
      for (int p = 0; p < PENDING_ENTRIES; p++) begin
        if (insert && free_place == PLACE_W'(p)) begin
          pend_valid[p] <= 1'b1;
        end
        if (send_start && PLACE_W'(p) == ((main_state == M_IDLE) ? due_place : send_place)) begin
          pend_sending[p] <= 1'b1;
        end
        if (send_release && send_place == PLACE_W'(p)) begin
          pend_valid[p] <= 1'b0;
          pend_sending[p] <= 1'b0;
        end
      end
    end
  end

  // Pending places, one gate each
  for (genvar p = 0; p < PENDING_ENTRIES; p++) begin : g_place
    logic                place_insert;
    logic                place_replace;
    logic                place_clk;
    logic                has_entry_q;
    logic [MERGE_AW-1:0] entry_q;
    logic [LAST_W-1:0]   last_q;
    logic [SLOT_W-1:0]   slot_q;
    logic                long_q;
    logic [23:0]         address_q;
    logic [SCORE_W-1:0]  score_q;
    logic [1:0]          flips_q;
    logic [2:0]          beam_q;
    logic                age_clk;
    logic [AGE_W-1:0]    age_q;

    assign place_insert = insert && free_place == PLACE_W'(p);
    assign place_replace = apply_free && action == A_MERGE && owner_q[p] && copy_wins_q;

    clock_gate u_place_gate (
      .clk     (clk),
      .enable  (place_insert || place_replace),
      .scan_en (scan_en),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (place_insert) begin
        has_entry_q <= (action == A_ENTRY);
        entry_q <= action_index;
        last_q <= reply.last_snap[LAST_W-1:0];
      end
      slot_q <= reply.slot;
      long_q <= reply.long_reply;
      address_q <= reply.address;
      score_q <= reply.score;
      flips_q <= reply.flips;
      beam_q <= reply.beam;
    end

    assign pend_has_entry[p] = has_entry_q;
    assign pend_entry[p] = entry_q;
    assign pend_last[p] = last_q;
    assign pend_slot[p] = slot_q;
    assign pend_long[p] = long_q;
    assign pend_address[p] = address_q;
    assign pend_score[p] = score_q;
    assign pend_flips[p] = flips_q;
    assign pend_beam[p] = beam_q;

    // Age of the place's reply, saturating, and held once saturated
    clock_gate u_age_gate (
      .clk     (clk),
      .enable  (place_insert || !age_q[AGE_W-1]),
      .scan_en (scan_en),
      .gclk    (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (!age_q[AGE_W-1]) begin
        age_q <= age_q + 1'b1;
      end
      if (place_insert) begin
        age_q <= '0;
      end
    end

    assign pend_age[p] = age_q;
  end

  // Sender: each beat is filled from the record in a staging register, then put on the stream
  logic [1:0]  fill_beat;
  logic [2:0]  fill_words;
  logic [2:0]  first_word;
  logic [2:0]  issue_count;
  logic [2:0]  receive_count;
  logic        fill_done;
  logic        port_free;
  logic [63:0] staging;
  logic [4:0]  send_df;
  logic [63:0] beat_fields;

  always_comb begin
    case (fill_beat)
      2'd0: begin
        first_word = 3'd0;
        fill_words = 3'd4;
      end
      2'd1: begin
        first_word = 3'd4;
        fill_words = pend_long[send_place] ? 3'd3 : 3'd0;
      end
      default: begin
        first_word = 3'd7;
        fill_words = 3'd1;
      end
    endcase
  end

  assign fill_done = (receive_count == fill_words);
  assign port_free = !rpl_tvalid || rpl_tready;
  assign cm_req = (send_state == T_FILL) && issue_count != fill_words;
  assign cm_addr = {pend_slot[send_place], first_word + issue_count};
  assign send_release = (send_state == T_FREE) && !apply_free;

  always_comb begin
    beat_fields = '0;
    if (fill_beat == 2'd1) begin
      beat_fields[15] = pend_long[send_place];
      beat_fields[14:12] = pend_beam[send_place];
      beat_fields[11:10] = pend_flips[send_place];
      beat_fields[9:0] = pend_score[send_place];
    end
    if (fill_beat == 2'd2) begin
      beat_fields[31:8] = pend_address[send_place];
      beat_fields[7] = !pend_has_entry[send_place];
      beat_fields[4:0] = send_df;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= T_IDLE;
      fill_beat <= '0;
      issue_count <= '0;
      receive_count <= '0;
      rpl_tvalid <= 1'b0;
      rpl_tlast <= 1'b0;
      ev_reply_sent <= 1'b0;
    end else begin
      ev_reply_sent <= 1'b0;
      if (rpl_tvalid && rpl_tready) begin
        rpl_tvalid <= 1'b0;
        rpl_tlast <= 1'b0;
        ev_reply_sent <= rpl_tlast;
      end

      case (send_state)
        T_IDLE: begin
          fill_beat <= '0;
          issue_count <= '0;
          receive_count <= '0;
          if (send_start) begin
            send_state <= T_FILL;
          end
        end

        T_FILL: begin
          if (cm_req && cm_gnt) begin
            issue_count <= issue_count + 3'd1;
          end
          if (cm_rvalid) begin
            receive_count <= receive_count + 3'd1;
          end
          if (fill_done) begin
            send_state <= T_PUT;
          end
        end

        T_PUT: begin
          if (port_free) begin
            rpl_tvalid <= 1'b1;
            rpl_tlast <= (fill_beat == 2'd2);
            fill_beat <= fill_beat + 2'd1;
            issue_count <= '0;
            receive_count <= '0;
            send_state <= (fill_beat == 2'd2) ? T_LAST : T_FILL;
          end
        end

        T_LAST: begin
          if (rpl_tready) begin
            send_state <= T_FREE;
          end
        end

        T_FREE: begin
          if (send_release) begin
            send_state <= T_IDLE;
          end
        end

        default: begin
          send_state <= T_IDLE;
        end
      endcase
    end
  end

  // Reply data, loaded as each beat is put on the stream
  logic beat_put;
  logic tdata_clk;

  assign beat_put = send_state == T_PUT && port_free;

  clock_gate u_tdata_gate (
    .clk     (clk),
    .enable  (beat_put),
    .scan_en (scan_en),
    .gclk    (tdata_clk)
  );

  always_ff @(posedge tdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_tdata <= '0;
    end else if (beat_put) begin
      rpl_tdata <= staging | beat_fields;
    end
  end

  // Staging: hard bits of the beat's record word k go to bits 63 - 16k down, the time tag on top
  logic staging_clear;
  logic staging_fill;
  logic staging_clk;

  assign staging_clear = send_state == T_IDLE || (send_state == T_PUT && port_free);
  assign staging_fill = send_state == T_FILL && cm_rvalid;

  // An idle sender clears the staging register once, not in every cycle
  clock_gate u_staging_gate (
    .clk     (clk),
    .enable  ((staging_clear && staging != '0) || staging_fill),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (staging_clear) begin
      staging <= '0;
    end else begin
      if (fill_beat == 2'd2) begin
        staging[63:32] <= cm_rdata[63:32];
      end
      for (int k = 0; k < 4; k++) begin
        if (fill_beat != 2'd2 && receive_count == 3'(k)) begin
          for (int j = 0; j < 8; j++) begin
            staging[63-16*k-j] <= cm_rdata[j];
            if (pend_long[send_place] || fill_beat != 2'd0 || k != 3) begin
              staging[55-16*k-j] <= cm_rdata[32+j];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staging_fill && fill_beat == 2'd0 && receive_count == 3'd0) begin
      send_df <= {cm_rdata[0], cm_rdata[1], cm_rdata[2], cm_rdata[3], cm_rdata[4]};
    end
  end

  // Slot release; a merge frees first and the sender waits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= apply_free || send_release;
      if (apply_free || send_release) begin
        free_slot <= apply_free ? apply_free_slot : pend_slot[send_place];
      end
    end
  end

endmodule
