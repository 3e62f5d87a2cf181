// Residue store half: one 256x128 macro with its read data registered beside it.
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,      // the whole row; the macro has no write mask
  output logic [127:0] rdata       // valid the second cycle after the read is presented
);

  logic [127:0] macro_rdata;
  logic         read_issued;
  logic         read_clk;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ce & !we;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
