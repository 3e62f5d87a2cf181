// Descriptor intake, the per-port queues of allocations with their lane positions in the burst, and the block time.
module bwm_queue (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             bwm_valid,
  input  logic [63:0]      bwm_data,
  output logic             bwm_ready,
  output logic [15:0]      bwm_room,
  output logic [15:0]      bwm_time,
  input  logic             early_valid,  // a word is in S0
  input  logic [3:0]       early_port,   // its port, for the fields registered a cycle ahead
  input  logic [3:0]       read_port,
  output logic [7:0]       read_first,
  output logic [7:0]       read_ploam,
  output logic [7:0]       read_dbru,
  output logic [7:0][9:0]  read_onu,
  output logic [7:0][13:0] read_alloc,
  output logic [7:0][16:0] read_start,   // first lane of the allocation, counted from the burst header
  output logic [7:0][16:0] read_end,     // lane after the allocation
  output logic [7:0]       read_dropped, // a later descriptor of the entry's burst was dropped after it
  output logic [3:0]       read_tail,    // sequence number of the next entry to be written
  input  logic             head_valid,
  input  logic [3:0]       head_port,
  input  logic [3:0]       head_seq,     // sequence number of the oldest entry still queued
  output logic [1:0]       missed_valid, // the head burst of port 2 x missed_pair + i is past its due time
  output logic [2:0]       missed_pair,
  output logic [1:0][3:0]  missed_head,  // head sequence number that the check read
  output logic [1:0][3:0]  missed_size,  // descriptors of that burst
  output logic [1:0][9:0]  missed_onu,   // ONU-ID of its first descriptor
  input  logic [1:0]       missed_taken, // retired by the burst tracker, a cycle after missed_valid
  output logic [2:0]       cnt_descriptors_dropped
);

  localparam int PORTS = 16;
  localparam int SLOTS = 8;
  localparam logic [16:0] LAST_LANE = '1;

  // A first entry always starts at lane 1, or at lane 13 after a PLOAMu, so its start field
  // holds the burst's due time instead.
  typedef struct packed {
    logic        first;
    logic        ploam;
    logic        dbru;
    logic [9:0]  onu;
    logic [13:0] alloc;
    logic [16:0] start;
    logic [16:0] stop;
  } entry_t;

  // INTAKE
  // The intake register is written to its queue or dropped in the next cycle, so it never
  // holds a descriptor for longer than one cycle and ready only follows the reset. Ready has
  // a flop of its own, so that the output does not hang on the reset's buffer tree.
  logic         ready;
  logic         intake_valid;
  logic [63:3]  intake;
  logic         intake_clk;

  always_ff @(posedge core_clk) begin
    ready <= !rst;
  end

  assign bwm_ready = ready;

  always_ff @(posedge core_clk) begin
    if (rst)
      intake_valid <= 1'b0;
    else
      intake_valid <= bwm_valid && ready;
  end

  clock_gate u_intake_gate (
    .clk         (core_clk),
    .enable      (bwm_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake <= bwm_data[63:3];
  end

  // LANE POSITIONS
  logic [3:0]  intake_port;
  logic        intake_first;
  logic        intake_ploam;
  logic [13:0] intake_grant;
  logic [15:0] intake_due;
  logic [16:0] previous_end;
  logic [16:0] intake_start;
  logic [17:0] end_sum;
  logic [16:0] intake_end;
  entry_t      new_entry;

  assign intake_port = intake[63:60];
  assign intake_first = intake[59];
  assign intake_ploam = intake[58];
  assign intake_grant = intake[32:19];
  assign intake_due = intake[18:3];

  always_comb begin
    if (!intake_first)
      intake_start = previous_end;
    else if (intake_ploam)
      intake_start = 17'd13;
    else
      intake_start = 17'd1;
  end

  assign end_sum = {1'b0, intake_start} + {4'd0, intake_grant};
  assign intake_end = end_sum[17] ? LAST_LANE : end_sum[16:0];

  assign new_entry.first = intake_first;
  assign new_entry.ploam = intake_ploam;
  assign new_entry.dbru = intake[57];
  assign new_entry.onu = intake[56:47];
  assign new_entry.alloc = intake[46:33];
  assign new_entry.start = intake_first ? {1'b0, intake_due} : intake_start;
  assign new_entry.stop = intake_end;

  // STAGED ENTRY
  // The new entry is registered before it fans out to the 128 entries, in a copy for each half
  // of the ports. A descriptor taken at an edge is written two edges later, still before the S1
  // lookahead of a burst word presented after it.
  logic       staged_valid;
  logic [3:0] staged_port;
  entry_t     staged_entry;
  entry_t     staged_upper;   // the copy that ports 8 to 15 write
  logic       staged_clk;

  always_ff @(posedge core_clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else
      staged_valid <= intake_valid;
  end

  clock_gate u_staged_gate (
    .clk         (core_clk),
    .enable      (intake_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_port <= intake_port;
    staged_entry <= new_entry;
    staged_upper <= new_entry;
  end

  // HEAD COPIES
  // The burst tracker owns the head pointers; this copy lags it by a cycle, which only makes
  // the full test and the room bits late by a cycle. A missed burst moves the head a cycle
  // after the tracker took it, from the registers below.
  logic [PORTS-1:0][3:0] head;
  logic [2:0]            retired_pair;
  logic [1:0][3:0]       retired_head;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      if (head_valid)
        head[head_port] <= head_seq;
      for (int side = 0; side < 2; side++) begin
        if (missed_taken[side])
          head[{retired_pair, 1'(side)}] <= retired_head[side];
      end
    end
  end

  // QUEUES
  logic [PORTS-1:0][3:0]            tail;
  logic [PORTS-1:0][16:0]           last_end;
  entry_t [PORTS-1:0][SLOTS-1:0]    slots;
  logic [PORTS-1:0][SLOTS-1:0]      dropped;
  logic [PORTS-1:0]                 first_queued;  // the port's newest first descriptor was queued
  logic [3:0]                       staged_count;
  logic                             staged_full;
  logic                             staged_write;
  logic                             staged_drop;   // a descriptor after a queued first one is dropped

  assign previous_end = last_end[intake_port];
  assign staged_count = tail[staged_port] - head[staged_port];
  assign staged_full = staged_count == 4'(SLOTS);
  assign staged_write = staged_valid && !staged_full;
  assign staged_drop = staged_valid && staged_full && !staged_entry.first && first_queued[staged_port];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                    end_clk;
    logic                    tail_clk;
    logic                    mark_clk;
    logic                    intake_hit;
    logic                    staged_hit;
    logic [3:0]              port_tail;
    logic [16:0]             port_end;
    logic                    port_first_queued;
    logic [SLOTS-1:0]        port_dropped;
    logic                    staged_first;
    entry_t [SLOTS-1:0]      port_slots;

    assign intake_hit = intake_valid && intake_port == 4'(port);
    assign staged_first = (port < PORTS / 2) ? staged_entry.first : staged_upper.first;
    assign staged_hit = staged_valid && staged_port == 4'(port);

    clock_gate u_end_gate (
      .clk         (core_clk),
      .enable      (intake_hit || rst),
      .test_enable (test_enable),
      .gated_clk   (end_clk)
    );

    // A dropped descriptor still moves the end, so the next allocation of its burst keeps its
    // true position and the lanes of the dropped one are skipped.
    always_ff @(posedge end_clk) begin
      if (rst)
        port_end <= '0;
      else
        port_end <= intake_end;
    end

    clock_gate u_tail_gate (
      .clk         (core_clk),
      .enable      ((staged_hit && !staged_full) || rst),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (rst)
        port_tail <= '0;
      else
        port_tail <= port_tail + 4'd1;
    end

    // Each entry has its own gate, so its flops need no hold path.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic   slot_clk;
      entry_t slot_entry;

      clock_gate u_slot_gate (
        .clk         (core_clk),
        .enable      ((staged_hit && !staged_full && port_tail[2:0] == 3'(slot)) || rst),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_entry <= (port < PORTS / 2) ? staged_entry : staged_upper;
      end

      assign port_slots[slot] = slot_entry;
    end

    // DROPPED MARKS
    // A dropped descriptor after a queued first one marks the newest queued entry, which is the
    // allocation ahead of it in its burst. Nothing after the dropped lanes need be queued, so the
    // mark is the only record of them. A new entry is written unmarked.
    clock_gate u_mark_gate (
      .clk         (core_clk),
      .enable      (staged_hit || rst),
      .test_enable (test_enable),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      if (rst) begin
        port_first_queued <= 1'b0;
        port_dropped <= '0;
      end else begin
        if (staged_first)
          port_first_queued <= !staged_full;
        if (!staged_full)
          port_dropped[port_tail[2:0]] <= 1'b0;
        else if (staged_drop)
          port_dropped[port_tail[2:0] - 3'd1] <= 1'b1;
      end
    end

    assign tail[port] = port_tail;
    assign last_end[port] = port_end;
    assign slots[port] = port_slots;
    assign dropped[port] = port_dropped;
    assign first_queued[port] = port_first_queued;
  end

  // ROOM
  // A descriptor taken at the end of cycle c is in the intake register in c+1, in the staged
  // register in c+2, and written to its queue at the end of c+2. The queue and these two
  // registers hold every descriptor taken up to the cycle before, and the one taken at this edge
  // is seen only at the inputs, so it picks the threshold. A descriptor sent while the room bit
  // is high is then at most the eighth, also when one is sent in every cycle.
  logic [PORTS-1:0] room;

  for (genvar port = 0; port < PORTS; port++) begin : g_room
    logic [3:0] taken;
    logic       sent;
    logic       port_room;

    assign taken = tail[port] - head[port]
                 + 4'(intake_valid && intake_port == 4'(port))
                 + 4'(staged_write && staged_port == 4'(port));
    assign sent = bwm_valid && ready && bwm_data[63:60] == 4'(port);

    always_ff @(posedge core_clk) begin
      if (rst)
        port_room <= 1'b0;
      else if (sent)
        port_room <= taken < 4'(SLOTS - 1);
      else
        port_room <= taken < 4'(SLOTS);
    end

    assign room[port] = port_room;
  end

  assign bwm_room = room;

  // BLOCK TIME
  logic [2:0]  time_phase;
  logic [15:0] block_time;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      time_phase <= '0;
      block_time <= '0;
    end else begin
      time_phase <= time_phase + 3'd1;
      if (time_phase == 3'd7)
        block_time <= block_time + 16'd1;
    end
  end

  assign bwm_time = block_time;

  // DUE CHECK
  // Ports 2k and 2k+1 are picked in phase k, so every port is checked once in each block time
  // unit. Their head, fill and first flags are registered, then the head entry's due time and
  // the size of its burst, and the due time is compared with the block time in the cycle after.
  // The burst tracker retires the burst a cycle later. The compare takes the block time of its
  // own cycle, which is never earlier than that of a first word still ahead of the retirement in
  // the pipeline.
  logic [2:0]                  pick_pair;
  logic [1:0][3:0]             pick_head;
  logic [1:0][3:0]             pick_queued;
  logic [1:0][SLOTS-1:0]       pick_firsts;
  logic [2:0]                  check_pair;
  logic [1:0]                  check_valid;
  logic [1:0][15:0]            check_due;
  logic [1:0][3:0]             check_head;
  logic [1:0][3:0]             check_size;
  logic [1:0][9:0]             check_onu;

  always_ff @(posedge core_clk) begin
    pick_pair <= time_phase;
    check_pair <= pick_pair;
    for (int side = 0; side < 2; side++) begin
      pick_head[side] <= head[{time_phase, 1'(side)}];
      pick_queued[side] <= tail[{time_phase, 1'(side)}] - head[{time_phase, 1'(side)}];
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick_firsts[side][slot] <= slots[{time_phase, 1'(side)}][slot].first;
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_check
    logic [3:0]       queued;
    logic [2:0]       head_slot;
    entry_t           head_entry;
    logic [SLOTS-1:0] order;   // first flags from the head on
    logic [3:0]       size;
    logic             found;
    logic [15:0]      found_due;
    logic [3:0]       found_head;
    logic [3:0]       found_size;
    logic [9:0]       found_onu;

    assign queued = pick_queued[side];
    assign head_slot = pick_head[side][2:0];
    assign head_entry = slots[{pick_pair, 1'(side)}][head_slot];

    for (genvar step = 0; step < SLOTS; step++) begin : g_order
      assign order[step] = pick_firsts[side][head_slot + 3'(step)];
    end

    // The burst runs from the head up to the next first entry or the tail.
    always_comb begin
      size = 4'(SLOTS);
      for (int step = SLOTS - 1; step >= 1; step--) begin
        if (4'(step) >= queued || order[step])
          size = 4'(step);
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst)
        found <= 1'b0;
      else
        found <= queued != 4'd0 && order[0];
    end

    always_ff @(posedge core_clk) begin
      found_due <= head_entry.start[15:0];
      found_head <= pick_head[side];
      found_size <= size;
      found_onu <= head_entry.onu;
    end

    assign check_valid[side] = found;
    assign check_due[side] = found_due;
    assign check_head[side] = found_head;
    assign check_size[side] = found_size;
    assign check_onu[side] = found_onu;
  end

  // A due time is passed when the block time is 1 to 2^15 - 1 units after it.
  logic [1:0] passed;

  for (genvar side = 0; side < 2; side++) begin : g_passed
    logic [15:0] late;

    assign late = block_time - check_due[side];
    assign passed[side] = check_valid[side] && late != '0 && !late[15];
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      missed_valid <= '0;
    else
      missed_valid <= passed;
  end

  always_ff @(posedge core_clk) begin
    missed_pair <= check_pair;
    missed_head <= check_head;
    missed_size <= check_size;
    missed_onu <= check_onu;
    retired_pair <= missed_pair;
    for (int side = 0; side < 2; side++) begin
      retired_head[side] <= missed_head[side] + missed_size[side];
    end
  end

  // READ PORT
  // The first flags, lane positions and tail are read with the port of the word in S0 and
  // registered, so that the burst tracker compares lane positions straight from flops in S1.
  // The entry that the staged register writes at the end of that cycle is taken from it, so the
  // registered fields are those that a read in S1 would see. The other fields go straight to
  // the tracker's S2 registers and are read in S1.
  entry_t [SLOTS-1:0] read_slots;
  entry_t [SLOTS-1:0] early_slots;
  logic [SLOTS-1:0]   early_dropped;
  logic [3:0]         early_tail;
  logic               early_hit;
  logic               early_drop;
  logic               early_clk;

  assign early_hit = staged_write && staged_port == early_port;
  assign early_drop = staged_drop && staged_port == early_port;

  always_comb begin
    early_slots = slots[early_port];
    early_dropped = dropped[early_port];
    early_tail = tail[early_port];
    if (early_hit) begin
      early_slots[early_tail[2:0]] = staged_entry;
      early_dropped[early_tail[2:0]] = 1'b0;
      early_tail = early_tail + 4'd1;
    end
    if (early_drop)
      early_dropped[early_tail[2:0] - 3'd1] = 1'b1;
  end

  clock_gate u_early_gate (
    .clk         (core_clk),
    .enable      (early_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    read_tail <= early_tail;
    read_dropped <= early_dropped;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_first[slot] <= early_slots[slot].first;
      read_dbru[slot] <= early_slots[slot].dbru;
      read_end[slot] <= early_slots[slot].stop;
      if (!early_slots[slot].first)
        read_start[slot] <= early_slots[slot].start;
      else if (early_slots[slot].ploam)
        read_start[slot] <= 17'd13;
      else
        read_start[slot] <= 17'd1;
    end
  end

  assign read_slots = slots[read_port];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_read
    assign read_ploam[slot] = read_slots[slot].ploam;
    assign read_onu[slot] = read_slots[slot].onu;
    assign read_alloc[slot] = read_slots[slot].alloc;
  end

  // COUNTER
  always_ff @(posedge core_clk) begin
    if (rst)
      cnt_descriptors_dropped <= '0;
    else
      cnt_descriptors_dropped <= {2'b00, staged_valid && staged_full};
  end

endmodule
