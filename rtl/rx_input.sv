// Input word flops, the last lane of each port's previous word, and the delay to the decoder outputs.
module rx_input (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_port,
  input  logic         in_sob,
  input  logic         in_eob,
  output logic         s0_valid,
  output logic         s0_sob,
  output logic         s0_eob,
  output logic [3:0]   s0_port,
  output logic [255:0] s0_data,
  output logic [31:0]  s0_tail,       // lane 7 of the previous valid word of s0_port
  output logic         s2_valid,
  output logic         s2_sob,
  output logic         s2_eob,
  output logic [3:0]   s2_port,
  output logic [255:0] s2_data,
  output logic [31:0]  s2_tail
);

  localparam int PORTS = 16;

  // S0 INPUT FLOPS
  always_ff @(posedge core_clk) begin
    if (rst)
      s0_valid <= 1'b0;
    else
      s0_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    s0_sob <= in_sob;
    s0_eob <= in_eob;
    s0_port <= in_port;
    s0_data <= in_data;
  end

  // PER-PORT TAILS
  // A tail is written at the end of its word's S0 cycle, so a word of the same port in the
  // next cycle reads the updated tail without a bypass.
  logic [PORTS-1:0][31:0] tail;

  for (genvar port = 0; port < PORTS; port++) begin : g_tail
    logic        tail_write;
    logic        tail_clk;
    logic [31:0] tail_word;

    assign tail_write = s0_valid && s0_port == 4'(port);

    clock_gate u_tail_gate (
      .clk         (core_clk),
      .enable      (tail_write || rst),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_word <= s0_data[31:0];
    end

    assign tail[port] = tail_word;
  end

  assign s0_tail = tail[s0_port];

  // S1 AND S2 DELAY
  logic         s1_valid;
  logic         s1_sob;
  logic         s1_eob;
  logic [3:0]   s1_port;
  logic [255:0] s1_data;
  logic [31:0]  s1_tail;
  logic         s1_clk;
  logic         s2_clk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (s0_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_sob <= s0_sob;
    s1_eob <= s0_eob;
    s1_port <= s0_port;
    s1_data <= s0_data;
    s1_tail <= s0_tail;
  end

  clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s1_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_sob <= s1_sob;
    s2_eob <= s1_eob;
    s2_port <= s1_port;
    s2_data <= s1_data;
    s2_tail <= s1_tail;
  end

endmodule
