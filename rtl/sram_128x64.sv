// PLOAMu message memory: one 128x64 macro with its read data registered beside it.
module sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata         // valid the second cycle after the read is presented
);

  logic [63:0] macro_rdata;
  logic        read_issued;
  logic        read_clk;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      read_issued <= 1'b0;
    else
      read_issued <= ce && !we;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued || rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
