`timescale 1ns / 1ps
module residue_store (clk, rd);
  input clk;
  output [255:0] rd;
`ifdef WIDE_STORE
  wire unused;
`endif
  fakeram7_256x256 u_mem (
    .clk(clk),
    .rd_out(rd)
  );
endmodule
