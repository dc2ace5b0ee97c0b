// Shared sizes and message formats of msr_top
package msr_pkg;

  // Sizes
  localparam int NUM_ELEMENTS = 8;
  localparam int NUM_SLICERS = 3;
  localparam int SNAP_W = 16;
  localparam int HIST_AW = 10;
  localparam int HIST_DEPTH = 1024;
  localparam int NUM_SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int CAND_AW = 10;
  localparam int MERGE_AW = 8;
  localparam int PASS_MEMBERS = 4;
  localparam int PASS_READS = 72;
  localparam int PASS_SPREAD = 8;
  localparam int LOAD_BOUND = 8;
  localparam int STALE_AGE = 1000;
  localparam int PENDING_ENTRIES = 16;
  localparam int PENDING_TIMEOUT = 1024;
  localparam int MERGE_WINDOW = 4;
  localparam int MIN_SPACING = 12;

  // Magnitudes and sums
  localparam int MAG_W = 12;
  localparam int LEVEL_W = 8;
  localparam int THRESH_W = 12;
  localparam int CHIP_W = 14;
  localparam int SCORE_W = 10;
  localparam int DEADLINE_W = 10;
  localparam int DEADLINE_RESET = 72;

  // Candidate record word 7
  localparam int HDR_WORD = 7;

  // Pass command member, from cand_mgr to a slicer
  typedef struct packed {
    logic              valid;
    logic [SLOT_W-1:0] slot;
    logic              beam_sel;
    logic [3:0]        offset;
    logic [3:0]        chunk;
    logic [LEVEL_W-1:0] level;
  } pass_member_t;

  typedef struct packed {
    logic [SNAP_W-1:0] base;
    pass_member_t [PASS_MEMBERS-1:0] member;
  } pass_cmd_t;

  // Pass result per member, from a slicer to cand_mgr
  typedef struct packed {
    logic              valid;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        chunk;
    logic              bit0;
    logic [2:0]        conf0;
  } pass_done_t;

  // Decode job, from cand_mgr to crc_fix
  typedef enum logic [1:0] {
    JOB_SHORT    = 2'd0,
    JOB_LONG     = 2'd1,
    JOB_EXTENDED = 2'd2
  } job_kind_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    job_kind_t         kind;
    logic [SNAP_W-1:0] last_snap;
    logic [2:0]        beam;
  } crc_job_t;

  // Job outcome, from crc_fix back to cand_mgr
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              accepted;
  } crc_result_t;

  // Accepted reply, from crc_fix to merge_out
  typedef struct packed {
    logic [SLOT_W-1:0]  slot;
    logic               long_reply;
    logic [4:0]         df;
    logic [23:0]        address;
    logic [15:0]        hash;
    logic [SCORE_W-1:0] score;
    logic [1:0]         flips;
    logic [SNAP_W-1:0]  last_snap;
    logic [2:0]         beam;
  } reply_t;

  // Counter events, one pulse each
  typedef struct packed {
    logic snapshot;
    logic lost_snapshot;
    logic detection;
    logic dropped_no_slot;
    logic dropped_load;
    logic overwritten;
    logic crc_failed;
    logic corrected;
    logic merged;
    logic late_copy;
    logic unmerged;
    logic reply_sent;
  } events_t;

  localparam int NUM_EVENTS = 12;

endpackage
