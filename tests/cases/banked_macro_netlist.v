module residue_store (clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [255:0] wd;
  output [255:0] rd;

  fakeram_256x128 u_mem_lo (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd[127:0]),
    .rd_out(rd[127:0])
  );
  fakeram_256x128 u_mem_hi (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd[255:128]),
    .rd_out(rd[255:128])
  );
endmodule
