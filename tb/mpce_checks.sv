// ----------------------------------------------------------------------
// mpce_checks.sv : internal assertions bound into cmd_pipe and timer_wheel
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

// ======================================================================
// cmd_pipe: arbitration waits and completion latency
// ======================================================================

module cmd_pipe_checks
  import mpce_pkg::*;
(
  input logic             core_clk,
  input logic             core_rst,
  input logic             init_busy,

  input logic             cpl_valid,
  input logic [15:0]      cpl_cid,
  input logic             cpl_held,
  input logic             issue_cpl,
  input logic             issue_fo,
  input logic             issue_exp,
  input logic             fo_eligible,
  input logic             exp_eligible,
  input logic             fo_urgent,
  input logic             exp_urgent,

  input logic [BANKS-1:0] bank_open,
  input logic             ret_open,
  input logic             req_open,
  input logic             timer_open,
  input logic             handoff_open,

  input logic             decided,
  input logic             ret_valid,
  input logic [1:0]       ret_kind,
  input logic [15:0]      ret_host_tag
);

  // ---- arbitration waits ----------------------------------------------

  // The interface bounds both waits in cycles with the operation's credits
  // available, so cycles without them are not counted.
  logic [5:0] exp_passed;
  logic [5:0] fo_passed;

  always_ff @(posedge core_clk) begin
    if (core_rst || issue_exp)
      exp_passed <= '0;
    else if (exp_eligible && exp_passed != '1)
      exp_passed <= exp_passed + 6'd1;
    if (core_rst || issue_fo)
      fo_passed <= '0;
    else if (fo_eligible && fo_passed != '1)
      fo_passed <= fo_passed + 6'd1;
  end

  expiry_wait_within_18 : assert property (@(posedge core_clk) disable iff (core_rst)
    !exp_eligible || issue_exp || exp_passed < 6'd17)
    else $error("expiry not issued in its 18th eligible cycle");

  failover_wait_within_17 : assert property (@(posedge core_clk) disable iff (core_rst)
    !fo_eligible || issue_fo || fo_passed < 6'd16)
    else $error("reissue or cancel not issued in its 17th eligible cycle");

  // ---- completion to retirement latency -------------------------------

  localparam int FREE_EDGES  = 6;
  localparam int MOST_EDGES  = 8;
  localparam int WATCH_EDGES = 64;

  // A completion is watched when it finds the completion FIFO empty and
  // hq_ret idle and ready. It is dropped when its decision does not retire
  // it, another retirement leaves first or hq_ret_ready falls before its
  // retirement. Edges count from the handshake to the edge after which
  // hq_ret_valid is 1. The port signals are the testbench's nets, because
  // this checker sits in cmd_pipe, and +latency_trace prints every watched
  // completion with the cycles it waited and why.
  bit         trace;
  int         queued;
  bit         watching;
  bit         issued;
  bit         tag_known;
  bit         at_head;
  bit         contention;
  bit         free_at_head;
  bit [3:0]   bank;
  bit [15:0]  cid;
  bit [15:0]  tag;
  bit [4:0]   marker;
  int         edges;
  int         head_cycles;
  int         output_waits;
  int         aged_waits;
  bit [3:0]   missing;

  initial begin
    trace = $test$plusargs("latency_trace");
    watching = 0;
    queued = 0;
    marker = '0;
  end

  always @(posedge core_clk) begin
    bit fire;
    bit alone;
    bit issue_now;
    fire  = mpce_tb.xp_cpl_valid && mpce_tb.xp_cpl_ready;
    alone = queued == int'(issue_cpl);
    issue_now = 0;

    if (core_rst) begin
      watching = 0;
      queued   = 0;
      marker   = '0;
    end else begin

      // decision of the watched completion, five cycles after its issue
      if (watching && marker[4]) begin
        if (!decided || !ret_valid || ret_kind == RET_ERROR)
          $error("watched completion %04h has no retirement action at its decision", cid);
        if (ret_kind == RET_RETIRE) begin
          tag       = ret_host_tag;
          tag_known = 1;
        end else begin
          watching = 0;
        end
      end

      // wait at the arbiter
      if (watching && !issued && cpl_valid) begin
        if (!at_head) begin
          at_head      = 1;
          free_at_head = bank_open[bank] && !cpl_held && ret_open && req_open && timer_open
                         && handoff_open && !fo_urgent && !exp_urgent;
        end
        if (!bank_open[bank] || cpl_held || init_busy)
          contention = 1;
        if (!issue_cpl) begin
          head_cycles++;
          if (!(ret_open && req_open && timer_open && handoff_open)) begin
            output_waits++;
            missing |= {!handoff_open, !timer_open, !req_open, !ret_open};
          end else if (fo_urgent || exp_urgent) begin
            aged_waits++;
          end
        end else begin
          issued    = 1;
          issue_now = 1;
        end
      end

      // retirement at the port
      if (watching) begin
        edges++;
        if (mpce_tb.hq_ret_valid && tag_known && mpce_tb.hq_ret_data[111:96] == tag) begin
          if (trace)
            $display("mpce_checks: completion %04h retired %0d edges after its handshake, %0d cycles waiting (%0d for output credits %b, %0d behind aged operations, stall %0d)",
                     cid, edges - 1, head_cycles, output_waits, missing, aged_waits, contention);
          retire_within_8_edges : assert (contention || edges - 1 <= MOST_EDGES)
            else $error("completion %04h retired %0d edges after its handshake without bank contention, at most %0d allowed (%0d cycles waiting for output credits %b)",
                        cid, edges - 1, MOST_EDGES, output_waits, missing);
          retire_in_6_edges_with_credits : assert (!free_at_head || edges - 1 == FREE_EDGES)
            else $error("completion %04h found its credits free and retired %0d edges after its handshake, expected %0d",
                        cid, edges - 1, FREE_EDGES);
          watching = 0;
        end else if (mpce_tb.hq_ret_valid || !mpce_tb.hq_ret_ready) begin
          watching = 0;
        end else if (edges - 1 > WATCH_EDGES) begin
          if (!contention)
            $error("completion %04h not retired within %0d edges of its handshake", cid, WATCH_EDGES);
          watching = 0;
        end
      end

      // new watch
      if (fire && !watching && alone && !init_busy && !mpce_tb.hq_ret_valid && mpce_tb.hq_ret_ready) begin
        watching     = 1;
        issued       = 0;
        tag_known    = 0;
        at_head      = 0;
        contention   = 0;
        free_at_head = 0;
        cid          = mpce_tb.xp_cpl_data[111:96];
        bank         = cid[3:0];
        edges        = 0;
        head_cycles  = 0;
        output_waits = 0;
        aged_waits   = 0;
        missing      = '0;
        marker       = '0;
      end

      marker = {marker[3:0], watching && issue_now};
      queued = queued + int'(fire) - int'(issue_cpl);
    end
  end

  // ---- claimed credits -----------------------------------------------

  // Every completion in the west FIFO holds a claim on a timer operation
  // and a hand-off credit, so the head never lacks either.
  head_has_claimed_credits : assert property (@(posedge core_clk)
    core_rst || init_busy || !cpl_valid || (timer_open && handoff_open))
    else $error("completion %04h at the arbiter head without its claimed credit (timer %0d, hand-off %0d)",
                cpl_cid, timer_open, handoff_open);

  // ---- every completion, in order ------------------------------------

  // Completions leave the west FIFO, the decision and the retirement FIFO
  // in their order on xp_cpl, so each one is followed by position. One is
  // excused from the 8-edge bound when, while it waited in the west FIFO,
  // the head completion waited for a bank, for its command's write or for
  // the memory clear, or an aged reissue, cancel or expiry went first. A
  // wait for a retirement or request credit excuses it only within 64
  // cycles of a low hq_ret_ready or xp_req_ready. It is also excused when
  // hq_ret_ready was low between its issue and its retirement, and when it
  // queued behind an excused completion. Waits for the timer operation
  // and hand-off credits excuse nothing.
  //
  // A completion issues one edge after its handshake and reaches the port
  // one edge after its decision, so any completion still ahead of it at
  // either point is a queue that it waits behind.
  typedef struct {
    int        fire;
    bit [15:0] cid;
    bit [15:0] tag;
    bit        excused;
    int        timer_waits;
    int        handoff_waits;
  } record_t;

  record_t    waiting [$];
  record_t    flight [$];
  record_t    retiring [$];
  int         now;
  bit [4:0]   decide_marks;
  bit         ret_shown;
  int         followed;
  int         excused_count;
  int         largest;
  int         ready_low_age;

  initial begin
    ready_low_age = 0;
    now           = 0;
    decide_marks  = '0;
    ret_shown     = 0;
    followed      = 0;
    excused_count = 0;
    largest       = 0;
  end

  always @(posedge core_clk) begin
    bit      fire;
    bit      new_ret;
    int      edges;
    record_t r;
    now++;
    fire    = mpce_tb.xp_cpl_valid && mpce_tb.xp_cpl_ready;
    new_ret = mpce_tb.hq_ret_valid && !ret_shown;

    if (core_rst) begin
      waiting.delete();
      flight.delete();
      retiring.delete();
      decide_marks = '0;
    end else begin

      // excused waits
      if (!mpce_tb.hq_ret_ready || !mpce_tb.xp_req_ready) ready_low_age = 0;
      else if (ready_low_age < WATCH_EDGES) ready_low_age++;
      if (cpl_valid && !issue_cpl && waiting.size() != 0) begin
        if (!bank_open[cpl_cid[3:0]] || cpl_held || init_busy || fo_urgent || exp_urgent
            || ((!ret_open || !req_open) && ready_low_age < WATCH_EDGES))
          foreach (waiting[i]) waiting[i].excused = 1;
        if (!timer_open) waiting[0].timer_waits++;
        if (!handoff_open) waiting[0].handoff_waits++;
      end
      if (!mpce_tb.hq_ret_ready) begin
        foreach (flight[i]) flight[i].excused = 1;
        foreach (retiring[i]) retiring[i].excused = 1;
      end

      // retirement at the port, error retirements aside
      if (new_ret && retiring.size() != 0 && mpce_tb.hq_ret_data[111:96] == retiring[0].tag) begin
        r = retiring.pop_front();
        edges = now - 1 - r.fire;
        followed++;
        if (r.excused) excused_count++;
        else if (edges > largest) largest = edges;
        every_retire_within_8_edges : assert (r.excused || edges <= MOST_EDGES)
          else $error("completion %04h retired %0d edges after its handshake without bank contention, at most %0d allowed (%0d cycles waiting for the timer credit, %0d for the hand-off credit)",
                      r.cid, edges, MOST_EDGES, r.timer_waits, r.handoff_waits);
      end

      // decision, five cycles after the issue
      if (decide_marks[4]) begin
        if (flight.size() == 0) begin
          $error("completion decided with none in flight");
        end else begin
          r = flight.pop_front();
          if (decided && ret_valid && ret_kind == RET_RETIRE) begin
            r.tag = ret_host_tag;
            foreach (retiring[i]) r.excused |= retiring[i].excused;
            retiring.push_back(r);
          end
        end
      end

      // issue from the head of the west FIFO
      if (issue_cpl) begin
        if (waiting.size() == 0) $error("completion issued with none taken");
        else flight.push_back(waiting.pop_front());
      end

      // handshake
      if (fire) begin
        r         = '{default: 0};
        r.fire    = now;
        r.cid     = mpce_tb.xp_cpl_data[111:96];
        r.excused = init_busy;
        foreach (waiting[i]) r.excused |= waiting[i].excused;
        waiting.push_back(r);
      end

      decide_marks = {decide_marks[3:0], issue_cpl};
    end
    ret_shown = mpce_tb.hq_ret_valid && !mpce_tb.hq_ret_ready;
  end

  final
    if (trace)
      $display("mpce_checks: %0d completions followed to retirement, %0d excused, largest %0d edges among the rest",
               followed, excused_count, largest);

endmodule

// ======================================================================
// timer_wheel: reservation table
// ======================================================================

module timer_wheel_checks #(
  parameter int ENTRIES = 16
) (
  input logic               core_clk,
  input logic               core_rst,
  input logic               init_busy,
  input logic [ENTRIES-1:0] resv_valid,
  input logic [12:0]        ref_total,
  input logic               inc_valid
);

  // Every entry is a reservation that ref_total holds, except the entry of
  // the last cycle's grant, which ref_total counts one cycle later.
  reservations_within_ref_count : assert property (@(posedge core_clk)
    core_rst || init_busy || 13'($countones(resv_valid)) <= ref_total + 13'(inc_valid))
    else $error("reservation table holds %0d entries with %0d references counted",
                $countones(resv_valid), ref_total);

endmodule

bind cmd_pipe cmd_pipe_checks u_checks (.*);
bind timer_wheel timer_wheel_checks #(.ENTRIES(RESV_ENTRIES)) u_checks (.*);
