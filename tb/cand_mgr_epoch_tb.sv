// Unit testbench of cand_mgr: the whole snapshot number of each job's last chip
module cand_mgr_epoch_tb;
  import msr_pkg::*;
  import msr_lp_pkg::*;

  localparam int NUM_BEAMS = 6;
  localparam int PASS_CYCLES = 8;
  localparam int STAGE_CYCLES = 20_000;

  // Detections come this many snapshots after the first preamble sample, and every chunk is ready once
  // the snapshot READY_SNAPSHOTS after it has been written
  localparam int DETECT_SNAPSHOTS = 72;
  localparam int READY_SNAPSHOTS = 1023;
  localparam int SHORT_LAST = 64 + 8 * 56 - 1;
  localparam int LONG_LAST = 64 + 8 * 112 - 1;

  // A job that waits for crc_fix this long has seen the 16-bit snapshot number wrap at least once
  localparam int LONG_WAIT = 70_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [NUM_BEAMS-1:0]                           det_valid;
  logic [NUM_BEAMS-1:0][LEVEL_W-1:0]              det_level;
  logic [NUM_BEAMS-1:0][SNAP_W-1:0]               det_first;
  logic [SNAP_W-1:0]                              written_snap;
  logic [SNAP_FULL_W-1:0]                         snap_full;
  logic [NUM_SLICERS-1:0]                         pass_valid;
  pass_cmd_t [NUM_SLICERS-1:0]                    pass_cmd;
  logic [NUM_SLICERS-1:0]                         pass_ready;
  logic [NUM_SLICERS-1:0]                         pass_done_valid;
  pass_done_t [NUM_SLICERS-1:0][PASS_MEMBERS-1:0] pass_done;
  logic                                           hw_req;
  logic [CAND_AW-1:0]                             hw_addr;
  logic [63:0]                                    hw_data;
  logic [63:0]                                    hw_mask;
  logic                                           job_valid;
  crc_job_lp_t                                    job;
  logic                                           job_ready;
  logic                                           free_valid;
  logic [SLOT_W-1:0]                              free_slot;
  logic                                           ev_detection;
  logic                                           ev_dropped_no_slot;
  logic                                           ev_dropped_load;
  logic                                           ev_overwritten;

  cand_mgr #(
    .NUM_BEAMS (NUM_BEAMS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .mag_valid          (1'b0),
    .mag_tb             (32'd0),
    .det_valid          (det_valid),
    .det_level          (det_level),
    .det_first          (det_first),
    .written_snap       (written_snap),
    .snap_full          (snap_full),
    .written_valid      (1'b1),
    .pass_valid         (pass_valid),
    .pass_cmd           (pass_cmd),
    .pass_ready         (pass_ready),
    .pass_done_valid    (pass_done_valid),
    .pass_done          (pass_done),
    .hw_req             (hw_req),
    .hw_addr            (hw_addr),
    .hw_data            (hw_data),
    .hw_mask            (hw_mask),
    .hw_gnt             (hw_req),
    .job_valid          (job_valid),
    .job                (job),
    .job_ready          (job_ready),
    .result_valid       (1'b0),
    .result             ('0),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .ev_detection       (ev_detection),
    .ev_dropped_no_slot (ev_dropped_no_slot),
    .ev_dropped_load    (ev_dropped_load),
    .ev_overwritten     (ev_overwritten)
  );

  // Slicer stand-ins. Each takes one pass at a time and reports it PASS_CYCLES later. Bit 0 of a
  // candidate reads as its slot's length asks, with full confidence, so it goes one way after chunk 0.
  logic [NUM_SLOTS-1:0]        slot_long = '0;
  logic [NUM_SLICERS-1:0]      pass_flying;
  pass_cmd_t [NUM_SLICERS-1:0] flying_cmd;

  for (genvar m = 0; m < NUM_SLICERS; m++) begin : g_slicer
    int cycles_left;

    assign pass_ready[m] = !pass_flying[m];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_flying[m] <= 1'b0;
        pass_done_valid[m] <= 1'b0;
        flying_cmd[m] <= '0;
        cycles_left <= 0;
      end else begin
        pass_done_valid[m] <= 1'b0;
        if (pass_valid[m] && pass_ready[m]) begin
          pass_flying[m] <= 1'b1;
          flying_cmd[m] <= pass_cmd[m];
          cycles_left <= PASS_CYCLES;
        end else if (pass_flying[m]) begin
          if (cycles_left == 0) begin
            pass_flying[m] <= 1'b0;
            pass_done_valid[m] <= 1'b1;
          end else begin
            cycles_left <= cycles_left - 1;
          end
        end
      end
    end

    for (genvar k = 0; k < PASS_MEMBERS; k++) begin : g_member
      assign pass_done[m][k].valid = flying_cmd[m].member[k].valid;
      assign pass_done[m][k].slot = flying_cmd[m].member[k].slot;
      assign pass_done[m][k].chunk = flying_cmd[m].member[k].chunk;
      assign pass_done[m][k].bit0 = slot_long[flying_cmd[m].member[k].slot];
      assign pass_done[m][k].conf0 = 3'd7;
    end
  end

  // Verdict, and a limit on every stage
  string  stage = "reset";
  longint cycles = 0;
  longint stage_start = 0;

  task automatic fail(input string what);
    $display("EPOCH FAIL: %s", what);
    $error("EPOCH FAIL");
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

  // Expected jobs by slot. A job that crc_fix takes is checked, and the merge stand-in frees its slot
  // a few cycles later.
  logic                   slot_waiting [NUM_SLOTS];
  logic [SNAP_FULL_W-1:0] slot_last [NUM_SLOTS];
  logic [2:0]             slot_beam [NUM_SLOTS];
  string                  slot_case [NUM_SLOTS];
  int                     jobs_checked = 0;
  int                     detections = 0;
  logic [SLOT_W-1:0]      free_queue [$];

  always @(posedge clk) begin
    if (rst_n && job_valid && job_ready) begin
      if (!slot_waiting[job.slot])
        fail($sformatf("a job for slot %0d, which waits for none", job.slot));
      if (job.kind != (slot_long[job.slot] ? JOB_LONG : JOB_SHORT) || job.beam != slot_beam[job.slot])
        fail($sformatf("%s: the job has kind %0d and beam %0d, expected %0d and %0d", slot_case[job.slot], job.kind,
                       job.beam, slot_long[job.slot] ? JOB_LONG : JOB_SHORT, slot_beam[job.slot]));
      if (job.last_snap != slot_last[job.slot])
        fail($sformatf("%s: the job's last chip is %h, expected %h", slot_case[job.slot], job.last_snap,
                       slot_last[job.slot]));
      slot_waiting[job.slot] = 1'b0;
      jobs_checked++;
      free_queue.push_back(job.slot);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= 1'b0;
      if (free_queue.size() != 0 && cycles % 4 == 0) begin
        free_valid <= 1'b1;
        free_slot <= free_queue.pop_front();
      end
    end
  end

  always @(posedge clk)
    if (rst_n && (ev_dropped_no_slot || ev_dropped_load || ev_overwritten))
      fail($sformatf("a detection was dropped or overwritten during %s", stage));

  // Time: the snapshot number now, with the last written snapshot a little behind it
  task automatic set_time(input longint snapshot);
    @(negedge clk);
    snap_full = SNAP_FULL_W'(snapshot);
    written_snap = SNAP_W'(snapshot - 2);
  endtask

  // A detection with its first preamble sample at first, admitted DETECT_SNAPSHOTS later
  task automatic detect(input int beam, input longint first, input logic long_reply, input string what);
    logic [SLOT_W-1:0] slot;
    set_time(first + DETECT_SNAPSHOTS);
    set_stage($sformatf("the header write of %s", what));
    det_valid[beam] = 1'b1;
    det_first[beam] = SNAP_W'(first);
    det_level[beam] = LEVEL_W'(20);
    @(negedge clk);
    det_valid[beam] = 1'b0;
    while (!hw_req)
      @(negedge clk);
    slot = hw_addr[CAND_AW-1:3];
    if (slot_waiting[slot])
      fail($sformatf("%s took slot %0d, which still waits for its job", what, slot));
    slot_long[slot] = long_reply;
    slot_waiting[slot] = 1'b1;
    slot_last[slot] = SNAP_FULL_W'(first + (long_reply ? LONG_LAST : SHORT_LAST));
    slot_beam[slot] = 3'(beam);
    slot_case[slot] = what;
    detections++;
    @(negedge clk);
  endtask

  task automatic wait_jobs(input int count, input string what);
    set_stage(what);
    while (jobs_checked < count)
      @(negedge clk);
  endtask

  // One detection at a time, its chunks all ready at once
  task automatic single(input int beam, input longint first, input logic long_reply, input string what);
    detect(beam, first, long_reply, what);
    set_time(first + READY_SNAPSHOTS);
    wait_jobs(jobs_checked + 1, $sformatf("the job of %s", what));
  endtask

  initial begin : main
    longint first;
    string  length;

    det_valid = '0;
    det_level = '0;
    det_first = '0;
    job_ready = 1'b1;
    snap_full = '0;
    written_snap = '0;
    for (int s = 0; s < NUM_SLOTS; s++)
      slot_waiting[s] = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Jobs that crc_fix takes at once
    single(0, 'h0000_0100, 1'b0, "a short reply in epoch 0");
    single(1, 'h0003_FFF0, 1'b0, "a short reply whose first sample comes before the wrap and its detection after");
    single(2, 'h0007_FD00, 1'b1, "a long reply detected before the wrap, its job after it");
    single(3, 'h0007_FFC0, 1'b1, "a long reply whose first sample comes just before the wrap");
    single(4, 'h1234_0010, 1'b0, "a short reply just after the wrap");
    single(5, 'h1FFF_FF80, 1'b0, "a short reply across the 29-bit wrap");
    single(0, 'h1FFF_FC80, 1'b1, "a long reply across the 29-bit wrap");
    single(1, 'h1FFF_FFF0, 1'b0, "a short reply detected after the 29-bit wrap, its first sample before it");

    // Six jobs while crc_fix takes none, so that two wait in their entries behind the four queued, and all
    // leave LONG_WAIT snapshots later
    job_ready = 1'b0;
    first = 'h00AB_FF00;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      if (b % 2 == 1)
        length = "long";
      else
        length = "short";
      detect(b, first + b, b % 2 == 1, $sformatf("a %s reply of beam %0d whose job waits %0d snapshots", length, b,
                                                LONG_WAIT));
    end
    set_time(first + NUM_BEAMS + READY_SNAPSHOTS);
    set_stage("the jobs that wait");
    repeat (4000) @(negedge clk);
    if (!job_valid || jobs_checked != 8)
      fail("the jobs that wait never reached the queue");
    if ($countones(dut.entry_job_due) != NUM_BEAMS - 4)
      fail($sformatf("%0d jobs wait in their entries behind the queue, expected %0d", $countones(dut.entry_job_due),
                     NUM_BEAMS - 4));
    set_time(first + LONG_WAIT);
    repeat (20) @(negedge clk);
    job_ready = 1'b1;
    wait_jobs(8 + NUM_BEAMS, "the jobs that waited");

    repeat (20) @(negedge clk);
    if (detections != 8 + NUM_BEAMS || jobs_checked != detections)
      fail($sformatf("%0d jobs checked for %0d detections", jobs_checked, detections));
    $display("EPOCH PASS: %0d jobs with the whole snapshot number of their last chip, %0d after waiting %0d snapshots",
             jobs_checked, NUM_BEAMS, LONG_WAIT);
    $finish;
  end

endmodule
