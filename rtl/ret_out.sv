// ----------------------------------------------------------------------
// ret_out.sv : pending payloads and east retirement FIFO
// ----------------------------------------------------------------------

module ret_out
  import mpce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         payload_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] payload_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         payload_room,

  input  logic         ret_valid,
  input  logic [1:0]   ret_kind,
  input  logic [15:0]  ret_host_tag,
  output logic         ret_credit,

  output logic         hq_ret_valid,
  input  logic         hq_ret_ready,
  output logic [127:0] hq_ret_data
);

  localparam int PTR_BITS   = $clog2(PAYLOAD_DEPTH);
  localparam int COUNT_BITS = $clog2(PAYLOAD_DEPTH + 1);

  // The room flag and the west ready are both registered, and a payload
  // then passes two relay stages, so up to four accepted payloads are
  // missing from the count that set the flag.
  localparam int ROOM_LIMIT = PAYLOAD_DEPTH - 4;

  // ---- action decode -------------------------------------------------

  logic retire;
  logic discard;
  logic error;

  assign retire = ret_valid & (ret_kind == RET_RETIRE);
  assign discard = ret_valid & (ret_kind == RET_DISCARD);
  assign error = ret_valid & (ret_kind == RET_ERROR);

  // ---- pending payload queue -----------------------------------------

  // Circular buffer with a read multiplexer. The read pointer is a flop,
  // so the head settles early in the action cycle. The cid field is not
  // kept because a retirement replaces it with the host tag.
  logic [111:0]          payload_mem [PAYLOAD_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] payload_count;
  logic [COUNT_BITS-1:0] payload_count_next;
  logic                  payload_pop;
  logic [111:0]          payload_head;
  logic                  room_q;

  assign payload_pop = retire | discard;
  assign payload_head = payload_mem[read_ptr];
  assign payload_room = room_q;

  always_comb begin
    payload_count_next = payload_count;
    if (payload_valid && !payload_pop) begin
      payload_count_next = payload_count + 1'b1;
    end else if (!payload_valid && payload_pop) begin
      payload_count_next = payload_count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      payload_count <= '0;
      room_q <= 1'b0;
    end else begin
      if (payload_valid) begin
        if (write_ptr == PTR_BITS'(PAYLOAD_DEPTH - 1)) begin
          write_ptr <= '0;
        end else begin
          write_ptr <= write_ptr + 1'b1;
        end
      end

      if (payload_pop) begin
        if (read_ptr == PTR_BITS'(PAYLOAD_DEPTH - 1)) begin
          read_ptr <= '0;
        end else begin
          read_ptr <= read_ptr + 1'b1;
        end
      end

      payload_count <= payload_count_next;
      room_q <= (payload_count_next <= COUNT_BITS'(ROOM_LIMIT));
    end
  end

  always_ff @(posedge core_clk) begin
    if (payload_valid) begin
      payload_mem[write_ptr] <= {payload_data[127:112], payload_data[95:0]};
    end
  end

  // ---- retirement word -----------------------------------------------

  logic         ret_push;
  logic [127:0] ret_word;

  assign ret_push = retire | error;

  logic [127:0] retire_word;
  logic [127:0] error_word;

  assign retire_word = {payload_head[111:96], ret_host_tag, payload_head[95:0]};
  assign error_word = {1'b0, 1'b0, 2'b00, SCT_PATH, SC_HOST_PATH, 1'b0, ret_host_tag, 96'd0};
  assign ret_word = error ? error_word : retire_word;

  // ---- retirement FIFO -----------------------------------------------

  // Shift organisation: slot 0 is the output register on the east port.
  logic [127:0]         fifo_data [RET_DEPTH];
  logic [RET_DEPTH-1:0] fifo_fill;
  logic [RET_DEPTH-1:0] fifo_shifted;
  logic [RET_DEPTH-1:0] fifo_load;
  logic [RET_DEPTH-1:0] fifo_fill_next;
  logic                 fifo_pop;

  assign fifo_pop = fifo_fill[0] & hq_ret_ready;

  always_comb begin
    fifo_shifted = fifo_fill;
    if (fifo_pop) begin
      fifo_shifted = fifo_fill >> 1;
    end

    for (int i = 0; i < RET_DEPTH; i++) begin
      if (i == 0) begin
        fifo_load[i] = ret_push & ~fifo_shifted[i];
      end else begin
        fifo_load[i] = ret_push & ~fifo_shifted[i] & fifo_shifted[i-1];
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

  for (genvar i = 0; i < RET_DEPTH; i++) begin : gen_fifo
    if (i < RET_DEPTH - 1) begin : gen_shift
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= ret_word;
        end else if (fifo_pop) begin
          fifo_data[i] <= fifo_data[i+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge core_clk) begin
        if (fifo_load[i]) begin
          fifo_data[i] <= ret_word;
        end
      end
    end
  end

  assign hq_ret_valid = fifo_fill[0];
  assign hq_ret_data = fifo_data[0];

  // ---- credit return -------------------------------------------------

  // A FIFO pop and a discard can fall in one cycle, so credits wait in a
  // small count and leave as one registered pulse a cycle.
  localparam int CREDIT_BITS = $clog2(RET_DEPTH + 2);

  logic [CREDIT_BITS-1:0] credit_waiting;
  logic [CREDIT_BITS-1:0] credit_total;
  logic                   credit_q;

  assign credit_total = credit_waiting + CREDIT_BITS'(fifo_pop) + CREDIT_BITS'(discard);
  assign ret_credit = credit_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_waiting <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= (credit_total != '0);
      if (credit_total != '0) begin
        credit_waiting <= credit_total - 1'b1;
      end else begin
        credit_waiting <= '0;
      end
    end
  end

  // ---- checks --------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (core_rst)
    !payload_pop || (payload_count != '0));

  assert property (@(posedge core_clk) disable iff (core_rst)
    !payload_valid || payload_pop || (payload_count != COUNT_BITS'(PAYLOAD_DEPTH)));

  assert property (@(posedge core_clk) disable iff (core_rst)
    !ret_push || fifo_pop || !fifo_fill[RET_DEPTH-1]);

  assert property (@(posedge core_clk) disable iff (core_rst)
    !ret_valid || (ret_kind != 2'd3));

endmodule
