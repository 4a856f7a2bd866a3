// ----------------------------------------------------------------------
// xcheck_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int CLEAR_TIMEOUT     = 400;
  localparam int RUN_CYCLES        = 1500;
  localparam int REPORT_LIMIT      = 20;

  // ---- ports -----------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         ctrl_rst_n;
  logic         ctrl_clk_phase;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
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

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // ---- control output check --------------------------------------------

  // Each output is checked from the release of its own domain's reset.
  bit  core_checking;
  bit  ctrl_checking;
  int  failures;
  int  edges_checked;
  real last_unknown_ns;
  real core_start_ns;
  real ctrl_start_ns;

  task automatic check_bit(input string name, input logic value, input bit enabled);
    if ($isunknown(value))
      last_unknown_ns = $realtime;
    if (enabled && $isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("XCHECK %0.1f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    check_bit("ctrl_clk_phase", ctrl_clk_phase, core_checking);
    for (int i = 0; i < 8; i++)
      check_bit($sformatf("scan_out[%0d]", i), scan_out[i], core_checking);
    check_bit("xp_cpl_ready", xp_cpl_ready, core_checking);
    check_bit("xp_req_valid", xp_req_valid, core_checking);
    check_bit("hq_cmd_ready", hq_cmd_ready, core_checking);
    check_bit("hq_ret_valid", hq_ret_valid, core_checking);
    check_bit("axi_awready", axi_awready, ctrl_checking);
    check_bit("axi_wready", axi_wready, ctrl_checking);
    check_bit("axi_bvalid", axi_bvalid, ctrl_checking);
    check_bit("axi_arready", axi_arready, ctrl_checking);
    check_bit("axi_rvalid", axi_rvalid, ctrl_checking);
    if (core_checking)
      edges_checked++;
  end

  // ---- traffic seen ----------------------------------------------------

  int commands;
  int completions;
  int retirements;
  int requests;
  int axi_responses;

  always @(posedge core_clk) begin
    if (hq_cmd_valid === 1'b1 && hq_cmd_ready === 1'b1)
      commands++;
    if (xp_cpl_valid === 1'b1 && xp_cpl_ready === 1'b1)
      completions++;
    if (hq_ret_valid === 1'b1 && hq_ret_ready === 1'b1)
      retirements++;
    if (xp_req_valid === 1'b1 && xp_req_ready === 1'b1)
      requests++;
    if (ctrl_clk_phase === 1'b1 && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
      axi_responses++;
  end

  // ---- core_clk tasks --------------------------------------------------

  // Inputs change 100 ps after an edge. Outputs are sampled in the middle
  // of the cycle, which is the value the next edge takes.
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic ctrl_edge();
    do begin
      @(negedge core_clk);
    end while (ctrl_clk_phase !== 1'b1);
    @(posedge core_clk);
    #0.1;
  endtask

  // ---- AXI4-Lite master on ctrl_clk edges ------------------------------

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    ctrl_edge();
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(ctrl_clk_phase === 1'b1 && axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 200);
    ctrl_edge();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 'x;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    repeat (8) ctrl_edge();
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    ctrl_edge();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(ctrl_clk_phase === 1'b1 && axi_arready === 1'b1) && waited < 200);
    ctrl_edge();
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    repeat (8) ctrl_edge();
  endtask

  // ---- streaming sources -----------------------------------------------

  task automatic send_command(input logic [15:0] cid, input logic [15:0] host_tag, input logic [2:0] path);
    hq_cmd_valid = 1'b1;
    hq_cmd_data  = 'x;
    hq_cmd_data[15:0]  = cid;
    hq_cmd_data[31:16] = host_tag;
    hq_cmd_data[39:32] = 8'hFF;
    hq_cmd_data[42:40] = path;
    do begin
      @(negedge core_clk);
    end while (hq_cmd_ready !== 1'b1);
    cycles(1);
    hq_cmd_valid = 1'b0;
    hq_cmd_data  = 'x;
  endtask

  task automatic send_completion(input logic [15:0] cid, input logic [2:0] path, input logic [14:0] status);
    xp_cpl_valid = 1'b1;
    xp_cpl_data  = 'x;
    xp_cpl_data[111:96]  = cid;
    xp_cpl_data[112]     = 1'b1;
    xp_cpl_data[127:113] = status;
    xp_cpl_data[130:128] = path;
    do begin
      @(negedge core_clk);
    end while (xp_cpl_ready !== 1'b1);
    cycles(1);
    xp_cpl_valid = 1'b0;
    xp_cpl_data  = 'x;
  endtask

  // ---- sequence --------------------------------------------------------

  initial begin
    core_checking = 1'b0;
    ctrl_checking = 1'b0;
    failures      = 0;
    edges_checked = 0;

    // every flop and memory word starts unknown, data inputs stay unknown
    core_rst_n   = 1'b0;
    ctrl_rst_n   = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 'x;
    xp_cpl_valid = 1'b0;
    xp_cpl_data  = 'x;
    xp_req_ready = 1'b1;
    hq_cmd_valid = 1'b0;
    hq_cmd_data  = 'x;
    hq_ret_ready = 1'b1;
    axi_awvalid  = 1'b0;
    axi_awaddr   = 'x;
    axi_wvalid   = 1'b0;
    axi_wdata    = 'x;
    axi_wstrb    = 'x;
    axi_bready   = 1'b1;
    axi_arvalid  = 1'b0;
    axi_araddr   = 'x;
    axi_rready   = 1'b1;

    // power-up: both resets at their minimum length, or both released
    // together at the longer length (the order in which ctrl_clk restarts
    // only after ctrl_rst_n has gone)
    if ($test$plusargs("together")) begin
      cycles(CTRL_RESET_CYCLES);
      core_rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      core_checking = 1'b1;
      ctrl_checking = 1'b1;
      core_start_ns = $realtime;
      ctrl_start_ns = $realtime;
    end else begin
      cycles(CORE_RESET_CYCLES);
      core_rst_n = 1'b1;
      core_checking = 1'b1;
      core_start_ns = $realtime;
      cycles(CTRL_RESET_CYCLES - CORE_RESET_CYCLES);
      ctrl_rst_n = 1'b1;
      ctrl_checking = 1'b1;
      ctrl_start_ns = $realtime;
    end

    // memory clear
    for (int i = 0; i < CLEAR_TIMEOUT && hq_cmd_ready !== 1'b1; i++)
      cycles(1);
    if (hq_cmd_ready !== 1'b1)
      $display("XCHECK note: hq_cmd_ready not seen within %0d cycles", CLEAR_TIMEOUT);

    // configuration and a little traffic
    axi_write(12'h008, 32'd16);
    axi_write(12'h040, 32'd2);
    axi_read(12'h004);
    axi_read(12'hFFC);
    send_command(16'h1001, 16'hA001, 3'd0);
    send_command(16'h1002, 16'hA002, 3'd1);
    send_command(16'h2013, 16'hA003, 3'd2);
    cycles(20);
    send_completion(16'h1002, 3'd1, 15'd0);
    send_completion(16'h1002, 3'd1, 15'd0);
    send_completion(16'h2013, 3'd2, {8'h0, 3'h3, 4'h0});
    cycles(200);

    // core reset alone
    core_rst_n = 1'b0;
    cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    cycles(300);

    // ctrl reset alone, with a read in flight
    fork
      axi_read(12'h000);
      begin
        cycles(3);
        ctrl_rst_n = 1'b0;
        cycles(CTRL_RESET_CYCLES);
        ctrl_rst_n = 1'b1;
      end
    join
    cycles(40);

    // both resets again
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    cycles(CTRL_RESET_CYCLES - CORE_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    cycles(RUN_CYCLES - 600);

    $display("XCHECK traffic: %0d commands, %0d completions, %0d retirements, %0d requests, %0d AXI responses",
             commands, completions, retirements, requests, axi_responses);
    $display("XCHECK last unknown control value at %0.1f ns, checks from %0.1f ns (core) and %0.1f ns (ctrl)",
             last_unknown_ns, core_start_ns, ctrl_start_ns);
    $display("XCHECK %0d core_clk edges checked, %0d unknown control values", edges_checked, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // ---- watchdog --------------------------------------------------------

  initial begin
    #20000;
    $display("XCHECK watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
