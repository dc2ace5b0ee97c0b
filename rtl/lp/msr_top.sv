// Multibeam Mode S reply processor
module msr_top
  import msr_pkg::*;
  import msr_lp_pkg::*;
#(
  parameter int NUM_BEAMS = 6
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Sample port
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         smp_tsync,

  // Reply stream
  output logic         rpl_tvalid,
  input  logic         rpl_tready,
  output logic [63:0]  rpl_tdata,
  output logic         rpl_tlast,
  output logic         irq,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The memory plan serves five or six beams
  if (NUM_BEAMS < 5 || NUM_BEAMS > 6) begin : g_beam_check
    $error("msr_top: NUM_BEAMS must be 5 or 6, the history macros hold two beams each");
  end

  // Scan chains are stitched after placement and drive these outputs through scan_mode
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic core_reset_apb_n;
  logic apb_reset_core_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Each domain sees the other's reset through its own synchroniser
  reset_sync u_core_reset_in_apb (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_apb_n)
  );

  reset_sync u_apb_reset_in_core (
    .clk       (core_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_core_n)
  );

  // Capture
  logic                 cap_valid;
  logic [127:0]         cap_data;
  logic [SNAP_W-1:0]    cap_snap;
  logic [EPOCH_W-1:0]   cap_epoch;
  logic [31:0]          cap_tb;
  logic                 ev_snapshot;
  logic                 ev_lost_snapshot;

  smp_capture u_capture (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_tsync        (smp_tsync),
    .cap_valid        (cap_valid),
    .cap_data         (cap_data),
    .cap_snap         (cap_snap),
    .cap_epoch        (cap_epoch),
    .cap_tb           (cap_tb),
    .ev_snapshot      (ev_snapshot),
    .ev_lost_snapshot (ev_lost_snapshot)
  );

  // Broadcast
  logic [NUM_BEAMS-1:0]       op_valid;
  logic [NUM_BEAMS-1:0][2:0]  op_elem;
  logic [NUM_BEAMS-1:0][15:0] op_data;
  logic [SNAP_W-1:0]          bc_snap;
  logic [31:0]                bc_tb;
  logic                       bcast_busy;

  bcast_seq #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_bcast (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .cap_snap   (cap_snap),
    .cap_tb     (cap_tb),
    .op_valid   (op_valid),
    .op_elem    (op_elem),
    .op_data    (op_data),
    .bc_snap    (bc_snap),
    .bc_tb      (bc_tb),
    .bcast_busy (bcast_busy)
  );

  // Weights
  logic                        wt_wr_en;
  logic [2:0]                  wt_wr_lane;
  logic [2:0]                  wt_wr_elem;
  logic [15:0]                 wt_wr_data;
  logic [2:0]                  wt_rd_lane;
  logic [2:0]                  wt_rd_elem;
  logic [15:0]                 wt_rd_data;
  logic                        wt_commit_req;
  logic                        wt_commit_done;
  logic                        wt_active_bank;
  logic [NUM_BEAMS-1:0][127:0] weights;

  weight_bank #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_weights (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .wr_en       (wt_wr_en),
    .wr_lane     (wt_wr_lane),
    .wr_elem     (wt_wr_elem),
    .wr_data     (wt_wr_data),
    .rd_lane     (wt_rd_lane),
    .rd_elem     (wt_rd_elem),
    .rd_data     (wt_rd_data),
    .commit_req  (wt_commit_req),
    .commit_done (wt_commit_done),
    .bcast_busy  (bcast_busy),
    .active_bank (wt_active_bank),
    .weights     (weights)
  );

  // Beam lanes and preamble correlators
  logic [NUM_BEAMS-1:0]                 mag_valid;
  logic [NUM_BEAMS-1:0][MAG_W-1:0]      mag;
  logic                                 det_enable;
  logic [NUM_BEAMS-1:0][THRESH_W-1:0]   thresh;
  logic [NUM_BEAMS-1:0]                 det_valid;
  logic [NUM_BEAMS-1:0][LEVEL_W-1:0]    det_level;
  logic [NUM_BEAMS-1:0][SNAP_W-1:0]     det_first;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    beam_lane u_lane (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .op_valid  (op_valid[b]),
      .op_elem   (op_elem[b]),
      .op_data   (op_data[b]),
      .weights   (weights[b]),
      .mag_valid (mag_valid[b]),
      .mag       (mag[b])
    );

    preamble_corr u_corr (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .mag_valid  (mag_valid[b]),
      .mag        (mag[b]),
      .mag_snap   (bc_snap),
      .thresh     (thresh[b]),
      .det_enable (det_enable),
      .det_valid  (det_valid[b]),
      .det_level  (det_level[b]),
      .det_first  (det_first[b])
    );
  end

  // History
  logic [NUM_SLICERS-1:0]             hist_wr_en;
  logic [HIST_AW-1:0]                 hist_wr_addr;
  logic [NUM_SLICERS-1:0][31:0]       hist_wr_data;
  logic [SNAP_W-1:0]                  written_snap;
  logic                               written_valid;
  logic [NUM_SLICERS-1:0]             hist_rd_en;
  logic [NUM_SLICERS-1:0][HIST_AW-1:0] hist_rd_addr;
  logic [NUM_SLICERS-1:0]             hist_rd_ready;
  logic [NUM_SLICERS-1:0]             hist_rd_valid;
  logic [NUM_SLICERS-1:0][31:0]       hist_rd_data;

  hist_writer #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_hist_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .mag_valid     (mag_valid[0]),
    .mag           (mag),
    .mag_snap      (bc_snap),
    .wr_en         (hist_wr_en),
    .wr_addr       (hist_wr_addr),
    .wr_data       (hist_wr_data),
    .written_snap  (written_snap),
    .written_valid (written_valid)
  );

  sram_hist u_hist0 (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (hist_wr_en[0]),
    .wr_addr  (hist_wr_addr),
    .wr_data  (hist_wr_data[0]),
    .rd_en    (hist_rd_en[0]),
    .rd_addr  (hist_rd_addr[0]),
    .rd_ready (hist_rd_ready[0]),
    .rd_valid (hist_rd_valid[0]),
    .rd_data  (hist_rd_data[0])
  );

  sram_hist u_hist1 (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (hist_wr_en[1]),
    .wr_addr  (hist_wr_addr),
    .wr_data  (hist_wr_data[1]),
    .rd_en    (hist_rd_en[1]),
    .rd_addr  (hist_rd_addr[1]),
    .rd_ready (hist_rd_ready[1]),
    .rd_valid (hist_rd_valid[1]),
    .rd_data  (hist_rd_data[1])
  );

  sram_hist u_hist2 (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (hist_wr_en[2]),
    .wr_addr  (hist_wr_addr),
    .wr_data  (hist_wr_data[2]),
    .rd_en    (hist_rd_en[2]),
    .rd_addr  (hist_rd_addr[2]),
    .rd_ready (hist_rd_ready[2]),
    .rd_valid (hist_rd_valid[2]),
    .rd_data  (hist_rd_data[2])
  );

  // Candidate memory clients: 0 cand_mgr, 1 to 3 slicers, 4 crc_fix, 5 merge_out
  localparam int NUM_CLIENTS = 6;

  logic [NUM_CLIENTS-1:0]              cm_req;
  logic [NUM_CLIENTS-1:0]              cm_we;
  logic [NUM_CLIENTS-1:0][CAND_AW-1:0] cm_addr;
  logic [NUM_CLIENTS-1:0][63:0]        cm_wdata;
  logic [NUM_CLIENTS-1:0][63:0]        cm_wmask;
  logic [NUM_CLIENTS-1:0]              cm_gnt;
  logic [NUM_CLIENTS-1:0]              cm_rvalid;
  logic [63:0]                         cm_rdata;

  // Slicers
  logic [NUM_SLICERS-1:0]                      pass_valid;
  pass_cmd_t [NUM_SLICERS-1:0]                 pass_cmd;
  logic [NUM_SLICERS-1:0]                      pass_ready;
  logic [NUM_SLICERS-1:0]                      pass_done_valid;
  pass_done_t [NUM_SLICERS-1:0][PASS_MEMBERS-1:0] pass_done;

  for (genvar m = 0; m < NUM_SLICERS; m++) begin : g_slicer
    slicer u_slicer (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .cmd_valid  (pass_valid[m]),
      .cmd        (pass_cmd[m]),
      .cmd_ready  (pass_ready[m]),
      .rd_en      (hist_rd_en[m]),
      .rd_addr    (hist_rd_addr[m]),
      .rd_ready   (hist_rd_ready[m]),
      .rd_valid   (hist_rd_valid[m]),
      .rd_data    (hist_rd_data[m]),
      .cw_req     (cm_req[1+m]),
      .cw_addr    (cm_addr[1+m]),
      .cw_data    (cm_wdata[1+m]),
      .cw_mask    (cm_wmask[1+m]),
      .cw_gnt     (cm_gnt[1+m]),
      .done_valid (pass_done_valid[m]),
      .done       (pass_done[m])
    );

    assign cm_we[1+m] = 1'b1;
  end

  // Candidate manager
  logic        job_valid;
  crc_job_lp_t job;
  logic        job_ready;
  logic        result_valid;
  crc_result_t result;
  logic        free_valid;
  logic [SLOT_W-1:0] free_slot;
  logic        ev_detection;
  logic        ev_dropped_no_slot;
  logic        ev_dropped_load;
  logic        ev_overwritten;

  cand_mgr #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_cand_mgr (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .mag_valid          (mag_valid[0]),
    .mag_tb             (bc_tb),
    .det_valid          (det_valid),
    .det_level          (det_level),
    .det_first          (det_first),
    .written_snap       (written_snap),
    .written_valid      (written_valid),
    .snap_full          ({cap_epoch, cap_snap}),
    .pass_valid         (pass_valid),
    .pass_cmd           (pass_cmd),
    .pass_ready         (pass_ready),
    .pass_done_valid    (pass_done_valid),
    .pass_done          (pass_done),
    .hw_req             (cm_req[0]),
    .hw_addr            (cm_addr[0]),
    .hw_data            (cm_wdata[0]),
    .hw_mask            (cm_wmask[0]),
    .hw_gnt             (cm_gnt[0]),
    .job_valid          (job_valid),
    .job                (job),
    .job_ready          (job_ready),
    .result_valid       (result_valid),
    .result             (result),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .ev_detection       (ev_detection),
    .ev_dropped_no_slot (ev_dropped_no_slot),
    .ev_dropped_load    (ev_dropped_load),
    .ev_overwritten     (ev_overwritten)
  );

  assign cm_we[0] = 1'b1;

  // CRC check and correction
  logic        reply_valid;
  reply_lp_t   reply;
  logic        reply_ready;
  logic        ev_crc_failed;
  logic        ev_corrected;

  crc_fix u_crc_fix (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job           (job),
    .job_ready     (job_ready),
    .cm_req        (cm_req[4]),
    .cm_we         (cm_we[4]),
    .cm_addr       (cm_addr[4]),
    .cm_wdata      (cm_wdata[4]),
    .cm_wmask      (cm_wmask[4]),
    .cm_gnt        (cm_gnt[4]),
    .cm_rvalid     (cm_rvalid[4]),
    .cm_rdata      (cm_rdata),
    .result_valid  (result_valid),
    .result        (result),
    .reply_valid   (reply_valid),
    .reply         (reply),
    .reply_ready   (reply_ready),
    .ev_crc_failed (ev_crc_failed),
    .ev_corrected  (ev_corrected)
  );

  // Merge and output
  logic [DEADLINE_W-1:0] deadline;
  logic                  mg_en;
  logic                  mg_we;
  logic [MERGE_AW-1:0]   mg_addr;
  logic [63:0]           mg_wdata;
  logic [63:0]           mg_rdata;
  logic                  ev_merged;
  logic                  ev_late_copy;
  logic                  ev_unmerged;
  logic                  ev_reply_sent;
  logic                  merge_ready;

  merge_out u_merge_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .reply_valid   (reply_valid),
    .reply         (reply),
    .reply_ready   (reply_ready),
    .snap_count    (cap_snap),
    .snap_epoch    (cap_epoch),
    .deadline      (deadline),
    .cm_req        (cm_req[5]),
    .cm_addr       (cm_addr[5]),
    .cm_gnt        (cm_gnt[5]),
    .cm_rvalid     (cm_rvalid[5]),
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

  assign cm_we[5] = 1'b0;
  assign cm_wdata[5] = '0;
  assign cm_wmask[5] = '0;

  sram_merge u_merge (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (mg_en),
    .we    (mg_we),
    .addr  (mg_addr),
    .wdata (mg_wdata),
    .rdata (mg_rdata)
  );

  // Candidate memory arbiter and macros
  logic [1:0]                 cand_en;
  logic [1:0]                 cand_we;
  logic [1:0][CAND_AW-2:0]    cand_addr;
  logic [1:0][63:0]           cand_wdata;
  logic [1:0][63:0]           cand_wmask;
  logic [1:0][63:0]           cand_rdata;

  cand_arb #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_cand_arb (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .req        (cm_req),
    .we         (cm_we),
    .addr       (cm_addr),
    .wdata      (cm_wdata),
    .wmask      (cm_wmask),
    .gnt        (cm_gnt),
    .rvalid     (cm_rvalid),
    .rdata      (cm_rdata),
    .mem_en     (cand_en),
    .mem_we     (cand_we),
    .mem_addr   (cand_addr),
    .mem_wdata  (cand_wdata),
    .mem_wmask  (cand_wmask),
    .mem_rdata  (cand_rdata)
  );

  sram_cand u_cand0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (cand_en[0]),
    .we    (cand_we[0]),
    .addr  (cand_addr[0]),
    .wdata (cand_wdata[0]),
    .wmask (cand_wmask[0]),
    .rdata (cand_rdata[0])
  );

  sram_cand u_cand1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (cand_en[1]),
    .we    (cand_we[1]),
    .addr  (cand_addr[1]),
    .wdata (cand_wdata[1]),
    .wmask (cand_wmask[1]),
    .rdata (cand_rdata[1])
  );

  // APB crossing
  logic        apb_req;
  logic        core_ack;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        held_write;
  logic [31:0] core_rdata;
  logic        core_err;

  apb_bridge u_apb_bridge (
    .clk              (apb_clk),
    .rst_n            (apb_rst_sync_n),
    .core_reset_n     (core_reset_apb_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .pprot            (apb_pprot),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .req              (apb_req),
    .ack              (core_ack),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .held_strb        (held_strb),
    .held_write       (held_write),
    .core_rdata       (core_rdata),
    .core_err         (core_err)
  );

  events_t events;

  assign events.snapshot        = ev_snapshot;
  assign events.lost_snapshot   = ev_lost_snapshot;
  assign events.detection       = ev_detection;
  assign events.dropped_no_slot = ev_dropped_no_slot;
  assign events.dropped_load    = ev_dropped_load;
  assign events.overwritten     = ev_overwritten;
  assign events.crc_failed      = ev_crc_failed;
  assign events.corrected       = ev_corrected;
  assign events.merged          = ev_merged;
  assign events.late_copy       = ev_late_copy;
  assign events.unmerged        = ev_unmerged;
  assign events.reply_sent      = ev_reply_sent;

  csr #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_csr (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .apb_reset_n    (apb_reset_core_n),
    .req            (apb_req),
    .ack            (core_ack),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .held_strb      (held_strb),
    .held_write     (held_write),
    .rdata          (core_rdata),
    .err            (core_err),
    .det_enable     (det_enable),
    .thresh         (thresh),
    .deadline       (deadline),
    .wt_wr_en       (wt_wr_en),
    .wt_wr_lane     (wt_wr_lane),
    .wt_wr_elem     (wt_wr_elem),
    .wt_wr_data     (wt_wr_data),
    .wt_rd_lane     (wt_rd_lane),
    .wt_rd_elem     (wt_rd_elem),
    .wt_rd_data     (wt_rd_data),
    .wt_commit_req  (wt_commit_req),
    .wt_commit_done (wt_commit_done),
    .wt_active_bank (wt_active_bank),
    .merge_ready    (merge_ready),
    .events         (events),
    .irq            (irq)
  );

endmodule
