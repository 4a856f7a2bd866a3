// ----------------------------------------------------------------------
// clk_rst.sv : ctrl_clk divider, reset synchronizers, phase
// ----------------------------------------------------------------------

module clk_rst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  input  logic scan_en,
  input  logic slave_idle,
  output logic ctrl_clk,
  output logic ctrl_clk_phase,
  output logic ctrl_rise,
  output logic core_rst,
  output logic ctrl_rst,
  output logic both_rst
);

  // ---- reset synchronizers ---------------------------------------------

  logic ctrl_rst_in_core;
  logic ctrl_rst_sync;

  sync_cell u_core_rst_sync (
    .clk (core_clk),
    .d   (~core_rst_n),
    .q   (core_rst)
  );

  // Seen in the core domain only to find both resets asserted together.
  sync_cell u_ctrl_rst_core_sync (
    .clk (core_clk),
    .d   (~ctrl_rst_n),
    .q   (ctrl_rst_in_core)
  );

  sync_cell u_ctrl_rst_sync (
    .clk (ctrl_clk),
    .d   (~ctrl_rst_n),
    .q   (ctrl_rst_sync)
  );

  // ---- divider ---------------------------------------------------------

  logic divider_enable;
  logic divider_next;
  logic phase;

  // The divider stops only once the AXI4-Lite slave is idle. Its handshake
  // flops clear on both_rst at the next ctrl_clk edge, which a random start
  // state or a transfer in flight may otherwise never get before the stop.
  assign both_rst = core_rst & ctrl_rst_in_core;
  assign divider_next = ~(both_rst & slave_idle) & ~divider_enable;

  always_ff @(posedge core_clk) begin
    divider_enable <= divider_next;
  end

  // The port flop takes the enable's next value, not the enable itself, so
  // that it reads 1 in the core cycle that ends with a ctrl_clk rising edge.
  always_ff @(posedge core_clk) begin
    phase <= divider_next;
  end

  clock_gate u_ctrl_clk_gate (
    .clk         (core_clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  assign ctrl_rise = divider_enable;
  assign ctrl_clk_phase = phase;

  // ---- ctrl reset hold after restart -----------------------------------

  // ctrl_clk stops while both resets are asserted, so the ctrl-domain flops
  // would never see their reset at power-up. The counter holds ctrl_rst for
  // eight core cycles (four ctrl_clk rising edges) after the divider restarts.
  logic [3:0] restart_count;
  logic       ctrl_hold;

  always_ff @(posedge core_clk) begin
    if (both_rst) begin
      restart_count <= 4'd0;
    end else if (ctrl_hold) begin
      restart_count <= restart_count + 4'd1;
    end
  end

  assign ctrl_hold = ~restart_count[3];
  assign ctrl_rst = ctrl_rst_sync | ctrl_hold;

endmodule
