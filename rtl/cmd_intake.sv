// ----------------------------------------------------------------------
// cmd_intake.sv : east command FIFO, timer reservation, intake lane
// ----------------------------------------------------------------------

module cmd_intake
  import mpce_pkg::*;
(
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
  output logic [1:0]  intake_commit_gen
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

  logic                resv_cmd_valid;
  logic                resv_granted;
  logic [CMD_BITS-1:0] resv_cmd;
  logic [9:0]          resv_timeout_q;
  logic [9:0]          resv_held_slot;
  logic                resv_held_lap;
  logic                resv_take;
  logic                resv_move;
  logic [9:0]          head_timeout;

  logic                lane_valid;
  logic                lane_leave;
  logic                lane_free;

  assign resv_valid = resv_cmd_valid & ~resv_granted;
  assign resv_timeout = resv_timeout_q;
  assign resv_take = resv_valid & resv_grant;

  assign lane_leave = lane_valid & intake_ready;
  assign lane_free = ~lane_valid | lane_leave;
  assign resv_move = resv_cmd_valid & (resv_granted | resv_take) & lane_free;
  assign fifo_pop = fifo_fill[0] & (~resv_cmd_valid | resv_move);

  assign head_timeout = cfg_timeout[10*fifo_data[0][42:40] +: 10];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      resv_cmd_valid <= 1'b0;
      resv_granted <= 1'b0;
    end else begin
      if (fifo_pop) begin
        resv_cmd_valid <= 1'b1;
      end else if (resv_move) begin
        resv_cmd_valid <= 1'b0;
      end

      if (resv_move) begin
        resv_granted <= 1'b0;
      end else if (resv_take) begin
        resv_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_pop) begin
      resv_cmd <= fifo_data[0];
      resv_timeout_q <= head_timeout;
    end

    if (resv_take) begin
      resv_held_slot <= resv_slot;
      resv_held_lap <= resv_lap;
    end
  end

  // ---- intake lane ---------------------------------------------------

  logic [CMD_BITS-1:0] lane_cmd;
  logic [9:0]          lane_slot;
  logic                lane_lap;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_valid <= 1'b0;
    end else begin
      if (resv_move) begin
        lane_valid <= 1'b1;
      end else if (lane_leave) begin
        lane_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (resv_move) begin
      lane_cmd <= resv_cmd;
      if (resv_granted) begin
        lane_slot <= resv_held_slot;
        lane_lap <= resv_held_lap;
      end else begin
        lane_slot <= resv_slot;
        lane_lap <= resv_lap;
      end
    end
  end

  // ---- new entry -----------------------------------------------------

  logic [15:0] lane_cid;
  logic [15:0] lane_tag;
  logic [7:0]  lane_allowed;
  logic [2:0]  lane_path;
  logic [7:0]  lane_copies;

  assign lane_cid = lane_cmd[15:0];
  assign lane_tag = lane_cmd[31:16];
  assign lane_allowed = lane_cmd[39:32];
  assign lane_path = lane_cmd[42:40];
  assign lane_copies = 8'(1) << lane_path;

  assign intake_valid = lane_valid;
  assign intake_index = lane_cid[11:0];
  assign intake_entry = {9'd0, lane_copies, lane_tag, lane_slot, lane_cid[15:12], 3'd0, lane_allowed, lane_path, STATE_LIVE};

  // ---- timer commit --------------------------------------------------

  assign intake_commit_valid = lane_leave;
  assign intake_commit_slot = lane_slot;
  assign intake_commit_lap = lane_lap;
  assign intake_commit_index = lane_cid[11:0];
  assign intake_commit_gen = lane_cid[13:12];

endmodule
