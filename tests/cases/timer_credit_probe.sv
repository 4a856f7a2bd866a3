// ----------------------------------------------------------------------
// timer_credit_probe.sv : timer credit waits and completion retirement edges
// ----------------------------------------------------------------------

// Bound into the testbench top for a probe run. Every completion taken on
// xp_cpl is followed in order through the completion FIFO, the arbiter, the
// decision and the retirement FIFO, and its edges count from the handshake
// to the edge that loads hq_ret_valid, as in doc/interface.rst, section 4.2.
//
// A completion is free of bank contention when no completion at the arbiter
// head waited for a bank credit between its handshake and its issue. It is
// held by the timer credit alone when, in that time, the head waited only in
// cycles where the timer operation credit was the one credit missing, and
// hq_ret_ready stayed 1 until its retirement. The counts restart at every
// write of TICK, so each configuration of a test gets its own summary, and
// +probe_trace prints every late completion.

module timer_credit_probe;

  localparam int LIMIT_EDGES = 8;
  localparam int HIST_EDGES  = 64;
  localparam int WINDOW      = 16;
  localparam int SHOW        = 12;

  typedef struct {
    longint    fire;
    longint    issue;
    longint    pushed;
    bit [15:0] cid;
    bit [15:0] tag;
    bit        error;
    int        bank_waits;
    int        held_waits;
    int        ret_waits;
    int        req_waits;
    int        timer_waits;
    int        handoff_waits;
    int        timer_only;
    int        aged_waits;
    longint    bank_mark;
    longint    timer_mark;
    longint    other_mark;
    longint    ready_mark;
    bit        bank_ahead;
    bit        timer_ahead;
    bit        other_ahead;
    int        recent_cpl;
    int        recent_cmd;
  } record_t;

  record_t waiting[$];
  record_t flight[$];
  record_t retiring[$];

  longint edge_count;
  bit     trace;
  bit     started;

  // running totals, marked at each handshake
  longint bank_total;
  longint timer_total;
  longint other_total;
  longint ready_low_total;

  // handshakes in the last 32 cycles
  bit [31:0] cpl_history;
  bit [31:0] cmd_history;

  // ---- whole-run counts ------------------------------------------------
  longint  accepted;
  longint  retired;
  longint  discarded;
  longint  histogram [HIST_EDGES + 1];
  longint  worst_all;
  longint  worst_own;
  longint  worst_clean;
  longint  worst_timer;
  longint  over_all;
  longint  over_own;
  longint  over_clean;
  longint  over_timer;
  longint  over_other;
  longint  over_backlog;
  int      timer_rate_low;
  int      timer_rate_high;
  int      timer_cmd_low;
  int      timer_cmd_high;
  record_t worst_record;
  record_t worst_timer_record;
  longint  shown;

  longint head_cycles;
  longint bank_cycles;
  longint held_cycles;
  longint ret_cycles;
  longint req_cycles;
  longint timer_cycles;
  longint handoff_cycles;
  longint timer_only_cycles;
  longint aged_cycles;
  longint timer_low;
  longint order_faults;
  longint tag_faults;

  longint deletes      [4];
  longint commits      [4];
  longint releases     [4];
  longint inserts      [4];
  longint delete_reads [4];
  longint delete_hits  [4];
  longint op_blocked   [4];
  longint room_closed  [4];
  longint op_full;

  // macro traffic in the last 16 cycles, and its state while the timer
  // credit alone holds a completion
  bit [15:0] insert_history [4];
  bit [15:0] delete_history [4];
  bit [15:0] scan_history   [4];
  longint alone_cycles;
  longint alone_head_kind [4];
  longint alone_room_closed;
  longint alone_op_count;
  longint alone_used;
  longint alone_inserts;
  longint alone_deletes;
  longint alone_scans;
  longint alone_insert_macro;

  // ---- windows of one default tick ---------------------------------------
  int     window_edges;
  int     window_deletes [4];
  int     window_load    [4];
  int     window_cpl;
  longint window_delete_max;
  longint window_load_max;
  longint window_cpl_max;
  longint windows_busy;
  longint windows_focused;

  // ---- per-configuration counts -----------------------------------------
  int     segment;
  longint segment_start;
  longint seg_accepted;
  longint seg_retired;
  longint seg_worst;
  longint seg_worst_clean;
  longint seg_worst_timer;
  longint seg_over_clean;
  longint seg_over_timer;
  longint seg_timer_only;
  longint seg_timer_closed;
  longint seg_deletes [4];
  longint seg_op_full;
  longint seg_window_delete_max;
  longint seg_window_cpl_max;
  longint seg_windows_focused;
  bit     tick_write_seen;

  function automatic void clear_segment();
    seg_accepted          = 0;
    seg_retired           = 0;
    seg_worst             = 0;
    seg_worst_clean       = 0;
    seg_worst_timer       = 0;
    seg_over_clean        = 0;
    seg_over_timer        = 0;
    seg_timer_only        = 0;
    seg_timer_closed      = 0;
    seg_op_full           = 0;
    seg_window_delete_max = 0;
    seg_window_cpl_max    = 0;
    seg_windows_focused   = 0;
    for (int m = 0; m < 4; m++) seg_deletes[m] = 0;
  endfunction

  function automatic void report_segment();
    string timeouts;
    timeouts = "";
    for (int p = 0; p < 8; p++)
      timeouts = {timeouts, $sformatf(" %0d", mpce_tb.dut.cfg_timeout[10*p +: 10])};
    $display("PROBE segment %0d edges %0d-%0d tick %0d limit %0d timeouts%s",
             segment, segment_start, edge_count, mpce_tb.dut.cfg_tick, mpce_tb.dut.cfg_attempt_limit, timeouts);
    $display("PROBE segment %0d completions %0d retired %0d largest %0d without_bank %0d timer_alone %0d over_8 without_bank %0d timer_alone %0d",
             segment, seg_accepted, seg_retired, seg_worst, seg_worst_clean, seg_worst_timer,
             seg_over_clean, seg_over_timer);
    $display("PROBE segment %0d timer_only_wait_cycles %0d timer_closed_at_head %0d op_queue_full %0d",
             segment, seg_timer_only, seg_timer_closed, seg_op_full);
    $display("PROBE segment %0d deletes_by_macro %0d %0d %0d %0d window_%0d deletes_one_macro_max %0d focused %0d completions_max %0d",
             segment, seg_deletes[0], seg_deletes[1], seg_deletes[2], seg_deletes[3],
             WINDOW, seg_window_delete_max, seg_windows_focused, seg_window_cpl_max);
  endfunction

  function automatic string describe(record_t r, longint edges);
    return $sformatf("cid %04h taken at edge %0d, %0d edges, issued %0d edges after the handshake, %0d in the retirement FIFO, 32-cycle rates cpl %0d cmd %0d, own waits bank %0d held %0d ret %0d req %0d timer %0d (alone %0d) handoff %0d aged %0d, ahead bank %0d timer %0d other %0d",
                     r.cid, r.fire, edges, r.issue - r.fire, edges - (r.pushed - r.fire),
                     r.recent_cpl, r.recent_cmd,
                     r.bank_waits, r.held_waits, r.ret_waits, r.req_waits, r.timer_waits,
                     r.timer_only, r.handoff_waits, r.aged_waits,
                     r.bank_ahead, r.timer_ahead, r.other_ahead);
  endfunction

  initial begin
    trace             = $test$plusargs("probe_trace");
    started           = 0;
    edge_count        = 0;
    bank_total        = 0;
    timer_total       = 0;
    other_total       = 0;
    ready_low_total   = 0;
    cpl_history       = '0;
    cmd_history       = '0;
    accepted          = 0;
    retired           = 0;
    discarded         = 0;
    worst_all         = 0;
    worst_own         = 0;
    worst_clean       = 0;
    worst_timer       = 0;
    over_all          = 0;
    over_own          = 0;
    over_clean        = 0;
    over_timer        = 0;
    over_other        = 0;
    over_backlog      = 0;
    timer_rate_low    = 99;
    timer_rate_high   = 0;
    timer_cmd_low     = 99;
    timer_cmd_high    = 0;
    shown             = 0;
    head_cycles       = 0;
    bank_cycles       = 0;
    held_cycles       = 0;
    ret_cycles        = 0;
    req_cycles        = 0;
    timer_cycles      = 0;
    handoff_cycles    = 0;
    timer_only_cycles = 0;
    aged_cycles       = 0;
    timer_low         = 99;
    order_faults      = 0;
    tag_faults        = 0;
    op_full           = 0;
    window_edges      = 0;
    window_cpl        = 0;
    window_delete_max = 0;
    window_load_max   = 0;
    window_cpl_max    = 0;
    windows_busy      = 0;
    windows_focused   = 0;
    segment           = 0;
    segment_start     = 0;
    tick_write_seen   = 0;
    alone_cycles       = 0;
    alone_room_closed  = 0;
    alone_op_count     = 0;
    alone_used         = 0;
    alone_inserts      = 0;
    alone_deletes      = 0;
    alone_scans        = 0;
    alone_insert_macro = 0;
    for (int i = 0; i <= HIST_EDGES; i++) histogram[i] = 0;
    for (int m = 0; m < 4; m++) begin
      deletes[m]        = 0;
      commits[m]        = 0;
      releases[m]       = 0;
      inserts[m]        = 0;
      delete_reads[m]   = 0;
      delete_hits[m]    = 0;
      op_blocked[m]     = 0;
      room_closed[m]    = 0;
      window_deletes[m] = 0;
      window_load[m]    = 0;
      insert_history[m] = '0;
      delete_history[m] = '0;
      scan_history[m]   = '0;
      alone_head_kind[m] = 0;
    end
    clear_segment();
  end

  // ---- completions -----------------------------------------------------
  bit        check_tag;
  bit [15:0] expect_tag;

  always @(posedge mpce_tb.core_clk) begin
    bit      fire;
    bit      cmd_fire;
    bit      tick_write;
    bit      bank_free;
    bit      timer_alone;
    bit      other;
    record_t r;
    edge_count++;
    fire     = mpce_tb.xp_cpl_valid && mpce_tb.xp_cpl_ready;
    cmd_fire = mpce_tb.hq_cmd_valid && mpce_tb.hq_cmd_ready;

    // segment at each TICK write
    tick_write = mpce_tb.axi_awvalid && mpce_tb.axi_awready && mpce_tb.axi_awaddr[11:2] == 10'd2;
    if (tick_write && !tick_write_seen) begin
      if (seg_accepted > 0 || seg_timer_closed > 0) report_segment();
      segment++;
      segment_start = edge_count;
      clear_segment();
    end
    tick_write_seen = tick_write;

    if (mpce_tb.dut.core_rst) begin
      started = 1;
      waiting.delete();
      flight.delete();
      retiring.delete();
      check_tag = 0;
    end else begin

      // output register loaded at the last edge
      if (check_tag && mpce_tb.hq_ret_data[111:96] != expect_tag) tag_faults++;
      check_tag = 0;

      if (!mpce_tb.hq_ret_ready) ready_low_total++;

      // decision outcome, one edge after the decision register
      if (mpce_tb.dut.u_ret_out.retire || mpce_tb.dut.u_ret_out.discard) begin
        if (flight.size() == 0) begin
          order_faults++;
        end else begin
          r = flight.pop_front();
          if (mpce_tb.dut.u_ret_out.retire) begin
            r.tag    = mpce_tb.dut.u_ret_out.ret_host_tag;
            r.pushed = edge_count;
            retiring.push_back(r);
          end else begin
            discarded++;
          end
        end
      end
      if (mpce_tb.dut.u_ret_out.error) begin
        r       = '{default: 0};
        r.error = 1;
        r.tag   = mpce_tb.dut.u_ret_out.ret_host_tag;
        retiring.push_back(r);
      end

      // (b) retirement at the east output register
      if (mpce_tb.dut.u_ret_out.out_load) begin
        if (retiring.size() == 0) begin
          order_faults++;
        end else begin
          longint edges;
          bit     own;
          bit     clean;
          bit     alone;
          r = retiring.pop_front();
          check_tag  = 1;
          expect_tag = r.tag;
          if (!r.error) begin
            edges = edge_count - r.fire;
            own   = r.bank_waits == 0;
            clean = !r.bank_ahead;
            alone = clean && r.timer_ahead && !r.other_ahead && ready_low_total == r.ready_mark;
            retired++;
            seg_retired++;
            histogram[edges > HIST_EDGES ? HIST_EDGES : edges]++;
            if (edges > worst_all) begin
              worst_all    = edges;
              worst_record = r;
            end
            if (edges > seg_worst) seg_worst = edges;
            if (own && edges > worst_own) worst_own = edges;
            if (clean && edges > worst_clean) worst_clean = edges;
            if (clean && edges > seg_worst_clean) seg_worst_clean = edges;
            if (alone && edges > worst_timer) begin
              worst_timer        = edges;
              worst_timer_record = r;
            end
            if (alone && edges > seg_worst_timer) seg_worst_timer = edges;
            if (edges > LIMIT_EDGES) begin
              over_all++;
              if (own) over_own++;
              if (clean) begin
                over_clean++;
                seg_over_clean++;
                if (alone) begin
                  over_timer++;
                  seg_over_timer++;
                  if (r.recent_cpl < timer_rate_low) timer_rate_low = r.recent_cpl;
                  if (r.recent_cpl > timer_rate_high) timer_rate_high = r.recent_cpl;
                  if (r.recent_cmd < timer_cmd_low) timer_cmd_low = r.recent_cmd;
                  if (r.recent_cmd > timer_cmd_high) timer_cmd_high = r.recent_cmd;
                end else if (r.other_ahead || ready_low_total != r.ready_mark) begin
                  over_other++;
                end else begin
                  over_backlog++;
                end
                if (shown < SHOW || trace) begin
                  $display("PROBE late %s", describe(r, edges));
                  shown++;
                end
              end
            end
          end
        end
      end

      // (a) waits at the arbiter head
      if (mpce_tb.dut.u_cmd_pipe.cpl_valid) begin
        if (waiting.size() == 0) begin
          order_faults++;
        end else if (mpce_tb.dut.u_cmd_pipe.issue_cpl) begin
          r = waiting.pop_front();
          r.issue       = edge_count;
          r.bank_ahead  = bank_total != r.bank_mark;
          r.timer_ahead = timer_total != r.timer_mark;
          r.other_ahead = other_total != r.other_mark;
          flight.push_back(r);
        end else if (!mpce_tb.dut.u_cmd_pipe.init_busy) begin
          bank_free   = mpce_tb.dut.u_cmd_pipe.bank_open[mpce_tb.dut.u_cmd_pipe.cpl_cid[3:0]];
          timer_alone = !mpce_tb.dut.u_cmd_pipe.timer_open && bank_free && !mpce_tb.dut.u_cmd_pipe.cpl_held
                        && mpce_tb.dut.u_cmd_pipe.ret_open && mpce_tb.dut.u_cmd_pipe.req_open
                        && mpce_tb.dut.u_cmd_pipe.handoff_open;
          other       = bank_free && !timer_alone;
          head_cycles++;
          if (!bank_free) begin
            waiting[0].bank_waits++;
            bank_total++;
            bank_cycles++;
          end
          if (mpce_tb.dut.u_cmd_pipe.cpl_held) begin
            waiting[0].held_waits++;
            held_cycles++;
          end
          if (!mpce_tb.dut.u_cmd_pipe.ret_open) begin
            waiting[0].ret_waits++;
            ret_cycles++;
          end
          if (!mpce_tb.dut.u_cmd_pipe.req_open) begin
            waiting[0].req_waits++;
            req_cycles++;
          end
          if (!mpce_tb.dut.u_cmd_pipe.timer_open) begin
            waiting[0].timer_waits++;
            timer_cycles++;
            seg_timer_closed++;
          end
          if (!mpce_tb.dut.u_cmd_pipe.handoff_open) begin
            waiting[0].handoff_waits++;
            handoff_cycles++;
          end
          if (mpce_tb.dut.u_cmd_pipe.cpl_eligible) begin
            waiting[0].aged_waits++;
            aged_cycles++;
          end
          if (timer_alone) begin
            waiting[0].timer_only++;
            timer_total++;
            timer_only_cycles++;
            seg_timer_only++;
          end
          if (other) other_total++;
        end
      end else if (waiting.size() != 0) begin
        order_faults++;
      end

      // handshake
      if (fire) begin
        r            = '{default: 0};
        r.fire       = edge_count;
        r.cid        = mpce_tb.xp_cpl_data[111:96];
        r.bank_mark  = bank_total;
        r.timer_mark = timer_total;
        r.other_mark = other_total;
        r.ready_mark = ready_low_total;
        r.recent_cpl = $countones(cpl_history);
        r.recent_cmd = $countones(cmd_history);
        waiting.push_back(r);
        accepted++;
        seg_accepted++;
        window_cpl++;
      end
      cpl_history = {cpl_history[30:0], fire};
      cmd_history = {cmd_history[30:0], cmd_fire};
    end
  end

  // ---- timer operations ------------------------------------------------
  always @(posedge mpce_tb.core_clk) begin
    int m;
    if (started && !mpce_tb.dut.core_rst && !mpce_tb.dut.init_busy) begin
      if (mpce_tb.dut.u_cmd_pipe.timer_count < timer_low)
        timer_low = mpce_tb.dut.u_cmd_pipe.timer_count;

      // (c) operations from the decision, by macro
      if (mpce_tb.dut.timer_op_valid) begin
        m = int'(mpce_tb.dut.timer_op_slot[1:0]);
        case (mpce_tb.dut.timer_op_kind)
          2'd0: begin
            deletes[m]++;
            seg_deletes[m]++;
            window_deletes[m]++;
            window_load[m]++;
          end
          2'd1:    commits[m]++;
          default: releases[m]++;
        endcase
      end
      for (int k = 0; k < 4; k++) begin
        if (mpce_tb.dut.u_timer_wheel.push_a[k]) begin
          inserts[k]++;
          window_load[k]++;
        end
        if (!mpce_tb.dut.u_timer_wheel.room_two[k]) room_closed[k]++;
      end

      // macro state while the timer credit alone holds the head completion
      if (mpce_tb.dut.u_cmd_pipe.cpl_valid && !mpce_tb.dut.u_cmd_pipe.issue_cpl
          && !mpce_tb.dut.u_cmd_pipe.timer_open && !mpce_tb.dut.u_cmd_pipe.cpl_held
          && mpce_tb.dut.u_cmd_pipe.bank_open[mpce_tb.dut.u_cmd_pipe.cpl_cid[3:0]]
          && mpce_tb.dut.u_cmd_pipe.ret_open && mpce_tb.dut.u_cmd_pipe.req_open
          && mpce_tb.dut.u_cmd_pipe.handoff_open) begin
        int head;
        int busiest;
        head    = int'(mpce_tb.dut.u_timer_wheel.op_head_macro);
        busiest = 0;
        for (int k = 1; k < 4; k++)
          if ($countones(insert_history[k]) > $countones(insert_history[busiest])) busiest = k;
        alone_cycles++;
        alone_op_count += mpce_tb.dut.u_timer_wheel.op_count;
        if (mpce_tb.dut.u_timer_wheel.op_count != 0) begin
          alone_head_kind[mpce_tb.dut.u_timer_wheel.op_head_kind]++;
          if (!mpce_tb.dut.u_timer_wheel.room_two[head]) alone_room_closed++;
          alone_used    += mpce_tb.dut.u_timer_wheel.queue_used[head];
          alone_inserts += $countones(insert_history[head]);
          alone_deletes += $countones(delete_history[head]);
          alone_scans   += $countones(scan_history[head]);
          if (head == busiest) alone_insert_macro++;
        end
      end
      for (int k = 0; k < 4; k++) begin
        insert_history[k] = {insert_history[k][14:0], mpce_tb.dut.u_timer_wheel.push_a[k]};
        delete_history[k] = {delete_history[k][14:0], mpce_tb.dut.u_timer_wheel.push_b[k]
                             && mpce_tb.dut.u_timer_wheel.push_b_kind[k] == 2'd0};
        scan_history[k]   = {scan_history[k][14:0], mpce_tb.dut.u_timer_wheel.push_b[k]
                             && mpce_tb.dut.u_timer_wheel.push_b_kind[k] == 2'd3};
      end

      // in-order operation queue
      if (mpce_tb.dut.u_timer_wheel.op_count == 4'(8)) begin
        op_full++;
        seg_op_full++;
      end
      if (mpce_tb.dut.u_timer_wheel.op_count != 0 && !mpce_tb.dut.u_timer_wheel.op_go)
        op_blocked[mpce_tb.dut.u_timer_wheel.op_head_macro]++;

      // windows
      window_edges++;
      if (window_edges == WINDOW) begin
        int busiest;
        int total;
        busiest = 0;
        total   = 0;
        for (int k = 0; k < 4; k++) begin
          total += window_deletes[k];
          if (window_deletes[k] > busiest) busiest = window_deletes[k];
          if (window_load[k] > window_load_max) window_load_max = window_load[k];
        end
        if (busiest > window_delete_max) window_delete_max = busiest;
        if (busiest > seg_window_delete_max) seg_window_delete_max = busiest;
        if (window_cpl > window_cpl_max) window_cpl_max = window_cpl;
        if (window_cpl > seg_window_cpl_max) seg_window_cpl_max = window_cpl;
        if (total >= 4) windows_busy++;
        if (total >= 4 && 4 * busiest >= 3 * total) begin
          windows_focused++;
          seg_windows_focused++;
        end
        window_edges = 0;
        window_cpl   = 0;
        for (int k = 0; k < 4; k++) begin
          window_deletes[k] = 0;
          window_load[k]    = 0;
        end
      end
    end
  end

  // macro read-modify-writes of deletes
  for (genvar g = 0; g < 4; g++) begin : gen_macro_count
    always @(posedge mpce_tb.core_clk) begin
      if (started && !mpce_tb.dut.core_rst && !mpce_tb.dut.init_busy && mpce_tb.dut.u_timer_wheel.pop[g]
          && mpce_tb.dut.u_timer_wheel.gen_macro[g].head_kind == 2'd0) begin
        if (mpce_tb.dut.u_timer_wheel.gen_macro[g].head_hit)
          delete_hits[g]++;
        else
          delete_reads[g]++;
      end
    end
  end

  // ---- results -----------------------------------------------------------
  final begin
    if (seg_accepted > 0 || seg_timer_closed > 0) report_segment();
    $display("PROBE completions accepted %0d retired %0d discarded %0d in flight %0d",
             accepted, retired, discarded, waiting.size() + flight.size() + retiring.size());
    $display("PROBE order_faults %0d tag_faults %0d", order_faults, tag_faults);
    for (int i = 0; i < HIST_EDGES; i++)
      if (histogram[i] != 0)
        $display("PROBE edges %0d count %0d", i, histogram[i]);
    if (histogram[HIST_EDGES] != 0)
      $display("PROBE edges %0d or more count %0d", HIST_EDGES, histogram[HIST_EDGES]);
    $display("PROBE largest_edges %0d", worst_all);
    if (worst_all > 0) $display("PROBE largest %s", describe(worst_record, worst_all));
    $display("PROBE largest_edges_no_own_bank_wait %0d", worst_own);
    $display("PROBE largest_edges_without_bank_contention %0d", worst_clean);
    $display("PROBE largest_edges_timer_credit_alone %0d", worst_timer);
    if (worst_timer > 0) $display("PROBE largest_timer_alone %s", describe(worst_timer_record, worst_timer));
    $display("PROBE over_8 all %0d no_own_bank_wait %0d without_bank_contention %0d timer_credit_alone %0d other_waits %0d backlog_only %0d",
             over_all, over_own, over_clean, over_timer, over_other, over_backlog);
    if (over_timer > 0)
      $display("PROBE over_8 timer_credit_alone 32-cycle rates cpl %0d-%0d cmd %0d-%0d",
               timer_rate_low, timer_rate_high, timer_cmd_low, timer_cmd_high);
    $display("PROBE head_wait_cycles %0d bank %0d held %0d ret %0d req %0d timer %0d handoff %0d aged %0d",
             head_cycles, bank_cycles, held_cycles, ret_cycles, req_cycles, timer_cycles,
             handoff_cycles, aged_cycles);
    $display("PROBE timer_only_wait_cycles %0d", timer_only_cycles);
    $display("PROBE timer_credit_lowest %0d of 8", timer_low);
    if (alone_cycles > 0)
      $display("PROBE timer_alone_state cycles %0d op_queue_mean %0.2f head delete %0d commit %0d release %0d head_macro_room_closed %0d head_macro_used_mean %0.2f head_macro_last_16: inserts %0.2f deletes %0.2f scans %0.2f head_on_busiest_insert_macro %0d",
               alone_cycles, real'(alone_op_count) / alone_cycles, alone_head_kind[0], alone_head_kind[1],
               alone_head_kind[2], alone_room_closed, real'(alone_used) / alone_cycles,
               real'(alone_inserts) / alone_cycles, real'(alone_deletes) / alone_cycles,
               real'(alone_scans) / alone_cycles, alone_insert_macro);
    $display("PROBE deletes_by_macro %0d %0d %0d %0d", deletes[0], deletes[1], deletes[2], deletes[3]);
    $display("PROBE delete_reads_by_macro %0d %0d %0d %0d", delete_reads[0], delete_reads[1], delete_reads[2], delete_reads[3]);
    $display("PROBE delete_word_hits_by_macro %0d %0d %0d %0d", delete_hits[0], delete_hits[1], delete_hits[2], delete_hits[3]);
    $display("PROBE inserts_by_macro %0d %0d %0d %0d", inserts[0], inserts[1], inserts[2], inserts[3]);
    $display("PROBE commits_by_macro %0d %0d %0d %0d releases %0d %0d %0d %0d",
             commits[0], commits[1], commits[2], commits[3], releases[0], releases[1], releases[2], releases[3]);
    $display("PROBE op_queue_full_cycles %0d head_blocked_by_macro %0d %0d %0d %0d",
             op_full, op_blocked[0], op_blocked[1], op_blocked[2], op_blocked[3]);
    $display("PROBE macro_room_closed_cycles %0d %0d %0d %0d", room_closed[0], room_closed[1], room_closed[2], room_closed[3]);
    $display("PROBE window_%0d deletes_one_macro_max %0d load_one_macro_max %0d completions_max %0d busy %0d focused %0d",
             WINDOW, window_delete_max, window_load_max, window_cpl_max, windows_busy, windows_focused);
  end

endmodule

bind mpce_tb timer_credit_probe timer_credit_probe ();
