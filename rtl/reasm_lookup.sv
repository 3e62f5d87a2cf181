// Context lookup, skid buffer, fetch and write-back planning and the reassembly memories (S4 to S6).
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
  input  logic [3:0]                          s2_port,          // port of the word that S3 takes next
  input  logic                                s3_valid,
  input  logic [3:0]                          s3_port,
  input  logic [255:0]                        s3_data,
  input  segment_t                            s3_seg [3],
  input  logic                                s3_resync_before,
  input  logic                                s3_resync_after,
  input  logic                                s3_lost,          // the word belongs to its port's lost ONU

  // SWEEP OF LOST BURSTS
  input  logic [15:0]                         lost_new,
  output logic [3:0]                          sweep_port,
  output logic                                sweep_take,
  output logic                                sweep_done,
  input  logic [1:0][9:0]                     sweep_onu,
  input  logic [1:0]                          sweep_onu_valid,

  // PROVISIONING AND RING ACCESS
  input  logic [15:0][15:0]                   port_base,
  input  logic [15:0]                         base_changed,
  input  logic                                ctx_req_valid,
  output logic                                ctx_req_ready,
  input  logic                                ctx_req_write,
  input  logic [9:0]                          ctx_req_index,
  input  logic [27:0]                         ctx_req_wdata,
  input  logic                                ctx_req_abort,    // the ring side was reset: a waiting request is dropped
  output logic                                ctx_rsp_valid,
  output logic [27:0]                         ctx_rsp_rdata,

  // MERGE (S7)
  output logic [3:0]                          s5_port,          // port of the beat that merges next
  output merge_beat_t                         s6_beat,
  output merge_lane_t [LANES-1:0]             s6_lane,
  output logic [255:0]                        s6_data,
  output logic [SEGMENTS-1:0][31:0]           s6_mask,          // byte at and above the segment's count comes from its word
  output logic [BANKS_MAX-1:0][15:0]          s6_fetch_handle,
  output logic [BANKS_MAX-1:0][255:0]         s6_fetch_residue,
  input  logic [BANKS_MAX-1:0][1:0][255:0]    wb_data,          // [0]: the copy evicted at S6; [1] is spare
  input  logic                                word_sent,        // pb_valid
  input  logic [1:0]                          sure_to_leave,    // FIFO words that leave within three cycles

  output logic [2:0]                          cnt_words_dropped,
  output logic [2:0]                          cnt_frames_discarded
);

  localparam int C = CONTEXTS_PER_PORT;
  localparam int BANKS = (C > 32) ? 3 : 2;
  localparam int ROWS = (C + BANKS - 1) / BANKS;   // rows of one port in one bank
  localparam int ITEMS = 8;                        // skid items: words and records of dropped words
  localparam int SLOTS = 5;                        // data slots: the word at S5 and 4 waiting

  // ITEMS
  localparam logic [1:0] ITEM_WORD = 2'd0;     // a word with its data slot
  localparam logic [1:0] ITEM_DROPPED = 2'd1;  // a dropped word: its effect on the context state only
  localparam logic [1:0] ITEM_PORTS = 2'd2;    // dropped words past the records: the drop table
  localparam logic [1:0] ITEM_CLOSE = 2'd3;    // the close word owed by a disable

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
    logic       enabled;   // the context's enable as the word arrived
    logic       owed;      // the context owed a disable's close word as the word arrived
    logic       carried;   // a later disable wrote the handles below into the segment
    logic [15:0] handle;   // the handle of the segment's SDU
    logic [15:0] prior;    // the handle of a close word that goes ahead of it
    logic       ahead;     // that close word goes ahead of this word
  } lookup_segment_t;

  typedef struct packed {
    logic [1:0]                     kind;
    logic [3:0]                     port;
    logic                           resync_before;
    logic                           resync_after;
    logic                           lost;       // resync on the contexts of its frames
    logic                           base_resync; // resync on every context of the port for its new base
    logic                           old_first;   // segment 0 ends a frame of the old base, which comes first
    lookup_segment_t [SEGMENTS-1:0] segment;
  } item_t;

  typedef struct packed {
    logic open;     // SDU open
    logic resync;
    logic close;    // a zero-byte pb_err EOP is owed
  } context_bits_t;

  // Writes of one beat to the context bits, applied one cycle later.
  typedef struct packed {
    logic                          valid;
    logic [3:0]                    port;
    logic                          resync_before;
    logic                          resync_after;
    logic                          drop_table; // apply the drop table's rows of `ports`
    logic [15:0]                   ports;
    logic [SEGMENTS-1:0]           write;
    logic [SEGMENTS-1:0][5:0]      id;
    context_bits_t [SEGMENTS-1:0]  bits;
  } bits_update_t;

  // Beat from the decision (S5) to the word planning (S6).
  typedef struct packed {
    logic       touch;
    logic       deliver;
    logic       close_first;
    logic [1:0] source;
    logic [1:0] link;
    logic       opens;
    logic       open_in;      // the SDU was open before the segment
    logic       ends;         // LF=1 end of the SDU
    logic       sof;
    logic [1:0] key;
    logic       err;
    logic [5:0] id;
    logic [4:0] first;
    logic [5:0] bytes;
  } plan_segment_t;

  typedef struct packed {
    logic                           valid;
    logic [3:0]                     port;
    plan_segment_t [SEGMENTS-1:0]   segment;
    merge_fetch_t [BANKS_MAX-1:0]   fetch;
    merge_evict_t [BANKS_MAX-1:0]   evict;
    logic [BANKS_MAX-1:0]           kept;    // the fetch takes the handle kept for a close word
    logic                           install;
    logic [1:0]                     last;
    logic                           patch;
    logic [3:0]                     patch_port;
    logic [15:0]                    handle;
    logic [2:0]                     words;   // output words reserved
  } plan_beat_t;

  // MAPPING
  // Two banks take the parity of the whole id, so that ids provisioned in
  // blocks or with a power-of-two step fall in both banks.
  function automatic logic [1:0] bank_of(logic [3:0] port, logic [5:0] id);
    if (BANKS == 2) begin
      return {1'b0, (^id) ^ port[0]};
    end else begin
      return 2'((int'(id) + int'(port)) % BANKS);
    end
  endfunction

  function automatic logic [7:0] row_of(logic [3:0] port, logic [5:0] id);
    return 8'(int'(port) * ROWS + int'(id) / BANKS);
  endfunction

  // The range check compares the upper Port-ID bits with the base for
  // either borrow of the low 6-bit difference, so no 16-bit subtraction lies
  // on the path from S3.
  function automatic lookup_segment_t resolve(segment_t segment, logic [15:0] base);
    logic [6:0] low;
    logic       upper_same;
    logic       upper_next;
    lookup_segment_t result;
    low = {1'b0, segment.port_id[5:0]} - {1'b0, base[5:0]};
    upper_same = segment.port_id[15:6] == base[15:6];
    upper_next = (segment.port_id[15:6] - 10'd1) == base[15:6];
    result.valid = segment.valid;
    result.in_range = (low[6] ? upper_next : upper_same) & (low[5:0] < 6'(C));
    result.id = low[5:0];
    result.first = segment.first;
    result.bytes = segment.bytes;
    result.sof = segment.sof;
    result.eof = segment.eof;
    result.lf = segment.lf;
    result.key = segment.key;
    result.enabled = 1'b0;
    result.owed = 1'b0;
    result.carried = 1'b0;
    result.handle = '0;
    result.prior = '0;
    result.ahead = 1'b0;
    return result;
  endfunction

  // An index into the vector padded to 64, not a chain of compares, so that
  // the select is a tree.
  function automatic logic pick_bit(logic [C-1:0] vector, logic [5:0] id);
    logic [63:0] padded;
    padded = 64'(vector);
    return padded[id];
  endfunction

  // RING REQUEST STATE
  localparam logic [2:0] REQUEST_IDLE = 3'd0;
  localparam logic [2:0] REQUEST_PORT = 3'd1;
  localparam logic [2:0] REQUEST_DECIDE = 3'd2;
  localparam logic [2:0] REQUEST_MACRO = 3'd3;    // the row is read
  localparam logic [2:0] REQUEST_DATA = 3'd4;     // a read's answer waits for the row
  localparam logic [2:0] REQUEST_FETCH = 3'd5;    // a write waits for the row it keeps a handle of
  localparam logic [2:0] REQUEST_ENABLE = 3'd6;   // the enable is written
  localparam logic [2:0] REQUEST_WRITE = 3'd7;    // the row and the owed close word are written

  logic [2:0]  request_state;
  logic        ring_write;
  logic [9:0]  ring_index;
  logic [27:0] ring_wdata;
  logic [3:0]  ring_port;
  logic [5:0]  ring_id;
  logic        ring_row_read;    // a read, or a write that keeps an enabled context
  logic        ring_disables;    // the write disabled an enabled context
  logic [15:0] ring_old_handle;  // the handle of the row before the write
  logic [15:0] ring_kept_handle; // the handle that an owed close word uses
  logic [BANKS_MAX-1:0] s6_kept;  // the fetch at S6 takes the kept handle
  logic [SEGMENTS-1:0] s5_carry;       // the segment's fetch takes the handle that it carries
  logic [SEGMENTS-1:0][15:0] s5_carry_handle;
  logic [BANKS_MAX-1:0] s6_carry;
  logic [BANKS_MAX-1:0][15:0] s6_carry_handle;

  // Owed close words: one a cycle, as an item of its own.
  logic        close_go;         // a close item enters S5 when the head register is free
  logic        closing;          // S5 sends the close word owed by a context of the head word first
  logic [1:0]  closing_segment;
  logic [5:0]  closing_id;       // the context of the close item or of the closing beat
  logic        as_close;         // S5 works on a close word this cycle
  logic        pick_valid;       // an owed close word picked from the flops, a cycle late
  logic [3:0]  pick_port;
  logic [5:0]  pick_id;
  logic        owe_create;       // a disable makes its context owe a close word
  logic        owe_renew;        // a chained disable makes the owed close word its own
  logic        ring_carry;       // a disable writes the handles into the waiting words of its context
  logic        ring_chained;     // and found words that came after the last enable
  logic [ITEMS-1:0] carry_ahead; // the oldest waiting item with such words, when the head has none
  logic        owe_clear;        // a close word leaves S5
  logic        owe_clear_late;   // the flop clears a cycle later, and the lookups mask it meanwhile
  logic [3:0]  owe_clear_port;
  logic [5:0]  owe_clear_id;

  logic [BANKS_MAX-1:0] ring_steal; // the ring takes a context macro that the head reads
  logic        enable_write;
  logic [3:0]  enable_port;
  logic [5:0]  enable_id;
  logic        enable_value;
  logic        enable_mark;      // an enable sets resync a cycle after its write, as no close word is owed

  logic        head_valid;
  logic [3:0]  item_count;
  logic [3:0]  outstanding;      // output words reserved and not yet sent

  assign ctx_req_ready = (request_state == REQUEST_IDLE) & !rst;

  // CONTEXT BITS
  // Flops beside the table, one row per port. The enables are provisioning
  // and have no reset. Core reset closes every SDU and sets resync
  // everywhere, without a sweep of the table.
  logic [15:0][C-1:0] bits_open;
  logic [15:0][C-1:0] bits_resync;
  logic [15:0][C-1:0] bits_close;
  logic [15:0][C-1:0] bits_enable;
  logic [15:0][C-1:0] bits_owe;       // a disable's close word waits
  logic [15:0][C-1:0] drop_end;       // drop table: an LF=1 end was the last frame lost
  logic [15:0][C-1:0] drop_mid;       // drop table: resync after the last end lost
  bits_update_t       update;         // read by the forwarding at S4 and S5
  bits_update_t       update_table;   // the same, a copy that drives the 16 rows
  logic               sweep_mark_valid;
  logic [C-1:0]       sweep_mark;     // contexts of the swept port that the sweep puts in resync
  logic [3:0]         sweep_current;  // port being swept
  logic [15:0]        table_ports;    // ports with a row in the drop table

  typedef struct packed {
    logic [C-1:0] open;
    logic [C-1:0] resync;
    logic [C-1:0] close;
  } port_bits_t;

  // A burst that is cut or loses delineation puts every context of its port
  // in resync, whether or not an SDU is open there: the block cannot tell a
  // first fragment from a later one.
  function automatic port_bits_t apply_update(port_bits_t current, bits_update_t change, logic [C-1:0] drop_end,
                                               logic [C-1:0] drop_mid, logic [C-1:0] enable);
    port_bits_t result;
    result = current;
    if (change.resync_before) begin
      result.resync = '1;
    end
    if (change.drop_table) begin
      for (int i = 0; i < C; i++) begin
        if (enable[i] & drop_end[i]) begin
          result.close[i] = current.close[i] | current.open[i];
          result.open[i] = 1'b0;
          result.resync[i] = drop_mid[i];
        end else if (enable[i] & drop_mid[i]) begin
          result.resync[i] = 1'b1;
        end
      end
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int i = 0; i < C; i++) begin
        if (change.write[k] & (change.id[k] == 6'(i))) begin
          result.open[i] = change.bits[k].open;
          result.resync[i] = change.bits[k].resync;
          result.close[i] = change.bits[k].close;
        end
      end
    end
    if (change.resync_after) begin
      result.resync = '1;
    end
    return result;
  endfunction

  // The bits of one context with a pending update on top.
  function automatic context_bits_t forward(context_bits_t current, logic [3:0] port, logic [5:0] id, bits_update_t change);
    context_bits_t result;
    result = current;
    if (change.valid & (change.port == port)) begin
      if (change.resync_before) begin
        result.resync = 1'b1;
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        if (change.write[k] & (change.id[k] == id)) begin
          result = change.bits[k];
        end
      end
      if (change.resync_after) begin
        result.resync = 1'b1;
      end
    end
    return result;
  endfunction

  // An enable written by the ring sets resync beside the update.
  logic [C-1:0] ring_mark;
  logic [C-1:0] owe_set_mark;
  logic [C-1:0] owe_clear_mark;

  always_comb begin
    for (int i = 0; i < C; i++) begin
      ring_mark[i] = (enable_id == 6'(i));
      owe_set_mark[i] = (owe_create | owe_renew) & (ring_id == 6'(i));
      owe_clear_mark[i] = owe_clear_late & (owe_clear_id == 6'(i));
    end
  end

  // Every row applies the update to itself; the clock gate picks the port.
  // Each row takes the reset from a register of its own, a cycle late, so
  // that the reset does not fan out to all 1,536 bits from one flop; no word
  // reaches S5 that early after a reset.
  logic [15:0] row_rst;

  always_ff @(posedge clk) begin
    row_rst <= {16{rst}};
  end

  for (genvar q = 0; q < 16; q++) begin : g_bits
    logic         bits_clk;
    logic [C-1:0] open;
    logic [C-1:0] resync;
    logic [C-1:0] close;
    logic [C-1:0] owe;
    port_bits_t   current;
    port_bits_t   next;
    bits_update_t row_update;
    logic         row_hit;
    logic         row_sweep;
    logic         row_enable;
    logic         row_owe;

    // The drop table applies to every port of its mask in the same cycle.
    always_comb begin
      row_update = update_table;
      row_update.drop_table = update_table.drop_table & update_table.ports[q];
    end

    assign row_hit = update_table.valid & ((update_table.port == 4'(q)) | row_update.drop_table);
    assign row_sweep = sweep_mark_valid & (sweep_current == 4'(q));
    assign row_enable = enable_mark & (enable_port == 4'(q));
    assign row_owe = ((owe_create | owe_renew) & (ring_port == 4'(q))) | (owe_clear_late & (owe_clear_port == 4'(q)));
    assign current.open = open;
    assign current.resync = resync;
    assign current.close = close;

    // A beat's update and a sweep mark may meet on one row, and the mark
    // comes after the update, since the sweep only adds resync.
    always_comb begin
      next = current;
      if (row_hit) begin
        next = apply_update(current, row_update, drop_end[q], drop_mid[q], bits_enable[q]);
      end
      if (row_sweep) begin
        next.resync = next.resync | sweep_mark;
      end
      if (row_enable) begin
        next.resync = next.resync | ring_mark;
      end
    end

    clock_gate u_bits_gate (
      .clk         (clk),
      .enable      (row_hit | row_sweep | row_enable | row_owe | rst | row_rst[q]),
      .test_enable (test_enable),
      .gated_clk   (bits_clk)
    );

    always_ff @(posedge bits_clk) begin
      if (row_rst[q]) begin
        open <= '0;
        resync <= '1;
        close <= '0;
        owe <= '0;
      end else begin
        open <= next.open;
        resync <= next.resync;
        close <= next.close;
        owe <= (owe & ~((owe_clear_port == 4'(q)) ? owe_clear_mark : '0)) | ((ring_port == 4'(q)) ? owe_set_mark : '0);
      end
    end

    assign bits_owe[q] = owe & ~((owe_clear_port == 4'(q)) ? owe_clear_mark : '0);
    assign bits_open[q] = open;
    assign bits_resync[q] = resync;
    assign bits_close[q] = close;
  end

  // SKID BUFFER
  // Items wait in arrival order. Every word holds a data slot from S4 until
  // its last beat leaves S5, so the word at S5 counts among the 4.
  item_t [ITEMS-1:0]        item;
  logic [ITEMS-1:0][2:0]    item_slot;
  logic [2:0]               item_head;
  logic [2:0]               item_tail;
  logic [2:0]               slot_tail;
  logic [2:0]               slot_count;
  logic [SLOTS-1:0][255:0]  slot_data;

  logic                     skid_empty;
  item_t                    s3_item;
  logic                     s3_work;
  item_t                    new_item;          // the S3 word as the skid buffer keeps it
  item_t                    skid_front;        // a copy of the oldest item, so S4 reads no item multiplexer
  logic [2:0]               skid_front_slot;

  // FRAME CONTEXTS
  typedef struct packed {
    logic       in_range;
    logic [5:0] id;
  } frame_context_t;

  // A frame is looked up once, with the base in force when its first
  // segment is here. Every later word of the frame takes the context kept
  // for its port, so a new base never splits a frame. A segment at byte 0
  // without the frame's first byte continues the port's running frame.
  // A running context is written a cycle late, and the port's next word
  // takes it from the update register meanwhile, so that neither the write
  // nor the read hangs on the Port-ID difference.
  frame_context_t [15:0] running;          // the frame that runs past each port's last word
  logic                  running_update_valid;
  logic [3:0]            running_update_port;
  frame_context_t        running_update;
  frame_context_t        running_now;
  logic                  running_write;
  logic                  update_clk;
  logic                  follows;          // segment 0 continues the port's running frame
  logic [1:0]            last_segment;

  assign follows = s3_seg[0].valid & (s3_seg[0].first == 5'd0) & !s3_seg[0].sof;

  always_comb begin
    last_segment = 2'd0;
    for (int k = 1; k < SEGMENTS; k++) begin
      if (s3_seg[k].valid) begin
        last_segment = 2'(k);
      end
    end
  end

  assign running_write = s3_valid & s3_seg[last_segment].valid & !s3_seg[last_segment].eof;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_update_valid <= 1'b0;
    end else begin
      running_update_valid <= running_write;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (running_write | rst),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    running_update_port <= s3_port;
    running_update.in_range <= s3_item.segment[last_segment].in_range;
    running_update.id <= s3_item.segment[last_segment].id;
  end

  for (genvar q = 0; q < 16; q++) begin : g_running
    logic           write;
    logic           running_clk;
    frame_context_t entry;

    assign write = running_update_valid & (running_update_port == 4'(q));

    clock_gate u_running_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (running_clk)
    );

    always_ff @(posedge running_clk) begin
      entry <= running_update;
    end

    assign running[q] = entry;
  end

  assign running_now = (running_update_valid & (running_update_port == s3_port)) ? running_update : running[s3_port];

  // BASE CHANGES
  // A base that takes another value puts every context of its port in
  // resync, after the frames of the old base and before those of the new.
  // The port's next word carries it. A word that only continues a frame of
  // the old base passes it on, and the word that ends that frame carries it
  // after that end. The flag of the S3 word's port is registered from S2.
  logic [15:0] base_resync_pending;
  logic [15:0] base_resync_pending_next;
  logic        base_resync_here;
  logic        base_resync_take;

  assign base_resync_take = s3_valid & base_resync_here & !(follows & !s3_seg[0].eof);
  assign base_resync_pending_next = (base_resync_pending & ~(16'(base_resync_take) << s3_port)) | base_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_resync_pending <= '0;
      base_resync_here <= 1'b0;
    end else begin
      base_resync_pending <= base_resync_pending_next;
      base_resync_here <= base_resync_pending_next[s2_port];
    end
  end

  assign skid_empty = (item_count == 4'd0);
  assign s3_work = s3_valid & (s3_seg[0].valid | s3_seg[1].valid | s3_seg[2].valid | s3_resync_before | s3_resync_after
                               | base_resync_here);

  always_comb begin
    s3_item.kind = ITEM_WORD;
    s3_item.port = s3_port;
    s3_item.resync_before = s3_resync_before;
    s3_item.resync_after = s3_resync_after;
    s3_item.lost = s3_lost;
    s3_item.base_resync = base_resync_take;
    s3_item.old_first = base_resync_take & follows;
    for (int k = 0; k < SEGMENTS; k++) begin
      s3_item.segment[k] = resolve(s3_seg[k], port_base[s3_port]);
    end
    if (follows) begin
      s3_item.segment[0].in_range = running_now.in_range;
      s3_item.segment[0].id = running_now.id;
    end
    // A word takes the enables as it arrives, so that a ring write can
    // change an enable at once whatever waits in the skid buffer.
    for (int k = 0; k < SEGMENTS; k++) begin
      s3_item.segment[k].enabled = pick_bit(bits_enable[s3_port], s3_item.segment[k].id);
      s3_item.segment[k].owed = pick_bit(bits_owe[s3_port], s3_item.segment[k].id);
    end
  end

  // A disable that makes its context owe a close word clears the mark of
  // the words already waiting, which come before that close word.
  //
  // A disable of a context that already owes one, sent after the context
  // was enabled again and a word of it arrived, keeps its own close word's
  // handle in the row in place of the older one. The waiting words of the
  // context take their handles with them instead: words from before the
  // older disable the kept handle, later words the row's handle, with the
  // kept one for the close word that goes ahead of the oldest of them,
  // unless that close word has already gone or waits as the head's closing
  // beat.
  function automatic item_t clear_owed(item_t entry);
    item_t result;
    result = entry;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (owe_create & (entry.port == ring_port) & (entry.segment[k].id == ring_id)) begin
        result.segment[k].owed = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic item_t ring_patch(item_t entry, logic ahead);
    item_t result;
    result = clear_owed(entry);
    for (int k = 0; k < SEGMENTS; k++) begin
      if (ring_carry & (entry.port == ring_port) & (entry.segment[k].id == ring_id) & entry.segment[k].valid
          & entry.segment[k].in_range & entry.segment[k].enabled & !entry.segment[k].carried) begin
        result.segment[k].carried = 1'b1;
        result.segment[k].handle = entry.segment[k].owed ? ring_old_handle : ring_kept_handle;
        result.segment[k].prior = ring_kept_handle;
        result.segment[k].ahead = entry.segment[k].owed & ahead;
      end
    end
    return result;
  endfunction

  // HEAD REGISTER
  // The item at S5, with the bits of its contexts as of the beat before the
  // one in the update register.
  item_t                         head;
  logic [7:0][SLOTS-1:0]         head_slot_sel;  // one-hot data slot of the head, a copy per 32-bit lane
  context_bits_t [SEGMENTS-1:0]  head_bits;
  logic [SEGMENTS-1:0]           head_enable;
  logic                          head_done;     // the head leaves S5 this cycle
  item_t                         head_view;     // the head with its carried handles
  logic                          head_free;     // the head register takes a new item

  // S4: NEXT ITEM
  item_t                         next_item;
  logic                          next_valid;
  logic                          next_from_skid;
  logic                          next_from_s3;
  context_bits_t [SEGMENTS-1:0]  next_bits;
  logic [SEGMENTS-1:0]           next_enable;
  context_bits_t [1:0][SEGMENTS-1:0] side_bits;
  logic [1:0][SEGMENTS-1:0]      side_enable;

  // An owed close word goes as an item of its own, in a cycle with nothing
  // to look up, no word at S5 and no output word reserved, so that it
  // delays no word. Only a word of its context that arrived after the
  // context was enabled again sends it ahead, since that word cannot go
  // first. Such a word is marked here, and S5 sends the close word in a
  // beat of its own before the word's first beat.
  item_t                         close_item;
  context_bits_t                 close_bits;
  item_t                         word_item;
  logic                          table_hold;
  logic [1:0][SEGMENTS-1:0]      side_force;
  logic [SEGMENTS-1:0]           next_force;
  logic [SEGMENTS-1:0]           head_force;
  logic [SEGMENTS-1:0]           head_only;     // the segments that S5 works on this cycle

  function automatic logic [SEGMENTS-1:0] only_of(logic [SEGMENTS-1:0] force_mask);
    logic [SEGMENTS-1:0] result;
    result = '1;
    for (int k = SEGMENTS - 1; k >= 0; k--) begin
      if (force_mask[k]) begin
        result = '0;
        result[k] = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    context_bits_t looked;
    looked.open = pick_bit(bits_open[pick_port], pick_id);
    looked.resync = pick_bit(bits_resync[pick_port], pick_id);
    looked.close = pick_bit(bits_close[pick_port], pick_id);

    // The drop table's rows reach the bits a cycle after the table leaves
    // S5 and are not forwarded, so the next item waits for them from the
    // cycle in which the table is the head.
    table_hold = (head_valid & (head.kind == ITEM_PORTS)) | (update.valid & update.drop_table);

    word_item = skid_empty ? s3_item : skid_front;

    // The skid buffer's front and the S3 word are looked up side by side,
    // and the pending update is applied to the port's row before the context
    // is picked, so that neither waits for the choice or the Port-ID
    // difference. An item looked up while an enable is being written takes
    // the resync that the enable sets.
    for (int side = 0; side < 2; side++) begin
      item_t candidate_item;
      port_bits_t row_bits;
      candidate_item = (side == 0) ? s3_item : skid_front;
      if (side == 1) begin
        for (int k = 0; k < SEGMENTS; k++) begin
          candidate_item.segment[k].carried = item[item_head].segment[k].carried;
          candidate_item.segment[k].ahead = item[item_head].segment[k].ahead;
        end
      end
      row_bits.open = bits_open[candidate_item.port];
      row_bits.resync = bits_resync[candidate_item.port];
      row_bits.close = bits_close[candidate_item.port];
      if (update.valid & (update.port == candidate_item.port)) begin
        row_bits = apply_update(row_bits, update, '0, '0, '0);
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        lookup_segment_t segment;
        segment = candidate_item.segment[k];
        side_bits[side][k].open = pick_bit(row_bits.open, segment.id);
        side_bits[side][k].resync = pick_bit(row_bits.resync, segment.id);
        side_bits[side][k].close = pick_bit(row_bits.close, segment.id);
        side_enable[side][k] = segment.enabled;
        if (enable_mark & (candidate_item.port == enable_port) & (segment.id == enable_id)) begin
          side_bits[side][k].resync = 1'b1;
        end
        side_force[side][k] = segment.valid & segment.in_range & segment.enabled & segment.owed
                              & (segment.carried ? segment.ahead
                                 : (pick_bit(bits_owe[candidate_item.port], segment.id)
                                    & !(head_valid & (head.kind == ITEM_CLOSE) & (head.port == candidate_item.port)
                                        & (head.segment[0].id == segment.id))));
      end
    end
    close_go = pick_valid & !(owe_clear_late & (owe_clear_port == pick_port) & (owe_clear_id == pick_id))
               & !head_valid & skid_empty & !s3_work & (outstanding == 4'd0) & !table_hold;
    close_bits = forward(looked, pick_port, pick_id, update);
    next_force = close_go ? '0 : skid_empty ? side_force[0] : side_force[1];

    close_item = '0;
    close_item.kind = ITEM_CLOSE;
    close_item.port = pick_port;
    close_item.segment[0].valid = 1'b1;
    close_item.segment[0].in_range = 1'b1;
    close_item.segment[0].enabled = 1'b1;
    close_item.segment[0].id = pick_id;

    next_from_skid = 1'b0;
    next_from_s3 = 1'b0;
    if (close_go) begin
      next_item = close_item;
      next_valid = 1'b1;
    end else if (table_hold) begin
      next_item = close_item;
      next_valid = 1'b0;
    end else begin
      next_item = word_item;
      next_valid = skid_empty ? s3_work : 1'b1;
      next_from_skid = !skid_empty;
      next_from_s3 = skid_empty;
    end

    next_bits = skid_empty ? side_bits[0] : side_bits[1];
    next_enable = skid_empty ? side_enable[0] : side_enable[1];
    if (close_go) begin
      next_bits[0] = close_bits;
      next_enable = '0;
      next_enable[0] = 1'b1;
    end
  end

  // The owed close words are found one port a cycle, and a pick is a cycle
  // late, so a close word that has just left is not picked again.
  logic [3:0] scan_port;

  always_ff @(posedge clk) begin
    logic [C-1:0] row;
    row = bits_owe[scan_port];
    if (rst) begin
      scan_port <= '0;
    end else if (row == '0) begin
      scan_port <= scan_port + 4'd1;
    end
    pick_valid <= (row != '0) & !rst;
    pick_port <= scan_port;
    pick_id <= '0;
    for (int i = C - 1; i >= 0; i--) begin
      if (row[i]) begin
        pick_id <= 6'(i);
      end
    end
  end

  // S5: CONTEXT BITS OF THE HEAD
  // The head's bits get the previous beat's writes here, and keep them.
  context_bits_t [SEGMENTS-1:0] fresh;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      fresh[k] = forward(head_bits[k], head.port, head.segment[k].id, update);
    end
  end

  // SWEEP AND ENABLE MARK FORWARDING
  // A sweep mark or an enable's resync reaches the bits at the next edge,
  // while the head's bits, the next item's bits and the beat's writes taken
  // at that edge were read before it. Each of them takes the mark as well,
  // or a write-back would clear it; both only add resync.
  logic [SEGMENTS-1:0] head_marked;
  logic [SEGMENTS-1:0] next_marked;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      head_marked[k] = (sweep_mark_valid & (sweep_current == head.port) & pick_bit(sweep_mark, head.segment[k].id))
                       | (enable_mark & (enable_port == head.port) & (enable_id == head.segment[k].id));
      next_marked[k] = sweep_mark_valid & (sweep_current == next_item.port)
                       & pick_bit(sweep_mark, next_item.segment[k].id);
    end
  end

  // OPEN CONTEXT TAGS
  // The context whose copy each port's open registers hold once every beat
  // that has left S5 has been merged.
  logic [15:0]      open_valid;
  logic [15:0][5:0] open_id;
  context_bits_t    open_bits;

  always_comb begin
    context_bits_t looked;
    looked.open = pick_bit(bits_open[head.port], open_id[head.port]);
    looked.resync = pick_bit(bits_resync[head.port], open_id[head.port]);
    looked.close = pick_bit(bits_close[head.port], open_id[head.port]);
    open_bits = forward(looked, head.port, open_id[head.port], update);
    if (head.resync_before) begin
      open_bits.resync = 1'b1;
    end
  end

  // WRITE BUFFER STATE
  localparam logic [1:0] WB_FREE = 2'd0;
  localparam logic [1:0] WB_RESERVED = 2'd1;
  localparam logic [1:0] WB_VALID = 2'd2;

  logic [BANKS_MAX-1:0][WB_SLOTS-1:0][1:0] wb_state;
  logic [BANKS_MAX-1:0][WB_SLOTS-1:0]      wb_claimed;
  logic [BANKS_MAX-1:0][WB_SLOTS-1:0][7:0] wb_row;
  logic [BANKS_MAX-1:0]           wb_free;
  logic [BANKS_MAX-1:0]           wb_force;
  logic [BANKS_MAX-1:0][WB_BITS-1:0] drain_slot;
  logic [BANKS_MAX-1:0]           drain_ready;
  logic [BANKS_MAX-1:0]           drain;          // a write-back takes its bank's residue pair this cycle

  // The slot to write back is chosen a cycle ahead, so that the select of
  // the macros' data pins comes straight from a register.
  logic [BANKS_MAX-1:0]               drain_pending;
  logic [BANKS_MAX-1:0]               drain_pending_next;
  logic [BANKS_MAX-1:0][WB_BITS-1:0]  drain_slot_next;

  always_comb begin
    for (int b = 0; b < BANKS_MAX; b++) begin
      wb_free[b] = 1'b0;
      for (int s = 0; s < WB_SLOTS; s++) begin
        if (wb_state[b][s] == WB_FREE) begin
          wb_free[b] = 1'b1;
        end
      end
      drain_ready[b] = drain_pending[b] & (wb_state[b][drain_slot[b]] == WB_VALID) & !wb_claimed[b][drain_slot[b]];
      // The bank is given to the drain, ahead of a fetch, when no slot is
      // free, so that an eviction seldom finds the buffer full and fetches
      // cannot keep a write-back out forever.
      wb_force[b] = drain_ready[b] & !wb_free[b];
    end
  end

  // OUTPUT SPACE
  // S5 reserves for each beat a bound of its output words that needs no
  // residue count; S6 finds what the beat does not use, which is room from
  // the next cycle on. A beat's words reach the FIFO three cycles after it
  // is decided, so the word being sent and the FIFO words with a credit in
  // hand are gone by then and count as room too.
  logic [3:0] unused;        // words that S6 found the last beat not to need
  logic [3:0] space;

  assign space = 4'(FIFO_WORDS) - outstanding + unused + 4'(word_sent) + 4'(sure_to_leave);

  // S5: CLOSING BEAT
  always_comb begin
    closing = head_valid & (head_force != '0);
    closing_segment = head_force[0] ? 2'd0 : head_force[1] ? 2'd1 : head_force[2] ? 2'd2 : 2'd0;
    closing_id = head.segment[closing_segment].id;
    as_close = (head.kind == ITEM_CLOSE) | closing;
  end

  // S5: SEGMENTS
  // Every segment is evaluated with the bits left by the segments before it
  // in the word, as if all of them went in this beat.
  context_bits_t [SEGMENTS-1:0] bits_in;
  context_bits_t [SEGMENTS-1:0] bits_out;
  logic [SEGMENTS-1:0]          live;         // in range, with a context
  logic [SEGMENTS-1:0]          writes;       // changes its context's bits
  logic [SEGMENTS-1:0]          touch;        // uses its context's copy at S7
  logic [SEGMENTS-1:0]          deliver;
  logic [SEGMENTS-1:0]          close_first;
  logic [SEGMENTS-1:0]          opens;
  logic [SEGMENTS-1:0]          ends;
  logic [SEGMENTS-1:0]          seg_err;
  logic [SEGMENTS-1:0]          discard;
  logic [SEGMENTS-1:0][1:0]     bound;        // output words at most
  logic [SEGMENTS-1:0][1:0]     bank;
  logic [SEGMENTS-1:0][7:0]     row;

  // First segment on its context in the word: its bits need no chain.
  logic [SEGMENTS-1:0] first_live;
  logic [SEGMENTS-1:0] last_live;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      first_live[k] = 1'b1;
      last_live[k] = 1'b1;
      for (int j = 0; j < SEGMENTS; j++) begin
        if (head.segment[j].valid & head.segment[j].in_range & (head.segment[j].id == head.segment[k].id)) begin
          if (j < k) begin
            first_live[k] = 1'b0;
          end
          if (j > k) begin
            last_live[k] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    bits_out = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      lookup_segment_t segment;
      segment = head.segment[k];
      bank[k] = bank_of(head.port, segment.id);
      row[k] = row_of(head.port, segment.id);
      live[k] = segment.valid & segment.in_range & head_only[k];

      bits_in[k] = fresh[k];
      if (head.resync_before | head.lost | (head.base_resync & !((k == 0) & head.old_first))) begin
        bits_in[k].resync = 1'b1;
      end
      for (int j = 0; j < k; j++) begin
        if (live[j] & live[k] & (head.segment[j].id == segment.id)) begin
          bits_in[k] = bits_out[j];
        end
      end

      ends[k] = segment.eof & segment.lf;
      bits_out[k] = bits_in[k];
      writes[k] = 1'b0;
      touch[k] = 1'b0;
      deliver[k] = 1'b0;
      close_first[k] = 1'b0;
      opens[k] = 1'b0;
      seg_err[k] = 1'b0;
      discard[k] = 1'b0;

      if (live[k]) begin
        if (as_close) begin
          // The close item sets the resync of an enable written while the
          // close word was owed, after the words that came before that enable.
          writes[k] = 1'b1;
          touch[k] = bits_in[k].open | bits_in[k].close;
          close_first[k] = bits_in[k].open | bits_in[k].close;
          bits_out[k].open = 1'b0;
          bits_out[k].close = 1'b0;
          bits_out[k].resync = 1'b1;
        end else if (head.kind == ITEM_WORD) begin
          writes[k] = 1'b1;
          if (!head_enable[k]) begin
            discard[k] = segment.sof;
            bits_out[k].resync = 1'b1;
          end else begin
            touch[k] = 1'b1;
            deliver[k] = 1'b1;
            close_first[k] = fresh[k].close & first_live[k];
            opens[k] = !bits_in[k].open;
            seg_err[k] = bits_in[k].resync | (!bits_in[k].open & !segment.sof);
            bits_out[k].open = !ends[k];
            bits_out[k].close = 1'b0;
            bits_out[k].resync = !ends[k] & seg_err[k];
          end
          // base resync after the old frame's end
          if ((k == 0) & head.old_first) begin
            bits_out[k].resync = 1'b1;
          end
        end else if (head.kind == ITEM_DROPPED) begin
          // The context's last frame in the word decides. A lost LF=1 end
          // closes the SDU, which owes its zero-byte pb_err EOP until the
          // context is next merged, and the SDU after it starts clean. Any
          // other lost frame leaves the context in resync.
          if (head_enable[k] & last_live[k]) begin
            writes[k] = 1'b1;
            if (ends[k]) begin
              bits_out[k].close = bits_in[k].close | bits_in[k].open;
              bits_out[k].open = 1'b0;
              bits_out[k].resync = 1'b0;
            end else begin
              bits_out[k].resync = 1'b1;
            end
          end
        end
      end
      bound[k] = 2'(close_first[k]) + 2'(deliver[k]) + 2'(deliver[k] & ends[k]);
    end
  end

  // S5: CANDIDATE READS
  // The macros are read for the first segment of each bank that may need a
  // fetch, judged on registered fields alone so that the address leaves
  // early. A read that the beat does not use is harmless.
  logic [SEGMENTS-1:0]       candidate;
  logic [SEGMENTS-1:0]       candidate_bypass;   // its copy waits in the write buffer: no residue read
  logic [BANKS_MAX-1:0]      bank_read;
  logic [BANKS_MAX-1:0][1:0] bank_first;
  logic [BANKS_MAX-1:0]      residue_read;
  logic                      beat_slot;      // S5 decides a beat this cycle

  assign beat_slot = head_valid & ((head.kind == ITEM_WORD) | as_close);

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      candidate[k] = live[k] & head_enable[k]
                     & !(open_valid[head.port] & (open_id[head.port] == head.segment[k].id));
      candidate_bypass[k] = 1'b0;
      for (int s = 0; s < WB_SLOTS; s++) begin
        if ((wb_state[bank[k]][s] != WB_FREE) & !wb_claimed[bank[k]][s] & (wb_row[bank[k]][s] == row[k])) begin
          candidate_bypass[k] = 1'b1;
        end
      end
      for (int j = 0; j < k; j++) begin
        if (head.segment[j].valid & head.segment[j].in_range & (head.segment[j].id == head.segment[k].id)) begin
          candidate[k] = 1'b0;
        end
      end
    end
    bank_read = '0;
    bank_first = '0;
    residue_read = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = SEGMENTS - 1; k >= 0; k--) begin
        if (candidate[k] & (bank[k] == 2'(b))) begin
          bank_read[b] = beat_slot;
          bank_first[b] = 2'(k);
        end
      end
      // The registered bits decide the residue read, so that the macro pins
      // wait for no forwarding. They lag only where the beat before touched
      // the context, and then its copy comes from the open registers or the
      // write buffer; a fetch that still finds its residue unread waits.
      residue_read[b] = bank_read[b] & !wb_force[b] & (head_bits[bank_first[b]].open | head_bits[bank_first[b]].close)
                        & !candidate_bypass[bank_first[b]];
    end
  end

  // S5: BEAT DECISION
  // The beat takes the longest run of the head's segments, from the first,
  // that the banks, the write buffer and the output space can carry this
  // cycle. The rest stays in the head register.
  logic [SEGMENTS-1:0]              first_touch;
  logic [SEGMENTS-1:0]              fetch;
  logic [SEGMENTS-1:0]              fetch_bypass;   // the context's newest copy waits in the write buffer
  logic [SEGMENTS-1:0]              is_open;
  logic [SEGMENTS:1]                prefix_fits;
  logic [SEGMENTS:1][BANKS_MAX-1:0] prefix_evict_open;
  logic [SEGMENTS:1][SEGMENTS-1:0]  prefix_evict;
  logic [SEGMENTS:1][1:0]           prefix_last;
  logic [SEGMENTS:1]                prefix_touch;
  logic [SEGMENTS:1][2:0]           prefix_words;
  logic [SEGMENTS:1][1:0]           prefix_open_last;
  logic [SEGMENTS:1]                prefix_open_touched;
  logic [1:0]                       open_bank;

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
      fetch_bypass[k] = 1'b0;
      for (int s = 0; s < WB_SLOTS; s++) begin
        if ((wb_state[bank[k]][s] != WB_FREE) & !wb_claimed[bank[k]][s] & (wb_row[bank[k]][s] == row[k])) begin
          fetch_bypass[k] = 1'b1;
        end
      end
    end

    for (int n = 1; n <= SEGMENTS; n++) begin
      logic [BANKS_MAX-1:0][1:0] fetches;
      logic [BANKS_MAX-1:0][1:0] evictions;
      logic                      fits;
      logic [1:0]                last;
      logic                      any;
      logic                      open_touched;
      logic [1:0]                open_last;
      logic                      open_left;
      logic                      open_live;
      logic                      leaves_live;

      fits = 1'b1;
      any = 1'b0;
      last = '0;
      open_touched = 1'b0;
      open_last = '0;
      fetches = '0;
      evictions = '0;
      leaves_live = 1'b0;

      for (int k = 0; k < n; k++) begin
        if (touch[k]) begin
          any = 1'b1;
          last = 2'(k);
        end
        if (touch[k] & is_open[k]) begin
          open_touched = 1'b1;
          open_last = 2'(k);
        end
        prefix_words[n] = prefix_words[n] + 3'(bound[k]);
        if (fetch[k]) begin
          fetches[bank[k]] = fetches[bank[k]] + 2'd1;
          if (bank_first[bank[k]] != 2'(k)) begin
            fits = 1'b0;
          end
          if ((fresh[k].open | fresh[k].close) & !residue_read[bank[k]] & !fetch_bypass[k]) begin
            fits = 1'b0;
          end
          if (ring_steal[bank[k]]) begin
            fits = 1'b0;
          end
        end
      end

      // Contexts left open or owing a close go to the write buffer. A context
      // that a word delivers to stays live unless its last segment in the
      // beat ends the SDU, so only the open context that the beat does not
      // touch needs its bits here.
      open_left = open_valid[head.port] & any & !is_open[last] & !as_close;
      open_live = open_bits.open | open_bits.close;
      for (int k = 0; k < n; k++) begin
        if (touch[k] & is_open[k]) begin
          open_live = deliver[k] & !ends[k];
        end
      end
      if (open_left & open_live) begin
        prefix_evict_open[n][open_bank] = 1'b1;
        evictions[open_bank] = evictions[open_bank] + 2'd1;
      end
      for (int k = 0; k < n; k++) begin
        if (fetch[k] & (head.segment[k].id != head.segment[last].id)) begin
          leaves_live = deliver[k] & !ends[k];
          for (int m = k + 1; m < n; m++) begin
            if (touch[m] & (head.segment[m].id == head.segment[k].id)) begin
              leaves_live = deliver[m] & !ends[m];
            end
          end
          if (leaves_live) begin
            prefix_evict[n][k] = 1'b1;
            evictions[bank[k]] = evictions[bank[k]] + 2'd1;
          end
        end
      end

      for (int b = 0; b < BANKS_MAX; b++) begin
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

  logic [1:0]            taken;          // segments taken: 0 to 3
  logic [SEGMENTS-1:0]   included;
  logic                  advance;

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
    // Records and the drop table need no resource.
    if (((head.kind == ITEM_DROPPED) | (head.kind == ITEM_PORTS)) & !closing) begin
      taken = 2'd3;
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      included[k] = head.segment[k].valid & (2'(k) < taken) & head_only[k];
    end
    head_done = !closing;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (head.segment[k].valid & (2'(k) >= taken)) begin
        head_done = 1'b0;
      end
    end

    advance = head_valid & ((included != '0) | head_done) & !rst;
    head_done = head_valid & head_done & advance;
  end

  // S5: BEAT
  plan_beat_t                beat;
  bits_update_t              update_next;
  logic [BANKS_MAX-1:0]      reserve;
  logic [BANKS_MAX-1:0][WB_BITS-1:0] reserve_slot;
  logic [BANKS_MAX-1:0][7:0] reserve_row;
  logic [BANKS_MAX-1:0]      claim;
  logic [BANKS_MAX-1:0][WB_BITS-1:0] claim_slot;
  logic                      patch_next;       // a ring write reaches the port's open copy
  logic [3:0]                patch_port;
  logic [15:0]               patch_handle;

  always_comb begin
    logic [1:0] source;

    beat = '0;
    beat.port = head.port;
    reserve = '0;
    reserve_slot = '0;
    reserve_row = '0;
    claim = '0;
    claim_slot = '0;
    source = '0;

    for (int k = 0; k < SEGMENTS; k++) begin
      beat.segment[k].touch = included[k] & touch[k];
      beat.segment[k].deliver = deliver[k];
      beat.segment[k].close_first = close_first[k];
      beat.segment[k].opens = opens[k];
      beat.segment[k].open_in = bits_in[k].open;
      beat.segment[k].ends = ends[k];
      beat.segment[k].sof = head.segment[k].sof;
      beat.segment[k].key = head.segment[k].key;
      beat.segment[k].err = seg_err[k];
      beat.segment[k].id = head.segment[k].id;
      beat.segment[k].first = head.segment[k].first;
      beat.segment[k].bytes = head.segment[k].bytes;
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
    end

    // fetches and write-buffer claims
    // A claimed slot holds a copy that an earlier beat has taken and will be
    // freed by its merge; the newest copy is in another slot, if any.
    for (int k = 0; k < SEGMENTS; k++) begin
      if (included[k] & fetch[k]) begin
        beat.fetch[bank[k]].valid = 1'b1;
        beat.kept[bank[k]] = as_close
                             | (pick_bit(bits_owe[head.port], head.segment[k].id) & !head.segment[k].owed);
        for (int s = 0; s < WB_SLOTS; s++) begin
          if ((wb_state[bank[k]][s] != WB_FREE) & !wb_claimed[bank[k]][s] & (wb_row[bank[k]][s] == row[k])) begin
            beat.fetch[bank[k]].bypass = 1'b1;
            beat.fetch[bank[k]].slot = WB_BITS'(s);
            claim[bank[k]] = 1'b1;
            claim_slot[bank[k]] = WB_BITS'(s);
          end
        end
      end
    end

    // evictions and write-buffer reservations
    for (int b = 0; b < BANKS_MAX; b++) begin
      for (int s = WB_SLOTS - 1; s >= 0; s--) begin
        if (wb_state[b][s] == WB_FREE) begin
          reserve_slot[b] = WB_BITS'(s);
        end
      end
    end
    if (taken != 2'd0) begin
      beat.words = prefix_words[taken];
      for (int b = 0; b < BANKS_MAX; b++) begin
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
      beat.install = prefix_touch[taken] & !as_close;
      beat.last = prefix_last[taken];
    end

    beat.valid = advance & (beat.install | (beat.evict != '0) | (as_close & touch[closing_segment]));
    beat.patch = patch_next;
    beat.patch_port = patch_port;
    beat.handle = patch_handle;

    // bit writes
    update_next = '0;
    update_next.valid = advance;
    update_next.port = head.port;
    update_next.resync_before = (head.resync_before | head.base_resync) & (head.kind != ITEM_PORTS) & !closing;
    update_next.resync_after = head.resync_after & head_done & (head.kind != ITEM_PORTS);
    for (int k = 0; k < SEGMENTS; k++) begin
      update_next.write[k] = included[k] & live[k] & writes[k];
      update_next.id[k] = head.segment[k].id;
      update_next.bits[k] = bits_out[k];
      update_next.bits[k].resync = bits_out[k].resync | head_marked[k];
    end
    if (head.kind == ITEM_PORTS) begin
      update_next.drop_table = 1'b1;
      update_next.ports = table_ports;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update.valid <= 1'b0;
      update_table.valid <= 1'b0;
    end else begin
      update <= update_next;
      update_table <= update_next;
    end
  end

  // OPEN TAG UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= '0;
    end else if (advance & as_close) begin
      // A closed context's copy is dead, and its next word fetches the row
      // that the ring wrote last.
      if (open_id[head.port] == closing_id) begin
        open_valid[head.port] <= 1'b0;
      end
    end else if (advance & (taken != 2'd0) & prefix_touch[taken]) begin
      open_valid[head.port] <= 1'b1;
      open_id[head.port] <= head.segment[prefix_last[taken]].id;
    end
  end

  // HEAD AND SKID UPDATE
  logic  s3_queue;     // the S3 word waits in the skid buffer
  logic  table_pending;  // the drop table waits in the skid buffer or at S5
  logic  table_queued;   // the drop table waits in the skid buffer
  logic  table_taking;   // S5 takes the drop table this cycle
  logic  table_open;     // the S3 word, if any, joins the drop table
  logic  table_create;
  logic  table_write;
  logic  s3_drop;      // no room: the word is dropped whole
  logic  tail_merge;   // the drop table takes the word
  logic  skid_pop;
  logic  s3_slot;      // the S3 word takes a data slot
  logic  word_done;    // the head's data slot is freed
  item_t head_rest;
  item_t head_load;
  item_t front_carry;   // the oldest item's carried handles, which the skid front copy leaves out

  always_comb begin
    head_free = !head_valid | head_done;
    skid_pop = head_free & next_from_skid;
    s3_queue = s3_work & !(head_free & next_from_s3);
    // Every word that comes while the drop table waits in the skid buffer is
    // dropped into it, so that the table stays the youngest item and no word
    // is applied out of order. With the skid buffer empty a word always finds
    // room, so the drop needs no beat decision. The last item is kept for the
    // table, so that the records never run out.
    table_taking = skid_pop & (skid_front.kind == ITEM_PORTS);
    table_open = table_queued & !table_taking;
    word_done = head_done & (head.kind == ITEM_WORD);
    s3_drop = s3_work & (table_open | (!skid_empty & (((slot_count == 3'(SLOTS)) & !word_done) | (item_count >= 4'(ITEMS - 1)))));
    tail_merge = s3_drop & table_open;
    s3_slot = s3_work & !s3_drop;

    // The head is patched as it stands, so that the patch waits for no beat
    // decision. The S3 word is never patched, since a disable that patches
    // waits while a word of its port is there.
    if (close_go | table_hold) begin
      head_load = close_item;
    end else if (skid_empty) begin
      head_load = clear_owed(s3_item);
    end else begin
      head_load = clear_owed(skid_front);
    end
    front_carry = ring_patch(item[item_head], carry_ahead[item_head]);
    for (int k = 0; k < SEGMENTS; k++) begin
      head_load.segment[k].carried = front_carry.segment[k].carried & next_from_skid;
      head_load.segment[k].handle = front_carry.segment[k].handle;
      head_load.segment[k].prior = front_carry.segment[k].prior;
      head_load.segment[k].ahead = front_carry.segment[k].ahead;
    end
    head_rest = ring_patch(head_view, 1'b0);
    for (int k = 0; k < SEGMENTS; k++) begin
      if (included[k] & !closing) begin
        head_rest.segment[k].valid = 1'b0;
      end
    end
    if (advance & !closing) begin
      head_rest.resync_before = 1'b0;
      head_rest.base_resync = 1'b0;
      head_rest.old_first = 1'b0;
    end
  end

  // The head register's clock runs when a new item enters or a beat leaves.
  logic head_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= next_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free | advance | owe_create | rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      head <= head_load;
      head_enable <= next_enable;
      head_force <= next_force;
      head_only <= only_of(next_force);
      for (int l = 0; l < 8; l++) begin
        for (int k = 0; k < SLOTS; k++) begin
          head_slot_sel[l][k] <= (next_from_skid ? skid_front_slot : slot_tail) == 3'(k);
        end
      end
    end else begin
      logic [SEGMENTS-1:0] force_left;
      head <= head_rest;
      force_left = head_force;
      for (int k = 0; k < SEGMENTS; k++) begin
        if (closing & advance & (head.segment[k].id == closing_id)) begin
          force_left[k] = 1'b0;
        end
      end
      head_force <= force_left;
      head_only <= only_of(force_left);
    end
  end

  // HEAD HANDLES
  // The carried handles of the head sit in flops of their own, off the head's
  // clock gate, so that they do not deepen its subtree. Only ring requests and
  // the S6 handle read them. Each cycle keeps the handles of the item that
  // the head may take, and a flop says whether it took them, so that the
  // late choice of the head drives one flop here.
  typedef struct packed {
    logic        carried;
    logic [15:0] handle;
    logic [15:0] prior;
  } head_carry_t;

  head_carry_t [SEGMENTS-1:0] head_carry;
  head_carry_t [SEGMENTS-1:0] load_carry;
  logic                       head_loaded;

  always_comb begin
    head_view = head;
    for (int k = 0; k < SEGMENTS; k++) begin
      head_view.segment[k].carried = head_loaded ? load_carry[k].carried : head_carry[k].carried;
      head_view.segment[k].handle = head_loaded ? load_carry[k].handle : head_carry[k].handle;
      head_view.segment[k].prior = head_loaded ? load_carry[k].prior : head_carry[k].prior;
    end
  end

  always_ff @(posedge clk) begin
    head_loaded <= head_free;
    for (int k = 0; k < SEGMENTS; k++) begin
      load_carry[k].carried <= head_load.segment[k].carried;
      load_carry[k].handle <= head_load.segment[k].handle;
      load_carry[k].prior <= head_load.segment[k].prior;
      head_carry[k].carried <= head_rest.segment[k].carried;
      head_carry[k].handle <= head_rest.segment[k].handle;
      head_carry[k].prior <= head_rest.segment[k].prior;
    end
  end

  // The head's bits take every beat's writes as they pass, also while the
  // head waits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      if (head_free) begin
        head_bits[k] <= next_bits[k];
        head_bits[k].resync <= next_bits[k].resync | next_marked[k];
      end else begin
        head_bits[k] <= fresh[k];
        head_bits[k].resync <= fresh[k].resync | head_marked[k];
      end
    end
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
      if (skid_pop) begin
        item_head <= item_head + 3'd1;
        count_next = count_next - 4'd1;
      end
      if (word_done) begin
        slots_next = slots_next - 3'd1;
      end
      if (s3_queue & !tail_merge) begin
        item_tail <= item_tail + 3'd1;
        count_next = count_next + 4'd1;
      end
      if (s3_slot) begin
        slot_tail <= (slot_tail == 3'(SLOTS - 1)) ? 3'd0 : slot_tail + 3'd1;
        slots_next = slots_next + 3'd1;
      end
      item_count <= count_next;
      slot_count <= slots_next;
    end
  end

  for (genvar e = 0; e < ITEMS; e++) begin : g_item
    logic       write_new;
    logic       item_clk;
    item_t      entry;
    logic [2:0] entry_slot;

    assign write_new = s3_queue & !tail_merge & (item_tail == 3'(e));

    // The gate opens for every word at S3 while this item is the tail, and
    // the late choice of the skid buffer picks the data.
    clock_gate u_item_gate (
      .clk         (clk),
      .enable      ((s3_work & (item_tail == 3'(e))) | owe_create | ring_carry | rst),
      .test_enable (test_enable),
      .gated_clk   (item_clk)
    );

    // A dropped word keeps only its effect on the context bits.
    item_t patched;
    item_t view;
    logic  handles_clk;

    typedef struct packed {
      logic [15:0] handle;
      logic [15:0] prior;
      logic        ahead;
    } item_handles_t;

    item_handles_t [SEGMENTS-1:0] handles;

    always_comb begin
      view = entry;
      for (int k = 0; k < SEGMENTS; k++) begin
        view.segment[k].handle = handles[k].handle;
        view.segment[k].prior = handles[k].prior;
        view.segment[k].ahead = handles[k].ahead;
      end
    end

    assign patched = ring_patch(view, carry_ahead[e]);

    always_ff @(posedge item_clk) begin
      if (write_new) begin
        entry <= new_item;
        entry_slot <= slot_tail;
      end else begin
        entry <= patched;
      end
    end

    // The handles count only while carried is set, which a new word clears,
    // so they are written by the patch alone, behind a gate of their own.
    clock_gate u_handles_gate (
      .clk         (clk),
      .enable      (ring_carry | rst),
      .test_enable (test_enable),
      .gated_clk   (handles_clk)
    );

    always_ff @(posedge handles_clk) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        handles[k].handle <= patched.segment[k].handle;
        handles[k].prior <= patched.segment[k].prior;
        handles[k].ahead <= patched.segment[k].ahead;
      end
    end

    assign item[e] = view;
    assign item_slot[e] = entry_slot;
  end

  // DROP TABLE
  // One item at a time holds the table: a dropped word that finds only the
  // last item free takes it for the table, and every later word merges into
  // it until S5 takes it. Its rows apply at S5, every port of its mask in one
  // cycle, in the order of the items around it. A word's masks reach the
  // rows a cycle late, and S5 reads them a cycle after it takes the table.
  typedef struct packed {
    logic [C-1:0] ends;       // the context's last frame ended its SDU
    logic [C-1:0] cuts;       // the context's last frame went on, or the port was cut
  } drop_masks_t;

  // The context's last frame in a dropped word decides; a cut before or
  // after the word puts every context of the port in resync.
  function automatic drop_masks_t word_masks(item_t word);
    drop_masks_t masks;
    masks = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      logic last;
      last = word.segment[k].valid & word.segment[k].in_range;
      for (int j = k + 1; j < SEGMENTS; j++) begin
        if (word.segment[j].valid & word.segment[j].in_range & (word.segment[j].id == word.segment[k].id)) begin
          last = 1'b0;
        end
      end
      for (int i = 0; i < C; i++) begin
        if (last & (word.segment[k].id == 6'(i))) begin
          masks.ends[i] = word.segment[k].eof & word.segment[k].lf;
          masks.cuts[i] = !(word.segment[k].eof & word.segment[k].lf);
        end
      end
    end
    if (word.resync_before) begin
      masks.cuts = masks.cuts | ~masks.ends;
    end
    if (word.resync_after | word.base_resync) begin
      masks.cuts = '1;
    end
    return masks;
  endfunction

  logic        table_fill;     // masks of a dropped word wait for the rows
  logic [3:0]  fill_port;
  drop_masks_t fill_masks;
  drop_masks_t s3_masks;

  assign s3_masks = word_masks(s3_item);

  assign table_create = s3_drop & !table_open & (item_count == 4'(ITEMS - 1));
  assign table_write = table_create | tail_merge;


  always_ff @(posedge clk) begin
    if (table_create) begin
      table_ports <= 16'd1 << s3_port;
    end else if (tail_merge) begin
      table_ports <= table_ports | (16'd1 << s3_port);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_queued <= 1'b0;
    end else if (table_create) begin
      table_queued <= 1'b1;
    end else if (table_taking) begin
      table_queued <= 1'b0;
    end
  end

  // The table is created only once the one before has left S5, and no word
  // is ever dropped into a full skid buffer without it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(table_create & table_pending));
      assert (!(s3_drop & !table_open & (item_count == 4'(ITEMS))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_fill <= 1'b0;
    end else begin
      table_fill <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    // Contexts that were disabled as the word arrived take nothing from it.
    if (table_write) begin
      fill_port <= s3_port;
      fill_masks.ends <= s3_masks.ends & bits_enable[s3_port];
      fill_masks.cuts <= s3_masks.cuts & bits_enable[s3_port];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
    end else if (table_create) begin
      table_pending <= 1'b1;
    end else if (head_done & (head.kind == ITEM_PORTS)) begin
      table_pending <= 1'b0;
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_drop_row
    logic row_write;
    logic row_clear;
    logic row_clk;

    assign row_clear = update_table.valid & update_table.drop_table & update_table.ports[q];
    assign row_write = table_fill & (fill_port == 4'(q));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write | row_clear | row_rst[q]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (row_rst[q] | row_clear) begin
        drop_end[q] <= '0;
        drop_mid[q] <= '0;
      end else begin
        drop_end[q] <= drop_end[q] | fill_masks.ends;
        drop_mid[q] <= (drop_mid[q] & ~fill_masks.ends) | fill_masks.cuts;
      end
    end
  end

  // SKID FRONT COPY
  logic  front_load;
  logic  front_from_new;
  logic  front_clk;

  always_comb begin
    new_item = s3_item;
    new_item.kind = s3_drop ? ITEM_DROPPED : ITEM_WORD;
    // Every frame of a dropped word is lost, so its base resync simply follows it.
    if (s3_drop) begin
      new_item.resync_after = s3_item.resync_after | s3_item.base_resync;
      new_item.base_resync = 1'b0;
      new_item.old_first = 1'b0;
    end
    if (table_create) begin
      new_item.kind = ITEM_PORTS;
      new_item.resync_before = 1'b0;
      new_item.resync_after = 1'b0;
      new_item.segment = '0;
    end
    front_from_new = (item_count <= 4'd1);
    front_load = (s3_queue & !tail_merge & skid_empty) | (skid_pop & ((item_count != 4'd1) | (s3_queue & !tail_merge)));
  end

  // The gate opens whenever the copy may load, and the late choice of S5
  // picks the data.
  clock_gate u_front_gate (
    .clk         (clk),
    .enable      ((s3_work & skid_empty) | !skid_empty | owe_create | rst),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (!front_load) begin
      skid_front <= clear_owed(skid_front);
    end else if (front_from_new) begin
      skid_front <= new_item;
      skid_front_slot <= slot_tail;
    end else begin
      skid_front <= clear_owed(item[item_head + 3'd1]);
      skid_front_slot <= item_slot[item_head + 3'd1];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         write;
    logic         slot_clk;
    logic [255:0] entry;

    assign write = s3_slot & (slot_tail == 3'(s));

    // The gate opens for every word at S3 that this slot would take, and the
    // drop decision, which waits for S5's beat, picks the data, so that it
    // meets no clock gate.
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((s3_work & (slot_tail == 3'(s))) | rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write | rst) begin
        entry <= s3_data;
      end
    end

    assign slot_data[s] = entry;
  end

  // next write-back
  // The slot chosen last time goes behind the others: it has either been
  // written back or lost the bank to a read. A copy that a fetch takes by
  // bypass may drain in the same cycle (see the state update below).
  always_comb begin
    for (int b = 0; b < BANKS_MAX; b++) begin
      logic [WB_SLOTS-1:0] ready;
      logic [WB_SLOTS-1:0] other;

      for (int s = 0; s < WB_SLOTS; s++) begin
        ready[s] = ((wb_state[b][s] == WB_VALID) | (s6_beat.valid & s6_beat.evict[b].valid & (s6_beat.evict[b].slot == WB_BITS'(s))))
                   & !wb_claimed[b][s];
        other[s] = ready[s] & !(drain_pending[b] & (drain_slot[b] == WB_BITS'(s)));
      end
      drain_slot_next[b] = '0;
      for (int s = WB_SLOTS - 1; s >= 0; s--) begin
        if ((other != '0) ? other[s] : ready[s]) begin
          drain_slot_next[b] = WB_BITS'(s);
        end
      end
      drain_pending_next[b] = (ready != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= '0;
    end else begin
      drain_pending <= drain_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    drain_slot <= drain_slot_next;
  end

  // WRITE BUFFER DATA
  logic [BANKS_MAX-1:0][WB_SLOTS-1:0][255:0] wb_entry;

  for (genvar b = 0; b < BANKS_MAX; b++) begin : g_write_buffer
    if (b < BANKS) begin : g_slots
      for (genvar s = 0; s < WB_SLOTS; s++) begin : g_slot
        logic write;
        logic slot_clk;
        logic [255:0] entry;

        assign write = s6_beat.valid & s6_beat.evict[b].valid & (s6_beat.evict[b].slot == WB_BITS'(s));

        clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (write | rst),
          .test_enable (test_enable),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          entry <= wb_data[b][0];
        end

        assign wb_entry[b][s] = entry;
      end
    end else begin : g_none
      assign wb_entry[b] = '0;
    end
  end

  // WRITE BUFFER STATE UPDATE
  // S5 reserves a slot for each eviction and claims the slot that a fetch
  // takes by bypass; the merge fills and consumes them; the drain frees them.
  // A slot can drain in the cycle in which a fetch claims it, and then stays
  // claimed while free. A new reservation clears the claim, so that the merge
  // of the fetch does not free the slot again. Its eviction is written after
  // that merge has read the old copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_state <= '0;
      wb_claimed <= '0;
    end else begin
      for (int b = 0; b < BANKS_MAX; b++) begin
        for (int s = 0; s < WB_SLOTS; s++) begin
          if (s6_beat.valid & s6_beat.evict[b].valid & (s6_beat.evict[b].slot == WB_BITS'(s))) begin
            wb_state[b][s] <= WB_VALID;
          end
          if (s6_beat.valid & s6_beat.fetch[b].valid & s6_beat.fetch[b].bypass & (s6_beat.fetch[b].slot == WB_BITS'(s))
              & wb_claimed[b][s]) begin
            wb_state[b][s] <= WB_FREE;
            wb_claimed[b][s] <= 1'b0;
          end
          if (drain[b] & (drain_slot[b] == WB_BITS'(s))) begin
            wb_state[b][s] <= WB_FREE;
          end
          if (advance & reserve[b] & (reserve_slot[b] == WB_BITS'(s))) begin
            wb_state[b][s] <= WB_RESERVED;
            wb_claimed[b][s] <= 1'b0;
            wb_row[b][s] <= reserve_row[b];
          end
          if (advance & claim[b] & (claim_slot[b] == WB_BITS'(s))) begin
            wb_claimed[b][s] <= 1'b1;
          end
        end
      end
    end
  end

  // RING ACCESS
  // The ring takes the context macro in a cycle in which traffic does not
  // read that bank. After 32 cycles without one it takes the bank and the
  // head's fetch from it waits, so that a head held by withheld credits
  // cannot keep the ring out. A write first reads the row, since a context
  // that owes a close word keeps that close word's handle in bits [43:28]
  // of its row. The enable is written next, and every word that arrives
  // later takes it. The row and the owed close word follow together, so
  // that a word in between still fetches the old row, which is its own.
  logic        request_enabled;    // the context's enable and owed close word, a cycle late, which no
  logic        request_owed;       // other write changes meanwhile; valid from REQUEST_MACRO on
  logic        mark_next;
  logic        request_disable;    // the write disables an enabled context
  logic        request_later;      // a word of the context that came after its last enable waits, with no handle of its own
  logic        request_hold;
  logic [2:0]  request_next;
  logic        request_answer;     // answered now, from a register
  logic        ring_macro_want;
  logic        ring_macro_we;
  logic [63:0] ring_macro_wdata;
  logic [1:0]  ring_macro_bank;
  logic [7:0]  ring_macro_row;
  logic [BANKS_MAX-1:0] ring_macro_go;
  logic        ring_macro_done;
  logic [5:0]  ring_wait;
  logic        ring_starved;
  logic [1:0]  ring_read_stage;    // the row arrives two cycles after its read
  logic [ITEMS-1:0] item_live;

  function automatic logic carries_later(item_t entry, logic [3:0] port, logic [5:0] id);
    logic result;
    result = 1'b0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if ((entry.port == port) & entry.segment[k].valid & entry.segment[k].in_range & (entry.segment[k].id == id)
          & entry.segment[k].enabled & entry.segment[k].owed & !entry.segment[k].carried) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int e = 0; e < ITEMS; e++) begin
      item_live[e] = {1'b0, 3'(3'(e) - item_head)} < item_count;
    end
  end

  always_ff @(posedge clk) begin
    request_enabled <= pick_bit(bits_enable[ring_port], ring_id);
    request_owed <= pick_bit(bits_owe[ring_port], ring_id);
  end

  // A disable of a context that owes a close word waits while a word of
  // the port is at S3, which the patch does not reach, so that no Port-ID
  // difference meets the enable write. It also waits while the owed close
  // word itself is the head, which leaves within a beat, so that no word
  // behind it sends the same close word again.
  always_comb begin
    logic [ITEMS-1:0] later;
    request_disable = ring_write & request_enabled & !ring_wdata[16];
    request_later = head_valid & carries_later(head_view, ring_port, ring_id);
    for (int e = 0; e < ITEMS; e++) begin
      later[e] = item_live[e] & carries_later(item[e], ring_port, ring_id);
    end
    for (int e = 0; e < ITEMS; e++) begin
      carry_ahead[e] = later[e] & !request_later;
      for (int f = 0; f < ITEMS; f++) begin
        if (later[f] & (3'(3'(f) - item_head) < 3'(3'(e) - item_head))) begin
          carry_ahead[e] = 1'b0;
        end
      end
    end
    request_later = request_later | (later != '0);
    request_hold = request_disable & request_owed
                   & ((s3_work & (s3_port == ring_port))
                      | (head_valid & (head.kind == ITEM_CLOSE) & (head.port == ring_port) & (head.segment[0].id == ring_id)));
  end

  always_comb begin
    request_next = request_state;
    request_answer = 1'b0;
    owe_create = 1'b0;
    owe_renew = 1'b0;
    ring_carry = 1'b0;
    enable_write = 1'b0;
    case (request_state)
      REQUEST_IDLE: begin
        if (ctx_req_valid) begin
          request_next = REQUEST_PORT;
        end
      end
      REQUEST_PORT: begin
        request_next = REQUEST_DECIDE;
      end
      REQUEST_DECIDE: begin
        if (ctx_req_abort) begin
          request_answer = 1'b1;
        end else begin
          request_next = REQUEST_MACRO;
        end
      end
      REQUEST_MACRO: begin
        if (ring_macro_done) begin
          request_next = ring_row_read ? REQUEST_DATA : REQUEST_FETCH;
        end
      end
      REQUEST_DATA: begin
        if (ctx_rsp_valid) begin
          request_next = REQUEST_IDLE;
        end
      end
      REQUEST_FETCH: begin
        if (ring_read_stage[1]) begin
          request_next = REQUEST_ENABLE;
        end
      end
      REQUEST_ENABLE: begin
        if (!request_hold) begin
          enable_write = request_enabled != ring_wdata[16];
          ring_carry = request_disable & request_owed;
          request_next = REQUEST_WRITE;
        end else if (ctx_req_abort) begin
          request_answer = 1'b1;
        end
      end
      default: begin
        if (ring_macro_done) begin
          request_answer = 1'b1;
          owe_create = ring_disables & !request_owed & !ring_chained;
          owe_renew = ring_chained;
        end
      end
    endcase
    if (request_answer) begin
      request_next = REQUEST_IDLE;
    end

    // A core reset drops the request before it has changed anything, so
    // that the state has a defined value after power-up too.
    if (rst) begin
      request_answer = 1'b0;
      owe_create = 1'b0;
      owe_renew = 1'b0;
      ring_carry = 1'b0;
      enable_write = 1'b0;
      request_next = REQUEST_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    request_state <= request_next;
  end

  always_ff @(posedge clk) begin
    if ((request_state == REQUEST_IDLE) & ctx_req_valid) begin
      ring_write <= ctx_req_write;
      ring_index <= ctx_req_index;
      ring_wdata <= ctx_req_wdata;
    end
    if (request_state == REQUEST_DECIDE) begin
      ring_row_read <= !ring_write | (pick_bit(bits_enable[ring_port], ring_id) & ring_wdata[16]);
    end
    if (request_state == REQUEST_ENABLE) begin
      ring_disables <= request_disable;
      ring_chained <= ring_carry & request_later;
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

  assign owe_clear = advance & as_close & (head_done | closing) & !(closing & head_view.segment[closing_segment].carried);

  // The S5 decision reaches the flops of owed close words a cycle late, off
  // the path of their clock gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      owe_clear_late <= 1'b0;
    end else begin
      owe_clear_late <= owe_clear;
    end
    owe_clear_port <= head.port;
    owe_clear_id <= closing_id;
  end
  assign enable_port = ring_port;
  assign enable_id = ring_id;
  assign enable_value = ring_wdata[16];
  assign mark_next = (request_state == REQUEST_ENABLE) & ring_wdata[16] & !request_enabled & !request_owed & !rst;

  always_ff @(posedge clk) begin
    enable_mark <= mark_next;
  end

  for (genvar q = 0; q < 16; q++) begin : g_enable
    logic         write;
    logic         enable_clk;
    logic [C-1:0] enable;

    assign write = enable_write & (enable_port == 4'(q));

    clock_gate u_enable_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      for (int i = 0; i < C; i++) begin
        if (write & (enable_id == 6'(i))) begin
          enable[i] <= enable_value;
        end
      end
    end

    assign bits_enable[q] = enable;
  end

  // CONTEXT MACRO PORT OF THE RING
  // The handle kept for a close word stays while the context owes one, and
  // a disable that makes it owe one keeps the handle that the row had.
  always_comb begin
    ring_macro_want = !rst & ((request_state == REQUEST_MACRO) | (request_state == REQUEST_WRITE));
    ring_macro_we = (request_state == REQUEST_WRITE);
    ring_macro_wdata = {20'd0, (request_owed & !ring_chained) ? ring_kept_handle : ring_old_handle, ring_wdata};
    ring_macro_bank = bank_of(ring_port, ring_id);
    ring_macro_row = row_of(ring_port, ring_id);
    ring_starved = ring_wait[5];
    for (int b = 0; b < BANKS_MAX; b++) begin
      ring_steal[b] = ring_macro_want & ring_starved & (ring_macro_bank == 2'(b));
      ring_macro_go[b] = ring_macro_want & (ring_macro_bank == 2'(b)) & (!bank_read[b] | ring_starved);
    end
    ring_macro_done = (ring_macro_go != '0);
  end

  always_ff @(posedge clk) begin
    if (rst | !ring_macro_want | ring_macro_done) begin
      ring_wait <= '0;
    end else if (!ring_starved) begin
      ring_wait <= ring_wait + 6'd1;
    end
  end

  // A row write also reaches the port's open copy when that copy is the
  // context's, through the beat registers, so that it comes after any beat
  // that fetched the old row. While the context owes a close word the copy
  // keeps the handle of that close word.
  assign patch_next = ring_macro_done & ring_macro_we & open_valid[ring_port] & (open_id[ring_port] == ring_id)
                      & !request_owed & !owe_create & !ring_chained;
  assign patch_port = ring_port;
  assign patch_handle = ring_wdata[15:0];

  // ANSWER
  logic        ring_answer_now;
  logic        ring_answer_write;  // the answer comes from a register, not the macro
  logic [1:0]  ring_answer_bank;
  logic [27:0] ring_answer_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_read_stage <= '0;
      ring_answer_now <= 1'b0;
    end else begin
      ring_read_stage <= {ring_read_stage[0], ring_macro_done & !ring_macro_we};
      ring_answer_now <= request_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (request_answer) begin
      ring_answer_write <= 1'b1;
      ring_answer_data <= ring_wdata;
    end else if (ring_macro_done & !ring_macro_we) begin
      ring_answer_write <= 1'b0;
      ring_answer_bank <= ring_macro_bank;
    end
  end

  // MACRO PINS
  logic [BANKS_MAX-1:0]        context_ce;
  logic [BANKS_MAX-1:0]        context_we;
  logic [BANKS_MAX-1:0][7:0]   context_addr;
  logic [BANKS_MAX-1:0][63:0]  context_rdata;
  logic [BANKS_MAX-1:0]        residue_ce;
  logic [BANKS_MAX-1:0][7:0]   residue_addr;
  logic [BANKS_MAX-1:0][255:0] residue_wdata;
  logic [BANKS_MAX-1:0][255:0] residue_rdata;

  // SWEEP OF LOST BURSTS
  // A port's lost ONUs are looked up in the entries of the port, one row of
  // each bank a cycle, in cycles that leave the context macro idle. The
  // sweep starts once every item that stood ahead when it took the port has
  // left S5, since an older frame that ends its SDU would clear the resync.
  // Ports take turns.
  localparam logic [1:0] SWEEP_IDLE = 2'd0;
  localparam logic [1:0] SWEEP_WAIT = 2'd1;
  localparam logic [1:0] SWEEP_READ = 2'd2;
  localparam int ROW_BITS = $clog2(ROWS + 1);

  typedef logic [ROW_BITS-1:0] sweep_row_t;

  // The context of one port in one bank's row, and whether there is one.
  function automatic logic [6:0] id_of(logic [3:0] port, logic [1:0] bank_index, sweep_row_t row_index);
    logic [6:0] result;
    result = '0;
    for (int j = 0; j < BANKS; j++) begin
      if ((int'(row_index) * BANKS + j < C) & (bank_of(port, 6'(int'(row_index) * BANKS + j)) == bank_index)) begin
        result = {1'b1, 6'(int'(row_index) * BANKS + j)};
      end
    end
    return result;
  endfunction

  logic [1:0]                         sweep_state;
  logic [3:0]                         sweep_pick;
  logic [3:0]                         sweep_last;     // port swept last
  logic [1:0]                         sweep_places;   // places of the port held at the start
  logic [3:0]                         sweep_ahead;    // items that stood ahead and have not left S5
  logic                               item_leaves;
  sweep_row_t [BANKS_MAX-1:0]         sweep_row;      // next row of each bank
  logic [BANKS_MAX-1:0]               sweep_read;
  logic [BANKS_MAX-1:0][7:0]          sweep_address;
  logic [BANKS_MAX-1:0][1:0]          sweep_flight;   // reads issued one and two cycles ago
  sweep_row_t [BANKS_MAX-1:0][1:0]    sweep_flight_row;
  logic                               sweep_end;

  assign item_leaves = head_done & (head.kind != ITEM_CLOSE);

  always_comb begin
    sweep_pick = sweep_last;
    for (int step = 16; step >= 1; step--) begin
      if (lost_new[4'(sweep_last + 4'(step))]) begin
        sweep_pick = sweep_last + 4'(step);
      end
    end
  end

  assign sweep_take = (sweep_state == SWEEP_IDLE) & (lost_new != '0) & !rst;
  assign sweep_port = (sweep_state == SWEEP_IDLE) ? sweep_pick : sweep_current;

  always_comb begin
    sweep_end = (sweep_state == SWEEP_READ) & !sweep_mark_valid;
    for (int b = 0; b < BANKS_MAX; b++) begin
      sweep_read[b] = 1'b0;
      sweep_address[b] = 8'(int'(sweep_current) * ROWS + int'(sweep_row[b]));
      if (b < BANKS) begin
        sweep_read[b] = (sweep_state == SWEEP_READ) & (int'(sweep_row[b]) != ROWS) & !bank_read[b]
                        & !(ring_macro_want & (ring_macro_bank == 2'(b)));
        if ((int'(sweep_row[b]) != ROWS) | (sweep_flight[b] != '0)) begin
          sweep_end = 1'b0;
        end
      end
    end
  end

  assign sweep_done = sweep_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_last <= '0;
      sweep_flight <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_take) begin
            sweep_state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (sweep_ahead == 4'd0) begin
            sweep_state <= SWEEP_READ;
          end
        end
        default: begin
          if (sweep_end) begin
            sweep_state <= SWEEP_IDLE;
            sweep_last <= sweep_current;
          end
        end
      endcase
      for (int b = 0; b < BANKS_MAX; b++) begin
        sweep_flight[b] <= {sweep_flight[b][0], sweep_read[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_take) begin
      sweep_current <= sweep_pick;
      sweep_places <= sweep_onu_valid;
      sweep_ahead <= item_count + 4'(head_valid & (head.kind != ITEM_CLOSE)) - 4'(item_leaves);
      sweep_row <= '0;
    end else begin
      if ((sweep_ahead != 4'd0) & item_leaves) begin
        sweep_ahead <= sweep_ahead - 4'd1;
      end
      for (int b = 0; b < BANKS_MAX; b++) begin
        if (sweep_read[b]) begin
          sweep_row[b] <= sweep_row[b] + 1'b1;
        end
      end
    end
    for (int b = 0; b < BANKS_MAX; b++) begin
      sweep_flight_row[b] <= {sweep_flight_row[b][0], sweep_row[b]};
    end
  end

  // The read data of a row arrives two cycles after its read. Entries with
  // ONU valid clear belong to every ONU. Only the places held at the start
  // are matched, since a loss during the sweep must wait for the words ahead
  // of it. A held place does not change until the sweep ends, so its ONU-ID
  // is read where it stands. The marks are registered before they reach the
  // bits, so that the compare is off the paths of the beat's writes.
  logic [C-1:0] sweep_found;

  always_comb begin
    sweep_found = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [6:0] found;
      found = id_of(sweep_current, 2'(b), sweep_flight_row[b][1]);
      if (sweep_flight[b][1] & found[6] & (!context_rdata[b][27]
          | (sweep_places[0] & (context_rdata[b][26:17] == sweep_onu[0]))
          | (sweep_places[1] & (context_rdata[b][26:17] == sweep_onu[1])))) begin
        for (int i = 0; i < C; i++) begin
          if (found[5:0] == 6'(i)) begin
            sweep_found[i] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_mark <= '0;
      sweep_mark_valid <= 1'b0;
    end else begin
      sweep_mark <= sweep_found;
      sweep_mark_valid <= (sweep_found != '0);
    end
  end

  // MEMORIES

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
      if (ring_macro_go[b]) begin
        context_ce[b] = 1'b1;
        context_we[b] = ring_macro_we;
        context_addr[b] = ring_macro_row;
      end else if (sweep_read[b]) begin
        context_ce[b] = 1'b1;
        context_we[b] = 1'b0;
        context_addr[b] = sweep_address[b];
      end else begin
        context_ce[b] = bank_read[b];
        context_we[b] = 1'b0;
        context_addr[b] = row[bank_first[b]];
      end
      residue_ce[b] = residue_read[b] | drain[b];
      residue_addr[b] = residue_read[b] ? row[bank_first[b]] : wb_row[b][drain_slot[b]];
      residue_wdata[b] = wb_entry[b][drain_slot[b]];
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
        .wdata       (ring_macro_wdata),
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
        .wdata       (ring_macro_wdata),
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
        .wdata       (ring_macro_wdata),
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

  if (BANKS < BANKS_MAX) begin : g_no_third_bank
    assign context_rdata[BANKS_MAX-1] = '0;
    assign residue_rdata[BANKS_MAX-1] = '0;
  end

  // The bypass select sits after the read-data flops, off the macro output
  // path.
  always_comb begin
    for (int b = 0; b < BANKS_MAX; b++) begin
      s6_fetch_handle[b] = s6_carry[b] ? s6_carry_handle[b] : s6_kept[b] ? context_rdata[b][43:28] : context_rdata[b][15:0];
      for (int i = 0; i < 32; i++) begin
        s6_fetch_residue[b][8*i +: 8] = residue_rdata[b][8*i +: 8];
        if (s6_lane[i/4].bypass[b]) begin
          s6_fetch_residue[b][8*i +: 8] = wb_entry[b][s6_lane[i/4].bypass_slot[b]][8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_stage[1]) begin
      ring_old_handle <= context_rdata[ring_answer_bank][15:0];
      ring_kept_handle <= context_rdata[ring_answer_bank][43:28];
    end
  end

  assign ctx_rsp_valid = (ring_read_stage[1] & ring_row_read) | ring_answer_now;
  assign ctx_rsp_rdata = ring_answer_write ? ring_answer_data : context_rdata[ring_answer_bank][27:0];

  // S5 REGISTERS
  // The valid bits run every cycle; the rest of each stage is clocked only
  // when it takes a beat.
  plan_beat_t        s5_body;
  logic              s5_valid;
  logic              s5_patch;
  logic [255:0]      s5_data;
  logic [C-1:0][4:0] s5_count_row;   // the port's counts, before the beat at S6
  logic              s5_clk;
  logic [15:0][C-1:0][4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_patch <= 1'b0;
    end else begin
      s5_valid <= beat.valid;
      s5_patch <= beat.patch;
    end
  end

  // The gate opens for any head, and the beat's own decision, which comes
  // late in the cycle, picks the data of the flops, so that it meets no
  // clock gate.
  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (head_valid | beat.patch | rst),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    if (beat.valid | beat.patch | rst) begin
      s5_body <= beat;
      s5_count_row <= count[head.port];
    end
  end

  // S5 DATA AND CARRIED HANDLES
  // These flops run every cycle, off the S5 clock gate, whose enable comes
  // late in the cycle and whose subtree they would deepen. S6 reads them
  // only in the cycle after a beat, when they hold that beat's values.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      logic [31:0] lane;
      lane = '0;
      for (int k = 0; k < SLOTS; k++) begin
        lane |= {32{head_slot_sel[l][k]}} & slot_data[k][l*32 +: 32];
      end
      s5_data[l*32 +: 32] <= lane;
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      s5_carry[k] <= head_view.segment[k].carried;
      s5_carry_handle[k] <= closing ? head_view.segment[k].prior : head_view.segment[k].handle;
    end

    // A bank is fetched for one segment of the beat at most, which the beat's
    // sources name.
    for (int b = 0; b < BANKS_MAX; b++) begin
      s6_carry[b] <= 1'b0;
      s6_carry_handle[b] <= '0;
      for (int k = SEGMENTS - 1; k >= 0; k--) begin
        if (s5_body.segment[k].touch & (s5_body.segment[k].source == SOURCE_FETCH)
            & (s5_body.segment[k].link == 2'(b))) begin
          s6_carry[b] <= s5_carry[k];
          s6_carry_handle[b] <= s5_carry_handle[k];
        end
      end
    end
  end

  // S6: OUTPUT WORDS OF THE BEAT
  // The residue counts are read and written here, one cycle after the beat
  // was decided, so that no count lies on the decision path. Every segment
  // gets its count, its full and end words and the rotation of its bytes.
  logic [C-1:0][4:0]       count_row;
  logic [C-1:0][4:0]       count_row_next;
  logic                    last_forward;    // the beat before, on the same port, wrote counts not yet in s5_count_row
  logic [C-1:0][4:0]       last_row;
  merge_beat_t             plan;
  logic [SEGMENTS-1:0][4:0]  plan_count;
  logic [SEGMENTS-1:0][4:0]  plan_rotate;
  logic [SEGMENTS-1:0][6:0]  plan_total;
  logic [2:0]              plan_words;

  logic [SEGMENTS-1:0]       plan_fill;
  logic [SEGMENTS-1:0]       plan_end;
  logic [SEGMENTS-1:0][1:0]  plan_offset;    // output slot of the segment's first word

  always_comb begin
    logic [4:0] base [SEGMENTS];
    logic [4:0] sum_01;
    logic [4:0] sum_012;
    logic [4:0] sum_11;
    plan_segment_t [SEGMENTS-1:0] segment;

    count_row = last_forward ? last_row : s5_count_row;
    segment = s5_body.segment;

    // Counts of the segments, picked from both rows and chosen after, so that
    // the wide row select is off the path. A segment on a context met
    // earlier in the beat continues from that segment's total; the sums are
    // formed side by side rather than one after the other.
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [4:0] from_table;
      logic [4:0] from_last;
      from_table = '0;
      from_last = '0;
      for (int i = 0; i < C; i++) begin
        if (segment[k].id == 6'(i)) begin
          from_table = s5_count_row[i];
          from_last = last_row[i];
        end
      end
      base[k] = last_forward ? from_last : from_table;
    end
    // Each count is one of a few sums, chosen by control bits alone; the
    // rotation is formed beside it from the same sums less the first byte.
    begin
      logic [4:0] start;
      logic [2:0] choice [SEGMENTS];
      start = segment[0].open_in ? base[0] : 5'd0;
      sum_01 = start + 5'(segment[0].bytes);
      sum_11 = base[1] + 5'(segment[1].bytes);
      sum_012 = start + 5'(segment[0].bytes) + 5'(segment[1].bytes);
      choice[0] = segment[0].open_in ? 3'd1 : 3'd0;
      choice[1] = !segment[1].open_in ? 3'd0 : (segment[1].source == SOURCE_CHAIN) ? 3'd2 : 3'd1;
      if (!segment[2].open_in) begin
        choice[2] = 3'd0;
      end else if (segment[2].source != SOURCE_CHAIN) begin
        choice[2] = 3'd1;
      end else if (segment[2].link == 2'd0) begin
        choice[2] = 3'd2;
      end else if (!segment[1].open_in) begin
        choice[2] = 3'd5;
      end else if (segment[1].source == SOURCE_CHAIN) begin
        choice[2] = 3'd3;
      end else begin
        choice[2] = 3'd4;
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        logic [4:0] first;
        first = segment[k].first;
        case (choice[k])
          3'd1: begin
            plan_count[k] = base[k];
            plan_rotate[k] = base[k] - first;
          end
          3'd2: begin
            plan_count[k] = sum_01;
            plan_rotate[k] = start + 5'(segment[0].bytes) - first;
          end
          3'd3: begin
            plan_count[k] = sum_012;
            plan_rotate[k] = start + 5'(segment[0].bytes) + 5'(segment[1].bytes) - first;
          end
          3'd4: begin
            plan_count[k] = sum_11;
            plan_rotate[k] = base[1] + 5'(segment[1].bytes) - first;
          end
          3'd5: begin
            plan_count[k] = 5'(segment[1].bytes);
            plan_rotate[k] = 5'(segment[1].bytes) - first;
          end
          default: begin
            plan_count[k] = 5'd0;
            plan_rotate[k] = 5'd0 - first;
          end
        endcase
      end
    end

    for (int k = 0; k < SEGMENTS; k++) begin
      plan_total[k] = 7'(plan_count[k]) + 7'(segment[k].bytes);
      plan_fill[k] = segment[k].touch & segment[k].deliver & (plan_total[k] >= 7'd32);
      plan_end[k] = segment[k].touch & segment[k].deliver & segment[k].ends & (plan_total[k] != 7'd32);
    end

    // Output words in order: close, full, end.
    plan_offset[0] = 2'd0;
    plan_offset[1] = 2'(segment[0].touch & segment[0].close_first) + 2'(plan_fill[0]) + 2'(plan_end[0]);
    plan_offset[2] = plan_offset[1] + 2'(segment[1].touch & segment[1].close_first) + 2'(plan_fill[1]) + 2'(plan_end[1]);
    plan_words = 3'(plan_offset[2]) + 3'(segment[2].touch & segment[2].close_first) + 3'(plan_fill[2]) + 3'(plan_end[2]);

    plan = '0;
    plan.valid = s5_valid;
    plan.port = s5_body.port;
    plan.fetch = s5_body.fetch;
    plan.evict = s5_body.evict;
    plan.install = s5_body.install;
    plan.last = s5_body.last;
    plan.patch = s5_patch;
    plan.patch_port = s5_body.patch_port;
    plan.handle = s5_body.handle;
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [1:0] full_slot;
      logic [1:0] end_slot;
      full_slot = plan_offset[k] + 2'(segment[k].close_first);
      end_slot = full_slot + 2'(plan_fill[k]);

      plan.segment[k].touch = segment[k].touch;
      plan.segment[k].deliver = segment[k].deliver;
      plan.segment[k].close_first = segment[k].close_first;
      plan.segment[k].source = segment[k].source;
      plan.segment[k].link = segment[k].link;
      plan.segment[k].opens = segment[k].opens;
      plan.segment[k].sof = segment[k].sof;
      plan.segment[k].key = segment[k].key;
      plan.segment[k].err = segment[k].err;
      plan.segment[k].count = plan_count[k];
      plan.segment[k].rotate = plan_rotate[k];
      plan.segment[k].overflow = plan_fill[k];

      for (int j = 0; j < OUT_SLOTS; j++) begin
        if (segment[k].touch & segment[k].close_first & (plan_offset[k] == 2'(j))) begin
          plan.slot[j].valid = 1'b1;
          plan.slot[j].segment = 2'(k);
          plan.slot[j].kind = WORD_CLOSE;
          plan.slot[j].bytes = '0;
          plan.slot[j].eop = 1'b1;
        end
        if (plan_fill[k] & (full_slot == 2'(j))) begin
          plan.slot[j].valid = 1'b1;
          plan.slot[j].segment = 2'(k);
          plan.slot[j].kind = WORD_FULL;
          plan.slot[j].bytes = 6'd32;
          plan.slot[j].eop = segment[k].ends & (plan_total[k] == 7'd32);
        end
        if (plan_end[k] & (end_slot == 2'(j))) begin
          plan.slot[j].valid = 1'b1;
          plan.slot[j].segment = 2'(k);
          plan.slot[j].kind = WORD_END;
          plan.slot[j].bytes = (plan_total[k] > 7'd32) ? 6'(plan_total[k] - 7'd32) : 6'(plan_total[k]);
          plan.slot[j].eop = 1'b1;
        end
      end
    end

    count_row_next = count_row;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (segment[k].touch & segment[k].deliver) begin
        for (int i = 0; i < C; i++) begin
          if (segment[k].id == 6'(i)) begin
            count_row_next[i] = segment[k].ends ? 5'd0 : plan_total[k][4:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_forward <= 1'b0;
    end else begin
      last_forward <= s5_valid & beat.valid & (s5_body.port == beat.port);
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      last_row <= count_row_next;
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_count
    logic              count_clk;
    logic [C-1:0][4:0] entry;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((s5_valid & (s5_body.port == 4'(q))) | rst),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      entry <= count_row_next;
    end

    assign count[q] = entry;
  end

  // OUTPUT SPACE UPDATE
  // The words that S6 found a beat not to need leave the count one cycle
  // later, and the space adds them back meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      unused <= '0;
      outstanding <= '0;
    end else begin
      unused <= s5_valid ? 4'(s5_body.words) - 4'(plan_words) : 4'd0;
      outstanding <= outstanding + (advance ? 4'(beat.words) : 4'd0) - 4'(word_sent) - unused;
    end
  end

  // S6 REGISTERS
  merge_beat_t s6_body;
  logic        s6_valid;
  logic        s6_patch;
  logic        s6_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_patch <= 1'b0;
    end else begin
      s6_valid <= plan.valid;
      s6_patch <= plan.patch;
    end
  end

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid | s5_patch | rst),
    .test_enable (test_enable),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_body <= plan;
    s6_kept <= s5_body.kept;
    s6_data <= s5_data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        s6_lane[lane].rotate[k] <= plan.segment[k].rotate;
        s6_lane[lane].overflow[k] <= plan.segment[k].overflow;
        s6_lane[lane].source[k] <= plan.segment[k].source;
        s6_lane[lane].link[k] <= plan.segment[k].link;
      end
      s6_lane[lane].last <= plan.last;
      for (int b = 0; b < BANKS_MAX; b++) begin
        s6_lane[lane].bypass[b] <= plan.fetch[b].bypass;
        s6_lane[lane].bypass_slot[b] <= plan.fetch[b].slot;
        s6_lane[lane].from_open[b] <= plan.evict[b].from_open;
        s6_lane[lane].evict_segment[b] <= plan.evict[b].segment;
      end
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int i = 0; i < 32; i++) begin
        s6_mask[k][31 - i] <= 5'(i) >= plan_count[k];
      end
    end
  end

  always_comb begin
    s6_beat = s6_body;
    s6_beat.valid = s6_valid;
    s6_beat.patch = s6_patch;
  end

  assign s5_port = s5_body.port;

  // COUNTERS
  // Registered, so that the top's counter adders start from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_words_dropped <= '0;
      cnt_frames_discarded <= '0;
    end else begin
      cnt_words_dropped <= {2'd0, s3_drop};
      cnt_frames_discarded <= '0;
      if (advance & (head.kind == ITEM_WORD) & !closing) begin
        cnt_frames_discarded <= {2'd0, included[0] & (discard[0] | (head.segment[0].sof & !head.segment[0].in_range))}
                              + {2'd0, included[1] & (discard[1] | (head.segment[1].sof & !head.segment[1].in_range))}
                              + {2'd0, included[2] & (discard[2] | (head.segment[2].sof & !head.segment[2].in_range))};
      end
    end
  end

endmodule
