// ----------------------------------------------------------------------
// cmd_intake.sv : east command FIFO, timer reservation, intake lane
// ----------------------------------------------------------------------

module cmd_intake
  import mpce_pkg::*;
#(
  parameter int INTAKE_HELD = FIFO_DEPTH + 3
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        hq_cmd_valid,
  output logic        hq_cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] hq_cmd_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        init_busy,
  input  logic [79:0] cfg_timeout,

  output logic        resv_valid,
  output logic [9:0]  resv_timeout,
  input  logic        resv_grant,
  input  logic [9:0]  resv_slot,
  input  logic        resv_lap,

  output logic        intake_valid,
  input  logic        intake_ready,
  output logic [11:0] intake_index,
  output logic [63:0] intake_entry,

  output logic        intake_commit_valid,
  output logic [9:0]  intake_commit_slot,
  output logic        intake_commit_lap,
  output logic [11:0] intake_commit_index,
  output logic [1:0]  intake_commit_gen,

  output logic [INTAKE_HELD-1:0]    intake_held_valid,
  output logic [12*INTAKE_HELD-1:0] intake_held_index
);

  // Bits 63:43 of a command are reserved and are not stored.
  localparam int CMD_BITS = 43;

  // ---- command FIFO --------------------------------------------------

  // Shift organisation: slot 0 is the head, so the reservation stage
  // loads from a flop rather than from a read multiplexer.
  logic [CMD_BITS-1:0]   fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_fill;
  logic [FIFO_DEPTH-1:0] fifo_shifted;
  logic [FIFO_DEPTH-1:0] fifo_load;
  logic [FIFO_DEPTH-1:0] fifo_fill_next;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic                  ready_q;

  assign hq_cmd_ready = ready_q;
  assign fifo_push = hq_cmd_valid & ready_q;

  always_comb begin
    fifo_shifted = fifo_fill;
    if (fifo_pop) begin
      fifo_shifted = fifo_fill >> 1;
    end

    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (i == 0) begin
        fifo_load[i] = fifo_push & ~fifo_shifted[i];
      end else begin
        fifo_load[i] = fifo_push & ~fifo_shifted[i] & fifo_shifted[i-1];
      end
    end

    fifo_fill_next = fifo_shifted | fifo_load;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_fill <= '0;
      ready_q <= 1'b0;
    end else begin
      fifo_fill <= fifo_fill_next;
      ready_q <= ~init_busy & ~fifo_fill_next[FIFO_DEPTH-1];
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_fifo
    if (i < FIFO_DEPTH - 1) begin : gen_shift
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= hq_cmd_data[CMD_BITS-1:0];
        end else if (fifo_pop) begin
          fifo_data[i] <= fifo_data[i+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= hq_cmd_data[CMD_BITS-1:0];
        end
      end
    end
  end

  // ---- reservation stage ---------------------------------------------

  logic                ask_valid;
  logic                ask_granted;
  logic [CMD_BITS-1:0] ask_cmd;
  logic [9:0]          ask_timeout;
  logic [9:0]          ask_slot;
  logic                ask_lap;
  logic                ask_requesting;
  logic                ask_next;
  logic                resv_take;
  logic                ask_move;
  logic [9:0]          head_timeout;

  logic [1:0]          lane_valid;
  logic                lane_leave;
  logic                lane_room;

  assign head_timeout = cfg_timeout[10*fifo_data[0][42:40] +: 10];

  // The next command is offered in the cycle of the grant, so a grant
  // that follows its request by one cycle still allows one filing a cycle.
  // It is offered only when the lane has room from registered state, which
  // guarantees that it enters the stage at the same edge.
  assign ask_requesting = ask_valid & ~ask_granted;
  assign ask_next = fifo_fill[0] & ~lane_valid[1];
  assign resv_valid = ask_requesting & (~resv_grant | ask_next);
  assign resv_timeout = resv_grant ? head_timeout : ask_timeout;
  assign resv_take = ask_requesting & resv_grant;

  assign lane_leave = lane_valid[0] & intake_ready;
  assign lane_room = ~lane_valid[1] | lane_leave;
  assign ask_move = ask_valid & (ask_granted | resv_take) & lane_room;
  assign fifo_pop = fifo_fill[0] & (~ask_valid | ask_move);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ask_valid <= 1'b0;
      ask_granted <= 1'b0;
    end else begin
      if (fifo_pop) begin
        ask_valid <= 1'b1;
        ask_granted <= 1'b0;
      end else if (ask_move) begin
        ask_valid <= 1'b0;
        ask_granted <= 1'b0;
      end else if (resv_take) begin
        ask_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_pop) begin
      ask_cmd <= fifo_data[0];
      ask_timeout <= head_timeout;
    end

    if (resv_take) begin
      ask_slot <= resv_slot;
      ask_lap <= resv_lap;
    end
  end

  // ---- intake lane ---------------------------------------------------

  // Two entries, entry 0 drives the lane.
  logic [CMD_BITS-1:0] lane_cmd [2];
  logic [9:0]          lane_slot [2];
  logic                lane_lap [2];
  logic [9:0]          move_slot;
  logic                move_lap;
  logic                load_first;
  logic                load_second;
  logic                shift;

  assign move_slot = ask_granted ? ask_slot : resv_slot;
  assign move_lap = ask_granted ? ask_lap : resv_lap;
  assign shift = lane_leave & lane_valid[1];
  assign load_first = ask_move & (~lane_valid[0] | (lane_leave & ~lane_valid[1]));
  assign load_second = ask_move & ~load_first;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= (lane_valid[0] & ~lane_leave) | shift | load_first;
      lane_valid[1] <= (lane_valid[1] & ~lane_leave) | load_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_first) begin
      lane_cmd[0] <= ask_cmd;
      lane_slot[0] <= move_slot;
      lane_lap[0] <= move_lap;
    end else if (shift) begin
      lane_cmd[0] <= lane_cmd[1];
      lane_slot[0] <= lane_slot[1];
      lane_lap[0] <= lane_lap[1];
    end

    if (load_second) begin
      lane_cmd[1] <= ask_cmd;
      lane_slot[1] <= move_slot;
      lane_lap[1] <= move_lap;
    end
  end

  // ---- new entry -----------------------------------------------------

  logic [15:0] lane_cid;
  logic [15:0] lane_tag;
  logic [7:0]  lane_allowed;
  logic [2:0]  lane_path;
  logic [7:0]  lane_copies;

  assign lane_cid = lane_cmd[0][15:0];
  assign lane_tag = lane_cmd[0][31:16];
  assign lane_allowed = lane_cmd[0][39:32];
  assign lane_path = lane_cmd[0][42:40];
  assign lane_copies = 8'(1) << lane_path;

  assign intake_valid = lane_valid[0];
  assign intake_index = lane_cid[11:0];
  assign intake_entry = {9'd0, lane_copies, lane_tag, lane_slot[0], lane_cid[15:12], 3'd0, lane_allowed, lane_path, STATE_LIVE};

  // ---- timer commit --------------------------------------------------

  assign intake_commit_valid = lane_leave;
  assign intake_commit_slot = lane_slot[0];
  assign intake_commit_lap = lane_lap[0];
  assign intake_commit_index = lane_cid[11:0];
  assign intake_commit_gen = lane_cid[13:12];

  // ---- commands not yet written --------------------------------------

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      intake_held_valid[i] = fifo_fill[i];
      intake_held_index[12*i +: 12] = fifo_data[i][11:0];
    end
    intake_held_valid[FIFO_DEPTH] = ask_valid;
    intake_held_index[12*FIFO_DEPTH +: 12] = ask_cmd[11:0];
    for (int k = 0; k < 2; k++) begin
      intake_held_valid[FIFO_DEPTH+1+k] = lane_valid[k];
      intake_held_index[12*(FIFO_DEPTH+1+k) +: 12] = lane_cmd[k][11:0];
    end
  end

endmodule
