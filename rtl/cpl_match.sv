// ----------------------------------------------------------------------
// cpl_match.sv : west completion FIFO and payload relay
// ----------------------------------------------------------------------

module cpl_match
  import mpce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         xp_cpl_valid,
  output logic         xp_cpl_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [135:0] xp_cpl_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         init_busy,
  input  logic         payload_room,
  input  logic [1:0]   cpl_room,

  output logic         cpl_valid,
  input  logic         cpl_pop,
  output logic         cpl_taken,
  output logic [15:0]  cpl_cid,
  output logic [2:0]   cpl_path,
  output logic [14:0]  cpl_status,

  output logic         payload_valid,
  output logic [127:0] payload_data
);

  // The FIFO keeps only what the decision needs (status, cid, path).
  // The CQE itself leaves for the east edge in the cycle it is accepted.
  localparam int CPL_BITS = 34;

  logic accept;

  // ---- completion FIFO -----------------------------------------------

  // Shift organisation: slot 0 is the head seen by the issue arbiter.
  logic [CPL_BITS-1:0]   fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_fill;
  logic [FIFO_DEPTH-1:0] fifo_shifted;
  logic [FIFO_DEPTH-1:0] fifo_load;
  logic [FIFO_DEPTH-1:0] fifo_fill_next;
  logic                  fifo_pop;
  logic [CPL_BITS-1:0]   fifo_in;
  logic                  ready_q;

  assign xp_cpl_ready = ready_q;
  assign accept = xp_cpl_valid & ready_q;
  assign fifo_pop = cpl_pop & fifo_fill[0];
  assign fifo_in = {xp_cpl_data[130:128], xp_cpl_data[127:113], xp_cpl_data[111:96]};

  always_comb begin
    fifo_shifted = fifo_fill;
    if (fifo_pop) begin
      fifo_shifted = fifo_fill >> 1;
    end

    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (i == 0) begin
        fifo_load[i] = accept & ~fifo_shifted[i];
      end else begin
        fifo_load[i] = accept & ~fifo_shifted[i] & fifo_shifted[i-1];
      end
    end

    fifo_fill_next = fifo_shifted | fifo_load;
  end

  // Ready is registered for the west port budget. The payload room flag
  // is itself registered in ret_out, and its threshold covers both. The
  // credit room from cmd_pipe is read one cycle ahead, so an acceptance
  // in this cycle selects the stricter of its two thresholds.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_fill <= '0;
      ready_q <= 1'b0;
    end else begin
      fifo_fill <= fifo_fill_next;
      ready_q <= ~init_busy & payload_room & ~fifo_fill_next[FIFO_DEPTH-1]
                 & (accept ? cpl_room[1] : cpl_room[0]);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_fifo
    if (i < FIFO_DEPTH - 1) begin : gen_shift
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= fifo_in;
        end else if (fifo_pop) begin
          fifo_data[i] <= fifo_data[i+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= fifo_in;
        end
      end
    end
  end

  // ---- head to the issue arbiter -------------------------------------

  assign cpl_valid = fifo_fill[0];
  assign cpl_cid = fifo_data[0][15:0];
  assign cpl_status = fifo_data[0][30:16];
  assign cpl_path = fifo_data[0][33:31];

  // ---- payload relay -------------------------------------------------

  // Two stages: capture at the west port, then one relay halfway to the
  // east edge. Data flops load every cycle and the valid bit qualifies.
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         relay_valid;
  logic [127:0] relay_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      capture_valid <= 1'b0;
      relay_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
      relay_valid <= capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_data <= xp_cpl_data[127:0];
    relay_data <= capture_data;
  end

  assign cpl_taken = capture_valid;
  assign payload_valid = relay_valid;
  assign payload_data = relay_data;

endmodule
