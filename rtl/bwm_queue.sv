// Descriptor intake and the per-port queues of allocations with their lane positions in the burst.
module bwm_queue (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             bwm_valid,
  input  logic [63:0]      bwm_data,
  output logic             bwm_ready,
  input  logic             early_valid,  // a word is in S0
  input  logic [3:0]       early_port,   // its port, for the fields registered a cycle ahead
  input  logic [3:0]       read_port,
  output logic [3:0]       read_first,
  output logic [3:0]       read_ploam,
  output logic [3:0]       read_dbru,
  output logic [3:0][9:0]  read_onu,
  output logic [3:0][13:0] read_alloc,
  output logic [3:0][16:0] read_start,   // first lane of the allocation, counted from the burst header
  output logic [3:0][16:0] read_end,     // lane after the allocation
  output logic [2:0]       read_tail,    // sequence number of the next entry to be written
  input  logic             head_valid,
  input  logic [3:0]       head_port,
  input  logic [2:0]       head_seq,     // sequence number of the oldest entry still queued
  output logic [2:0]       cnt_descriptors_dropped
);

  localparam int PORTS = 16;
  localparam int SLOTS = 4;
  localparam logic [16:0] LAST_LANE = '1;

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
  logic [63:19] intake;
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
    intake <= bwm_data[63:19];
  end

  // LANE POSITIONS
  logic [3:0]  intake_port;
  logic        intake_first;
  logic        intake_ploam;
  logic [13:0] intake_grant;
  logic [16:0] previous_end;
  logic [16:0] intake_start;
  logic [17:0] end_sum;
  logic [16:0] intake_end;
  entry_t      new_entry;

  assign intake_port = intake[63:60];
  assign intake_first = intake[59];
  assign intake_ploam = intake[58];
  assign intake_grant = intake[32:19];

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
  assign new_entry.start = intake_start;
  assign new_entry.stop = intake_end;

  // STAGED ENTRY
  // The new entry is registered once before it fans out to the 64 entries. A descriptor taken
  // at an edge is written two edges later, still before the S1 lookahead of a burst word
  // presented after it.
  logic       staged_valid;
  logic [3:0] staged_port;
  entry_t     staged_entry;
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
  end

  // HEAD COPIES
  // The burst tracker owns the head pointers; this copy lags it by a cycle, which only makes
  // the full test late by a cycle.
  logic [PORTS-1:0][2:0] head;

  always_ff @(posedge core_clk) begin
    if (rst)
      head <= '0;
    else if (head_valid)
      head[head_port] <= head_seq;
  end

  // QUEUES
  logic [PORTS-1:0][2:0]            tail;
  logic [PORTS-1:0][16:0]           last_end;
  entry_t [PORTS-1:0][SLOTS-1:0]    slots;
  logic [2:0]                       staged_count;
  logic                             staged_full;

  assign previous_end = last_end[intake_port];
  assign staged_count = tail[staged_port] - head[staged_port];
  assign staged_full = staged_count == 3'(SLOTS);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                    end_clk;
    logic                    tail_clk;
    logic                    intake_hit;
    logic                    staged_hit;
    logic [2:0]              port_tail;
    logic [16:0]             port_end;
    entry_t [SLOTS-1:0]      port_slots;

    assign intake_hit = intake_valid && intake_port == 4'(port);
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
        port_tail <= port_tail + 3'd1;
    end

    // Each entry has its own gate, so its flops need no hold path.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic   slot_clk;
      entry_t slot_entry;

      clock_gate u_slot_gate (
        .clk         (core_clk),
        .enable      ((staged_hit && !staged_full && port_tail[1:0] == 2'(slot)) || rst),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_entry <= staged_entry;
      end

      assign port_slots[slot] = slot_entry;
    end

    assign tail[port] = port_tail;
    assign last_end[port] = port_end;
    assign slots[port] = port_slots;
  end

  // READ PORT
  // The first flags, lane positions and tail are read with the port of the word in S0 and
  // registered, so that the burst tracker compares lane positions straight from flops in S1.
  // The entry that the staged register writes at the end of that cycle is taken from it, so the
  // registered fields are those that a read in S1 would see. The other fields go straight to
  // the tracker's S2 registers and are read in S1.
  entry_t [SLOTS-1:0] read_slots;
  entry_t [SLOTS-1:0] early_slots;
  logic [2:0]         early_tail;
  logic               early_hit;
  logic               early_clk;

  assign early_hit = staged_valid && !staged_full && staged_port == early_port;

  always_comb begin
    early_slots = slots[early_port];
    early_tail = tail[early_port];
    if (early_hit) begin
      early_slots[early_tail[1:0]] = staged_entry;
      early_tail = early_tail + 3'd1;
    end
  end

  clock_gate u_early_gate (
    .clk         (core_clk),
    .enable      (early_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    read_tail <= early_tail;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_first[slot] <= early_slots[slot].first;
      read_dbru[slot] <= early_slots[slot].dbru;
      read_start[slot] <= early_slots[slot].start;
      read_end[slot] <= early_slots[slot].stop;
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
