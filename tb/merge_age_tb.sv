// Unit testbench of merge_out with the real merge table, with the stream flowing, held and over long waits
module merge_age_tb;
  import msr_pkg::*;
  import msr_lp_pkg::*;

  // The repeated reply of the flowing run, on an index pair that no other reply there uses
  localparam logic [23:0] REPEAT_ADDRESS = 24'h4840D6;
  localparam logic [15:0] REPEAT_HASH = 16'h5A3C;
  localparam logic [7:0]  REPEAT_INDEX = REPEAT_ADDRESS[7:0] ^ REPEAT_HASH[7:0] ^ REPEAT_HASH[15:8];

  // The flowing run starts late in the snapshot numbers, so that its repeats already cross the wrap
  localparam longint FLOWING_FIRST = 'hE000;
  localparam int UNRELATED_SPACING = 600;
  localparam int SEND_SNAPSHOTS = 200;
  localparam int DRAIN_SNAPSHOTS = 3000;
  localparam int STALL_CYCLES = 300;
  localparam int STAGE_CYCLES = 1_200_000;
  localparam int REPEAT_GAPS [3] = '{4092, 4096, 4100};

  // Held streams and long waits
  localparam int HELD_COPY_SNAPSHOTS = 17_500;
  localparam longint SENT_LIFE = longint'(1) << 28;
  localparam longint SNAP_SPAN = longint'(1) << SNAP_FULL_W;
  localparam int SWEEP_SNAPSHOTS = 8192 + 256;
  localparam int MAX_COPIES = 2048;

  // The sweep steps every 32 snapshots, and the long-hold run puts P's last chip this far past a step
  localparam int SWEEP_PERIOD = 32;
  localparam int P_PHASE = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                  reply_valid = 1'b0;
  reply_lp_t             reply = '0;
  logic                  reply_ready;
  logic [SNAP_W-1:0]     snap_count;
  logic [EPOCH_W-1:0]    snap_epoch;
  logic [DEADLINE_W-1:0] deadline = DEADLINE_W'(DEADLINE_RESET);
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
    .snap_epoch    (snap_epoch),
    .deadline      (deadline),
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

  // Snapshot number, one step every 12 or 13 cycles. A run may jump it ahead, which the merge cannot tell
  // from a long wait as long as no entry crosses an age that the sweep acts on during the jump.
  longint                 snap_steps = 0;
  longint                 snap_offset = 0;
  int                     snap_cycles = 0;
  int                     snap_period = 12;
  logic [SNAP_FULL_W-1:0] snap_full;

  assign snap_full = SNAP_FULL_W'(snap_steps + snap_offset);
  assign snap_count = snap_full[SNAP_W-1:0];
  assign snap_epoch = snap_full[SNAP_FULL_W-1:SNAP_W];

  always @(posedge clk) begin
    if (rst_n) begin
      snap_cycles <= snap_cycles + 1;
      if (snap_cycles >= snap_period - 1) begin
        snap_cycles <= 0;
        snap_steps <= snap_steps + 1;
        snap_period <= 12 + int'($urandom_range(0, 1));
      end
    end
  end

  function automatic longint snap_now();
    return snap_steps + snap_offset;
  endfunction

  task automatic jump_to(input longint target);
    @(negedge clk);
    snap_offset = target - snap_steps;
  endtask

  // Candidate memory: grants three requests in four, data two cycles after the grant, read from the
  // records that the copies' slots hold
  logic [63:0]        cand_memory [NUM_SLOTS * 8];
  logic               grant_enable;
  logic               grant_hold = 1'b0;
  logic [1:0]         read_pipe;
  logic [CAND_AW-1:0] read_address;

  assign cm_gnt = cm_req && grant_enable && !grant_hold;
  assign cm_rvalid = read_pipe[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      grant_enable <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], cm_gnt};
      grant_enable <= $urandom_range(0, 3) != 0;
    end
  end

  always @(posedge clk) begin
    if (cm_gnt)
      read_address <= cm_addr;
    cm_rdata <= read_pipe[0] ? cand_memory[read_address] : {$urandom, $urandom};
  end

  // Verdict, and a limit on every stage of a run
  string  scenario = "";
  string  stage = "reset";
  longint cycles = 0;
  longint stage_start = 0;

  task automatic fail(input string what);
    $display("MERGE AGE FAIL: %s: %s, at snapshot %0d", scenario, what, snap_full);
    $error("MERGE AGE FAIL");
    $finish;
  endtask

  task automatic set_stage(input string what);
    stage = what;
    stage_start = cycles;
  endtask

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles - stage_start > STAGE_CYCLES)
      fail($sformatf("timed out waiting for %s", stage));
  end

  // Scoreboard. Each copy has a record of its own, whose time tag carries the copy's number in its low
  // 16 bits, and each reply is known by the number of its first copy.
  typedef enum {
    EXPECT_NEW,
    EXPECT_MERGED,
    EXPECT_LATE
  } expect_t;

  typedef enum {
    TAKEN_ENTRY,
    TAKEN_MERGED,
    TAKEN_LATE,
    TAKEN_UNMERGED
  } outcome_t;

  reply_lp_t   copy_fields [MAX_COPIES];
  logic [63:0] copy_words [MAX_COPIES][8];
  string       copy_name [MAX_COPIES];
  int          copy_reply [MAX_COPIES];
  int          reply_winner [MAX_COPIES];
  logic        reply_no_entry [MAX_COPIES];
  logic        reply_sent [MAX_COPIES];
  int          copies = 0;
  int          replies_taken = 0;
  int          replies_out = 0;
  int          open_replies = 0;
  int          expected_merged = 0;
  int          expected_late = 0;

  logic        slot_busy [NUM_SLOTS];
  logic        slot_due [NUM_SLOTS];
  int          slot_copy [NUM_SLOTS];
  int          busy_slots = 0;
  int          next_slot = 0;

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      TAKEN_ENTRY:  return "taken as a new reply";
      TAKEN_MERGED: return "merged";
      TAKEN_LATE:   return "dropped as a late copy";
      default:      return "taken without an entry";
    endcase
  endfunction

  function automatic string expect_name(input expect_t expected);
    case (expected)
      EXPECT_NEW:    return "taken as a new reply";
      EXPECT_MERGED: return "merged";
      default:       return "dropped as a late copy";
    endcase
  endfunction

  function automatic logic [15:0] hash_at(input logic [23:0] address, input logic [7:0] index);
    logic [7:0] high;
    high = 8'($urandom);
    return {high, address[7:0] ^ index ^ high};
  endfunction

  function automatic reply_lp_t reply_fields(input logic [23:0] address, input logic [15:0] hash,
                                             input logic long_reply, input longint last, input logic [2:0] beam,
                                             input int score);
    reply_lp_t copy;
    copy = '0;
    copy.long_reply = long_reply;
    copy.df = long_reply ? 5'd17 : 5'd4 + 5'($urandom_range(0, 1));
    copy.address = address;
    copy.hash = hash;
    copy.score = SCORE_W'(score);
    copy.flips = 2'($urandom_range(0, 2));
    copy.last_snap = SNAP_FULL_W'(last);
    copy.beam = beam;
    return copy;
  endfunction

  // A new copy in the lowest free slot from a rotating start, with a random record. Reply bits 0 to 4
  // hold the downlink format.
  task automatic make_copy(input reply_lp_t fields, input string name, output int id);
    int slot;
    if (copies == MAX_COPIES)
      fail("out of copy numbers");
    slot = -1;
    for (int k = 0; k < NUM_SLOTS && slot < 0; k++)
      if (!slot_busy[(next_slot + k) % NUM_SLOTS])
        slot = (next_slot + k) % NUM_SLOTS;
    if (slot < 0)
      fail("every slot is busy");
    next_slot = (slot + 1) % NUM_SLOTS;

    id = copies;
    copies++;
    fields.slot = SLOT_W'(slot);
    copy_fields[id] = fields;
    copy_name[id] = name;
    copy_reply[id] = -1;
    for (int w = 0; w < 8; w++)
      copy_words[id][w] = {$urandom, $urandom};
    for (int j = 0; j < 5; j++)
      copy_words[id][0][j] = fields.df[4 - j];
    copy_words[id][7][63:32] = {16'($urandom), 16'(id)};
    copy_words[id][7][4:0] = '0;
    for (int w = 0; w < 8; w++)
      cand_memory[slot * 8 + w] = copy_words[id][w];
    slot_busy[slot] = 1'b1;
    slot_due[slot] = 1'b0;
    slot_copy[slot] = id;
    busy_slots++;
  endtask

  // What a reply leaves with, from its copy's record and fields
  function automatic logic [2:0][63:0] expected_beats(input int id, input logic no_entry);
    logic [2:0][63:0] beat;
    reply_lp_t        copy;
    int               chunk;
    logic             value;
    copy = copy_fields[id];
    beat = '0;
    for (int n = 0; n < 112; n++) begin
      chunk = n / 8;
      value = copy_words[id][chunk / 2][(chunk % 2) * 32 + n % 8];
      if (n < 56 || copy.long_reply) begin
        if (n < 64)
          beat[0][63 - n] = value;
        else
          beat[1][127 - n] = value;
      end
    end
    beat[1][15] = copy.long_reply;
    beat[1][14:12] = copy.beam;
    beat[1][11:10] = copy.flips;
    beat[1][9:0] = copy.score;
    beat[2][63:32] = copy_words[id][7][63:32];
    beat[2][31:8] = copy.address;
    beat[2][7] = no_entry;
    beat[2][4:0] = copy.df;
    return beat;
  endfunction

  // The copy whose own beat this is, for the message of a mismatch
  function automatic string beat_owner(input int index, input logic [63:0] data);
    logic [2:0][63:0] beat;
    for (int id = 0; id < copies; id++) begin
      beat = expected_beats(id, 1'b0);
      if (index == 2 ? beat[2][63:8] == data[63:8] : beat[index] == data)
        return $sformatf(", which is that of %s", copy_name[id]);
    end
    return "";
  endfunction

  // Stream, slot and event monitors
  logic [2:0][63:0] beats;
  int               beat_index = 0;
  logic             beat_held = 1'b0;
  logic [63:0]      held_data;
  logic             held_last;
  int               repeat_sends = 0;
  int               third_beats = 0;
  int               sent_events = 0;
  int               late_events = 0;
  int               merged_events = 0;
  int               unmerged_events = 0;
  int               frees = 0;

  task automatic check_reply();
    int               id;
    int               group;
    logic [2:0][63:0] expected;
    id = int'(beats[2][47:32]);
    if (id >= copies || copy_words[id][7][63:32] != beats[2][63:32])
      fail($sformatf("a reply with time tag %h, which no copy has", beats[2][63:32]));
    group = copy_reply[id];
    if (group < 0)
      fail($sformatf("%s left the stream before the merge took it", copy_name[id]));
    if (reply_sent[group])
      fail($sformatf("%s was sent twice, the second time as %s", copy_name[group], copy_name[id]));
    if (reply_winner[group] != id)
      fail($sformatf("%s left with the time tag of %s, not of %s, the copy that should have won", copy_name[group],
                     copy_name[id], copy_name[reply_winner[group]]));
    expected = expected_beats(id, reply_no_entry[group]);
    for (int b = 0; b < 3; b++)
      if (beats[b] != expected[b])
        fail($sformatf("%s left with beat %0d %h, expected %h from %s%s", copy_name[group], b, beats[b],
                       expected[b], copy_name[id], beat_owner(b, beats[b])));
    reply_sent[group] = 1'b1;
    open_replies--;
    replies_out++;
    slot_due[copy_fields[id].slot] = 1'b1;
    if (copy_fields[id].address == REPEAT_ADDRESS)
      repeat_sends++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (beat_held && (!rpl_tvalid || rpl_tdata != held_data || rpl_tlast != held_last))
        fail("the stream changed a beat before it was taken");
      beat_held = rpl_tvalid && !rpl_tready;
      held_data = rpl_tdata;
      held_last = rpl_tlast;
      if (rpl_tvalid && rpl_tready) begin
        beats[beat_index] = rpl_tdata;
        if (rpl_tlast) begin
          if (beat_index != 2)
            fail($sformatf("a reply of %0d beats on the stream", beat_index + 1));
          beat_index = 0;
          third_beats++;
          check_reply();
        end else begin
          if (beat_index == 2)
            fail("a reply without rpl_tlast on its third beat");
          beat_index++;
        end
      end

      if (free_valid) begin
        if (!slot_busy[free_slot])
          fail($sformatf("slot %0d freed while no copy holds it", free_slot));
        if (!slot_due[free_slot])
          fail($sformatf("slot %0d freed while %s still needs it", free_slot, copy_name[slot_copy[free_slot]]));
        slot_busy[free_slot] = 1'b0;
        slot_due[free_slot] = 1'b0;
        busy_slots--;
        frees++;
      end

      sent_events += int'(ev_reply_sent);
      late_events += int'(ev_late_copy);
      merged_events += int'(ev_merged);
      unmerged_events += int'(ev_unmerged);
    end else begin
      beat_held = 1'b0;
    end
  end

  // Copies, handed over one at a time and held until taken, as crc_fix does
  task automatic present(input int id);
    @(negedge clk);
    reply = copy_fields[id];
    reply_valid = 1'b1;
  endtask

  task automatic score_copy(input int id, input int group, input expect_t expected, input outcome_t outcome);
    int winner;
    if (!(outcome == TAKEN_ENTRY && expected == EXPECT_NEW || outcome == TAKEN_MERGED && expected == EXPECT_MERGED
          || outcome == TAKEN_LATE && expected == EXPECT_LATE))
      fail($sformatf("%s was %s, not %s", copy_name[id], outcome_name(outcome), expect_name(expected)));
    case (outcome)
      TAKEN_MERGED: begin
        copy_reply[id] = group;
        winner = reply_winner[group];
        if (copy_fields[id].score > copy_fields[winner].score
            || (copy_fields[id].score == copy_fields[winner].score
                && copy_fields[id].beam < copy_fields[winner].beam)) begin
          reply_winner[group] = id;
          slot_due[copy_fields[winner].slot] = 1'b1;
        end else begin
          slot_due[copy_fields[id].slot] = 1'b1;
        end
        expected_merged++;
      end
      TAKEN_LATE: begin
        copy_reply[id] = group;
        slot_due[copy_fields[id].slot] = 1'b1;
        expected_late++;
      end
      default: begin
        copy_reply[id] = id;
        reply_winner[id] = id;
        reply_no_entry[id] = outcome == TAKEN_UNMERGED;
        reply_sent[id] = 1'b0;
        replies_taken++;
        open_replies++;
      end
    endcase
  endtask

  // Waits for the copy on reply to be taken. Its event comes in the cycle after.
  task automatic collect(input int id, input int group, input expect_t expected, output outcome_t outcome);
    set_stage($sformatf("the merge to take %s", copy_name[id]));
    while (!reply_ready)
      @(negedge clk);
    @(negedge clk);
    reply_valid = 1'b0;
    if (ev_merged)
      outcome = TAKEN_MERGED;
    else if (ev_late_copy)
      outcome = TAKEN_LATE;
    else if (ev_unmerged)
      outcome = TAKEN_UNMERGED;
    else
      outcome = TAKEN_ENTRY;
    score_copy(id, group, expected, outcome);
  endtask

  task automatic offer(input reply_lp_t fields, input string name, input int group, input expect_t expected,
                       output int id);
    outcome_t outcome;
    make_copy(fields, name, id);
    present(id);
    collect(id, group, expected, outcome);
  endtask

  task automatic wait_snapshot(input longint target);
    while (snap_now() < target)
      @(negedge clk);
  endtask

  task automatic wait_sent(input int group);
    longint limit;
    set_stage($sformatf("%s to leave the stream", copy_name[group]));
    limit = snap_now() + SEND_SNAPSHOTS;
    while (!reply_sent[group] && snap_now() < limit)
      @(negedge clk);
    if (!reply_sent[group])
      fail($sformatf("%s was never sent", copy_name[group]));
  endtask

  // Snapshots without traffic, as the sweep needs after a jump
  task automatic pass_quietly(input int snapshots, input string why);
    set_stage(why);
    wait_snapshot(snap_now() + snapshots);
  endtask

  // Counts at the start of a run
  int     base_copies;
  int     base_taken;
  int     base_out;
  int     base_third;
  int     base_sent;
  int     base_merged;
  int     base_late;
  int     base_unmerged;
  int     base_frees;
  int     base_expected_merged;
  int     base_expected_late;
  longint base_snap;
  int     scenarios_run = 0;
  longint snapshots_run = 0;

  // Each run starts from a core reset, which clears the merge table
  task automatic restart(input string name, input longint first_snap);
    @(negedge clk);
    scenario = name;
    reply_valid = 1'b0;
    rpl_tready = 1'b1;
    grant_hold = 1'b0;
    deadline = DEADLINE_W'(DEADLINE_RESET);
    rst_n = 1'b0;
    set_stage("reset");
    repeat (4) @(negedge clk);
    snap_offset = first_snap - snap_steps;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      slot_due[s] = 1'b0;
    end
    busy_slots = 0;
    open_replies = 0;
    beat_index = 0;
    base_copies = copies;
    base_taken = replies_taken;
    base_out = replies_out;
    base_third = third_beats;
    base_sent = sent_events;
    base_merged = merged_events;
    base_late = late_events;
    base_unmerged = unmerged_events;
    base_frees = frees;
    base_expected_merged = expected_merged;
    base_expected_late = expected_late;
    base_snap = first_snap;
    rst_n = 1'b1;
    set_stage("the merge table's clearing");
    wait (merge_ready);
    @(negedge clk);
  endtask

  // Everything goes out, then the counts: replies, merged and late copies as given (-1 for any), and
  // every count as the scoreboard has it
  task automatic close_scenario(input int replies, input int merged, input int late);
    longint limit;
    int     out;
    set_stage("the last replies");
    rpl_tready = 1'b1;
    grant_hold = 1'b0;
    limit = snap_now() + DRAIN_SNAPSHOTS;
    while ((open_replies != 0 || busy_slots != 0) && snap_now() < limit)
      @(negedge clk);
    repeat (200) @(negedge clk);
    if (open_replies != 0)
      fail($sformatf("%0d replies never left the stream", open_replies));
    if (busy_slots != 0)
      fail($sformatf("%0d slots never freed", busy_slots));
    out = replies_out - base_out;
    if (out != replies_taken - base_taken || (replies >= 0 && out != replies))
      fail($sformatf("%0d replies on the stream, expected %0d", out,
                     replies >= 0 ? replies : replies_taken - base_taken));
    if (third_beats - base_third != out)
      fail($sformatf("%0d third beats for %0d replies", third_beats - base_third, out));
    if (sent_events - base_sent != out)
      fail($sformatf("REPLIES_SENT counted %0d, with %0d replies on the stream", sent_events - base_sent, out));
    if (merged_events - base_merged != expected_merged - base_expected_merged
        || (merged >= 0 && merged_events - base_merged != merged))
      fail($sformatf("MERGED counted %0d, expected %0d", merged_events - base_merged,
                     merged >= 0 ? merged : expected_merged - base_expected_merged));
    if (late_events - base_late != expected_late - base_expected_late
        || (late >= 0 && late_events - base_late != late))
      fail($sformatf("LATE_COPIES counted %0d, expected %0d", late_events - base_late,
                     late >= 0 ? late : expected_late - base_expected_late));
    if (unmerged_events - base_unmerged != 0)
      fail($sformatf("UNMERGED counted %0d, expected 0", unmerged_events - base_unmerged));
    if (frees - base_frees != copies - base_copies)
      fail($sformatf("%0d slots freed for %0d copies", frees - base_frees, copies - base_copies));
    $display("merge age: %s: %0d replies sent, %0d merged, %0d late, %0d copies", scenario, out,
             merged_events - base_merged, late_events - base_late, copies - base_copies);
    scenarios_run++;
    snapshots_run += snap_steps + snap_offset - base_snap;
  endtask

  // Flowing stream: the repeated reply and other replies, each with its own address and away from the
  // repeated reply's index pair
  int     unrelated = 0;
  longint next_unrelated = 0;

  function automatic reply_lp_t repeated_copy(input longint last, input logic [2:0] beam, input int score);
    reply_lp_t copy;
    copy = reply_fields(REPEAT_ADDRESS, REPEAT_HASH, 1'b1, last, beam, score);
    copy.flips = '0;
    return copy;
  endfunction

  function automatic reply_lp_t unrelated_copy(input int number, input longint last);
    reply_lp_t copy;
    logic [23:0] address;
    logic [15:0] hash;
    address = 24'h700000 + 24'(number) * 24'h001357;
    hash = 16'($urandom);
    if ((address[7:1] ^ hash[7:1] ^ hash[15:9]) == REPEAT_INDEX[7:1])
      hash[1] = !hash[1];
    copy = reply_fields(address, hash, number % 3 != 0, last, 3'(number % 6), int'($urandom_range(100, 500)));
    copy.df = copy.long_reply ? 5'd17 : 5'd11;
    copy.flips = 2'(number % 3);
    return copy;
  endfunction

  // An unrelated reply, and for every fourth one a copy from the next beam a snapshot later
  task automatic offer_unrelated();
    reply_lp_t first;
    reply_lp_t second;
    int        first_id;
    int        id;
    first = unrelated_copy(unrelated, snap_now() - longint'($urandom_range(1, 20)));
    offer(first, $sformatf("unrelated reply %0d", unrelated), -1, EXPECT_NEW, first_id);
    if (unrelated % 4 == 1) begin
      wait_snapshot(snap_now() + 1);
      second = first;
      second.beam = 3'((int'(first.beam) + 1) % 6);
      second.last_snap = first.last_snap + 1'b1;
      second.score = first.score + 10'd7;
      offer(second, $sformatf("the copy of unrelated reply %0d", unrelated), first_id, EXPECT_MERGED, id);
    end
    unrelated++;
  endtask

  // Waits with unrelated traffic, one reply every UNRELATED_SPACING snapshots or so
  task automatic pass_snapshots(input longint target);
    while (snap_now() < target) begin
      if (snap_now() >= next_unrelated && snap_now() + 2 < target) begin
        offer_unrelated();
        next_unrelated = snap_now() + UNRELATED_SPACING + longint'($urandom_range(0, 50));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_repeat_sent(input int count, input string what);
    longint limit;
    set_stage(what);
    limit = snap_now() + SEND_SNAPSHOTS;
    while (repeat_sends < count && snap_now() < limit)
      @(negedge clk);
    if (repeat_sends < count)
      fail($sformatf("%s was never sent", what));
  endtask

  task automatic check_repeat_sends(input int count, input string when);
    if (repeat_sends != count)
      fail($sformatf("the repeated reply was sent %0d times by %s, not %0d", repeat_sends, when, count));
  endtask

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

  task automatic run_flowing();
    int     id;
    int     first_id;
    longint last;
    longint first_last;
    int     sends;

    restart("flowing stream", FLOWING_FIRST);
    repeat_sends = 0;
    next_unrelated = snap_now() + 10;

    // (a) a copy from another beam two snapshots later, while the reply is pending
    set_stage("scenario (a)");
    pass_snapshots(snap_now() + 300);
    first_last = snap_now() - 2;
    offer(repeated_copy(first_last, 3'd1, 300), "(a) the first copy of the reply", -1, EXPECT_NEW, first_id);
    wait_snapshot(snap_now() + 1);
    offer_unrelated();
    wait_snapshot(first_last + 4);
    offer(repeated_copy(first_last + 2, 3'd4, 280), "(a) a copy from beam 4 two snapshots later", first_id,
          EXPECT_MERGED, id);
    stall_armed = 1'b1;
    wait_repeat_sent(1, "(a) the reply");
    sends = 1;

    // (b) a copy three snapshots after the last chip, once the reply is sent
    set_stage("scenario (b)");
    pass_snapshots(snap_now() + 5);
    offer(repeated_copy(first_last + 3, 3'd2, 350), "(b) a copy from beam 2 arriving after the reply was sent",
          first_id, EXPECT_LATE, id);

    // (c) the reply unchanged again, each time a little less, exactly or a little more than 4,096 snapshots on
    last = first_last;
    foreach (REPEAT_GAPS[g]) begin
      set_stage($sformatf("scenario (c), %0d snapshots on", REPEAT_GAPS[g]));
      last = last + REPEAT_GAPS[g];
      pass_snapshots(last + 2);
      check_repeat_sends(sends, stage);
      offer(repeated_copy(last, 3'd1, 300),
            $sformatf("(c) the reply repeated %0d snapshots after the previous one", REPEAT_GAPS[g]), -1,
            EXPECT_NEW, first_id);
      sends++;
      wait_repeat_sent(sends, $sformatf("(c) the reply repeated %0d snapshots on", REPEAT_GAPS[g]));
    end

    // (d) the reply unchanged again, exactly 65,536 snapshots after the last one sent
    set_stage("scenario (d)");
    last = last + 65536;
    pass_snapshots(last + 2);
    check_repeat_sends(sends, stage);
    offer(repeated_copy(last, 3'd1, 300), "(d) the reply repeated 65536 snapshots after a sent one", -1, EXPECT_NEW,
          first_id);
    sends++;
    wait_repeat_sent(sends, "(d) the reply repeated 65536 snapshots on");

    // (e) a late copy of that reply
    set_stage("scenario (e)");
    pass_snapshots(snap_now() + 5);
    offer(repeated_copy(last + 3, 3'd5, 320), "(e) a copy from beam 5 arriving after the repeat of (d) was sent",
          first_id, EXPECT_LATE, id);

    close_scenario(-1, -1, 2);
    check_repeat_sends(sends, "the end");
  endtask

  // A reply on its way out with its first beat held, four replies pending behind it, and all five
  // unchanged again 65,535 to 65,538 snapshots later, while the stream is still held
  task automatic run_held_repeats();
    int          a_id;
    int          b_id [4];
    int          id;
    longint      a_last;
    longint      b_last [4];
    logic [23:0] address [4];
    logic [15:0] hash [4];
    logic [15:0] a_hash;

    restart("held stream, repeats 65,536 on", 'h1_F000);
    set_stage("reply A");
    a_hash = hash_at(24'hA1A2A3, 8'h10);
    rpl_tready = 1'b0;
    a_last = snap_now() - 2;
    offer(reply_fields(24'hA1A2A3, a_hash, 1'b0, a_last, 3'd1, 300), "A", -1, EXPECT_NEW, a_id);
    set_stage("A's first beat");
    wait (rpl_tvalid);
    for (int k = 0; k < 4; k++) begin
      b_last[k] = a_last + 200 + 60 * k;
      address[k] = 24'hB10000 + 24'(k * 'h0101);
      hash[k] = hash_at(address[k], 8'h20 + 8'(2 * k));
      set_stage($sformatf("reply B%0d", k + 1));
      wait_snapshot(b_last[k] + 2);
      offer(reply_fields(address[k], hash[k], 1'b0, b_last[k], 3'(2 + k), 300), $sformatf("B%0d", k + 1), -1,
            EXPECT_NEW, b_id[k]);
    end

    set_stage("A again");
    wait_snapshot(a_last + 65537 + 2);
    if (replies_out != base_out)
      fail("a reply left while the stream was held");
    offer(reply_fields(24'hA1A2A3, a_hash, 1'b0, a_last + 65537, 3'd1, 300),
          "A again 65,537 snapshots on", -1, EXPECT_NEW, id);
    for (int k = 0; k < 4; k++) begin
      set_stage($sformatf("B%0d again", k + 1));
      wait_snapshot(b_last[k] + 65535 + k + 2);
      offer(reply_fields(address[k], hash[k], 1'b0, b_last[k] + 65535 + k, 3'(2 + k), 300),
            $sformatf("B%0d again %0d snapshots on", k + 1, 65535 + k), -1, EXPECT_NEW, id);
    end

    pass_quietly(1200, "the release of the stream");
    close_scenario(10, 0, 0);
  endtask

  // Sixteen places taken and the stream held, while X's second copy waits on reply for 17,500 snapshots.
  // X is either pending behind fifteen others, or the one on its way out.
  task automatic run_held_copy(input logic x_leaving);
    int          x_id;
    int          copy_id;
    int          id;
    longint      x_last;
    logic [23:0] x_address;
    logic [15:0] x_hash;
    outcome_t    outcome;

    restart(x_leaving ? "held copy of a reply on its way out" : "held copy of a pending reply", 'h2_C000);
    rpl_tready = 1'b0;
    x_address = 24'h5C5C40;
    x_hash = hash_at(x_address, 8'h40);
    for (int k = 0; k < 16; k++) begin
      if (k == (x_leaving ? 0 : 15)) begin
        set_stage("X");
        x_last = snap_now() - 2;
        offer(reply_fields(x_address, x_hash, 1'b0, x_last, 3'd0, 400), "X", -1, EXPECT_NEW, x_id);
      end else begin
        set_stage($sformatf("reply U%0d", k));
        offer(reply_fields(24'hC00000 + 24'(k * 'h010203), hash_at(24'hC00000 + 24'(k * 'h010203), 8'h80 + 8'(2 * k)),
                           1'b0, snap_now() - 2, 3'(k % 6), int'($urandom_range(200, 450))),
              $sformatf("U%0d", k), -1, EXPECT_NEW, id);
      end
      if (k == 0) begin
        set_stage("the first beat of the first reply");
        wait (rpl_tvalid);
      end
      wait_snapshot(snap_now() + 5);
    end

    make_copy(reply_fields(x_address, x_hash, 1'b0, x_last + 2, 3'd3, 340), "X's second copy", copy_id);
    present(copy_id);
    set_stage("the hold");
    while (snap_now() < x_last + HELD_COPY_SNAPSHOTS) begin
      if (reply_ready)
        fail("X's second copy was taken while all 16 pending places were taken");
      @(negedge clk);
    end
    rpl_tready = 1'b1;
    collect(copy_id, x_id, x_leaving ? EXPECT_LATE : EXPECT_MERGED, outcome);
    close_scenario(16, x_leaving ? 0 : 1, x_leaving ? 1 : 0);
  endtask

  // RV-1: A leaves from entry i while R takes that entry and R's copies merge. C fills entry i ^ 1 first.
  // A is held on its way out by the stream, or by the candidate memory with the stream flowing.
  task automatic run_shared_entry(input logic memory_stall);
    int          c_id;
    int          a_id;
    int          r_id;
    int          id;
    longint      r_last;
    logic [7:0]  index;
    logic [23:0] r_address;
    logic [15:0] r_hash;

    restart(memory_stall ? "shared entry, sender held by memory" : "shared entry, stream held", 'h7_FF00);
    deadline = '0;
    index = 8'h64;
    set_stage("reply C");
    offer(reply_fields(24'h3C3C3C, hash_at(24'h3C3C3C, index ^ 8'd1), 1'b1, snap_now() - 2, 3'd2, 320), "C", -1,
          EXPECT_NEW, c_id);
    wait_sent(c_id);

    wait_snapshot(snap_now() + 20);
    if (memory_stall)
      grant_hold = 1'b1;
    else
      rpl_tready = 1'b0;
    set_stage("reply A");
    offer(reply_fields(24'hA5A5A5, hash_at(24'hA5A5A5, index), 1'b1, snap_now() - 2, 3'd0, 250), "A", -1,
          EXPECT_NEW, a_id);
    set_stage("A on its way out");
    if (memory_stall)
      wait (cm_req);
    else
      wait (rpl_tvalid);

    wait_snapshot(snap_now() + 10);
    r_address = 24'h7E7E7E;
    r_hash = hash_at(r_address, index);
    r_last = snap_now() - 2;
    offer(reply_fields(r_address, r_hash, 1'b1, r_last, 3'd1, 200), "R with weak bits", -1, EXPECT_NEW, r_id);
    wait_snapshot(r_last + 4);
    offer(reply_fields(r_address, r_hash, 1'b1, r_last + 2, 3'd4, 420), "R' clean", r_id, EXPECT_MERGED, id);
    offer(reply_fields(r_address, r_hash, 1'b1, r_last + 1, 3'd5, 150), "R'' weaker", r_id, EXPECT_MERGED, id);

    pass_quietly(250, "the release of A");
    close_scenario(3, 2, 0);
  endtask

  // Sent entries over long waits, across the wrap of the 29-bit snapshot number: late copies up to the life
  // of a sent entry, copies that alias by a multiple of 2^29 snapshots, and the sweep clearing each entry
  // once it is 2^28 snapshots old. A jump that lands just past 2^28 stands for a sweep that has not reached
  // the entry yet.
  task automatic run_long_sent();
    int          x_id;
    int          y_id;
    int          id;
    longint      x_last;
    longint      y_last;
    logic [23:0] x_address;
    logic [15:0] x_hash;
    logic [23:0] y_address;
    logic [15:0] y_hash;

    restart("long waits after a sent reply", 'h1234_5000);
    x_address = 24'h0A0B0C;
    x_hash = hash_at(x_address, 8'h50);
    y_address = 24'h0D0E0F;
    y_hash = hash_at(y_address, 8'h70);

    set_stage("reply X");
    x_last = snap_now() - 2;
    offer(reply_fields(x_address, x_hash, 1'b1, x_last, 3'd2, 300), "X", -1, EXPECT_NEW, x_id);
    wait_sent(x_id);

    jump_to(snap_now() + (longint'(1) << 27));
    offer(reply_fields(x_address, x_hash, 1'b1, x_last + 2, 3'd3, 330), "a copy of X 2^27 snapshots old", x_id,
          EXPECT_LATE, id);

    // Copies held 2^29 snapshots look as recent as Y
    set_stage("reply Y");
    y_last = snap_now() - 2;
    offer(reply_fields(y_address, y_hash, 1'b0, y_last, 3'd4, 300), "Y", -1, EXPECT_NEW, y_id);
    wait_sent(y_id);
    offer(reply_fields(y_address, y_hash, 1'b0, y_last - SNAP_SPAN, 3'd1, 310),
          "a copy of Y held 2^29 snapshots, at the limit where copies alias", y_id, EXPECT_LATE, id);
    offer(reply_fields(y_address, y_hash, 1'b0, y_last - SNAP_SPAN - 5, 3'd2, 300),
          "a copy with a last chip 2^29 + 5 snapshots before Y's", -1, EXPECT_NEW, id);
    wait_sent(id);

    // X's entry goes, and a copy as old as that is sent again
    jump_to(x_last + SENT_LIFE - 64);
    pass_quietly(SWEEP_SNAPSHOTS, "a round of the sweep past X's 2^28th snapshot");
    offer(reply_fields(x_address, x_hash, 1'b1, x_last, 3'd1, 310),
          "a copy of X 2^28 snapshots old after the sweep, sent again at the limit of a sent entry's life", -1,
          EXPECT_NEW, id);
    wait_sent(id);
    offer(reply_fields(y_address, y_hash, 1'b0, y_last + 1, 3'd5, 280), "a copy of Y 2^27 snapshots old", y_id,
          EXPECT_LATE, id);

    // Either side of the life of Y's entry, before the sweep reaches it
    jump_to(y_last + SENT_LIFE - 20);
    offer(reply_fields(y_address, y_hash, 1'b0, y_last + 4, 3'd3, 290), "a copy of Y 2^28 - 24 snapshots old",
          y_id, EXPECT_LATE, id);
    wait_snapshot(y_last - 4 + SENT_LIFE);
    offer(reply_fields(y_address, y_hash, 1'b0, y_last - 4, 3'd0, 320),
          "a copy of Y 2^28 snapshots old, sent again at the limit of a sent entry's life", -1, EXPECT_NEW, id);
    wait_sent(id);
    jump_to(y_last + SENT_LIFE + 102);
    offer(reply_fields(y_address, y_hash, 1'b0, y_last + SENT_LIFE + 100, 3'd4, 300),
          "Y again 2^28 + 100 snapshots on", -1, EXPECT_NEW, id);
    wait_sent(id);

    pass_quietly(SWEEP_SNAPSHOTS, "a round of the sweep past Y's 2^28th snapshot");
    jump_to(x_last + SNAP_SPAN + 10);
    offer(reply_fields(x_address, x_hash, 1'b1, x_last + SNAP_SPAN, 3'd2, 300), "X again 2^29 snapshots on", -1,
          EXPECT_NEW, id);
    wait_sent(id);

    close_scenario(7, 0, 4);
  endtask

  // Pending and leaving replies over long holds, across the wrap of the 29-bit snapshot number: A on its
  // way out for 2^29 snapshots, and P and Q pending for nearly as long
  task automatic run_long_held();
    int          a_id;
    int          p_id;
    int          q_id;
    int          again_id;
    int          id;
    longint      a_last;
    longint      p_last;
    longint      q_last;
    logic [23:0] a_address;
    logic [15:0] a_hash;
    logic [23:0] p_address;
    logic [15:0] p_hash;
    logic [23:0] q_address;
    logic [15:0] q_hash;

    restart("long holds of the stream", 'h1FFF_F000);
    a_address = 24'h1A1A1A;
    a_hash = hash_at(a_address, 8'h30);
    p_address = 24'h2B2B2B;
    p_hash = hash_at(p_address, 8'h32);
    q_address = 24'h3C3D3E;
    q_hash = hash_at(q_address, 8'h34);

    rpl_tready = 1'b0;
    set_stage("reply A");
    a_last = snap_now() - 2;
    offer(reply_fields(a_address, a_hash, 1'b1, a_last, 3'd0, 300), "A", -1, EXPECT_NEW, a_id);
    set_stage("A's first beat");
    wait (rpl_tvalid);
    p_last = a_last + 1000;
    p_last += (P_PHASE - p_last) & (SWEEP_PERIOD - 1);
    wait_snapshot(p_last + 2);
    offer(reply_fields(p_address, p_hash, 1'b0, p_last, 3'd1, 300), "P", -1, EXPECT_NEW, p_id);
    q_last = a_last + 1100;
    wait_snapshot(q_last + 2);
    offer(reply_fields(q_address, q_hash, 1'b1, q_last, 3'd2, 220), "Q", -1, EXPECT_NEW, q_id);

    // The sweep meets A's entry past its 2^28th snapshot while A is still on its way out, and leaves the
    // pending entries alone
    jump_to(q_last + SENT_LIFE);
    pass_quietly(SWEEP_SNAPSHOTS, "a round of the sweep past the 2^28th snapshot of A and Q");
    offer(reply_fields(q_address, q_hash, 1'b1, q_last + 1, 3'd3, 380), "a copy of Q held 2^28 snapshots", q_id,
          EXPECT_MERGED, id);
    jump_to(p_last + SNAP_SPAN - 200);
    offer(reply_fields(p_address, p_hash, 1'b0, p_last + 2, 3'd4, 290), "a copy of P held 2^29 - 200 snapshots",
          p_id, EXPECT_MERGED, id);
    jump_to(a_last + SNAP_SPAN + 4);
    offer(reply_fields(a_address, a_hash, 1'b1, a_last + SNAP_SPAN + 2, 3'd0, 300),
          "A again 2^29 snapshots on while A is on its way out", -1, EXPECT_NEW, id);

    // P leaves less than 2^29 snapshots after its last chip and empties its entry, so that a new
    // transmission 2^29 snapshots after P is new. No sweep falls between P's departure and that
    // transmission, which would clear an entry marked sent in error.
    wait_snapshot(p_last + SNAP_SPAN - P_PHASE + 1);
    rpl_tready = 1'b1;
    wait_sent(p_id);
    if (snap_now() >= p_last + SNAP_SPAN)
      fail("P left 2^29 snapshots after its last chip or later");
    wait_snapshot(p_last + SNAP_SPAN + 2);
    offer(reply_fields(p_address, p_hash, 1'b0, p_last + SNAP_SPAN, 3'd1, 300), "P again 2^29 snapshots on", -1,
          EXPECT_NEW, again_id);
    offer(reply_fields(p_address, p_hash, 1'b0, p_last + 3, 3'd5, 250),
          "a copy of P held 2^29 snapshots, at the limit where copies alias", again_id, EXPECT_MERGED, id);

    close_scenario(5, 3, 0);
  endtask

  // Runs, all of them or the one named by +scenario
  string only = "";
  int    selected = 0;

  function automatic logic chosen(input string name);
    if (only == "" || only == name) begin
      selected++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin : main
    void'($value$plusargs("scenario=%s", only));
    if (chosen("flowing"))
      run_flowing();
    if (chosen("held-repeats"))
      run_held_repeats();
    if (chosen("held-copy-pending"))
      run_held_copy(1'b0);
    if (chosen("held-copy-leaving"))
      run_held_copy(1'b1);
    if (chosen("shared-entry-stream"))
      run_shared_entry(1'b0);
    if (chosen("shared-entry-memory"))
      run_shared_entry(1'b1);
    if (chosen("long-sent"))
      run_long_sent();
    if (chosen("long-held"))
      run_long_held();
    scenario = "the end";
    if (selected == 0)
      fail($sformatf("no run named %s", only));
    $display("MERGE AGE PASS: %0d runs, %0d replies, each its winning copy, %0d merged, %0d late, over %0d snapshots",
             scenarios_run, replies_out, merged_events, late_events, snapshots_run);
    $finish;
  end

endmodule
