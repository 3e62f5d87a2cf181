// Corrects one XGEM header candidate and gives the lane of the header that follows it.
module xgem_hdr_dec #(
  parameter int START_LANE = 0          // -1 for the candidate that straddles the previous word
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        cand_valid,
  input  logic [63:0] cand,
  input  logic [3:0]  cand_port,        // port of the word, read only by the straddled candidate
  input  logic [31:0] next_tail,        // last lane of the word, read only by the straddled candidate
  output logic [1:0]  hdr_status,       // 0 clean, 1 corrected, 2 uncorrectable
  output logic [13:0] hdr_pli,
  output logic [1:0]  hdr_key,
  output logic [15:0] hdr_port_id,
  output logic        hdr_lf,
  output logic [12:0] hdr_next_lane     // lane of the next header, counted from byte 0 of this word
);

  localparam int STAGES = 2;            // cand_valid to outputs, in core_clk cycles
  localparam int PORTS = 16;

  localparam logic [1:0] CLEAN = 2'd0;
  localparam logic [1:0] CORRECTED = 2'd1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;

  // START_LANE + 2 + ceil(PLI / 4) is taken as one sum shifted right by two.
  localparam int LANE_OFFSET = 4 * (START_LANE + 2) + 3;

  // GF(64) ARITHMETIC, x^6 + x + 1
  function automatic logic [5:0] gf_times_alpha(logic [5:0] value);
    return {value[4:1], value[0] ^ value[5], value[5]};
  endfunction

  function automatic logic [5:0] gf_alpha_power(int exponent);
    logic [5:0] value;
    value = 6'd1;
    for (int step = 0; step < exponent % 63; step++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  function automatic logic [5:0] gf_multiply(logic [5:0] a, logic [5:0] b);
    logic [5:0] product;
    product = '0;
    for (int i = 5; i >= 0; i--)
      product = gf_times_alpha(product) ^ (a & {6{b[i]}});
    return product;
  endfunction

  function automatic logic gf_trace(logic [5:0] value);
    logic [5:0] term;
    logic [5:0] sum;
    term = value;
    sum = value;
    for (int step = 1; step < 6; step++) begin
      term = gf_multiply(term, term);
      sum = sum ^ term;
    end
    return sum[0];
  endfunction

  // CONSTANT TABLES
  // Header bit b, from 1 to 63, is the coefficient of x^(b-1), and bit 0 is the overall parity.
  function automatic logic [5:0][63:0] syndrome_masks(int power);
    logic [5:0][63:0] masks;
    logic [5:0] term;
    masks = '0;
    for (int position = 1; position < 64; position++) begin
      term = gf_alpha_power(power * (position - 1));
      for (int k = 0; k < 6; k++)
        masks[k][position] = term[k];
    end
    return masks;
  endfunction

  function automatic logic [63:0][5:0] power_table(int power);
    logic [63:0][5:0] table_values;
    table_values = '0;
    for (int exponent = 0; exponent < 63; exponent++)
      table_values[gf_alpha_power(exponent)] = gf_alpha_power(power * exponent);
    return table_values;
  endfunction

  // Row k of position b selects the bits of S1 whose sum is bit k of S1 X^2 + S1^2 X, X = alpha^(b-1).
  function automatic logic [63:0][5:0][5:0] locator_maps();
    logic [63:0][5:0][5:0] maps;
    logic [5:0] location;
    logic [5:0] basis;
    logic [5:0] column;
    maps = '0;
    for (int position = 1; position < 64; position++) begin
      location = gf_alpha_power(position - 1);
      for (int i = 0; i < 6; i++) begin
        basis = 6'd1 << i;
        column = gf_multiply(basis, gf_multiply(location, location)) ^ gf_multiply(gf_multiply(basis, basis), location);
        for (int k = 0; k < 6; k++)
          maps[position][k][i] = column[k];
      end
    end
    return maps;
  endfunction

  // Row i selects the bits of W that give Tr(alpha^i W).
  function automatic logic [5:0][5:0] trace_form();
    logic [5:0][5:0] form;
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 6; k++)
        form[i][k] = gf_trace(gf_alpha_power(i + k));
    return form;
  endfunction

  localparam logic [5:0][63:0] SYNDROME1_MASKS = syndrome_masks(1);
  localparam logic [5:0][63:0] SYNDROME3_MASKS = syndrome_masks(3);
  localparam logic [63:0][5:0] CUBE = power_table(3);
  localparam logic [63:0][5:0] INVERSE_CUBE = power_table(60);
  localparam logic [63:0][5:0][5:0] LOCATOR_MAPS = locator_maps();
  localparam logic [5:0][5:0] TRACE_FORM = trace_form();

  // S1 SYNDROMES
  typedef struct packed {
    logic [5:0] syndrome1;
    logic [5:0] syndrome3;
    logic       parity;
  } share_t;                            // share of the straddled candidate's upper half

  logic [5:0] syndrome1;
  logic [5:0] syndrome3;
  logic       parity;

  if (START_LANE < 0) begin : g_straddled
    // The upper half of this candidate is the last lane of the port's previous word. Its share
    // of the syndromes and parity is worked out when that lane arrives and kept per port, so
    // the 16:1 read by port feeds one XOR here rather than the syndrome trees.
    share_t                 next_share;
    share_t [PORTS-1:0]     shares;
    share_t                 upper;

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        next_share.syndrome1[k] = ^(next_tail & SYNDROME1_MASKS[k][63:32]);
        next_share.syndrome3[k] = ^(next_tail & SYNDROME3_MASKS[k][63:32]);
      end
      next_share.parity = ^next_tail;
    end

    for (genvar port = 0; port < PORTS; port++) begin : g_share
      logic   share_clk;
      share_t port_share;

      clock_gate u_share_gate (
        .clk         (core_clk),
        .enable      ((cand_valid && cand_port == 4'(port)) || rst),
        .test_enable (test_enable),
        .gated_clk   (share_clk)
      );

      always_ff @(posedge share_clk) begin
        port_share <= next_share;
      end

      assign shares[port] = port_share;
    end

    assign upper = shares[cand_port];

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        syndrome1[k] = ^(cand[31:0] & SYNDROME1_MASKS[k][31:0]) ^ upper.syndrome1[k];
        syndrome3[k] = ^(cand[31:0] & SYNDROME3_MASKS[k][31:0]) ^ upper.syndrome3[k];
      end
      parity = ^cand[31:0] ^ upper.parity;
    end
  end else begin : g_whole
    always_comb begin
      for (int k = 0; k < 6; k++) begin
        syndrome1[k] = ^(cand & SYNDROME1_MASKS[k]);
        syndrome3[k] = ^(cand & SYNDROME3_MASKS[k]);
      end
      parity = ^cand;
    end
  end

  logic        s1_valid;
  logic        s1_clk;
  logic [5:0]  s1_syndrome1;
  logic [5:0]  s1_residual;             // S3 + S1^3, zero for a single error
  logic [5:0]  s1_inverse_cube;         // S1^-3
  logic        s1_parity;
  logic [13:0] s1_pli;
  logic [1:0]  s1_key;
  logic [15:0] s1_port_id;
  logic        s1_lf;

  always_ff @(posedge core_clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= cand_valid;
  end

  clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (cand_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_syndrome1 <= syndrome1;
    s1_residual <= syndrome3 ^ CUBE[syndrome1];
    s1_inverse_cube <= INVERSE_CUBE[syndrome1];
    s1_parity <= parity;
    s1_pli <= cand[63:50];
    s1_key <= cand[49:48];
    s1_port_id <= cand[47:32];
    s1_lf <= cand[13];
  end

  // S2 ERROR LOCATOR
  // With S1 nonzero, S1 X^2 + S1^2 X + S3 + S1^3 is the locator polynomial times S1 X^2, so
  // it vanishes at the location of a single error and at both locations of a double error.
  logic             syndrome1_nonzero;
  logic             residual_nonzero;
  logic [63:1][5:0] locator;
  logic [63:1]      flip;

  assign syndrome1_nonzero = |s1_syndrome1;
  assign residual_nonzero = |s1_residual;

  always_comb begin
    for (int position = 1; position < 64; position++) begin
      for (int k = 0; k < 6; k++)
        locator[position][k] = ^(s1_syndrome1 & LOCATOR_MAPS[position][k]) ^ s1_residual[k];
      flip[position] = syndrome1_nonzero && locator[position] == 6'd0;
    end
  end

  // S2 DECISION
  // The overall parity tells odd from even error counts. S1 = 0 with S3 != 0, S3 != S1^3 with odd
  // parity, and an even count with no two locations (trace of (S3 + S1^3) / S1^3 not zero) are
  // three errors or more.
  logic       trace;
  logic [1:0] status;

  always_comb begin
    trace = 1'b0;
    for (int i = 0; i < 6; i++)
      trace = trace ^ (s1_residual[i] & ^(s1_inverse_cube & TRACE_FORM[i]));
  end

  always_comb begin
    if (!syndrome1_nonzero && !residual_nonzero)
      status = s1_parity ? CORRECTED : CLEAN;
    else if (!syndrome1_nonzero)
      status = UNCORRECTABLE;
    else if (!residual_nonzero)
      status = CORRECTED;
    else if (!s1_parity && !trace)
      status = CORRECTED;
    else
      status = UNCORRECTABLE;
  end

  // S2 FIELDS AND NEXT HEADER
  logic [13:0] pli;
  logic [14:0] lane_sum;

  assign pli = s1_pli ^ flip[63:50];
  assign lane_sum = {1'b0, pli} + 15'(LANE_OFFSET);

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s1_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    hdr_status <= status;
    hdr_pli <= pli;
    hdr_key <= s1_key ^ flip[49:48];
    hdr_port_id <= s1_port_id ^ flip[47:32];
    hdr_lf <= s1_lf ^ flip[13];
    hdr_next_lane <= lane_sum[14:2];
  end

endmodule
