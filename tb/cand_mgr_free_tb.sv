// Unit testbench of cand_mgr for review finding FR-1: an entry leaves in the cycle in which the merge frees its slot
module cand_mgr_free_tb;
  import msr_pkg::*;
  import msr_lp_pkg::*;

  localparam int NUM_BEAMS = 6;
  localparam int PASS_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam logic [SNAP_W-1:0] FIRST_SNAP = SNAP_W'(100);
  // Every chunk of a candidate that starts at FIRST_SNAP is ready at once, and none is stale
  localparam logic [SNAP_W-1:0] WRITTEN_SNAP = FIRST_SNAP + SNAP_W'(1023);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                                           mag_valid;
  logic [31:0]                                    mag_tb;
  logic [NUM_BEAMS-1:0]                           det_valid;
  logic [NUM_BEAMS-1:0][LEVEL_W-1:0]              det_level;
  logic [NUM_BEAMS-1:0][SNAP_W-1:0]               det_first;
  logic [SNAP_W-1:0]                              written_snap;
  logic                                           written_valid;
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
  logic                                           result_valid;
  crc_result_t                                    result;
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
    .mag_valid          (mag_valid),
    .mag_tb             (mag_tb),
    .det_valid          (det_valid),
    .det_level          (det_level),
    .det_first          (det_first),
    .written_snap       (written_snap),
    .written_valid      (written_valid),
    .snap_full          (snap_full),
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
    .job_ready          (1'b1),
    .result_valid       (result_valid),
    .result             (result),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .ev_detection       (ev_detection),
    .ev_dropped_no_slot (ev_dropped_no_slot),
    .ev_dropped_load    (ev_dropped_load),
    .ev_overwritten     (ev_overwritten)
  );

  // Slicer stand-ins. Each takes one pass at a time and reports it PASS_CYCLES later, unless it is held.
  // Every candidate reads bit 0 as 0 with a confidence of 1, so it goes both ways after chunk 0.
  logic [NUM_SLICERS-1:0] hold_pass = '0;
  logic [NUM_SLICERS-1:0] pass_flying;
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
        end else if (pass_flying[m] && !hold_pass[m]) begin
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
      assign pass_done[m][k].bit0 = 1'b0;
      assign pass_done[m][k].conf0 = 3'd1;
    end
  end

  function automatic logic pass_holds(input int m, input logic [SLOT_W-1:0] slot);
    for (int k = 0; k < PASS_MEMBERS; k++)
      if (flying_cmd[m].member[k].valid && flying_cmd[m].member[k].slot == slot)
        return 1'b1;
    return 1'b0;
  endfunction

  // Merge stand-in: frees the armed slot in the cycle after the armed slicer's pass ends
  logic              free_armed;
  int                free_slicer;
  logic [SLOT_W-1:0] armed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= 1'b0;
      if (free_armed && pass_done_valid[free_slicer]) begin
        free_valid <= 1'b1;
        free_slot <= armed_slot;
      end
    end
  end

  // CRC stand-in: takes every job and counts the 56-bit ones of each slot
  int short_jobs [NUM_SLOTS];

  initial
    for (int s = 0; s < NUM_SLOTS; s++)
      short_jobs[s] = 0;

  always @(posedge clk)
    if (rst_n && job_valid && job.kind == JOB_SHORT)
      short_jobs[job.slot] <= short_jobs[job.slot] + 1;

  // The case itself: an entry with no slot to free leaves while a free from the merge hits it
  int coincidences = 0;
  int no_slot_drops = 0;
  int detections = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (free_valid && leaving_unfreed(free_slot))
        coincidences <= coincidences + 1;
      if (ev_dropped_no_slot)
        no_slot_drops <= no_slot_drops + 1;
      if (ev_detection)
        detections <= detections + 1;
    end
  end

  function automatic logic leaving_unfreed(input logic [SLOT_W-1:0] slot);
    logic [NUM_SLICERS-1:0][LOAD_BOUND-1:0] release_now;
    release_now[0] = dut.g_slicer[0].release_now;
    release_now[1] = dut.g_slicer[1].release_now;
    release_now[2] = dut.g_slicer[2].release_now;
    for (int m = 0; m < NUM_SLICERS; m++)
      for (int e = 0; e < LOAD_BOUND; e++)
        if (release_now[m][e] && !dut.entry_frees_slot[m][e] && dut.entry_slot[m][e] == slot)
          return 1'b1;
    return 1'b0;
  endfunction

  // Verdict
  task automatic finish(input string failure);
    if (failure == "") begin
      $display("FR1 PASS: %0d entries left in the cycle that the merge freed their slot, every slot taken again",
               coincidences);
    end else begin
      $display("FR1 FAIL: %s", failure);
      $error("FR1 FAIL");
    end
    $finish;
  endtask

  // Every wait of the sequence below ends well within this, so a case that is never reached fails here
  string stage = "reset";

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    finish($sformatf("timed out waiting for %s", stage));
  end

  // A detection in this beam, and the slot that its header is written to
  task automatic detect(input int beam, output logic [SLOT_W-1:0] slot);
    stage = $sformatf("the header write of a detection in beam %0d", beam);
    @(negedge clk);
    det_valid[beam] = 1'b1;
    det_first[beam] = FIRST_SNAP;
    det_level[beam] = LEVEL_W'(20);
    @(negedge clk);
    det_valid[beam] = 1'b0;
    while (!hw_req)
      @(negedge clk);
    slot = hw_addr[CAND_AW-1:3];
  endtask

  int                short_count;
  logic              pass_in_flight;
  logic              freed;

  initial begin : main
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] expected_slot;
    int beam;

    mag_valid = 1'b0;
    mag_tb = '0;
    det_valid = '0;
    det_level = '0;
    det_first = '0;
    written_snap = WRITTEN_SNAP;
    snap_full = SNAP_FULL_W'(WRITTEN_SNAP);
    written_valid = 1'b1;
    result_valid = 1'b0;
    result = '0;
    free_armed = 1'b0;
    free_slicer = 0;
    armed_slot = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Once in every slicer. Every slot is free again at the end of a step, so each detection takes slot 0.
    expected_slot = '0;
    for (int m = 0; m < NUM_SLICERS; m++) begin
      beam = 2 * m + m % 2;
      detect(beam, slot);
      if (slot != expected_slot)
        finish($sformatf("slot %0d never released, the next detection took slot %0d", expected_slot, slot));

      // Hold the entry's next chunk pass once its 56-bit job has gone to crc_fix
      stage = $sformatf("the 56-bit job of slot %0d", slot);
      short_count = short_jobs[slot];
      while (short_jobs[slot] == short_count)
        @(negedge clk);
      hold_pass[m] = 1'b1;
      stage = $sformatf("a chunk pass of slot %0d", slot);
      pass_in_flight = 1'b0;
      while (!pass_in_flight) begin
        @(negedge clk);
        pass_in_flight = pass_flying[m] && pass_holds(m, slot);
      end

      // The 56-bit job is accepted while the pass is out, so the entry stops slicing and leaves as the pass
      // ends. The merge frees the slot in that same cycle.
      result_valid = 1'b1;
      result = '{slot: slot, accepted: 1'b1};
      @(negedge clk);
      result_valid = 1'b0;
      free_slicer = m;
      armed_slot = slot;
      free_armed = 1'b1;
      repeat (3) @(negedge clk);
      hold_pass[m] = 1'b0;
      stage = $sformatf("the free of slot %0d", slot);
      freed = 1'b0;
      while (!freed) begin
        @(negedge clk);
        freed = free_valid;
      end
      free_armed = 1'b0;
      repeat (20) @(negedge clk);
      if (coincidences != m + 1)
        finish($sformatf("step %0d: the entry did not leave in the cycle of the free (%0d coincidences)", m,
                         coincidences));
    end

    // The last slot freed is taken again
    detect(0, slot);
    if (slot != expected_slot)
      finish($sformatf("slot %0d never released, the next detection took slot %0d", expected_slot, slot));
    repeat (4) @(negedge clk);
    if (detections != NUM_SLICERS + 1)
      finish($sformatf("%0d detections counted, expected %0d", detections, NUM_SLICERS + 1));
    if (no_slot_drops != 0)
      finish($sformatf("DROPPED_NO_SLOT counted %0d times", no_slot_drops));
    finish("");
  end

endmodule
