// Context lookup, skid buffer, fetch and write-back planning and the reassembly memories (S4, S5).
module reasm_lookup
  import xgtc_pkg::*;
  import reasm_pkg::*;
#(
  parameter int CONTEXTS_PER_PORT = 32
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_enable,

  // S3
  input  logic                                s3_valid,
  input  logic [3:0]                          s3_port,
  input  logic [255:0]                        s3_data,
  input  segment_t                            s3_seg [3],
  input  logic                                s3_resync_before,
  input  logic                                s3_resync_after,

  // PROVISIONING AND RING ACCESS
  input  logic [15:0][15:0]                   port_base,
  input  logic                                ctx_req_valid,
  output logic                                ctx_req_ready,
  input  logic                                ctx_req_write,
  input  logic [9:0]                          ctx_req_index,
  input  logic [16:0]                         ctx_req_wdata,
  output logic                                ctx_rsp_valid,
  output logic [16:0]                         ctx_rsp_rdata,

  // MERGE (S6)
  output merge_beat_t                         s5_beat,
  output logic [255:0]                        s5_data,
  output logic [SEGMENTS-1:0][31:0]           s5_mask,          // byte i of the segment's word is taken at and above its count
  output logic [BANKS_MAX-1:0][15:0]          s5_fetch_handle,
  output logic [BANKS_MAX-1:0][255:0]         s5_fetch_residue,
  input  logic [BANKS_MAX-1:0][1:0][255:0]    wb_data,
  input  logic                                word_sent,        // pb_valid

  output logic [2:0]                          cnt_words_dropped,
  output logic [2:0]                          cnt_frames_discarded
);

  localparam int C = CONTEXTS_PER_PORT;
  localparam int BANKS = (C > 32) ? 3 : 2;
  localparam int ROWS = (C + BANKS - 1) / BANKS;   // rows of one port in one bank
  localparam int ITEMS = 8;                        // skid entries: words and records of dropped words
  localparam int SLOTS = 4;                        // skid data slots
  localparam int RING_DELAY = 7;                   // words that were at S0 to S3 when a request came go first

  // SKID ITEMS
  localparam logic [1:0] ITEM_WORD = 2'd0;     // a word with its data slot
  localparam logic [1:0] ITEM_DROPPED = 2'd1;  // a dropped word: its effect on the context state only
  localparam logic [1:0] ITEM_PORTS = 2'd2;    // dropped words past the records: resync on whole ports
  localparam logic [1:0] ITEM_CLOSE = 2'd3;    // ring disable of a context with an SDU to close

  typedef struct packed {
    logic       valid;
    logic       in_range;
    logic [5:0] id;
    logic [4:0] first;
    logic [5:0] bytes;
    logic       sof;
    logic       eof;
    logic       lf;
    logic [1:0] key;
  } lookup_segment_t;

  typedef struct packed {
    logic [1:0]                     kind;
    logic [3:0]                     port;
    logic                           resync_before;
    logic                           resync_after;
    logic [15:0]                    ports;
    lookup_segment_t [SEGMENTS-1:0] segment;
  } item_t;

  typedef struct packed {
    logic       open;     // SDU open
    logic       resync;
    logic       close;    // a zero-byte pb_err EOP is owed
    logic [4:0] count;
  } context_state_t;

  // Writes of one beat to the context state, applied one cycle later.
  typedef struct packed {
    logic                           valid;
    logic [3:0]                     port;
    logic                           resync_before;
    logic                           resync_after;
    logic                           resync_all;
    logic [SEGMENTS-1:0]            write;
    logic [SEGMENTS-1:0][5:0]       id;
    context_state_t [SEGMENTS-1:0]  state;
  } state_update_t;

  // MAPPING
  function automatic logic [1:0] bank_of(logic [3:0] port, logic [5:0] id);
    if (BANKS == 2) begin
      return {1'b0, id[0] ^ port[0]};
    end else begin
      return 2'((int'(id) + int'(port)) % BANKS);
    end
  endfunction

  function automatic logic [7:0] row_of(logic [3:0] port, logic [5:0] id);
    return 8'(int'(port) * ROWS + int'(id) / BANKS);
  endfunction

  function automatic lookup_segment_t resolve(segment_t segment, logic [15:0] base);
    logic [15:0] difference;
    lookup_segment_t result;
    difference = segment.port_id - base;
    result.valid = segment.valid;
    result.in_range = difference < 16'(C);
    result.id = difference[5:0];
    result.first = segment.first;
    result.bytes = segment.bytes;
    result.sof = segment.sof;
    result.eof = segment.eof;
    result.lf = segment.lf;
    result.key = segment.key;
    return result;
  endfunction

  // CONTEXT STATE
  // Flops beside the table, one row per port. The enables are provisioning
  // and have no reset.
  logic [15:0][C-1:0]      state_open;
  logic [15:0][C-1:0]      state_resync;
  logic [15:0][C-1:0]      state_close;
  logic [15:0][C-1:0][4:0] state_count;
  logic [15:0][C-1:0]      state_enable;
  state_update_t           update;

  typedef struct packed {
    logic [C-1:0]      open;
    logic [C-1:0]      resync;
    logic [C-1:0]      close;
    logic [C-1:0][4:0] count;
  } port_state_t;

  function automatic port_state_t apply_update(port_state_t current, state_update_t change);
    port_state_t result;
    result = current;
    if (change.resync_before) begin
      result.resync = result.resync | result.open;
    end
    if (change.resync_all) begin
      result.resync = '1;
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int i = 0; i < C; i++) begin
        if (change.write[k] & (change.id[k] == 6'(i))) begin
          result.open[i] = change.state[k].open;
          result.resync[i] = change.state[k].resync;
          result.close[i] = change.state[k].close;
          result.count[i] = change.state[k].count;
        end
      end
    end
    if (change.resync_after) begin
      result.resync = result.resync | result.open;
    end
    return result;
  endfunction

  port_state_t updated_row;
  port_state_t head_row;

  always_comb begin
    port_state_t row;
    row.open = state_open[update.port];
    row.resync = state_resync[update.port];
    row.close = state_close[update.port];
    row.count = state_count[update.port];
    updated_row = apply_update(row, update);
  end

  for (genvar q = 0; q < 16; q++) begin : g_state
    logic              state_clk;
    logic [C-1:0]      open;
    logic [C-1:0]      resync;
    logic [C-1:0]      close;
    logic [C-1:0][4:0] count;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      ((update.valid & (update.port == 4'(q))) | rst),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    // Core reset closes every SDU and sets resync everywhere, without a sweep
    // of the table.
    always_ff @(posedge state_clk) begin
      if (rst) begin
        open <= '0;
        resync <= '1;
        close <= '0;
      end else begin
        open <= updated_row.open;
        resync <= updated_row.resync;
        close <= updated_row.close;
      end
    end

    always_ff @(posedge state_clk) begin
      count <= updated_row.count;
    end

    assign state_open[q] = open;
    assign state_resync[q] = resync;
    assign state_close[q] = close;
    assign state_count[q] = count;
  end

  // OPEN CONTEXT TAGS
  // The context whose copy each port's open registers hold once every beat
  // that has left S4 has been merged.
  logic [15:0]      open_valid;
  logic [15:0][5:0] open_id;

  // RING REQUEST
  localparam logic [2:0] RING_IDLE = 3'd0;
  localparam logic [2:0] RING_WAIT = 3'd1;
  localparam logic [2:0] RING_HOLD = 3'd2;
  localparam logic [2:0] RING_DECIDE = 3'd3;
  localparam logic [2:0] RING_CLOSE = 3'd4;
  localparam logic [2:0] RING_ACCESS = 3'd5;
  localparam logic [2:0] RING_ANSWER = 3'd6;

  logic [2:0]  ring_state;
  logic [2:0]  ring_delay;
  logic        ring_write;
  logic [9:0]  ring_index;
  logic [16:0] ring_wdata;
  logic [3:0]  ring_port;
  logic [5:0]  ring_id;
  logic        ring_accepted;   // the write takes effect
  logic        ring_owns;       // the ring access holds S4 this cycle
  logic        ring_close_done;

  assign ctx_req_ready = (ring_state == RING_IDLE) & !rst;
  assign ring_owns = (ring_state == RING_HOLD) | (ring_state == RING_DECIDE) | (ring_state == RING_CLOSE) | (ring_state == RING_ACCESS);

  // SKID BUFFER
  item_t [ITEMS-1:0]        item;
  logic [ITEMS-1:0][1:0]    item_slot;
  logic [2:0]               item_head;
  logic [2:0]               item_tail;
  logic [3:0]               item_count;
  logic [1:0]               slot_tail;
  logic [2:0]               slot_count;
  logic [SLOTS-1:0][255:0]  slot_data;

  logic                     skid_empty;
  item_t                    s3_item;
  logic                     s3_work;

  assign skid_empty = (item_count == 4'd0);
  assign s3_work = s3_valid & (s3_seg[0].valid | s3_seg[1].valid | s3_seg[2].valid | s3_resync_before | s3_resync_after);

  always_comb begin
    s3_item.kind = ITEM_WORD;
    s3_item.port = s3_port;
    s3_item.resync_before = s3_resync_before;
    s3_item.resync_after = s3_resync_after;
    s3_item.ports = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      s3_item.segment[k] = resolve(s3_seg[k], port_base[s3_port]);
    end
  end

  // HEAD
  item_t        head;
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_from_skid;

  always_comb begin
    item_t close_item;
    close_item = '0;
    close_item.kind = ITEM_CLOSE;
    close_item.port = ring_port;
    close_item.segment[0].valid = 1'b1;
    close_item.segment[0].in_range = 1'b1;
    close_item.segment[0].id = ring_id;

    head_from_skid = 1'b0;
    if (ring_state == RING_CLOSE) begin
      head = close_item;
      head_valid = 1'b1;
    end else if (ring_owns) begin
      head = close_item;
      head_valid = 1'b0;
    end else if (!skid_empty) begin
      head = item[item_head];
      head_valid = 1'b1;
      head_from_skid = 1'b1;
    end else begin
      head = s3_item;
      head_valid = s3_work;
    end
  end

  always_comb begin
    head_data = s3_data;
    if (!skid_empty) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (item_slot[item_head] == 2'(s)) begin
          head_data = slot_data[s];
        end
      end
    end
  end

  // HEAD PORT STATE
  // The port's row, with the writes of the previous beat that are still on
  // their way into it.
  logic [C-1:0] head_enable;

  always_comb begin
    port_state_t row;
    row.open = state_open[head.port];
    row.resync = state_resync[head.port];
    row.close = state_close[head.port];
    row.count = state_count[head.port];
    if (update.valid & (update.port == head.port)) begin
      head_row = updated_row;
    end else begin
      head_row = row;
    end
    head_enable = state_enable[head.port];
  end

  // WRITE BUFFER STATE
  localparam logic [1:0] WB_FREE = 2'd0;
  localparam logic [1:0] WB_RESERVED = 2'd1;
  localparam logic [1:0] WB_VALID = 2'd2;

  logic [BANKS_MAX-1:0][1:0][1:0] wb_state;
  logic [BANKS_MAX-1:0][1:0]      wb_claimed;
  logic [BANKS_MAX-1:0][1:0][7:0] wb_row;
  logic [BANKS_MAX-1:0]           wb_free;
  logic [BANKS_MAX-1:0]           wb_force;
  logic [BANKS_MAX-1:0]           drain_slot;
  logic [BANKS_MAX-1:0]           drain_ready;

  always_comb begin
    for (int b = 0; b < BANKS_MAX; b++) begin
      wb_free[b] = (wb_state[b][0] == WB_FREE) | (wb_state[b][1] == WB_FREE);
      drain_slot[b] = !((wb_state[b][0] == WB_VALID) & !wb_claimed[b][0]);
      drain_ready[b] = (wb_state[b][drain_slot[b]] == WB_VALID) & !wb_claimed[b][drain_slot[b]];
      // Both slots hold write-backs that no fetch waits for: the bank is
      // given to the drain, since a fetch would otherwise keep it forever.
      wb_force[b] = (wb_state[b][0] == WB_VALID) & !wb_claimed[b][0] & (wb_state[b][1] == WB_VALID) & !wb_claimed[b][1];
    end
  end

  // OUTPUT SPACE
  logic [3:0] outstanding;   // output words planned at S4 and not yet sent
  logic [3:0] space;

  assign space = 4'(FIFO_WORDS) - outstanding;

  // SEGMENT STATE AND WORK
  // Every segment is evaluated with the state left by the segments before it
  // in the word, as if all of them went in this beat.
  context_state_t [SEGMENTS-1:0] state_in;
  context_state_t [SEGMENTS-1:0] state_out;
  logic [SEGMENTS-1:0]           enabled;
  logic [SEGMENTS-1:0]           live;         // segment has a context in range
  logic [SEGMENTS-1:0]           writes;       // segment changes its context's state
  logic [SEGMENTS-1:0]           touch;
  logic [SEGMENTS-1:0]           deliver;
  logic [SEGMENTS-1:0]           close_first;
  logic [SEGMENTS-1:0]           opens;
  logic [SEGMENTS-1:0]           fill;
  logic [SEGMENTS-1:0]           end_word;
  logic [SEGMENTS-1:0]           end_exact;    // the SDU ends exactly on a full word
  logic [SEGMENTS-1:0]           seg_err;
  logic [SEGMENTS-1:0][5:0]      end_bytes;
  logic [SEGMENTS-1:0][1:0]      words;
  logic [SEGMENTS-1:0]           discard;
  logic [SEGMENTS-1:0][1:0]      bank;
  logic [SEGMENTS-1:0][7:0]      row;
  logic [SEGMENTS-1:0][4:0]      rotate;
  context_state_t                open_state;   // the open context before the beat

  function automatic context_state_t pick_state(port_state_t row_state, logic [5:0] id);
    context_state_t result;
    result = '0;
    for (int i = 0; i < C; i++) begin
      if (id == 6'(i)) begin
        result.open = row_state.open[i];
        result.resync = row_state.resync[i];
        result.close = row_state.close[i];
        result.count = row_state.count[i];
      end
    end
    return result;
  endfunction

  function automatic logic pick_bit(logic [C-1:0] vector, logic [5:0] id);
    logic result;
    result = 1'b0;
    for (int i = 0; i < C; i++) begin
      if (id == 6'(i)) begin
        result = vector[i];
      end
    end
    return result;
  endfunction

  always_comb begin
    state_out = '0;
    open_state = pick_state(head_row, open_id[head.port]);
    if (head.resync_before) begin
      open_state.resync = open_state.resync | open_state.open;
    end

    for (int k = 0; k < SEGMENTS; k++) begin
      lookup_segment_t segment;
      context_state_t looked;
      logic [6:0] total;
      logic ends;
      segment = head.segment[k];
      bank[k] = bank_of(head.port, segment.id);
      row[k] = row_of(head.port, segment.id);
      live[k] = segment.valid & segment.in_range;
      enabled[k] = pick_bit(head_enable, segment.id);

      looked = pick_state(head_row, segment.id);
      if (head.resync_before) begin
        looked.resync = looked.resync | looked.open;
      end
      state_in[k] = looked;
      for (int j = 0; j < k; j++) begin
        if (live[j] & live[k] & (head.segment[j].id == segment.id)) begin
          state_in[k] = state_out[j];
        end
      end

      ends = segment.eof & segment.lf;
      total = 7'(state_in[k].open ? state_in[k].count : 5'd0) + 7'(segment.bytes);
      state_out[k] = state_in[k];
      writes[k] = 1'b0;
      touch[k] = 1'b0;
      deliver[k] = 1'b0;
      close_first[k] = 1'b0;
      opens[k] = 1'b0;
      fill[k] = 1'b0;
      end_word[k] = 1'b0;
      end_exact[k] = 1'b0;
      seg_err[k] = 1'b0;
      end_bytes[k] = '0;
      discard[k] = 1'b0;
      rotate[k] = (state_in[k].open ? state_in[k].count : 5'd0) - segment.first;

      if (live[k]) begin
        if (head.kind == ITEM_WORD) begin
          if (!enabled[k]) begin
            discard[k] = segment.sof;
            writes[k] = 1'b1;
            state_out[k].resync = 1'b1;
          end else begin
            writes[k] = 1'b1;
            touch[k] = 1'b1;
            deliver[k] = 1'b1;
            close_first[k] = state_in[k].close;
            opens[k] = !state_in[k].open;
            seg_err[k] = state_in[k].resync | (!state_in[k].open & !segment.sof);
            fill[k] = total >= 7'd32;
            end_exact[k] = ends & (total == 7'd32);
            end_word[k] = ends & (total != 7'd32);
            end_bytes[k] = (total > 7'd32) ? 6'(total - 7'd32) : 6'(total);
            state_out[k].open = !ends;
            state_out[k].close = 1'b0;
            state_out[k].resync = !ends & seg_err[k];
            state_out[k].count = ends ? 5'd0 : total[4:0];
          end
        end else if (head.kind == ITEM_DROPPED) begin
          // A lost LF=1 end closes the SDU, which owes its zero-byte pb_err
          // EOP until the context is next merged, and the SDU after it starts
          // clean. Any other lost segment leaves the context in resync.
          if (enabled[k]) begin
            writes[k] = 1'b1;
            if (ends) begin
              state_out[k].close = state_in[k].close | state_in[k].open;
              state_out[k].open = 1'b0;
              state_out[k].resync = 1'b0;
              state_out[k].count = 5'd0;
            end else begin
              state_out[k].resync = 1'b1;
            end
          end
        end else if (head.kind == ITEM_CLOSE) begin
          writes[k] = 1'b1;
          touch[k] = state_in[k].open | state_in[k].close;
          close_first[k] = state_in[k].open | state_in[k].close;
          state_out[k] = '0;
        end
      end
      words[k] = 2'(close_first[k]) + 2'(fill[k]) + 2'(end_word[k]);
    end
  end

  // CANDIDATE READS
  // The macros are read for the first segment of each bank that may need a
  // fetch, judged on the low Port-ID bits alone so that the address leaves
  // early. A read that the beat does not use is harmless.
  logic [SEGMENTS-1:0]       candidate;
  logic [BANKS_MAX-1:0]      bank_read;
  logic [BANKS_MAX-1:0][1:0] bank_first;
  logic [BANKS_MAX-1:0]      residue_read;
  logic                      beat_slot;      // S4 plans a beat this cycle

  assign beat_slot = head_valid & (head.kind != ITEM_PORTS) & (head.kind != ITEM_DROPPED);

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      candidate[k] = head.segment[k].valid & !(open_valid[head.port] & (open_id[head.port] == head.segment[k].id));
      for (int j = 0; j < k; j++) begin
        if (head.segment[j].valid & (head.segment[j].id == head.segment[k].id)) begin
          candidate[k] = 1'b0;
        end
      end
    end
    bank_read = '0;
    bank_first = '0;
    residue_read = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_first[b] = '0;
      for (int k = SEGMENTS - 1; k >= 0; k--) begin
        if (candidate[k] & (bank[k] == 2'(b))) begin
          bank_read[b] = beat_slot;
          bank_first[b] = 2'(k);
        end
      end
      residue_read[b] = bank_read[b] & !wb_force[b] & (state_in[bank_first[b]].open | state_in[bank_first[b]].close);
    end
  end

  // BEAT PLANNING
  // The beat takes the longest run of the head's segments, from the first,
  // that the banks, the write buffer and the output space can carry this
  // cycle. The rest waits at the head of the skid buffer.
  logic [SEGMENTS-1:0]            first_touch;
  logic [SEGMENTS-1:0]            fetch;
  logic [SEGMENTS-1:0]            is_open;
  logic [SEGMENTS:1]              prefix_fits;
  logic [SEGMENTS:1][BANKS_MAX-1:0] prefix_evict_open;
  logic [SEGMENTS:1][SEGMENTS-1:0] prefix_evict;
  logic [SEGMENTS:1][1:0]         prefix_last;
  logic [SEGMENTS:1]              prefix_touch;
  logic [SEGMENTS:1][2:0]         prefix_words;
  logic [SEGMENTS:1][1:0]         prefix_open_last;   // last segment on the open context
  logic [SEGMENTS:1]              prefix_open_touched;
  logic [1:0]                     open_bank;

  always_comb begin
    prefix_fits = '0;
    prefix_evict_open = '0;
    prefix_evict = '0;
    prefix_last = '0;
    prefix_touch = '0;
    prefix_words = '0;
    prefix_open_last = '0;
    prefix_open_touched = '0;
    open_bank = bank_of(head.port, open_id[head.port]);
    for (int k = 0; k < SEGMENTS; k++) begin
      is_open[k] = live[k] & open_valid[head.port] & (open_id[head.port] == head.segment[k].id);
      first_touch[k] = touch[k];
      for (int j = 0; j < k; j++) begin
        if (touch[j] & (head.segment[j].id == head.segment[k].id)) begin
          first_touch[k] = 1'b0;
        end
      end
      fetch[k] = first_touch[k] & !is_open[k];
    end

    for (int n = 1; n <= SEGMENTS; n++) begin
      logic [BANKS_MAX-1:0][1:0] fetches;
      logic [BANKS_MAX-1:0][1:0] evictions;
      logic                  leaves_live;
      logic                  fits;
      logic [1:0]            last;
      logic                  any;
      logic                  open_touched;
      logic [1:0]            open_last;
      logic                  open_left;
      logic                  open_live;

      fits = 1'b1;
      leaves_live = 1'b0;
      any = 1'b0;
      last = '0;
      open_touched = 1'b0;
      open_last = '0;
      fetches = '0;
      evictions = '0;
      prefix_evict[n] = '0;
      prefix_evict_open[n] = '0;
      prefix_words[n] = '0;

      for (int k = 0; k < n; k++) begin
        if (touch[k]) begin
          any = 1'b1;
          last = 2'(k);
        end
        if (touch[k] & is_open[k]) begin
          open_touched = 1'b1;
          open_last = 2'(k);
        end
        prefix_words[n] = prefix_words[n] + 3'(words[k]);
        if (fetch[k]) begin
          fetches[bank[k]] = fetches[bank[k]] + 2'd1;
          if (bank_first[bank[k]] != 2'(k)) begin
            fits = 1'b0;
          end
          if (wb_force[bank[k]] & (state_in[k].open | state_in[k].close)) begin
            fits = 1'b0;
          end
        end
      end

      // Contexts left open or owing a close go to the write buffer.
      open_left = open_valid[head.port] & any & !is_open[last];
      open_live = open_state.open | open_state.close;
      for (int k = 0; k < n; k++) begin
        if (live[k] & is_open[k]) begin
          open_live = state_out[k].open | state_out[k].close;
        end
      end
      if (open_left & open_live) begin
        prefix_evict_open[n][open_bank] = 1'b1;
        evictions[open_bank] = evictions[open_bank] + 2'd1;
      end
      for (int k = 0; k < n; k++) begin
        if (fetch[k] & (head.segment[k].id != head.segment[last].id)) begin
          leaves_live = state_out[k].open | state_out[k].close;
          for (int m = k + 1; m < n; m++) begin
            if (live[m] & (head.segment[m].id == head.segment[k].id)) begin
              leaves_live = state_out[m].open | state_out[m].close;
            end
          end
          if (leaves_live) begin
            prefix_evict[n][k] = 1'b1;
            evictions[bank[k]] = evictions[bank[k]] + 2'd1;
          end
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        if (fetches[b] > 2'd1) begin
          fits = 1'b0;
        end
        if (evictions[b] > 2'd1) begin
          fits = 1'b0;
        end
        if ((evictions[b] != 2'd0) & !wb_free[b]) begin
          fits = 1'b0;
        end
      end
      if (prefix_words[n] > 3'(OUT_SLOTS)) begin
        fits = 1'b0;
      end
      if (4'(prefix_words[n]) > space) begin
        fits = 1'b0;
      end

      prefix_fits[n] = fits;
      prefix_last[n] = last;
      prefix_touch[n] = any;
      prefix_open_touched[n] = open_touched;
      prefix_open_last[n] = open_last;
    end
  end

  // BEAT DECISION
  logic [1:0]            taken;          // segments taken: 0 to 3
  logic [SEGMENTS-1:0]   included;
  logic                  head_done;
  logic                  advance;
  logic [3:0]            ports_left_port;
  logic [15:0]           ports_left;

  always_comb begin
    if (prefix_fits[3]) begin
      taken = 2'd3;
    end else if (prefix_fits[2]) begin
      taken = 2'd2;
    end else if (prefix_fits[1]) begin
      taken = 2'd1;
    end else begin
      taken = 2'd0;
    end
    // Records and whole-port resyncs need no resource.
    if ((head.kind == ITEM_DROPPED) | (head.kind == ITEM_PORTS)) begin
      taken = 2'd3;
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      included[k] = head.segment[k].valid & (2'(k) < taken);
    end
    head_done = 1'b1;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (head.segment[k].valid & (2'(k) >= taken)) begin
        head_done = 1'b0;
      end
    end

    // One port of a whole-port resync per cycle.
    ports_left = head.ports;
    ports_left_port = '0;
    for (int q = 15; q >= 0; q--) begin
      if (head.ports[q]) begin
        ports_left_port = 4'(q);
      end
    end
    ports_left[ports_left_port] = 1'b0;
    if (head.kind == ITEM_PORTS) begin
      head_done = (ports_left == '0);
    end

    advance = head_valid & ((included != '0) | head_done | (head.kind == ITEM_PORTS)) & !rst;
  end

  // BEAT TO S5
  merge_beat_t beat;
  state_update_t update_next;
  logic [BANKS_MAX-1:0]      reserve;
  logic [BANKS_MAX-1:0]      reserve_slot;
  logic [BANKS_MAX-1:0][7:0] reserve_row;
  logic [BANKS_MAX-1:0]      claim;
  logic [BANKS_MAX-1:0]      claim_slot;
  logic [2:0]             beat_words;

  always_comb begin
    logic [1:0] slot_index;
    logic [1:0] source;

    beat = '0;
    beat.port = head.port;
    reserve = '0;
    reserve_slot = '0;
    reserve_row = '0;
    claim = '0;
    claim_slot = '0;
    beat_words = '0;

    if (taken != 2'd0) begin
      beat_words = prefix_words[taken];
    end

    // segments
    slot_index = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      beat.segment[k].touch = included[k] & touch[k];
      beat.segment[k].deliver = deliver[k];
      beat.segment[k].close_first = close_first[k];
      beat.segment[k].opens = opens[k];
      beat.segment[k].sof = head.segment[k].sof;
      beat.segment[k].key = head.segment[k].key;
      beat.segment[k].err = seg_err[k];
      beat.segment[k].count = state_in[k].open ? state_in[k].count : 5'd0;
      beat.segment[k].rotate = rotate[k];
      beat.segment[k].overflow = fill[k];
      if (is_open[k]) begin
        beat.segment[k].source = SOURCE_OPEN;
      end else begin
        beat.segment[k].source = SOURCE_FETCH;
        beat.segment[k].link = bank[k];
      end
      for (int j = 0; j < k; j++) begin
        if (touch[j] & (head.segment[j].id == head.segment[k].id)) begin
          beat.segment[k].source = SOURCE_CHAIN;
          beat.segment[k].link = 2'(j);
        end
      end

      // output words in order: close, full, end
      if (included[k] & close_first[k]) begin
        beat.slot[slot_index].valid = 1'b1;
        beat.slot[slot_index].segment = 2'(k);
        beat.slot[slot_index].kind = WORD_CLOSE;
        beat.slot[slot_index].bytes = '0;
        beat.slot[slot_index].eop = 1'b1;
        slot_index = slot_index + 2'd1;
      end
      if (included[k] & fill[k]) begin
        beat.slot[slot_index].valid = 1'b1;
        beat.slot[slot_index].segment = 2'(k);
        beat.slot[slot_index].kind = WORD_FULL;
        beat.slot[slot_index].bytes = 6'd32;
        beat.slot[slot_index].eop = end_exact[k];
        slot_index = slot_index + 2'd1;
      end
      if (included[k] & end_word[k]) begin
        beat.slot[slot_index].valid = 1'b1;
        beat.slot[slot_index].segment = 2'(k);
        beat.slot[slot_index].kind = WORD_END;
        beat.slot[slot_index].bytes = end_bytes[k];
        beat.slot[slot_index].eop = 1'b1;
        slot_index = slot_index + 2'd1;
      end
    end

    // fetches and write-buffer claims
    // A claimed slot holds a copy that an earlier beat has taken and will be
    // freed by its merge; the newest copy is the other slot, if any.
    for (int k = 0; k < SEGMENTS; k++) begin
      if (included[k] & fetch[k]) begin
        beat.fetch[bank[k]].valid = 1'b1;
        for (int s = 0; s < 2; s++) begin
          if ((wb_state[bank[k]][s] != WB_FREE) & !wb_claimed[bank[k]][s] & (wb_row[bank[k]][s] == row[k])) begin
            beat.fetch[bank[k]].bypass = 1'b1;
            beat.fetch[bank[k]].slot = 1'(s);
            claim[bank[k]] = 1'b1;
            claim_slot[bank[k]] = 1'(s);
          end
        end
      end
    end

    // evictions and write-buffer reservations
    source = '0;
    for (int b = 0; b < BANKS_MAX; b++) begin
      reserve_slot[b] = (wb_state[b][0] != WB_FREE);
    end
    if (taken != 2'd0) begin
      for (int b = 0; b < BANKS; b++) begin
        if (prefix_evict_open[taken][b]) begin
          reserve[b] = 1'b1;
          reserve_row[b] = row_of(head.port, open_id[head.port]);
          beat.evict[b].valid = 1'b1;
          beat.evict[b].from_open = !prefix_open_touched[taken];
          beat.evict[b].segment = prefix_open_last[taken];
          beat.evict[b].slot = reserve_slot[b];
        end
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        if (prefix_evict[taken][k]) begin
          source = 2'(k);
          for (int m = k + 1; m < SEGMENTS; m++) begin
            if ((2'(m) < taken) & touch[m] & (head.segment[m].id == head.segment[k].id)) begin
              source = 2'(m);
            end
          end
          reserve[bank[k]] = 1'b1;
          reserve_row[bank[k]] = row[k];
          beat.evict[bank[k]].valid = 1'b1;
          beat.evict[bank[k]].from_open = 1'b0;
          beat.evict[bank[k]].segment = source;
          beat.evict[bank[k]].slot = reserve_slot[bank[k]];
        end
      end
      beat.install = prefix_touch[taken];
      beat.last = prefix_last[taken];
    end

    beat.valid = advance & (beat.install | (beat.evict != '0));

    // state writes
    update_next = '0;
    update_next.valid = advance;
    update_next.port = head.port;
    update_next.resync_before = head.resync_before & (head.kind != ITEM_PORTS);
    update_next.resync_after = head.resync_after & head_done & (head.kind != ITEM_PORTS);
    for (int k = 0; k < SEGMENTS; k++) begin
      update_next.write[k] = included[k] & live[k] & writes[k];
      update_next.id[k] = head.segment[k].id;
      update_next.state[k] = state_out[k];
    end
    if (head.kind == ITEM_PORTS) begin
      update_next.port = ports_left_port;
      update_next.resync_all = 1'b1;
    end
    if ((ring_state == RING_ACCESS) & ring_write & ring_accepted) begin
      // Disabling leaves the context idle and clean; enabling starts it in
      // resync, since its frames were ignored meanwhile.
      update_next.valid = 1'b1;
      update_next.port = ring_port;
      update_next.write[0] = pick_bit(state_enable[ring_port], ring_id) != ring_wdata[16];
      update_next.id[0] = ring_id;
      update_next.state[0] = '0;
      update_next.state[0].resync = ring_wdata[16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update.valid <= 1'b0;
    end else begin
      update <= update_next;
    end
  end

  // OPEN TAG UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= '0;
    end else if (advance & (taken != 2'd0) & prefix_touch[taken]) begin
      open_valid[head.port] <= 1'b1;
      open_id[head.port] <= head.segment[prefix_last[taken]].id;
    end
  end

  // SKID UPDATE
  logic s3_queue;     // the S3 word must wait in the skid buffer
  logic s3_drop;      // it finds no data slot and is dropped whole
  logic tail_merge;   // no item is free: the tail becomes a whole-port resync
  logic head_pop;
  logic head_keep;
  item_t s3_rest;
  item_t head_rest;
  logic [2:0] tail_index;

  always_comb begin
    s3_rest = s3_item;
    head_rest = head;
    if (advance) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        if (included[k]) begin
          s3_rest.segment[k].valid = 1'b0;
          head_rest.segment[k].valid = 1'b0;
        end
      end
      s3_rest.resync_before = 1'b0;
      head_rest.resync_before = 1'b0;
      head_rest.ports = ports_left;
    end
    if (ring_owns | !skid_empty) begin
      s3_queue = s3_work;
      s3_rest = s3_item;
    end else begin
      s3_queue = s3_work & !(advance & head_done);
    end
    s3_drop = s3_queue & ((slot_count == 3'(SLOTS)) | (item_count == 4'(ITEMS)));
    tail_merge = s3_drop & (item_count == 4'(ITEMS));
    head_pop = head_from_skid & advance & head_done;
    head_keep = head_from_skid & advance & !head_done;
    tail_index = item_tail - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_head <= '0;
      item_tail <= '0;
      item_count <= '0;
      slot_tail <= '0;
      slot_count <= '0;
    end else begin
      logic [3:0] count_next;
      logic [2:0] slots_next;
      count_next = item_count;
      slots_next = slot_count;
      if (head_pop) begin
        item_head <= item_head + 3'd1;
        count_next = count_next - 4'd1;
        if (item[item_head].kind == ITEM_WORD) begin
          slots_next = slots_next - 3'd1;
        end
      end
      if (s3_queue & !tail_merge) begin
        item_tail <= item_tail + 3'd1;
        count_next = count_next + 4'd1;
        if (!s3_drop) begin
          slot_tail <= slot_tail + 2'd1;
          slots_next = slots_next + 3'd1;
        end
      end
      if (tail_merge & (item[tail_index].kind == ITEM_WORD)) begin
        slot_tail <= slot_tail - 2'd1;
        slots_next = slots_next - 3'd1;
      end
      item_count <= count_next;
      slot_count <= slots_next;
    end
  end

  for (genvar e = 0; e < ITEMS; e++) begin : g_item
    logic  write_new;
    logic  write_head;
    logic  write_merge;
    logic  item_clk;
    item_t entry;
    logic [1:0] entry_slot;

    assign write_new = s3_queue & !tail_merge & (item_tail == 3'(e));
    assign write_head = head_keep & (item_head == 3'(e));
    assign write_merge = tail_merge & (tail_index == 3'(e));

    clock_gate u_item_gate (
      .clk         (clk),
      .enable      (write_new | write_head | write_merge | rst),
      .test_enable (test_enable),
      .gated_clk   (item_clk)
    );

    // A dropped word keeps only its effect on the context state. When no item
    // is free, the youngest item and the new word become a resync of their
    // whole ports, which still marks every SDU that lost bytes.
    always_ff @(posedge item_clk) begin
      if (write_new) begin
        entry <= s3_rest;
        entry.kind <= s3_drop ? ITEM_DROPPED : ITEM_WORD;
        entry_slot <= slot_tail;
      end else if (write_head) begin
        entry <= head_rest;
      end else if (write_merge) begin
        entry.kind <= ITEM_PORTS;
        entry.resync_before <= 1'b0;
        entry.resync_after <= 1'b0;
        entry.segment <= '0;
        if (entry.kind == ITEM_PORTS) begin
          entry.ports <= entry.ports | (16'd1 << s3_port);
        end else begin
          entry.ports <= (16'd1 << entry.port) | (16'd1 << s3_port);
        end
      end
    end

    assign item[e] = entry;
    assign item_slot[e] = entry_slot;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         write;
    logic         slot_clk;
    logic [255:0] entry;

    assign write = s3_queue & !s3_drop & (slot_tail == 2'(s));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= s3_data;
    end

    assign slot_data[s] = entry;
  end

  // WRITE BUFFER STATE UPDATE
  // S4 reserves a slot for each eviction and claims the slot that a fetch
  // takes by bypass; the merge fills and consumes them; the drain frees them.
  logic [BANKS_MAX-1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_state <= '0;
      wb_claimed <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < 2; s++) begin
          if (s5_beat.valid & s5_beat.evict[b].valid & (s5_beat.evict[b].slot == 1'(s))) begin
            wb_state[b][s] <= WB_VALID;
          end
          if (s5_beat.valid & s5_beat.fetch[b].valid & s5_beat.fetch[b].bypass & (s5_beat.fetch[b].slot == 1'(s))) begin
            wb_state[b][s] <= WB_FREE;
            wb_claimed[b][s] <= 1'b0;
          end
          if (drain[b] & (drain_slot[b] == 1'(s))) begin
            wb_state[b][s] <= WB_FREE;
          end
          if (advance & reserve[b] & (reserve_slot[b] == 1'(s))) begin
            wb_state[b][s] <= WB_RESERVED;
            wb_row[b][s] <= reserve_row[b];
          end
          if (advance & claim[b] & (claim_slot[b] == 1'(s))) begin
            wb_claimed[b][s] <= 1'b1;
          end
        end
      end
    end
  end

  // OUTPUT SPACE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (advance ? 4'(beat_words) : 4'd0) - 4'(word_sent);
    end
  end

  // RING ACCESS
  // A context access waits until the words ahead of it have left the skid
  // buffer and then holds S4, so that it falls between the words in the order
  // of arrival. A write that disables a context with an SDU open first sends
  // that SDU's zero-byte pb_err EOP through the pipeline.
  logic       ring_live;
  logic       ring_enabled;
  logic [1:0] ring_bank;
  logic [7:0] ring_row;

  assign ring_bank = bank_of(ring_port, ring_id);
  assign ring_row = row_of(ring_port, ring_id);
  assign ring_enabled = pick_bit(state_enable[ring_port], ring_id);
  assign ring_live = pick_bit(state_open[ring_port], ring_id) | pick_bit(state_close[ring_port], ring_id);
  assign ring_close_done = (ring_state == RING_CLOSE) & advance;

  // The handle of an enabled context is not rewritten, so that every SDU
  // carries one handle; such a write changes nothing and answers the value
  // held.
  assign ring_accepted = !ring_enabled | !ring_wdata[16];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_state <= RING_IDLE;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ctx_req_valid) begin
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if ((ring_delay == 3'd0) & skid_empty) begin
            ring_state <= RING_HOLD;
          end
        end
        RING_HOLD: begin
          ring_state <= RING_DECIDE;
        end
        RING_DECIDE: begin
          if (ring_write & ring_enabled & !ring_wdata[16] & ring_live) begin
            ring_state <= RING_CLOSE;
          end else begin
            ring_state <= RING_ACCESS;
          end
        end
        RING_CLOSE: begin
          if (ring_close_done) begin
            ring_state <= RING_ACCESS;
          end
        end
        RING_ACCESS: begin
          ring_state <= RING_ANSWER;
        end
        default: begin
          if (ctx_rsp_valid) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((ring_state == RING_IDLE) & ctx_req_valid) begin
      ring_write <= ctx_req_write;
      ring_index <= ctx_req_index;
      ring_wdata <= ctx_req_wdata;
      ring_delay <= 3'(RING_DELAY);
    end else if (ring_delay != 3'd0) begin
      ring_delay <= ring_delay - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    ring_port <= '0;
    ring_id <= 6'(ring_index);
    for (int q = 1; q < 16; q++) begin
      if (int'(ring_index) >= q * C) begin
        ring_port <= 4'(q);
        ring_id <= 6'(int'(ring_index) - q * C);
      end
    end
  end

  logic ring_access;
  logic ring_macro_write;

  assign ring_access = (ring_state == RING_ACCESS);
  assign ring_macro_write = ring_access & ring_write & ring_accepted;

  for (genvar q = 0; q < 16; q++) begin : g_enable
    logic         write;
    logic         enable_clk;
    logic [C-1:0] enable;

    assign write = ring_macro_write & (ring_port == 4'(q));

    clock_gate u_enable_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      for (int i = 0; i < C; i++) begin
        if (write & (ring_id == 6'(i))) begin
          enable[i] <= ring_wdata[16];
        end
      end
    end

    assign state_enable[q] = enable;
  end

  logic [1:0]  ring_answer_stage;
  logic        ring_answer_write;
  logic [1:0]  ring_answer_bank;
  logic [16:0] ring_answer_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_answer_stage <= '0;
    end else begin
      ring_answer_stage <= {ring_answer_stage[0], ring_access};
    end
  end

  always_ff @(posedge clk) begin
    if (ring_access) begin
      ring_answer_write <= ring_macro_write;
      ring_answer_bank <= ring_bank;
      ring_answer_data <= ring_wdata;
    end
  end

  // MEMORIES
  logic [BANKS_MAX-1:0]        context_ce;
  logic [BANKS_MAX-1:0]        context_we;
  logic [BANKS_MAX-1:0][7:0]   context_addr;
  logic [BANKS_MAX-1:0][63:0]  context_rdata;
  logic [BANKS_MAX-1:0]        residue_ce;
  logic [BANKS_MAX-1:0][7:0]   residue_addr;
  logic [BANKS_MAX-1:0][255:0] residue_wdata;
  logic [BANKS_MAX-1:0][255:0] residue_rdata;

  always_comb begin
    drain = '0;
    context_ce = '0;
    context_we = '0;
    context_addr = '0;
    residue_ce = '0;
    residue_addr = '0;
    residue_wdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      drain[b] = drain_ready[b] & !residue_read[b];
      if (ring_access & (ring_bank == 2'(b))) begin
        context_ce[b] = 1'b1;
        context_we[b] = ring_macro_write;
        context_addr[b] = ring_row;
      end else begin
        context_ce[b] = bank_read[b];
        context_we[b] = 1'b0;
        context_addr[b] = row[bank_first[b]];
      end
      residue_ce[b] = residue_read[b] | drain[b];
      residue_addr[b] = drain[b] ? wb_row[b][drain_slot[b]] : row[bank_first[b]];
      residue_wdata[b] = wb_data[b][drain_slot[b]];
    end
  end

  // Each bank is one context macro and a lo/hi residue pair at the same row.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    if (b == 0) begin : g_b0
      sram_256x64 u_ctx_b0 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (context_ce[b]),
        .we          (context_we[b]),
        .addr        (context_addr[b]),
        .wdata       ({47'd0, ring_wdata}),
        .rdata       (context_rdata[b])
      );

      sram_256x128 u_res_b0_lo (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (residue_ce[b]),
        .we          (drain[b]),
        .addr        (residue_addr[b]),
        .wdata       (residue_wdata[b][127:0]),
        .rdata       (residue_rdata[b][127:0])
      );

      sram_256x128 u_res_b0_hi (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (residue_ce[b]),
        .we          (drain[b]),
        .addr        (residue_addr[b]),
        .wdata       (residue_wdata[b][255:128]),
        .rdata       (residue_rdata[b][255:128])
      );
    end else if (b == 1) begin : g_b1
      sram_256x64 u_ctx_b1 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (context_ce[b]),
        .we          (context_we[b]),
        .addr        (context_addr[b]),
        .wdata       ({47'd0, ring_wdata}),
        .rdata       (context_rdata[b])
      );

      sram_256x128 u_res_b1_lo (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (residue_ce[b]),
        .we          (drain[b]),
        .addr        (residue_addr[b]),
        .wdata       (residue_wdata[b][127:0]),
        .rdata       (residue_rdata[b][127:0])
      );

      sram_256x128 u_res_b1_hi (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (residue_ce[b]),
        .we          (drain[b]),
        .addr        (residue_addr[b]),
        .wdata       (residue_wdata[b][255:128]),
        .rdata       (residue_rdata[b][255:128])
      );
    end else begin : g_b2
      sram_256x64 u_ctx_b2 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (context_ce[b]),
        .we          (context_we[b]),
        .addr        (context_addr[b]),
        .wdata       ({47'd0, ring_wdata}),
        .rdata       (context_rdata[b])
      );

      sram_256x128 u_res_b2_lo (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (residue_ce[b]),
        .we          (drain[b]),
        .addr        (residue_addr[b]),
        .wdata       (residue_wdata[b][127:0]),
        .rdata       (residue_rdata[b][127:0])
      );

      sram_256x128 u_res_b2_hi (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .ce          (residue_ce[b]),
        .we          (drain[b]),
        .addr        (residue_addr[b]),
        .wdata       (residue_wdata[b][255:128]),
        .rdata       (residue_rdata[b][255:128])
      );
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS_MAX; b++) begin
      s5_fetch_handle[b] = context_rdata[b][15:0];
      s5_fetch_residue[b] = residue_rdata[b];
    end
  end

  if (BANKS < BANKS_MAX) begin : g_no_third_bank
    assign context_rdata[BANKS_MAX-1] = '0;
    assign residue_rdata[BANKS_MAX-1] = '0;
  end

  assign ctx_rsp_valid = ring_answer_stage[1];
  assign ctx_rsp_rdata = ring_answer_write ? ring_answer_data : context_rdata[ring_answer_bank][16:0];

  // S4 AND S5 REGISTERS
  // The valid bits run every cycle; the rest of each stage is clocked only
  // when it takes a beat.
  merge_beat_t  s4_body;
  merge_beat_t  s5_body;
  logic         s4_valid;
  logic         s4_patch;
  logic         s5_valid;
  logic         s5_patch;
  logic [255:0] s4_data;
  logic         s4_clk;
  logic         s5_clk;
  logic         patch_next;

  assign patch_next = ring_macro_write & open_valid[ring_port] & (open_id[ring_port] == ring_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_patch <= 1'b0;
      s5_valid <= 1'b0;
      s5_patch <= 1'b0;
    end else begin
      s4_valid <= beat.valid;
      s4_patch <= patch_next;
      s5_valid <= s4_valid;
      s5_patch <= s4_patch;
    end
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (beat.valid | patch_next | rst),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_body <= beat;
    s4_body.port <= ring_access ? ring_port : beat.port;
    s4_body.handle <= ring_wdata[15:0];
    s4_data <= head_data;
  end

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid | s4_patch | rst),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_body <= s4_body;
    s5_data <= s4_data;
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int i = 0; i < 32; i++) begin
        s5_mask[k][31 - i] <= 5'(i) >= s4_body.segment[k].count;
      end
    end
  end

  always_comb begin
    s5_beat = s5_body;
    s5_beat.valid = s5_valid;
    s5_beat.patch = s5_patch;
  end

  // COUNTERS
  always_comb begin
    cnt_words_dropped = {2'd0, s3_drop} + {2'd0, tail_merge & (item[tail_index].kind == ITEM_WORD)};
    cnt_frames_discarded = '0;
    if (advance & (head.kind == ITEM_WORD)) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        if (included[k] & (discard[k] | (head.segment[k].sof & !head.segment[k].in_range))) begin
          cnt_frames_discarded = cnt_frames_discarded + 3'd1;
        end
      end
    end
  end

endmodule
