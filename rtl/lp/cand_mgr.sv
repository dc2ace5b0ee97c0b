// Candidate manager
//
// A detection takes the lowest free of the 128 record slots and one of the eight candidate entries of its
// slicer, so a slicer with all eight entries taken is at the load bound. An entry holds what slicing needs
// (slot, beam, first snapshot and its epoch, next chunk, level, mode) until the candidate's last job has left, while the
// slot stays busy until its record is no longer read. Pass results step each entry through its chunks and
// decide after chunk 0 whether the reply stops at bit 55, goes on to bit 111, or does both.
//
// Scheduling: every slicer visits its eight entries in a 10-cycle round, judging readiness, staleness and
// age against the last snapshot written at the start of the round, and sorts the ready chunks by age and
// then by slot. At the end of the round, if the slicer has no pass waiting, the oldest chunk sets the pass
// base g and the next three oldest ready chunks whose first snapshot lies in g to g + 8 join it. A
// candidate whose weak bit 0 read as 0 holds chunk 13 back until its 56-bit job has been judged.
module cand_mgr
  import msr_pkg::*;
  import msr_lp_pkg::*;
#(
  parameter int NUM_BEAMS = 6
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          mag_valid,
  input  logic [31:0]                                   mag_tb,
  input  logic [NUM_BEAMS-1:0]                          det_valid,
  input  logic [NUM_BEAMS-1:0][LEVEL_W-1:0]             det_level,
  input  logic [NUM_BEAMS-1:0][SNAP_W-1:0]              det_first,
  input  logic [SNAP_W-1:0]                             written_snap,
  input  logic [SNAP_FULL_W-1:0]                        snap_full,
  input  logic                                          written_valid,

  output logic [NUM_SLICERS-1:0]                        pass_valid,
  output pass_cmd_t [NUM_SLICERS-1:0]                   pass_cmd,
  input  logic [NUM_SLICERS-1:0]                        pass_ready,
  input  logic [NUM_SLICERS-1:0]                        pass_done_valid,
  input  pass_done_t [NUM_SLICERS-1:0][PASS_MEMBERS-1:0] pass_done,

  output logic                                          hw_req,
  output logic [CAND_AW-1:0]                            hw_addr,
  output logic [63:0]                                   hw_data,
  output logic [63:0]                                   hw_mask,
  input  logic                                          hw_gnt,

  output logic                                          job_valid,
  output crc_job_lp_t                                   job,
  input  logic                                          job_ready,
  input  logic                                          result_valid,
  input  crc_result_t                                   result,
  input  logic                                          free_valid,
  input  logic [SLOT_W-1:0]                             free_slot,

  output logic                                          ev_detection,
  output logic                                          ev_dropped_no_slot,
  output logic                                          ev_dropped_load,
  output logic                                          ev_overwritten
);

  localparam int ENTRIES = LOAD_BOUND;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int BEAM_W = 3;
  localparam int SLICER_W = 2;
  localparam int KEY_W = 10;
  localparam int LAST_CHUNK = 13;
  localparam int SHORT_LAST_CHUNK = 6;
  localparam int JOB_FIFO_DEPTH = 4;

  // A round visits the entries in phases 0 to 7, inserts the last one in phase 8 and forms in phase 9
  localparam int ROUND_PHASES = ENTRIES + 2;
  localparam int PHASE_W = $clog2(ROUND_PHASES);
  localparam logic [PHASE_W-1:0] FORM_PHASE = PHASE_W'(ROUND_PHASES - 1);

  // Snapshots from a candidate's first preamble sample to the last chip of a 56- and a 112-bit reply
  localparam logic [SNAP_W-1:0] SHORT_LAST_CHIP = SNAP_W'(64 + 8 * 56 - 1);
  localparam logic [SNAP_W-1:0] LONG_LAST_CHIP = SNAP_W'(64 + 8 * 112 - 1);

  // A chunk is ready once the snapshot 63 after its first is written
  localparam logic signed [SNAP_W-1:0] READY_AGE = SNAP_W'(63);
  localparam logic signed [SNAP_W-1:0] STALE_LIMIT = SNAP_W'(STALE_AGE);

  // Candidate modes, set when chunk 0 is done
  localparam logic [1:0] MODE_SHORT = 2'd0;
  localparam logic [1:0] MODE_LONG = 2'd1;
  localparam logic [1:0] MODE_DUAL = 2'd2;
  localparam logic [1:0] MODE_EXTENDED = 2'd3;

  // State

  logic [NUM_SLOTS-1:0]                                 slot_busy;

  logic [NUM_SLICERS-1:0][ENTRIES-1:0]                  entry_valid;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0]                  entry_slicing;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0]                  entry_in_flight;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0]                  entry_job_due;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0]                  entry_frees_slot;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0]                  entry_beam_sel;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0][SLOT_W-1:0]      entry_slot;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0][SNAP_W-1:0]      entry_first;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0][EPOCH_W-1:0]     entry_epoch;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0][3:0]             entry_chunk;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0][LEVEL_W-1:0]     entry_level;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0][1:0]             entry_mode;

  // Detection bank

  logic [31:0]                           tag_latch;
  logic [31:0]                           det_tag;
  logic [NUM_BEAMS-1:0]                  held_pending;
  logic [NUM_BEAMS-1:0][LEVEL_W-1:0]     held_level;
  logic [NUM_BEAMS-1:0][SNAP_W-1:0]      held_first;
  logic [NUM_BEAMS-1:0][31:0]            held_tag;

  // The tag is the time base of the snapshot whose magnitude gave the detection
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (mag_valid),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_latch <= mag_tb;
  end

  assign det_tag = mag_valid ? mag_tb : tag_latch;

  // Admission

  logic                      take;
  logic                      admit;
  logic [BEAM_W-1:0]         take_beam;
  logic [SLICER_W-1:0]       take_slicer;
  logic                      any_held;
  logic [ENTRIES-1:0]        take_entries;
  logic                      entry_found;
  logic [ENTRY_W-1:0]        entry_index;
  logic                      load_full;
  logic [15:0]               group_free;
  logic [3:0]                free_group;
  logic                      free_found;
  logic [SLOT_W-1:0]         free_index;
  logic                      header_free;
  logic [SLOT_W-1:0]         header_slot;
  logic [58:0]               header_fields;

  always_comb begin
    any_held = 1'b0;
    take_beam = '0;
    for (int b = NUM_BEAMS - 1; b >= 0; b--) begin
      if (held_pending[b]) begin
        any_held = 1'b1;
        take_beam = BEAM_W'(b);
      end
    end
  end

  assign take_slicer = take_beam[BEAM_W-1:1];

  always_comb begin
    take_entries = '1;
    for (int m = 0; m < NUM_SLICERS; m++) begin
      if (take_slicer == SLICER_W'(m)) begin
        take_entries = entry_valid[m];
      end
    end
    entry_found = 1'b0;
    entry_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!take_entries[e]) begin
        entry_found = 1'b1;
        entry_index = ENTRY_W'(e);
      end
    end
  end

  // Lowest free slot, in two levels of eight
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = slot_busy[8*g +: 8] != 8'hFF;
    end
    free_found = |group_free;
    free_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        free_group = 4'(g);
      end
    end
    free_index = {free_group, 3'd0};
    for (int s = 7; s >= 0; s--) begin
      if (!slot_busy[{free_group, 3'(s)}]) begin
        free_index = {free_group, 3'(s)};
      end
    end
  end

  // Epoch of the detection's first sample: a detection is taken within a few snapshots of its first
  // sample, so its distance from the current snapshot number fits in 16 bits
  logic [SNAP_FULL_W-1:0] take_first_full;

  assign take_first_full = snap_full - SNAP_FULL_W'(SNAP_W'(snap_full[SNAP_W-1:0] - held_first[take_beam]));

  assign load_full = !entry_found;
  assign header_free = !hw_req || hw_gnt;

  // A detection that will be admitted waits for the header register, a dropped one does not
  assign take = any_held && (load_full || !free_found || header_free);
  assign admit = take && !load_full && free_found;

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (det_valid != '0 || take),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pending <= '0;
    end else begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        if (det_valid[b]) begin
          held_pending[b] <= 1'b1;
        end else if (take && take_beam == BEAM_W'(b)) begin
          held_pending[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_held
    logic held_clk;

    clock_gate u_held_gate (
      .clk     (clk),
      .enable  (det_valid[b]),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    logic [LEVEL_W-1:0] level_q;
    logic [SNAP_W-1:0]  first_q;
    logic [31:0]        tag_q;

    always_ff @(posedge held_clk) begin
      level_q <= det_level[b];
      first_q <= det_first[b];
      tag_q <= det_tag;
    end

    assign held_level[b] = level_q;
    assign held_first[b] = first_q;
    assign held_tag[b] = tag_q;
  end

  // Header write to record word 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_req <= 1'b0;
    end else if (admit) begin
      hw_req <= 1'b1;
    end else if (hw_gnt) begin
      hw_req <= 1'b0;
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (admit),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_slot <= free_index;
    header_fields <= {held_tag[take_beam], held_first[take_beam], held_level[take_beam], take_beam};
  end

  assign hw_addr = {header_slot, 3'(HDR_WORD)};
  assign hw_data = {header_fields, 5'd0};
  assign hw_mask = '1;

  // Scan phase and round reference

  logic [PHASE_W-1:0]        phase;
  logic [PHASE_W-1:0]        insert_phase;
  logic [SNAP_W-1:0]         round_ref;
  logic                      round_ref_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      round_ref_valid <= 1'b0;
    end else begin
      phase <= phase == FORM_PHASE ? '0 : phase + 1'b1;
      if (phase == FORM_PHASE) begin
        round_ref_valid <= written_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    insert_phase <= phase;
  end

  logic ref_clk;

  clock_gate u_ref_gate (
    .clk     (clk),
    .enable  (phase == FORM_PHASE),
    .scan_en (scan_en),
    .gclk    (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    round_ref <= written_snap;
  end

  // CRC results and frees. A result for a slot that still has an entry belongs to the 56-bit job of a
  // candidate that goes on to bit 111.

  logic [NUM_SLICERS-1:0][ENTRIES-1:0]  result_hit;
  logic [NUM_SLICERS-1:0][ENTRIES-1:0]  free_hit;
  logic                                 result_release;
  logic                                 free_release;

  always_comb begin
    for (int m = 0; m < NUM_SLICERS; m++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        result_hit[m][e] = result_valid && entry_valid[m][e] && entry_slicing[m][e]
                           && entry_mode[m][e] == MODE_DUAL && entry_slot[m][e] == result.slot;
        free_hit[m][e] = free_valid && entry_valid[m][e] && entry_slot[m][e] == free_slot;
      end
    end
  end

  assign result_release = result_valid && !result.accepted && result_hit == '0;
  assign free_release = free_valid && free_hit == '0;

  // Job FIFO to crc_fix, one job a cycle

  logic [ENTRIES-1:0]                   push_due;
  logic [SLOT_W-1:0]                    push_slot;
  logic                                 push_beam_sel;
  logic [SNAP_W-1:0]                    push_first;
  logic [EPOCH_W-1:0]                   push_epoch;
  logic [1:0]                           push_mode;
  logic                                 push_found;
  logic [SLICER_W-1:0]                  push_slicer;
  logic [ENTRY_W-1:0]                   push_entry;
  logic                                 job_push;
  logic                                 job_pop;
  crc_job_lp_t                          push_job;
  crc_job_lp_t [JOB_FIFO_DEPTH-1:0]     job_queue;
  localparam int JOB_COUNT_W = $clog2(JOB_FIFO_DEPTH + 1);

  logic [JOB_COUNT_W-1:0]               job_count;

  // The slicers take turns a cycle each, which keeps the pick to eight entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_slicer <= '0;
    end else begin
      push_slicer <= push_slicer == SLICER_W'(NUM_SLICERS - 1) ? '0 : push_slicer + 1'b1;
    end
  end

  always_comb begin
    push_due = '0;
    for (int m = 0; m < NUM_SLICERS; m++) begin
      if (push_slicer == SLICER_W'(m)) begin
        push_due = entry_job_due[m];
      end
    end
    push_found = 1'b0;
    push_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (push_due[e]) begin
        push_found = 1'b1;
        push_entry = ENTRY_W'(e);
      end
    end

    push_slot = '0;
    push_beam_sel = 1'b0;
    push_first = '0;
    push_epoch = '0;
    push_mode = '0;
    for (int m = 0; m < NUM_SLICERS; m++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (push_slicer == SLICER_W'(m) && push_entry == ENTRY_W'(e)) begin
          push_slot = entry_slot[m][e];
          push_beam_sel = entry_beam_sel[m][e];
          push_first = entry_first[m][e];
          push_epoch = entry_epoch[m][e];
          push_mode = entry_mode[m][e];
        end
      end
    end
  end

  // The job's last chip is the whole snapshot number, the entry's first sample extended by its epoch
  always_comb begin
    push_job.slot = push_slot;
    push_job.beam = {push_slicer, push_beam_sel};
    case (push_mode)
      MODE_LONG: begin
        push_job.kind = JOB_LONG;
        push_job.last_snap = {push_epoch, push_first} + SNAP_FULL_W'(LONG_LAST_CHIP);
      end
      MODE_EXTENDED: begin
        push_job.kind = JOB_EXTENDED;
        push_job.last_snap = {push_epoch, push_first} + SNAP_FULL_W'(LONG_LAST_CHIP);
      end
      default: begin
        push_job.kind = JOB_SHORT;
        push_job.last_snap = {push_epoch, push_first} + SNAP_FULL_W'(SHORT_LAST_CHIP);
      end
    endcase
  end

  assign job_push = push_found && job_count != JOB_COUNT_W'(JOB_FIFO_DEPTH);
  assign job_pop = job_valid && job_ready;
  assign job_valid = job_count != '0;
  assign job = job_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + JOB_COUNT_W'(job_push) - JOB_COUNT_W'(job_pop);
    end
  end

  for (genvar q = 0; q < JOB_FIFO_DEPTH; q++) begin : g_job
    logic job_load;
    logic job_clk;

    assign job_load = job_push && int'(job_count) - int'(job_pop) == q;

    clock_gate u_job_gate (
      .clk     (clk),
      .enable  (job_load || job_pop),
      .scan_en (scan_en),
      .gclk    (job_clk)
    );

    if (q < JOB_FIFO_DEPTH - 1) begin : g_shift
      always_ff @(posedge job_clk) begin
        job_queue[q] <= job_load ? push_job : job_queue[q + 1];
      end
    end else begin : g_last
      always_ff @(posedge job_clk) begin
        job_queue[q] <= push_job;
      end
    end
  end

  // Per-slicer entries, scan, list and pass

  logic [NUM_SLICERS-1:0]               stale_found;
  logic [NUM_SLICERS-1:0]               stale_act;
  logic [NUM_SLICERS-1:0]               release_free_found;
  logic [NUM_SLICERS-1:0][SLOT_W-1:0]   release_free_slot;
  logic [NUM_SLICERS-1:0]               release_free_take;
  logic [SLOT_W-1:0]                    release_slot;

  // One overwritten chunk a cycle, the lowest slicer first. The others are found again next round.
  always_comb begin
    stale_act = '0;
    for (int m = NUM_SLICERS - 1; m >= 0; m--) begin
      if (stale_found[m]) begin
        stale_act = '0;
        stale_act[m] = 1'b1;
      end
    end
  end

  // One slot freed by a leaving entry a cycle, the lowest slicer first
  always_comb begin
    release_free_take = '0;
    release_slot = '0;
    for (int m = NUM_SLICERS - 1; m >= 0; m--) begin
      if (release_free_found[m]) begin
        release_free_take = '0;
        release_free_take[m] = 1'b1;
        release_slot = release_free_slot[m];
      end
    end
  end

  for (genvar m = 0; m < NUM_SLICERS; m++) begin : g_slicer

    // Scan stage 1, the entry of this phase
    logic [ENTRY_W-1:0]        scan_entry;
    logic [ENTRIES-1:0]        scan_select;
    logic [SNAP_W-1:0]         scan_first;
    logic [3:0]                scan_chunk;
    logic [1:0]                scan_mode;
    logic [SLOT_W-1:0]         scan_slot;
    logic                      scan_live;
    logic [SNAP_W-1:0]         chunk_first;
    logic signed [SNAP_W-1:0]  age;
    logic                      in_scan;
    logic                      waits_for_short;
    logic                      eligible;
    logic                      stale_seen;
    logic [ENTRY_W-1:0]        stale_entry;
    logic                      stale_keeps_slot;

    assign scan_entry = phase[ENTRY_W-1:0];

    // The entry of the next phase is selected one-hot from a register of this slicer's own, to keep
    // the phase decode and its fanout off the age arithmetic
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scan_select <= ENTRIES'(1);
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          scan_select[e] <= phase == FORM_PHASE ? e == 0 : phase + 1'b1 == PHASE_W'(e);
        end
      end
    end

    always_comb begin
      scan_first = '0;
      scan_chunk = '0;
      scan_mode = '0;
      scan_slot = '0;
      scan_live = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        scan_first = scan_first | ({SNAP_W{scan_select[e]}} & entry_first[m][e]);
        scan_chunk = scan_chunk | ({4{scan_select[e]}} & entry_chunk[m][e]);
        scan_mode = scan_mode | ({2{scan_select[e]}} & entry_mode[m][e]);
        scan_slot = scan_slot | ({SLOT_W{scan_select[e]}} & entry_slot[m][e]);
        scan_live = scan_live | (scan_select[e] && entry_valid[m][e] && entry_slicing[m][e]
                                 && !entry_in_flight[m][e]);
      end
    end

    assign chunk_first = scan_first + SNAP_W'({5'(scan_chunk) + 5'd1, 6'd0});
    assign age = round_ref - chunk_first;
    assign in_scan = round_ref_valid && scan_live;
    assign waits_for_short = scan_mode == MODE_DUAL && scan_chunk == 4'(LAST_CHUNK);
    assign eligible = in_scan && !waits_for_short && age >= READY_AGE && age <= STALE_LIMIT;

    // A stale chunk drops the candidate in the next cycle, if the entry is still as it was seen. One
    // whose 56-bit job is out keeps its slot for the result.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale_seen <= 1'b0;
      end else begin
        stale_seen <= in_scan && age > STALE_LIMIT;
      end
    end

    always_ff @(posedge clk) begin
      stale_entry <= scan_entry;
    end

    assign stale_found[m] = stale_seen && entry_valid[m][stale_entry] && entry_slicing[m][stale_entry]
                            && !entry_in_flight[m][stale_entry] && !result_hit[m][stale_entry];
    assign stale_keeps_slot = entry_mode[m][stale_entry] == MODE_DUAL
                              && entry_chunk[m][stale_entry] > 4'(SHORT_LAST_CHUNK);

    // Scan stage 2 registers
    logic                      insert_valid;
    logic [ENTRY_W-1:0]        insert_entry;
    logic [KEY_W-1:0]          insert_key;
    logic [SLOT_W-1:0]         insert_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        insert_valid <= 1'b0;
      end else begin
        insert_valid <= eligible;
      end
    end

    logic insert_clk;

    // Enabled for every entry in the scan, not just the eligible ones, to keep the age arithmetic off the
    // gate's enable path
    clock_gate u_insert_gate (
      .clk     (clk),
      .enable  (in_scan),
      .scan_en (scan_en),
      .gclk    (insert_clk)
    );

    always_ff @(posedge insert_clk) begin
      insert_entry <= scan_entry;
      insert_key <= age[KEY_W-1:0];
      insert_slot <= scan_slot;
    end

    // List of the four oldest ready chunks, oldest first
    logic [PASS_MEMBERS-1:0]                   list_valid;
    logic [PASS_MEMBERS-1:0]                   list_usable;
    logic [PASS_MEMBERS-1:0][ENTRY_W-1:0]      list_entry;
    logic [PASS_MEMBERS-1:0][KEY_W-1:0]        list_key;
    logic [PASS_MEMBERS-1:0][SLOT_W-1:0]       list_slot;
    logic [PASS_MEMBERS-1:0]                   old_valid;
    logic [PASS_MEMBERS-1:0]                   new_first;
    logic                                      admit_here;
    logic [ENTRY_W-1:0]                        admit_entry;

    assign admit_here = admit && take_slicer == SLICER_W'(m);
    assign admit_entry = entry_index;

    // An entry that is admitted again before the round ends must not keep its old place
    always_comb begin
      for (int j = 0; j < PASS_MEMBERS; j++) begin
        old_valid[j] = list_valid[j] && insert_phase != '0;
        new_first[j] = !old_valid[j] || insert_key > list_key[j]
                       || (insert_key == list_key[j] && insert_slot < list_slot[j]);
      end
    end

    // The list empties as a round begins (insert phase 0) and changes otherwise only on an insert or
    // an admission
    logic list_clk;

    clock_gate u_list_gate (
      .clk     (clk),
      .enable  (insert_valid || admit_here || insert_phase == '0),
      .scan_en (scan_en),
      .gclk    (list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
      if (!rst_n) begin
        list_valid <= '0;
        list_usable <= '0;
      end else begin
        if (insert_valid) begin
          for (int j = 0; j < PASS_MEMBERS; j++) begin
            if (new_first[j] && (j == 0 || !new_first[j-1])) begin
              list_valid[j] <= 1'b1;
              list_usable[j] <= !(admit_here && admit_entry == insert_entry);
            end else if (j > 0 && new_first[j-1]) begin
              list_valid[j] <= old_valid[j-1];
              list_usable[j] <= list_usable[j-1] && !(admit_here && admit_entry == list_entry[j-1]);
            end else begin
              list_valid[j] <= old_valid[j];
              list_usable[j] <= list_usable[j] && !(admit_here && admit_entry == list_entry[j]);
            end
          end
        end else begin
          for (int j = 0; j < PASS_MEMBERS; j++) begin
            list_valid[j] <= old_valid[j];
            list_usable[j] <= list_usable[j] && !(admit_here && admit_entry == list_entry[j]);
          end
        end
      end
    end

    for (genvar j = 0; j < PASS_MEMBERS; j++) begin : g_item
      logic item_load;
      logic item_clk;

      if (j == 0) begin : g_head
        assign item_load = insert_valid && new_first[0];
      end else begin : g_rest
        assign item_load = insert_valid && new_first[j];
      end

      clock_gate u_item_gate (
        .clk     (clk),
        .enable  (item_load),
        .scan_en (scan_en),
        .gclk    (item_clk)
      );

      logic [ENTRY_W-1:0] entry_q;
      logic [KEY_W-1:0]   key_q;
      logic [SLOT_W-1:0]  slot_q;

      // Items at and after the new one's place take the one before them
      if (j == 0) begin : g_new
        always_ff @(posedge item_clk) begin
          entry_q <= insert_entry;
          key_q <= insert_key;
          slot_q <= insert_slot;
        end
      end else begin : g_shift
        always_ff @(posedge item_clk) begin
          entry_q <= new_first[j-1] ? list_entry[j-1] : insert_entry;
          key_q <= new_first[j-1] ? list_key[j-1] : insert_key;
          slot_q <= new_first[j-1] ? list_slot[j-1] : insert_slot;
        end
      end

      assign list_entry[j] = entry_q;
      assign list_key[j] = key_q;
      assign list_slot[j] = slot_q;
    end

    // Pass forming
    logic                                      pass_pending;
    logic                                      form;
    logic [PASS_MEMBERS-1:0]                   form_usable;
    logic                                      form_found;
    logic [1:0]                                form_head;
    logic [KEY_W-1:0]                          form_head_key;
    logic [PASS_MEMBERS-1:0]                   form_member;
    logic [PASS_MEMBERS-1:0][KEY_W-1:0]        form_spread;
    logic [PASS_MEMBERS-1:0]                   cmd_member;
    logic [PASS_MEMBERS-1:0][ENTRY_W-1:0]      cmd_entry;
    logic [PASS_MEMBERS-1:0][3:0]              cmd_offset;
    logic [SNAP_W-1:0]                         cmd_base;
    logic [ENTRIES-1:0]                        form_hit;

    always_comb begin
      for (int j = 0; j < PASS_MEMBERS; j++) begin
        form_usable[j] = list_valid[j] && list_usable[j] && entry_slicing[m][list_entry[j]];
      end
      form_found = 1'b0;
      form_head = '0;
      for (int j = PASS_MEMBERS - 1; j >= 0; j--) begin
        if (form_usable[j]) begin
          form_found = 1'b1;
          form_head = 2'(j);
        end
      end
      form_head_key = list_key[form_head];
      for (int j = 0; j < PASS_MEMBERS; j++) begin
        form_spread[j] = form_head_key - list_key[j];
        form_member[j] = form_usable[j] && form_spread[j] <= KEY_W'(PASS_SPREAD);
      end
    end

    assign form = phase == FORM_PHASE && !pass_pending && form_found;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        form_hit[e] = 1'b0;
        for (int j = 0; j < PASS_MEMBERS; j++) begin
          if (form && form_member[j] && list_entry[j] == ENTRY_W'(e)) begin
            form_hit[e] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_pending <= 1'b0;
      end else if (form) begin
        pass_pending <= 1'b1;
      end else if (pass_ready[m]) begin
        pass_pending <= 1'b0;
      end
    end

    logic cmd_clk;

    clock_gate u_cmd_gate (
      .clk     (clk),
      .enable  (form),
      .scan_en (scan_en),
      .gclk    (cmd_clk)
    );

    always_ff @(posedge cmd_clk or negedge rst_n) begin
      if (!rst_n) begin
        cmd_member <= '0;
      end else begin
        cmd_member <= form_member;
      end
    end

    always_ff @(posedge cmd_clk) begin
      cmd_base <= round_ref - SNAP_W'(form_head_key);
      for (int j = 0; j < PASS_MEMBERS; j++) begin
        cmd_entry[j] <= list_entry[j];
        cmd_offset[j] <= form_spread[j][3:0];
      end
    end

    // Members are in flight, so their entries hold still while the pass waits
    assign pass_valid[m] = pass_pending;

    always_comb begin
      pass_cmd[m].base = cmd_base;
      for (int k = 0; k < PASS_MEMBERS; k++) begin
        pass_cmd[m].member[k].valid = cmd_member[k];
        pass_cmd[m].member[k].slot = entry_slot[m][cmd_entry[k]];
        pass_cmd[m].member[k].beam_sel = entry_beam_sel[m][cmd_entry[k]];
        pass_cmd[m].member[k].offset = cmd_offset[k];
        pass_cmd[m].member[k].chunk = entry_chunk[m][cmd_entry[k]];
        pass_cmd[m].member[k].level = entry_level[m][cmd_entry[k]];
      end
    end

    // Passes in flight, oldest first. The slicer reports members in command order, and the next pass
    // is taken before the last one reports, so two can be out.
    logic                                          pass_take;
    logic [1:0]                                    flight_count;
    logic [1:0][PASS_MEMBERS-1:0]                  flight_member;
    logic [1:0][PASS_MEMBERS-1:0][ENTRY_W-1:0]     flight_entry;

    assign pass_take = pass_valid[m] && pass_ready[m];

    logic flight_clk;

    clock_gate u_flight_gate (
      .clk     (clk),
      .enable  (pass_take || pass_done_valid[m]),
      .scan_en (scan_en),
      .gclk    (flight_clk)
    );

    always_ff @(posedge flight_clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_count <= '0;
      end else begin
        flight_count <= flight_count + 2'(pass_take) - 2'(pass_done_valid[m]);
      end
    end

    always_ff @(posedge flight_clk) begin
      if (pass_done_valid[m]) begin
        flight_member[0] <= flight_member[1];
        flight_entry[0] <= flight_entry[1];
      end
      if (pass_take) begin
        if (flight_count == 2'd0 || (flight_count == 2'd1 && pass_done_valid[m])) begin
          flight_member[0] <= cmd_member;
          flight_entry[0] <= cmd_entry;
        end else begin
          flight_member[1] <= cmd_member;
          flight_entry[1] <= cmd_entry;
        end
      end
    end

    // Pass results, all members at once
    logic [ENTRIES-1:0]                        done_hit;
    logic [ENTRIES-1:0]                        done_bit0;
    logic [ENTRIES-1:0][2:0]                   done_conf0;
    logic [ENTRIES-1:0]                        done_end;
    logic [ENTRIES-1:0]                        done_job;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        done_hit[e] = 1'b0;
        done_bit0[e] = 1'b0;
        done_conf0[e] = '0;
        for (int k = 0; k < PASS_MEMBERS; k++) begin
          if (pass_done_valid[m] && pass_done[m][k].valid && flight_member[0][k]
              && flight_entry[0][k] == ENTRY_W'(e)) begin
            done_hit[e] = 1'b1;
            done_bit0[e] = pass_done[m][k].bit0;
            done_conf0[e] = pass_done[m][k].conf0;
          end
        end
        done_end[e] = done_hit[e] && entry_slicing[m][e]
                      && (entry_chunk[m][e] == 4'(LAST_CHUNK)
                          || (entry_chunk[m][e] == 4'(SHORT_LAST_CHUNK) && entry_mode[m][e] == MODE_SHORT));
        done_job[e] = done_hit[e] && entry_slicing[m][e]
                      && (entry_chunk[m][e] == 4'(LAST_CHUNK)
                          || (entry_chunk[m][e] == 4'(SHORT_LAST_CHUNK) && entry_mode[m][e] != MODE_LONG));
      end
    end

    // An entry leaves once it slices no more, is not in flight and has no job waiting. One a cycle
    // may free its slot on the way out.
    logic [ENTRIES-1:0]                        release_ready;
    logic [ENTRIES-1:0]                        release_now;
    logic [ENTRY_W-1:0]                        release_free_entry;

    always_comb begin
      release_free_found[m] = 1'b0;
      release_free_entry = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        release_ready[e] = entry_valid[m][e] && !entry_slicing[m][e] && !entry_in_flight[m][e]
                           && !entry_job_due[m][e];
        if (release_ready[e] && entry_frees_slot[m][e]) begin
          release_free_found[m] = 1'b1;
          release_free_entry = ENTRY_W'(e);
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        release_now[e] = release_ready[e]
                         && (!entry_frees_slot[m][e]
                             || (release_free_take[m] && release_free_entry == ENTRY_W'(e)));
      end
      release_free_slot[m] = entry_slot[m][release_free_entry];
    end

    // Entry updates, clocked in any cycle in which one of their conditions below acts
    logic               flags_write;
    logic               flags_clk;
    logic [ENTRIES-1:0] valid_q;
    logic [ENTRIES-1:0] slicing_q;
    logic [ENTRIES-1:0] in_flight_q;
    logic [ENTRIES-1:0] job_due_q;
    logic [ENTRIES-1:0] frees_slot_q;

    assign flags_write = admit_here || release_now != '0 || form_hit != '0 || done_hit != '0
                         || result_hit[m] != '0 || stale_act[m]
                         || (job_push && push_slicer == SLICER_W'(m)) || free_hit[m] != '0;

    clock_gate u_flags_gate (
      .clk     (clk),
      .enable  (flags_write),
      .scan_en (scan_en),
      .gclk    (flags_clk)
    );

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        slicing_q <= '0;
        in_flight_q <= '0;
        job_due_q <= '0;
        frees_slot_q <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (admit_here && admit_entry == ENTRY_W'(e)) begin
            valid_q[e] <= 1'b1;
            slicing_q[e] <= 1'b1;
            in_flight_q[e] <= 1'b0;
            job_due_q[e] <= 1'b0;
            frees_slot_q[e] <= 1'b0;
          end else begin
            // An entry that a free hits stays one cycle more, so that its slot is released on the way out
            if (release_now[e] && !free_hit[m][e]) begin
              valid_q[e] <= 1'b0;
            end

            if (form_hit[e]) begin
              in_flight_q[e] <= 1'b1;
            end else if (done_hit[e]) begin
              in_flight_q[e] <= 1'b0;
            end

            if (done_end[e]
                || (result_hit[m][e] && result.accepted)
                || (stale_act[m] && stale_entry == ENTRY_W'(e))) begin
              slicing_q[e] <= 1'b0;
            end

            if (done_job[e]) begin
              job_due_q[e] <= 1'b1;
            end else if (job_push && push_slicer == SLICER_W'(m) && push_entry == ENTRY_W'(e)) begin
              job_due_q[e] <= 1'b0;
            end

            if (free_hit[m][e]) begin
              frees_slot_q[e] <= 1'b1;
            end else if (stale_act[m] && stale_entry == ENTRY_W'(e) && !stale_keeps_slot) begin
              frees_slot_q[e] <= 1'b1;
            end
          end
        end
      end
    end

    assign entry_valid[m] = valid_q;
    assign entry_slicing[m] = slicing_q;
    assign entry_in_flight[m] = in_flight_q;
    assign entry_job_due[m] = job_due_q;
    assign entry_frees_slot[m] = frees_slot_q;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (admit_here && admit_entry == ENTRY_W'(e)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [SLOT_W-1:0]  slot_q;
      logic               beam_sel_q;
      logic [SNAP_W-1:0]  first_q;
      logic [EPOCH_W-1:0] epoch_q;
      logic [LEVEL_W-1:0] level_q;

      always_ff @(posedge entry_clk) begin
        slot_q <= free_index;
        beam_sel_q <= take_beam[0];
        first_q <= held_first[take_beam];
        epoch_q <= take_first_full[SNAP_FULL_W-1:SNAP_W];
        level_q <= held_level[take_beam];
      end

      assign entry_slot[m][e] = slot_q;
      assign entry_beam_sel[m][e] = beam_sel_q;
      assign entry_first[m][e] = first_q;
      assign entry_epoch[m][e] = epoch_q;
      assign entry_level[m][e] = level_q;

      // Chunk and mode
      logic       admit_now;
      logic       advance;
      logic       extend;
      logic       progress_clk;
      logic [3:0] chunk_q;
      logic [1:0] mode_q;

      assign admit_now = admit_here && admit_entry == ENTRY_W'(e);
      assign advance = done_hit[e] && entry_slicing[m][e];
      assign extend = result_hit[m][e] && !result.accepted;

      clock_gate u_progress_gate (
        .clk     (clk),
        .enable  (admit_now || advance || extend),
        .scan_en (scan_en),
        .gclk    (progress_clk)
      );

      always_ff @(posedge progress_clk) begin
        if (admit_now) begin
          chunk_q <= '0;
        end else if (advance) begin
          chunk_q <= chunk_q + 4'd1;
        end

        // Chunk 0 decides the mode, and a weak bit 0 read as 0 goes both ways
        if (advance && chunk_q == 4'd0) begin
          if (done_bit0[e]) begin
            mode_q <= MODE_LONG;
          end else if (done_conf0[e] <= 3'd1) begin
            mode_q <= MODE_DUAL;
          end else begin
            mode_q <= MODE_SHORT;
          end
        end else if (extend) begin
          mode_q <= MODE_EXTENDED;
        end
      end

      assign entry_chunk[m][e] = chunk_q;
      assign entry_mode[m][e] = mode_q;
    end
  end

  // Slot occupancy. One gate serves all the slots: the lowest free slot is always taken, so most
  // groups of slots stay idle and gates of their own would cost more than they save.
  logic slot_write;
  logic slot_clk;

  assign slot_write = admit || result_release || free_release || release_free_take != '0;

  clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_write),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (admit && free_index == SLOT_W'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if ((result_release && result.slot == SLOT_W'(s))
                     || (free_release && free_slot == SLOT_W'(s))
                     || (release_free_take != '0 && release_slot == SLOT_W'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // At most 45 slots are ever busy (24 entries, 4 queued jobs, 1 in the CRC unit and 16 pending
  // replies), so the full-group tests above slot 47 never act. Every simulation checks the bound.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(slot_busy) <= 45)
        else $error("cand_mgr: %0d candidate slots busy, more than 45", $countones(slot_busy));
    end
  end

  // Events

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_detection <= 1'b0;
      ev_dropped_load <= 1'b0;
      ev_dropped_no_slot <= 1'b0;
      ev_overwritten <= 1'b0;
    end else begin
      ev_detection <= take;
      ev_dropped_load <= take && load_full;
      ev_dropped_no_slot <= take && !load_full && !free_found;
      ev_overwritten <= |stale_act;
    end
  end

endmodule
