// ----------------------------------------------------------------------
// axil_regs.sv : AXI4-Lite slave and register file
// ----------------------------------------------------------------------

module axil_regs (
  input  logic         ctrl_clk,
  input  logic         ctrl_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         ctrl_rise,
  input  logic         both_rst,
  output logic         slave_idle,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_wvalid,
  output logic         axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         init_busy,
  input  logic [7:0]   stat_health,
  input  logic [12:0]  stat_ref_count,
  input  logic [4:0]   stat_scan_lag,
  input  logic [9:0]   stat_now,
  input  logic [127:0] stat_type3_count,

  output logic [15:0]  cfg_tick,
  output logic [2:0]   cfg_attempt_limit,
  output logic [7:0]   cfg_path_enable,
  output logic [79:0]  cfg_timeout,
  output logic [7:0]   health_set
);

  // ---- register map ----------------------------------------------------

  localparam logic [9:0]  WORD_ID            = 10'd0;
  localparam logic [9:0]  WORD_STATUS        = 10'd1;
  localparam logic [9:0]  WORD_TICK          = 10'd2;
  localparam logic [9:0]  WORD_ATTEMPT_LIMIT = 10'd3;
  localparam logic [9:0]  WORD_PATH_ENABLE   = 10'd4;
  localparam logic [9:0]  WORD_PATH_HEALTH   = 10'd5;
  localparam logic [9:0]  WORD_REF_COUNT     = 10'd6;
  localparam logic [9:0]  WORD_SCAN_LAG      = 10'd7;
  localparam logic [9:0]  WORD_NOW           = 10'd8;
  localparam logic [6:0]  WORD_TIMEOUT_BASE  = 7'd2;
  localparam logic [6:0]  WORD_TYPE3_BASE    = 7'd3;

  localparam logic [31:0] ID_VALUE           = 32'h4D50_4345;
  localparam logic [15:0] TICK_MIN           = 16'd16;
  localparam logic [9:0]  TIMEOUT_MIN        = 10'd1;
  localparam logic [9:0]  TIMEOUT_MAX        = 10'd1000;
  localparam logic [9:0]  TIMEOUT_RESET      = 10'd100;
  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  // ==== ctrl_clk domain: AXI4-Lite slave ================================

  logic        write_accept;
  logic        read_accept;
  logic        write_request;
  logic        read_request;
  logic        bvalid;
  logic        rvalid;
  logic        bresp_error;
  logic        rresp_error;
  logic [9:0]  access_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [31:0] read_data;

  logic        slave_rst;
  logic        file_rst_delay;
  logic        file_rst;
  logic        idle;
  logic        accept_allowed;
  logic        write_pending;
  logic        word_mapped;
  logic        access_error;
  logic [31:0] read_value;

  // ---- reset alignment -------------------------------------------------

  // A ready decided at a ctrl_clk edge stays up for one ctrl_clk cycle, while
  // either reset can rise at that same edge. The slave and the register file
  // therefore take their resets one ctrl_clk cycle (two core cycles) after
  // ctrl_rst and core_rst, and a ready is only raised when neither reset is
  // asserted or on its way, so no ready overlaps a reset.
  always_ff @(posedge ctrl_clk) begin
    slave_rst <= ctrl_rst;
  end

  always_ff @(posedge core_clk) begin
    file_rst_delay <= core_rst;
    file_rst       <= file_rst_delay;
  end

  assign accept_allowed = ~ctrl_rst & ~core_rst & ~file_rst_delay & ~file_rst;

  // ---- handshakes ------------------------------------------------------

  assign idle = ~(write_accept | read_accept | write_request | read_request | bvalid | rvalid);
  assign slave_idle = idle;
  assign write_pending = axi_awvalid | axi_wvalid;
  assign access_error = ~word_mapped | file_rst;

  // A write needs AW and W together, and a read waits while either write
  // channel is valid, so a write goes first when both are pending. The
  // handshakes also clear on both_rst, because ctrl_clk stops in a reset of
  // both domains before slave_rst can rise.
  always_ff @(posedge ctrl_clk) begin
    if (slave_rst | both_rst) begin
      write_accept  <= 1'b0;
      read_accept   <= 1'b0;
      write_request <= 1'b0;
      read_request  <= 1'b0;
      bvalid        <= 1'b0;
      rvalid        <= 1'b0;
    end else begin
      write_accept  <= idle & accept_allowed & axi_awvalid & axi_wvalid;
      read_accept   <= idle & accept_allowed & axi_arvalid & ~write_pending;
      write_request <= write_accept & axi_awvalid & axi_wvalid;
      read_request  <= read_accept & axi_arvalid;

      if (write_request) begin
        bvalid <= 1'b1;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end

      if (read_request) begin
        rvalid <= 1'b1;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // address and data capture
  always_ff @(posedge ctrl_clk) begin
    if (write_accept) begin
      access_word  <= axi_awaddr[11:2];
      write_data   <= axi_wdata[15:0];
      write_strobe <= axi_wstrb[1:0];
    end else if (read_accept) begin
      access_word  <= axi_araddr[11:2];
    end
  end

  // response capture
  always_ff @(posedge ctrl_clk) begin
    if (write_request) begin
      bresp_error <= access_error;
    end
    if (read_request) begin
      rresp_error <= access_error;
      read_data   <= access_error ? 32'd0 : read_value;
    end
  end

  assign axi_awready = write_accept;
  assign axi_wready  = write_accept;
  assign axi_arready = read_accept;
  assign axi_bvalid  = bvalid;
  assign axi_bresp   = bresp_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rvalid  = rvalid;
  assign axi_rdata   = read_data;
  assign axi_rresp   = rresp_error ? RESP_SLVERR : RESP_OKAY;

  // ==== core_clk domain: register file ==================================

  logic [15:0] tick;
  logic [2:0]  attempt_limit;
  logic [7:0]  path_enable;
  logic [9:0]  timeout [8];

  logic        write_take;
  logic [15:0] write_mask;
  logic [15:0] tick_merged;
  logic [9:0]  timeout_merged;
  logic [7:0]  byte_merged;

  // Both domains share core_clk edges, and ctrl_rise marks the core cycle
  // that ends on a ctrl_clk edge, so a request held for one ctrl_clk cycle
  // is taken exactly once. A slave reset at that edge drops the request on
  // both sides.
  assign write_take = write_request & ctrl_rise & ~slave_rst;

  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    tick_merged    = (tick & ~write_mask) | (write_data & write_mask);
    timeout_merged = (timeout[access_word[2:0]] & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
    byte_merged    = write_strobe[0] ? write_data[7:0] : 8'd0;
  end

  // word decode
  assign word_mapped = (access_word[9:5] == 5'd0) & (access_word[4] | (access_word[3:0] <= WORD_NOW[3:0]));

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (file_rst) begin
      tick          <= TICK_MIN;
      attempt_limit <= 3'd3;
      path_enable   <= 8'hFF;
      for (int p = 0; p < 8; p++) begin
        timeout[p] <= TIMEOUT_RESET;
      end
    end else if (write_take) begin
      if (access_word == WORD_TICK) begin
        tick <= (tick_merged < TICK_MIN) ? TICK_MIN : tick_merged;
      end
      if (access_word == WORD_ATTEMPT_LIMIT & write_strobe[0]) begin
        attempt_limit <= write_data[2:0];
      end
      if (access_word == WORD_PATH_ENABLE & write_strobe[0]) begin
        path_enable <= write_data[7:0];
      end
      if (access_word[9:3] == WORD_TIMEOUT_BASE) begin
        if (timeout_merged < TIMEOUT_MIN) begin
          timeout[access_word[2:0]] <= TIMEOUT_MIN;
        end else if (timeout_merged > TIMEOUT_MAX) begin
          timeout[access_word[2:0]] <= TIMEOUT_MAX;
        end else begin
          timeout[access_word[2:0]] <= timeout_merged;
        end
      end
    end
  end

  // health set pulses
  always_ff @(posedge core_clk) begin
    if (file_rst) begin
      health_set <= 8'd0;
    end else if (write_take & (access_word == WORD_PATH_HEALTH)) begin
      health_set <= byte_merged;
    end else begin
      health_set <= 8'd0;
    end
  end

  assign cfg_tick          = tick;
  assign cfg_attempt_limit = attempt_limit;
  assign cfg_path_enable   = path_enable;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      cfg_timeout[10*p +: 10] = timeout[p];
    end
  end

  // ---- read mux --------------------------------------------------------

  // STATUS bit 1 is the late-completion flag's place and reads 0 here. The
  // read_data[1] flop it would use already serves the other registers.
  always_comb begin
    read_value = 32'd0;
    if (access_word[9:3] == WORD_TIMEOUT_BASE) begin
      read_value[9:0] = timeout[access_word[2:0]];
    end else if (access_word[9:3] == WORD_TYPE3_BASE) begin
      read_value[15:0] = stat_type3_count[16*access_word[2:0] +: 16];
    end else begin
      case (access_word)
        WORD_ID:            read_value = ID_VALUE;
        WORD_STATUS:        read_value[0] = ~init_busy;
        WORD_TICK:          read_value[15:0] = tick;
        WORD_ATTEMPT_LIMIT: read_value[2:0] = attempt_limit;
        WORD_PATH_ENABLE:   read_value[7:0] = path_enable;
        WORD_PATH_HEALTH:   read_value[7:0] = stat_health;
        WORD_REF_COUNT:     read_value[12:0] = stat_ref_count;
        WORD_SCAN_LAG:      read_value[4:0] = stat_scan_lag;
        WORD_NOW:           read_value[9:0] = stat_now;
        default:            read_value = 32'd0;
      endcase
    end
  end

endmodule
