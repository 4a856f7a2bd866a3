// ----------------------------------------------------------------------
// cmd_pipe.sv : issue arbiter, entry decision and forwarding
// ----------------------------------------------------------------------

module cmd_pipe
  import mpce_pkg::*;
#(
  parameter int INTAKE_HELD = FIFO_DEPTH + 3
) (
  input  logic          core_clk,
  input  logic          core_rst,

  input  logic          cpl_valid,
  input  logic [15:0]   cpl_cid,
  input  logic [2:0]    cpl_path,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [14:0]   cpl_status,
  // verilator lint_on UNUSEDSIGNAL
  output logic          cpl_pop,
  input  logic          cpl_taken,
  output logic [1:0]    cpl_room,

  input  logic          fo_op_valid,
  input  logic          fo_op_cancel,
  input  logic [15:0]   fo_op_cid,
  input  logic [2:0]    fo_op_attempt,
  input  logic [2:0]    fo_op_path,
  input  logic [9:0]    fo_op_slot,
  input  logic          fo_op_lap,
  output logic          fo_op_pop,

  input  logic          exp_valid,
  input  logic [11:0]   exp_index,
  input  logic [1:0]    exp_gen,
  input  logic [9:0]    exp_slot,
  output logic          exp_pop,

  input  logic          intake_valid,
  input  logic [11:0]   intake_index,
  input  logic [63:0]   intake_entry,
  output logic          intake_ready,

  input  logic [INTAKE_HELD-1:0]    intake_held_valid,
  input  logic [12*INTAKE_HELD-1:0] intake_held_index,

  output logic          init_busy,
  output logic [7:0]    init_word,

  output logic          bank_req_valid,
  output logic [3:0]    bank_req_bank,
  output logic [7:0]    bank_req_word,
  input  logic [1023:0] bank_read_data,
  input  logic [15:0]   bank_read_valid,
  input  logic [15:0]   bank_credit,

  output logic          wb_valid,
  output logic [3:0]    wb_bank,
  output logic [7:0]    wb_word,
  output logic [63:0]   wb_data,

  output logic          iw_valid,
  output logic [3:0]    iw_bank,
  output logic [7:0]    iw_word,
  output logic [63:0]   iw_data,

  output logic          ret_valid,
  output logic [1:0]    ret_kind,
  output logic [15:0]   ret_host_tag,
  input  logic          ret_credit,

  output logic          req_valid,
  output logic [63:0]   req_data,
  input  logic          req_credit,

  output logic          handoff_valid,
  output logic [15:0]   handoff_cid,
  output logic [2:0]    handoff_attempt,
  output logic [7:0]    handoff_allowed,
  output logic [2:0]    handoff_path,
  output logic          handoff_give_up,
  input  logic          handoff_credit,

  output logic          health_clear_valid,
  output logic [2:0]    health_clear_path,

  output logic          timer_op_valid,
  output logic [1:0]    timer_op_kind,
  output logic [9:0]    timer_op_slot,
  output logic          timer_op_lap,
  output logic [11:0]   timer_op_index,
  output logic [1:0]    timer_op_gen,
  input  logic          timer_op_credit,

  input  logic [2:0]    cfg_attempt_limit,
  input  logic [7:0]    path_healthy,

  output logic [127:0]  stat_type3_count
);

  localparam int COUNT_BITS = $clog2(CREDIT_MAX + 1);

  typedef logic [COUNT_BITS-1:0] count_t;

  // operation in flight from issue to decision
  typedef struct packed {
    logic        completion;
    logic        failover;
    logic        expiry;
    logic [11:0] index;
    logic [3:0]  generation;
    logic [2:0]  path;
    logic [7:0]  path_onehot;
    logic [2:0]  status_type;
    logic        cancel;
    logic [2:0]  attempt;
    logic [9:0]  slot;
    logic        lap;
    logic        takes_ret;
    logic        takes_req;
    logic        takes_handoff;
    logic        takes_timer;
  } operation_t;

  function automatic logic [2:0] lowest_path(logic [7:0] mask);
    logic [2:0] path;
    path = 3'd0;
    for (int p = 7; p >= 0; p--)
      if (mask[p])
        path = 3'(p);
    return path;
  endfunction

  // ---------------------------------------------------------------------
  // Memory clear
  // ---------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      init_busy <= 1'b1;
      init_word <= '0;
    end else if (init_busy) begin
      init_word <= init_word + 8'd1;
      if (init_word == 8'(INIT_WORDS - 1))
        init_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------

  count_t bank_count [BANKS];
  count_t ret_count;
  count_t req_count;
  count_t handoff_count;
  count_t timer_count;

  logic [BANKS-1:0] intake_take;
  logic [BANKS-1:0] issue_take;
  logic [BANKS-1:0] issued_take;
  logic [BANKS-1:0] bank_return;
  logic [BANKS-1:0] bank_one;
  logic [BANKS-1:0] bank_two;
  logic [BANKS-1:0] bank_open;

  logic issued_ret;
  logic issued_req;
  logic issued_handoff;
  logic issued_timer;
  logic ret_open;
  logic req_open;
  logic handoff_open;
  logic timer_open;
  logic return_ret;
  logic return_req;
  logic return_handoff;
  logic return_timer;

  // The operation in the issue register is charged one cycle late, so the
  // arbiter stays off the counter update. Its credits are subtracted here.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_one[b] = bank_count[b] > count_t'(issued_take[b]);
      bank_two[b] = bank_count[b] > count_t'(issued_take[b]) + count_t'(1);
    end
    ret_open     = ret_count > count_t'(issued_ret);
    req_open     = req_count > count_t'(issued_req);
    handoff_open = handoff_count > count_t'(issued_handoff);
    timer_open   = timer_count > count_t'(issued_timer);
  end

  // Every accepted completion claims one timer operation credit and one
  // hand-off credit until it issues, so timer work that piles up stalls
  // the west port and never a completion already taken. The claim count
  // sees an acceptance one cycle late, so one more claim is assumed.
  // Reissues and expiries leave one credit beyond the claims, and ready
  // rises only while that margin covers one of them in the same cycle.
  count_t cpl_claims;
  count_t timer_need;
  count_t handoff_need;
  logic   timer_spare_open;
  logic   handoff_spare_open;

  always_comb begin
    timer_need         = count_t'(issued_timer) + cpl_claims;
    handoff_need       = count_t'(issued_handoff) + cpl_claims;
    timer_spare_open   = timer_count >= timer_need + count_t'(3);
    handoff_spare_open = handoff_count >= handoff_need + count_t'(3);
    cpl_room[0]        = timer_spare_open && handoff_spare_open;
    cpl_room[1]        = timer_count >= timer_need + count_t'(4)
                         && handoff_count >= handoff_need + count_t'(4);
  end

  // The intake lane has first claim on a bank's last credit, so the
  // arbiter needs two credits for the bank that the lane offers this
  // cycle. The offer is taken from the lane's flops, whether or not intake
  // is accepted, to keep the acceptance off the arbiter's path.
  logic [BANKS-1:0] intake_offer;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      intake_offer[b] = intake_valid && intake_index[3:0] == 4'(b);
      bank_open[b]    = bank_two[b] || (bank_one[b] && !intake_offer[b]);
    end
  end

  count_t bank_base [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_base[b] = bank_count[b] + count_t'(bank_credit[b]) + count_t'(bank_return[b])
                     - count_t'(issued_take[b]);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int b = 0; b < BANKS; b++)
        bank_count[b] <= count_t'(FIFO_DEPTH);
      ret_count     <= count_t'(RET_DEPTH);
      req_count     <= count_t'(REQ_DEPTH);
      handoff_count <= count_t'(HANDOFF_DEPTH);
      timer_count   <= count_t'(TIMER_OP_DEPTH);
    end else begin
      for (int b = 0; b < BANKS; b++)
        bank_count[b] <= intake_take[b] ? bank_base[b] - count_t'(1) : bank_base[b];
      ret_count     <= ret_count + count_t'(ret_credit) + count_t'(return_ret) - count_t'(issued_ret);
      req_count     <= req_count + count_t'(req_credit) + count_t'(return_req) - count_t'(issued_req);
      handoff_count <= handoff_count + count_t'(handoff_credit) + count_t'(return_handoff)
                       - count_t'(issued_handoff);
      timer_count   <= timer_count + count_t'(timer_op_credit) + count_t'(return_timer)
                       - count_t'(issued_timer);
    end
  end

  // ---------------------------------------------------------------------
  // Issue arbiter
  // ---------------------------------------------------------------------

  // A completion waits while its index is still held in command intake,
  // because its entry has not been written yet.
  logic cpl_held;

  always_comb begin
    cpl_held = 1'b0;
    for (int i = 0; i < INTAKE_HELD; i++)
      if (intake_held_valid[i] && intake_held_index[12*i +: 12] == cpl_cid[11:0])
        cpl_held = 1'b1;
  end

  // completions also hold a hand-off credit, kept for the type-3 hand-off
  logic cpl_eligible;
  logic fo_eligible;
  logic exp_eligible;
  logic fo_urgent;
  logic exp_urgent;
  logic issue_cpl;
  logic issue_fo;
  logic issue_exp;

  assign cpl_eligible = !init_busy && cpl_valid && !cpl_held && bank_open[cpl_cid[3:0]]
                        && ret_open && req_open && timer_open && handoff_open;
  assign fo_eligible  = !init_busy && fo_op_valid && bank_open[fo_op_cid[3:0]] && req_open
                        && (fo_op_cancel ? ret_open : timer_spare_open);
  assign exp_eligible = !init_busy && exp_valid && bank_open[exp_index[3:0]] && handoff_spare_open;

  // Age rule. A failover operation or expiry that has been passed over in
  // 16 cycles with its credits available goes ahead of completions. Order:
  // aged failover, aged expiry, completion, failover, expiry.
  localparam int AGE_LIMIT = 16;

  logic [4:0] fo_age;
  logic [4:0] exp_age;
  logic       fo_aged;
  logic       exp_aged;

  assign fo_aged    = fo_age == 5'(AGE_LIMIT);
  assign exp_aged   = exp_age == 5'(AGE_LIMIT);
  assign fo_urgent  = fo_eligible && fo_aged;
  assign exp_urgent = exp_eligible && exp_aged;

  assign issue_fo  = fo_eligible && (fo_aged || (!exp_urgent && !cpl_eligible));
  assign issue_exp = exp_eligible && !fo_urgent && (exp_aged || (!cpl_eligible && !fo_eligible));
  assign issue_cpl = cpl_eligible && !fo_urgent && !exp_urgent;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fo_age  <= '0;
      exp_age <= '0;
    end else begin
      if (issue_fo)
        fo_age <= '0;
      else if (fo_eligible && !fo_aged)
        fo_age <= fo_age + 5'd1;
      if (issue_exp)
        exp_age <= '0;
      else if (exp_eligible && !exp_aged)
        exp_age <= exp_age + 5'd1;
    end
  end

  assign cpl_pop   = issue_cpl;
  assign fo_op_pop = issue_fo;
  assign exp_pop   = issue_exp;

  // claims of completions in the west FIFO
  always_ff @(posedge core_clk) begin
    if (core_rst)
      cpl_claims <= '0;
    else
      cpl_claims <= cpl_claims + count_t'(cpl_taken) - count_t'(issue_cpl);
  end

  logic       issue_valid;
  operation_t issue;

  assign issue_valid = issue_cpl || issue_fo || issue_exp;

  always_comb begin
    issue = '0;
    issue.completion = issue_cpl;
    issue.failover   = issue_fo;
    issue.expiry     = issue_exp;
    if (issue_cpl) begin
      issue.index         = cpl_cid[11:0];
      issue.generation    = cpl_cid[15:12];
      issue.path          = cpl_path;
      issue.status_type   = cpl_status[10:8];
      issue.takes_ret     = 1'b1;
      issue.takes_req     = 1'b1;
      issue.takes_handoff = 1'b1;
      issue.takes_timer   = 1'b1;
    end else if (issue_fo) begin
      issue.index       = fo_op_cid[11:0];
      issue.generation  = fo_op_cid[15:12];
      issue.path        = fo_op_path;
      issue.cancel      = fo_op_cancel;
      issue.attempt     = fo_op_attempt;
      issue.slot        = fo_op_slot;
      issue.lap         = fo_op_lap;
      issue.takes_ret   = fo_op_cancel;
      issue.takes_req   = 1'b1;
      issue.takes_timer = !fo_op_cancel;
    end else begin
      issue.index         = exp_index;
      issue.generation    = {2'b00, exp_gen};
      issue.slot          = exp_slot;
      issue.takes_handoff = 1'b1;
    end
    issue.path_onehot = 8'b1 << issue.path;
  end

  // bank charge straight from the arbiter terms, not through the issue mux
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      issue_take[b] = (issue_cpl && cpl_cid[3:0] == 4'(b))
                      || (issue_fo && fo_op_cid[3:0] == 4'(b))
                      || (issue_exp && exp_index[3:0] == 4'(b));
  end

  // ---------------------------------------------------------------------
  // Pipeline to the decision
  // ---------------------------------------------------------------------

  logic       issued_valid;
  logic       requested_valid;
  logic       reading_valid;
  logic       deciding_valid;
  operation_t issued;
  operation_t requested;
  operation_t reading;
  operation_t deciding;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issued_valid    <= 1'b0;
      requested_valid <= 1'b0;
      reading_valid   <= 1'b0;
      deciding_valid  <= 1'b0;
    end else begin
      issued_valid    <= issue_valid;
      requested_valid <= issued_valid;
      reading_valid   <= requested_valid;
      deciding_valid  <= reading_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    issued    <= issue;
    requested <= issued;
    reading   <= requested;
    deciding  <= reading;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      issued_take <= '0;
    else
      issued_take <= issue_take;
  end

  assign issued_ret     = issued_valid && issued.takes_ret;
  assign issued_req     = issued_valid && issued.takes_req;
  assign issued_handoff = issued_valid && issued.takes_handoff;
  assign issued_timer   = issued_valid && issued.takes_timer;

  assign bank_req_valid = issued_valid;
  assign bank_req_bank  = issued.index[3:0];
  assign bank_req_word  = issued.index[11:4];

  // ---------------------------------------------------------------------
  // Intake lane
  // ---------------------------------------------------------------------

  logic intake_accept;
  logic intake_clash;

  // The intake write is held off the bank of the operation being decided,
  // whose write-back is registered at the same edge, so every bank takes at
  // most one write a cycle. It is held even when that decision writes nothing.
  assign intake_clash  = deciding_valid && deciding.index[3:0] == intake_index[3:0];
  assign intake_ready  = !init_busy && bank_one[intake_index[3:0]] && !intake_clash;
  assign intake_accept = intake_valid && intake_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      intake_take[b] = intake_accept && intake_index[3:0] == 4'(b);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      iw_valid <= 1'b0;
    else
      iw_valid <= intake_accept;
  end

  always_ff @(posedge core_clk) begin
    iw_bank <= intake_index[3:0];
    iw_word <= intake_index[11:4];
    iw_data <= intake_entry;
  end

  // ---------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------

  // write history
  logic        wb_valid_1;
  logic [11:0] wb_index_1;
  logic [63:0] wb_data_1;
  logic        iw_valid_1;
  logic [11:0] iw_index_1;
  logic [63:0] iw_data_1;
  logic        wb_valid_2;
  logic [11:0] wb_index_2;
  logic [63:0] wb_data_2;
  logic        iw_valid_2;
  logic [11:0] iw_index_2;
  logic [63:0] iw_data_2;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wb_valid_1 <= 1'b0;
      iw_valid_1 <= 1'b0;
      wb_valid_2 <= 1'b0;
      iw_valid_2 <= 1'b0;
    end else begin
      wb_valid_1 <= wb_valid;
      iw_valid_1 <= iw_valid;
      wb_valid_2 <= wb_valid_1;
      iw_valid_2 <= iw_valid_1;
    end
  end

  always_ff @(posedge core_clk) begin
    wb_index_1 <= {wb_word, wb_bank};
    wb_data_1  <= wb_data;
    iw_index_1 <= {iw_word, iw_bank};
    iw_data_1  <= iw_data;
    wb_index_2 <= wb_index_1;
    wb_data_2  <= wb_data_1;
    iw_index_2 <= iw_index_1;
    iw_data_2  <= iw_data_1;
  end

  // Early match, one cycle ahead of the decision, against the writes that
  // the bank's queued-write match missed except those of the last cycle.
  // The two buses of one edge never carry the same bank, so their order
  // within an edge does not matter.
  logic        early_hit;
  logic [63:0] early_data;
  logic        forward_hit;
  logic [63:0] forward_data;

  always_comb begin
    early_hit  = 1'b1;
    early_data = '0;
    if (iw_valid && {iw_word, iw_bank} == reading.index)
      early_data = iw_data;
    else if (wb_valid && {wb_word, wb_bank} == reading.index)
      early_data = wb_data;
    else if (iw_valid_1 && iw_index_1 == reading.index)
      early_data = iw_data_1;
    else if (wb_valid_1 && wb_index_1 == reading.index)
      early_data = wb_data_1;
    else if (iw_valid_2 && iw_index_2 == reading.index)
      early_data = iw_data_2;
    else if (wb_valid_2 && wb_index_2 == reading.index)
      early_data = wb_data_2;
    else
      early_hit = 1'b0;
  end

  // The next bus values will carry this cycle's decision and intake, so
  // their index match is registered here and only the valid bits stay late.
  logic wb_follows;
  logic iw_follows;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      forward_hit <= 1'b0;
    else
      forward_hit <= early_hit;
  end

  always_ff @(posedge core_clk) begin
    forward_data <= early_data;
    wb_follows   <= deciding.index == reading.index;
    iw_follows   <= intake_index == reading.index;
  end

  // ---------------------------------------------------------------------
  // Decision function
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic        write;
    logic [63:0] entry;
    logic        ret;
    logic [1:0]  ret_kind;
    logic        req;
    logic        req_reissue;
    logic [2:0]  req_path;
    logic [2:0]  req_attempt;
    logic [7:0]  req_mask;
    logic        handoff;
    logic        give_up;
    logic        timer;
    logic [1:0]  timer_kind;
    logic [9:0]  timer_slot;
    logic        timer_lap;
    logic        type3;
  } decision_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic decision_t decide(logic [63:0] entry, operation_t op, logic valid,
                                       logic [7:0] healthy, logic [2:0] limit);
    decision_t   result;
    logic [63:0] next_entry;
    logic [2:0]  state;
    logic [2:0]  path;
    logic [7:0]  allowed;
    logic [2:0]  attempt;
    logic [3:0]  generation;
    logic [9:0]  slot;
    logic [7:0]  copies;
    logic [7:0]  copies_left;
    logic [7:0]  own_path;
    logic        live;
    logic        expired;
    logic        generation_match;
    logic        response_valid;
    logic        expiry_valid;
    logic        failover_valid;
    logic        alternate_available;
    logic        limit_reached;

    // entry fields
    state      = entry[ENTRY_STATE_LSB +: 3];
    path       = entry[ENTRY_PATH_LSB +: 3];
    allowed    = entry[ENTRY_ALLOWED_LSB +: 8];
    attempt    = entry[ENTRY_ATTEMPT_LSB +: 3];
    generation = entry[ENTRY_GEN_LSB +: 4];
    slot       = entry[ENTRY_SLOT_LSB +: 10];
    copies     = entry[ENTRY_COPIES_LSB +: 8];

    // checks
    live             = state == STATE_LIVE;
    expired          = state == STATE_EXPIRED;
    generation_match = op.expiry ? generation[1:0] == op.generation[1:0] : generation == op.generation;
    response_valid   = (live || expired) && generation_match && (copies & op.path_onehot) != '0;
    expiry_valid     = live && generation_match && slot == op.slot;
    failover_valid   = expired && generation_match && attempt == op.attempt;
    copies_left      = copies & ~op.path_onehot;

    // alternate path and attempt limit, for every operation
    // a path that still holds a copy is no alternate
    own_path            = op.completion ? op.path_onehot : 8'b1 << path;
    alternate_available = (allowed & ~copies & healthy & ~own_path) != '0;
    limit_reached       = attempt >= limit;

    // defaults
    result             = '0;
    next_entry         = entry;
    result.ret_kind    = RET_RETIRE;
    result.req_path    = lowest_path(copies);
    result.req_attempt = attempt;
    result.req_mask    = copies;
    result.give_up     = limit_reached || !alternate_available;
    result.timer_kind  = TIMER_DELETE;
    result.timer_slot  = op.completion ? slot : op.slot;
    result.timer_lap   = op.completion ? 1'b0 : op.lap;

    // completion
    if (op.completion) begin
      result.ret = 1'b1;
      result.req = 1'b1;
      next_entry[ENTRY_STATE_LSB +: 3]  = STATE_DONE;
      next_entry[ENTRY_COPIES_LSB +: 8] = copies_left;
      if (response_valid) begin
        result.write      = 1'b1;
        result.req        = copies_left != '0;
        result.req_path   = lowest_path(copies_left);
        result.req_mask   = copies_left;
        result.timer      = live;
        result.type3      = op.status_type == SCT_PATH;
      end else begin
        result.ret_kind = RET_DISCARD;
        result.req_path = op.path;
        result.req_mask = op.path_onehot;
      end
    end

    // expiry
    if (op.expiry) begin
      next_entry[ENTRY_STATE_LSB +: 3] = STATE_EXPIRED;
      result.write   = expiry_valid;
      result.handoff = expiry_valid;
    end

    // cancel from the failover selector
    if (op.failover && op.cancel) begin
      next_entry[ENTRY_STATE_LSB +: 3] = STATE_DONE;
      result.write    = failover_valid;
      result.ret      = failover_valid;
      result.ret_kind = RET_ERROR;
      result.req      = failover_valid;
    end

    // reissue from the failover selector
    if (op.failover && !op.cancel) begin
      next_entry[ENTRY_STATE_LSB +: 3]   = STATE_LIVE;
      next_entry[ENTRY_PATH_LSB +: 3]    = op.path;
      next_entry[ENTRY_ATTEMPT_LSB +: 3] = attempt + 3'd1;
      next_entry[ENTRY_SLOT_LSB +: 10]   = op.slot;
      next_entry[ENTRY_COPIES_LSB +: 8]  = copies | op.path_onehot;
      result.write       = failover_valid;
      result.req         = failover_valid;
      result.req_reissue = 1'b1;
      result.req_path    = op.path;
      result.req_attempt = attempt + 3'd1;
      result.req_mask    = '0;
      result.timer       = 1'b1;
      result.timer_kind  = failover_valid ? TIMER_COMMIT : TIMER_RELEASE;
    end

    result.entry = next_entry;

    if (!valid) begin
      result.write   = 1'b0;
      result.ret     = 1'b0;
      result.req     = 1'b0;
      result.handoff = 1'b0;
      result.timer   = 1'b0;
      result.type3   = 1'b0;
    end
    return result;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------
  // Entry selection and decision
  // ---------------------------------------------------------------------

  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++)
      read_word = read_word | bank_read_data[64*b +: 64];
  end

  // The forwarded entry comes from registers and is decided in parallel
  // with the read data, so the late read path ends in one select.
  logic        late_iw_hit;
  logic        late_wb_hit;
  logic        forward_any;
  logic [63:0] forward_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] entry;
  // verilator lint_on UNUSEDSIGNAL

  assign late_iw_hit = iw_valid && iw_follows;
  assign late_wb_hit = wb_valid && wb_follows;
  assign forward_any = late_iw_hit || late_wb_hit || forward_hit;

  always_comb begin
    if (late_iw_hit)
      forward_entry = iw_data;
    else if (late_wb_hit)
      forward_entry = wb_data;
    else
      forward_entry = forward_data;
  end

  assign entry = forward_any ? forward_entry : read_word;

  decision_t forward_decision;
  decision_t read_decision;
  decision_t decision;

  assign forward_decision = decide(forward_entry, deciding, deciding_valid, path_healthy, cfg_attempt_limit);
  assign read_decision    = decide(read_word, deciding, deciding_valid, path_healthy, cfg_attempt_limit);
  assign decision         = forward_any ? forward_decision : read_decision;

  logic [15:0] cid;
  logic [2:0]  entry_path;
  logic [7:0]  entry_allowed;
  logic [7:0]  entry_copies;
  logic [2:0]  entry_attempt;
  logic [3:0]  entry_generation;
  logic [15:0] entry_tag;

  assign cid              = {deciding.generation, deciding.index};
  assign entry_path       = entry[ENTRY_PATH_LSB +: 3];
  assign entry_allowed    = entry[ENTRY_ALLOWED_LSB +: 8];
  assign entry_copies     = entry[ENTRY_COPIES_LSB +: 8];
  assign entry_attempt    = entry[ENTRY_ATTEMPT_LSB +: 3];
  assign entry_generation = entry[ENTRY_GEN_LSB +: 4];
  assign entry_tag        = entry[ENTRY_TAG_LSB +: 16];

  // ---------------------------------------------------------------------
  // Decision register
  // ---------------------------------------------------------------------

  logic       decided;
  logic [3:0] decided_bank;
  logic       decided_ret;
  logic       decided_req;
  logic       decided_handoff;
  logic       decided_timer;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wb_valid           <= 1'b0;
      ret_valid          <= 1'b0;
      req_valid          <= 1'b0;
      handoff_valid      <= 1'b0;
      health_clear_valid <= 1'b0;
      timer_op_valid     <= 1'b0;
      decided            <= 1'b0;
    end else begin
      wb_valid           <= decision.write;
      ret_valid          <= decision.ret;
      req_valid          <= decision.req;
      handoff_valid      <= decision.handoff;
      health_clear_valid <= decision.handoff;
      timer_op_valid     <= decision.timer;
      decided            <= deciding_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    wb_bank <= deciding.index[3:0];
    wb_word <= deciding.index[11:4];
    wb_data <= decision.entry;

    ret_kind     <= decision.ret_kind;
    ret_host_tag <= entry_tag;

    req_data <= {16'h0000, decision.req_mask, entry_tag, decision.req_attempt,
                 decision.req_reissue ? REQ_REISSUE : REQ_CANCEL, decision.req_path, cid};

    handoff_cid      <= {entry_generation, deciding.index};
    handoff_attempt  <= entry_attempt;
    handoff_allowed  <= entry_allowed & ~entry_copies;
    handoff_path     <= entry_path;
    handoff_give_up  <= decision.give_up;

    health_clear_path <= entry_path;

    timer_op_kind  <= decision.timer_kind;
    timer_op_slot  <= decision.timer_slot;
    timer_op_lap   <= decision.timer_lap;
    timer_op_index <= deciding.index;
    timer_op_gen   <= deciding.generation[1:0];

    decided_bank    <= deciding.index[3:0];
    decided_ret     <= deciding.takes_ret;
    decided_req     <= deciding.takes_req;
    decided_handoff <= deciding.takes_handoff;
    decided_timer   <= deciding.takes_timer;
  end

  // unused credits go back one cycle after the decision
  assign return_ret     = decided && decided_ret && !ret_valid;
  assign return_req     = decided && decided_req && !req_valid;
  assign return_handoff = decided && decided_handoff && !handoff_valid;
  assign return_timer   = decided && decided_timer && !timer_op_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_return[b] = decided && !wb_valid && decided_bank == 4'(b);
  end

  // ---------------------------------------------------------------------
  // Type-3 counters
  // ---------------------------------------------------------------------

  // counted one cycle after the decision to keep the adder off its path
  logic        type3_seen;
  logic [2:0]  type3_path;
  logic [15:0] type3_count [PATHS];

  always_ff @(posedge core_clk) begin
    if (core_rst)
      type3_seen <= 1'b0;
    else
      type3_seen <= decision.type3;
  end

  always_ff @(posedge core_clk)
    type3_path <= deciding.path;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int p = 0; p < PATHS; p++)
        type3_count[p] <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++)
        if (type3_seen && type3_path == 3'(p) && type3_count[p] != 16'hFFFF)
          type3_count[p] <= type3_count[p] + 16'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++)
      stat_type3_count[16*p +: 16] = type3_count[p];
  end

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  logic [15:0] expected_read;

  assign expected_read = deciding_valid ? 16'b1 << deciding.index[3:0] : 16'b0;

  // at most one read register drives the AND-OR tree
  assert property (@(posedge core_clk) disable iff (core_rst)
    (bank_read_valid & (bank_read_valid - 16'd1)) == 16'd0);

  // every decision gets exactly its own bank's read, and nothing else reads
  assert property (@(posedge core_clk) disable iff (core_rst)
    bank_read_valid == expected_read);

endmodule
