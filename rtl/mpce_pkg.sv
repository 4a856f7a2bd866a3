// ----------------------------------------------------------------------
// mpce_pkg.sv : shared sizes and field positions
// ----------------------------------------------------------------------

package mpce_pkg;

  // ---- sizing --------------------------------------------------------

  // The decision-output queues stay at 8 whatever FIFO_DEPTH is: their
  // credits turn round in about nine cycles, and fewer than five would
  // hold completions below one every two cycles.
  localparam int FIFO_DEPTH     = 4;
  localparam int PAYLOAD_DEPTH  = FIFO_DEPTH + 8;
  localparam int RET_DEPTH      = 8;
  localparam int REQ_DEPTH      = 8;
  localparam int HANDOFF_DEPTH  = 8;
  localparam int TIMER_OP_DEPTH = 8;
  localparam int CREDIT_MAX     = (FIFO_DEPTH > 8) ? FIFO_DEPTH : 8;

  // ---- command map ---------------------------------------------------
  localparam int BANKS       = 16;
  localparam int PATHS       = 8;
  localparam int SLOTS       = 1024;
  localparam int INIT_WORDS  = 256;

  // entry states
  localparam logic [2:0] STATE_FREE    = 3'd0;
  localparam logic [2:0] STATE_LIVE    = 3'd1;
  localparam logic [2:0] STATE_EXPIRED = 3'd2;
  localparam logic [2:0] STATE_DONE    = 3'd3;

  // entry field positions
  localparam int ENTRY_STATE_LSB   = 0;
  localparam int ENTRY_PATH_LSB    = 3;
  localparam int ENTRY_ALLOWED_LSB = 6;
  localparam int ENTRY_ATTEMPT_LSB = 14;
  localparam int ENTRY_GEN_LSB     = 17;
  localparam int ENTRY_SLOT_LSB    = 21;
  localparam int ENTRY_TAG_LSB     = 31;
  localparam int ENTRY_COPIES_LSB  = 47;

  // request opcodes
  localparam logic [1:0] REQ_REISSUE = 2'b01;
  localparam logic [1:0] REQ_CANCEL  = 2'b10;

  // retirement kinds
  localparam logic [1:0] RET_RETIRE  = 2'd0;
  localparam logic [1:0] RET_DISCARD = 2'd1;
  localparam logic [1:0] RET_ERROR   = 2'd2;

  // timer operations from the decision
  localparam logic [1:0] TIMER_DELETE  = 2'd0;
  localparam logic [1:0] TIMER_COMMIT  = 2'd1;
  localparam logic [1:0] TIMER_RELEASE = 2'd2;

  // error completion status: type 3, code 70h
  localparam logic [2:0] SCT_PATH       = 3'h3;
  localparam logic [7:0] SC_HOST_PATH   = 8'h70;

endpackage
