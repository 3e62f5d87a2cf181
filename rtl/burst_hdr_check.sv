// Burst header correction, BIP-32 prefixes and DBRu CRC-8 checks for every lane of a word.
module burst_hdr_check (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [255:0] word,
  output logic [1:0]   bh_status,        // 0 clean, 1 corrected, 2 uncorrectable
  output logic [9:0]   bh_onu_id,
  output logic [31:0]  bip_fold [8],     // XOR of lanes 0 to k
  output logic [7:0]   crc_ok            // lane k is a DBRu with a good CRC-8
);

  localparam logic [1:0] CLEAN = 2'd0;
  localparam logic [1:0] CORRECTED = 2'd1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;

  localparam logic [7:0] CRC_POLYNOMIAL = 8'h07;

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

  // CONSTANT TABLES
  // Header bit b, from 1 to 31, is the coefficient of x^(b-1), and bit 0 is the overall parity.
  // Positions 31 to 62 of the code are shortened away.
  function automatic logic [5:0][31:0] syndrome_masks(int power);
    logic [5:0][31:0] masks;
    logic [5:0] term;
    masks = '0;
    for (int position = 1; position < 32; position++) begin
      term = gf_alpha_power(power * (position - 1));
      for (int k = 0; k < 6; k++)
        masks[k][position] = term[k];
    end
    return masks;
  endfunction

  function automatic logic [63:0][5:0] cube_table();
    logic [63:0][5:0] table_values;
    table_values = '0;
    for (int exponent = 0; exponent < 63; exponent++)
      table_values[gf_alpha_power(exponent)] = gf_alpha_power(3 * exponent);
    return table_values;
  endfunction

  // Row k of position b selects the bits of S1 whose sum is bit k of S1 X^2 + S1^2 X, X = alpha^(b-1).
  function automatic logic [31:0][5:0][5:0] locator_maps();
    logic [31:0][5:0][5:0] maps;
    logic [5:0] location;
    logic [5:0] basis;
    logic [5:0] column;
    maps = '0;
    for (int position = 1; position < 32; position++) begin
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

  // Row r selects the lane bits whose sum is bit r of the lane modulo the CRC polynomial.
  function automatic logic [7:0][31:0] remainder_masks();
    logic [7:0][31:0] masks;
    logic [7:0] term;
    term = 8'd1;
    for (int position = 0; position < 32; position++) begin
      for (int r = 0; r < 8; r++)
        masks[r][position] = term[r];
      term = {term[6:0], 1'b0} ^ (CRC_POLYNOMIAL & {8{term[7]}});
    end
    return masks;
  endfunction

  localparam logic [5:0][31:0] SYNDROME1_MASKS = syndrome_masks(1);
  localparam logic [5:0][31:0] SYNDROME3_MASKS = syndrome_masks(3);
  localparam logic [63:0][5:0] CUBE = cube_table();
  localparam logic [31:0][5:0][5:0] LOCATOR_MAPS = locator_maps();
  localparam logic [7:0][31:0] REMAINDER_MASKS = remainder_masks();

  // S1 LANES
  logic [7:0][31:0] lane;               // lane 0 holds bytes 0 to 3

  always_comb begin
    for (int k = 0; k < 8; k++)
      lane[k] = word[255 - 32 * k -: 32];
  end

  // S1 BURST HEADER SYNDROMES
  logic [5:0] syndrome1;
  logic [5:0] syndrome3;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome1[k] = ^(lane[0] & SYNDROME1_MASKS[k]);
      syndrome3[k] = ^(lane[0] & SYNDROME3_MASKS[k]);
    end
  end

  // S1 BIP PREFIXES
  logic [7:0][31:0] prefix;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      prefix[k] = '0;
      for (int j = 0; j <= k; j++)
        prefix[k] = prefix[k] ^ lane[j];
    end
  end

  // S1 CRC-8 CHECKS
  // A lane whose last byte is the CRC of the first three has no remainder modulo the polynomial.
  logic [7:0][7:0] remainder;
  logic [7:0]      lane_crc_ok;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 8; r++)
        remainder[k][r] = ^(lane[k] & REMAINDER_MASKS[r]);
      lane_crc_ok[k] = remainder[k] == 8'd0;
    end
  end

  // The syndromes are registered in four copies, each feeding the locators of a quarter of the
  // positions, so that no register drives all 31 of them.
  localparam int COPIES = 4;

  logic                   s1_valid;
  logic                   s1_clk;
  logic [COPIES-1:0][5:0] s1_syndrome1;
  logic [COPIES-1:0][5:0] s1_residual;  // S3 + S1^3, zero for a single error
  logic                   s1_parity;
  logic [9:0]             s1_onu_id;
  logic [7:0][31:0]       s1_prefix;
  logic [7:0]             s1_crc_ok;

  always_ff @(posedge core_clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= word_valid;
  end

  clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (word_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      s1_syndrome1[copy] <= syndrome1;
      s1_residual[copy] <= syndrome3 ^ CUBE[syndrome1];
    end
    s1_parity <= ^lane[0];
    s1_onu_id <= lane[0][31:22];
    s1_prefix <= prefix;
    s1_crc_ok <= lane_crc_ok;
  end

  // S2 ERROR LOCATOR
  // With S1 nonzero, S1 X^2 + S1^2 X + S3 + S1^3 is the locator polynomial times S1 X^2, so
  // it vanishes at the location of a single error and at both locations of a double error.
  logic             syndrome1_nonzero;
  logic             residual_nonzero;
  logic [31:1][5:0] locator;
  logic [31:1]      flip;

  assign syndrome1_nonzero = |s1_syndrome1[0];
  assign residual_nonzero = |s1_residual[0];

  always_comb begin
    for (int position = 1; position < 32; position++) begin
      for (int k = 0; k < 6; k++)
        locator[position][k] = ^(s1_syndrome1[position % COPIES] & LOCATOR_MAPS[position][k]) ^ s1_residual[position % COPIES][k];
      flip[position] = syndrome1_nonzero && locator[position] == 6'd0;
    end
  end

  // Located bits, counted up to two
  logic [31:0] any_located;
  logic [31:0] two_located;

  always_comb begin
    any_located = {flip, 1'b0};
    two_located = '0;
    for (int width = 32; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        two_located[i] = two_located[2 * i] || two_located[2 * i + 1] || (any_located[2 * i] && any_located[2 * i + 1]);
        any_located[i] = any_located[2 * i] || any_located[2 * i + 1];
      end
    end
  end

  // S2 DECISION
  // A location in the shortened part of the code means three errors or more, so a single error
  // must be located inside the header and a double error at two places inside it.
  logic [1:0] status;

  always_comb begin
    if (!syndrome1_nonzero && !residual_nonzero)
      status = s1_parity ? CORRECTED : CLEAN;
    else if (!syndrome1_nonzero)
      status = UNCORRECTABLE;
    else if (!residual_nonzero && any_located[0])
      status = CORRECTED;
    else if (residual_nonzero && !s1_parity && two_located[0])
      status = CORRECTED;
    else
      status = UNCORRECTABLE;
  end

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s1_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    bh_status <= status;
    bh_onu_id <= s1_onu_id ^ flip[31:22];
    crc_ok <= s1_crc_ok;
    for (int k = 0; k < 8; k++)
      bip_fold[k] <= s1_prefix[k];
  end

endmodule
