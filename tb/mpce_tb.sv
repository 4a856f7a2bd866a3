// ----------------------------------------------------------------------
// mpce_tb.sv : self-checking top-level testbench of mpce
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module mpce_tb;

  import mpce_ref_pkg::*;

  // ---- register map -------------------------------------------------
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_TICK          = 12'h008;
  localparam logic [11:0] ADDR_ATTEMPT_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_PATH_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_PATH_HEALTH   = 12'h014;
  localparam logic [11:0] ADDR_REF_COUNT     = 12'h018;
  localparam logic [11:0] ADDR_SCAN_LAG      = 12'h01C;
  localparam logic [11:0] ADDR_NOW           = 12'h020;
  localparam logic [11:0] ADDR_TIMEOUT       = 12'h040;
  localparam logic [11:0] ADDR_TYPE3_COUNT   = 12'h060;
  localparam logic [31:0] ID_VALUE           = 32'h4D50_4345;

  localparam int CORE_RESET_MIN = 4;
  localparam int CTRL_RESET_MIN = 8;
  localparam int SYNC_CYCLES    = 4;
  localparam int CTRL_SYNC_EDGES = 5;
  localparam int AXI_CORE_SYNC   = 6;
  localparam int AXI_CORE_RELEASE = 5;
  localparam int BOTH_STOP_CYCLES = 4;
  localparam int SWEEP_MARGIN     = 2;
  localparam int CLEAR_CYCLES   = 256;

  // Joint reset at its minimum length, counted in core cycles from the fall
  // of both pins. With a first synchronizer flop that may resolve one cycle
  // late, the synchronized resets are both asserted from cycle 4 at the
  // latest, and still so in cycle BOTH_HELD_CYCLES. ctrl_clk_phase is 0
  // from cycle 5 with the slave idle, or from cycle 6 after its one further
  // edge, and the ctrl domain holds its reset for four edges after the restart.
  localparam int BOTH_RESET_MIN     = 4;
  localparam int BOTH_HELD_CYCLES   = BOTH_RESET_MIN + 2;
  localparam int BOTH_STOP_IDLE     = 5;
  localparam int BOTH_STOP_BUSY     = 6;
  localparam int RESTART_HOLD_EDGES = 4;
  localparam int AXI_READY_EDGES    = 8;

  // ---- clock and run options ---------------------------------------
  real   period_ns;
  string test_name;
  int    seed;
  longint watchdog_cycles;
  int     trace_cid;

  logic core_clk;
  logic core_rst_n;
  logic ctrl_rst_n;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ---- design ports -------------------------------------------------
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         ctrl_clk_phase;
  logic         xp_cpl_valid;
  logic         xp_cpl_ready;
  logic [135:0] xp_cpl_data;
  logic         xp_req_valid;
  logic         xp_req_ready;
  logic [63:0]  xp_req_data;
  logic         hq_cmd_valid;
  logic         hq_cmd_ready;
  logic [63:0]  hq_cmd_data;
  logic         hq_ret_valid;
  logic         hq_ret_ready;
  logic [127:0] hq_ret_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  mpce dut (.*);

  mpce_ref model;

  // ---- bench state ---------------------------------------------------
  longint cycle;
  bit     checking;

  // host queue manager
  bit        host_on;
  int        host_gap;
  int        host_tokens;
  int        host_budget;
  bit [7:0]  host_paths;
  bit [7:0]  host_allowed;
  bit        host_allowed_random;
  int        host_bank;
  int        reserved_index;
  bit        host_every_cycle;
  int        free_index[16][$];
  bit [3:0]  generation[4096];
  bit [15:0] tag_next;
  int        host_directed[$];
  bit [7:0]  directed_allowed[$];
  bit [2:0]  directed_path[$];

  // transport
  typedef struct {
    bit [15:0] cid;
    bit [2:0]  path;
    bit        needs_copy;
  } response_t;

  response_t response_wheel[4096][$];
  int        responses_pending;
  int        copy_live[int];
  bit [135:0] cpl_fifo[$];
  bit        xp_auto;
  int        rt_min;
  int        rt_max;
  int        drop_permille;
  bit [7:0]  dead_paths;
  int        duplicate_permille;
  int        ignore_cancel_permille;
  int        type3_permille;
  int        error_permille;
  bit        cpl_on;
  int        cpl_gap;
  int        cpl_tokens;
  int        hold_until;
  bit        hold_responses;
  response_t held[$];

  // sinks
  int        ret_ready_percent;
  bit        ret_hold_low;
  int        req_ready_percent;
  bit        req_hold_low;
  int        req_ready_run;
  int        ret_ready_run;

  // filler completions and one directed completion at a fixed offset
  bit        cpl_fill;
  bit        cpl_strict_rate;
  bit [135:0] recent_cpl[$];
  longint    fill_count;
  int        timed_cid;
  int        timed_offset;
  longint    timed_due;
  bit [135:0] timed_word;
  bit        timed_active;
  longint    timed_cmd_cycle;
  longint    timed_cpl_cycle;

  // port event logs for the directed scenarios
  typedef struct {
    longint     cycle;
    bit [135:0] data;
  } event_t;

  bit        log_on;
  event_t    cmd_log[$];
  event_t    cpl_log[$];
  event_t    req_log[$];
  event_t    ret_log[$];

  // figures
  longint    window_start;
  longint    window_reissues;
  longint    window_fills;
  longint    window_end;
  longint    window_commands;
  longint    window_completions;
  longint    total_commands;
  longint    total_completions;
  longint    cmd_stalls;
  longint    cpl_stalls;
  longint    port_start[4];
  longint    port_end[4];

  // completion to retirement latency
  localparam int RET_LATENCY_MAX  = 8;
  localparam int RET_LATENCY_FREE = 6;
  localparam int ISOLATION_CYCLES = 16;
  longint    last_cpl_cycle;
  longint    last_cmd_cycle;
  bit        latency_watch;
  longint    latency_from;
  bit [15:0] latency_tag;
  longint    latency_checked;
  longint    latency_count[RET_LATENCY_MAX+1];
  bit        latency_exact;

  // every completion of a crowded run
  bit        crowd_watch;
  longint    crowd_from[int];
  longint    crowd_checked;
  longint    crowd_over;
  longint    crowd_worst;
  longint    crowd_count[RET_LATENCY_MAX+1];

  // reset monitors
  int        core_low;
  int        core_high;
  int        ctrl_low_edges;
  int        both_low_recent;
  int        both_low_count;
  bit        garbage_inputs;
  bit        prev_phase;
  bit        prev_ret_valid;
  bit        prev_ret_ready;
  bit [127:0] prev_ret_data;
  bit        prev_req_valid;
  bit        prev_req_ready;
  bit [63:0] prev_req_data;

  // AXI4-Lite master
  typedef struct {
    int        kind;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        w_delay;
  } axi_op_t;

  axi_op_t   axi_queue[$];
  axi_op_t   axi_current;
  bit        axi_busy;
  bit        axi_aw_done;
  bit        axi_w_done;
  bit        axi_ar_done;
  bit        axi_b_done;
  bit        axi_r_done;
  int        axi_w_wait;
  int        axi_issued;
  int        axi_finished;
  bit [1:0]  axi_bresp_seen;
  bit [1:0]  axi_rresp_seen;
  bit [31:0] axi_rdata_seen;
  bit        axi_aborted;
  int        axi_ready_percent;
  bit        prev_bvalid;
  bit        prev_bready;
  bit [1:0]  prev_bresp;
  bit        prev_rvalid;
  bit        prev_rready;
  bit [31:0] prev_rdata;
  bit [1:0]  prev_rresp;

  // joint reset sweep, with its own master and the reset pins
  localparam int SWEEP_IDLE  = 0;
  localparam int SWEEP_START = 1;
  localparam int SWEEP_CUT   = 2;
  localparam int SWEEP_RESET = 3;
  localparam int SWEEP_FIRST = 4;
  localparam int SWEEP_DONE  = 5;

  localparam int SWEEP_MASTER_QUIET  = 0;
  localparam int SWEEP_MASTER_RANDOM = 1;
  localparam int SWEEP_MASTER_HOLD   = 2;

  int        sweep_state;
  int        sweep_kind;
  int        sweep_offset;
  int        sweep_master;
  bit [31:0] sweep_data;
  longint    sweep_valid_cycle;
  longint    sweep_fall_cycle;
  longint    sweep_release_cycle;
  bit        sweep_cut_answered;
  bit [1:0]  sweep_cut_resp;
  bit [31:0] sweep_cut_rdata;
  bit        sweep_idle_at_fall;
  bit        sweep_first_taken;
  int        sweep_restart_edges;
  int        sweep_ready_edge;
  bit [1:0]  sweep_resp;
  bit [31:0] sweep_rdata;

  // register shadow
  bit [15:0] shadow_tick;
  bit [2:0]  shadow_limit;
  bit [7:0]  shadow_enable;
  bit [9:0]  shadow_timeout[8];

  // ======================================================================
  // Tasks and functions
  // ======================================================================

  function automatic bit chance(int permille);
    return $urandom_range(999, 0) < permille;
  endfunction

  function automatic bit [127:0] make_cqe(bit [15:0] cid);
    bit [127:0] cqe;
    bit [14:0]  status;
    cqe[95:0] = {$urandom, $urandom, $urandom};
    if (cqe[31:0] == 0) cqe[0] = 1'b1;
    status = 15'($urandom) & 15'h7000;
    if (chance(type3_permille)) begin
      status[10:8] = 3'h3;
      status[7:0] = 8'($urandom);
    end else if (chance(error_permille)) begin
      status[10:8] = 3'($urandom_range(2, 0));
      status[7:0] = 8'($urandom_range(255, 1));
    end
    cqe[127:113] = status;
    cqe[112] = 1'($urandom);
    cqe[111:96] = cid;
    return cqe;
  endfunction

  function automatic void shadow_defaults();
    shadow_tick = 16;
    shadow_limit = 3;
    shadow_enable = 8'hFF;
    foreach (shadow_timeout[p]) shadow_timeout[p] = 100;
  endfunction

  function automatic void push_shadow();
    model.tick = shadow_tick;
    model.attempt_limit = shadow_limit;
    model.path_enable = shadow_enable;
    foreach (shadow_timeout[p]) model.timeout[p] = shadow_timeout[p];
  endfunction

  function automatic bit [31:0] byte_mask(bit [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // Register file effect of one completed write
  function automatic void shadow_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] mask;
    bit [31:0] merged;
    mask = byte_mask(strb);
    if (addr == ADDR_TICK) begin
      merged = ({16'b0, shadow_tick} & ~mask) | (data & mask);
      shadow_tick = merged[15:0] < 16 ? 16'd16 : merged[15:0];
    end else if (addr == ADDR_ATTEMPT_LIMIT) begin
      merged = ({29'b0, shadow_limit} & ~mask) | (data & mask);
      shadow_limit = merged[2:0];
    end else if (addr == ADDR_PATH_ENABLE) begin
      merged = ({24'b0, shadow_enable} & ~mask) | (data & mask);
      shadow_enable = merged[7:0];
    end else if (addr == ADDR_PATH_HEALTH) begin
      model.health = model.health | (data[7:0] & mask[7:0]);
    end else if (addr >= ADDR_TIMEOUT && addr < ADDR_TIMEOUT + 32 && addr[1:0] == 0) begin
      int p;
      p = (addr - ADDR_TIMEOUT) / 4;
      merged = ({22'b0, shadow_timeout[p]} & ~mask) | (data & mask);
      if (merged[9:0] == 0) shadow_timeout[p] = 1;
      else if (merged[9:0] > 1000) shadow_timeout[p] = 1000;
      else shadow_timeout[p] = merged[9:0];
    end
    push_shadow();
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    if (addr[1:0] != 0) return 0;
    if (addr <= ADDR_NOW) return 1;
    if (addr >= ADDR_TIMEOUT && addr < ADDR_TYPE3_COUNT + 32) return 1;
    return 0;
  endfunction

  // ======================================================================
  // Per-cycle agents and checks
  // ======================================================================

  task automatic reset_agents();
    for (int b = 0; b < 16; b++) free_index[b].delete();
    for (int i = 0; i < 4096; i++) free_index[i % 16].push_back(i);
    for (int t = 0; t < 4096; t++) response_wheel[t].delete();
    responses_pending = 0;
    copy_live.delete();
    cpl_fifo.delete();
    held.delete();
    host_directed.delete();
    directed_allowed.delete();
    directed_path.delete();
  endtask

  // Copy of a command handed to a path by intake or reissue
  function automatic void grant_copy(bit [15:0] cid, bit [2:0] path);
    response_t r;
    int delay;
    copy_live[{cid, path}] = 1;
    if (!xp_auto || int'(cid[11:0]) == reserved_index) return;
    if (dead_paths[path] || chance(drop_permille)) return;
    r.cid = cid;
    r.path = path;
    r.needs_copy = 1;
    if (hold_responses) begin
      held.push_back(r);
      return;
    end
    delay = $urandom_range(rt_max, rt_min);
    response_wheel[(cycle + delay) % 4096].push_back(r);
    responses_pending++;
    if (chance(duplicate_permille)) begin
      r.needs_copy = 0;
      delay = delay + $urandom_range(40, 1);
      response_wheel[(cycle + delay) % 4096].push_back(r);
      responses_pending++;
    end
  endfunction

  function automatic void schedule_held(int spread);
    foreach (held[i]) begin
      response_wheel[(cycle + 1 + (i * spread) % 4000) % 4096].push_back(held[i]);
      responses_pending++;
    end
    held.delete();
  endfunction

  function automatic void take_cancel(bit [63:0] data);
    for (int p = 0; p < 8; p++)
      if (data[40 + p] && !chance(ignore_cancel_permille)) copy_live.delete({data[15:0], 3'(p)});
  endfunction

  function automatic void due_responses();
    response_t r;
    int slot;
    slot = cycle % 4096;
    while (response_wheel[slot].size() > 0) begin
      r = response_wheel[slot].pop_front();
      responses_pending--;
      if (!r.needs_copy || copy_live.exists({r.cid, r.path})) begin
        cpl_fifo.push_back({5'($urandom), r.path, make_cqe(r.cid)});
        if (r.needs_copy) copy_live.delete({r.cid, r.path});
      end
    end
  endfunction

  function automatic bit host_next(output bit [63:0] word);
    int index;
    int bank;
    bit [7:0] allowed;
    bit [2:0] path;
    bit [15:0] tag;
    if (host_directed.size() > 0) begin
      index = host_directed[0];
      allowed = directed_allowed[0];
      path = directed_path[0];
      bank = index % 16;
      if (index < 0) begin
        bank = host_bank >= 0 ? host_bank : $urandom_range(15, 0);
        if (free_index[bank].size() == 0) return 0;
        index = free_index[bank].pop_front();
      end else begin
        int where;
        where = -1;
        foreach (free_index[bank][i]) if (free_index[bank][i] == index) where = i;
        if (where < 0) return 0;
        free_index[bank].delete(where);
      end
      void'(host_directed.pop_front());
      void'(directed_allowed.pop_front());
      void'(directed_path.pop_front());
    end else begin
      if (!host_on || host_budget == 0) return 0;
      do path = 3'($urandom_range(7, 0)); while (!host_paths[path]);
      allowed = host_allowed_random ? (8'($urandom) | (8'(1) << path)) : (host_allowed | (8'(1) << path));
      bank = host_bank >= 0 ? host_bank : $urandom_range(15, 0);
      if (free_index[bank].size() == 0) begin
        if (host_bank >= 0) return 0;
        for (int b = 0; b < 16; b++) if (free_index[(bank + b) % 16].size() > 0) begin
          bank = (bank + b) % 16;
          break;
        end
        if (free_index[bank].size() == 0) return 0;
      end
      index = free_index[bank].pop_front();
      if (index == reserved_index) begin
        free_index[bank].push_back(index);
        if (free_index[bank].size() < 2) return 0;
        index = free_index[bank].pop_front();
      end
      if (host_budget > 0) host_budget--;
    end
    generation[index] = generation[index] + 1;
    do tag_next = tag_next + 16'd40503; while (model.tag_in_use(tag_next) || tag_next == 0);
    tag = tag_next;
    word = 0;
    word[15:0] = {generation[index], 12'(index)};
    word[31:16] = tag;
    word[39:32] = allowed;
    word[42:40] = path;
    word[63:43] = 21'($urandom);
    return 1;
  endfunction

  // ---- one core cycle ------------------------------------------------
  task automatic step();
    bit cmd_fire;
    bit cpl_fire;
    bit ret_fire;
    bit req_fire;
    bit ctrl_edge;
    bit core_in_reset;
    bit [63:0] word;

    cycle++;
    ctrl_edge = ctrl_clk_phase;

    // reset monitors
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) core_high = 0;
      core_low = 0;
      core_high++;
    end
    if (!core_rst_n && !ctrl_rst_n) both_low_recent = 8;
    else if (both_low_recent > 0) both_low_recent--;
    both_low_count = (!core_rst_n && !ctrl_rst_n) ? both_low_count + 1 : 0;
    core_in_reset = core_low >= SYNC_CYCLES;

    cmd_fire = hq_cmd_valid && hq_cmd_ready;
    cpl_fire = xp_cpl_valid && xp_cpl_ready;
    ret_fire = hq_ret_valid && hq_ret_ready;
    req_fire = xp_req_valid && xp_req_ready;

    // divider stopped while both resets are held, power-up included
    if (both_low_count > BOTH_STOP_CYCLES && ctrl_clk_phase)
      model.fail(cycle, $sformatf("ctrl_clk_phase 1 after %0d cycles with both resets low", both_low_count));

    if (checking) begin
      // divided clock phase
      if (both_low_recent == 0 && ctrl_clk_phase == prev_phase)
        model.fail(cycle, $sformatf("ctrl_clk_phase did not alternate (stays %0d)", ctrl_clk_phase));

      // outputs quiet in core reset and during the memory clear
      if (core_in_reset || (core_rst_n && core_high <= CLEAR_CYCLES && core_high > 0 && core_high < cycle)) begin
        if (hq_cmd_ready) model.fail(cycle, $sformatf("hq_cmd_ready high during core reset or memory clear (%0d cycles low, %0d high)", core_low, core_high));
        if (xp_cpl_ready) model.fail(cycle, "xp_cpl_ready high during core reset or memory clear");
        if (hq_ret_valid) model.fail(cycle, "hq_ret_valid high during core reset or memory clear");
        if (xp_req_valid) model.fail(cycle, "xp_req_valid high during core reset or memory clear");
      end
      // The register file leaves reset two cycles after the core domain, and the
      // slave raises a ready only at the ctrl_clk edge after that.
      if (core_rst_n && core_high > 0 && core_high <= AXI_CORE_RELEASE && core_high < cycle
          && (axi_awready || axi_wready || axi_arready))
        model.fail(cycle, $sformatf("AXI ready high in core cycle %0d after a core reset", core_high));
      if (core_low >= AXI_CORE_SYNC && (axi_awready || axi_wready || axi_arready))
        model.fail(cycle, $sformatf("AXI ready high in core cycle %0d of a core reset (awready %0d wready %0d arready %0d)",
                                    core_low, axi_awready, axi_wready, axi_arready));

      // valid held with stable data until ready
      if (!core_in_reset && core_low == 0 && prev_ret_valid && !prev_ret_ready) begin
        if (!hq_ret_valid) model.fail(cycle, "hq_ret_valid dropped before ready");
        else if (hq_ret_data !== prev_ret_data) model.fail(cycle, "hq_ret_data changed while waiting for ready");
      end
      if (!core_in_reset && core_low == 0 && prev_req_valid && !prev_req_ready) begin
        if (!xp_req_valid) model.fail(cycle, "xp_req_valid dropped before ready");
        else if (xp_req_data !== prev_req_data) model.fail(cycle, "xp_req_data changed while waiting for ready");
      end
    end
    prev_phase = ctrl_clk_phase;
    prev_ret_valid = hq_ret_valid;
    prev_ret_ready = hq_ret_ready;
    prev_ret_data = hq_ret_data;
    prev_req_valid = xp_req_valid;
    prev_req_ready = xp_req_ready;
    prev_req_data = xp_req_data;

    // core reset takes hold: nothing in flight is owed any more
    if (core_low == SYNC_CYCLES) begin
      model.flush();
      reset_agents();
      crowd_from.delete();
      shadow_defaults();
      push_shadow();
    end

    // handshakes
    if (trace_cid >= 0) begin
      if (cmd_fire && hq_cmd_data[11:0] == trace_cid[11:0])
        $display("trace %0d: command %016h", cycle, hq_cmd_data);
      if (cpl_fire && xp_cpl_data[107:96] == trace_cid[11:0])
        $display("trace %0d: completion path %0d %032h", cycle, xp_cpl_data[130:128], xp_cpl_data[127:0]);
      if (req_fire && xp_req_data[11:0] == trace_cid[11:0])
        $display("trace %0d: request %016h", cycle, xp_req_data);
      if (ret_fire && model.by_tag.exists(int'(hq_ret_data[111:96]))
          && model.commands[model.by_tag[int'(hq_ret_data[111:96])]].cid[11:0] == trace_cid[11:0])
        $display("trace %0d: retirement %032h", cycle, hq_ret_data);
    end
    // transport answers only commands that it has seen, so never in their handshake cycle
    if (cmd_fire && cpl_fire && checking && xp_cpl_data[111:96] == hq_cmd_data[15:0])
      model.fail(cycle, $sformatf("bench fault: completion of cid %04h in its own hq_cmd handshake cycle", hq_cmd_data[15:0]));
    if (log_on && checking) begin
      if (cmd_fire) cmd_log.push_back('{cycle, {72'b0, hq_cmd_data}});
      if (cpl_fire) cpl_log.push_back('{cycle, xp_cpl_data});
      if (req_fire) req_log.push_back('{cycle, {72'b0, xp_req_data}});
      if (ret_fire) ret_log.push_back('{cycle, {8'b0, hq_ret_data}});
    end
    if (cmd_fire && timed_active && int'(hq_cmd_data[15:0]) == timed_cid) begin
      timed_cmd_cycle = cycle;
      timed_due = cycle + timed_offset;
    end
    if (cpl_fire && timed_active && xp_cpl_data == timed_word && timed_due >= 0) begin
      timed_cpl_cycle = cycle;
      timed_active = 0;
    end
    if (cmd_fire && checking) begin
      model.intake(cycle, hq_cmd_data[15:0], hq_cmd_data[31:16], hq_cmd_data[39:32], hq_cmd_data[42:40]);
      grant_copy(hq_cmd_data[15:0], hq_cmd_data[42:40]);
      total_commands++;
      if (cycle >= window_start && cycle < window_end) window_commands++;
    end
    if (cycle == window_start) port_start = timer_port_use;
    if (cycle == window_end) port_end = timer_port_use;
    if (cycle >= window_start && cycle < window_end) begin
      if (hq_cmd_valid && !hq_cmd_ready) cmd_stalls++;
      if (xp_cpl_valid && !xp_cpl_ready) cpl_stalls++;
    end
    if (cpl_fire && checking) begin
      model.completion_in(cycle, xp_cpl_data);
      total_completions++;
      if (cycle >= window_start && cycle < window_end) window_completions++;
      recent_cpl.push_back(xp_cpl_data);
      if (recent_cpl.size() > 64) void'(recent_cpl.pop_front());
    end
    if (ret_fire && checking) begin
      int index;
      index = model.ret_out(cycle, hq_ret_data);
      if (index >= 0) free_index[index % 16].push_back(index);
    end
    if (req_fire && checking) begin
      longint filing;
      filing = req_ready_run >= 64 ? cycle - 32 : -1;
      if (cycle >= window_start && cycle < window_end && xp_req_data[20:19] == 2'b01) window_reissues++;
      if (model.req_out(cycle, xp_req_data, filing)) grant_copy(xp_req_data[15:0], xp_req_data[18:16]);
      else if (xp_req_data[20:19] == 2'b10) take_cancel(xp_req_data);
    end
    req_ready_run = xp_req_ready ? req_ready_run + 1 : 0;
    ret_ready_run = hq_ret_ready ? ret_ready_run + 1 : 0;

    // Retirement latency of an isolated completion. The ports do not show the
    // completion FIFO, the credits or a waiting intake, so a completion counts
    // as isolated when no completion or command was taken and both output
    // readies were 1 in the 16 cycles before it, hq_ret_valid is 0 at its
    // handshake and hq_ret_ready stays 1 until the retirement. The edges count
    // from the handshake to the edge after which hq_ret_valid is 1, and a
    // retirement of another command that comes first ends the watch.
    if (latency_watch && (core_low > 0 || !checking)) latency_watch = 0;
    if (latency_watch) begin
      longint edges;
      edges = cycle - 1 - latency_from;
      if (hq_ret_valid && hq_ret_data[111:96] == latency_tag) begin
        latency_checked++;
        if (edges > RET_LATENCY_MAX)
          model.fail(cycle, $sformatf("isolated completion taken at cycle %0d (tag %04h) retired %0d edges after its handshake, at most %0d allowed",
                                      latency_from, latency_tag, edges, RET_LATENCY_MAX));
        else
          latency_count[edges]++;
        // Set only where one command is outstanding at a time, so every credit is free.
        if (latency_exact && edges != RET_LATENCY_FREE)
          model.fail(cycle, $sformatf("isolated completion taken at cycle %0d (tag %04h) retired %0d edges after its handshake, %0d with every credit free",
                                      latency_from, latency_tag, edges, RET_LATENCY_FREE));
        latency_watch = 0;
      end else if (edges <= RET_LATENCY_MAX && (hq_ret_valid || (edges < RET_LATENCY_MAX && !hq_ret_ready))) begin
        latency_watch = 0;
      end else if (edges > RET_LATENCY_MAX) begin
        model.fail(cycle, $sformatf("isolated completion taken at cycle %0d (tag %04h) not retired within %0d edges of its handshake",
                                    latency_from, latency_tag, RET_LATENCY_MAX));
        latency_watch = 0;
      end
    end
    if (cpl_fire && checking && core_low == 0 && !latency_watch && !hq_ret_valid && hq_ret_ready
        && cycle - last_cpl_cycle > ISOLATION_CYCLES && cycle - last_cmd_cycle > ISOLATION_CYCLES
        && req_ready_run > ISOLATION_CYCLES && ret_ready_run > ISOLATION_CYCLES
        && model.by_cid.exists(int'(xp_cpl_data[111:96]))) begin
      command c;
      c = model.commands[model.by_cid[int'(xp_cpl_data[111:96])]];
      if (c.candidate != null && c.candidate.cycle == cycle) begin
        latency_watch = 1;
        latency_from = cycle;
        latency_tag = c.tag;
      end
    end
    if (cpl_fire) last_cpl_cycle = cycle;
    if (cmd_fire) last_cmd_cycle = cycle;

    // Retirement latency of every completion, for runs that keep both
    // output readies high and leave no bank wait, reissue or expiry.
    if (crowd_watch && checking && ret_fire && !is_error_cqe(hq_ret_data)) begin
      longint edges;
      int tag;
      tag = int'(hq_ret_data[111:96]);
      if (!crowd_from.exists(tag)) begin
        model.fail(cycle, $sformatf("retirement of tag %04h with no completion taken for it", tag));
      end else begin
        edges = cycle - 1 - crowd_from[tag];
        crowd_from.delete(tag);
        crowd_checked++;
        if (edges > crowd_worst) crowd_worst = edges;
        if (edges > RET_LATENCY_MAX) begin
          crowd_over++;
          model.fail(cycle, $sformatf("completion (tag %04h) taken at cycle %0d retired %0d edges after its handshake, at most %0d allowed",
                                      tag, cycle - 1 - edges, edges, RET_LATENCY_MAX));
        end else begin
          crowd_count[edges]++;
        end
      end
    end
    if (crowd_watch && checking && cpl_fire && model.by_cid.exists(int'(xp_cpl_data[111:96]))) begin
      command c;
      c = model.commands[model.by_cid[int'(xp_cpl_data[111:96])]];
      if (c.candidate != null && c.candidate.cycle == cycle) crowd_from[int'(c.tag)] = cycle;
    end

    // transport schedule
    due_responses();

    // host command source
    if (host_tokens < host_gap * 32) host_tokens++;
    if (!core_rst_n) begin
      hq_cmd_valid <= garbage_inputs;
      hq_cmd_data <= {$urandom, $urandom};
    end else if (!hq_cmd_valid || cmd_fire) begin
      if ((host_tokens >= host_gap || host_every_cycle) && host_next(word)) begin
        hq_cmd_valid <= 1'b1;
        hq_cmd_data <= word;
        host_tokens -= host_gap;
      end else begin
        hq_cmd_valid <= 1'b0;
      end
    end

    // transport completion source
    if (cpl_tokens < cpl_gap * 32) cpl_tokens++;
    if (!core_rst_n) begin
      xp_cpl_valid <= garbage_inputs;
      xp_cpl_data <= {8'($urandom), $urandom, $urandom, $urandom, $urandom};
    end else if (!xp_cpl_valid || cpl_fire) begin
      // The dropped responses leave gaps in the offered load, so the workload fills a
      // free slot with a repeat of a recent completion, which the engine finds late.
      if (cpl_on && cpl_fill && !timed_active && cpl_fifo.size() == 0 && cpl_tokens >= cpl_gap
          && recent_cpl.size() > 0) begin
        cpl_fifo.push_back(recent_cpl[$urandom_range(recent_cpl.size() - 1, 0)]);
        fill_count++;
        if (cycle >= window_start && cycle < window_end) window_fills++;
      end
      if (timed_active && timed_due >= 0 && cycle + 1 >= timed_due) begin
        xp_cpl_valid <= 1'b1;
        xp_cpl_data <= timed_word;
      end else if (cpl_on && !timed_active && cpl_fifo.size() > 0
                   && (cpl_tokens >= cpl_gap || (!cpl_strict_rate && cpl_fifo.size() > 64))) begin
        xp_cpl_valid <= 1'b1;
        xp_cpl_data <= cpl_fifo.pop_front();
        if (cpl_tokens >= cpl_gap) cpl_tokens -= cpl_gap;
      end else begin
        xp_cpl_valid <= 1'b0;
      end
    end

    // sinks
    hq_ret_ready <= !ret_hold_low && ($urandom_range(99, 0) < ret_ready_percent);
    xp_req_ready <= !req_hold_low && ($urandom_range(99, 0) < req_ready_percent);

    // scan_in is ignored in func. scan_out shows the last flop of each chain
    // once the chains are stitched, so its value is not checked. An LFSR keeps
    // the other stimulus on its own random sequence.
    scan_in <= {scan_in[6:0], scan_in[7] ^ scan_in[5] ^ scan_in[4] ^ scan_in[3]};

    if (sweep_state != SWEEP_IDLE) sweep_step(ctrl_edge);
    else if (ctrl_edge) axi_step();
  endtask

  // ---- AXI4-Lite master, one ctrl_clk edge ---------------------------
  task automatic axi_step();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit in_reset;

    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    b_fire = axi_bvalid && axi_bready;
    r_fire = axi_rvalid && axi_rready;

    if (!ctrl_rst_n) ctrl_low_edges++;
    else ctrl_low_edges = 0;
    in_reset = !ctrl_rst_n;

    if (checking) begin
      if (ctrl_low_edges >= CTRL_SYNC_EDGES && (axi_bvalid || axi_rvalid || axi_awready || axi_wready || axi_arready))
        model.fail(cycle, $sformatf("AXI slave outputs active at the ctrl edge %0d of a ctrl reset (bvalid %0d rvalid %0d awready %0d wready %0d arready %0d)",
                                    ctrl_low_edges, axi_bvalid, axi_rvalid, axi_awready, axi_wready, axi_arready));
      if (ctrl_low_edges == 0 && prev_bvalid && !prev_bready && (!axi_bvalid || axi_bresp != prev_bresp))
        model.fail(cycle, "bvalid dropped or bresp changed before bready");
      if (ctrl_low_edges == 0 && prev_rvalid && !prev_rready && (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp))
        model.fail(cycle, "rvalid dropped or read data changed before rready");
      if (ctrl_rst_n && axi_bvalid && !(axi_busy && axi_current.kind != 1 && axi_aw_done && axi_w_done && !axi_b_done))
        model.fail(cycle, "bvalid with no write outstanding");
      if (ctrl_rst_n && axi_rvalid && !(axi_busy && axi_current.kind != 0 && axi_ar_done && !axi_r_done))
        model.fail(cycle, "rvalid with no read outstanding");
    end
    // A response seen in a ctrl reset is no promise: the start state shows
    // until the reset acts, and the transaction is dropped anyway.
    prev_bvalid = axi_bvalid && !in_reset;
    prev_bready = axi_bready;
    prev_bresp = axi_bresp;
    prev_rvalid = axi_rvalid && !in_reset;
    prev_rready = axi_rready;
    prev_rdata = axi_rdata;
    prev_rresp = axi_rresp;

    if (in_reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      if (axi_busy) begin
        axi_busy = 0;
        axi_aborted = 1;
        axi_finished++;
      end
      return;
    end

    if (axi_busy) begin
      if (aw_fire) axi_aw_done = 1;
      if (w_fire) axi_w_done = 1;
      if (ar_fire) axi_ar_done = 1;
      if (b_fire) begin
        axi_b_done = 1;
        axi_bresp_seen = axi_bresp;
        if (axi_bresp == 2'b00) shadow_write(axi_current.addr, axi_current.data, axi_current.strb);
      end
      if (r_fire) begin
        axi_r_done = 1;
        axi_rresp_seen = axi_rresp;
        axi_rdata_seen = axi_rdata;
      end
      if (aw_fire || axi_aw_done) axi_awvalid <= 1'b0;
      if (w_fire || axi_w_done) axi_wvalid <= 1'b0;
      else if (axi_current.kind != 1 && !axi_w_done) begin
        if (axi_w_wait > 0) axi_w_wait--;
        else axi_wvalid <= 1'b1;
      end
      if (ar_fire || axi_ar_done) axi_arvalid <= 1'b0;
      axi_bready <= ($urandom_range(99, 0) < axi_ready_percent);
      axi_rready <= ($urandom_range(99, 0) < axi_ready_percent);
      if ((axi_current.kind == 1 || axi_b_done) && (axi_current.kind == 0 || axi_r_done)) begin
        axi_busy = 0;
        axi_finished++;
        axi_bready <= 1'b0;
        axi_rready <= 1'b0;
      end
    end else if (axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1;
      axi_aborted = 0;
      axi_aw_done = 0;
      axi_w_done = 0;
      axi_ar_done = 0;
      axi_b_done = 0;
      axi_r_done = 0;
      axi_w_wait = axi_current.w_delay;
      if (axi_current.kind != 1) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= axi_current.addr;
        axi_wdata <= axi_current.data;
        axi_wstrb <= axi_current.strb;
        axi_wvalid <= (axi_current.w_delay == 0);
      end
      if (axi_current.kind != 0) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= axi_current.addr;
      end
      axi_bready <= ($urandom_range(99, 0) < axi_ready_percent);
      axi_rready <= ($urandom_range(99, 0) < axi_ready_percent);
    end
  endtask

  // ---- joint reset sweep, one core edge ------------------------------
  // A register access is cut by both resets, low together for the minimum
  // length, at a chosen core cycle from its valid on. While the pins are
  // low, the master is quiet, drives random inputs, or holds what it drove.
  // A second access is offered in the first cycle after the reset and held
  // until taken.
  task automatic sweep_step(bit ctrl_edge);
    bit slave_busy;
    int since;

    slave_busy = axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid;

    // stop, hold and restart
    if (sweep_state == SWEEP_RESET || sweep_state == SWEEP_FIRST) begin
      since = int'(cycle - sweep_fall_cycle);
      if (ctrl_edge && since > BOTH_HELD_CYCLES) sweep_restart_edges++;
      if (ctrl_edge && since >= (sweep_idle_at_fall ? BOTH_STOP_IDLE : BOTH_STOP_BUSY)
          && since <= BOTH_HELD_CYCLES)
        model.fail(cycle, $sformatf("ctrl_clk_phase 1 in core cycle %0d of a joint reset (offset %0d, slave %s)",
                                    since, sweep_offset, sweep_idle_at_fall ? "idle" : "busy"));
      if (since >= BOTH_STOP_BUSY && sweep_restart_edges <= RESTART_HOLD_EDGES + 1 && slave_busy)
        model.fail(cycle, $sformatf("AXI outputs active in core cycle %0d of a joint reset, ctrl edge %0d after the restart (offset %0d: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                                    since, sweep_restart_edges, sweep_offset, axi_awready, axi_wready,
                                    axi_arready, axi_bvalid, axi_rvalid));
    end

    // access to be cut, offered at a ctrl_clk edge
    if (sweep_state == SWEEP_START && ctrl_edge) begin
      sweep_valid_cycle = cycle;
      sweep_cut_answered = 0;
      sweep_first_taken = 0;
      sweep_restart_edges = 0;
      sweep_ready_edge = -1;
      if (sweep_kind == 0) begin
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        axi_awaddr <= ADDR_TICK;
        axi_wdata <= 1000 + sweep_offset;
        axi_wstrb <= 4'hF;
      end else begin
        axi_arvalid <= 1'b1;
        axi_araddr <= ADDR_TICK;
      end
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      sweep_state = SWEEP_CUT;
    end else if (sweep_state == SWEEP_CUT && ctrl_edge) begin
      if (axi_awvalid && axi_awready && axi_wready) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      // each response waits one ctrl_clk cycle for its ready
      if (axi_bvalid && axi_bready) begin
        sweep_cut_answered = 1;
        sweep_cut_resp = axi_bresp;
        axi_bready <= 1'b0;
      end else if (axi_bvalid) begin
        axi_bready <= 1'b1;
      end
      if (axi_rvalid && axi_rready) begin
        sweep_cut_answered = 1;
        sweep_cut_resp = axi_rresp;
        sweep_cut_rdata = axi_rdata;
        axi_rready <= 1'b0;
      end else if (axi_rvalid) begin
        axi_rready <= 1'b1;
      end
    end

    // both pins fall at the offset and rise after the minimum length
    if (sweep_state == SWEEP_CUT && cycle == sweep_valid_cycle + sweep_offset) begin
      core_rst_n <= 1'b0;
      ctrl_rst_n <= 1'b0;
      sweep_fall_cycle = cycle;
      sweep_idle_at_fall = sweep_cut_answered;
      sweep_state = SWEEP_RESET;
    end
    if (sweep_state == SWEEP_RESET && cycle == sweep_fall_cycle + BOTH_RESET_MIN) begin
      core_rst_n <= 1'b1;
      ctrl_rst_n <= 1'b1;
      sweep_release_cycle = cycle;
      if (sweep_kind == 0) begin
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        axi_awaddr <= ADDR_PATH_ENABLE;
        axi_wdata <= sweep_data;
        axi_wstrb <= 4'hF;
        axi_arvalid <= 1'b0;
      end else begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b1;
        axi_araddr <= ADDR_TICK;
      end
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      sweep_state = SWEEP_FIRST;
    end else if (sweep_state == SWEEP_RESET && sweep_master != SWEEP_MASTER_HOLD) begin
      // master in reset: quiet, or random inputs
      axi_awvalid <= sweep_master == SWEEP_MASTER_RANDOM && 1'($urandom);
      axi_wvalid <= sweep_master == SWEEP_MASTER_RANDOM && 1'($urandom);
      axi_arvalid <= sweep_master == SWEEP_MASTER_RANDOM && 1'($urandom);
      axi_bready <= sweep_master == SWEEP_MASTER_RANDOM && 1'($urandom);
      axi_rready <= sweep_master == SWEEP_MASTER_RANDOM && 1'($urandom);
      axi_awaddr <= 12'($urandom);
      axi_araddr <= 12'($urandom);
      axi_wdata <= $urandom;
      axi_wstrb <= 4'($urandom);
    end

    // first access after the reset
    if (sweep_state == SWEEP_FIRST && ctrl_edge && cycle > sweep_release_cycle) begin
      if (axi_awready != axi_wready)
        model.fail(cycle, $sformatf("awready %0d and wready %0d differ", axi_awready, axi_wready));
      if (sweep_kind == 0 && axi_arready) model.fail(cycle, "arready with no read offered after a joint reset");
      if (sweep_kind == 1 && axi_awready) model.fail(cycle, "awready with no write offered after a joint reset");
      if (!sweep_first_taken && (axi_bvalid || axi_rvalid))
        model.fail(cycle, $sformatf("response before the first access after a joint reset was taken (bvalid %0d rvalid %0d)",
                                    axi_bvalid, axi_rvalid));
      if (sweep_kind == 0 && axi_rvalid) model.fail(cycle, "rvalid for a write after a joint reset");
      if (sweep_kind == 1 && axi_bvalid) model.fail(cycle, "bvalid for a read after a joint reset");

      if (!sweep_first_taken && ((sweep_kind == 0 && axi_awready && axi_wready) || (sweep_kind == 1 && axi_arready))) begin
        sweep_first_taken = 1;
        sweep_ready_edge = sweep_restart_edges;
        if (sweep_restart_edges > RESTART_HOLD_EDGES + AXI_READY_EDGES + 1)
          model.fail(cycle, $sformatf("first access after a joint reset taken at ctrl edge %0d after the restart", sweep_restart_edges));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_bready <= sweep_kind == 0;
        axi_rready <= sweep_kind == 1;
      end else if (sweep_first_taken && axi_bvalid && axi_bready) begin
        sweep_resp = axi_bresp;
        axi_bready <= 1'b0;
        sweep_state = SWEEP_DONE;
      end else if (sweep_first_taken && axi_rvalid && axi_rready) begin
        sweep_resp = axi_rresp;
        sweep_rdata = axi_rdata;
        axi_rready <= 1'b0;
        sweep_state = SWEEP_DONE;
      end
    end
    if (sweep_state == SWEEP_FIRST && cycle > sweep_release_cycle + 400) begin
      model.fail(cycle, $sformatf("first access after a joint reset not completed (offset %0d, taken %0d, %0d ctrl edges after the restart)",
                                  sweep_offset, sweep_first_taken, sweep_restart_edges));
      sweep_state = SWEEP_DONE;
    end
  endtask

  always @(posedge core_clk) step();

  // ======================================================================
  // Sequence tasks
  // ======================================================================

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Bounded, because the divider stops while both resets are low
  task automatic ctrl_edge_wait();
    int n;
    n = 0;
    do begin
      @(posedge core_clk);
      n++;
    end while (!prev_phase && n < 4);
  endtask

  // kind 0 write, 1 read, 2 write and read presented together
  task automatic axi_access(int kind, bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int w_delay,
                            output bit [31:0] rdata, output bit [1:0] bresp, output bit [1:0] rresp,
                            output bit aborted);
    axi_op_t op;
    int ticket;
    longint limit;
    op.kind = kind;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.w_delay = w_delay;
    ticket = ++axi_issued;
    axi_queue.push_back(op);
    limit = cycle + 4000;
    while (axi_finished < ticket && cycle < limit) @(posedge core_clk);
    if (axi_finished < ticket) model.fail(cycle, $sformatf("AXI access to %03h never completed", addr));
    rdata = axi_rdata_seen;
    bresp = axi_bresp_seen;
    rresp = axi_rresp_seen;
    aborted = axi_aborted;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit aborted;
    axi_access(0, addr, data, strb, 0, rdata, bresp, rresp, aborted);
    if (!aborted && bresp != (mapped(addr) ? 2'b00 : 2'b10))
      model.fail(cycle, $sformatf("write %03h response %0d", addr, bresp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit aborted;
    axi_access(1, addr, 0, 0, 0, value, bresp, rresp, aborted);
    if (!aborted && rresp != (mapped(addr) ? 2'b00 : 2'b10))
      model.fail(cycle, $sformatf("read %03h response %0d", addr, rresp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      model.fail(cycle, $sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic wait_ready();
    bit [31:0] value;
    longint limit;
    limit = cycle + 2000;
    do begin
      reg_read(ADDR_STATUS, value);
      if (value[31:1] != 0) model.fail(cycle, $sformatf("STATUS reads %08h during the memory clear", value));
    end while (value[0] !== 1'b1 && cycle < limit);
    if (value !== 32'h1) model.fail(cycle, $sformatf("STATUS reads %08h after the memory clear", value));
  endtask

  task automatic configure(int tick, int limit, bit [7:0] enable, int timeout_all);
    reg_write(ADDR_TICK, tick);
    reg_write(ADDR_ATTEMPT_LIMIT, limit);
    reg_write(ADDR_PATH_ENABLE, {24'b0, enable});
    for (int p = 0; p < 8; p++) reg_write(ADDR_TIMEOUT + 4 * p, timeout_all);
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
  endtask

  task automatic traffic_defaults();
    host_on = 0;
    host_gap = 2;
    host_budget = -1;
    host_paths = 8'hFF;
    host_allowed = 8'hFF;
    host_allowed_random = 1;
    host_bank = -1;
    host_every_cycle = 0;
    xp_auto = 1;
    rt_min = 20;
    rt_max = 120;
    drop_permille = 0;
    dead_paths = 0;
    duplicate_permille = 0;
    ignore_cancel_permille = 0;
    type3_permille = 0;
    error_permille = 0;
    cpl_on = 1;
    cpl_gap = 2;
    cpl_fill = 0;
    cpl_strict_rate = 0;
    hold_responses = 0;
    ret_ready_percent = 100;
    ret_hold_low = 0;
    req_ready_percent = 100;
    req_hold_low = 0;
    axi_ready_percent = 100;
  endtask

  task automatic power_up(int length);
    core_rst_n <= 1'b0;
    ctrl_rst_n <= 1'b0;
    cycles(length);
    ctrl_edge_wait();
    core_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    checking = 1;
    cycles(2);
  endtask

  // Stop new work, let the transport answer everything, then reconcile.
  task automatic drain(string where, bit check_counts = 1);
    int quiet;
    longint limit;
    bit [31:0] value;
    host_on = 0;
    host_directed.delete();
    directed_allowed.delete();
    directed_path.delete();
    dead_paths = 0;
    drop_permille = 0;
    ret_hold_low = 0;
    req_hold_low = 0;
    if (held.size() > 0) schedule_held(1);
    quiet = 0;
    limit = cycle + 40000 + 4 * 1024 * longint'(shadow_tick);
    while (quiet < 200 && cycle < limit) begin
      @(posedge core_clk);
      if (model.live_count() == 0 && responses_pending == 0 && cpl_fifo.size() == 0 && !hq_cmd_valid
          && !xp_cpl_valid && !hq_ret_valid && !xp_req_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 200)
      model.fail(cycle, $sformatf("%s: drain timed out with %0d commands outstanding, %0d responses pending",
                                  where, model.live_count(), responses_pending));
    model.reconcile(cycle);
    if (!check_counts) return;
    limit = cycle + 3000;
    do reg_read(ADDR_REF_COUNT, value); while (value != 0 && cycle < limit);
    if (value != 0) model.fail(cycle, $sformatf("%s: REF_COUNT reads %0d after every command completed", where, value));
    for (int p = 0; p < 8; p++)
      reg_expect(ADDR_TYPE3_COUNT + 4 * p, model.type3[p], $sformatf("%s: TYPE3_COUNT[%0d]", where, p));
  endtask

  // Periodic W1S of every health bit, as a host driver would do
  int health_period;

  // stale completions in every cycle, for the starvation check
  bit flood_on;

  initial begin
    health_period = 0;
    forever begin
      if (health_period > 0) begin
        cycles(health_period);
        if (health_period > 0 && core_rst_n && ctrl_rst_n && checking) reg_write(ADDR_PATH_HEALTH, 32'hFF);
      end else begin
        cycles(16);
      end
    end
  end

  task automatic send_cpl(bit [15:0] cid, bit [2:0] path);
    cpl_fifo.push_back({5'($urandom), path, make_cqe(cid)});
  endtask

  task automatic directed_command(int index, bit [7:0] allowed, bit [2:0] path);
    host_directed.push_back(index);
    directed_allowed.push_back(allowed);
    directed_path.push_back(path);
  endtask

  task automatic wait_live(int target, int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (model.live_count() != target && cycle < limit) @(posedge core_clk);
  endtask

  task automatic wait_directed_sent();
    while (host_directed.size() > 0 || hq_cmd_valid) @(posedge core_clk);
  endtask

  // ---- scenario tasks ------------------------------------------------

  string scenario_note;

  function automatic void scenario(string name, bit ok, string detail);
    $display("SCENARIO %s %s %s", name, ok ? "PASS" : "FAIL", detail);
    if (!ok) model.fail(cycle, $sformatf("scenario %s: %s", name, detail));
  endfunction

  function automatic void clear_logs();
    cmd_log.delete();
    cpl_log.delete();
    req_log.delete();
    ret_log.delete();
  endfunction

  // First request for cid with the opcode (0 any) after the cycle, or -1
  function automatic int find_req(bit [15:0] cid, bit [1:0] opcode, longint after);
    foreach (req_log[i])
      if (req_log[i].cycle > after && req_log[i].data[15:0] == cid
          && (opcode == 0 || req_log[i].data[20:19] == opcode)) return i;
    return -1;
  endfunction

  function automatic int count_req(bit [11:0] index, longint after);
    int n;
    n = 0;
    foreach (req_log[i]) if (req_log[i].cycle > after && req_log[i].data[11:0] == index) n++;
    return n;
  endfunction

  function automatic int find_ret(bit [15:0] tag, longint after);
    foreach (ret_log[i]) if (ret_log[i].cycle > after && ret_log[i].data[111:96] == tag) return i;
    return -1;
  endfunction

  function automatic int count_ret(bit [15:0] tag, longint after);
    int n;
    n = 0;
    foreach (ret_log[i]) if (ret_log[i].cycle > after && ret_log[i].data[111:96] == tag) n++;
    return n;
  endfunction

  function automatic bit is_error_cqe(bit [127:0] data);
    return data[95:0] == 96'b0 && data[127:112] == ERROR_STATUS_PHASE;
  endfunction

  task automatic wait_req(bit [15:0] cid, bit [1:0] opcode, longint after, int limit_cycles, output int where);
    longint limit;
    limit = cycle + limit_cycles;
    where = find_req(cid, opcode, after);
    while (where < 0 && cycle < limit) begin
      @(posedge core_clk);
      where = find_req(cid, opcode, after);
    end
  endtask

  task automatic wait_ret(bit [15:0] tag, longint after, int limit_cycles, output int where);
    longint limit;
    limit = cycle + limit_cycles;
    where = find_ret(tag, after);
    while (where < 0 && cycle < limit) begin
      @(posedge core_clk);
      where = find_ret(tag, after);
    end
  endtask

  // Sends one directed command and returns its handshake cycle, cid and host tag
  task automatic directed_one(int index, bit [7:0] allowed, bit [2:0] path,
                              output longint at, output bit [15:0] cid, output bit [15:0] tag);
    int first;
    first = cmd_log.size();
    directed_command(index, allowed, path);
    wait_directed_sent();
    cycles(1);
    at = -1;
    cid = 0;
    tag = 0;
    for (int i = first; i < cmd_log.size(); i++)
      if (index < 0 || cmd_log[i].data[11:0] == 12'(index)) begin
        at = cmd_log[i].cycle;
        cid = cmd_log[i].data[15:0];
        tag = cmd_log[i].data[31:16];
      end
  endtask

  // ======================================================================
  // Tests
  // ======================================================================

  task automatic test_workload();
    bit [31:0] value;
    configure(16, 3, 8'hFF, 40);
    traffic_defaults();
    rt_min = 16;
    rt_max = 160;
    drop_permille = 30;
    duplicate_permille = 10;
    ignore_cancel_permille = 200;
    type3_permille = 40;
    error_permille = 30;
    health_period = (1500);
    cpl_fill = 1;
    cpl_strict_rate = 1;
    host_on = 1;
    window_start = cycle + 3000;
    window_end = window_start + 16000;
    while (cycle < window_end + 200) begin
      cycles(500);
      reg_read(ADDR_REF_COUNT, value);
      if (value > 4096) model.fail(cycle, $sformatf("REF_COUNT %0d above 4096", value));
      reg_read(ADDR_SCAN_LAG, value);
    end
    cpl_fill = 0;
    cpl_strict_rate = 0;
    drain("workload");
    // rounded down, so that a figure of 500 means at least 500
    $display("FIGURE commands_per_kcycle %0d", (window_commands * 1000) / (window_end - window_start));
    $display("FIGURE completions_per_kcycle %0d", (window_completions * 1000) / (window_end - window_start));
    $display("FIGURE cycles %0d", cycle);
    begin
      longint used;
      longint busiest;
      longint mean_tenths;
      longint max_tenths;
      used = 0;
      busiest = 0;
      for (int m = 0; m < 4; m++) begin
        used += port_end[m] - port_start[m];
        if (port_end[m] - port_start[m] > busiest) busiest = port_end[m] - port_start[m];
      end
      mean_tenths = (used * 1000) / (4 * (window_end - window_start));
      max_tenths = (busiest * 1000) / (window_end - window_start);
      // The counts come from tests/cases/timer_port_meter.sv, which is built
      // in only for this measurement, so without it no figure is printed.
      if (used > 0) begin
        $display("FIGURE timer_port_load_pct %0d.%0d", mean_tenths / 10, mean_tenths % 10);
        $display("FIGURE timer_port_load_max_pct %0d.%0d", max_tenths / 10, max_tenths % 10);
        $display("workload: timer macro enables in the window %0d %0d %0d %0d", port_end[0] - port_start[0],
                 port_end[1] - port_start[1], port_end[2] - port_start[2], port_end[3] - port_start[3]);
      end else begin
        $display("workload: timer port load not measured, no port meter is bound");
      end
    end
    $display("workload: %0d commands and %0d completions in a %0d-cycle window, %0d and %0d cycles stalled by ready",
             window_commands, window_completions, window_end - window_start, cmd_stalls, cpl_stalls);
    $display("workload: %0d reissues and %0d repeated completions offered in the window, %0d repeats in all",
             window_reissues, window_fills, fill_count);
    if (window_commands * 1000 < 500 * (window_end - window_start))
      model.fail(cycle, $sformatf("command rate %0d per %0d cycles below 500 per 1000", window_commands, window_end - window_start));
    if (window_completions * 1000 < 500 * (window_end - window_start))
      model.fail(cycle, $sformatf("completion rate %0d per %0d cycles below 500 per 1000", window_completions, window_end - window_start));
    if (window_reissues < 50) model.fail(cycle, $sformatf("workload saw only %0d reissues in its window", window_reissues));
  endtask

  // ---- S1: a held response meets the next generation of its index ----
  task automatic scenario_generation_reuse();
    longint t_first;
    longint t_second;
    longint t_mark;
    bit [15:0] cid;
    bit [15:0] cid_next;
    bit [15:0] tag;
    bit [15:0] tag_next_cmd;
    int where;
    bit ok;
    string why;

    configure(16, 3, 8'hFF, 100);
    reg_write(ADDR_TIMEOUT, 1);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";

    // index 5 is unused since power-up, so generation 0 is free to start
    generation[5] = 4'hF;
    directed_one(5, 8'h03, 3'd0, t_first, cid, tag);
    if (cid != 16'h0005) begin
      ok = 0;
      why = $sformatf("command went out as cid %04h", cid);
    end

    // expiry on path 0, reissue on path 1
    wait_req(16'h0005, 2'b01, t_first, 400, where);
    if (ok && where < 0) begin
      ok = 0;
      why = "no reissue within 400 cycles of a one-tick timeout";
    end else if (ok && (req_log[where].data[18:16] != 1 || req_log[where].data[23:21] != 1
                        || req_log[where].data[39:24] != tag || req_log[where].data[47:40] != 0)) begin
      ok = 0;
      why = $sformatf("reissue %016h, expected path 1 attempt 1 tag %04h", req_log[where].data[63:0], tag);
    end

    // path 0 answers and retires, path 1 is cancelled
    t_mark = cycle;
    send_cpl(16'h0005, 3'd0);
    wait_ret(tag, t_mark, 200, where);
    if (ok && where < 0) begin
      ok = 0;
      why = "path-0 response after the reissue did not retire";
    end
    wait_req(16'h0005, 2'b10, t_mark, 200, where);
    if (ok && (where < 0 || req_log[where].data[47:40] != 8'h02)) begin
      ok = 0;
      why = where < 0 ? "no cancel of the path-1 copy" : $sformatf("retirement cancel %016h, expected mask 02", req_log[where].data[63:0]);
    end

    // next generation on path 1, then the held path-1 response of the old one
    directed_one(5, 8'h03, 3'd1, t_second, cid_next, tag_next_cmd);
    if (ok && cid_next != 16'h1005) begin
      ok = 0;
      why = $sformatf("second command went out as cid %04h", cid_next);
    end
    t_mark = cycle;
    send_cpl(16'h0005, 3'd1);
    cycles(60);
    if (ok && count_ret(tag_next_cmd, t_second) != 0) begin
      ok = 0;
      why = $sformatf("held response of 0005 retired command 1005 (%0d retirements)", count_ret(tag_next_cmd, t_second));
    end
    where = find_req(16'h0005, 2'b10, t_mark);
    if (ok && (where < 0 || req_log[where].data[47:40] != 8'h02 || req_log[where].data[39:24] != tag_next_cmd
               || req_log[where].data[23:21] != 0)) begin
      ok = 0;
      why = where < 0 ? "held response of 0005 got no cancel"
          : $sformatf("late cancel %016h, expected mask 02 tag %04h attempt 0", req_log[where].data[63:0], tag_next_cmd);
    end

    // the new command retires exactly once
    t_mark = cycle;
    send_cpl(16'h1005, 3'd1);
    cycles(200);
    if (ok && count_ret(tag_next_cmd, t_second) != 1) begin
      ok = 0;
      why = $sformatf("1005 retired %0d times", count_ret(tag_next_cmd, t_second));
    end
    if (ok && find_req(16'h1005, 0, t_second) >= 0) begin
      ok = 0;
      why = $sformatf("unexpected request %016h for 1005", req_log[find_req(16'h1005, 0, t_second)].data[63:0]);
    end
    scenario("generation_reuse", ok, ok ? $sformatf("reissue, retire, late cancel and one retirement of 1005 by cycle %0d", cycle)
                                        : $sformatf("cycle %0d: %s", cycle, why));
    log_on = 0;
    drain("generation reuse scenario");
  endtask

  // ---- S2: completion a few cycles after its intake -----------------
  task automatic scenario_early_completion(string name, int bank, bit fast_reuse = 0);
    bit ok;
    string why;
    string seen;
    bit [15:0] cid;
    bit [15:0] tag;
    int retires;
    ok = 1;
    why = "";
    seen = "";
    log_on = 1;
    for (int k = 1; k <= 12; k++) begin
      longint limit;
      clear_logs();
      // the following generations of the reserved index
      timed_offset = k;
      timed_cid = {generation[reserved_index] + 4'd1, 12'(reserved_index)};
      timed_word = {5'b0, 3'(k % 8), make_cqe(16'(timed_cid))};
      timed_due = -1;
      timed_cmd_cycle = -1;
      timed_cpl_cycle = -1;
      timed_active = 1;
      directed_command(reserved_index, 8'hFF, 3'(k % 8));
      limit = cycle + 3000;
      while (timed_active && cycle < limit) @(posedge core_clk);
      if (fast_reuse) begin
        // next generation straight after the retirement, while the write-back may still be queued
        limit = cycle + 80;
        while (model.by_cid.exists(int'(timed_cid)) && model.tag_in_use(model.commands[model.by_cid[int'(timed_cid)]].tag)
               && cycle < limit) @(posedge core_clk);
        cycles(2);
      end else begin
        cycles(80);
      end
      cid = 16'(timed_cid);
      tag = 0;
      foreach (cmd_log[i]) if (cmd_log[i].data[15:0] == cid) tag = cmd_log[i].data[31:16];
      retires = count_ret(tag, -1);
      seen = {seen, $sformatf(" %0d", timed_cpl_cycle - timed_cmd_cycle)};
      if (ok && timed_active) begin
        ok = 0;
        why = $sformatf("k %0d: cid %04h command or completion never taken", k, cid);
      end else if (ok && retires != 1) begin
        ok = 0;
        why = $sformatf("k %0d: cid %04h accepted at cycle %0d, completion at cycle %0d, %0d retirements, expected 1",
                        k, cid, timed_cmd_cycle, timed_cpl_cycle, retires);
      end else if (ok && count_req(12'(reserved_index), timed_cmd_cycle - 1) != 0) begin
        ok = 0;
        foreach (req_log[i]) if (req_log[i].data[11:0] == 12'(reserved_index)) why = $sformatf("%016h", req_log[i].data[63:0]);
        why = $sformatf("k %0d: cid %04h accepted at cycle %0d, completion at cycle %0d, request %s, expected none",
                        k, cid, timed_cmd_cycle, timed_cpl_cycle, why);
      end
      timed_active = 0;
    end
    log_on = 0;
    scenario(name, ok, ok ? $sformatf("bank %0d, completion offsets seen:%s", bank, seen)
                          : $sformatf("bank %0d: %s (offsets seen:%s)", bank, why, seen));
  endtask

  task automatic test_races();
    bit [31:0] value;
    int index;
    bit [15:0] cid;

    scenario_generation_reuse();

    // completion, expiry and reissue of one command in neighbouring cycles
    for (int round = 0; round < 3; round++) begin
      int limit;
      limit = round == 0 ? 0 : (round == 1 ? 1 : 3);
      configure(16, limit, 8'hFF, 2);
      traffic_defaults();
      host_gap = 3;
      rt_min = 20;
      rt_max = 90;
      duplicate_permille = 150;
      ignore_cancel_permille = 400;
      type3_permille = 50;
      health_period = (300);
      host_on = 1;
      host_budget = 700;
      while (host_budget != 0) cycles(100);
      drain($sformatf("races limit %0d", limit));
      health_period = 0;
    end

    // a response on a path that holds no copy, and duplicates, on long timeouts
    configure(16, 3, 8'hFF, 1000);
    traffic_defaults();
    xp_auto = 0;
    for (int i = 0; i < 64; i++) directed_command(-1, 8'h0F, 3'(i % 4));
    wait_directed_sent();
    cycles(20);
    foreach (model.by_tag[tag]) begin
      command c;
      c = model.commands[model.by_tag[tag]];
      send_cpl(c.cid, c.path ^ 3'd4);
      send_cpl(c.cid, c.path);
      send_cpl(c.cid, c.path);
      if (c.cid[0]) send_cpl(c.cid ^ 16'h1000, c.path);
    end
    cycles(600);
    drain("no-copy and duplicate responses");

    // generation reuse of one index, with stale responses of older generations
    index = $urandom_range(4095, 0);
    for (int round = 0; round < 20; round++) begin
      directed_command(index, 8'hFF, 3'($urandom_range(7, 0)));
      wait_directed_sent();
      cycles(5);
      cid = {generation[index], 12'(index)};
      send_cpl(cid - 16'h1000, 3'($urandom_range(7, 0)));
      send_cpl(cid, model.commands[model.by_cid[int'(cid)]].path);
      send_cpl(cid - 16'h3000, 3'($urandom_range(7, 0)));
      wait_live(0, 500);
      send_cpl(cid, 3'($urandom_range(7, 0)));
      cycles($urandom_range(12, 0));
    end
    cycles(200);
    drain("generation reuse");

    // responses for indices that were never used since reset
    for (int i = 0; i < 16; i++) send_cpl(16'($urandom), 3'($urandom_range(7, 0)));
    cycles(200);
    drain("stale responses");
    $display("races: %0d retirements by an earlier path after a reissue", model.n_retire_old_path);
    if (model.n_retire_old_path == 0) model.fail(cycle, "no response from an expired path won after its reissue");
  endtask

  // ---- S6: the only other allowed path still holds a copy -----------
  task automatic scenario_copy_holder();
    longint t_first;
    longint t_mark;
    bit [15:0] cid;
    bit [15:0] tag;
    int where;
    int ret_where;
    bit ok;
    string why;

    configure(16, 2, 8'hFF, 100);
    reg_write(ADDR_TIMEOUT, 1);
    reg_write(ADDR_TIMEOUT + 4, 8);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";
    generation[5] = 4'hF;
    directed_one(5, 8'h03, 3'd0, t_first, cid, tag);
    wait_req(cid, 2'b01, t_first, 400, where);
    if (where < 0 || req_log[where].data[18:16] != 1 || req_log[where].data[23:21] != 1) begin
      ok = 0;
      why = where < 0 ? "no reissue after the first expiry" : $sformatf("first reissue %016h, expected path 1 attempt 1", req_log[where].data[63:0]);
    end

    // path 0 healthy again, but it still holds its copy
    t_mark = cycle;
    reg_write(ADDR_PATH_HEALTH, 32'h01);
    wait_ret(tag, t_mark, 600, ret_where);
    where = find_req(cid, 0, t_mark);
    if (ok && where < 0) begin
      ok = 0;
      why = "no request after the second expiry";
    end else if (ok && req_log[where].data[20:19] != 2'b10) begin
      ok = 0;
      why = $sformatf("cycle %0d: request %016h after the second expiry, expected cancel mask 03",
                      req_log[where].cycle, req_log[where].data[63:0]);
    end else if (ok && (req_log[where].data[47:40] != 8'h03 || req_log[where].data[23:21] != 1)) begin
      ok = 0;
      why = $sformatf("cycle %0d: cancel %016h, expected mask 03 attempt 1", req_log[where].cycle, req_log[where].data[63:0]);
    end
    if (ok && (ret_where < 0 || !is_error_cqe(ret_log[ret_where].data[127:0]))) begin
      ok = 0;
      why = ret_where < 0 ? "no error retirement" : $sformatf("retirement %032h, expected the error CQE", ret_log[ret_where].data[127:0]);
    end
    scenario("copy_holder_failover", ok, ok ? $sformatf("cancel mask 03 and error CQE at cycle %0d", ret_log[ret_where].cycle)
                                            : $sformatf("cid %04h: %s", cid, why));
    log_on = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("copy holder scenario");
  endtask

  // ---- expiries beside completions at one per cycle ------------------
  task automatic scenario_no_starvation();
    int expiries_before;
    int errors_before;
    int commands_before;
    int flood_expiries;
    int outstanding;
    longint flood_start;
    longint flood_cycles;
    longint flood_completions;
    longint limit;
    longint worst_before;
    configure(16, 3, 8'hFF, 4);
    traffic_defaults();
    // Several commands expire at once here, so the health and round-robin order is not modelled.
    model.exact = 0;
    model.health = 8'hFF;
    // The interface bounds the two arbitration waits here in cycles with their
    // credits available (18 and 17), and the flood holds bank credits for
    // cycles that the ports do not show. No bound in core cycles applies, so
    // the waits are asserted at the arbiter (tb/mpce_checks.sv) and the latest
    // expiry is only reported.
    model.late_bound = -1;
    worst_before = model.late_exact_max;
    model.late_exact_max = 0;
    expiries_before = model.early_checks;
    errors_before = model.errors;
    dead_paths = 8'hFF;
    health_period = 120;
    cpl_gap = 1;
    cpl_strict_rate = 1;
    commands_before = model.n_intake;
    flood_start = cycle;
    flood_on = 1;
    // stale responses of a never-used bank-15 word keep xp_cpl busy in every cycle
    fork
      while (flood_on) begin
        while (cpl_fifo.size() < 16) send_cpl({4'($urandom), 8'hFF, 4'hF}, 3'($urandom_range(7, 0)));
        @(posedge core_clk);
      end
    join_none
    // one command at a time, each expiring on every attempt
    for (int n = 0; n < 16; n++) begin
      directed_command(-1, 8'hFF, 3'($urandom_range(7, 0)));
      wait_directed_sent();
      wait_live(0, 1500);
      if (model.live_count() != 0) break;
    end
    flood_on = 0;
    cycles(1);
    cpl_fifo.delete();
    flood_cycles = cycle - flood_start;
    flood_completions = model.n_cpl;
    flood_expiries = model.early_checks - expiries_before;
    outstanding = model.live_count();
    limit = cycle + 4000;
    while (model.live_count() != 0 && cycle < limit) cycles(16);
    health_period = 0;
    scenario("expiry_beside_full_completions", outstanding == 0 && model.errors == errors_before,
             $sformatf("%0d commands, %0d expiries in %0d cycles of completions at one per cycle, %0d commands still outstanding at the end of it, latest expiry %0d cycles past the timeout",
                       model.n_intake - commands_before, flood_expiries, flood_cycles, outstanding,
                       model.late_exact_max));
    if (worst_before > model.late_exact_max) model.late_exact_max = worst_before;
    dead_paths = 0;
    model.late_bound = -1;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("expiries beside full-rate completions");
  endtask

  task automatic test_failover();
    bit [31:0] value;
    int dropped_ops;

    // one command at a time, apart from the flood of stale completions
    latency_exact = 1;
    scenario_copy_holder();

    // round trip well inside the 64-cycle timeout, so that every expiry is seen
    configure(16, 3, 8'hFF, 4);
    traffic_defaults();
    rt_min = 4;
    rt_max = 24;
    model.exact = 1;

    // With an idle wheel an expiry takes effect within a tick and 32 cycles of its deadline
    model.late_bound = 16 + 32;
    model.health = 8'hFF;

    // to the attempt limit: no path ever answers
    dead_paths = 8'hFF;
    for (int n = 0; n < 4; n++) begin
      directed_command(-1, 8'hFF, 3'($urandom_range(7, 0)));
      wait_directed_sent();
      wait_live(0, 4000);
      if (model.live_count() != 0) model.fail(cycle, "command on dead paths was never given up");
      reg_expect(ADDR_PATH_HEALTH, {24'b0, model.health}, "health after expiries");
      reg_write(ADDR_PATH_HEALTH, 32'hFF);
    end
    for (int limit = 0; limit < 8; limit += 3) begin
      reg_write(ADDR_ATTEMPT_LIMIT, limit);
      directed_command(-1, 8'hFF, 3'($urandom_range(7, 0)));
      wait_directed_sent();
      wait_live(0, 4000);
      reg_write(ADDR_PATH_HEALTH, 32'hFF);
    end
    reg_write(ADDR_ATTEMPT_LIMIT, 3);
    dead_paths = 0;
    drain("attempt limit");

    // round robin, with unhealthy and disabled paths skipped
    for (int n = 0; n < 40; n++) begin
      bit [2:0] path;
      path = 3'($urandom_range(7, 0));
      if (n % 8 == 7) reg_write(ADDR_PATH_HEALTH, 32'hFF);
      if (n % 10 == 9) reg_write(ADDR_PATH_ENABLE, {24'b0, 8'($urandom) | 8'h81});
      dead_paths = 8'(1) << path;
      reg_expect(ADDR_PATH_HEALTH, {24'b0, model.health}, "health before a round-robin command");
      reg_expect(ADDR_PATH_ENABLE, {24'b0, model.path_enable}, "enable before a round-robin command");
      directed_command(-1, 8'($urandom) | (8'(1) << path), path);
      wait_directed_sent();
      wait_live(0, 4000);
      if (model.live_count() != 0) model.fail(cycle, "round-robin command never retired");
    end
    dead_paths = 0;
    reg_write(ADDR_PATH_ENABLE, 32'hFF);
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("round robin");

    // all paths down: disabled, unhealthy, or not allowed
    for (int n = 0; n < 12; n++) begin
      bit [2:0] path;
      path = 3'($urandom_range(7, 0));
      dead_paths = 8'hFF;
      if (n % 3 == 0) begin
        reg_write(ADDR_PATH_ENABLE, {24'b0, 8'(1) << path});
        directed_command(-1, 8'hFF, path);
      end else if (n % 3 == 1) begin
        directed_command(-1, 8'(1) << path, path);
      end else begin
        // every other allowed path is already down
        if (model.health == 0) reg_write(ADDR_PATH_HEALTH, 32'hFF);
        do path = 3'($urandom_range(7, 0)); while (!model.health[path]);
        directed_command(-1, ~model.health | (8'(1) << path), path);
      end
      wait_directed_sent();
      wait_live(0, 4000);
      reg_write(ADDR_PATH_ENABLE, 32'hFF);
    end
    if (model.n_give_up_below_limit == 0) model.fail(cycle, "no command was given up below the attempt limit");
    dead_paths = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("all paths down");

    latency_exact = 0;
    scenario_no_starvation();
    latency_exact = 1;

    // a response just after the expiry, so that the reissue is dropped as stale
    model.exact = 0;
    model.late_bound = -1;
    dropped_ops = 0;
    xp_auto = 0;
    for (int n = 0; n < 64; n++) begin
      bit [15:0] cid;
      bit [2:0] path;
      int reissues_seen;
      path = 3'($urandom_range(7, 0));
      reissues_seen = model.n_reissue;
      reg_write(ADDR_PATH_HEALTH, 32'hFF);
      directed_command(-1, 8'hFF, path);
      wait_directed_sent();
      foreach (model.by_tag[tag]) cid = model.commands[model.by_tag[tag]].cid;
      cycles(64 + (n % 32));
      send_cpl(cid, path);
      wait_live(0, 2000);
      cycles(40);
      reg_read(ADDR_PATH_HEALTH, value);
      if (!value[path] && model.n_reissue == reissues_seen) dropped_ops++;
      drain("stale reissue", n == 63);
    end
    latency_exact = 0;
    $display("failover: %0d responses won against an expiry whose failover operation was dropped", dropped_ops);
    if (dropped_ops == 0) model.fail(cycle, "no dropped stale reissue was produced");
  endtask

  task automatic test_onebank();
    reserved_index = 2;
    // completions one to twelve cycles after intake, beside traffic on every bank
    configure(16, 3, 8'hFF, 30);
    traffic_defaults();
    rt_min = 10;
    rt_max = 60;
    host_gap = 3;
    host_on = 1;
    cycles(300);
    scenario_early_completion("early_completion", -1);
    drain("early completion");

    // the same with every command on bank 2
    traffic_defaults();
    host_bank = 2;
    rt_min = 10;
    rt_max = 60;
    host_gap = 3;
    host_on = 1;
    cycles(300);
    scenario_early_completion("early_completion_one_bank", 2);
    drain("early completion on one bank");

    // the same on bank 15, the last queue of the bank array
    reserved_index = 15;
    traffic_defaults();
    host_bank = 15;
    rt_min = 10;
    rt_max = 60;
    host_gap = 3;
    host_on = 1;
    cycles(300);
    scenario_early_completion("early_completion_bank_15", 15);
    scenario_early_completion("early_reuse_bank_15", 15, 1);
    drain("early completion on bank 15");
    reserved_index = 2;

    configure(16, 3, 8'hFF, 30);
    traffic_defaults();
    host_bank = $urandom_range(15, 0);
    rt_min = 10;
    rt_max = 60;
    drop_permille = 30;
    duplicate_permille = 30;
    ignore_cancel_permille = 300;
    type3_permille = 30;
    health_period = (1000);
    host_on = 1;
    window_start = cycle + 1000;
    window_end = window_start + 8000;
    cycles(10000);
    drain("onebank");
    // A single-port bank serves intake, lookup and write-back, so the rate here is
    // reported and not held to the block's figure.
    $display("onebank: bank %0d, %0d commands and %0d completions in %0d cycles", host_bank,
             window_commands, window_completions, window_end - window_start);
  endtask

  // ---- scanner hold at an unfiled reservation ------------------------
  task automatic scenario_scanner_hold(string name);
    longint limit;
    longint worst;
    longint hold_start;
    longint hold_end;
    int measured;
    bit ok;
    string why;

    configure(16, 1, 8'hFF, 1);
    traffic_defaults();
    dead_paths = 8'hFF;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";

    // 24 one-tick commands fill the request queue, so later reissues wait at the decision with reservations
    req_hold_low = 1;
    hold_start = cycle;
    for (int i = 0; i < 24; i++) directed_command(-1, 8'h03, 3'd0);
    wait_directed_sent();
    cycles(100);
    hold_end = cycle;
    req_hold_low = 0;
    limit = cycle + 20000;
    while (model.live_count() != 0 && cycle < limit) cycles(16);

    // each reissued command expires on path 1 about one tick after its reissue
    worst = 0;
    measured = 0;
    foreach (req_log[i]) if (req_log[i].data[20:19] == 2'b01) begin
      bit [15:0] cid;
      bit [15:0] tag;
      int end_at;
      cid = req_log[i].data[15:0];
      tag = req_log[i].data[39:24];
      end_at = find_ret(tag, req_log[i].cycle - 1);
      if (end_at < 0) begin
        if (ok) why = $sformatf("cid %04h reissued at cycle %0d never expired on path 1", cid, req_log[i].cycle);
        ok = 0;
      end else begin
        longint delay;
        delay = ret_log[end_at].cycle - req_log[i].cycle;
        measured++;
        if (delay > worst) worst = delay;
        if (delay > 2 * 16 + 64) begin
          if (ok) why = $sformatf("cid %04h reissued at cycle %0d expired at cycle %0d, %0d cycles later, bound %0d",
                                  cid, req_log[i].cycle, ret_log[end_at].cycle, delay, 2 * 16 + 64);
          ok = 0;
        end
      end
    end
    if (ok && measured < 8) begin
      ok = 0;
      why = $sformatf("only %0d reissues to measure", measured);
    end
    scenario(name, ok, ok ? $sformatf("xp_req_ready low %0d cycles, %0d reissues, latest expiry %0d cycles after its reissue",
                                                hold_end - hold_start, measured, worst)
                                    : why);
    log_on = 0;
    dead_paths = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("scanner hold");
  endtask

  // ---- scanner wait at one unfiled reissue ----------------------------
  // Eight give-ups fill the request queue with cancels, so the reissue of a
  // ninth command waits at the decision with its reservation, and no other
  // reference is filed. The scanner must wait at the reserved slot until the
  // reissue is filed. TIMEOUT[0] places that slot near TARGET modulo 32, and
  // the two calls put it in either half of a 32-slot group.
  task automatic scenario_reservation_hold(string name, int target);
    localparam int GIVE_UPS = 8;
    localparam int REISSUE_TICKS = 2;
    localparam int LAG_WANTED = 4;
    bit [31:0] value;
    bit [31:0] lag;
    longint limit;
    longint at;
    longint released;
    bit [15:0] cid;
    bit [15:0] tag;
    int first_ticks;
    int where;
    int end_at;
    bit ok;
    string why;

    configure(16, 1, 8'hFF, 100);
    reg_write(ADDR_TIMEOUT + 4, REISSUE_TICKS);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";

    // The reissue is reserved about two ticks after the ninth deadline
    // (spill by two slots and the scan), at that NOW plus REISSUE_TICKS.
    reg_read(ADDR_NOW, value);
    first_ticks = 8 + ((target - int'(value) - 2 - REISSUE_TICKS - 8) % 32 + 32) % 32;
    reg_write(ADDR_TIMEOUT, first_ticks);
    req_hold_low = 1;
    for (int i = 0; i < GIVE_UPS; i++) directed_command(-1, 8'h01, 3'd0);
    directed_one(-1, 8'h03, 3'd0, at, cid, tag);

    // hold xp_req_ready low until the scanner has waited LAG_WANTED ticks
    limit = cycle + (first_ticks + REISSUE_TICKS + LAG_WANTED + 24) * 16;
    lag = 0;
    do begin
      cycles(8);
      reg_read(ADDR_SCAN_LAG, value);
      if (value > lag) lag = value;
    end while (lag < LAG_WANTED && cycle < limit);
    reg_read(ADDR_NOW, value);
    scenario_note = $sformatf("NOW %0d, SCAN_LAG %0d", value, lag);
    req_hold_low = 0;
    released = cycle;
    if (lag < LAG_WANTED) begin
      ok = 0;
      why = $sformatf("SCAN_LAG reached only %0d while the reissue of %04h waited, NOW %0d. ", lag, cid, value);
    end

    // the reissue leaves, is filed at the held slot and expires on path 1 soon after
    wait_req(cid, 2'b01, released, 400, where);
    limit = cycle + 20000;
    while (model.live_count() != 0 && cycle < limit) cycles(16);
    end_at = where < 0 ? -1 : find_ret(tag, req_log[where].cycle - 1);
    if (where < 0) begin
      ok = 0;
      why = $sformatf("%sNo reissue of %04h after the release.", why, cid);
    end else if (end_at < 0) begin
      ok = 0;
      why = $sformatf("%s%04h reissued at cycle %0d never expired on path 1.", why, cid, req_log[where].cycle);
    end else if (ret_log[end_at].cycle - req_log[where].cycle > (REISSUE_TICKS + 2) * 16 + 64) begin
      ok = 0;
      why = $sformatf("%s%04h reissued at cycle %0d expired %0d cycles later, bound %0d.", why, cid,
                      req_log[where].cycle, ret_log[end_at].cycle - req_log[where].cycle, (REISSUE_TICKS + 2) * 16 + 64);
    end else begin
      scenario_note = $sformatf("%s, expiry %0d cycles after the reissue", scenario_note,
                                ret_log[end_at].cycle - req_log[where].cycle);
    end
    scenario(name, ok, ok ? $sformatf("TIMEOUT[0] %0d ticks, %s", first_ticks, scenario_note) : why);
    log_on = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("reservation hold");
  endtask

  // ---- a window of slots that one timer macro must take -----------------
  // With NOW held at HELD, 288 filings on path 2 take three of every four
  // slots in 24 groups from WINDOW on, and paths 3 to 6 get deadlines
  // spread over the window. Their filings can then go only to the macro of
  // WINDOW, and intake on them keeps that macro's queue full.
  localparam int WINDOW_GROUPS = 24;
  localparam int JAM_PATHS     = 4;

  task automatic fill_window(int window, int held);
    for (int g = 0; g < WINDOW_GROUPS; g++) begin
      reg_write(ADDR_TIMEOUT + 8, (window + 4 * g + 1 - held + 1024) % 1024);
      for (int i = 0; i < 12; i++) directed_command(-1, 8'h04, 3'd2);
      wait_directed_sent();
    end
    for (int q = 0; q < JAM_PATHS; q++)
      reg_write(ADDR_TIMEOUT + 4 * (3 + q), (window + 4 * WINDOW_GROUPS / JAM_PATHS * q - held + 1024) % 1024);
  endtask

  // ---- a held reissue among ten reservations ---------------------------
  // The reservation table fills from its lowest entry, so an unfiled
  // reservation reaches entry 9 only while nine others are held. Reissues
  // stay unfiled while the timer operation queue waits for a full timer
  // macro, and intake keeps one macro full when its filings can only go
  // there (fill_window).
  //
  // Eight cancels fill the request queue and eight commands expire on
  // path 0. With NOW held, the queue lets seven cancels out. The first
  // reissue (path 1) is filed, six wait in the timer operation queue, which
  // takes no more because a reissue needs three free credits, and the
  // eighth waits with neither a timer nor a request credit, alone in its
  // slot. One path-7 filing for that slot is granted while nine entries are
  // held, so it takes entry 9, and as intake frees the lowest entry of its
  // slot, the eighth reissue's reservation is left in entry 9. Its place in
  // the intake stream was found with a probe. Once intake stops, only that
  // reservation stays unfiled. The scanner then passes every slot before
  // it, which is at or after the reissue deadline, so NOW holds 16 ticks
  // past that deadline or later. OFFSET places the slot in the upper half
  // of a 32-slot group.
  task automatic scenario_reservation_crowd(string name, int offset);
    localparam int GIVE_UPS    = 8;
    localparam int RELEASED    = 7;
    localparam int EXPIRING    = 8;
    localparam int FIRST_TICKS = 64;
    localparam int LANES_TAKEN = 2;
    localparam int LATE_FILING = 69;
    localparam int JAM_CYCLES  = 160;
    bit [31:0] value;
    bit [31:0] lag;
    bit [31:0] start_now;
    bit [31:0] held_now;
    bit [31:0] last_now;
    longint limit;
    int first_slot;
    int reissue_ticks;
    int deadline;
    int window;
    int cancels_out;
    int reissues_out;
    bit ok;
    string why;

    configure(16, 1, 8'hFF, 100);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";

    // cancels that fill the request queue
    req_hold_low = 1;
    reg_write(ADDR_TIMEOUT, 1);
    for (int i = 0; i < GIVE_UPS; i++) directed_command(-1, 8'h01, 3'd0);
    wait_directed_sent();
    cycles(120);

    // eight commands in two slots, filed with NOW held
    reg_write(ADDR_TICK, 4000);
    reg_read(ADDR_NOW, start_now);
    reg_write(ADDR_TIMEOUT, 2);
    reg_write(ADDR_TIMEOUT + 4, FIRST_TICKS);
    for (int i = 0; i < EXPIRING; i++) directed_command(-1, 8'h03, 3'd0);
    wait_directed_sent();
    cycles(20);

    // The first expiry comes with NOW at start + 3, so the first reissue
    // holds slot start + 3 + FIRST_TICKS. NOW is held again once the
    // two slots are scanned.
    first_slot = (int'(start_now) + 3 + FIRST_TICKS) % 1024;
    // The tick changes under these commands, so their expiry time is not modelled.
    foreach (model.by_tag[t]) model.commands[model.by_tag[t]].filing_cycle = -1;
    reg_write(ADDR_TICK, 32);
    limit = cycle + 2000;
    do reg_read(ADDR_NOW, value); while ((value - start_now) % 1024 < 5 && cycle < limit);
    reg_write(ADDR_TICK, 4000);
    reg_read(ADDR_NOW, held_now);

    // later reissues from the held NOW, their slots in the upper half of a group
    reissue_ticks = 18;
    while ((int'(held_now) + reissue_ticks) % 4 != first_slot % 4
           || (int'(held_now) + reissue_ticks) % 32 < 16 + offset || (int'(held_now) + reissue_ticks) % 32 > 19 + offset)
      reissue_ticks++;
    deadline = (int'(held_now) + reissue_ticks) % 1024;
    reg_write(ADDR_TIMEOUT + 4, reissue_ticks);

    // two lanes of the deadline slot taken, so the eighth reissue is alone two slots after
    reg_write(ADDR_TIMEOUT + 28, reissue_ticks);
    for (int i = 0; i < LANES_TAKEN; i++) directed_command(-1, 8'h80, 3'd7);
    wait_directed_sent();

    // window of slots on the first reissue's macro, the other three full
    window = first_slot + 4;
    fill_window(window, int'(held_now));
    cycles(40);

    // Intake keeps that macro full while the request queue lets seven
    // cancels out. The paths take turns, so no two successive filings
    // share a word.
    host_every_cycle = 1;
    for (int i = 0; i < 2 * (JAM_CYCLES + 40); i++) begin
      if (i == LATE_FILING) directed_command(-1, 8'h80, 3'd7);
      directed_command(-1, 8'h08 << (i % JAM_PATHS), 3'(3 + i % JAM_PATHS));
    end
    cycles(30);
    @(negedge core_clk);
    req_hold_low = 0;
    repeat (RELEASED) @(negedge core_clk);
    req_hold_low = 1;
    cycles(JAM_CYCLES);
    host_directed.delete();
    directed_allowed.delete();
    directed_path.delete();
    cycles(40);

    cancels_out = 0;
    reissues_out = 0;
    foreach (req_log[i]) begin
      if (req_log[i].data[20:19] == 2'b10) cancels_out++;
      if (req_log[i].data[20:19] == 2'b01) reissues_out++;
    end

    // NOW runs until the scanner lags 16 ticks behind it
    foreach (model.by_tag[t]) model.commands[model.by_tag[t]].filing_cycle = -1;
    reg_write(ADDR_TICK, 16);
    limit = cycle + (reissue_ticks + 40) * 16;
    last_now = held_now;
    do begin
      cycles(64);
      reg_read(ADDR_NOW, value);
      reg_read(ADDR_SCAN_LAG, lag);
      if (value == last_now) break;
      last_now = value;
    end while (cycle < limit);
    scenario_note = $sformatf("NOW %0d to %0d, reissue deadline %0d, SCAN_LAG %0d, %0d cancels and %0d reissues out",
                              held_now, value, deadline, lag, cancels_out, reissues_out);
    if (lag != 16 || (int'(value) - deadline + 1024) % 1024 < 16 || (int'(value) - deadline + 1024) % 1024 > 24) begin
      ok = 0;
      why = $sformatf("NOW held at %0d with SCAN_LAG %0d, expected 16 ticks past the reserved slot at or after %0d. ",
                      value, lag, deadline);
    end
    if (cancels_out != RELEASED || reissues_out != 0) begin
      ok = 0;
      why = $sformatf("%s%0d cancels and %0d reissues left while the request queue was open, expected %0d and 0.",
                      why, cancels_out, reissues_out, RELEASED);
    end

    // every reissue leaves and expires on path 1
    req_hold_low = 0;
    limit = cycle + 40000;
    while (model.live_count() != 0 && cycle < limit) cycles(64);
    scenario(name, ok, ok ? scenario_note : why);
    log_on = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain(name);
  endtask

  // ---- lap filing: a burst on the longest timeout ---------------------
  task automatic scenario_lap_burst();
    localparam int BURST = 160;
    longint limit;
    longint first;
    longint last;
    longint earliest;
    longint latest;
    longint bound;
    int answered;
    bit ok;
    string why;

    configure(16, 0, 8'hFF, 1000);
    traffic_defaults();
    dead_paths = 8'hFF;
    host_paths = 8'h08;
    host_every_cycle = 1;
    host_budget = BURST;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";
    host_on = 1;
    while (host_budget != 0 || hq_cmd_valid) @(posedge core_clk);
    host_on = 0;
    cycles(2);
    first = cmd_log[0].cycle;
    last = cmd_log[cmd_log.size() - 1].cycle;
    if (cmd_log.size() != BURST || last - first > 2 * (BURST - 1)) begin
      ok = 0;
      why = $sformatf("%0d commands took %0d cycles, at most %0d allowed", cmd_log.size(), last - first + 1, 2 * (BURST - 1) + 1);
    end

    // every command expires, no sooner than its timeout and no later than one lap after it
    bound = (1024 + 1000 + 1) * 16 + 64;
    limit = cycle + bound + 2000;
    while (model.live_count() != 0 && cycle < limit) cycles(64);
    earliest = -1;
    latest = 0;
    answered = 0;
    foreach (cmd_log[i]) begin
      int end_at;
      longint delay;
      end_at = find_ret(cmd_log[i].data[31:16], cmd_log[i].cycle);
      if (end_at < 0) begin
        if (ok) why = $sformatf("cid %04h accepted at cycle %0d never expired within %0d cycles", cmd_log[i].data[15:0], cmd_log[i].cycle, bound);
        ok = 0;
        continue;
      end
      answered++;
      delay = ret_log[end_at].cycle - cmd_log[i].cycle;
      if (earliest < 0 || delay < earliest) earliest = delay;
      if (delay > latest) latest = delay;
      if (delay < 1000 * 16 || delay > bound) begin
        if (ok) why = $sformatf("cid %04h accepted at cycle %0d expired at cycle %0d, %0d cycles later, expected %0d to %0d",
                                cmd_log[i].data[15:0], cmd_log[i].cycle, ret_log[end_at].cycle, delay, 1000 * 16, bound);
        ok = 0;
      end
    end
    scenario("lap_burst", ok, ok ? $sformatf("%0d commands in %0d cycles, expiries %0d to %0d cycles after intake",
                                             BURST, last - first + 1, earliest, latest)
                                 : why);
    log_on = 0;
    dead_paths = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("lap burst");
  endtask

  // ---- one filing per deadline slot over a whole lap -----------------
  // The first lap files four commands a tick, exactly filling every slot.
  // The second files one every 17 cycles, so each slot takes a lone filing
  // at a tick phase that moves by one cycle per command. With free lanes
  // nothing spills, so every expiry falls within one tick of the others.
  task automatic scenario_slot_sweep();
    localparam int TIMEOUT_TICKS = 2;
    localparam int SWEEP = 964;
    longint limit;
    longint earliest;
    longint latest;
    int measured;
    bit ok;
    string why;

    configure(16, 0, 8'hFF, TIMEOUT_TICKS);
    traffic_defaults();
    dead_paths = 8'hFF;
    model.late_bound = 16 + 32;
    log_on = 1;
    ok = 1;
    why = "";
    for (int i = 0; i < 4 * 1028; i++) begin
      directed_command(-1, 8'hFF, 3'($urandom_range(7, 0)));
      cycles(4);
    end
    clear_logs();
    for (int i = 0; i < SWEEP; i++) begin
      directed_command(-1, 8'hFF, 3'($urandom_range(7, 0)));
      cycles(17);
    end
    limit = cycle + 2000;
    while (model.live_count() != 0 && cycle < limit) cycles(16);

    earliest = -1;
    latest = 0;
    measured = 0;
    foreach (cmd_log[i]) begin
      int end_at;
      longint late;
      end_at = find_ret(cmd_log[i].data[31:16], cmd_log[i].cycle);
      if (end_at < 0) begin
        if (ok) why = $sformatf("cid %04h accepted at cycle %0d never expired", cmd_log[i].data[15:0], cmd_log[i].cycle);
        ok = 0;
        continue;
      end
      late = ret_log[end_at].cycle - cmd_log[i].cycle - TIMEOUT_TICKS * 16;
      measured++;
      if (earliest < 0 || late < earliest) earliest = late;
      if (late > latest) latest = late;
    end
    if (ok && measured < SWEEP - 4) begin
      ok = 0;
      why = $sformatf("only %0d of %0d expiries measured", measured, SWEEP);
    end
    if (ok && latest - earliest > 16 + SWEEP_MARGIN) begin
      ok = 0;
      why = $sformatf("expiries %0d to %0d cycles past the timeout, more than a tick apart", earliest, latest);
    end
    scenario("slot_sweep", ok, ok ? $sformatf("%0d lone filings, expiries %0d to %0d cycles past the timeout", measured, earliest, latest)
                               : why);
    log_on = 0;
    dead_paths = 0;
    model.late_bound = -1;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("slot sweep");
  endtask

  // ---- a slot that loses a reference and is filled again ---------------
  // Three filings at the top slot of the wheel, one deleted by its
  // completion, then three more. Two of those fit and the third spills,
  // so every command expires.
  task automatic scenario_slot_refill();
    localparam int SLOT = 1022;
    bit [31:0] value;
    longint limit;
    bit [15:0] cid;
    bit [15:0] tag;
    longint at;
    int timeout_ticks;

    configure(16, 0, 8'hFF, 100);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();
    limit = cycle + 20000;
    do reg_read(ADDR_NOW, value); while ((value < SLOT - 30 || value > SLOT - 12) && cycle < limit);

    // hold NOW while the deadlines are set and filed
    reg_write(ADDR_TICK, 400);
    reg_read(ADDR_NOW, value);
    timeout_ticks = SLOT - int'(value);
    reg_write(ADDR_TIMEOUT, timeout_ticks);
    directed_one(-1, 8'h01, 3'd0, at, cid, tag);
    directed_command(-1, 8'h01, 3'd0);
    directed_command(-1, 8'h01, 3'd0);
    wait_directed_sent();
    cycles(20);
    send_cpl(cid, 3'd0);
    wait_live(2, 200);
    cycles(20);
    for (int i = 0; i < 3; i++) directed_command(-1, 8'h01, 3'd0);
    wait_directed_sent();
    reg_read(ADDR_NOW, value);
    scenario_note = $sformatf("NOW %0d, timeout %0d ticks", value, timeout_ticks);
    // The tick shortens under these commands, so their expiry time is not modelled.
    foreach (model.by_tag[t]) model.commands[model.by_tag[t]].filing_cycle = -1;
    reg_write(ADDR_TICK, 16);
    limit = cycle + 1000 + 32 * timeout_ticks;
    while (model.live_count() != 0 && cycle < limit) cycles(16);
    scenario("slot_refill", model.live_count() == 0 && value + timeout_ticks == SLOT,
             $sformatf("%s, %0d commands outstanding after the deadline", scenario_note, model.live_count()));
    log_on = 0;
    reg_write(ADDR_TIMEOUT, 100);
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("slot refill");
  endtask

  task automatic test_wheel();
    bit [31:0] value;
    bit [31:0] peak;
    longint limit;

    scenario_reservation_crowd("reservation_crowd", 4);
    scenario_scanner_hold("scanner_hold");
    scenario_reservation_hold("reservation_hold_lower", 8);
    scenario_reservation_hold("reservation_hold_upper", 24);
    scenario_lap_burst();
    scenario_slot_sweep();
    scenario_slot_refill();

    // spilled slots: eight filings a tick into four-lane slots, all expiring
    configure(16, 3, 8'hFF, 8);
    traffic_defaults();
    dead_paths = 8'h01;
    host_paths = 8'h01;
    host_every_cycle = 1;
    host_budget = 64;
    host_on = 1;
    health_period = (200);
    while (host_budget != 0) cycles(10);
    // full-rate commands and completions beside the expiries
    host_every_cycle = 0;
    host_paths = 8'hFE;
    host_budget = 400;
    rt_min = 8;
    rt_max = 24;
    host_on = 1;
    while (host_budget != 0) cycles(20);
    limit = cycle + 2000;
    do reg_read(ADDR_SCAN_LAG, value); while (value > 1 && cycle < limit);
    if (value > 1) model.fail(cycle, $sformatf("scanner still %0d ticks behind", value));
    drain("spill");
    health_period = 0;

    // longest timeout with a burst, so that filings wrap with the lap bit,
    // then every index outstanding at once
    configure(16, 3, 8'hFF, 1000);
    traffic_defaults();
    hold_responses = 1;
    host_paths = 8'h08;
    host_budget = 300;
    host_on = 1;
    while (host_budget != 0) cycles(10);
    cycles(20);
    // answer two in three, leaving the rest to expire after a full lap
    foreach (held[i]) if (i % 3 != 2) begin
      response_wheel[(cycle + 1 + i) % 4096].push_back(held[i]);
      responses_pending++;
    end
    held.delete();
    cycles(800);
    hold_responses = 1;
    host_paths = 8'hF7;
    host_budget = -1;
    host_on = 1;
    peak = 0;
    limit = cycle + 12000;
    while (peak < 4096 && cycle < limit) begin
      reg_read(ADDR_REF_COUNT, value);
      if (value > peak) peak = value;
      if (value > 4096) model.fail(cycle, $sformatf("REF_COUNT %0d above 4096", value));
    end
    $display("wheel: REF_COUNT peak %0d with %0d commands outstanding", peak, model.live_count());
    if (peak != 4096) model.fail(cycle, $sformatf("REF_COUNT reached %0d, not 4096", peak));
    host_on = 0;
    cycles(100);
    hold_responses = 0;
    schedule_held(2);
    // the dropped lap references expire about 1024 ticks after filing
    limit = cycle + 30000;
    while (model.live_count() != 0 && cycle < limit) cycles(100);
    drain("lap and full wheel");
  endtask

  task automatic test_backpressure();
    int reissues_before;
    int errors_before;
    longint release_at;
    longint limit;
    bit resumed;
    configure(16, 3, 8'hFF, 40);
    traffic_defaults();
    rt_min = 16;
    rt_max = 100;
    drop_permille = 40;
    duplicate_permille = 20;
    ignore_cancel_permille = 200;
    health_period = (800);
    host_on = 1;
    for (int n = 0; n < 24; n++) begin
      int mode;
      mode = $urandom_range(3, 0);
      ret_ready_percent = mode == 0 ? 100 : $urandom_range(90, 5);
      req_ready_percent = mode == 1 ? 100 : $urandom_range(90, 5);
      ret_hold_low = $urandom_range(3, 0) == 0;
      req_hold_low = $urandom_range(3, 0) == 0;
      cycles($urandom_range(300, 20));
    end
    ret_hold_low = 0;
    req_hold_low = 0;
    ret_ready_percent = 100;
    req_ready_percent = 100;
    drain("random ready");
    health_period = 0;

    // 400 commands expire on a dead path while xp_req_ready is low. Eight filings a
    // tick into four-lane slots pack every deadline slot full.
    reissues_before = model.early_checks;
    errors_before = model.errors;
    configure(16, 3, 8'hFF, 20);
    traffic_defaults();
    dead_paths = 8'h20;
    host_paths = 8'h20;
    host_budget = 400;
    log_on = 1;
    clear_logs();
    host_on = 1;
    cycles(20 * 16);
    req_hold_low = 1;
    cycles(400);
    req_hold_low = 0;
    release_at = cycle;
    cycles(16);
    resumed = 0;
    foreach (req_log[i]) if (req_log[i].cycle > release_at && req_log[i].cycle <= release_at + 8) resumed = 1;
    ret_hold_low = 1;
    cycles(200);
    ret_hold_low = 0;
    while (host_budget != 0) cycles(20);
    limit = cycle + 20000;
    while (model.live_count() != 0 && cycle < limit) cycles(20);
    begin
      int failed_over;
      int missing;
      bit [15:0] missing_cid;
      failed_over = 0;
      missing = 0;
      foreach (cmd_log[i]) begin
        bit [15:0] cid;
        bit [15:0] tag;
        int end_at;
        cid = cmd_log[i].data[15:0];
        tag = cmd_log[i].data[31:16];
        end_at = find_ret(tag, cmd_log[i].cycle);
        if (find_req(cid, 2'b01, cmd_log[i].cycle) >= 0 || (end_at >= 0 && is_error_cqe(ret_log[end_at].data[127:0])))
          failed_over++;
        else begin
          if (missing == 0) missing_cid = cid;
          missing++;
        end
      end
      scenario("dead_path_backpressure", resumed && missing == 0 && cmd_log.size() == 400 && model.live_count() == 0
                                         && model.errors == errors_before,
               $sformatf("%0d commands, %0d reissued or cancelled, %0d neither (first %04h), %0d outstanding, requests %s within 8 cycles of ready at cycle %0d, %0d check failures",
                         cmd_log.size(), failed_over, missing, missing_cid, model.live_count(),
                         resumed ? "resumed" : "did not resume", release_at, model.errors - errors_before));
    end
    log_on = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("dead path under back-pressure");
    if (model.early_checks - reissues_before < 400)
      model.fail(cycle, $sformatf("only %0d expiries after the dead-path burst of 400", model.early_checks - reissues_before));
  endtask

  // ---- timer operations crowded onto one macro -----------------------
  // Paths 0 to 5 take timeouts four ticks apart, so the filings of one tick
  // and their deletes all fall on one timer macro, and the timer operation
  // credits run out. Commands on path 6 expire and are given up, at once or
  // after one reissue on path 7, so cancels issue while no timer credit is
  // left. A lost timer operation shows in REF_COUNT or as a later expiry.
  task automatic scenario_timer_crowd(string name, int limit_attempts, int crowd);
    longint limit;
    longint worst;
    longint bound;
    int measured;
    bit ok;
    string why;

    configure(16, limit_attempts, 8'hFF, 1);
    for (int p = 0; p < 6; p++) reg_write(ADDR_TIMEOUT + 4 * p, 900 + 4 * p);
    traffic_defaults();
    host_every_cycle = 1;
    host_paths = 8'h7F;
    host_allowed_random = 0;
    host_allowed = 8'hC0;
    dead_paths = 8'hC0;
    rt_min = 40;
    rt_max = 40;
    health_period = 64;
    host_budget = crowd;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";
    host_on = 1;
    while (host_budget != 0) cycles(50);
    limit = cycle + 20000;
    while (model.live_count() != 0 && cycle < limit) cycles(16);
    health_period = 0;

    // Each path-7 reissue (timeout 1) is given up at its expiry. The credits
    // wait here without bound, so only a lap is ruled out: with a few hundred
    // references held nothing wraps, and a reference that the scanner passed
    // before its filing would wait 1,024 ticks.
    bound = 64 * 16;
    worst = 0;
    measured = 0;
    foreach (req_log[i]) if (req_log[i].data[20:19] == 2'b01) begin
      int end_at;
      longint delay;
      end_at = find_ret(req_log[i].data[39:24], req_log[i].cycle - 1);
      if (end_at < 0) begin
        if (ok) why = $sformatf("cid %04h reissued at cycle %0d never ended", req_log[i].data[15:0], req_log[i].cycle);
        ok = 0;
        continue;
      end
      delay = ret_log[end_at].cycle - req_log[i].cycle;
      measured++;
      if (delay > worst) worst = delay;
      if (delay > bound) begin
        if (ok) why = $sformatf("cid %04h reissued at cycle %0d given up at cycle %0d, %0d cycles later, bound %0d",
                                req_log[i].data[15:0], req_log[i].cycle, ret_log[end_at].cycle, delay, bound);
        ok = 0;
      end
    end
    if (ok && limit_attempts > 0 && measured < 20) begin
      ok = 0;
      why = $sformatf("only %0d reissues to measure", measured);
    end
    scenario(name, ok, ok ? $sformatf("%0d commands in %0d cycles, %0d reissues given up at most %0d cycles later (bound %0d)",
                                               cmd_log.size(), cmd_log[cmd_log.size() - 1].cycle - cmd_log[0].cycle,
                                               measured, worst, bound)
                                   : why);
    log_on = 0;
    dead_paths = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain(name);
  endtask

  // ---- deadline group full up to the next group -----------------------
  // With NOW held, four filings go to every slot from 511 to 567, so the
  // deadline group of slot 511 is full from there on and the next group
  // has free lanes only in its last eight slots. A filing for slot 511 must
  // take slot 568 and expire with a filing made for slot 568.
  task automatic scenario_group_full();
    localparam int FIRST = 511;
    localparam int LAST = 567;
    bit [31:0] value;
    bit [31:0] now_start;
    longint limit;
    longint at;
    bit [15:0] cid;
    bit [15:0] probe_tag;
    bit [15:0] marker_tag;
    int probe_end;
    int marker_end;
    longint gap;
    bit ok;
    string why;

    configure(16, 0, 8'hFF, 100);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();
    ok = 1;
    why = "";
    limit = cycle + 20000;
    do reg_read(ADDR_NOW, value); while ((value > FIRST - 20 || value < 8) && cycle < limit);

    // hold NOW while the slots are filled
    reg_write(ADDR_TICK, 8000);
    reg_read(ADDR_NOW, now_start);
    for (int slot = FIRST; slot <= LAST; slot++) begin
      reg_write(ADDR_TIMEOUT, slot - int'(now_start));
      for (int k = 0; k < 4; k++) directed_command(-1, 8'h01, 3'd0);
      wait_directed_sent();
      cycles(12);
    end
    reg_write(ADDR_TIMEOUT + 4, FIRST - int'(now_start));
    directed_one(-1, 8'h02, 3'd1, at, cid, probe_tag);
    cycles(12);
    reg_write(ADDR_TIMEOUT + 8, LAST + 1 - int'(now_start));
    directed_one(-1, 8'h04, 3'd2, at, cid, marker_tag);
    cycles(12);
    reg_read(ADDR_NOW, value);
    if (value != now_start) begin
      ok = 0;
      why = $sformatf("NOW moved from %0d to %0d while the slots were filled", now_start, value);
    end

    // The tick changes under these commands, so their expiry time is not modelled.
    foreach (model.by_tag[t]) model.commands[model.by_tag[t]].filing_cycle = -1;
    reg_write(ADDR_TICK, 16);
    limit = cycle + 32 * (LAST + 2 - int'(now_start)) + 4000;
    while (model.live_count() != 0 && cycle < limit) cycles(64);
    probe_end = find_ret(probe_tag, -1);
    marker_end = find_ret(marker_tag, -1);
    if (ok && (probe_end < 0 || marker_end < 0)) begin
      ok = 0;
      why = $sformatf("%s never expired", probe_end < 0 ? "filing for slot 511" : "filing for slot 568");
    end
    if (ok) begin
      gap = ret_log[probe_end].cycle - ret_log[marker_end].cycle;
      if (gap < 0) gap = -gap;
      // both are taken from one scan of slot 568
      if (gap > 32) begin
        ok = 0;
        why = $sformatf("filing for slot 511 expired at cycle %0d, filing for slot 568 at cycle %0d",
                        ret_log[probe_end].cycle, ret_log[marker_end].cycle);
      end
    end
    scenario("group_full", ok, ok ? $sformatf("NOW %0d, %0d filings, the spilled filing expired %0d cycles from the one for slot 568",
                                              now_start, cmd_log.size(), gap)
                                  : why);
    log_on = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("group full");
  endtask

  // ---- give-up cancels while timer operations wait -----------------------
  // With NOW held and the window of fill_window jammed, the commits of the
  // reissues wait in the timer operation queue, which is left with few
  // free credits. Twelve give-ups follow the seven reissues through the
  // failover selector, so their cancels issue in runs, and completions of
  // window filings are offered from the last reissue on. Cancels take no
  // timer operation credit, and a completion is only taken with a claim on
  // one. Every command must then retire once, and REF_COUNT return to 0.
  task automatic scenario_cancel_crowd();
    localparam int GIVE_UPS     = 8;
    localparam int REISSUES     = 7;
    localparam int LATE_CANCELS = 12;
    localparam int FIRST_TICKS  = 64;
    localparam int JAM_CYCLES   = 160;
    localparam int COMPLETIONS  = 8;
    bit [31:0] value;
    bit [31:0] start_now;
    bit [31:0] held_now;
    longint limit;
    int first_slot;
    int reissue_ticks;
    int window;
    int reissues_out;
    int offered;
    bit ok;

    configure(16, 1, 8'hFF, 100);
    traffic_defaults();
    xp_auto = 0;
    log_on = 1;
    clear_logs();

    // cancels that fill the request queue
    req_hold_low = 1;
    reg_write(ADDR_TIMEOUT, 1);
    for (int i = 0; i < GIVE_UPS; i++) directed_command(-1, 8'h01, 3'd0);
    wait_directed_sent();
    cycles(120);

    // seven reissues, then twelve give-ups, in five slots filed with NOW held
    reg_write(ADDR_TICK, 4000);
    reg_read(ADDR_NOW, start_now);
    reg_write(ADDR_TIMEOUT, 2);
    reg_write(ADDR_TIMEOUT + 4, FIRST_TICKS);
    for (int i = 0; i < REISSUES; i++) directed_command(-1, 8'h03, 3'd0);
    for (int i = 0; i < LATE_CANCELS; i++) directed_command(-1, 8'h01, 3'd0);
    wait_directed_sent();
    cycles(20);

    // NOW held again once the five slots are scanned
    first_slot = (int'(start_now) + 3 + FIRST_TICKS) % 1024;
    foreach (model.by_tag[t]) model.commands[model.by_tag[t]].filing_cycle = -1;
    reg_write(ADDR_TICK, 32);
    limit = cycle + 2000;
    do reg_read(ADDR_NOW, value); while ((value - start_now) % 1024 < 8 && cycle < limit);
    reg_write(ADDR_TICK, 4000);
    reg_read(ADDR_NOW, held_now);

    // later reissues on the window's macro
    reissue_ticks = 18;
    while ((int'(held_now) + reissue_ticks) % 4 != first_slot % 4) reissue_ticks++;
    reg_write(ADDR_TIMEOUT + 4, reissue_ticks);
    window = first_slot + 4;
    fill_window(window, int'(held_now));
    cycles(40);

    // jam with the request queue open
    host_every_cycle = 1;
    for (int i = 0; i < 2 * (JAM_CYCLES + 40); i++) directed_command(-1, 8'h08 << (i % JAM_PATHS), 3'(3 + i % JAM_PATHS));
    cycles(30);
    @(negedge core_clk);
    req_hold_low = 0;

    // completions of window filings once the last reissue has left
    limit = cycle + JAM_CYCLES;
    do begin
      cycles(1);
      reissues_out = 0;
      foreach (req_log[i]) if (req_log[i].data[20:19] == 2'b01) reissues_out++;
    end while (reissues_out < REISSUES && cycle < limit);
    offered = 0;
    foreach (cmd_log[i])
      if (offered < COMPLETIONS && cmd_log[i].data[42:40] == 3'd2) begin
        send_cpl(cmd_log[i].data[15:0], 3'd2);
        offered++;
      end
    cycles(JAM_CYCLES);
    host_directed.delete();
    directed_allowed.delete();
    directed_path.delete();
    cycles(40);

    // everything retires or expires by the last window deadline
    foreach (model.by_tag[t]) model.commands[model.by_tag[t]].filing_cycle = -1;
    reg_write(ADDR_TICK, 16);
    limit = cycle + 16 * ((window + 4 * WINDOW_GROUPS - int'(held_now) + 1024) % 1024 + 64);
    while (model.live_count() != 0 && cycle < limit) cycles(64);
    ok = reissues_out == REISSUES && model.live_count() == 0;
    scenario("cancel_crowd", ok, $sformatf("%0d reissues out before the completions, %0d commands outstanding at cycle %0d",
                                           reissues_out, model.live_count(), cycle));
    log_on = 0;
    reg_write(ADDR_PATH_HEALTH, 32'hFF);
    drain("cancel crowd");
  endtask

  task automatic test_pressure();
    scenario_group_full();
    scenario_timer_crowd("timer_crowd_cancel", 0, 4000);
    scenario_timer_crowd("timer_crowd", 1, 1500);
    scenario_cancel_crowd();
  endtask

  // ---- rated intake with each tick's deletes on one macro -----------------
  // The timeouts of timer_crowd and a round trip of four ticks send most of
  // a tick's deletes to the macro that takes that tick's filings.
  // No path is dead, so nothing expires and xp_req stays quiet.
  task automatic scenario_rated_crowd(string name, bit every_cycle, int commands);
    longint limit;
    longint span;
    bit ok;
    string why;

    configure(16, 1, 8'hFF, 1);
    for (int p = 0; p < 6; p++) reg_write(ADDR_TIMEOUT + 4 * p, 900 + 4 * p);
    traffic_defaults();
    host_every_cycle = every_cycle;
    cpl_gap = every_cycle ? 1 : 2;
    cpl_strict_rate = 1;
    host_paths = 8'h3F;
    rt_min = 64;
    rt_max = 64;
    host_budget = commands;
    log_on = 1;
    clear_logs();

    // The rate buckets fill while the registers are written and would
    // start the intake with a burst of about 60 at one a cycle, so they
    // are emptied to hold it at one every two cycles from the start.
    host_tokens = 0;
    cpl_tokens = 0;
    host_on = 1;
    while (host_budget != 0) cycles(50);
    limit = cycle + 20000;
    while (model.live_count() != 0 && cycle < limit) cycles(16);

    ok = 1;
    why = "";
    if (cmd_log.size() != commands || ret_log.size() != commands) begin
      ok = 0;
      why = $sformatf("%0d commands taken and %0d retired, %0d sent", cmd_log.size(), ret_log.size(), commands);
    end else if (req_log.size() != 0) begin
      ok = 0;
      why = $sformatf("cid %04h requested on xp_req at cycle %0d with no path dead", req_log[0].data[15:0], req_log[0].cycle);
    end
    span = ok ? ret_log[ret_log.size() - 1].cycle - cmd_log[0].cycle : 0;
    scenario(name, ok, ok ? $sformatf("%0d commands in %0d cycles, all retired %0d cycles after the first intake, none expired",
                                      commands, cmd_log[commands - 1].cycle - cmd_log[0].cycle, span)
                          : why);
    log_on = 0;
    cpl_strict_rate = 0;
    drain(name);
  endtask

  task automatic test_ratedcrowd();
    scenario_rated_crowd("rated_crowd", 0, 4000);
    scenario_rated_crowd("rated_crowd_burst", 1, 300);
  endtask

  // ---- completions at one a cycle on one timer macro -------------------
  // Every path times out after 900 + 4p ticks, so the filings of one tick
  // go to one timer macro, and a round trip of four ticks sends their
  // deletes to that macro too. Consecutive indices give each bank at most
  // one command and one completion in 16 cycles, so no completion waits
  // for a bank or for its command's write, and the bench holds every
  // completion to the 8-edge bound. When xp_cpl_ready falls, the transport
  // holds its completion and the later ones queue behind it.
  localparam int CROWD_COMMANDS   = 1200;
  localparam int CROWD_ROUND_TRIP = 64;

  task automatic test_cplcrowd();
    longint limit;
    int first;
    int on_time;
    bit [2:0] path;
    bit ok;
    string why;

    for (int p = 0; p < 8; p++) reg_write(ADDR_TIMEOUT + 4 * p, 900 + 4 * p);
    traffic_defaults();
    host_every_cycle = 1;
    cpl_gap = 1;

    // The response is queued one cycle before its handshake edge.
    rt_min = CROWD_ROUND_TRIP - 1;
    rt_max = CROWD_ROUND_TRIP - 1;

    first = $urandom_range(4095, 0);
    for (int k = 0; k < CROWD_COMMANDS; k++) begin
      path = 3'($urandom_range(7, 0));
      directed_command((first + k) % 4096, 8'(1) << path, path);
    end
    log_on = 1;
    clear_logs();
    crowd_watch = 1;
    limit = cycle + 20000;
    while ((host_directed.size() > 0 || hq_cmd_valid || model.live_count() != 0) && cycle < limit) cycles(16);
    cycles(16);
    crowd_watch = 0;

    // round trips that met a ready xp_cpl
    on_time = 0;
    begin
      longint taken[int];
      foreach (cmd_log[i]) taken[int'(cmd_log[i].data[15:0])] = cmd_log[i].cycle;
      foreach (cpl_log[i])
        if (taken.exists(int'(cpl_log[i].data[111:96]))
            && cpl_log[i].cycle - taken[int'(cpl_log[i].data[111:96])] == CROWD_ROUND_TRIP) on_time++;
    end

    ok = 1;
    why = "";
    if (cmd_log.size() != CROWD_COMMANDS || cpl_log.size() != CROWD_COMMANDS || ret_log.size() != CROWD_COMMANDS) begin
      ok = 0;
      why = $sformatf("%0d commands, %0d completions and %0d retirements of %0d", cmd_log.size(), cpl_log.size(),
                      ret_log.size(), CROWD_COMMANDS);
    end else if (req_log.size() != 0) begin
      ok = 0;
      why = $sformatf("cid %04h requested on xp_req at cycle %0d", req_log[0].data[15:0], req_log[0].cycle);
    end else if (crowd_checked != CROWD_COMMANDS) begin
      ok = 0;
      why = $sformatf("%0d of %0d retirements measured", crowd_checked, CROWD_COMMANDS);
    end else if (crowd_over != 0) begin
      ok = 0;
      why = $sformatf("%0d completions retired more than %0d edges after their handshake, largest %0d",
                      crowd_over, RET_LATENCY_MAX, crowd_worst);
    end
    scenario("completion_crowd", ok,
             ok ? $sformatf("first index %0d, %0d commands in %0d cycles, %0d completions in %0d cycles (%0d after exactly %0d cycles), retired within %0d edges (6: %0d, 7: %0d, 8: %0d)",
                            first, CROWD_COMMANDS, cmd_log[CROWD_COMMANDS - 1].cycle - cmd_log[0].cycle + 1,
                            CROWD_COMMANDS, cpl_log[CROWD_COMMANDS - 1].cycle - cpl_log[0].cycle + 1, on_time,
                            CROWD_ROUND_TRIP, crowd_worst, crowd_count[6], crowd_count[7], crowd_count[8])
                : why);
    log_on = 0;
    drain("completion crowd");
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] data;
    bit [3:0]  strb;
    bit [11:0] addr;
    bit [31:0] rdata;
    bit [1:0]  bresp;
    bit [1:0]  rresp;
    bit        aborted;
    bit [11:0] rw_regs[$];
    bit [11:0] ro_regs[$];
    bit [11:0] unmapped_addrs[$];

    // defaults
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_TICK, 16, "TICK default");
    reg_expect(ADDR_ATTEMPT_LIMIT, 3, "ATTEMPT_LIMIT default");
    reg_expect(ADDR_PATH_ENABLE, 32'hFF, "PATH_ENABLE default");
    reg_expect(ADDR_PATH_HEALTH, 32'hFF, "PATH_HEALTH default");
    reg_expect(ADDR_REF_COUNT, 0, "REF_COUNT default");
    reg_read(ADDR_SCAN_LAG, value);
    if (value > 1) model.fail(cycle, $sformatf("SCAN_LAG %0d when idle", value));
    for (int p = 0; p < 8; p++) reg_expect(ADDR_TIMEOUT + 4 * p, 100, "TIMEOUT default");
    for (int p = 0; p < 8; p++) reg_expect(ADDR_TYPE3_COUNT + 4 * p, 0, "TYPE3_COUNT default");

    // clamping
    reg_write(ADDR_TICK, 5);
    reg_expect(ADDR_TICK, 16, "TICK below 16");
    reg_write(ADDR_TICK, 0);
    reg_expect(ADDR_TICK, 16, "TICK zero");
    reg_write(ADDR_TICK, 16'hFFFF);
    reg_expect(ADDR_TICK, 16'hFFFF, "TICK maximum");
    reg_write(ADDR_TICK, 17);
    reg_expect(ADDR_TICK, 17, "TICK 17");
    for (int p = 0; p < 8; p++) begin
      reg_write(ADDR_TIMEOUT + 4 * p, 0);
      reg_expect(ADDR_TIMEOUT + 4 * p, 1, "TIMEOUT zero");
      reg_write(ADDR_TIMEOUT + 4 * p, 1001 + p * 3);
      reg_expect(ADDR_TIMEOUT + 4 * p, 1000, "TIMEOUT above 1000");
      reg_write(ADDR_TIMEOUT + 4 * p, 1000);
      reg_expect(ADDR_TIMEOUT + 4 * p, 1000, "TIMEOUT 1000");
      reg_write(ADDR_TIMEOUT + 4 * p, 1);
      reg_expect(ADDR_TIMEOUT + 4 * p, 1, "TIMEOUT 1");
    end
    reg_write(ADDR_ATTEMPT_LIMIT, 32'hFFFF_FFF8);
    reg_expect(ADDR_ATTEMPT_LIMIT, 0, "ATTEMPT_LIMIT upper bits");

    // PATH_HEALTH is write-one-to-set
    reg_write(ADDR_PATH_HEALTH, 0);
    reg_expect(ADDR_PATH_HEALTH, 32'hFF, "PATH_HEALTH write of zeros");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after write");
    reg_write(ADDR_REF_COUNT, 32'h55);
    reg_expect(ADDR_REF_COUNT, 0, "REF_COUNT after write");
    reg_write(ADDR_TYPE3_COUNT + 8, 32'h55);
    reg_expect(ADDR_TYPE3_COUNT + 8, 0, "TYPE3_COUNT after write");

    // random writes with byte strobes, checked against the shadow
    rw_regs.push_back(ADDR_TICK);
    rw_regs.push_back(ADDR_ATTEMPT_LIMIT);
    rw_regs.push_back(ADDR_PATH_ENABLE);
    for (int p = 0; p < 8; p++) rw_regs.push_back(ADDR_TIMEOUT + 12'(4 * p));
    axi_ready_percent = 60;
    for (int n = 0; n < 160; n++) begin
      addr = rw_regs[$urandom_range(rw_regs.size() - 1, 0)];
      data = $urandom;
      if (addr == ADDR_TICK) data[31:16] = 0;
      if (addr >= ADDR_TIMEOUT) data[31:10] = 0;
      strb = 4'($urandom);
      if (n % 4 == 3) begin
        // write and read presented together: the write goes first
        axi_access(2, addr, data, strb, 0, rdata, bresp, rresp, aborted);
        if (bresp != 0 || rresp != 0) model.fail(cycle, $sformatf("write-and-read of %03h responses %0d %0d", addr, bresp, rresp));
        value = addr == ADDR_TICK ? shadow_tick : addr == ADDR_ATTEMPT_LIMIT ? shadow_limit
              : addr == ADDR_PATH_ENABLE ? shadow_enable : shadow_timeout[(addr - ADDR_TIMEOUT) / 4];
        if (rdata != value) model.fail(cycle, $sformatf("read beside a write of %03h returned %08h, expected %08h", addr, rdata, value));
      end else begin
        axi_access(0, addr, data, strb, n % 5 == 1 ? $urandom_range(3, 1) : 0, rdata, bresp, rresp, aborted);
        value = addr == ADDR_TICK ? shadow_tick : addr == ADDR_ATTEMPT_LIMIT ? shadow_limit
              : addr == ADDR_PATH_ENABLE ? shadow_enable : shadow_timeout[(addr - ADDR_TIMEOUT) / 4];
        reg_expect(addr, value, "read after write");
      end
    end
    axi_ready_percent = 100;

    // unmapped addresses
    unmapped_addrs.push_back(12'h024);
    unmapped_addrs.push_back(12'h028);
    unmapped_addrs.push_back(12'h030);
    unmapped_addrs.push_back(12'h03C);
    unmapped_addrs.push_back(12'h080);
    unmapped_addrs.push_back(12'h084);
    unmapped_addrs.push_back(12'h100);
    unmapped_addrs.push_back(12'h400);
    unmapped_addrs.push_back(12'h800);
    unmapped_addrs.push_back(12'hFFC);
    foreach (unmapped_addrs[i]) begin
      axi_access(1, unmapped_addrs[i], 0, 0, 0, rdata, bresp, rresp, aborted);
      if (rresp != 2'b10 || rdata != 0)
        model.fail(cycle, $sformatf("read of unmapped %03h: data %08h response %0d", unmapped_addrs[i], rdata, rresp));
      axi_access(0, unmapped_addrs[i], $urandom, 4'hF, 0, rdata, bresp, rresp, aborted);
      if (bresp != 2'b10) model.fail(cycle, $sformatf("write of unmapped %03h: response %0d", unmapped_addrs[i], bresp));
    end

    // NOW advances once a tick
    reg_write(ADDR_TICK, 16);
    reg_read(ADDR_NOW, value);
    cycles(1600);
    reg_read(ADDR_NOW, data);
    if (((data - value) & 32'h3FF) < 98 || ((data - value) & 32'h3FF) > 102 || data > 1023)
      model.fail(cycle, $sformatf("NOW moved from %0d to %0d in 1600 cycles at a 16-cycle tick", value, data));

    // TYPE3_COUNT and PATH_HEALTH under traffic
    configure(16, 3, 8'hFF, 20);
    traffic_defaults();
    type3_permille = 300;
    drop_permille = 50;
    model.exact = 0;
    host_on = 1;
    host_budget = 800;
    while (host_budget != 0) cycles(100);
    drain("registers under traffic");
    reg_read(ADDR_PATH_HEALTH, value);
    reg_write(ADDR_PATH_HEALTH, 32'h0000_0001, 4'h1);
    reg_read(ADDR_PATH_HEALTH, data);
    if (data != (value | 1)) model.fail(cycle, $sformatf("PATH_HEALTH %02h after setting bit 0 of %02h", data, value));
    reg_write(ADDR_PATH_HEALTH, 32'hFF, 4'h2);
    reg_expect(ADDR_PATH_HEALTH, data, "PATH_HEALTH write without its byte strobe");
  endtask

  // ---- resets ----------------------------------------------------------

  task automatic core_reset(int length);
    core_rst_n <= 1'b0;
    cycles(length);
    core_rst_n <= 1'b1;
  endtask

  task automatic ctrl_reset(int length);
    ctrl_edge_wait();
    ctrl_rst_n <= 1'b0;
    cycles(length - 1);
    ctrl_edge_wait();
    ctrl_rst_n <= 1'b1;
  endtask

  task automatic check_defaults(string where);
    reg_expect(ADDR_TICK, 16, where);
    reg_expect(ADDR_ATTEMPT_LIMIT, 3, where);
    reg_expect(ADDR_PATH_ENABLE, 32'hFF, where);
    reg_expect(ADDR_TIMEOUT + 12, 100, where);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] rdata;
    bit [1:0]  bresp;
    bit [1:0]  rresp;
    bit        aborted;
    bit [31:0] old_tick;

    // ctrl reset alone in mid-traffic under a non-default configuration
    configure(48, 2, 8'hFF, 50);
    reg_write(ADDR_TIMEOUT + 4, 45);
    traffic_defaults();
    drop_permille = 60;
    rt_min = 20;
    rt_max = 200;
    host_on = 1;
    for (int n = 0; n < 6; n++) begin
      cycles($urandom_range(900, 200));
      ctrl_reset(CTRL_RESET_MIN + (n % 2) * $urandom_range(20, 0));
      // first ctrl cycle after the reset
      reg_expect(ADDR_TICK, 48, "TICK after ctrl reset");
      reg_expect(ADDR_TIMEOUT + 4, 45, "TIMEOUT[1] after ctrl reset");
      reg_expect(ADDR_ATTEMPT_LIMIT, 2, "ATTEMPT_LIMIT after ctrl reset");
      reg_write(ADDR_PATH_HEALTH, 32'hFF);
    end
    drain("ctrl reset in traffic");

    // ctrl reset in every cycle of a write and of a read
    for (int offset = 0; offset < 24; offset++) begin
      int kind;
      kind = offset % 2;
      old_tick = shadow_tick;
      fork
        axi_access(kind, ADDR_TICK, 100 + offset, 4'hF, 0, rdata, bresp, rresp, aborted);
        begin
          cycles(offset / 2 + 1);
          ctrl_rst_n <= 1'b0;
          cycles(CTRL_RESET_MIN);
          ctrl_edge_wait();
          ctrl_rst_n <= 1'b1;
        end
      join
      cycles(1);
      reg_read(ADDR_TICK, value);
      if (kind == 0 && value != old_tick && value != 100 + offset)
        model.fail(cycle, $sformatf("TICK %0d after a write cut by ctrl reset (old %0d, new %0d)", value, old_tick, 100 + offset));
      if (kind == 1 && value != old_tick) model.fail(cycle, $sformatf("TICK %0d changed by a read cut by ctrl reset", value));
      shadow_tick = value;
      push_shadow();
    end

    // core reset alone at both phases and two lengths: ctrl_clk_phase keeps alternating
    for (int n = 0; n < 8; n++) begin
      ctrl_edge_wait();
      cycles(n % 2);
      reg_write(ADDR_TICK, 77);
      core_reset(CORE_RESET_MIN + (n / 2) % 2);
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after core reset");
      check_defaults("register defaults after core reset");
      wait_ready();
    end

    // core reset during an AXI transfer, at every offset
    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi_access(offset % 2, ADDR_TIMEOUT + 8, 300 + offset, 4'hF, 0, rdata, bresp, rresp, aborted);
        begin
          cycles(offset + 1);
          core_reset(CORE_RESET_MIN);
        end
      join
      reg_read(ADDR_TIMEOUT + 8, value);
      if (value != 100 && value != 300 + offset)
        model.fail(cycle, $sformatf("TIMEOUT[2] %0d after a transfer cut by core reset", value));
      wait_ready();
      shadow_defaults();
      shadow_timeout[2] = value;
      push_shadow();
    end

    // core reset in mid-traffic, from a random point, with garbage at the inputs
    for (int n = 0; n < 5; n++) begin
      configure(16, 3, 8'hFF, 25);
      traffic_defaults();
      drop_permille = 40;
      duplicate_permille = 300;
      ret_ready_percent = $urandom_range(100, 30);
      req_ready_percent = $urandom_range(100, 30);
      host_on = 1;
      cycles($urandom_range(1500, 300));
      if (n % 2 == 0) begin
        core_reset(CORE_RESET_MIN);
      end else begin
        core_rst_n <= 1'b0;
        cycles(SYNC_CYCLES + 1);
        garbage_inputs = 1;
        cycles(CORE_RESET_MIN + $urandom_range(6, 0));
        garbage_inputs = 0;
        cycles(2);
        core_rst_n <= 1'b1;
      end
      host_on = 0;
      reg_expect(ADDR_REF_COUNT, 0, "REF_COUNT after core reset");
      wait_ready();
      // stale responses reach the cleared map
      for (int i = 0; i < 8; i++) send_cpl(16'($urandom), 3'($urandom_range(7, 0)));
      configure(16, 3, 8'hFF, 25);
      host_on = 1;
      cycles(600);
      drain("after core reset");
    end

    // both resets together at the minimum length, in mid-traffic
    for (int n = 0; n < 3; n++) begin
      traffic_defaults();
      host_on = 1;
      cycles($urandom_range(800, 200));
      ctrl_edge_wait();
      core_rst_n <= 1'b0;
      ctrl_rst_n <= 1'b0;
      cycles(CTRL_RESET_MIN);
      ctrl_edge_wait();
      core_rst_n <= 1'b1;
      ctrl_rst_n <= 1'b1;
      host_on = 0;
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after both resets");
      check_defaults("register defaults after both resets");
      wait_ready();
      host_on = 1;
      cycles(400);
      drain("after both resets");
    end
  endtask

  // ---- joint reset in every cycle of a register access ------------------
  // Each access is cut at every core cycle from its valid until two cuts
  // fall after its response, so every state of the slave meets the reset.
  task automatic sweep_one(int kind, int offset, int master);
    longint limit;
    sweep_kind = kind;
    sweep_offset = offset;
    sweep_master = master;
    sweep_data = {24'b0, 8'($urandom_range(254, 0))};
    sweep_state = SWEEP_START;
    limit = cycle + 1000;
    while (sweep_state != SWEEP_DONE && cycle < limit) @(posedge core_clk);
    if (sweep_state != SWEEP_DONE) model.fail(cycle, $sformatf("joint reset sweep stuck at offset %0d", offset));
    sweep_state = SWEEP_IDLE;
    prev_bvalid = 0;
    prev_rvalid = 0;
  endtask

  task automatic test_jointreset();
    int idle_cuts;
    int cuts;
    int latest_ready;

    cuts = 0;
    latest_ready = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int master = SWEEP_MASTER_QUIET; master <= SWEEP_MASTER_HOLD; master++) begin
        idle_cuts = 0;
        for (int offset = 0; idle_cuts < 2 && offset < 40; offset++) begin
          if (kind == 1) reg_write(ADDR_TICK, 2000 + offset);
          sweep_one(kind, offset, master);
          cuts++;
          if (sweep_ready_edge > latest_ready) latest_ready = sweep_ready_edge;
          if (sweep_idle_at_fall) idle_cuts++;

          // a response taken before the reset is the normal one
          if (sweep_cut_answered && sweep_cut_resp != 2'b00)
            model.fail(cycle, $sformatf("response %0d to an access answered before a joint reset", sweep_cut_resp));
          if (sweep_cut_answered && kind == 1 && sweep_cut_rdata != 2000 + offset)
            model.fail(cycle, $sformatf("TICK read %0d before a joint reset, written %0d", sweep_cut_rdata, 2000 + offset));

          // First access: a read gives the default, a write is kept. STATUS is
          // read only where the read is surely formed inside the memory clear.
          if (kind == 0) begin
            if (sweep_resp != 2'b00) model.fail(cycle, $sformatf("write response %0d in the first cycle after a joint reset", sweep_resp));
            shadow_enable = sweep_data[7:0];
            push_shadow();
            if (cycle - sweep_release_cycle < CLEAR_CYCLES - 64) reg_expect(ADDR_STATUS, 0, "STATUS during the memory clear after a joint reset");
            reg_expect(ADDR_PATH_ENABLE, sweep_data, "PATH_ENABLE written in the first cycle after a joint reset");
            reg_expect(ADDR_TICK, 16, $sformatf("TICK after a write cut by a joint reset at offset %0d", offset));
          end else begin
            if (sweep_resp != 2'b00 || sweep_rdata != 16)
              model.fail(cycle, $sformatf("TICK read in the first cycle after a joint reset: %0d, response %0d (offset %0d)",
                                          sweep_rdata, sweep_resp, offset));
            if (cycle - sweep_release_cycle < CLEAR_CYCLES - 64) reg_expect(ADDR_STATUS, 0, "STATUS during the memory clear after a joint reset");
          end
        end
        if (idle_cuts < 2) model.fail(cycle, $sformatf("%s was never answered before the reset", kind == 0 ? "write" : "read"));
      end
    end
    $display("mpce_tb: %0d joint resets in register accesses, first access taken by ctrl edge %0d after the restart",
             cuts, latest_ready);

    // the engine runs normally afterwards
    wait_ready();
    reg_write(ADDR_PATH_ENABLE, 32'hFF);
    check_defaults("register defaults after the joint reset sweep");
    traffic_defaults();
    host_on = 1;
    cycles(600);
    drain("after the joint reset sweep");
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  initial begin
    model = new();
    cycle = 0;
    checking = 0;
    core_low = 0;
    core_high = 0;
    ctrl_low_edges = 0;
    both_low_recent = 8;
    both_low_count = 0;
    garbage_inputs = 0;
    prev_phase = 0;
    prev_ret_valid = 0;
    prev_ret_ready = 0;
    prev_ret_data = 0;
    prev_req_valid = 0;
    prev_req_ready = 0;
    prev_req_data = 0;
    req_ready_run = 0;
    ret_ready_run = 0;
    host_tokens = 0;
    cpl_tokens = 0;
    window_start = -1;
    window_end = -1;
    window_commands = 0;
    window_completions = 0;
    window_reissues = 0;
    window_fills = 0;
    fill_count = 0;
    timed_active = 0;
    timed_cid = -1;
    timed_due = -1;
    log_on = 0;
    total_commands = 0;
    total_completions = 0;
    cmd_stalls = 0;
    cpl_stalls = 0;
    last_cpl_cycle = -1000;
    last_cmd_cycle = -1000;
    latency_watch = 0;
    latency_exact = 0;
    latency_checked = 0;
    foreach (latency_count[i]) latency_count[i] = 0;
    crowd_watch = 0;
    crowd_checked = 0;
    crowd_over = 0;
    crowd_worst = 0;
    foreach (crowd_count[i]) crowd_count[i] = 0;
    sweep_state = SWEEP_IDLE;
    axi_busy = 0;
    axi_issued = 0;
    axi_finished = 0;
    axi_aborted = 0;
    prev_bvalid = 0;
    prev_bready = 0;
    prev_bresp = 0;
    prev_rvalid = 0;
    prev_rready = 0;
    prev_rdata = 0;
    prev_rresp = 0;
    foreach (generation[i]) generation[i] = 0;
    reserved_index = -1;
    shadow_defaults();
    push_shadow();
    traffic_defaults();
    reset_agents();

    scan_en = 0;
    scan_in = 8'hA5;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    hq_cmd_valid = 0;
    hq_cmd_data = 0;
    xp_cpl_valid = 0;
    xp_cpl_data = 0;
    hq_ret_ready = 0;
    xp_req_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%h", trace_cid)) trace_cid = -1;
    void'($urandom(seed));
    tag_next = 16'($urandom);
    watchdog_cycles = 400000;
    $display("mpce_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    power_up(CTRL_RESET_MIN);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after power-up");
    wait_ready();

    case (test_name)
      "workload":     test_workload();
      "races":        test_races();
      "failover":     test_failover();
      "onebank":      test_onebank();
      "wheel":        test_wheel();
      "backpressure": test_backpressure();
      "pressure":     test_pressure();
      "ratedcrowd":   test_ratedcrowd();
      "cplcrowd":     test_cplcrowd();
      "regs":         test_regs();
      "resets":       test_resets();
      "jointreset":   test_jointreset();
      default:        model.fail(cycle, $sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    $display("mpce_tb: latest expiry %0d cycles past its timeout (cid %04h), %0d for an intake filing",
             model.late_max, model.late_max_cid, model.late_exact_max);
    $display("mpce_tb: %0d cycles, %0d commands, %0d completions, %0d retired, %0d error retirements, %0d reissues, %0d cancels, %0d late responses, %0d expiry checks",
             cycle, model.n_intake, model.n_cpl, model.n_retire, model.n_error_retire, model.n_reissue,
             model.n_cancel, model.n_late, model.early_checks);
    $display("mpce_tb: %0d isolated completions retired within %0d edges of the handshake (under 6: %0d, 6: %0d, 7: %0d, 8: %0d)",
             latency_checked, RET_LATENCY_MAX, latency_count.sum() - latency_count[6] - latency_count[7] - latency_count[8],
             latency_count[6], latency_count[7], latency_count[8]);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed, first: %s", model.errors, model.first_error);
    $finish;
  endtask

  // ---- watchdog --------------------------------------------------------
  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    model.fail(cycle, "watchdog expired");
    finish_run();
  end

endmodule
