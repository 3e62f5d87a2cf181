// Residue merge of each port's open context, output word build and write-back data (S6, S7).
module reasm_merge
  import reasm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_enable,

  // S5
  input  merge_beat_t                        s5_beat,
  input  logic [255:0]                       s5_data,
  input  logic [SEGMENTS-1:0][31:0]          s5_mask,
  input  logic [BANKS_MAX-1:0][15:0]         s5_fetch_handle,
  input  logic [BANKS_MAX-1:0][255:0]        s5_fetch_residue,

  // WRITE BUFFER
  output logic [BANKS_MAX-1:0][1:0][255:0]   wb_data,

  // S7
  output logic [OUT_SLOTS-1:0]               s7_valid,
  output out_word_t [OUT_SLOTS-1:0]          s7_word
);

  function automatic logic [255:0] rotate_bytes(logic [255:0] data, logic [4:0] amount);
    logic [255:0] result;
    result = data;
    if (amount[0]) begin
      result = {result[7:0], result[255:8]};
    end
    if (amount[1]) begin
      result = {result[15:0], result[255:16]};
    end
    if (amount[2]) begin
      result = {result[31:0], result[255:32]};
    end
    if (amount[3]) begin
      result = {result[63:0], result[255:64]};
    end
    if (amount[4]) begin
      result = {result[127:0], result[255:128]};
    end
    return result;
  endfunction

  // OPEN COPIES
  logic [15:0][15:0]  open_handle;
  logic [15:0][255:0] open_copy;
  logic [15:0]        port_handle;
  logic [255:0]       port_copy;

  assign port_handle = open_handle[s5_beat.port];
  assign port_copy = open_copy[s5_beat.port];

  // FETCHED COPIES
  // The bypass multiplexer sits after the read-data flops, off the macro
  // output path.
  logic [BANKS_MAX-1:0][255:0] fetched_copy;

  always_comb begin
    for (int b = 0; b < BANKS_MAX; b++) begin
      fetched_copy[b] = s5_beat.fetch[b].bypass ? wb_data[b][s5_beat.fetch[b].slot] : s5_fetch_residue[b];
    end
  end

  // SEGMENTS
  logic [SEGMENTS-1:0][255:0] copy_in;
  logic [SEGMENTS-1:0][15:0]  handle_in;
  logic [SEGMENTS-1:0][255:0] rotated;
  logic [SEGMENTS-1:0][255:0] merged;
  logic [SEGMENTS-1:0][255:0] copy_out;
  copy_state_t [SEGMENTS-1:0] state_in;
  copy_state_t [SEGMENTS-1:0] state_now;
  copy_state_t [SEGMENTS-1:0] state_out;

  always_comb begin
    copy_out = '0;
    handle_in = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      merge_segment_t segment;
      segment = s5_beat.segment[k];

      copy_in[k] = port_copy;
      handle_in[k] = port_handle;
      if (segment.source == SOURCE_FETCH) begin
        for (int b = 0; b < BANKS_MAX; b++) begin
          if (segment.link == 2'(b)) begin
            copy_in[k] = fetched_copy[b];
            handle_in[k] = s5_fetch_handle[b];
          end
        end
      end else if (segment.source == SOURCE_CHAIN) begin
        for (int j = 0; j < k; j++) begin
          if (segment.link == 2'(j)) begin
            copy_in[k] = copy_out[j];
            handle_in[k] = handle_in[j];
          end
        end
      end
      state_in[k] = copy_in[k][7:0];

      rotated[k] = rotate_bytes(s5_data, segment.rotate);
      for (int i = 0; i < 32; i++) begin
        merged[k][8*i +: 8] = s5_mask[k][i] ? rotated[k][8*i +: 8] : copy_in[k][8*i +: 8];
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

      copy_out[k] = {segment.overflow ? rotated[k][255:8] : merged[k][255:8], state_out[k]};
    end
  end

  // OUTPUT WORDS (S6)
  logic [OUT_SLOTS-1:0]      s6_valid;
  out_word_t [OUT_SLOTS-1:0] s6_word;
  out_word_t [OUT_SLOTS-1:0] word_next;

  always_comb begin
    for (int j = 0; j < OUT_SLOTS; j++) begin
      merge_slot_t slot;
      logic [1:0] k;
      slot = s5_beat.slot[j];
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
        word_next[j].err = s5_beat.segment[k].err | state_now[k].err;
      end else begin
        word_next[j].data = s5_beat.segment[k].overflow ? rotated[k] : merged[k];
        word_next[j].sop = state_now[k].sop & !s5_beat.segment[k].overflow;
        word_next[j].key = state_now[k].key;
        word_next[j].err = s5_beat.segment[k].err | state_now[k].err;
      end
    end
  end

  logic s6_clk;
  logic s7_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= '0;
      s7_valid <= '0;
    end else begin
      for (int j = 0; j < OUT_SLOTS; j++) begin
        s6_valid[j] <= s5_beat.valid & s5_beat.slot[j].valid;
      end
      s7_valid <= s6_valid;
    end
  end

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      ((s5_beat.valid & s5_beat.slot[0].valid) | rst),
    .test_enable (test_enable),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_word <= word_next;
  end

  // S7
  clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid[0] | rst),
    .test_enable (test_enable),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_word <= s6_word;
  end

  // WRITE BUFFER DATA
  for (genvar b = 0; b < BANKS_MAX; b++) begin : g_write_buffer
    logic [255:0] evicted;

    assign evicted = s5_beat.evict[b].from_open ? port_copy : copy_out[s5_beat.evict[b].segment];

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic write;
      logic slot_clk;
      logic [255:0] entry;

      assign write = s5_beat.valid & s5_beat.evict[b].valid & (s5_beat.evict[b].slot == 1'(s));

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= evicted;
      end

      assign wb_data[b][s] = entry;
    end
  end

  // OPEN COPY UPDATE
  // One clock gate per port: only the port of the beat is written.
  for (genvar q = 0; q < 16; q++) begin : g_open
    logic         install;
    logic         patch;
    logic         open_clk;
    logic [255:0] copy;
    logic [15:0]  handle;

    assign install = s5_beat.valid & s5_beat.install & (s5_beat.port == 4'(q));
    assign patch = s5_beat.patch & (s5_beat.port == 4'(q));

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (install | patch | rst),
      .test_enable (test_enable),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      if (install) begin
        copy <= copy_out[s5_beat.last];
        handle <= handle_in[s5_beat.last];
      end else if (patch) begin
        handle <= s5_beat.handle;
      end
    end

    assign open_copy[q] = copy;
    assign open_handle[q] = handle;
  end

endmodule
