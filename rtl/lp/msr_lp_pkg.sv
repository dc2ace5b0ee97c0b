// Message formats of the low-power RTL that differ from msr_pkg
//
// A copy's last chip travels from the candidate manager to the merge as a 29-bit snapshot number, the
// 16-bit snapshot number extended by an epoch that counts its wraps since the core reset, so that the
// merge tells copies apart however long they wait. 29 bits is what a merge table entry holds.
package msr_lp_pkg;
  import msr_pkg::*;

  localparam int SNAP_FULL_W = 29;
  localparam int EPOCH_W = SNAP_FULL_W - SNAP_W;

  // Decode job, from cand_mgr to crc_fix
  typedef struct packed {
    logic [SLOT_W-1:0]      slot;
    job_kind_t              kind;
    logic [SNAP_FULL_W-1:0] last_snap;
    logic [2:0]             beam;
  } crc_job_lp_t;

  // Accepted reply, from crc_fix to merge_out
  typedef struct packed {
    logic [SLOT_W-1:0]      slot;
    logic                   long_reply;
    logic [4:0]             df;
    logic [23:0]            address;
    logic [15:0]            hash;
    logic [SCORE_W-1:0]     score;
    logic [1:0]             flips;
    logic [SNAP_FULL_W-1:0] last_snap;
    logic [2:0]             beam;
  } reply_lp_t;

endpackage
