package xgtc_codes_pkg;

  // PSEUDO-RANDOM SOURCE

  // xorshift64* so that a seed gives the same traffic in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product;
    endfunction

    function bit [31:0] word32();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] value;
      if (high <= low)
        return low;
      value = word32();
      return low + int'(value % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [7:0] byte8();
      bit [31:0] value;
      value = word32();
      return value[7:0];
    endfunction
  endclass

  localparam bit [12:0] HEC_POLYNOMIAL = 13'h1539;

  localparam int HEC_CLEAN = 0;
  localparam int HEC_CORRECTED = 1;
  localparam int HEC_FAILED = 2;

  // Static methods, so that the simulator compiles each of them once and does not inline them.
  class codes;
    // HEC: BCH(63,12) CHECK BITS PLUS PARITY

    static bit [11:0] position_syndrome[64];
    static int        syndrome_position[4096];
    static bit        hec_tables_ready;

    // Remainder of the polynomial whose coefficients are bits[count-1:0], highest first.
    static function automatic bit [11:0] bch_remainder(bit [63:0] bits, int count);
      bit [12:0] remainder;
      remainder = 0;
      for (int i = count - 1; i >= 0; i--) begin
        remainder = {remainder[11:0], bits[i]};
        if (remainder[12])
          remainder = remainder ^ HEC_POLYNOMIAL;
      end
      return remainder[11:0];
    endfunction

    static function automatic void hec_init();
      if (hec_tables_ready)
        return;
      for (int s = 0; s < 4096; s++)
        syndrome_position[s] = -1;
      // field bit k (1 to 63) is the coefficient of x^(k-1)
      for (int k = 1; k < 64; k++) begin
        bit [63:0] unit;
        unit = 64'd1 << (k - 1);
        position_syndrome[k] = bch_remainder(unit, 63);
        syndrome_position[position_syndrome[k]] = k;
      end
      hec_tables_ready = 1;
    endfunction

    // Fills HEC [12:0] of a field of 32 or 64 bits from its data bits above bit 12.
    static function automatic bit [63:0] hec_encode(bit [63:0] field, int width);
      bit [63:0] result;
      result = field;
      result[12:0] = 0;
      result[12:1] = bch_remainder(result >> 1, width - 1);
      result[0] = ^result;
      return result;
    endfunction

    // Bounded-distance decoding: at most two flipped bits, and only inside the field.
    static function automatic int hec_decode(bit [63:0] field, int width, output bit [63:0] corrected);
      bit [11:0] syndrome;
      bit        parity;
      int        single;
      hec_init();
      corrected = field;
      syndrome = bch_remainder(field >> 1, width - 1);
      parity = ^field;
      if (syndrome == 0) begin
        if (!parity)
          return HEC_CLEAN;
        corrected[0] = !corrected[0];
        return HEC_CORRECTED;
      end
      single = syndrome_position[syndrome];
      if (single > 0 && single < width) begin
        corrected[single] = !corrected[single];
        if (!parity)
          corrected[0] = !corrected[0];
        return HEC_CORRECTED;
      end
      if (parity)
        return HEC_FAILED;
      for (int k = 1; k < width; k++) begin
        int other;
        other = syndrome_position[syndrome ^ position_syndrome[k]];
        if (other > k && other < width) begin
          corrected[k] = !corrected[k];
          corrected[other] = !corrected[other];
          return HEC_CORRECTED;
        end
      end
      return HEC_FAILED;
    endfunction

    // CRC-8 OF A DBRU LANE

    static function automatic bit [7:0] crc8_update(bit [7:0] crc, bit [7:0] data);
      bit [7:0] result;
      result = crc ^ data;
      for (int i = 0; i < 8; i++) begin
        if (result[7])
          result = {result[6:0], 1'b0} ^ 8'h07;
        else
          result = {result[6:0], 1'b0};
      end
      return result;
    endfunction

    static function automatic bit [7:0] crc8_bufocc(bit [23:0] bufocc);
      bit [7:0] crc;
      crc = 0;
      crc = crc8_update(crc, bufocc[23:16]);
      crc = crc8_update(crc, bufocc[15:8]);
      crc = crc8_update(crc, bufocc[7:0]);
      return crc;
    endfunction

    // SELF-TEST

    // Known values computed by hand and by an independent long-division script.
    static function automatic int codes_self_test();
      int failures;
      bit [7:0] crc;
      bit [63:0] field;
      bit [63:0] corrected;
      random_source random;
      failures = 0;
      hec_init();

      crc = 0;
      for (int i = 0; i < 9; i++)
        crc = crc8_update(crc, 8'h31 + i[7:0]);
      if (crc != 8'hF4) failures++;
      if (crc8_bufocc(24'h000001) != 8'h07) failures++;
      if (crc8_bufocc(24'h123456) != 8'h7C) failures++;

      if (hec_encode(64'h0000_2000, 32) != 64'h0000_2A73) failures++;
      if (hec_encode(64'h0040_0000, 32) != 64'h0040_0D2B) failures++;
      if (hec_encode(64'h0000_0000_0000_2000, 64) != 64'h0000_0000_0000_2A73) failures++;
      if (hec_encode(64'h0208_1000_0000_2000, 64) != 64'h0208_1000_0000_2716) failures++;

      random = new(64'd77);
      for (int trial = 0; trial < 40; trial++) begin
        int width;
        bit [63:0] clean;
        width = (trial % 2 == 0) ? 32 : 64;
        clean = {random.word32(), random.word32()};
        if (width == 32)
          clean[63:32] = 0;
        clean = hec_encode(clean, width);
        if (hec_decode(clean, width, corrected) != HEC_CLEAN) failures++;
        for (int a = 0; a < width; a++) begin
          field = clean;
          field[a] = !field[a];
          if (hec_decode(field, width, corrected) != HEC_CORRECTED || corrected != clean) failures++;
          if (trial < 4) begin
            for (int b = a + 1; b < width; b++) begin
              field = clean;
              field[a] = !field[a];
              field[b] = !field[b];
              if (hec_decode(field, width, corrected) != HEC_CORRECTED || corrected != clean) failures++;
              for (int c = b + 1; c < width; c += 5) begin
                bit [63:0] triple;
                triple = field;
                triple[c] = !triple[c];
                if (hec_decode(triple, width, corrected) != HEC_FAILED) failures++;
              end
            end
          end
        end
      end
      return failures;
    endfunction
  endclass

  function automatic void hec_init();
    codes::hec_init();
  endfunction

  function automatic bit [63:0] hec_encode(bit [63:0] field, int width);
    return codes::hec_encode(field, width);
  endfunction

  function automatic int hec_decode(bit [63:0] field, int width, output bit [63:0] corrected);
    return codes::hec_decode(field, width, corrected);
  endfunction

  function automatic bit [7:0] crc8_bufocc(bit [23:0] bufocc);
    return codes::crc8_bufocc(bufocc);
  endfunction

  function automatic int codes_self_test();
    return codes::codes_self_test();
  endfunction

endpackage
