// Two-stage synchronizer for a level that comes from another clock domain.
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,          // synchronous, active high; tie low for a reset synchronizer
  input  logic async_in,
  output logic sync_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      sync <= RESET_VALUE;
    end else begin
      meta <= async_in;
      sync <= meta;
    end
  end

  assign sync_out = sync;

endmodule
