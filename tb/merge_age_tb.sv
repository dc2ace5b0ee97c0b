// Unit testbench of merge_out: merges, late copies and unchanged repeats of one reply across the snapshot wrap
module merge_age_tb;
  import msr_pkg::*;

  // The repeated reply, on an index pair that no other reply uses
  localparam logic [23:0]  REPEAT_ADDRESS = 24'h4840D6;
  localparam logic [15:0]  REPEAT_HASH = 16'h5A3C;
  localparam logic [7:0]   REPEAT_INDEX = REPEAT_ADDRESS[7:0] ^ REPEAT_HASH[7:0] ^ REPEAT_HASH[15:8];

  // The run starts late in the snapshot numbers, so that the repeats of (c) already cross the wrap
  localparam int FIRST_SNAP = 'hE000;
  localparam int UNRELATED_SPACING = 600;
  localparam int SEND_SNAPSHOTS = 200;
  localparam int DRAIN_SNAPSHOTS = 150;
  localparam int STALL_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 1_500_000;
  localparam int REPEAT_GAPS [3] = '{4092, 4096, 4100};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                  reply_valid;
  reply_t                reply;
  logic                  reply_ready;
  logic [SNAP_W-1:0]     snap_count;
  logic                  cm_req;
  logic [CAND_AW-1:0]    cm_addr;
  logic                  cm_gnt;
  logic                  cm_rvalid;
  logic [63:0]           cm_rdata;
  logic                  mg_en;
  logic                  mg_we;
  logic [MERGE_AW-1:0]   mg_addr;
  logic [63:0]           mg_wdata;
  logic [63:0]           mg_rdata;
  logic                  free_valid;
  logic [SLOT_W-1:0]     free_slot;
  logic                  rpl_tvalid;
  logic                  rpl_tready = 1'b1;
  logic [63:0]           rpl_tdata;
  logic                  rpl_tlast;
  logic                  ev_merged;
  logic                  ev_late_copy;
  logic                  ev_unmerged;
  logic                  ev_reply_sent;
  logic                  merge_ready;

  merge_out dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .reply_valid   (reply_valid),
    .reply         (reply),
    .reply_ready   (reply_ready),
    .snap_count    (snap_count),
    .deadline      (DEADLINE_W'(DEADLINE_RESET)),
    .cm_req        (cm_req),
    .cm_addr       (cm_addr),
    .cm_gnt        (cm_gnt),
    .cm_rvalid     (cm_rvalid),
    .cm_rdata      (cm_rdata),
    .mg_en         (mg_en),
    .mg_we         (mg_we),
    .mg_addr       (mg_addr),
    .mg_wdata      (mg_wdata),
    .mg_rdata      (mg_rdata),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .rpl_tvalid    (rpl_tvalid),
    .rpl_tready    (rpl_tready),
    .rpl_tdata     (rpl_tdata),
    .rpl_tlast     (rpl_tlast),
    .ev_merged     (ev_merged),
    .ev_late_copy  (ev_late_copy),
    .ev_unmerged   (ev_unmerged),
    .ev_reply_sent (ev_reply_sent),
    .merge_ready   (merge_ready)
  );

  sram_merge u_table (
    .clk     (clk),
    .scan_en (1'b0),
    .en      (mg_en),
    .we      (mg_we),
    .addr    (mg_addr),
    .wdata   (mg_wdata),
    .rdata   (mg_rdata)
  );

  // Snapshot counter, one step every 12 or 13 cycles, with the whole count kept beside it
  int snap_total = FIRST_SNAP;
  int snap_cycles = 0;
  int snap_period = 12;

  assign snap_count = SNAP_W'(snap_total);

  always @(posedge clk) begin
    if (rst_n) begin
      snap_cycles <= snap_cycles + 1;
      if (snap_cycles >= snap_period - 1) begin
        snap_cycles <= 0;
        snap_total <= snap_total + 1;
        snap_period <= 12 + int'($urandom_range(0, 1));
      end
    end
  end

  // Candidate memory: grants three requests in four, data two cycles after the grant
  logic       grant_enable;
  logic [1:0] read_pipe;

  assign cm_gnt = cm_req && grant_enable;
  assign cm_rvalid = read_pipe[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      grant_enable <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], cm_req && cm_gnt};
      grant_enable <= $urandom_range(0, 3) != 0;
    end
  end

  always @(posedge clk)
    cm_rdata <= {$urandom, $urandom};

  // Verdict
  string stage = "reset";

  task automatic fail(input string what);
    $display("MERGE AGE FAIL: %s, at snapshot %0d", what, snap_count);
    $error("MERGE AGE FAIL");
    $finish;
  endtask

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    fail($sformatf("timed out waiting for %s", stage));
  end

  // Stream and events
  int beat_index = 0;
  int third_beats = 0;
  int repeat_sends = 0;
  int sent_events = 0;
  int late_events = 0;
  int merged_events = 0;
  int unmerged_events = 0;
  int frees = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rpl_tvalid && rpl_tready) begin
        if (rpl_tlast) begin
          if (beat_index != 2)
            fail($sformatf("a reply of %0d beats on the stream", beat_index + 1));
          beat_index <= 0;
          third_beats <= third_beats + 1;
          if (rpl_tdata[31:8] == REPEAT_ADDRESS)
            repeat_sends <= repeat_sends + 1;
        end else begin
          if (beat_index == 2)
            fail("a reply without rpl_tlast on its third beat");
          beat_index <= beat_index + 1;
        end
      end
      sent_events <= sent_events + int'(ev_reply_sent);
      late_events <= late_events + int'(ev_late_copy);
      merged_events <= merged_events + int'(ev_merged);
      unmerged_events <= unmerged_events + int'(ev_unmerged);
      frees <= frees + int'(free_valid);
    end
  end

  // One stall of the stream, on the first beat after it is armed
  logic stall_armed = 1'b0;

  initial begin
    wait (stall_armed);
    wait (rpl_tvalid);
    @(negedge clk);
    rpl_tready = 1'b0;
    repeat (STALL_CYCLES) @(negedge clk);
    rpl_tready = 1'b1;
  end

  // Copies, handed over one at a time and held until taken, as crc_fix does
  typedef enum {
    TAKEN_ENTRY,
    TAKEN_MERGED,
    TAKEN_LATE,
    TAKEN_UNMERGED
  } outcome_t;

  int copies = 0;
  int expected_sends = 0;
  int expected_merged = 0;
  int expected_late = 0;
  logic [SLOT_W-1:0] next_slot = '0;

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      TAKEN_ENTRY:    return "taken as a new reply";
      TAKEN_MERGED:   return "merged";
      TAKEN_LATE:     return "dropped as a late copy";
      default:        return "taken without an entry";
    endcase
  endfunction

  task automatic offer(input reply_t copy, output outcome_t outcome);
    @(negedge clk);
    copy.slot = next_slot;
    next_slot = next_slot + 1'b1;
    reply = copy;
    reply_valid = 1'b1;
    while (!reply_ready)
      @(negedge clk);

    // Taken on this edge, and the event follows in the next cycle
    @(negedge clk);
    reply_valid = 1'b0;
    copies++;
    if (ev_merged) begin
      outcome = TAKEN_MERGED;
      expected_merged++;
    end else if (ev_late_copy) begin
      outcome = TAKEN_LATE;
      expected_late++;
    end else if (ev_unmerged) begin
      outcome = TAKEN_UNMERGED;
      expected_sends++;
    end else begin
      outcome = TAKEN_ENTRY;
      expected_sends++;
    end
  endtask

  task automatic expect_outcome(input outcome_t outcome, input outcome_t expected, input string what);
    if (outcome != expected)
      fail($sformatf("%s was %s, not %s", what, outcome_name(outcome), outcome_name(expected)));
  endtask

  function automatic reply_t repeated_copy(input int last, input logic [2:0] beam, input logic [SCORE_W-1:0] score);
    reply_t copy;
    copy = '0;
    copy.long_reply = 1'b1;
    copy.df = 5'd17;
    copy.address = REPEAT_ADDRESS;
    copy.hash = REPEAT_HASH;
    copy.score = score;
    copy.last_snap = SNAP_W'(last);
    copy.beam = beam;
    return copy;
  endfunction

  // Other replies, each with its own address and away from the repeated reply's index pair
  int unrelated = 0;
  int next_unrelated = 0;

  function automatic reply_t unrelated_copy(input int number, input int last);
    reply_t copy;
    copy = '0;
    copy.long_reply = number % 3 != 0;
    copy.df = copy.long_reply ? 5'd17 : 5'd11;
    copy.address = 24'h700000 + 24'(number) * 24'h001357;
    copy.hash = 16'($urandom);
    if ((copy.address[7:1] ^ copy.hash[7:1] ^ copy.hash[15:9]) == REPEAT_INDEX[7:1])
      copy.hash[1] = !copy.hash[1];
    copy.score = 10'($urandom_range(100, 500));
    copy.flips = 2'(number % 3);
    copy.last_snap = SNAP_W'(last);
    copy.beam = 3'(number % 6);
    return copy;
  endfunction

  // An unrelated reply, and for every fourth one a copy from the next beam a snapshot later
  task automatic offer_unrelated();
    reply_t first;
    reply_t second;
    outcome_t outcome;
    int last;
    last = snap_total - int'($urandom_range(1, 20));
    first = unrelated_copy(unrelated, last);
    offer(first, outcome);
    if (outcome == TAKEN_MERGED || outcome == TAKEN_LATE)
      fail($sformatf("unrelated reply %0d was %s", unrelated, outcome_name(outcome)));
    if (unrelated % 4 == 1 && outcome == TAKEN_ENTRY) begin
      wait_snapshot(snap_total + 1);
      second = first;
      second.beam = 3'((int'(first.beam) + 1) % 6);
      second.last_snap = first.last_snap + 1'b1;
      second.score = first.score + 10'd7;
      offer(second, outcome);
      expect_outcome(outcome, TAKEN_MERGED, $sformatf("the copy of unrelated reply %0d", unrelated));
    end
    unrelated++;
  endtask

  task automatic wait_snapshot(input int target);
    while (snap_total < target)
      @(negedge clk);
  endtask

  // Waits with unrelated traffic, one reply every UNRELATED_SPACING snapshots or so
  task automatic pass_snapshots(input int target);
    while (snap_total < target) begin
      if (snap_total >= next_unrelated && snap_total + 2 < target) begin
        offer_unrelated();
        next_unrelated = snap_total + UNRELATED_SPACING + int'($urandom_range(0, 50));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_repeat_sent(input int count, input string what);
    int limit;
    limit = snap_total + SEND_SNAPSHOTS;
    while (repeat_sends < count && snap_total < limit)
      @(negedge clk);
    if (repeat_sends < count)
      fail($sformatf("%s was never sent", what));
  endtask

  task automatic check_repeat_sends(input int count, input string when);
    if (repeat_sends != count)
      fail($sformatf("the repeated reply was sent %0d times by %s, not %0d", repeat_sends, when, count));
  endtask

  initial begin : main
    outcome_t outcome;
    int last;
    int first_last;
    int sends;

    reply_valid = 1'b0;
    reply = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    stage = "the merge table's clearing";
    wait (merge_ready);
    next_unrelated = snap_total + 10;

    // (a) a copy from another beam two snapshots later, while the reply is pending
    stage = "scenario (a)";
    pass_snapshots(snap_total + 300);
    first_last = snap_total - 2;
    offer(repeated_copy(first_last, 3'd1, 10'd300), outcome);
    expect_outcome(outcome, TAKEN_ENTRY, "(a) the first copy of the reply");
    wait_snapshot(snap_total + 1);
    offer_unrelated();
    wait_snapshot(first_last + 4);
    offer(repeated_copy(first_last + 2, 3'd4, 10'd280), outcome);
    expect_outcome(outcome, TAKEN_MERGED, "(a) a copy from beam 4 two snapshots later");
    stall_armed = 1'b1;
    wait_repeat_sent(1, "(a) the reply");
    sends = 1;

    // (b) a copy three snapshots after the last chip, once the reply is sent
    stage = "scenario (b)";
    pass_snapshots(snap_total + 5);
    offer(repeated_copy(first_last + 3, 3'd2, 10'd350), outcome);
    expect_outcome(outcome, TAKEN_LATE, "(b) a copy from beam 2 arriving after the reply was sent");

    // (c) the reply unchanged again, each time a little less, exactly or a little more than 4,096 snapshots on
    last = first_last;
    foreach (REPEAT_GAPS[g]) begin
      stage = $sformatf("scenario (c), %0d snapshots on", REPEAT_GAPS[g]);
      last = last + REPEAT_GAPS[g];
      pass_snapshots(last + 2);
      check_repeat_sends(sends, stage);
      offer(repeated_copy(last, 3'd1, 10'd300), outcome);
      expect_outcome(outcome, TAKEN_ENTRY,
                     $sformatf("(c) the reply repeated %0d snapshots after the previous one", REPEAT_GAPS[g]));
      sends++;
      wait_repeat_sent(sends, $sformatf("(c) the reply repeated %0d snapshots on", REPEAT_GAPS[g]));
    end

    // (d) the reply unchanged again, exactly 65,536 snapshots after the last one sent
    stage = "scenario (d)";
    last = last + 65536;
    pass_snapshots(last + 2);
    check_repeat_sends(sends, stage);
    offer(repeated_copy(last, 3'd1, 10'd300), outcome);
    expect_outcome(outcome, TAKEN_ENTRY, "(d) the reply repeated 65536 snapshots after a sent one");
    sends++;
    wait_repeat_sent(sends, "(d) the reply repeated 65536 snapshots on");

    // (e) a late copy of that reply
    stage = "scenario (e)";
    pass_snapshots(snap_total + 5);
    offer(repeated_copy(last + 3, 3'd5, 10'd320), outcome);
    expect_outcome(outcome, TAKEN_LATE, "(e) a copy from beam 5 arriving after the repeat of (d) was sent");

    // Everything pending goes out, then the counts
    stage = "the last replies";
    wait_snapshot(snap_total + DRAIN_SNAPSHOTS);
    check_repeat_sends(sends, "the end");
    if (third_beats != expected_sends)
      fail($sformatf("%0d replies on the stream, expected %0d", third_beats, expected_sends));
    if (sent_events != third_beats)
      fail($sformatf("REPLIES_SENT counted %0d, with %0d third beats on the stream", sent_events, third_beats));
    if (late_events != expected_late || expected_late != 2)
      fail($sformatf("LATE_COPIES counted %0d, expected 2", late_events));
    if (merged_events != expected_merged)
      fail($sformatf("MERGED counted %0d, expected %0d", merged_events, expected_merged));
    if (unmerged_events != 0)
      fail($sformatf("UNMERGED counted %0d, expected 0", unmerged_events));
    if (frees != copies)
      fail($sformatf("%0d slots freed for %0d copies", frees, copies));
    $display("MERGE AGE PASS: %0d replies sent (%0d third beats), %0d of them the repeated reply, %0d late copies, %0d merged, over %0d snapshots",
             sent_events, third_beats, repeat_sends, late_events, merged_events, snap_total - FIRST_SNAP);
    $finish;
  end

endmodule
