// Residue merge of each port's open context, output word build and write-back data (S7).
module reasm_merge
  import reasm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_enable,

  // S6
  input  logic [3:0]                         s5_port,
  input  merge_beat_t                        s6_beat,
  input  merge_lane_t [LANES-1:0]            s6_lane,
  input  logic [255:0]                       s6_data,
  input  logic [SEGMENTS-1:0][31:0]          s6_mask,
  input  logic [BANKS_MAX-1:0][15:0]         s6_fetch_handle,
  input  logic [BANKS_MAX-1:0][255:0]        s6_fetch_residue,

  // EVICTIONS
  output logic [BANKS_MAX-1:0][1:0][255:0]   wb_data,          // [0]: the copy evicted to the bank's write buffer; [1] is spare

  // S7
  output logic [OUT_SLOTS-1:0]               s7_valid,
  output out_word_t [OUT_SLOTS-1:0]          s7_word
);

  // OPEN COPIES
  // The next beat's open copy is picked from the 16 ports a cycle ahead, and
  // taken from this beat's result when both beats are on one port, so that
  // the one-cycle loop holds no 16-way multiplexer.
  logic [15:0][15:0]  open_handle;
  logic [15:0][255:0] open_copy;
  logic [15:0]        port_handle;
  logic [255:0]       port_copy;
  logic [15:0]        port_handle_next;
  logic [255:0]       port_copy_next;
  logic [255:0]       copy_after;      // the beat's new open copy
  logic [15:0]        handle_after;

  always_comb begin
    port_copy_next = open_copy[s5_port];
    port_handle_next = open_handle[s5_port];
    if (s6_beat.valid & s6_beat.install & (s6_beat.port == s5_port)) begin
      port_copy_next = copy_after;
      port_handle_next = handle_after;
    end else if (s6_beat.patch & (s6_beat.patch_port == s5_port)) begin
      port_handle_next = s6_beat.handle;
    end
  end

  always_ff @(posedge clk) begin
    port_copy <= port_copy_next;
    port_handle <= port_handle_next;
  end

  // FETCHED COPIES
  // The write buffer's copy, when the fetch takes it by bypass, arrives in
  // place of the read data.
  logic [BANKS_MAX-1:0][255:0] fetched_copy;

  assign fetched_copy = s6_fetch_residue;

  // SEGMENTS
  logic [SEGMENTS-1:0][255:0] copy_in;
  logic [SEGMENTS-1:0][15:0]  handle_in;
  logic [SEGMENTS-1:0][255:0] rotated;
  logic [SEGMENTS-1:0][255:0] merged;
  logic [SEGMENTS-1:0][255:0] copy_out;
  copy_state_t [SEGMENTS-1:0] state_in;
  copy_state_t [SEGMENTS-1:0] state_now;
  copy_state_t [SEGMENTS-1:0] state_out;

  // Byte i of a word sits in bits [8i+7:8i] here, which is byte 31-i on the
  // line; lane i/4 gives its selects.
  always_comb begin
    copy_out = '0;
    handle_in = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      merge_segment_t segment;
      logic [255:0]   level;
      segment = s6_beat.segment[k];

      // source copy
      for (int i = 0; i < 32; i++) begin
        merge_lane_t lane;
        lane = s6_lane[i/4];
        copy_in[k][8*i +: 8] = port_copy[8*i +: 8];
        if (lane.source[k] == SOURCE_FETCH) begin
          for (int b = 0; b < BANKS_MAX; b++) begin
            if (lane.link[k] == 2'(b)) begin
              copy_in[k][8*i +: 8] = fetched_copy[b][8*i +: 8];
            end
          end
        end else if (lane.source[k] == SOURCE_CHAIN) begin
          for (int j = 0; j < k; j++) begin
            if (lane.link[k] == 2'(j)) begin
              copy_in[k][8*i +: 8] = copy_out[j][8*i +: 8];
            end
          end
        end
      end
      handle_in[k] = port_handle;
      if (segment.source == SOURCE_FETCH) begin
        for (int b = 0; b < BANKS_MAX; b++) begin
          if (segment.link == 2'(b)) begin
            handle_in[k] = s6_fetch_handle[b];
          end
        end
      end else if (segment.source == SOURCE_CHAIN) begin
        for (int j = 0; j < k; j++) begin
          if (segment.link == 2'(j)) begin
            handle_in[k] = handle_in[j];
          end
        end
      end
      state_in[k] = copy_in[k][7:0];

      // rotate by (count - first) bytes towards the end of the word
      level = s6_data;
      for (int step = 0; step < 5; step++) begin
        logic [511:0] doubled;
        logic [255:0] shifted;
        doubled = {level, level} >> (8 * (1 << step));
        shifted = doubled[255:0];
        for (int i = 0; i < 32; i++) begin
          if (s6_lane[i/4].rotate[k][step]) begin
            level[8*i +: 8] = shifted[8*i +: 8];
          end
        end
      end
      rotated[k] = level;

      for (int i = 0; i < 32; i++) begin
        merged[k][8*i +: 8] = s6_mask[k][i] ? rotated[k][8*i +: 8] : copy_in[k][8*i +: 8];
      end

      // An SDU whose fragments bring two key indices is marked damaged.
      state_now[k] = state_in[k];
      if (segment.opens) begin
        state_now[k] = '0;
        state_now[k].sop = 1'b1;
        state_now[k].key = segment.key;
      end else if (segment.deliver & segment.sof & (segment.key != state_in[k].key)) begin
        state_now[k].err = 1'b1;
      end
      state_out[k] = state_now[k];
      state_out[k].sop = state_now[k].sop & !segment.overflow;

      for (int i = 1; i < 32; i++) begin
        copy_out[k][8*i +: 8] = s6_lane[i/4].overflow[k] ? rotated[k][8*i +: 8] : merged[k][8*i +: 8];
      end
      copy_out[k][7:0] = state_out[k];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      copy_after[8*i +: 8] = copy_out[s6_lane[i/4].last][8*i +: 8];
    end
  end

  assign handle_after = handle_in[s6_beat.last];

  // OUTPUT WORDS
  out_word_t [OUT_SLOTS-1:0] word_next;

  always_comb begin
    for (int j = 0; j < OUT_SLOTS; j++) begin
      merge_slot_t slot;
      logic [1:0] k;
      slot = s6_beat.slot[j];
      k = slot.segment;
      word_next[j].bytes = slot.bytes;
      word_next[j].eop = slot.eop;
      word_next[j].handle = handle_in[k];
      if (slot.kind == WORD_CLOSE) begin
        word_next[j].data = merged[k];
        word_next[j].sop = state_in[k].sop;
        word_next[j].key = state_in[k].key;
        word_next[j].err = 1'b1;
      end else if (slot.kind == WORD_FULL) begin
        word_next[j].data = merged[k];
        word_next[j].sop = state_now[k].sop;
        word_next[j].key = state_now[k].key;
        word_next[j].err = s6_beat.segment[k].err | state_now[k].err;
      end else begin
        word_next[j].data = s6_beat.segment[k].overflow ? rotated[k] : merged[k];
        word_next[j].sop = state_now[k].sop & !s6_beat.segment[k].overflow;
        word_next[j].key = state_now[k].key;
        word_next[j].err = s6_beat.segment[k].err | state_now[k].err;
      end
    end
  end

  logic s7_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= '0;
    end else begin
      for (int j = 0; j < OUT_SLOTS; j++) begin
        s7_valid[j] <= s6_beat.valid & s6_beat.slot[j].valid;
      end
    end
  end

  clock_gate u_s7_gate (
    .clk         (clk),
    .enable      ((s6_beat.valid & s6_beat.slot[0].valid) | rst),
    .test_enable (test_enable),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_word <= word_next;
  end

  // EVICTED COPIES
  for (genvar b = 0; b < BANKS_MAX; b++) begin : g_evict
    logic [255:0] evicted;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        evicted[8*i +: 8] = s6_lane[i/4].from_open[b] ? port_copy[8*i +: 8] : copy_out[s6_lane[i/4].evict_segment[b]][8*i +: 8];
      end
    end

    assign wb_data[b][0] = evicted;
    assign wb_data[b][1] = '0;
  end

  // OPEN COPY UPDATE
  // One clock gate per port: only the port of the beat is written.
  for (genvar q = 0; q < 16; q++) begin : g_open
    logic         install;
    logic         patch;
    logic         open_clk;
    logic [255:0] copy;
    logic [15:0]  handle;

    assign install = s6_beat.valid & s6_beat.install & (s6_beat.port == 4'(q));
    assign patch = s6_beat.patch & (s6_beat.patch_port == 4'(q));

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (install | patch | rst),
      .test_enable (test_enable),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      if (install) begin
        copy <= copy_after;
        handle <= handle_after;
      end else if (patch) begin
        handle <= s6_beat.handle;
      end
    end

    assign open_copy[q] = copy;
    assign open_handle[q] = handle;
  end

endmodule
