// ----------------------------------------------------------------------
// mpce.sv : multipath completion and failover engine top
// ----------------------------------------------------------------------

module mpce
  import mpce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  output logic         ctrl_clk_phase,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         xp_cpl_valid,
  output logic         xp_cpl_ready,
  input  logic [135:0] xp_cpl_data,

  output logic         xp_req_valid,
  input  logic         xp_req_ready,
  output logic [63:0]  xp_req_data,

  input  logic         hq_cmd_valid,
  output logic         hq_cmd_ready,
  input  logic [63:0]  hq_cmd_data,

  output logic         hq_ret_valid,
  input  logic         hq_ret_ready,
  output logic [127:0] hq_ret_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ---- clocks and resets ---------------------------------------------

  logic ctrl_clk;
  logic core_rst;
  logic ctrl_rst;
  logic ctrl_rise;
  logic both_rst;
  logic slave_idle;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .scan_en        (scan_en),
    .slave_idle     (slave_idle),
    .ctrl_clk       (ctrl_clk),
    .ctrl_clk_phase (ctrl_clk_phase),
    .core_rst       (core_rst),
    .ctrl_rst       (ctrl_rst),
    .both_rst       (both_rst),
    .ctrl_rise      (ctrl_rise)
  );

  // ---- register file -------------------------------------------------

  logic [15:0]  cfg_tick;
  logic [2:0]   cfg_attempt_limit;
  logic [7:0]   cfg_path_enable;
  logic [79:0]  cfg_timeout;
  logic [7:0]   health_set;
  logic         init_busy;
  logic [7:0]   init_word;
  logic [7:0]   stat_health;
  logic [12:0]  stat_ref_count;
  logic [4:0]   stat_scan_lag;
  logic [9:0]   stat_now;
  logic [127:0] stat_type3_count;

  axil_regs u_axil_regs (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ctrl_rise         (ctrl_rise),
    .both_rst          (both_rst),
    .slave_idle        (slave_idle),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .init_busy         (init_busy),
    .stat_health       (stat_health),
    .stat_ref_count    (stat_ref_count),
    .stat_scan_lag     (stat_scan_lag),
    .stat_now          (stat_now),
    .stat_type3_count  (stat_type3_count),
    .cfg_tick          (cfg_tick),
    .cfg_attempt_limit (cfg_attempt_limit),
    .cfg_path_enable   (cfg_path_enable),
    .cfg_timeout       (cfg_timeout),
    .health_set        (health_set)
  );

  // ---- command intake ------------------------------------------------

  logic [1:0]  intake_resv_valid;
  logic [19:0] intake_resv_deadline;
  logic [1:0]  intake_resv_grant;
  logic [9:0]  intake_resv_slot;
  logic        intake_resv_lap;
  logic        intake_valid;
  logic        intake_ready;
  logic [11:0] intake_index;
  logic [63:0] intake_entry;
  logic        intake_commit_valid;
  logic [9:0]  intake_commit_slot;
  logic        intake_commit_lap;
  logic [11:0] intake_commit_index;
  logic [1:0]  intake_commit_gen;

  // commands accepted and not yet written: FIFO, two ask registers, lane
  localparam int INTAKE_HELD = FIFO_DEPTH + 4;

  logic [INTAKE_HELD-1:0]    intake_held_valid;
  logic [12*INTAKE_HELD-1:0] intake_held_index;

  cmd_intake #(
    .INTAKE_HELD (INTAKE_HELD)
  ) u_cmd_intake (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .hq_cmd_valid        (hq_cmd_valid),
    .hq_cmd_ready        (hq_cmd_ready),
    .hq_cmd_data         (hq_cmd_data),
    .init_busy           (init_busy),
    .cfg_timeout         (cfg_timeout),
    .now                 (stat_now),
    .resv_valid          (intake_resv_valid),
    .resv_deadline       (intake_resv_deadline),
    .resv_grant          (intake_resv_grant),
    .resv_slot           (intake_resv_slot),
    .resv_lap            (intake_resv_lap),
    .intake_valid        (intake_valid),
    .intake_ready        (intake_ready),
    .intake_index        (intake_index),
    .intake_entry        (intake_entry),
    .intake_commit_valid (intake_commit_valid),
    .intake_commit_slot  (intake_commit_slot),
    .intake_commit_lap   (intake_commit_lap),
    .intake_commit_index (intake_commit_index),
    .intake_commit_gen   (intake_commit_gen),
    .intake_held_valid   (intake_held_valid),
    .intake_held_index   (intake_held_index)
  );

  // ---- completion intake ---------------------------------------------

  logic         cpl_valid;
  logic         cpl_pop;
  logic [15:0]  cpl_cid;
  logic [2:0]   cpl_path;
  logic [14:0]  cpl_status;
  logic         payload_valid;
  logic [127:0] payload_data;
  logic         payload_room;
  logic         cpl_taken;
  logic [1:0]   cpl_room;

  cpl_match u_cpl_match (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .xp_cpl_valid  (xp_cpl_valid),
    .xp_cpl_ready  (xp_cpl_ready),
    .xp_cpl_data   (xp_cpl_data),
    .init_busy     (init_busy),
    .payload_room  (payload_room),
    .cpl_room      (cpl_room),
    .cpl_valid     (cpl_valid),
    .cpl_pop       (cpl_pop),
    .cpl_taken     (cpl_taken),
    .cpl_cid       (cpl_cid),
    .cpl_path      (cpl_path),
    .cpl_status    (cpl_status),
    .payload_valid (payload_valid),
    .payload_data  (payload_data)
  );

  // ---- decision pipeline ---------------------------------------------

  logic          fo_op_valid;
  logic          fo_op_pop;
  logic          fo_op_cancel;
  logic [15:0]   fo_op_cid;
  logic [2:0]    fo_op_attempt;
  logic [2:0]    fo_op_path;
  logic [9:0]    fo_op_slot;
  logic          fo_op_lap;

  logic          exp_valid;
  logic          exp_pop;
  logic [11:0]   exp_index;
  logic [1:0]    exp_gen;
  logic [9:0]    exp_slot;

  logic [1023:0] bank_read_data;
  logic [15:0]   bank_read_valid;
  logic [15:0]   bank_credit;

  logic          bank_req_valid;
  logic [3:0]    bank_req_bank;
  logic [7:0]    bank_req_word;
  logic          wb_valid;
  logic [3:0]    wb_bank;
  logic [7:0]    wb_word;
  logic [63:0]   wb_data;
  logic          iw_valid;
  logic [3:0]    iw_bank;
  logic [7:0]    iw_word;
  logic [63:0]   iw_data;

  logic          ret_valid;
  logic [1:0]    ret_kind;
  logic [15:0]   ret_host_tag;
  logic          ret_credit;
  logic          req_valid;
  logic [63:0]   req_data;
  logic          req_credit;

  logic          handoff_valid;
  logic [15:0]   handoff_cid;
  logic [2:0]    handoff_attempt;
  logic [7:0]    handoff_allowed;
  logic [2:0]    handoff_path;
  logic          handoff_give_up;
  logic          handoff_credit;
  logic          health_clear_valid;
  logic [2:0]    health_clear_path;
  logic [7:0]    path_healthy;

  logic          timer_op_valid;
  logic [1:0]    timer_op_kind;
  logic [9:0]    timer_op_slot;
  logic          timer_op_lap;
  logic [11:0]   timer_op_index;
  logic [1:0]    timer_op_gen;
  logic          timer_op_credit;

  cmd_pipe #(
    .INTAKE_HELD (INTAKE_HELD)
  ) u_cmd_pipe (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .cpl_valid          (cpl_valid),
    .cpl_cid            (cpl_cid),
    .cpl_path           (cpl_path),
    .cpl_status         (cpl_status),
    .cpl_pop            (cpl_pop),
    .cpl_taken          (cpl_taken),
    .cpl_room           (cpl_room),
    .fo_op_valid        (fo_op_valid),
    .fo_op_cancel       (fo_op_cancel),
    .fo_op_cid          (fo_op_cid),
    .fo_op_attempt      (fo_op_attempt),
    .fo_op_path         (fo_op_path),
    .fo_op_slot         (fo_op_slot),
    .fo_op_lap          (fo_op_lap),
    .fo_op_pop          (fo_op_pop),
    .exp_valid          (exp_valid),
    .exp_index          (exp_index),
    .exp_gen            (exp_gen),
    .exp_slot           (exp_slot),
    .exp_pop            (exp_pop),
    .intake_valid       (intake_valid),
    .intake_index       (intake_index),
    .intake_entry       (intake_entry),
    .intake_ready       (intake_ready),
    .intake_held_valid  (intake_held_valid),
    .intake_held_index  (intake_held_index),
    .bank_read_data     (bank_read_data),
    .bank_read_valid    (bank_read_valid),
    .bank_credit        (bank_credit),
    .ret_credit         (ret_credit),
    .req_credit         (req_credit),
    .handoff_credit     (handoff_credit),
    .timer_op_credit    (timer_op_credit),
    .cfg_attempt_limit  (cfg_attempt_limit),
    .path_healthy       (path_healthy),
    .init_busy          (init_busy),
    .init_word          (init_word),
    .bank_req_valid     (bank_req_valid),
    .bank_req_bank      (bank_req_bank),
    .bank_req_word      (bank_req_word),
    .wb_valid           (wb_valid),
    .wb_bank            (wb_bank),
    .wb_word            (wb_word),
    .wb_data            (wb_data),
    .iw_valid           (iw_valid),
    .iw_bank            (iw_bank),
    .iw_word            (iw_word),
    .iw_data            (iw_data),
    .ret_valid          (ret_valid),
    .ret_kind           (ret_kind),
    .ret_host_tag       (ret_host_tag),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .handoff_valid      (handoff_valid),
    .handoff_cid        (handoff_cid),
    .handoff_attempt    (handoff_attempt),
    .handoff_allowed    (handoff_allowed),
    .handoff_path       (handoff_path),
    .handoff_give_up    (handoff_give_up),
    .health_clear_valid (health_clear_valid),
    .health_clear_path  (health_clear_path),
    .timer_op_valid     (timer_op_valid),
    .timer_op_kind      (timer_op_kind),
    .timer_op_slot      (timer_op_slot),
    .timer_op_lap       (timer_op_lap),
    .timer_op_index     (timer_op_index),
    .timer_op_gen       (timer_op_gen),
    .stat_type3_count   (stat_type3_count)
  );

  // ---- command map banks ---------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    bank_port #(
      .BANK (b)
    ) u_bank_port (
      .core_clk       (core_clk),
      .core_rst       (core_rst),
      .init_busy      (init_busy),
      .init_word      (init_word),
      .bank_req_valid (bank_req_valid),
      .bank_req_bank  (bank_req_bank),
      .bank_req_word  (bank_req_word),
      .wb_valid       (wb_valid),
      .wb_bank        (wb_bank),
      .wb_word        (wb_word),
      .wb_data        (wb_data),
      .iw_valid       (iw_valid),
      .iw_bank        (iw_bank),
      .iw_word        (iw_word),
      .iw_data        (iw_data),
      .read_data      (bank_read_data[64*b +: 64]),
      .read_valid     (bank_read_valid[b]),
      .credit         (bank_credit[b])
    );
  end

  // ---- timer wheel ---------------------------------------------------

  logic       fo_resv_valid;
  logic [9:0] fo_resv_timeout;
  logic       fo_resv_grant;
  logic [9:0] fo_resv_slot;
  logic       fo_resv_lap;

  timer_wheel u_timer_wheel (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .init_busy            (init_busy),
    .init_word            (init_word),
    .cfg_tick             (cfg_tick),
    .intake_resv_valid    (intake_resv_valid),
    .intake_resv_deadline (intake_resv_deadline),
    .intake_resv_grant    (intake_resv_grant),
    .intake_resv_slot     (intake_resv_slot),
    .intake_resv_lap      (intake_resv_lap),
    .intake_commit_valid  (intake_commit_valid),
    .intake_commit_slot   (intake_commit_slot),
    .intake_commit_lap    (intake_commit_lap),
    .intake_commit_index  (intake_commit_index),
    .intake_commit_gen    (intake_commit_gen),
    .fo_resv_valid        (fo_resv_valid),
    .fo_resv_timeout      (fo_resv_timeout),
    .fo_resv_grant        (fo_resv_grant),
    .fo_resv_slot         (fo_resv_slot),
    .fo_resv_lap          (fo_resv_lap),
    .timer_op_valid       (timer_op_valid),
    .timer_op_kind        (timer_op_kind),
    .timer_op_slot        (timer_op_slot),
    .timer_op_lap         (timer_op_lap),
    .timer_op_index       (timer_op_index),
    .timer_op_gen         (timer_op_gen),
    .timer_op_credit      (timer_op_credit),
    .exp_valid            (exp_valid),
    .exp_index            (exp_index),
    .exp_gen              (exp_gen),
    .exp_slot             (exp_slot),
    .exp_pop              (exp_pop),
    .stat_ref_count       (stat_ref_count),
    .stat_scan_lag        (stat_scan_lag),
    .stat_now             (stat_now)
  );

  // ---- failover selector ---------------------------------------------

  failover_sel u_failover_sel (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .handoff_valid      (handoff_valid),
    .handoff_cid        (handoff_cid),
    .handoff_attempt    (handoff_attempt),
    .handoff_allowed    (handoff_allowed),
    .handoff_path       (handoff_path),
    .handoff_give_up    (handoff_give_up),
    .handoff_credit     (handoff_credit),
    .health_clear_valid (health_clear_valid),
    .health_clear_path  (health_clear_path),
    .health_set         (health_set),
    .cfg_path_enable    (cfg_path_enable),
    .cfg_attempt_limit  (cfg_attempt_limit),
    .cfg_timeout        (cfg_timeout),
    .fo_resv_valid      (fo_resv_valid),
    .fo_resv_timeout    (fo_resv_timeout),
    .fo_resv_grant      (fo_resv_grant),
    .fo_resv_slot       (fo_resv_slot),
    .fo_resv_lap        (fo_resv_lap),
    .fo_op_valid        (fo_op_valid),
    .fo_op_cancel       (fo_op_cancel),
    .fo_op_cid          (fo_op_cid),
    .fo_op_attempt      (fo_op_attempt),
    .fo_op_path         (fo_op_path),
    .fo_op_slot         (fo_op_slot),
    .fo_op_lap          (fo_op_lap),
    .fo_op_pop          (fo_op_pop),
    .path_healthy       (path_healthy),
    .stat_health        (stat_health)
  );

  // ---- east retirements ----------------------------------------------

  ret_out u_ret_out (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .payload_room  (payload_room),
    .ret_valid     (ret_valid),
    .ret_kind      (ret_kind),
    .ret_host_tag  (ret_host_tag),
    .ret_credit    (ret_credit),
    .hq_ret_valid  (hq_ret_valid),
    .hq_ret_ready  (hq_ret_ready),
    .hq_ret_data   (hq_ret_data)
  );

  // ---- west requests -------------------------------------------------

  req_out u_req_out (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .xp_req_valid (xp_req_valid),
    .xp_req_ready (xp_req_ready),
    .xp_req_data  (xp_req_data)
  );

endmodule
