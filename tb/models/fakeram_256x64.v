// ----------------------------------------------------------------------
// fakeram_256x64.v : four-state simulation model of the SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer    word;

  // Unknown controls corrupt the whole array and the output, as in the kit
  // model. A write replaces the word, and the read returns the old word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= 64'bx;
      rd_out <= 64'bx;
    end else if (ce_in === 1'b1) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 64'bx;
      rd_out <= 64'bx;
    end
  end

endmodule
