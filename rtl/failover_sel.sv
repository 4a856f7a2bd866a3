// ----------------------------------------------------------------------
// failover_sel.sv : path health and alternate path choice
// ----------------------------------------------------------------------

module failover_sel
  import mpce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        handoff_valid,
  input  logic [15:0] handoff_cid,
  input  logic [2:0]  handoff_attempt,
  input  logic [7:0]  handoff_allowed,
  input  logic [2:0]  handoff_path,
  input  logic        handoff_give_up,
  output logic        handoff_credit,

  input  logic        health_clear_valid,
  input  logic [2:0]  health_clear_path,
  input  logic [7:0]  health_set,
  input  logic [7:0]  cfg_path_enable,
  input  logic [2:0]  cfg_attempt_limit,
  input  logic [79:0] cfg_timeout,

  output logic        fo_resv_valid,
  output logic [9:0]  fo_resv_timeout,
  input  logic        fo_resv_grant,
  input  logic [9:0]  fo_resv_slot,
  input  logic        fo_resv_lap,

  output logic        fo_op_valid,
  output logic        fo_op_cancel,
  output logic [15:0] fo_op_cid,
  output logic [2:0]  fo_op_attempt,
  output logic [2:0]  fo_op_path,
  output logic [9:0]  fo_op_slot,
  output logic        fo_op_lap,
  input  logic        fo_op_pop,

  output logic [7:0]  path_healthy,
  output logic [7:0]  stat_health
);

  localparam int DEPTH = HANDOFF_DEPTH;
  localparam int PTR   = $clog2(DEPTH);

  // ---------------------------------------------------------------------
  // Path health
  // ---------------------------------------------------------------------

  logic [7:0] health;
  logic [7:0] health_clear;

  assign health_clear = health_clear_valid ? (8'd1 << health_clear_path) : 8'd0;

  // a clear and a set of one path in the same cycle leave it cleared
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      health <= 8'hFF;
    end else begin
      health <= (health | health_set) & ~health_clear;
    end
  end

  assign path_healthy = health & cfg_path_enable;
  assign stat_health  = health;

  // ---------------------------------------------------------------------
  // Hand-off queue
  // ---------------------------------------------------------------------

  logic [15:0]    queue_cid     [DEPTH];
  logic [2:0]     queue_attempt [DEPTH];
  logic [7:0]     queue_allowed [DEPTH];
  logic [2:0]     queue_path    [DEPTH];
  logic           queue_give_up [DEPTH];
  logic [PTR-1:0] queue_head;
  logic [PTR-1:0] queue_tail;
  logic [PTR:0]   queue_count;
  logic           queue_pop;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (handoff_valid) begin
        queue_tail <= (queue_tail == PTR'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == PTR'(DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (PTR+1)'(handoff_valid) - (PTR+1)'(queue_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (handoff_valid) begin
      queue_cid[queue_tail]     <= handoff_cid;
      queue_attempt[queue_tail] <= handoff_attempt;
      queue_allowed[queue_tail] <= handoff_allowed;
      queue_path[queue_tail]    <= handoff_path;
      queue_give_up[queue_tail] <= handoff_give_up;
    end
  end

  assign handoff_credit = queue_pop;

  // ---------------------------------------------------------------------
  // Path choice
  // ---------------------------------------------------------------------

  logic       head_valid;
  logic [7:0] candidates;
  logic [7:0] rotated;
  logic [2:0] rotated_pick;
  logic       rotated_any;
  logic [2:0] pick;
  logic       give_up;
  logic [2:0] last_pick;
  logic       reserving;
  logic       start;

  assign head_valid = queue_count != '0;
  assign candidates = queue_allowed[queue_head] & path_healthy & ~(8'd1 << queue_path[queue_head]);

  // rotate so that bit 0 is the path after the last one picked
  assign rotated = 8'((16'({candidates, candidates}) >> (last_pick + 3'd1)));

  always_comb begin
    rotated_pick = '0;
    rotated_any  = 1'b0;
    for (int p = 7; p >= 0; p--) begin
      if (rotated[p]) begin
        rotated_pick = 3'(p);
        rotated_any  = 1'b1;
      end
    end
  end

  assign pick    = last_pick + 3'd1 + rotated_pick;
  assign give_up = queue_give_up[queue_head]
                || (queue_attempt[queue_head] >= cfg_attempt_limit)
                || !rotated_any;

  // a hand-off starts once the previous operation has been taken
  assign start     = head_valid && !reserving && (!fo_op_valid || fo_op_pop);
  assign queue_pop = (start && give_up) || (reserving && fo_resv_grant);

  // ---------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------

  logic [2:0] reserve_path;
  logic [9:0] reserve_timeout;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reserving <= 1'b0;
      last_pick <= 3'd7;
    end else begin
      if (start && !give_up) begin
        reserving <= 1'b1;
        last_pick <= pick;
      end else if (fo_resv_grant) begin
        reserving <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start && !give_up) begin
      reserve_path    <= pick;
      reserve_timeout <= cfg_timeout[10*pick +: 10];
    end
  end

  assign fo_resv_valid   = reserving;
  assign fo_resv_timeout = reserve_timeout;

  // ---------------------------------------------------------------------
  // Operation to the decision
  // ---------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fo_op_valid <= 1'b0;
    end else if (queue_pop) begin
      fo_op_valid <= 1'b1;
    end else if (fo_op_pop) begin
      fo_op_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      fo_op_cancel  <= !reserving;
      fo_op_cid     <= queue_cid[queue_head];
      fo_op_attempt <= queue_attempt[queue_head];
      fo_op_path    <= reserving ? reserve_path : queue_path[queue_head];
      fo_op_slot    <= reserving ? fo_resv_slot : 10'd0;
      fo_op_lap     <= reserving && fo_resv_lap;
    end
  end

endmodule
