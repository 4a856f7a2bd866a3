// ----------------------------------------------------------------------
// req_out.sv : west reissue and cancel FIFO
// ----------------------------------------------------------------------

module req_out
  import mpce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_credit,

  output logic        xp_req_valid,
  input  logic        xp_req_ready,
  output logic [63:0] xp_req_data
);

  // ---- request FIFO --------------------------------------------------

  // Shift organisation: slot 0 is the output register on the west port.
  // A push is never refused because cmd_pipe holds REQ_DEPTH credits.
  logic [63:0]          fifo_data [REQ_DEPTH];
  logic [REQ_DEPTH-1:0] fifo_fill;
  logic [REQ_DEPTH-1:0] fifo_shifted;
  logic [REQ_DEPTH-1:0] fifo_load;
  logic [REQ_DEPTH-1:0] fifo_fill_next;
  logic                 fifo_pop;

  assign fifo_pop = fifo_fill[0] & xp_req_ready;

  always_comb begin
    fifo_shifted = fifo_fill;
    if (fifo_pop) begin
      fifo_shifted = fifo_fill >> 1;
    end

    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (i == 0) begin
        fifo_load[i] = req_valid & ~fifo_shifted[i];
      end else begin
        fifo_load[i] = req_valid & ~fifo_shifted[i] & fifo_shifted[i-1];
      end
    end

    fifo_fill_next = fifo_shifted | fifo_load;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_fill <= '0;
    end else begin
      fifo_fill <= fifo_fill_next;
    end
  end

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : gen_fifo
    if (i < REQ_DEPTH - 1) begin : gen_shift
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= req_data;
        end else if (fifo_pop) begin
          fifo_data[i] <= fifo_data[i+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= req_data;
        end
      end
    end
  end

  assign xp_req_valid = fifo_fill[0];
  assign xp_req_data = fifo_data[0];

  // ---- credit return -------------------------------------------------

  // Registered so that the west ready input does not cross to cmd_pipe
  // in the same cycle.
  logic credit_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= fifo_pop;
    end
  end

  assign req_credit = credit_q;

  // ---- checks --------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (core_rst)
    !req_valid || fifo_pop || !fifo_fill[REQ_DEPTH-1]);

endmodule
