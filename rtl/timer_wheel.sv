// ----------------------------------------------------------------------
// timer_wheel.sv : timer slots, filing search, scanner and expiries
// ----------------------------------------------------------------------

module timer_wheel
  import mpce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        init_busy,
  input  logic [7:0]  init_word,
  input  logic [15:0] cfg_tick,

  input  logic [1:0]  intake_resv_valid,
  input  logic [19:0] intake_resv_deadline,
  output logic [1:0]  intake_resv_grant,
  output logic [9:0]  intake_resv_slot,
  output logic        intake_resv_lap,

  input  logic        intake_commit_valid,
  input  logic [9:0]  intake_commit_slot,
  input  logic        intake_commit_lap,
  input  logic [11:0] intake_commit_index,
  input  logic [1:0]  intake_commit_gen,

  input  logic        fo_resv_valid,
  input  logic [9:0]  fo_resv_timeout,
  output logic        fo_resv_grant,
  output logic [9:0]  fo_resv_slot,
  output logic        fo_resv_lap,

  input  logic        timer_op_valid,
  input  logic [1:0]  timer_op_kind,
  input  logic [9:0]  timer_op_slot,
  input  logic        timer_op_lap,
  input  logic [11:0] timer_op_index,
  input  logic [1:0]  timer_op_gen,
  output logic        timer_op_credit,

  output logic        exp_valid,
  output logic [11:0] exp_index,
  output logic [1:0]  exp_gen,
  output logic [9:0]  exp_slot,
  input  logic        exp_pop,

  output logic [12:0] stat_ref_count,
  output logic [4:0]  stat_scan_lag,
  output logic [9:0]  stat_now
);

  localparam int MACROS       = 4;
  localparam int LANES        = 4;
  localparam int GROUPS       = 16;
  localparam int GROUP_SLOTS  = 64;
  localparam int QUEUE_DEPTH  = 8;
  localparam int RESV_ENTRIES = 16;
  localparam int OP_DEPTH     = TIMER_OP_DEPTH;
  localparam int OP_PTR       = $clog2(OP_DEPTH);

  // macro operation kinds (insert shares the commit code)
  localparam logic [1:0] MOP_DELETE  = 2'd0;
  localparam logic [1:0] MOP_INSERT  = 2'd1;
  localparam logic [1:0] MOP_RELEASE = 2'd2;
  localparam logic [1:0] MOP_SCAN    = 2'd3;

  // ---------------------------------------------------------------------
  // Priority encoders
  // ---------------------------------------------------------------------

  // lowest set bit of 64 as {any, index}, built as a balanced tree
  function automatic logic [6:0] first_of_64(input logic [63:0] bits);
    logic [63:0] any_level;
    logic [5:0]  index_level [64];
    logic [63:0] any_next;
    logic [5:0]  index_next  [64];
    any_level = bits;
    for (int i = 0; i < 64; i++) begin
      index_level[i] = '0;
      index_next[i]  = '0;
    end
    any_next = '0;
    for (int level = 0; level < 6; level++) begin
      for (int k = 0; k < (32 >> level); k++) begin
        any_next[k] = any_level[2*k] | any_level[2*k+1];
        if (any_level[2*k]) begin
          index_next[k] = index_level[2*k];
        end else begin
          index_next[k] = index_level[2*k+1] | 6'(1 << level);
        end
      end
      for (int k = 0; k < (32 >> level); k++) begin
        any_level[k]   = any_next[k];
        index_level[k] = index_next[k];
      end
    end
    return {any_level[0], index_level[0]};
  endfunction

  // lowest set bit of 16 as {any, index}
  function automatic logic [4:0] first_of_16(input logic [15:0] bits);
    logic [15:0] any_level;
    logic [3:0]  index_level [16];
    logic [15:0] any_next;
    logic [3:0]  index_next  [16];
    any_level = bits;
    for (int i = 0; i < 16; i++) begin
      index_level[i] = '0;
      index_next[i]  = '0;
    end
    any_next = '0;
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < (8 >> level); k++) begin
        any_next[k] = any_level[2*k] | any_level[2*k+1];
        if (any_level[2*k]) begin
          index_next[k] = index_level[2*k];
        end else begin
          index_next[k] = index_level[2*k+1] | 4'(1 << level);
        end
      end
      for (int k = 0; k < (8 >> level); k++) begin
        any_level[k]   = any_next[k];
        index_level[k] = index_next[k];
      end
    end
    return {any_level[0], index_level[0]};
  endfunction

  // ---------------------------------------------------------------------
  // Tick counter and scan position
  // ---------------------------------------------------------------------

  logic [15:0] tick_limit;
  logic [15:0] tick_count;
  logic        tick_end;
  logic [9:0]  now;
  logic [9:0]  scan_slot;
  logic [9:0]  lag;
  logic        lag_full;
  logic        scan_go;

  assign tick_end   = tick_count >= tick_limit;
  assign lag        = now - scan_slot;
  assign lag_full   = lag[4];

  // last count of a tick, taken one cycle after a register write
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tick_limit <= 16'd15;
    end else begin
      tick_limit <= ((cfg_tick < 16'd16) ? 16'd16 : cfg_tick) - 16'd1;
    end
  end

  // the counter waits at its end value while the scanner lags 16 ticks
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tick_count <= '0;
      now        <= '0;
    end else if (!init_busy) begin
      if (!tick_end) begin
        tick_count <= tick_count + 16'd1;
      end else if (!lag_full) begin
        tick_count <= '0;
        now        <= now + 10'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scan_slot <= '0;
    end else if (scan_go) begin
      scan_slot <= scan_slot + 10'd1;
    end
  end

  assign stat_now      = now;
  assign stat_scan_lag = lag[4:0];

  // ---------------------------------------------------------------------
  // Slot occupancy counts
  // ---------------------------------------------------------------------

  // One vector of 1,024 four-bit counts, count s in bits 4s+3 to 4s, not
  // an array of words: every count is read and written at a constant
  // index, so no memory is meant, and a reader that infers one from an
  // unpacked array must expand 7,168 read ports. The bits are selected
  // one by one, since Icarus takes no loop index into a two-dimensional
  // packed array.
  logic [4*SLOTS-1:0] slot_level;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_top;
  logic [SLOTS-1:0] slot_bottom;

  logic        inc_valid;
  logic [9:0]  inc_slot;

  logic        dec_valid  [MACROS];
  logic [7:0]  dec_word   [MACROS];
  logic [7:0]  drain_word [MACROS];
  logic [2:0]  drain_left [MACROS];
  logic        drain_step [MACROS];

  // decoders split in two halves, one AND per slot and source
  logic [31:0] inc_high;
  logic [31:0] inc_low;
  logic [7:0]  down_word [MACROS];
  logic [15:0] down_high [MACROS];
  logic [15:0] down_low  [MACROS];
  logic [SLOTS-1:0] inc_hit;
  logic [SLOTS-1:0] dec_hit;
  logic [SLOTS-1:0] slot_fill;
  logic        pending_full;

  // The increment's two halves are decoded at the grant into flops, the
  // upper half gated by the grant there, so the search and the counts see
  // it one gate after a flop.
  logic [31:0] inc_high_q;
  logic [31:0] inc_low_q;

  assign inc_high = inc_high_q;
  assign inc_low  = inc_low_q;

  // The memory clear steps every count down, so four cycles of it empty
  // the wheel without a reset term in each slot.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      down_word[m] = dec_valid[m] ? dec_word[m] : drain_word[m];
      if (init_busy) begin
        down_high[m] = '1;
        down_low[m]  = '1;
      end else begin
        down_high[m] = (dec_valid[m] || drain_step[m]) ? (16'd1 << down_word[m][7:4]) : 16'd0;
        down_low[m]  = 16'd1 << down_word[m][3:0];
      end
    end
  end

  // a slot that the pending increment fills is already taken as full
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      inc_hit[s]     = inc_high[s / 32] && inc_low[s % 32];
      dec_hit[s]     = down_high[s % MACROS][s / (MACROS * 16)] && down_low[s % MACROS][(s / MACROS) % 16];
      slot_top[s]    = slot_level[4*s+3];
      slot_bottom[s] = slot_level[4*s];
      slot_fill[s]   = inc_hit[s] && slot_level[4*s+2];
      slot_free[s]   = !slot_top[s] && !slot_fill[s];
    end
  end

  assign pending_full = |slot_fill;

  // Each count is a thermometer code of four enabled flops, so the flow
  // gates its clock and the top bit alone tells a full slot. An increment
  // and a decrement of one slot in one cycle leave it unchanged, so the
  // shifted value needs no select beyond the two hits.
  logic [3:0] level_next [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      level_next[s][0] = inc_hit[s] || slot_level[4*s+1];
      level_next[s][1] = (inc_hit[s] && slot_level[4*s]) || (dec_hit[s] && slot_level[4*s+2]);
      level_next[s][2] = (inc_hit[s] && slot_level[4*s+1]) || (dec_hit[s] && slot_level[4*s+3]);
      level_next[s][3] = slot_fill[s];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (inc_hit[s] != dec_hit[s]) begin
        slot_level[4*s +: 4] <= level_next[s];
      end
    end
  end

  logic [12:0] ref_total;
  logic [4:0]  dec_total;

  always_comb begin
    dec_total = '0;
    for (int m = 0; m < MACROS; m++) begin
      dec_total = dec_total + 5'(dec_valid[m]) + 5'(drain_step[m]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ref_total <= '0;
    end else begin
      ref_total <= ref_total + {12'd0, inc_valid} - {8'd0, dec_total};
    end
  end

  assign stat_ref_count = ref_total;

  // ---------------------------------------------------------------------
  // Filing search, stage 1
  // ---------------------------------------------------------------------

  logic        search_valid;
  logic        search_fo;
  logic [1:0]  search_intake;
  logic        search_second;
  logic        grant_ok;
  logic [1:0]  launch_intake;
  logic        launch_fo;
  logic [2:0]  launched;
  logic        prefer_b;
  logic        fo_ready;
  logic        fo_second;
  logic [2:0]  fo_wait;
  logic        fo_starved;
  logic [1:0]  intake_eligible;
  logic        fo_eligible;

  // Two searches run in every cycle, one for intake port A and one for
  // port B or the failover requester, chosen by a registered bit. The
  // launch only picks which result stage 2 uses, so the request inputs
  // steer a few flops and no search.
  //
  // A port launched in the last cycle learns its result now, so it waits
  // one cycle and the two intake ports alternate. Intake goes first, and
  // the failover requester takes the next turn after waiting eight cycles.
  assign intake_eligible  = init_busy ? 2'b00 : intake_resv_valid & ~launched[1:0] & {!fo_second, 1'b1};
  assign fo_eligible      = fo_second && fo_ready && !launched[2] && !init_busy;
  assign fo_starved       = fo_wait == 3'd7;
  assign launch_fo        = fo_eligible && (fo_starved || intake_eligible == 2'b00);
  assign launch_intake[0] = !(fo_eligible && fo_starved) && intake_eligible[0]
                         && !(intake_eligible[1] && prefer_b);
  assign launch_intake[1] = intake_eligible[1] && !launch_intake[0];

  // The second search serves failover in the next cycle when its request
  // will be ready and port B is not due: B was launched now, has no
  // request, or failover has waited too long.
  logic fo_ready_next;

  assign fo_ready_next = fo_resv_valid && !fo_resv_grant;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      launched  <= '0;
      prefer_b  <= 1'b0;
      fo_ready  <= 1'b0;
      fo_second <= 1'b0;
      fo_wait   <= '0;
    end else begin
      launched <= {launch_fo, launch_intake};
      if (launch_intake[0]) begin
        prefer_b <= 1'b1;
      end else if (launch_intake[1]) begin
        prefer_b <= 1'b0;
      end
      fo_ready  <= fo_ready_next;
      fo_second <= fo_ready_next && !launch_fo
                && (launch_intake[1] || !intake_resv_valid[1] || fo_wait >= 3'd6);
      if (launch_fo || !fo_ready) begin
        fo_wait <= '0;
      end else if (!fo_starved) begin
        fo_wait <= fo_wait + 3'd1;
      end
    end
  end

  // The failover deadline is registered, one cycle of latency that this
  // requester can afford. It is taken from a cycle in which the request
  // was already valid, so the deadline is never earlier than filing allows.
  logic [9:0]  fo_deadline;

  always_ff @(posedge core_clk) begin
    fo_deadline <= now + fo_resv_timeout;
  end

  function automatic logic [63:0] group_bits_of(input logic [SLOTS-1:0] free,
                                                input logic [3:0] group);
    logic [63:0] level_one   [8];
    logic [63:0] level_two   [4];
    logic [63:0] level_three [2];
    for (int k = 0; k < 8; k++) begin
      level_one[k] = group[0] ? free[(2*k+1)*GROUP_SLOTS +: GROUP_SLOTS]
                              : free[(2*k)*GROUP_SLOTS +: GROUP_SLOTS];
    end
    for (int k = 0; k < 4; k++) begin
      level_two[k] = group[1] ? level_one[2*k+1] : level_one[2*k];
    end
    for (int k = 0; k < 2; k++) begin
      level_three[k] = group[2] ? level_two[2*k+1] : level_two[2*k];
    end
    return group[3] ? level_three[1] : level_three[0];
  endfunction

  function automatic logic [6:0] first_at_or_after(input logic [63:0] group_bits,
                                                   input logic [5:0] position);
    logic [63:0] mask;
    for (int i = 0; i < GROUP_SLOTS; i++) begin
      mask[i] = 6'(i) >= position;
    end
    return first_of_64(group_bits & mask);
  endfunction

  // Intake deadlines arrive summed from flops, the failover deadline
  // takes the place of port B when the second search serves it.
  logic [9:0]  part_deadline [2];
  logic [63:0] part_group    [2];
  logic [6:0]  part_first    [2];
  logic [6:0]  group_first   [GROUPS];

  assign part_deadline[0] = intake_resv_deadline[9:0];
  assign part_deadline[1] = fo_second ? fo_deadline : intake_resv_deadline[19:10];

  // Keep these searches as continuous assignments. Icarus makes an
  // always_comb block sensitive to the locals of every function it calls,
  // so two such blocks calling first_of_64 wake each other without end.
  for (genvar p = 0; p < 2; p++) begin : gen_part
    assign part_group[p] = group_bits_of(slot_free, part_deadline[p][9:6]);
    assign part_first[p] = first_at_or_after(part_group[p], part_deadline[p][5:0]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    assign group_first[g] = first_of_64(slot_free[g*GROUP_SLOTS +: GROUP_SLOTS]);
  end

  logic [9:0]        held_deadline     [2];
  logic              held_masked_any   [2];
  logic [5:0]        held_masked_index [2];
  logic [GROUPS-1:0] held_above        [2];
  logic [9:0]        search_deadline;
  logic              search_masked_any;
  logic [5:0]        search_masked_index;
  logic [GROUPS-1:0] search_group_any;
  logic [GROUPS-1:0] search_above;
  logic [5:0]        search_group_index [GROUPS];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= launch_fo || launch_intake != 2'b00;
    end
  end

  // Both results are held in every cycle and the registered requester
  // selects one, so the launch does not steer these flops.
  always_ff @(posedge core_clk) begin
    search_fo     <= launch_fo;
    search_intake <= launch_intake;
    search_second <= !launch_intake[0];
    for (int p = 0; p < 2; p++) begin
      held_deadline[p]     <= part_deadline[p];
      held_masked_any[p]   <= part_first[p][6];
      held_masked_index[p] <= part_first[p][5:0];
      for (int g = 0; g < GROUPS; g++) begin
        held_above[p][g] <= 4'(g) > part_deadline[p][9:6];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      search_group_any[g]   <= group_first[g][6];
      search_group_index[g] <= group_first[g][5:0];
    end
  end

  assign search_deadline     = held_deadline[search_second];
  assign search_masked_any   = held_masked_any[search_second];
  assign search_masked_index = held_masked_index[search_second];
  assign search_above        = held_above[search_second];

  // ---------------------------------------------------------------------
  // Filing search, stage 2 and grant
  // ---------------------------------------------------------------------

  logic [3:0]        deadline_group_index;
  logic [4:0]        above_first;
  logic [4:0]        any_first;
  logic              found;
  logic              wrapped;
  logic [9:0]        chosen;
  logic              scan_not_after_deadline;
  logic              chosen_at_scan;
  logic              chosen_lap;
  logic              collide;
  logic              table_full;
  logic [MACROS-1:0] room_one;
  logic [MACROS-1:0] room_two;

  assign deadline_group_index = search_deadline[9:6];

  assign above_first = first_of_16(search_group_any & search_above);
  assign any_first   = first_of_16(search_group_any);

  // Each candidate is compared with the scan position and the pending
  // grant before the choice, to keep the compares off the grant path.
  logic [9:0]        candidate_slot [GROUPS+1];
  logic [GROUPS:0]   candidate_pending;
  logic [GROUPS:0]   candidate_after_scan;
  logic [GROUPS:0]   candidate_at_scan;
  logic [GROUPS:0]   candidate_room;
  logic [4:0]        pick;
  logic              chosen_after_scan;
  logic              chosen_pending;
  logic              chosen_room;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate_slot[g] = {4'(g), search_group_index[g]};
    end
    candidate_slot[GROUPS] = {deadline_group_index, search_masked_index};
    for (int c = 0; c <= GROUPS; c++) begin
      candidate_pending[c]    = inc_valid && candidate_slot[c] == inc_slot;
      candidate_after_scan[c] = candidate_slot[c] >= scan_slot;
      candidate_at_scan[c]    = candidate_slot[c] == scan_slot;
      candidate_room[c]       = room_one[candidate_slot[c][1:0]];
    end
  end

  always_comb begin
    wrapped = 1'b0;
    if (search_masked_any) begin
      pick = 5'(GROUPS);
    end else if (above_first[4]) begin
      pick = {1'b0, above_first[3:0]};
    end else begin
      pick    = {1'b0, any_first[3:0]};
      wrapped = 1'b1;
    end
  end

  assign chosen            = candidate_slot[pick];
  assign chosen_after_scan = candidate_after_scan[pick];
  assign chosen_at_scan    = candidate_at_scan[pick];
  assign chosen_pending    = candidate_pending[pick];
  assign chosen_room       = candidate_room[pick];
  assign found             = search_masked_any || any_first[4];

  // lap when the chosen slot lies in [scan, deadline) going forward
  assign scan_not_after_deadline = scan_slot <= search_deadline;

  always_comb begin
    if (wrapped) begin
      chosen_lap = !scan_not_after_deadline || chosen_after_scan;
    end else begin
      chosen_lap = !scan_not_after_deadline && chosen_after_scan;
    end
    if (chosen_at_scan && scan_go) begin
      chosen_lap = 1'b0;
    end
  end

  // The snapshot misses only the grant made while it was taken. That
  // grant is pending now, and pending_full tells whether it fills its slot.
  assign collide = chosen_pending && pending_full;

  assign grant_ok = search_valid && found && !collide && !table_full
                 && (search_fo || chosen_room);

  // Intake learns the slot and lap bit from flops in the next cycle, to
  // keep the search off the wires to the east edge.
  logic inc_lap;

  assign intake_resv_grant = grant_ok ? search_intake : 2'b00;
  assign intake_resv_slot  = inc_slot;
  assign intake_resv_lap   = inc_lap;
  assign fo_resv_grant     = grant_ok && search_fo;
  assign fo_resv_slot      = chosen;
  assign fo_resv_lap       = chosen_lap;

  logic [MACROS-1:0] intake_pending_here;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inc_valid           <= 1'b0;
      inc_high_q          <= '0;
      intake_pending_here <= '0;
    end else begin
      inc_valid <= grant_ok;
      inc_high_q <= grant_ok ? 32'd1 << chosen[9:5] : 32'd0;
      for (int m = 0; m < MACROS; m++) begin
        intake_pending_here[m] <= grant_ok && !search_fo && chosen[1:0] == 2'(m);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    inc_slot   <= chosen;
    inc_lap    <= chosen_lap;
    inc_low_q  <= 32'd1 << chosen[4:0];
  end

  // ---------------------------------------------------------------------
  // Intake commit register
  // ---------------------------------------------------------------------

  // The commit crosses from the east edge and is taken one cycle late. A
  // delete of the same reference needs a completion decision first, which
  // comes several cycles after the entry write.
  logic        commit_valid;
  logic [9:0]  commit_slot;
  logic        commit_lap;
  logic [11:0] commit_index;
  logic [1:0]  commit_gen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= intake_commit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (intake_commit_valid) begin
      commit_slot  <= intake_commit_slot;
      commit_lap   <= intake_commit_lap;
      commit_index <= intake_commit_index;
      commit_gen   <= intake_commit_gen;
    end
  end

  // ---------------------------------------------------------------------
  // Outstanding reservations
  // ---------------------------------------------------------------------

  logic [RESV_ENTRIES-1:0] resv_valid;
  logic [9:0]              resv_slot [RESV_ENTRIES];
  logic [RESV_ENTRIES-1:0] resv_alloc;
  logic [RESV_ENTRIES-1:0] resv_free_intake;
  logic [RESV_ENTRIES-1:0] resv_free_op;
  logic                    scan_held;
  logic                    op_go;
  logic                    op_frees;
  logic [9:0]              op_head_slot;

  assign table_full = &resv_valid;

  // Allocate from the bottom, intake frees from the bottom, ops from the
  // top. The valid bit is set at the grant and the slot is written one
  // cycle later from inc_slot, to take the table's loads off the search.
  // In that cycle the new entry is left out of the frees, which cannot
  // concern it yet, and the scanner compares with inc_slot instead.
  logic [RESV_ENTRIES-1:0] resv_new;

  always_comb begin
    resv_alloc       = '0;
    resv_free_intake = '0;
    resv_free_op     = '0;
    for (int e = RESV_ENTRIES - 1; e >= 0; e--) begin
      if (!resv_valid[e]) begin
        resv_alloc = RESV_ENTRIES'(1) << e;
      end
    end
    for (int e = RESV_ENTRIES - 1; e >= 0; e--) begin
      if (commit_valid && resv_valid[e] && !resv_new[e] && resv_slot[e] == commit_slot) begin
        resv_free_intake = RESV_ENTRIES'(1) << e;
      end
    end
    for (int e = 0; e < RESV_ENTRIES; e++) begin
      if (resv_valid[e] && !resv_new[e] && resv_slot[e] == op_head_slot && !resv_free_intake[e]) begin
        resv_free_op = RESV_ENTRIES'(1) << e;
      end
    end
    if (!(op_go && op_frees)) begin
      resv_free_op = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      resv_valid <= '0;
      resv_new   <= '0;
    end else begin
      resv_valid <= (resv_valid | (grant_ok ? resv_alloc : '0)) & ~resv_free_intake & ~resv_free_op;
      resv_new   <= grant_ok ? resv_alloc : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < RESV_ENTRIES; e++) begin
      if (resv_new[e]) begin
        resv_slot[e] <= inc_slot;
      end
    end
  end

  always_comb begin
    scan_held = inc_valid && inc_slot == scan_slot;
    for (int e = 0; e < RESV_ENTRIES; e++) begin
      if (resv_valid[e] && !resv_new[e] && resv_slot[e] == scan_slot) begin
        scan_held = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Timer operation queue
  // ---------------------------------------------------------------------

  logic [1:0]      op_kind  [OP_DEPTH];
  logic [9:0]      op_slot  [OP_DEPTH];
  logic            op_lap   [OP_DEPTH];
  logic [11:0]     op_index [OP_DEPTH];
  logic [1:0]      op_gen   [OP_DEPTH];
  logic [OP_PTR-1:0] op_head;
  logic [OP_PTR-1:0] op_tail;
  logic [OP_PTR:0]   op_count;
  logic [1:0]      op_head_kind;
  logic [1:0]      op_head_macro;
  logic [11:0]     op_head_index;

  assign op_head_kind  = op_kind[op_head];
  assign op_head_slot  = op_slot[op_head];
  assign op_head_macro = op_head_slot[1:0];
  assign op_head_index = op_index[op_head];
  assign op_frees      = op_head_kind != TIMER_DELETE;
  assign op_go         = (op_count != '0) && !init_busy && room_two[op_head_macro];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      op_head  <= '0;
      op_tail  <= '0;
      op_count <= '0;
    end else begin
      if (timer_op_valid) begin
        op_tail <= (op_tail == OP_PTR'(OP_DEPTH - 1)) ? '0 : op_tail + 1'b1;
      end
      if (op_go) begin
        op_head <= (op_head == OP_PTR'(OP_DEPTH - 1)) ? '0 : op_head + 1'b1;
      end
      op_count <= op_count + (OP_PTR+1)'(timer_op_valid) - (OP_PTR+1)'(op_go);
    end
  end

  always_ff @(posedge core_clk) begin
    if (timer_op_valid) begin
      op_kind[op_tail]  <= timer_op_kind;
      op_slot[op_tail]  <= timer_op_slot;
      op_lap[op_tail]   <= timer_op_lap;
      op_index[op_tail] <= timer_op_index;
      op_gen[op_tail]   <= timer_op_gen;
    end
  end

  assign timer_op_credit = op_go;

  // ---------------------------------------------------------------------
  // Scanner issue
  // ---------------------------------------------------------------------

  logic        scan_in_flight;
  logic        draining;
  logic [LANES-1:0] result_valid;
  logic        scan_wants;

  assign scan_wants = !init_busy && (lag != 10'd0) && !scan_in_flight
                   && (result_valid == '0) && !scan_held && !draining;
  assign scan_go    = scan_wants && room_two[scan_slot[1:0]]
                   && !(op_go && op_head_macro == scan_slot[1:0]);

  // ---------------------------------------------------------------------
  // Macro queues and read-modify-write pipelines
  // ---------------------------------------------------------------------

  logic [1:0]  queue_kind [MACROS][QUEUE_DEPTH];
  logic [7:0]  queue_word [MACROS][QUEUE_DEPTH];
  logic [15:0] queue_ref  [MACROS][QUEUE_DEPTH];
  logic [2:0]  queue_head  [MACROS];
  logic [2:0]  queue_tail  [MACROS];
  logic [3:0]  queue_count [MACROS];
  logic [4:0]  queue_used  [MACROS];
  logic [4:0]  used_next   [MACROS];
  logic        used_le5    [MACROS];
  logic        used_le6    [MACROS];
  logic        used_le7    [MACROS];
  logic [8:0]  used_le_early [MACROS];
  logic        used_step   [MACROS];
  logic        used_back   [MACROS];

  logic        push_a      [MACROS];
  logic        push_b      [MACROS];
  logic [1:0]  push_b_kind [MACROS];
  logic [7:0]  push_b_word [MACROS];
  logic [15:0] push_b_ref  [MACROS];
  logic        pop         [MACROS];
  logic        intake_commit_here [MACROS];

  logic        stage_valid [MACROS];
  logic [1:0]  stage_kind  [MACROS];
  logic [7:0]  stage_word  [MACROS];
  logic [15:0] stage_ref   [MACROS];
  logic        stage_hit   [MACROS];

  logic        buffer_valid [MACROS][2];
  logic [7:0]  buffer_word  [MACROS][2];
  logic [63:0] buffer_data  [MACROS][2];

  logic        sram_ce    [MACROS];
  logic        sram_we    [MACROS];
  logic [7:0]  sram_addr  [MACROS];
  logic [63:0] sram_wdata [MACROS];
  logic [63:0] sram_rdata [MACROS];

  logic [63:0] old_word  [MACROS];
  logic [63:0] new_word  [MACROS];
  logic [LANES-1:0] expired [MACROS];
  logic [2:0]  stage_dec [MACROS];

  // Room counts queued entries and entries promised to intake grants,
  // the grant of the last cycle included. The used count is compared
  // before the edge, so room is one select after the flops.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      intake_commit_here[m] = commit_valid && commit_slot[1:0] == 2'(m);
      room_one[m] = intake_pending_here[m] ? used_le6[m] : used_le7[m];
      room_two[m] = intake_pending_here[m] ? used_le5[m] : used_le6[m];
    end
  end

  // port B takes a timer operation, else the scanner
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      push_a[m]      = intake_commit_here[m];
      push_b[m]      = 1'b0;
      push_b_kind[m] = MOP_SCAN;
      push_b_word[m] = scan_slot[9:2];
      push_b_ref[m]  = '0;
      if (op_go && op_head_macro == 2'(m)) begin
        push_b[m]      = 1'b1;
        push_b_kind[m] = op_head_kind;
        push_b_word[m] = op_head_slot[9:2];
        push_b_ref[m]  = {op_head_kind == TIMER_COMMIT, op_lap[op_head], op_head_index, op_gen[op_head]};
      end else if (scan_go && scan_slot[1:0] == 2'(m)) begin
        push_b[m] = 1'b1;
      end
    end
  end

  // timer macros, slot s in word s[9:2] of macro s[1:0]
  sram_256x64 u_sram_0 (
    .clk   (core_clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_256x64 u_sram_1 (
    .clk   (core_clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  sram_256x64 u_sram_2 (
    .clk   (core_clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  sram_256x64 u_sram_3 (
    .clk   (core_clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  generate
    for (genvar m = 0; m < MACROS; m++) begin : gen_macro

      // queue
      logic [2:0] tail_b;
      logic       head_needs_port;
      logic       head_hit;
      logic       stage_writes;
      logic       read_issue;
      logic [1:0] head_kind;
      logic [7:0] head_word;

      assign tail_b    = queue_tail[m] + 3'(push_a[m]);

      // Port B's entry is written whenever it is free and counted only on
      // a push, so the late scan and operation choice steer no enable.
      logic tail_b_free;

      assign tail_b_free = queue_count[m] + 4'(push_a[m]) < 4'(QUEUE_DEPTH);

      // An insert moves from the promised to the queued count. The limits
      // are compared before the late push and pop select among them.
      logic [4:0] used_early;

      assign used_early   = queue_used[m] + 5'(intake_pending_here[m]);
      assign used_next[m] = used_early + 5'(push_b[m]) - 5'(pop[m]);
      assign used_step[m] = push_b[m] && !pop[m];
      assign used_back[m] = pop[m] && !push_b[m];

      always_comb begin
        for (int k = 0; k < 9; k++) begin
          used_le_early[m][k] = used_early <= 5'(k);
        end
      end
      // The head's kind and word are also held in flops of their own, so
      // the buffer match, the macro address and its enable start from
      // flops rather than from the queue's read multiplexer. The next
      // head is the entry after a popped one, or the first push into a
      // queue that empties.
      logic [2:0] head_after;
      logic       head_stays;

      assign head_after = queue_head[m] + 3'd1;
      assign head_stays = queue_count[m] > 4'(pop[m]);

      always_ff @(posedge core_clk) begin
        if (head_stays) begin
          head_kind <= pop[m] ? queue_kind[m][head_after] : queue_kind[m][queue_head[m]];
          head_word <= pop[m] ? queue_word[m][head_after] : queue_word[m][queue_head[m]];
        end else if (push_a[m]) begin
          head_kind <= MOP_INSERT;
          head_word <= commit_slot[9:2];
        end else begin
          head_kind <= push_b_kind[m];
          head_word <= push_b_word[m];
        end
      end

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          queue_head[m]  <= '0;
          queue_tail[m]  <= '0;
          queue_count[m] <= '0;
          queue_used[m]  <= '0;
          used_le5[m]    <= 1'b1;
          used_le6[m]    <= 1'b1;
          used_le7[m]    <= 1'b1;
        end else begin
          queue_tail[m]  <= queue_tail[m] + 3'(push_a[m]) + 3'(push_b[m]);
          queue_head[m]  <= queue_head[m] + 3'(pop[m]);
          queue_count[m] <= queue_count[m] + 4'(push_a[m]) + 4'(push_b[m]) - 4'(pop[m]);
          queue_used[m]  <= used_next[m];
          used_le5[m]    <= used_step[m] ? used_le_early[m][4] : (used_back[m] ? used_le_early[m][6] : used_le_early[m][5]);
          used_le6[m]    <= used_step[m] ? used_le_early[m][5] : (used_back[m] ? used_le_early[m][7] : used_le_early[m][6]);
          used_le7[m]    <= used_step[m] ? used_le_early[m][6] : (used_back[m] ? used_le_early[m][8] : used_le_early[m][7]);
        end
      end

      always_ff @(posedge core_clk) begin
        if (push_a[m]) begin
          queue_kind[m][queue_tail[m]] <= MOP_INSERT;
          queue_word[m][queue_tail[m]] <= commit_slot[9:2];
          queue_ref[m][queue_tail[m]]  <= {1'b1, commit_lap, commit_index, commit_gen};
        end
        if (tail_b_free) begin
          queue_kind[m][tail_b] <= push_b_kind[m];
          queue_word[m][tail_b] <= push_b_word[m];
          queue_ref[m][tail_b]  <= push_b_ref[m];
        end
      end

      // The stage's new word enters buffer entry 0 and is written from
      // there in the next cycle, so the macro's write data and enable come
      // from flops. That write and the head's read share the one port, so
      // a head that misses the word buffer waits for a cycle without a
      // write. The hit rule is unchanged, because the buffer still holds
      // every word that the macro does not yet hold.
      logic write_pending;

      assign stage_writes    = stage_valid[m] && stage_kind[m] != MOP_RELEASE;
      assign head_needs_port = head_kind != MOP_RELEASE;

      always_comb begin
        if (stage_writes) begin
          head_hit = (head_word == stage_word[m])
                  || (buffer_valid[m][0] && head_word == buffer_word[m][0]);
        end else begin
          head_hit = (buffer_valid[m][0] && head_word == buffer_word[m][0])
                  || (buffer_valid[m][1] && head_word == buffer_word[m][1]);
        end
      end

      assign pop[m]     = (queue_count[m] != '0) && !init_busy
                       && (!head_needs_port || head_hit || !write_pending);
      assign read_issue = pop[m] && head_needs_port && !head_hit;

      always_ff @(posedge core_clk) begin
        if (core_rst || init_busy) begin
          write_pending <= 1'b0;
        end else begin
          write_pending <= stage_writes;
        end
      end

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          stage_valid[m] <= 1'b0;
        end else begin
          stage_valid[m] <= pop[m];
        end
      end

      always_ff @(posedge core_clk) begin
        if (pop[m]) begin
          stage_kind[m] <= head_kind;
          stage_word[m] <= head_word;
          stage_ref[m]  <= queue_ref[m][queue_head[m]];
          stage_hit[m]  <= head_hit;
        end
      end

      // macro port
      always_comb begin
        sram_ce[m]    = init_busy || read_issue || write_pending;
        sram_we[m]    = init_busy || write_pending;
        sram_wdata[m] = init_busy ? 64'd0 : buffer_data[m][0];
        if (init_busy) begin
          sram_addr[m] = init_word;
        end else if (write_pending) begin
          sram_addr[m] = buffer_word[m][0];
        end else begin
          sram_addr[m] = head_word;
        end
      end

      // modify
      always_comb begin
        logic placed;
        logic removed;
        if (!stage_hit[m]) begin
          old_word[m] = sram_rdata[m];
        end else if (buffer_valid[m][0] && buffer_word[m][0] == stage_word[m]) begin
          old_word[m] = buffer_data[m][0];
        end else begin
          old_word[m] = buffer_data[m][1];
        end

        new_word[m]  = old_word[m];
        expired[m]   = '0;
        stage_dec[m] = '0;
        placed       = 1'b0;
        removed      = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          case (stage_kind[m])
            MOP_INSERT: begin
              if (!placed && !old_word[m][16*k+15]) begin
                new_word[m][16*k +: 16] = stage_ref[m];
                placed = 1'b1;
              end
            end
            MOP_DELETE: begin
              if (!removed && old_word[m][16*k+15]
                  && old_word[m][16*k +: 14] == stage_ref[m][13:0]) begin
                new_word[m][16*k +: 16] = '0;
                removed = 1'b1;
              end
            end
            MOP_SCAN: begin
              if (old_word[m][16*k+15] && old_word[m][16*k+14]) begin
                new_word[m][16*k+14] = 1'b0;
              end else if (old_word[m][16*k+15]) begin
                new_word[m][16*k +: 16] = '0;
                expired[m][k] = 1'b1;
              end
            end
            default: begin
            end
          endcase
        end
        case (stage_kind[m])
          MOP_DELETE:  stage_dec[m] = {2'b00, removed};
          MOP_RELEASE: stage_dec[m] = 3'd1;
          MOP_SCAN:    stage_dec[m] = 3'(expired[m][0]) + 3'(expired[m][1])
                                    + 3'(expired[m][2]) + 3'(expired[m][3]);
          default:     stage_dec[m] = 3'd0;
        endcase
      end

      // recent words, newest in entry 0
      always_ff @(posedge core_clk) begin
        if (core_rst || init_busy) begin
          buffer_valid[m][0] <= 1'b0;
          buffer_valid[m][1] <= 1'b0;
        end else if (stage_writes) begin
          buffer_valid[m][0] <= 1'b1;
          buffer_valid[m][1] <= buffer_valid[m][0];
        end
      end

      always_ff @(posedge core_clk) begin
        if (stage_writes) begin
          buffer_word[m][0] <= stage_word[m];
          buffer_data[m][0] <= new_word[m];
          buffer_word[m][1] <= buffer_word[m][0];
          buffer_data[m][1] <= buffer_data[m][0];
        end
      end

      // Expiries of a scan leave the count one a cycle, in cycles without
      // a delete or release on the same macro, so a slot never drops by two.
      assign drain_step[m] = (drain_left[m] != 3'd0) && !dec_valid[m];

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          dec_valid[m]  <= 1'b0;
          drain_left[m] <= '0;
        end else begin
          dec_valid[m] <= stage_valid[m] && stage_kind[m] != MOP_SCAN && stage_dec[m] != 3'd0;
          if (stage_valid[m] && stage_kind[m] == MOP_SCAN) begin
            drain_left[m] <= stage_dec[m];
          end else if (drain_step[m]) begin
            drain_left[m] <= drain_left[m] - 3'd1;
          end
        end
      end

      always_ff @(posedge core_clk) begin
        dec_word[m] <= stage_word[m];
        if (stage_valid[m] && stage_kind[m] == MOP_SCAN) begin
          drain_word[m] <= stage_word[m];
        end
      end

    end
  endgenerate

  always_comb begin
    draining = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      if (drain_left[m] != 3'd0) begin
        draining = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Scan result and expiry output
  // ---------------------------------------------------------------------

  logic [11:0] result_index [LANES];
  logic [1:0]  result_gen   [LANES];
  logic [9:0]  result_slot;
  logic        scan_done;
  logic [1:0]  scan_done_macro;
  logic [LANES-1:0] exp_select;

  always_comb begin
    scan_done       = 1'b0;
    scan_done_macro = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (stage_valid[m] && stage_kind[m] == MOP_SCAN) begin
        scan_done       = 1'b1;
        scan_done_macro = 2'(m);
      end
    end
  end

  always_comb begin
    exp_select = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (result_valid[k]) begin
        exp_select = LANES'(1) << k;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scan_in_flight <= 1'b0;
      result_valid   <= '0;
    end else begin
      if (scan_go) begin
        scan_in_flight <= 1'b1;
      end else if (scan_done) begin
        scan_in_flight <= 1'b0;
      end
      if (scan_done) begin
        result_valid <= expired[scan_done_macro];
      end else if (exp_pop) begin
        result_valid <= result_valid & ~exp_select;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (scan_done) begin
      result_slot <= {stage_word[scan_done_macro], scan_done_macro};
      for (int k = 0; k < LANES; k++) begin
        result_index[k] <= old_word[scan_done_macro][16*k+2 +: 12];
        result_gen[k]   <= old_word[scan_done_macro][16*k +: 2];
      end
    end
  end

  always_comb begin
    exp_index = '0;
    exp_gen   = '0;
    for (int k = 0; k < LANES; k++) begin
      if (exp_select[k]) begin
        exp_index = result_index[k];
        exp_gen   = result_gen[k];
      end
    end
  end

  assign exp_valid = result_valid != '0;
  assign exp_slot  = result_slot;

  // ---------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------

  logic [SLOTS-1:0] count_over;
  logic [SLOTS-1:0] count_under;
  logic [MACROS-1:0] insert_full;
  logic [MACROS-1:0] queue_over;

  assign count_over  = inc_hit & ~dec_hit & slot_top;
  assign count_under = dec_hit & ~inc_hit & ~slot_bottom;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      insert_full[m] = stage_valid[m] && stage_kind[m] == MOP_INSERT
                    && old_word[m][15] && old_word[m][31] && old_word[m][47] && old_word[m][63];
      queue_over[m]  = used_next[m] > 5'(QUEUE_DEPTH);
    end
  end

  insert_into_full_word : assert property (@(posedge core_clk)
    core_rst || init_busy || insert_full == '0);

  slot_count_above_four : assert property (@(posedge core_clk)
    core_rst || init_busy || count_over == '0);

  slot_count_below_zero : assert property (@(posedge core_clk)
    core_rst || init_busy || count_under == '0);

  timer_op_overflow : assert property (@(posedge core_clk)
    core_rst || !(timer_op_valid && op_count == (OP_PTR+1)'(OP_DEPTH) && !op_go));

  macro_queue_overflow : assert property (@(posedge core_clk)
    core_rst || init_busy || queue_over == '0);

  for (genvar m = 0; m < MACROS; m++) begin : gen_head_check
    head_copy_matches_queue : assert property (@(posedge core_clk)
      core_rst || queue_count[m] == '0
      || (gen_macro[m].head_word == queue_word[m][queue_head[m]]
          && gen_macro[m].head_kind == queue_kind[m][queue_head[m]]));
  end

  // Every table entry is a reservation that ref_total holds, except the
  // entry of the last cycle's grant, which ref_total counts one cycle later.
  // A free that takes the wrong entry leaves more entries than that.
  table_within_ref_count : assert property (@(posedge core_clk)
    core_rst || init_busy || 13'($countones(resv_valid)) <= ref_total + 13'(inc_valid));

  // the registered commit must reach its queue before the delete
  delete_before_insert : assert property (@(posedge core_clk)
    core_rst || !(op_go && op_head_kind == TIMER_DELETE && commit_valid
                  && commit_slot == op_head_slot && commit_index == op_head_index));

endmodule
