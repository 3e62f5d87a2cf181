// PLOAMu message slots: packs each port's message into its macro rows and drains it as six beats.
module ploam_capture (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         capture_start,    // first word of an accepted burst with PLOAMu
  input  logic         capture_finish,   // second word of that burst
  input  logic         capture_fail,     // the port's burst ended before its message was complete
  input  logic         capture_lost,     // the burst was cut in its first word
  input  logic [3:0]   capture_port,
  input  logic [31:0]  capture_tail,     // lane 7 of the port's previous word
  input  logic [255:0] s3_data,
  output logic         ploam_valid,
  output logic [63:0]  ploam_data,
  output logic [3:0]   ploam_port,
  output logic         ploam_last,
  input  logic         ploam_ready,
  output logic [2:0]   cnt_reports_dropped
);

  localparam int PORTS = 16;
  localparam int GROUPS = 22;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int COUNT_BITS = $clog2(GROUPS + 1);
  localparam int BEATS = 3;
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [3:0]            port;
    logic                  second;   // beats 3 to 5 of the message
    logic [BEATS-1:0][63:0] beats;
  } group_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  port;
    logic        last;
  } beat_t;

  // SLOT EVENTS
  // A message takes its port's slot at its first word and keeps it until its last beat is
  // taken. The first word's three beats and the second word's three beats are queued as
  // groups for the macro.
  logic [PORTS-1:0] busy;
  logic [PORTS-1:0] filling;
  logic [PORTS-1:0] stored;
  logic [COUNT_BITS-1:0] group_count;
  logic             room;
  logic             fail_here;
  logic             slot_free;
  logic             start_taken;
  logic             finish_taken;
  logic             finish_dropped;
  logic             push;
  logic             group_load;      // the tail entry takes the capture word
  group_t           new_group;
  logic             freed;           // the last beat of a message was taken at the last edge
  logic [3:0]       freed_port;
  logic [PORTS-1:0] port_selected;   // capture_port, one-hot
  logic [PORTS-1:0] port_free;       // the slot can take a message at this edge
  logic [PORTS-1:0] port_start;      // a message takes the slot
  logic [PORTS-1:0] port_release;    // the message under way ends without being stored

  // A slot is cleared a cycle after its last beat is taken, so that ploam_ready ends at one
  // flop here, and counts as free in between.
  // Each slot's bits are decided from its own flops and the decoded port, so that only the
  // queue pointers and the counter wait for the 16:1 slot lookup.
  for (genvar port = 0; port < PORTS; port++) begin : g_slot
    assign port_selected[port] = capture_port == 4'(port);
    assign port_free[port] = !busy[port] || (capture_fail && filling[port]) || (freed && freed_port == 4'(port));
    assign port_start[port] = port_selected[port] && capture_start && room && port_free[port];
    assign port_release[port] = port_selected[port] && filling[port] && (capture_fail || (capture_finish && !room));
  end

  assign room = group_count < COUNT_BITS'(GROUPS);
  assign fail_here = capture_fail && filling[capture_port];
  assign slot_free = port_free[capture_port];
  assign start_taken = capture_start && slot_free && room;
  assign finish_taken = capture_finish && filling[capture_port] && room;
  assign finish_dropped = capture_finish && filling[capture_port] && !room;
  assign push = start_taken || finish_taken;
  assign group_load = (capture_start || capture_finish) && room;

  assign new_group.port = capture_port;
  assign new_group.second = capture_finish;
  assign new_group.beats[0] = capture_finish ? {capture_tail, s3_data[255:224]} : s3_data[223:160];
  assign new_group.beats[1] = capture_finish ? s3_data[223:160] : s3_data[159:96];
  assign new_group.beats[2] = capture_finish ? s3_data[159:96] : s3_data[95:32];

  // WRITE QUEUE
  // Sixteen messages that start together bring 32 words and 96 beats in 32 consecutive cycles,
  // and one beat leaves for the macro each cycle. When the last word is queued, 31 beats have
  // left (ten groups and one beat), so 22 groups are held.
  //
  // While groups wait, the macro is written in every cycle after the first, so reads stop. A
  // slot can then be freed only once, by a message whose reads are done, and the next message
  // of that port cannot be drained. So with one slot a port, no port pushes more than two
  // groups between two moments at which the queue is empty, and the queue never fills. The
  // exception is a PLOAMu burst aborted after its first word. It frees its slot and leaves its
  // group queued, so a port that keeps aborting such bursts can fill the queue. The room check
  // and its drop count stay for that case.
  group_t [GROUPS-1:0]   groups;
  logic [GROUP_BITS-1:0] group_write;
  logic [GROUP_BITS-1:0] group_read;
  logic [COUNT_BITS-1:0] count_kept;   // occupancy after this cycle without a push
  logic [COUNT_BITS-1:0] count_pushed; // and with one
  logic [1:0]            beat_index;
  logic                  queue_pop;        // a beat leaves the queue for the write register
  logic                  group_done;
  group_t                head_group;
  logic [6:0]            head_row;
  logic                  head_last;        // the beat ends its message

  assign head_group = groups[group_read];
  assign queue_pop = group_count != '0;
  assign group_done = queue_pop && beat_index == 2'(BEATS - 1);
  assign head_row = {head_group.port, head_group.second ? 3'(beat_index) + 3'd3 : 3'(beat_index)};
  assign head_last = group_done && head_group.second;

  // Both next counts come from flops, so the late push only picks one.
  assign count_kept = group_count - COUNT_BITS'(group_done);
  assign count_pushed = group_count + COUNT_BITS'(!group_done);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      group_write <= '0;
      group_read <= '0;
      group_count <= '0;
      beat_index <= '0;
    end else begin
      if (push)
        group_write <= group_write == GROUP_BITS'(GROUPS - 1) ? '0 : group_write + 1'b1;
      if (group_done)
        group_read <= group_read == GROUP_BITS'(GROUPS - 1) ? '0 : group_read + 1'b1;
      group_count <= push ? count_pushed : count_kept;
      if (group_done)
        beat_index <= '0;
      else if (queue_pop)
        beat_index <= beat_index + 2'd1;
    end
  end

  // WRITE REGISTER
  // The beat picked from the 22 groups is registered before the macro pins, so that the group
  // select has a cycle of its own. A message counts as stored once its last beat is written.
  logic        write_now;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic        message_written;
  logic        write_clk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_now <= 1'b0;
      message_written <= 1'b0;
    end else begin
      write_now <= queue_pop;
      message_written <= head_last;
    end
  end

  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (queue_pop || rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= head_row;
    write_data <= head_group.beats[beat_index];
  end

  // The tail entry loads on every capture word while there is room, also when the slot check
  // fails, so that the 22 gate enables wait for no slot lookup. The entry counts only once push
  // moves the tail past it.
  for (genvar index = 0; index < GROUPS; index++) begin : g_group
    group_t entry;
    logic   group_clk;

    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      ((group_load && group_write == GROUP_BITS'(index)) || rst),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      entry <= new_group;
    end

    assign groups[index] = entry;
  end

  // DRAIN SELECTION
  // Stored messages are served round robin by port. Capture writes win the macro, so a read
  // waits for a cycle with no beat in the write register. The choice is registered, so a
  // message that was just stored waits one more cycle; a drain lasts six cycles at least, so
  // the registered choice always sees the last one's stored and served bits.
  logic       drain_active;
  logic [3:0] drain_port;
  logic [2:0] read_beat;
  logic [3:0] served_port;
  logic       pick;
  logic [3:0] pick_port;
  logic       next_valid;
  logic [3:0] next_port;
  logic       drain_start;
  logic       read_now;
  logic [2:0] outstanding;

  logic [PORTS-1:0] after_served;
  logic [PORTS-1:0] stored_after;

  assign after_served = ~((PORTS'(2) << served_port) - PORTS'(1));
  assign stored_after = stored & after_served;
  assign pick = stored != '0;

  always_comb begin
    pick_port = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (stored_after != '0 ? stored_after[port] : stored[port])
        pick_port = 4'(port);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      next_valid <= 1'b0;
    else
      next_valid <= pick;
  end

  always_ff @(posedge core_clk) begin
    next_port <= pick_port;
  end

  assign drain_start = !drain_active && next_valid;
  assign read_now = drain_active && !write_now && outstanding < 3'(FIFO_DEPTH);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_port <= '0;
      read_beat <= '0;
      served_port <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_port <= next_port;
      read_beat <= '0;
      served_port <= next_port;
    end else if (read_now) begin
      read_beat <= read_beat + 3'd1;
      if (read_beat == 3'd5)
        drain_active <= 1'b0;
    end
  end

  // MACRO
  logic [63:0] read_word;

  sram_128x64 u_ploam (
    .clk         (core_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ce          (write_now || read_now),
    .we          (write_now),
    .addr        (write_now ? write_row : {drain_port, read_beat}),
    .wdata       (write_data),
    .rdata       (read_word)
  );

  // READ DATA
  // The wrapper registers the read data, so a beat reaches the FIFO two edges after its read.
  logic       read_issued;
  logic [3:0] issued_port;
  logic       issued_last;
  logic       read_valid;
  logic [3:0] read_port;
  logic       read_last;
  beat_t      read_beat_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_valid <= read_issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      issued_port <= drain_port;
      issued_last <= read_beat == 3'd5;
    end
    if (read_issued) begin
      read_port <= issued_port;
      read_last <= issued_last;
    end
  end

  assign read_beat_data.data = read_word;
  assign read_beat_data.port = read_port;
  assign read_beat_data.last = read_last;

  // BEAT FIFO
  // The pointers carry a wrap bit and the count is their difference, so that ploam_ready only
  // enables the read pointer and feeds no adder.
  beat_t [FIFO_DEPTH-1:0] fifo;
  logic [2:0]             fifo_write;
  logic [2:0]             fifo_read;
  logic [2:0]             fifo_count;
  logic                   fifo_pop;
  logic                   fifo_clk;
  logic                   beat_open;

  assign fifo_count = fifo_write - fifo_read;
  assign outstanding = 3'(read_issued) + 3'(read_valid) + fifo_count;
  assign beat_open = ploam_ready || !ploam_valid;
  assign fifo_pop = fifo_count != '0 && beat_open;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (read_valid)
        fifo_write <= fifo_write + 3'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 3'd1;
    end
  end

  clock_gate u_fifo_gate (
    .clk         (core_clk),
    .enable      (read_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_fifo
    beat_t entry;

    always_ff @(posedge fifo_clk) begin
      if (read_valid && fifo_write[1:0] == 2'(index))
        entry <= read_beat_data;
    end

    assign fifo[index] = entry;
  end

  // OUTPUT FLOPS
  // ploam_ready only moves the output register, so the beat changes at the edge that takes it.
  beat_t fifo_head;
  logic  taken_last;

  assign fifo_head = fifo[fifo_read[1:0]];
  assign taken_last = ploam_valid && ploam_ready && ploam_last;

  always_ff @(posedge core_clk) begin
    if (rst)
      ploam_valid <= 1'b0;
    else if (fifo_pop)
      ploam_valid <= 1'b1;
    else if (ploam_ready)
      ploam_valid <= 1'b0;
  end

  // The data and port flops load in every cycle that frees the output, also from an empty
  // FIFO, since they are not read without ploam_valid. ploam_ready then passes a single OR on
  // its way to their seventy enables.
  always_ff @(posedge core_clk) begin
    if (beat_open) begin
      ploam_data <= fifo_head.data;
      ploam_port <= fifo_head.port;
    end
  end

  // ploam_last is a control output, so it is known from reset on
  always_ff @(posedge core_clk) begin
    if (rst)
      ploam_last <= 1'b0;
    else if (fifo_pop)
      ploam_last <= fifo_head.last;
  end

  // SLOT BITS
  always_ff @(posedge core_clk) begin
    if (rst)
      freed <= 1'b0;
    else
      freed <= taken_last;
  end

  always_ff @(posedge core_clk) begin
    freed_port <= ploam_port;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= '0;
      filling <= '0;
      stored <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_start[port])
          filling[port] <= 1'b1;
        else if (port_selected[port] && (capture_finish || capture_fail))
          filling[port] <= 1'b0;
        if (port_start[port])
          busy[port] <= 1'b1;
        else if (port_release[port])
          busy[port] <= 1'b0;
        else if (freed && freed_port == 4'(port))
          busy[port] <= 1'b0;
        if (message_written && write_row[6:3] == 4'(port))
          stored[port] <= 1'b1;
        else if (drain_start && next_port == 4'(port))
          stored[port] <= 1'b0;
      end
    end
  end

  // COUNTER
  // A start dropped for its slot or for room adds one to the drops known without that lookup.
  logic [2:0] drops_known;
  logic       start_dropped;

  assign drops_known = 3'(fail_here) + 3'(capture_lost) + 3'(finish_dropped);
  assign start_dropped = capture_start && !start_taken;

  always_ff @(posedge core_clk) begin
    if (rst)
      cnt_reports_dropped <= '0;
    else
      cnt_reports_dropped <= start_dropped ? drops_known + 3'd1 : drops_known;
  end

endmodule
