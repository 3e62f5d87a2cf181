// Per-port burst state, descriptor match, allocation walk, DBRu and PLOAMu lanes and the BIP check.
module burst_tracker (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             s0_valid,
  input  logic             s0_sob,
  input  logic [3:0]       s0_port,
  input  logic             s2_valid,
  input  logic             s2_sob,
  input  logic             s2_eob,
  input  logic [3:0]       s2_port,
  input  logic [255:0]     s2_data,
  input  logic [31:0]      s2_tail,
  input  logic [1:0]       bh_status,
  input  logic [9:0]       bh_onu_id,
  input  logic [31:0]      bip_fold [8],
  input  logic [7:0]       crc_ok,
  output logic [3:0]       queue_read_port,
  input  logic [7:0]       queue_first,
  input  logic [7:0]       queue_ploam,
  input  logic [7:0]       queue_dbru,
  input  logic [7:0][9:0]  queue_onu,
  input  logic [7:0][13:0] queue_alloc,
  input  logic [7:0][16:0] queue_start,
  input  logic [7:0][16:0] queue_end,
  input  logic [7:0]       queue_dropped,
  input  logic [3:0]       queue_tail,
  output logic             queue_head_valid,
  output logic [3:0]       queue_head_port,
  output logic [3:0]       queue_head_seq,
  input  logic [1:0]       missed_valid,        // head burst of port 2 x missed_pair + i is past its due time
  input  logic [2:0]       missed_pair,
  input  logic [1:0][3:0]  missed_head,
  input  logic [1:0][3:0]  missed_size,
  input  logic [1:0][9:0]  missed_onu,
  output logic [1:0]       missed_taken,
  output logic [8:0]       burst_header_lanes,  // lanes -1 to 7 where a header may start
  output logic [7:0]       burst_restart_lanes, // first payload lanes of allocations with room for a frame
  output logic [3:0][8:0]  slot_header_lanes,
  output logic [3:0][12:0] slot_end_lane,       // lane after the allocation, from lane 0 of the word
  output logic [3:0]       slot_in_burst,
  output logic             burst_run,
  output logic             burst_resync_before,
  output logic             burst_resync_after,
  output logic             burst_lost,          // the word belongs to a port's lost ONU
  output logic [15:0]      lost_new,            // ports whose lost ONU waits for a sweep
  input  logic [3:0]       sweep_port,
  input  logic             sweep_take,          // the sweep takes sweep_port
  input  logic             sweep_done,          // the sweep of sweep_port has ended
  output logic [1:0][9:0]  sweep_onu,           // lost ONUs of sweep_port
  output logic [1:0]       sweep_onu_valid,
  output logic [3:0]       report_valid,
  output logic [3:0][47:0] report_data,
  output logic             capture_start,
  output logic             capture_finish,
  output logic             capture_fail,
  output logic             capture_lost,
  output logic [3:0]       capture_port,
  output logic [31:0]      capture_tail,
  output logic [2:0]       cnt_bursts_accepted,
  output logic [2:0]       cnt_burst_hec_corrected,
  output logic [2:0]       cnt_burst_hec_failed,
  output logic [2:0]       cnt_bip_errors,
  output logic [2:0]       cnt_descriptors_retired,
  output logic [2:0]       cnt_bursts_unmatched,
  output logic [2:0]       cnt_framing_errors
);

  localparam int PORTS = 16;
  localparam int SLOTS = 8;
  localparam int ALLOCATIONS = 4;   // most allocations in one burst, and slots seen by the boundary tracker
  localparam int LANES = 8;
  localparam logic [13:0] LAST_INDEX = '1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;
  localparam logic [1:0] CORRECTED = 2'd1;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ACTIVE  = 2'd1,
    IGNORE  = 2'd2,
    TRAILER = 2'd3    // every allocation passed, and the trailer opens the next word
  } mode_t;

  typedef struct packed {
    mode_t      mode;
    logic [3:0] head;            // sequence number of the oldest queued descriptor
    logic [7:0] burst;           // queue slots of the open burst's allocations still queued
    logic [7:0] last;            // queue slot of the open burst's last allocation
    logic       ploam_pending;   // PLOAMu started in the last word, finishes in the next
  } control_t;

  function automatic logic [3:0] count_ones(logic [SLOTS-1:0] bits);
    logic [3:0] count;
    count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count = count + 4'(bits[slot]);
    end
    return count;
  endfunction

  // Lane positions relative to the word, biased by 32 so that 32 is lane 0. Positions more
  // than one word away are clamped to 0 or 63.
  function automatic logic [5:0] relative_lane(logic [16:0] lane, logic [13:0] index,
                                               logic [13:0] index_next, logic [13:0] index_previous);
    if (lane[16:3] == index)
      return {3'b100, lane[2:0]};
    else if (lane[16:3] == index_next && index != LAST_INDEX)
      return {3'b101, lane[2:0]};
    else if (lane[16:3] == index_previous && index != '0)
      return {3'b011, lane[2:0]};
    else if (lane[16:3] < index)
      return 6'd0;
    else
      return 6'd63;
  endfunction

  function automatic logic [31:0] lane_of(logic [255:0] word, int lane);
    return word[255-32*lane -: 32];
  endfunction

  // WORD INDEX (S0)
  // The index of a word in its burst follows from the tags alone, so it is counted two
  // cycles ahead and the lane positions are compared before S3.
  logic [PORTS-1:0][13:0] word_index;
  logic [13:0]            index_read;
  logic [13:0]            index_next;
  logic [13:0]            index_after;       // index_next plus one, modulo 2^14
  logic [13:0]            index_before;      // index_next less one, modulo 2^14
  logic                   s1_valid;
  logic [3:0]             s1_port;
  logic [13:0]            s1_index;
  logic [13:0]            s1_index_after;
  logic [13:0]            s1_index_before;
  logic                   s1_clk;

  assign index_read = word_index[s0_port];

  always_comb begin
    if (s0_sob) begin
      index_next = '0;
      index_after = 14'd1;
      index_before = LAST_INDEX;
    end else if (index_read == LAST_INDEX) begin
      index_next = index_read;
      index_after = '0;
      index_before = LAST_INDEX - 14'd1;
    end else begin
      index_next = index_read + 14'd1;
      index_after = index_read + 14'd2;
      index_before = index_read;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_index
    logic        index_clk;
    logic [13:0] port_index;

    clock_gate u_index_gate (
      .clk         (core_clk),
      .enable      ((s0_valid && s0_port == 4'(port)) || rst),
      .test_enable (test_enable),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (rst)
        port_index <= '0;
      else
        port_index <= index_next;
    end

    assign word_index[port] = port_index;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (s0_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_port <= s0_port;
    s1_index <= index_next;
    s1_index_after <= index_after;
    s1_index_before <= index_before;
  end

  // PER-PORT STATE
  // A word's new state goes to the result register only, and reaches its port's entry one
  // cycle later, so that the one-cycle loop drives a single register.
  control_t [PORTS-1:0]    control;
  logic [PORTS-1:0][31:0]  bip;
  control_t                control_next;
  logic [31:0]             bip_next;
  logic                    result_valid;
  logic [3:0]              result_port;
  control_t                control_result;
  logic [31:0]             bip_result;
  control_t                control_previous;
  logic [31:0]             bip_previous;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      control_result <= '0;
      control_previous <= '0;
    end else begin
      result_valid <= s2_valid;
      control_result <= control_next;
      control_previous <= control_result;
    end
  end

  always_ff @(posedge core_clk) begin
    result_port <= s2_port;
    bip_result <= bip_next;
    bip_previous <= bip_result;
  end

  // MISSED BURSTS
  // A burst past its due time is retired straight in its port's register, in a cycle in which
  // no word of the port is at S1 or S2 or in the result register, since those hold or are about
  // to read a copy of the state. The head must still be the one that the queue checked, and no
  // burst of the port may be open. A port that is busy is tried again a block time unit later.
  // The next word of the port then carries the resync to the reassembly.
  logic [1:0][3:0]  missed_next;
  logic [PORTS-1:0] retire_missed;
  logic [PORTS-1:0] resync_owed;

  // A port holds up to two ONUs of its lost bursts until a sweep of its
  // contexts that started after the last loss ends. A third ONU meanwhile
  // falls back to resync on the whole port.
  logic [PORTS-1:0][1:0]       lost_valid;
  logic [PORTS-1:0][1:0][9:0]  lost_onu;
  logic [PORTS-1:0]            missed_lost;    // a missed burst takes a place of the port
  logic [1:0]                  missed_fits;    // the checked port can hold the missed burst's ONU
  logic [1:0]                  missed_known;   // the checked port holds it already

  // The port already holds the ONU.
  function automatic logic holds(logic [1:0] valid, logic [1:0][9:0] onu, logic [9:0] candidate);
    return (valid[0] && onu[0] == candidate) || (valid[1] && onu[1] == candidate);
  endfunction


  for (genvar side = 0; side < 2; side++) begin : g_missed_next
    logic [1:0]      checked_valid;
    logic [1:0][9:0] checked_onu;

    assign missed_next[side] = missed_head[side] + missed_size[side];
    assign checked_valid = lost_valid[{missed_pair, 1'(side)}];
    assign checked_onu = lost_onu[{missed_pair, 1'(side)}];
    assign missed_known[side] = holds(checked_valid, checked_onu, missed_onu[side]);
    assign missed_fits[side] = missed_known[side] || checked_valid != 2'b11;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_state
    localparam int SIDE = port % 2;
    localparam int PAIR = port / 2;

    logic        state_clk;
    control_t    port_control;
    control_t    retired_control;
    logic [31:0] port_bip;
    logic        result_here;
    logic        busy;
    logic        missed;
    logic        owed;          // resync for the port's next word

    assign result_here = result_valid && result_port == 4'(port);
    assign busy = (s1_valid && s1_port == 4'(port)) || (s2_valid && s2_port == 4'(port)) || result_here;
    assign missed = missed_valid[SIDE] && missed_pair == 3'(PAIR) && !busy
                 && port_control.mode == IDLE && port_control.head == missed_head[SIDE];

    always_comb begin
      retired_control = port_control;
      retired_control.head = missed_next[SIDE];
    end

    clock_gate u_state_gate (
      .clk         (core_clk),
      .enable      (result_here || missed || rst),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst)
        port_control <= '0;
      else if (missed)
        port_control <= retired_control;
      else
        port_control <= control_result;
    end

    // A retirement also loads another word's BIP here. The port has no burst open, and its next
    // first word starts the BIP from zero.
    always_ff @(posedge state_clk) begin
      port_bip <= bip_result;
    end

    always_ff @(posedge core_clk) begin
      if (rst)
        owed <= 1'b0;
      else if (missed && !missed_fits[SIDE])
        owed <= 1'b1;
      else if (s1_valid && s1_port == 4'(port))
        owed <= 1'b0;
    end

    assign control[port] = port_control;
    assign bip[port] = port_bip;
    assign retire_missed[port] = missed;
    assign missed_lost[port] = missed && missed_fits[SIDE];
    assign resync_owed[port] = owed;
  end

  // LOOKAHEAD (S1 TO S2)
  // Queue entries of the S1 word's port are read and compared with its word index here. The
  // state is read too; the two words ahead of it may still change it, so S3 takes their
  // results from the result and previous registers instead.
  logic [13:0]            index_plus;
  logic [13:0]            index_minus;
  logic [SLOTS-1:0][5:0]  start_lane;
  logic [SLOTS-1:0][5:0]  payload_lane;
  logic [SLOTS-1:0][5:0]  end_lane;
  logic [SLOTS-1:0][8:0]  header_lanes;
  logic [SLOTS-1:0][7:0]  restart_lanes;
  logic [SLOTS-1:0][7:0]  dbru_lanes;
  logic [SLOTS-1:0][7:0]  end_lanes;
  logic [SLOTS-1:0]       passed;
  logic [SLOTS-1:0]       closed;
  logic [SLOTS-1:0]       gap_reached;   // the entry ends in this word, and dropped lanes follow it
  logic [SLOTS-1:0][12:0] end_distance;
  logic [SLOTS-1:0][SLOTS-1:0] group;
  logic [SLOTS-1:0][3:0]       group_size;
  logic [SLOTS-1:0][SLOTS-1:0] group_last;

  assign queue_read_port = s1_port;
  assign index_plus = s1_index_after;
  assign index_minus = s1_index_before;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lanes
    logic [14:0] word_distance;

    assign start_lane[slot] = relative_lane(queue_start[slot], s1_index, index_plus, index_minus);
    assign end_lane[slot] = relative_lane(queue_end[slot], s1_index, index_plus, index_minus);
    assign payload_lane[slot] = (queue_dbru[slot] && start_lane[slot] != 6'd63) ? start_lane[slot] + 6'd1 : start_lane[slot];

    for (genvar place = 0; place <= LANES; place++) begin : g_header
      assign header_lanes[slot][place] = payload_lane[slot] <= 6'(31 + place) && 6'(35 + place) <= end_lane[slot];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign restart_lanes[slot][lane] = payload_lane[slot] == 6'(32 + lane) && 6'(36 + lane) <= end_lane[slot];
      assign dbru_lanes[slot][lane] = queue_dbru[slot] && start_lane[slot] == 6'(32 + lane);
      assign end_lanes[slot][lane] = end_lane[slot] == 6'(32 + lane);
    end

    assign passed[slot] = end_lane[slot] <= 6'd40;
    assign gap_reached[slot] = passed[slot] && queue_dropped[slot];

    // An allocation followed by dropped lanes ends the walk at its last lane, even at the end of
    // the word, so that a last one leaves no trailer for the next word.
    assign closed[slot] = end_lane[slot] <= 6'd39 || gap_reached[slot];

    assign word_distance = {1'b0, queue_end[slot][16:3]} - {1'b0, s1_index};

    always_comb begin
      if (word_distance[14])
        end_distance[slot] = '0;
      else if (word_distance[13:10] != '0)
        end_distance[slot] = '1;
      else
        end_distance[slot] = {word_distance[9:0], queue_end[slot][2:0]};
    end
  end

  // A burst's descriptors are a first entry and the entries after it up to the next first
  // entry or the tail. The burst's allocations are the first four of them; the size counts all,
  // for a burst retired whole.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_group
    logic [SLOTS-1:0] reach;

    assign reach[0] = 1'b1;

    for (genvar step = 1; step < SLOTS; step++) begin : g_step
      localparam int NEXT = (slot + step) % SLOTS;
      assign reach[step] = reach[step-1] && queue_tail[2:0] != 3'(NEXT) && !queue_first[NEXT];
    end

    for (genvar step = 0; step < SLOTS; step++) begin : g_member
      localparam int MEMBER = (slot + step) % SLOTS;
      if (step >= ALLOCATIONS) begin : g_outside
        assign group[slot][MEMBER] = 1'b0;
        assign group_last[slot][MEMBER] = 1'b0;
      end else if (step == ALLOCATIONS - 1) begin : g_end
        assign group[slot][MEMBER] = reach[step];
        assign group_last[slot][MEMBER] = reach[step];
      end else begin : g_inner
        assign group[slot][MEMBER] = reach[step];
        assign group_last[slot][MEMBER] = reach[step] && !reach[step+1];
      end
    end

    assign group_size[slot] = count_ones(reach);
  end

  // The first entry that a slot's group would start from, looked for at most three slots back,
  // since a burst has at most four allocations.
  logic [SLOTS-1:0]       owner_found;
  logic [SLOTS-1:0][9:0]  owner_onu;
  logic [SLOTS-1:0][1:0]  owner_distance;

  always_comb begin
    owner_found = '0;
    owner_onu = '0;
    owner_distance = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int step = ALLOCATIONS - 1; step >= 0; step--) begin
        if (queue_first[(slot - step + SLOTS) % SLOTS]) begin
          owner_found[slot] = 1'b1;
          owner_onu[slot] = queue_onu[(slot - step + SLOTS) % SLOTS];
          owner_distance[slot] = 2'(step);
        end
      end
    end
  end

  logic [SLOTS-1:0][8:0] group_header_lanes;
  logic [SLOTS-1:0][7:0] group_restart_lanes;

  always_comb begin
    group_header_lanes = '0;
    group_restart_lanes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int member = 0; member < SLOTS; member++) begin
        if (group[slot][member]) begin
          group_header_lanes[slot] = group_header_lanes[slot] | header_lanes[member];
          group_restart_lanes[slot] = group_restart_lanes[slot] | restart_lanes[member];
        end
      end
    end
  end

  logic                    take_result_control;
  logic                    take_previous_control;
  logic                    take_ahead_control;
  logic                    take_result_bip;
  logic                    take_previous_bip;
  logic                    take_ahead_bip;
  logic                    result_hit;
  logic                    previous_hit;
  control_t                ahead_control;
  logic [31:0]             ahead_bip;
  logic [3:0]              ahead_tail;
  logic                    ahead_owed;
  logic [SLOTS-1:0]        ahead_first;
  logic [SLOTS-1:0]        ahead_ploam;
  logic [SLOTS-1:0][9:0]   ahead_onu;
  logic [SLOTS-1:0][13:0]  ahead_alloc;
  logic [SLOTS-1:0][8:0]   ahead_header_lanes;
  logic [SLOTS-1:0][7:0]   ahead_restart_lanes;
  logic [SLOTS-1:0][7:0]   ahead_dbru_lanes;
  logic [SLOTS-1:0][7:0]   ahead_end_lanes;
  logic [SLOTS-1:0]        ahead_passed;
  logic [SLOTS-1:0]        ahead_closed;
  logic [SLOTS-1:0]        ahead_gap_reached;
  logic [SLOTS-1:0][12:0]  ahead_end_distance;
  logic [SLOTS-1:0][SLOTS-1:0] ahead_group;
  logic [SLOTS-1:0][3:0]   ahead_group_size;
  logic [SLOTS-1:0][SLOTS-1:0] ahead_group_last;
  logic [SLOTS-1:0][8:0]   ahead_group_header_lanes;
  logic [SLOTS-1:0][7:0]   ahead_group_restart_lanes;
  logic [SLOTS-1:0]        ahead_owner_found;
  logic [SLOTS-1:0][9:0]   ahead_owner_onu;
  logic [SLOTS-1:0][1:0]   ahead_owner_distance;
  logic                    ahead_clk;

  assign result_hit = s2_valid && s2_port == s1_port;
  assign previous_hit = result_valid && result_port == s1_port;

  clock_gate u_ahead_gate (
    .clk         (core_clk),
    .enable      (s1_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    take_result_control <= result_hit;
    take_previous_control <= !result_hit && previous_hit;
    take_ahead_control <= !result_hit && !previous_hit;
    take_result_bip <= result_hit;
    take_previous_bip <= !result_hit && previous_hit;
    take_ahead_bip <= !result_hit && !previous_hit;
    ahead_control <= control[s1_port];
    ahead_bip <= bip[s1_port];
    ahead_tail <= queue_tail;
    ahead_owed <= resync_owed[s1_port];
    ahead_first <= queue_first;
    ahead_ploam <= queue_ploam;
    ahead_onu <= queue_onu;
    ahead_alloc <= queue_alloc;
    ahead_header_lanes <= header_lanes;
    ahead_restart_lanes <= restart_lanes;
    ahead_dbru_lanes <= dbru_lanes;
    ahead_end_lanes <= end_lanes;
    ahead_passed <= passed;
    ahead_closed <= closed;
    ahead_gap_reached <= gap_reached;
    ahead_end_distance <= end_distance;
    ahead_group <= group;
    ahead_group_size <= group_size;
    ahead_group_last <= group_last;
    ahead_group_header_lanes <= group_header_lanes;
    ahead_group_restart_lanes <= group_restart_lanes;
    ahead_owner_found <= owner_found;
    ahead_owner_onu <= owner_onu;
    ahead_owner_distance <= owner_distance;
  end

  // STATE IN (S3)
  control_t    control_in;
  logic [31:0] bip_in;

  assign control_in = ({$bits(control_t){take_result_control}} & control_result)
                    | ({$bits(control_t){take_previous_control}} & control_previous)
                    | ({$bits(control_t){take_ahead_control}} & ahead_control);
  assign bip_in = ({32{take_result_bip}} & bip_result)
                | ({32{take_previous_bip}} & bip_previous)
                | ({32{take_ahead_bip}} & ahead_bip);

  // QUEUE ORDER
  logic [2:0]             head_slot;
  logic [3:0]             queued;
  logic [3:0]             open_left;
  logic [SLOTS-1:0][2:0]  position;
  logic [SLOTS-1:0]       queued_slots;
  logic [SLOTS-1:0]       open_slots;
  logic [SLOTS-1:0]       head_mask;

  assign head_slot = control_in.head[2:0];
  assign queued = ahead_tail - control_in.head;
  assign open_slots = control_in.burst;
  assign open_left = count_ones(open_slots);
  assign head_mask = SLOTS'(1) << head_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_position
    assign position[slot] = 3'(slot) - head_slot;
    assign queued_slots[slot] = {1'b0, position[slot]} < queued;
  end

  // BURST HEADER MATCH
  // The oldest queued first entry with the header's ONU-ID wins. Entries of a burst that this
  // word aborts take no part.
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] match;
  logic             header_ok;
  logic             accept;
  logic             skipped;       // older entries are retired by the match
  logic [2:0]       match_position;
  logic [2:0]       match_slot;
  logic [SLOTS-1:0] match_group;
  logic [SLOTS-1:0] match_last;
  logic             match_ploam;
  logic [8:0]       match_header_lanes;
  logic [7:0]       match_restart_lanes;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate
    assign candidate[slot] = queued_slots[slot] && !open_slots[slot] && ahead_first[slot] && ahead_onu[slot] == bh_onu_id;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    logic older;

    always_comb begin
      older = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && candidate[other] && position[other] < position[slot])
          older = 1'b1;
      end
    end

    assign match[slot] = candidate[slot] && !older;
  end

  assign header_ok = bh_status != UNCORRECTABLE;
  assign accept = s2_sob && header_ok && match != '0;
  assign skipped = accept && (candidate & head_mask) == '0;

  always_comb begin
    match_position = '0;
    match_slot = '0;
    match_group = '0;
    match_last = '0;
    match_ploam = 1'b0;
    match_header_lanes = '0;
    match_restart_lanes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_header_lanes = match_header_lanes | ({9{match[slot]}} & ahead_group_header_lanes[slot]);
      match_restart_lanes = match_restart_lanes | ({8{match[slot]}} & ahead_group_restart_lanes[slot]);
      match_position = match_position | ({3{match[slot]}} & position[slot]);
      match_slot = match_slot | ({3{match[slot]}} & 3'(slot));
      match_group = match_group | ({SLOTS{match[slot]}} & ahead_group[slot]);
      match_last = match_last | ({SLOTS{match[slot]}} & ahead_group_last[slot]);
      match_ploam = match_ploam | (match[slot] && ahead_ploam[slot]);
    end
  end

  // MATCH OUTCOMES
  // What a first word does to the queue when it matches slot s is worked out for every slot
  // from the lookahead registers, beside the match, so that the match only picks one. The next
  // head is kept as {0, s} plus the allocations retired, and the match adds the wrap of s.
  logic [SLOTS-1:0][SLOTS-1:0] pass_mask;     // allocations that the first word passes
  logic [SLOTS-1:0][SLOTS-1:0] keep_mask;     // allocations left open after the first word
  logic [SLOTS-1:0]            group_trailer; // the trailer is in the first word
  logic [SLOTS-1:0]            group_ends;    // the last allocation ends with the first word
  logic [SLOTS-1:0][3:0]       outcome_next;
  logic [SLOTS-1:0][3:0]       failed_next;   // {0, s} plus the descriptors of its burst
  logic [SLOTS-1:0]            below_head;    // slot s comes before the head slot in its number

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_outcome
    logic cut_here;

    assign pass_mask[slot] = ahead_group[slot] & ahead_passed;
    assign group_trailer[slot] = (ahead_group[slot] & ahead_group_last[slot] & ahead_closed) != '0;
    assign group_ends[slot] = (ahead_group[slot] & ahead_group_last[slot] & ahead_passed & ~ahead_closed) != '0;
    assign cut_here = s2_eob && !group_trailer[slot];
    assign outcome_next[slot] = 4'(slot) + (cut_here ? count_ones(ahead_group[slot]) : count_ones(pass_mask[slot]));
    assign keep_mask[slot] = cut_here ? '0 : ahead_group[slot] & ~pass_mask[slot];
    assign failed_next[slot] = 4'(slot) + ahead_group_size[slot];
    assign below_head[slot] = 3'(slot) < head_slot;
  end

  logic [3:0]       match_next;
  logic [SLOTS-1:0] match_keep;
  logic             match_trailer;
  logic             match_ends;
  logic             match_wrap;

  always_comb begin
    match_next = '0;
    match_keep = '0;
    match_trailer = 1'b0;
    match_ends = 1'b0;
    match_wrap = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_next = match_next | ({4{match[slot]}} & outcome_next[slot]);
      match_keep = match_keep | ({SLOTS{match[slot]}} & keep_mask[slot]);
      match_trailer = match_trailer | (match[slot] && group_trailer[slot]);
      match_ends = match_ends | (match[slot] && group_ends[slot]);
      match_wrap = match_wrap | (match[slot] && below_head[slot]);
    end
  end

  // ALLOCATION WALK
  logic [SLOTS-1:0] in_burst;
  logic [SLOTS-1:0] last_slot;
  logic             run;
  logic [SLOTS-1:0] open_passed;
  logic             trailer;
  logic             cut;
  logic             open_trailer;
  logic             open_ends;     // the last allocation ends with this word
  logic             open_cut;      // the cut of a word that continues a burst, without the match
  logic             gap;           // the walk reaches lanes of a dropped descriptor
  logic             unchecked;     // and they follow the last allocation, so no trailer is known
  logic [3:0]       retire_count;
  logic [SLOTS-1:0] unpassed_slots;
  logic [8:0]       open_header_lanes;
  logic [7:0]       open_restart_lanes;

  assign in_burst = s2_sob ? (accept ? match_group : '0) : open_slots;
  assign last_slot = s2_sob ? match_last : control_in.last;
  assign run = s2_valid && (s2_sob ? accept : control_in.mode == ACTIVE || control_in.mode == TRAILER);
  // The last allocation passes with its last lane, as the others do, so that its entry is free
  // before the trailer arrives. One that ends with the word leaves the trailer to TRAILER mode.
  assign open_passed = open_slots & ahead_passed;
  assign open_trailer = control_in.mode == TRAILER || (open_slots & control_in.last & ahead_closed) != '0;
  assign open_ends = (open_slots & control_in.last & ahead_passed & ~ahead_closed) != '0;
  assign open_cut = s2_eob && !open_trailer;
  assign trailer = s2_sob ? accept && match_trailer : open_trailer;
  assign cut = run && s2_eob && !trailer;
  assign retire_count = count_ones(open_cut ? open_slots : open_passed);
  assign gap = run && (in_burst & ahead_gap_reached) != '0;
  assign unchecked = (in_burst & last_slot & ahead_gap_reached) != '0;
  assign unpassed_slots = cut ? in_burst & ~ahead_passed : '0;

  always_comb begin
    open_header_lanes = '0;
    open_restart_lanes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      open_header_lanes = open_header_lanes | ({9{open_slots[slot]}} & ahead_header_lanes[slot]);
      open_restart_lanes = open_restart_lanes | ({8{open_slots[slot]}} & ahead_restart_lanes[slot]);
    end
  end

  // The masks of a first word come from the matched group, precomputed for every slot.
  assign burst_header_lanes = s2_sob ? match_header_lanes : open_header_lanes;
  assign burst_restart_lanes = s2_sob ? match_restart_lanes : open_restart_lanes;
  assign burst_run = run;

  // The allocations of a burst are at most four neighbouring slots, which differ in their low
  // two bits, so slots k and k+4 share the boundary tracker's slot k. The choice between them
  // must not wait for the match, since the boundary tracker compares the end lane after it.
  // A first word takes the slot whose group starts with a queued first entry of the header's
  // ONU-ID, the older one if both do: when either slot is in the matched group, that is it,
  // since an older such group would have been the match.
  logic [SLOTS-1:0] eligible;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
    assign eligible[slot] = ahead_owner_found[slot] && ahead_owner_onu[slot] == bh_onu_id && queued_slots[slot]
                         && {1'b0, ahead_owner_distance[slot]} <= position[slot] && !open_slots[slot];
  end

  for (genvar low = 0; low < ALLOCATIONS; low++) begin : g_fold
    logic upper_older;
    logic upper;

    assign upper_older = position[low + ALLOCATIONS] < position[low];
    assign upper = s2_sob ? eligible[low + ALLOCATIONS] && (!eligible[low] || upper_older) : open_slots[low + ALLOCATIONS];
    assign slot_in_burst[low] = in_burst[low] || in_burst[low + ALLOCATIONS];
    assign slot_header_lanes[low] = upper ? ahead_header_lanes[low + ALLOCATIONS] : ahead_header_lanes[low];
    assign slot_end_lane[low] = upper ? ahead_end_distance[low + ALLOCATIONS] : ahead_end_distance[low];
  end

  // BURST STATE UPDATE
  // The open allocations run from the head, so the entry after them is the first slot that is
  // not open but follows an open one.
  logic             abort;
  logic             stray;
  logic             unmatched;
  logic [SLOTS-1:0] base_mask;      // slot after the open allocations
  logic             base_queued;
  logic             base_wrap;
  logic [3:0]       base_next;      // {0, slot} of that entry
  logic [3:0]       base_failed;    // and the entry after its burst
  logic [3:0]       base_size;
  logic [3:0]       failed_size;
  logic [3:0]       retired_before; // retired ahead of the walk, without the unpassed entries of a cut

  assign abort = s2_sob && control_in.mode != IDLE;
  assign stray = !s2_sob && control_in.mode == IDLE;
  assign unmatched = s2_sob && header_ok && match == '0;
  assign base_mask = (open_slots != '0) ? {open_slots[SLOTS-2:0], open_slots[SLOTS-1]} & ~open_slots : head_mask;
  assign base_queued = (base_mask & queued_slots) != '0;

  always_comb begin
    base_next = '0;
    base_failed = '0;
    base_size = '0;
    base_wrap = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      base_next = base_next | ({4{base_mask[slot]}} & 4'(slot));
      base_failed = base_failed | ({4{base_mask[slot]}} & failed_next[slot]);
      base_size = base_size | ({4{base_mask[slot]}} & ahead_group_size[slot]);
      base_wrap = base_wrap | (base_mask[slot] && below_head[slot]);
    end
  end

  assign failed_size = base_queued ? base_size : 4'd0;

  always_comb begin
    control_next = control_in;
    retired_before = '0;

    if (s2_sob && !header_ok) begin
      control_next.head = (base_queued ? base_failed : base_next) ^ {control_in.head[3] ^ base_wrap, 3'b000};
      control_next.burst = '0;
      retired_before = open_left + failed_size;
    end else if (accept) begin
      control_next.head = match_next ^ {control_in.head[3] ^ match_wrap, 3'b000};
      control_next.burst = match_keep;
      control_next.last = match_last;
      retired_before = 4'(match_position);
    end else if (s2_sob) begin
      control_next.head = base_next ^ {control_in.head[3] ^ base_wrap, 3'b000};
      control_next.burst = '0;
      retired_before = open_left;
    end else if (control_in.mode == ACTIVE) begin
      control_next.head = control_in.head + retire_count;
      control_next.burst = open_cut ? '0 : open_slots & ~open_passed;
      retired_before = '0;
    end

    if (s2_eob)
      control_next.mode = IDLE;
    else if (s2_sob)
      control_next.mode = (accept && !trailer) ? (match_ends ? TRAILER : ACTIVE) : IGNORE;
    else if (control_in.mode == TRAILER || (control_in.mode == ACTIVE && open_trailer))
      control_next.mode = IGNORE;
    else if (control_in.mode == ACTIVE && open_ends)
      control_next.mode = TRAILER;

    control_next.ploam_pending = accept && match_ploam && !s2_eob;
  end

  // BIP-32
  // Every lane is checked as a trailer in parallel, from the state and the folds alone, and the
  // burst's allocations then pick one result.
  logic [31:0]      bip_base;
  logic [LANES-1:0] trailer_lanes;
  logic [LANES-1:0] lane_mismatch;
  logic             base_mismatch;
  logic             bip_error;         // found in the word before

  assign bip_base = s2_sob ? '0 : bip_in;
  assign bip_next = bip_base ^ bip_fold[LANES-1];

  always_comb begin
    trailer_lanes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (in_burst[slot] && last_slot[slot])
        trailer_lanes = trailer_lanes | ahead_end_lanes[slot];
    end
    if (!s2_sob && control_in.mode == TRAILER)
      trailer_lanes[0] = 1'b1;
  end

  assign lane_mismatch[0] = bip_base != lane_of(s2_data, 0);

  for (genvar lane = 1; lane < LANES; lane++) begin : g_trailer
    assign lane_mismatch[lane] = (bip_base ^ bip_fold[lane-1]) != lane_of(s2_data, lane);
  end

  // A trailer before this word's lanes compares with zero. The lane picked and the results are
  // registered and the error is counted a cycle later.
  logic [LANES-1:0] trailer_checked;
  logic             base_checked;
  logic [LANES-1:0] checked_seen;
  logic [LANES-1:0] mismatch_seen;
  logic             base_checked_seen;
  logic             base_mismatch_seen;
  logic             unchecked_seen;

  assign base_mismatch = bip_base != '0;
  assign trailer_checked = (run && trailer) ? trailer_lanes : '0;
  assign base_checked = run && trailer && trailer_lanes == '0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      checked_seen <= '0;
      base_checked_seen <= 1'b0;
      unchecked_seen <= 1'b0;
    end else begin
      checked_seen <= trailer_checked;
      base_checked_seen <= base_checked;
      unchecked_seen <= unchecked;
    end
  end

  always_ff @(posedge core_clk) begin
    mismatch_seen <= lane_mismatch;
    base_mismatch_seen <= base_mismatch;
  end

  // The lane after a last allocation that dropped lanes follow is picked as usual and its result
  // discarded here, to keep the drop off the path of the pick.
  assign bip_error = !unchecked_seen && ((checked_seen & mismatch_seen) != '0 || (base_checked_seen && base_mismatch_seen));

  // DBRU REPORTS
  // Reports are sent in queue order, which is lane order.
  logic [2:0]              report_base;
  logic [SLOTS-1:0]        slot_report;
  logic [SLOTS-1:0][47:0]  slot_report_data;
  logic [ALLOCATIONS-1:0]        report_valid_next;
  logic [ALLOCATIONS-1:0][47:0]  report_data_next;

  assign report_base = s2_sob ? match_slot : head_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_report
    logic [31:0] dbru_word;
    logic        dbru_crc_ok;

    always_comb begin
      dbru_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        dbru_word = dbru_word | ({32{ahead_dbru_lanes[slot][lane]}} & lane_of(s2_data, lane));
      end
    end

    assign dbru_crc_ok = (ahead_dbru_lanes[slot] & crc_ok) != '0;
    assign slot_report[slot] = run && in_burst[slot] && ahead_dbru_lanes[slot] != '0;
    assign slot_report_data[slot] = {s2_port, ahead_alloc[slot], dbru_word[31:8], !dbru_crc_ok, 5'd0};
  end

  for (genvar order = 0; order < ALLOCATIONS; order++) begin : g_order
    logic [2:0] slot;

    assign slot = report_base + 3'(order);
    assign report_valid_next[order] = slot_report[slot];
    assign report_data_next[order] = slot_report_data[slot];
  end

  // REGISTERED OUTPUTS
  logic report_clk;
  logic capture_clk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      report_valid <= '0;
      capture_start <= 1'b0;
      capture_finish <= 1'b0;
      capture_fail <= 1'b0;
      capture_lost <= 1'b0;
      queue_head_valid <= 1'b0;
    end else begin
      report_valid <= report_valid_next;
      capture_start <= s2_valid && accept && match_ploam && !s2_eob;
      capture_lost <= s2_valid && accept && match_ploam && s2_eob;
      capture_fail <= s2_valid && s2_sob && control_in.ploam_pending;
      capture_finish <= s2_valid && !s2_sob && control_in.ploam_pending;
      queue_head_valid <= s2_valid;
    end
  end

  clock_gate u_report_gate (
    .clk         (core_clk),
    .enable      (slot_report != '0 || rst),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_data <= report_data_next;
  end

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (s2_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_port <= s2_port;
    capture_tail <= s2_tail;
    queue_head_port <= s2_port;
    queue_head_seq <= control_next.head;
  end

  // MISSED BURSTS TAKEN
  logic [1:0] taken_now;
  logic [4:0] missed_count;

  always_comb begin
    taken_now = '0;
    for (int port = 0; port < PORTS; port++) begin
      taken_now[port % 2] = taken_now[port % 2] | retire_missed[port];
    end
  end

  assign missed_count = (taken_now[0] ? 5'(missed_size[0]) : 5'd0) + (taken_now[1] ? 5'(missed_size[1]) : 5'd0);

  always_ff @(posedge core_clk) begin
    if (rst)
      missed_taken <= '0;
    else
      missed_taken <= taken_now;
  end

  // COUNTERS
  // Descriptors retired and framing errors hang on the allocation walk, so their parts are
  // registered and added a cycle later.
  logic [3:0]       retired_seen;
  logic [SLOTS-1:0] unpassed_seen;
  logic [4:0]       missed_seen;
  logic             stray_seen;
  logic             abort_seen;
  logic             cut_seen;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      retired_seen <= '0;
      unpassed_seen <= '0;
      missed_seen <= '0;
      stray_seen <= 1'b0;
      abort_seen <= 1'b0;
      cut_seen <= 1'b0;
    end else begin
      retired_seen <= s2_valid ? retired_before : 4'd0;
      unpassed_seen <= unpassed_slots;
      missed_seen <= missed_count;
      stray_seen <= s2_valid && stray;
      abort_seen <= s2_valid && abort;
      cut_seen <= cut;
    end
  end

  // Up to 24 descriptors can retire in one cycle, more than the counter takes, so the excess is
  // carried. Every descriptor retires once, so the carry stays below 128 (at most 128 queued,
  // and one taken a cycle).
  logic [4:0] retired_events;
  logic [7:0] retired_sum;
  logic [2:0] retired_taken;
  logic [7:0] retired_carry;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      retired_events <= '0;
      retired_carry <= '0;
    end else begin
      retired_events <= 5'(retired_seen) + 5'(count_ones(unpassed_seen)) + missed_seen;
      retired_carry <= retired_sum - 8'(retired_taken);
    end
  end

  assign retired_sum = 8'(retired_events) + retired_carry;
  assign retired_taken = (retired_sum > 8'd7) ? 3'd7 : retired_sum[2:0];

  always_ff @(posedge core_clk) begin
    if (!rst) begin
      assert (retired_sum < 8'd128);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cnt_bursts_accepted <= '0;
      cnt_burst_hec_corrected <= '0;
      cnt_burst_hec_failed <= '0;
      cnt_bip_errors <= '0;
      cnt_descriptors_retired <= '0;
      cnt_bursts_unmatched <= '0;
      cnt_framing_errors <= '0;
    end else begin
      cnt_bursts_accepted <= {2'b00, s2_valid && accept};
      cnt_burst_hec_corrected <= {2'b00, s2_valid && s2_sob && bh_status == CORRECTED};
      cnt_burst_hec_failed <= {2'b00, s2_valid && s2_sob && !header_ok};
      cnt_bip_errors <= {2'b00, bip_error};
      cnt_descriptors_retired <= retired_taken;
      cnt_bursts_unmatched <= {2'b00, s2_valid && unmatched};
      cnt_framing_errors <= 3'(stray_seen) + 3'(abort_seen) + 3'(cut_seen);
    end
  end

  // LOST ONUS
  // Descriptors that a match retires ahead of it, or that miss their due
  // time, belong to bursts that never arrived, and a burst with a correct
  // header and no match is discarded whole. When the lost frames have one
  // ONU-ID and the port can hold it, only that ONU's contexts need resync, and
  // the reassembly sweeps them. Until the sweep ends, the words of that ONU
  // carry the resync themselves.
  logic [9:0]       skip_onu;
  logic             skip_same;
  logic             skip_lost;
  logic             unmatched_lost;
  logic [1:0]       here_valid;
  logic [1:0][9:0]  here_onu;
  logic             here_free;
  logic             held_skip;
  logic             held_header;
  logic             word_lost;
  logic [9:0]       s2_lost_onu;     // ONU of a loss found at S2
  logic             s2_lost_known;

  // During a burst the head is one of its allocations, so its ONU-ID is the
  // burst's.
  assign skip_onu = ahead_onu[head_slot];
  assign here_valid = lost_valid[s2_port];
  assign here_onu = lost_onu[s2_port];
  assign here_free = here_valid != 2'b11;
  assign held_skip = holds(here_valid, here_onu, skip_onu);
  assign held_header = holds(here_valid, here_onu, bh_onu_id);

  always_comb begin
    skip_same = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (queued_slots[slot] && position[slot] < match_position && ahead_onu[slot] != skip_onu)
        skip_same = 1'b0;
    end
  end

  assign skip_lost = s2_valid && skipped && !abort && skip_same && (held_skip || here_free);
  assign unmatched_lost = s2_valid && unmatched && !abort && (held_header || here_free);
  assign word_lost = s2_sob ? held_header || (skip_lost && bh_onu_id == skip_onu) : held_skip;
  assign burst_lost = run && word_lost;
  assign s2_lost_onu = skip_lost ? skip_onu : bh_onu_id;
  assign s2_lost_known = skip_lost ? held_skip : held_header;

  for (genvar port = 0; port < PORTS; port++) begin : g_lost
    logic       set;
    logic [9:0] set_onu;
    logic       set_known;
    logic       waiting;

    assign set = missed_lost[port] || ((skip_lost || unmatched_lost) && s2_port == 4'(port));
    assign set_onu = missed_lost[port] ? missed_onu[port % 2] : s2_lost_onu;
    assign set_known = missed_lost[port] ? missed_known[port % 2] : s2_lost_known;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        lost_valid[port] <= '0;
        waiting <= 1'b0;
      end else if (set) begin
        waiting <= 1'b1;
        if (!set_known && !lost_valid[port][0])
          lost_valid[port][0] <= 1'b1;
        else if (!set_known)
          lost_valid[port][1] <= 1'b1;
      end else begin
        if (sweep_take && sweep_port == 4'(port))
          waiting <= 1'b0;
        if (sweep_done && sweep_port == 4'(port) && !waiting)
          lost_valid[port] <= '0;
      end
    end

    for (genvar place = 0; place < 2; place++) begin : g_place
      logic       write;
      logic       place_clk;
      logic [9:0] onu;

      assign write = set && !set_known && (lost_valid[port][0] == (place == 1));

      clock_gate u_place_gate (
        .clk         (core_clk),
        .enable      (write || rst),
        .test_enable (test_enable),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        onu <= set_onu;
      end

      assign lost_onu[port][place] = onu;
    end

    assign lost_new[port] = waiting;
  end

  assign sweep_onu = lost_onu[sweep_port];
  assign sweep_onu_valid = lost_valid[sweep_port];

  // RESYNC
  // A discarded burst also sets resync on its whole port: its lost frames may have continued an
  // open SDU. So do bursts whose descriptors were retired without them, by a match further down
  // the queue or at their due time, when the port cannot hold their ONU. A burst with a correct
  // header and no match sets it only in that case too. The lanes of a dropped descriptor are
  // skipped like the rest of a cut burst, from the word in which the allocation ahead of them ends.
  assign burst_resync_before = s2_valid && (abort || (skipped && !skip_lost) || ahead_owed);
  assign burst_resync_after = cut || gap || (s2_valid && s2_sob && !accept && !unmatched_lost);

endmodule
