// ----------------------------------------------------------------------
// bank_port.sv : command-map bank with write queue
// ----------------------------------------------------------------------

module bank_port
  import mpce_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        init_busy,
  input  logic [7:0]  init_word,

  input  logic        bank_req_valid,
  input  logic [3:0]  bank_req_bank,
  input  logic [7:0]  bank_req_word,

  input  logic        wb_valid,
  input  logic [3:0]  wb_bank,
  input  logic [7:0]  wb_word,
  input  logic [63:0] wb_data,

  input  logic        iw_valid,
  input  logic [3:0]  iw_bank,
  input  logic [7:0]  iw_word,
  input  logic [63:0] iw_data,

  output logic [63:0] read_data,
  output logic        read_valid,
  output logic        credit
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t advance(pointer_t pointer);
    if (int'(pointer) == FIFO_DEPTH - 1)
      return '0;
    return pointer + pointer_t'(1);
  endfunction

  // ---------------------------------------------------------------------
  // Write select
  // ---------------------------------------------------------------------

  // An intake write is never accepted for the bank being decided, so the
  // two buses never write one bank in the same cycle and one select in
  // front of the queue serves every entry.
  logic        read_request;
  logic        wb_enqueue;
  logic        iw_enqueue;
  logic        write_valid;
  logic [7:0]  write_word;
  logic [63:0] write_data;

  assign read_request = bank_req_valid && bank_req_bank == 4'(BANK);
  assign wb_enqueue   = wb_valid && wb_bank == 4'(BANK);
  assign iw_enqueue   = iw_valid && iw_bank == 4'(BANK);
  assign write_valid  = wb_enqueue || iw_enqueue;
  assign write_word   = wb_enqueue ? wb_word : iw_word;
  assign write_data   = wb_enqueue ? wb_data : iw_data;

  // ---------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------

  logic [FIFO_DEPTH-1:0] entry_valid;
  logic [FIFO_DEPTH-1:0] entry_latest;
  logic [7:0]            entry_word [FIFO_DEPTH];
  logic [63:0]           entry_data [FIFO_DEPTH];
  pointer_t              head;
  pointer_t              tail;
  logic                  drain;

  assign drain = !read_request && !init_busy && entry_valid[head];

  // queue pointers and flags
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head         <= '0;
      tail         <= '0;
      entry_valid  <= '0;
      entry_latest <= '0;
    end else begin
      if (drain)
        head <= advance(head);
      if (write_valid)
        tail <= advance(tail);

      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (drain && pointer_t'(i) == head)
          entry_valid[i] <= 1'b0;
        if (write_valid && entry_word[i] == write_word)
          entry_latest[i] <= 1'b0;
        if (write_valid && pointer_t'(i) == tail) begin
          entry_valid[i]  <= 1'b1;
          entry_latest[i] <= 1'b1;
        end
      end
    end
  end

  // queue contents
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (write_valid && pointer_t'(i) == tail) begin
        entry_word[i] <= write_word;
        entry_data[i] <= write_data;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Request register and queued-write match
  // ---------------------------------------------------------------------

  // Only the newest write to a word keeps its latest flag, so at most one
  // entry matches and the select stays one-hot without an age priority.
  logic [FIFO_DEPTH-1:0] match;

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++)
      match[i] = entry_valid[i] && entry_latest[i] && entry_word[i] == bank_req_word;
  end

  logic                  port_enable;
  logic                  port_write;
  logic [7:0]            port_word;
  logic                  port_read;
  logic [FIFO_DEPTH-1:0] port_select;
  logic [FIFO_DEPTH-1:0] port_drain;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_read   <= 1'b0;
      port_drain  <= '0;
      credit      <= 1'b0;
    end else begin
      port_enable <= read_request || init_busy || drain;
      port_write  <= !read_request && (init_busy || drain);
      port_read   <= read_request;
      credit      <= drain;
      for (int i = 0; i < FIFO_DEPTH; i++)
        port_drain[i] <= drain && pointer_t'(i) == head;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_request)
      port_word <= bank_req_word;
    else if (init_busy)
      port_word <= init_word;
    else
      port_word <= entry_word[head];

    port_select <= read_request ? match : '0;
  end

  // Write data come straight from the drained entry, because its slot is
  // refilled two edges after the SRAM edge at the earliest (credit count,
  // intake, bus register, enqueue). No select is set during the clear, so
  // the clear writes zeros.
  logic [63:0] port_data;

  always_comb begin
    port_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++)
      port_data = port_data | ({64{port_drain[i]}} & entry_data[i]);
  end

  // ---------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------

  logic [63:0] sram_data;

  sram_256x64 u_sram (
    .clk   (core_clk),
    .ce    (port_enable),
    .we    (port_write),
    .addr  (port_word),
    .wdata (port_data),
    .rdata (sram_data)
  );

  // ---------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------

  logic                  pending_read;
  logic                  pending_sram;
  logic [FIFO_DEPTH-1:0] pending_select;
  logic [63:0]           queue_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending_read <= 1'b0;
      pending_sram <= 1'b0;
    end else begin
      pending_read <= port_read;
      pending_sram <= port_read && port_select == '0;
    end
  end

  always_ff @(posedge core_clk)
    pending_select <= port_select;

  // The matched entry keeps its data until this edge: it can drain at the
  // SRAM edge at the earliest, and its slot is refilled three edges later.
  always_comb begin
    queue_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++)
      queue_data = queue_data | ({64{pending_select[i]}} & entry_data[i]);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      read_valid <= 1'b0;
    else
      read_valid <= pending_read;
  end

  // Zero when idle, because the decision ORs all banks. The select is
  // empty unless a read matched, so the queue term needs no gate.
  always_ff @(posedge core_clk)
    read_data <= queue_data | ({64{pending_sram}} & sram_data);

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  // one write a cycle, and never into a full queue
  assert property (@(posedge core_clk) disable iff (core_rst)
    !(wb_enqueue && iw_enqueue));

  assert property (@(posedge core_clk) disable iff (core_rst)
    !(write_valid && entry_valid[tail]));

endmodule
