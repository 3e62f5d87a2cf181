package xgtc_model_pkg;

  import xgtc_codes_pkg::*;

  // SIZES

  localparam int PORTS = 16;
  localparam int CONTEXTS_PER_PORT = 32;
  localparam int CONTEXTS = PORTS * CONTEXTS_PER_PORT;
  localparam int COUNTERS = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int ROOM_LAG = 32;           // cycles that bwm_room may stay low after an entry leaves
  localparam int SWEEP_CYCLES = 256;      // a sweep of one port's context entries, once it has the port
  localparam int LOST_ONUS = 2;           // lost ONUs that a port holds at once
  localparam int SWEEP_START = 16;        // retirement after the block time step, and the words ahead

  // The bank of context index, the XOR of the five id bits and bit 0 of the port.
  function automatic int bank_of(int index);
    bit [4:0] id;
    bit [3:0] port;
    id = 5'(index % CONTEXTS_PER_PORT);
    port = 4'(index / CONTEXTS_PER_PORT);
    return int'(^id ^ port[0]);
  endfunction

  localparam int CNT_WORDS_ACCEPTED = 0;
  localparam int CNT_WORDS_DROPPED = 1;
  localparam int CNT_BURSTS_ACCEPTED = 2;
  localparam int CNT_BURST_HEC_CORRECTED = 3;
  localparam int CNT_BURST_HEC_FAILED = 4;
  localparam int CNT_XGEM_HEC_CORRECTED = 5;
  localparam int CNT_XGEM_HEC_FAILED = 6;
  localparam int CNT_BIP_ERRORS = 7;
  localparam int CNT_DBRU_CRC_ERRORS = 8;
  localparam int CNT_DESCRIPTORS_DROPPED = 9;
  localparam int CNT_DESCRIPTORS_RETIRED = 10;
  localparam int CNT_BURSTS_UNMATCHED = 11;
  localparam int CNT_FRAMES_DISCARDED = 12;
  localparam int CNT_FRAMING_ERRORS = 13;
  localparam int CNT_REPORTS_DROPPED = 14;
  localparam int CNT_SDUS_ERRORED = 15;

  function automatic string counter_name(int index);
    case (index)
      CNT_WORDS_ACCEPTED:      return "words_accepted";
      CNT_WORDS_DROPPED:       return "words_dropped";
      CNT_BURSTS_ACCEPTED:     return "bursts_accepted";
      CNT_BURST_HEC_CORRECTED: return "burst_hec_corrected";
      CNT_BURST_HEC_FAILED:    return "burst_hec_failed";
      CNT_XGEM_HEC_CORRECTED:  return "xgem_hec_corrected";
      CNT_XGEM_HEC_FAILED:     return "xgem_hec_failed";
      CNT_BIP_ERRORS:          return "bip_errors";
      CNT_DBRU_CRC_ERRORS:     return "dbru_crc_errors";
      CNT_DESCRIPTORS_DROPPED: return "descriptors_dropped";
      CNT_DESCRIPTORS_RETIRED: return "descriptors_retired";
      CNT_BURSTS_UNMATCHED:    return "bursts_unmatched";
      CNT_FRAMES_DISCARDED:    return "frames_discarded";
      CNT_FRAMING_ERRORS:      return "framing_errors";
      CNT_REPORTS_DROPPED:     return "reports_dropped";
      default:                 return "sdus_errored";
    endcase
  endfunction

  // WORD ACTIONS

  typedef enum int {ACT_SEGMENT, ACT_LOSS} action_kind_t;

  class word_action;
    action_kind_t kind;
    int           context_index = 0;
    int           port = 0;
    int           frame_serial = 0;
    bit [7:0]     bytes[$];
    bit           sof = 0;
    bit           eof = 0;
    bit           lf = 0;
    bit [1:0]     key = 0;
  endclass

  // One frame with payload in an input word, for the arrival model's count of work.
  class frame_arrival;
    int        serial = 0;
    bit [15:0] port_id = 0;
    int        target = -1;     // context, or -1 for a discarded frame
    bit        first = 0;       // its first payload lane is in this word
    bit        lf = 0;
    bit        ends = 0;        // its last payload lane is in this word
  endclass

  // EVENTS

  typedef enum int {
    EV_WORD,
    EV_DESCRIPTOR,
    EV_CORE_RESET,
    EV_PLOAM_DRAINED,
    EV_CONTEXT_WRITE,
    EV_TICK
  } event_kind_t;

  class model_event;
    event_kind_t kind;
    realtime     time_at = 0;
    longint      cycle = 0;
    int          number = 0;      // input word number, from 0
    int          port = 0;
    bit [255:0]  data = 0;
    bit          sob = 0;
    bit          eob = 0;
    bit [63:0]   descriptor = 0;
    int          context_index = 0;
    bit [31:0]   value = 0;       // context write
    realtime     time_end = 0;    // first byte of the context write's response
    bit [15:0]   block_time = 0;  // bwm_time in the event's cycle
    word_action  segments[$];   // payload carried, as the model found it
    int          completed = 0;   // output words, beats and residue accesses of each bank, for the arrival model
    int          beats = 0;
    int          accesses[2];
  endclass

  // A frame whose header word arrived while a PORT_BASE write was under way, with its context under the
  // old and the new base (-1 where it is discarded) and its payload, so that the output can tell which it used.
  class base_frame;
    int        serial = 0;
    int        word = 0;          // input word of its header
    int        last_word = 0;     // input word of its last payload lane
    longint    cycle = 0;
    realtime   time_at = 0;
    bit [15:0] port_id = 0;
    int        targets[2];
    bit        lf = 0;
    bit [7:0]  bytes[$];
  endclass

  // A register write with the time of its request's last byte and of its response's first byte.
  class setting_change;
    realtime   time_request = 0;
    realtime   time_response = 0;
    bit [31:0] value = 0;
    bit        toggles = 0;       // the write changed the context's enable
    int        write_index = -1;  // PORT_BASE: the bench's record of the write
    int        switch_serial = -1;  // PORT_BASE: first frame in the write that uses the new base, -1 undecided
    bit        passed = 0;        // PORT_BASE: a frame has used the new base
    base_frame frames[$];         // PORT_BASE: frames whose header word arrived inside the write
  endclass

  // A counter read during traffic, bounded by the counts previous and after it.
  class counter_read;
    int        index = 0;
    realtime   time_low = 0;
    realtime   time_high = 0;
    bit [31:0] observed = 0;
    bit        low_taken = 0;
    bit        high_taken = 0;
    longint    low = 0;
    longint    high = 0;
  endclass

  // OUTPUT RECORDS

  class output_word;
    int         context_index = 0;
    int         epoch = 0;
    bit [255:0] data = 0;
    int         bytes = 0;
    bit         sop = 0;
    bit         eop = 0;
    bit         err = 0;
    bit         err_either = 0;   // pb_err may be 0 or 1: a sweep may have set resync before or after
    int         either_group = 0; // of the SDUs of one group, at least one ends with pb_err
    bit [1:0]   key = 0;
    bit [15:0]  handle = 0;
    bit         owed = 0;         // close word of a dropped end, sent at the context's next merge
    bit         forced = 0;       // a later merge of the context has sent the owed close word
    bit         timed = 1;        // completed by an input word, so its latency counts
    longint     complete_cycle = 0;
    realtime    complete_time = 0;
    int         sources[$];
  endclass

  class ploam_message;
    int       epoch = 0;
    int       port = 0;
    bit [7:0] bytes[48];
  endclass

  // PER-PORT BURST STATE

  localparam int BURST_IDLE = 0;
  localparam int BURST_ACTIVE = 1;
  localparam int BURST_DISCARD = 2;
  localparam int BURST_DONE = 3;

  localparam int FRAME_START = 0;
  localparam int FRAME_HEADER = 1;
  localparam int FRAME_PAYLOAD = 2;
  localparam int FRAME_DEAD = 3;

  class port_state;
    int        phase = 0;
    int        lane = 0;
    bit [31:0] bip = 0;
    bit        ploam = 0;
    int        ploam_count = 0;
    bit [7:0]  ploam_bytes[48];
    int        allocations = 0;
    int        retired = 0;
    int        alloc_start[QUEUE_DEPTH];
    int        alloc_end[QUEUE_DEPTH];
    bit        alloc_dbru[QUEUE_DEPTH];
    bit [13:0] alloc_id[QUEUE_DEPTH];
    int        trailer_lane = 0;
    bit        trailer_early = 0;   // a later descriptor of the last allocation's burst was dropped
    int        frame_phase = 0;
    bit [31:0] header_first = 0;
    int        payload_lanes_left = 0;
    int        payload_bytes_left = 0;
    int        frame_target = 0;
    bit        frame_lf = 0;
    bit [1:0]  frame_key = 0;
    bit        frame_sof_pending = 0;
    int        frame_serial = 0;
    bit [15:0] frame_port_id = 0;
    bit        frame_seen = 0;
    bit        frame_counted = 0;   // the frame counted frames_discarded at its header
    base_frame window_frame;        // the frame met a PORT_BASE write, or null
    bit [9:0]  burst_onu = 0;
    bit [63:0]    queue[$];
    int           queue_start[$];   // start lane of each entry, computed when it was taken
    bit           queue_cut[$];     // a later descriptor of the entry's burst was dropped
    bit           first_dropped = 0; // the first descriptor of the latest burst was dropped
    int           next_start = 1;   // start lane of the next non-first descriptor, dropped ones counted
    bit           missed = 0;       // a burst was retired at its due time
    bit [15:0]    missed_time = 0;
    int           room_low_run = 0;
    setting_change base_changes[$];
    ploam_message messages[$];
  endclass

  class context_state;
    setting_change changes[$];
    output_word    words[$];
    int            residue_sources[$];
  endclass

  // REFERENCE MODEL

  class xgtc_model;

    // per-port and per-context records: provisioning as written over the ring, and results
    port_state    ports[PORTS];
    context_state contexts[CONTEXTS];

    bit [47:0]    report_data[$];
    int           report_epoch[$];
    longint       counters[COUNTERS];
    counter_read  reads[$];
    int           epoch = 0;
    int           provisioning_conflicts = 0;

    // due times are judged only in the replay, with bwm_time sampled at every event
    bit           due_checks = 0;
    bit [15:0]    block_time = 0;
    int           due_conflicts = 0;
    string        complaints[$];

    // which input words are dropped whole at the skid buffer
    bit           dropped[int];

    // context table as the block holds it
    bit         enabled[CONTEXTS];
    bit [15:0]  handle[CONTEXTS];
    bit [9:0]   onu[CONTEXTS];
    bit         onu_valid[CONTEXTS];

    // sweeps of lost bursts: each one ends by a time, and until then it may or may not have set resync on
    // the contexts that it covers
    realtime    period = 1.0;
    realtime    event_time = 0;
    bit         sweep_on[PORTS];
    bit [9:0]   held[PORTS][$];            // lost ONUs that the port holds
    realtime    sweep_end[PORTS];
    bit         sweep_covers[CONTEXTS];
    bit         sweep_touched[CONTEXTS];   // a frame came while the sweep covered the context
    bit         resync_maybe[CONTEXTS];
    bit         sdu_err_maybe[CONTEXTS];
    int         resync_group[CONTEXTS];    // a sweep owes this context one SDU with pb_err
    int         sdu_group[CONTEXTS];
    int         groups = 0;
    bit         group_met[int];            // a group whose SDU with pb_err is certain
    longint     either[COUNTERS];          // events that the block may count or not

    // the arrival model's view of the offered traffic: the port's previous frame and each context's last LF
    frame_arrival arrivals[$];
    bit         previous_valid[PORTS];
    bit [15:0]  previous_id[PORTS];
    int         previous_target[PORTS];
    bit         left_open[CONTEXTS];
    int         beats = 0;
    int         accesses[2];

    // context state
    bit         sdu_open[CONTEXTS];
    bit         resync[CONTEXTS];
    bit         close_owed[CONTEXTS];
    output_word owed_word[CONTEXTS];
    bit         sdu_err[CONTEXTS];
    bit [1:0]   sdu_key[CONTEXTS];
    int         words_out[CONTEXTS];
    bit [255:0] residue_data[CONTEXTS];
    int         residue_count[CONTEXTS];

    // burst state
    bit           slot_busy[PORTS];
    word_action   actions[$];
    model_event   current;
    int           completions = 0;
    int           ends = 0;
    int           frame_serials = 0;
    int           current_port = 0;

    function new();
      hec_init();
      for (int p = 0; p < PORTS; p++)
        ports[p] = new();
      for (int c = 0; c < CONTEXTS; c++)
        contexts[c] = new();
      epoch = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        enabled[c] = 0;
        handle[c] = 0;
        onu[c] = 0;
        onu_valid[c] = 0;
      end
      clear_state();
      for (int c = 0; c < CONTEXTS; c++)
        resync[c] = 1;
    endfunction

    // PROVISIONING

    function setting_change new_change(bit [31:0] value, realtime time_request, realtime time_response);
      setting_change change = new();
      change.value = value;
      change.time_request = time_request;
      change.time_response = time_response;
      return change;
    endfunction

    function void add_base_change(int port, bit [31:0] value, realtime time_request, realtime time_response,
                                  int switch_serial = -1, int write_index = -1);
      setting_change change;
      change = new_change(value, time_request, time_response);
      change.switch_serial = switch_serial;
      change.write_index = write_index;
      ports[port].base_changes.push_back(change);
    endfunction

    // The context of a Port-ID under a base, or -1 when the frame is discarded.
    function int context_of(int port, bit [15:0] port_id, bit [15:0] base);
      bit [15:0] id;
      id = port_id - base;
      if (id >= CONTEXTS_PER_PORT || !enabled[port * CONTEXTS_PER_PORT + int'(id)])
        return -1;
      return port * CONTEXTS_PER_PORT + int'(id);
    endfunction

    // The base that the current frame's header meets. A write with the header word between its request and
    // its response is in force from its switch frame on, which the replay reads from the output. While that
    // is undecided the frame counts as a conflict and takes the old base. A write that changes the value sets
    // resync on every context of the port just ahead of the first frame that takes it, so between the frames
    // of the old base and those of the new one. The first base of a run has no value before it.
    function bit [15:0] frame_base(int port, bit [15:0] port_id, bit lf);
      port_state state = ports[port];
      bit [15:0] value;
      value = 0;
      foreach (state.base_changes[i]) begin
        setting_change change;
        bit taken;
        change = state.base_changes[i];
        taken = change.time_response < current.time_at;
        if (!taken && change.time_request <= current.time_at) begin
          base_frame frame = new();
          frame.serial = state.frame_serial;
          frame.word = current.number;
          frame.last_word = current.number;
          frame.cycle = current.cycle;
          frame.time_at = current.time_at;
          frame.port_id = port_id;
          frame.targets[0] = context_of(port, port_id, value);
          frame.targets[1] = context_of(port, port_id, change.value[15:0]);
          frame.lf = lf;
          change.frames.push_back(frame);
          state.window_frame = frame;
          if (change.switch_serial < 0)
            provisioning_conflicts++;
          taken = change.switch_serial >= 0 && state.frame_serial >= change.switch_serial;
        end
        if (!taken)
          break;
        if (!change.passed) begin
          change.passed = 1;
          if (i > 0 && change.value[15:0] != value)
            add_loss(port);
        end
        value = change.value[15:0];
      end
      return value;
    endfunction

    // A context write as the block applies it: an owed close word goes first, a disable closes the
    // open SDU under the old handle, and the handle of an enabled context that stays enabled is kept.
    function void context_write(int index, bit [31:0] value, realtime time_request, realtime time_response);
      setting_change change;
      change = new_change(value, time_request, time_response);
      change.toggles = enabled[index] != value[16];
      contexts[index].changes.push_back(change);

      if (close_owed[index])
        send_owed_close(index);
      if (enabled[index] && !value[16] && sdu_open[index])
        close_errored(index, 0);
      if (!(enabled[index] && value[16])) begin
        int port;
        port = index / CONTEXTS_PER_PORT;
        // a sweep may read the entry before or after the write
        if (sweep_on[port] && swept(index) != (!value[27] || is_held(port, value[26:17]))) begin
          sweep_covers[index] = 1;
          sweep_touched[index] = 1;
        end
        handle[index] = value[15:0];
        onu[index] = value[26:17];
        onu_valid[index] = value[27];
      end
      if (!enabled[index] && value[16])
        set_resync(index);
      enabled[index] = value[16];
    endfunction

    // A frame inside a write that changes the enable may see either state.
    function void note_enable_conflict(int index, realtime at);
      foreach (contexts[index].changes[i])
        if (contexts[index].changes[i].toggles && contexts[index].changes[i].time_request <= at &&
            at <= contexts[index].changes[i].time_response)
          provisioning_conflicts++;
    endfunction

    // STATE

    function void clear_state();
      for (int c = 0; c < CONTEXTS; c++) begin
        sdu_open[c] = 0;
        sdu_err[c] = 0;
        sdu_key[c] = 0;
        words_out[c] = 0;
        residue_data[c] = 0;
        residue_count[c] = 0;
        close_owed[c] = 0;
        owed_word[c] = null;
        contexts[c].residue_sources.delete();
        sweep_covers[c] = 0;
        sweep_touched[c] = 0;
        resync_maybe[c] = 0;
        sdu_err_maybe[c] = 0;
        resync_group[c] = 0;
        sdu_group[c] = 0;
        left_open[c] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        sweep_on[p] = 0;
        held[p].delete();
        previous_valid[p] = 0;
        previous_id[p] = 0;
        previous_target[p] = -1;
        ports[p].phase = BURST_IDLE;
        ports[p].lane = 0;
        ports[p].frame_phase = FRAME_DEAD;
        ports[p].queue.delete();
        ports[p].queue_start.delete();
        ports[p].queue_cut.delete();
        ports[p].first_dropped = 0;
        ports[p].next_start = 1;
        ports[p].missed = 0;
        ports[p].room_low_run = 0;
        slot_busy[p] = 0;
      end
      for (int n = 0; n < COUNTERS; n++)
        counters[n] = 0;
      for (int n = 0; n < COUNTERS; n++)
        either[n] = 0;
    endfunction

    function void core_reset();
      epoch++;
      clear_state();
      for (int c = 0; c < CONTEXTS; c++)
        resync[c] = 1;
    endfunction

    // EVENT ENTRY

    function int apply(model_event e);
      completions = 0;
      ends = 0;
      event_time = e.time_at;
      settle_sweeps(e.time_at);
      take_counter_snapshots(e.time_at);
      case (e.kind)
        EV_WORD:          word_in(e);
        EV_DESCRIPTOR:    descriptor_in(e.descriptor);
        EV_CORE_RESET:    core_reset();
        EV_PLOAM_DRAINED: slot_busy[e.port] = 0;
        EV_CONTEXT_WRITE: context_write(e.context_index, e.value, e.time_at, e.time_end);
        EV_TICK:          tick(e.block_time);
        default: ;
      endcase
      return completions;
    endfunction

    function void take_counter_snapshots(realtime at);
      foreach (reads[i]) begin
        if (!reads[i].low_taken && at > reads[i].time_low) begin
          reads[i].low = counters[reads[i].index];
          reads[i].low_taken = 1;
        end
        if (!reads[i].high_taken && at > reads[i].time_high) begin
          reads[i].high = counters[reads[i].index] + either[reads[i].index];
          reads[i].high_taken = 1;
        end
      end
    endfunction

    function void finish_counter_snapshots();
      foreach (reads[i]) begin
        if (!reads[i].low_taken) begin
          reads[i].low = counters[reads[i].index];
          reads[i].low_taken = 1;
        end
        if (!reads[i].high_taken) begin
          reads[i].high = counters[reads[i].index] + either[reads[i].index];
          reads[i].high_taken = 1;
        end
      end
    endfunction

    // DESCRIPTORS

    // A dropped descriptor's grant still counts in the start lane of the later allocations of its burst.
    // A dropped descriptor that is not the first of its burst marks the port's last queued entry, which is
    // then of the same burst, since the burst may end its walk there and skip the dropped lanes with no
    // later allocation to show the gap. A burst whose first descriptor was dropped is never walked.
    function void descriptor_in(bit [63:0] descriptor);
      int port;
      int start;
      port = descriptor[63:60];
      start = descriptor[59] ? (descriptor[58] ? 13 : 1) : ports[port].next_start;
      ports[port].next_start = start + int'(descriptor[32:19]);
      if (ports[port].queue.size() >= QUEUE_DEPTH) begin
        counters[CNT_DESCRIPTORS_DROPPED]++;
        if (descriptor[59])
          ports[port].first_dropped = 1;
        else if (!ports[port].first_dropped)
          ports[port].queue_cut[ports[port].queue_cut.size() - 1] = 1;
      end else begin
        if (descriptor[59])
          ports[port].first_dropped = 0;
        ports[port].queue.push_back(descriptor);
        ports[port].queue_start.push_back(start);
        ports[port].queue_cut.push_back(0);
      end
    endfunction

    // BLOCK TIME

    // Signed distance from a due time to the block time, modulo 2^16.
    function int past_due(bit [15:0] at, bit [15:0] due);
      bit [15:0] difference;
      difference = at - due;
      return int'(signed'(difference));
    endfunction

    // A port with no open burst whose head burst is past its due time retires that burst and goes into
    // resync. The model retires at the first step past the due time, the earliest that the block may.
    function void tick(bit [15:0] now);
      block_time = now;
      if (!due_checks)
        return;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].phase != BURST_IDLE)
          continue;
        while (ports[p].queue.size() > 0 && ports[p].queue[0][59] && past_due(now, ports[p].queue[0][18:3]) > 0) begin
          bit [9:0] lost;
          lost = ports[p].queue[0][56:47];
          retire_front(p, 1);
          while (ports[p].queue.size() > 0 && !ports[p].queue[0][59])
            retire_front(p, 1);
          lose_burst(p, lost);
          ports[p].missed = 1;
          ports[p].missed_time = now;
        end
      end
    endfunction

    // A burst that starts close to its due time may see its descriptors retired or not. Traffic keeps
    // clear of that window, from one step before the due time to two steps after the retirement.
    function void check_due_window(int port, bit [15:0] now);
      if (!due_checks)
        return;
      if (ports[port].queue.size() > 0 && ports[port].queue[0][59] &&
          past_due(now, ports[port].queue[0][18:3]) >= -1 && past_due(now, ports[port].queue[0][18:3]) <= 0) begin
        due_conflicts++;
        complaints.push_back($sformatf("burst on port %0d starts at block time %0d, due %0d: too close to call", port,
                                       now, ports[port].queue[0][18:3]));
      end
      if (ports[port].missed && past_due(now, ports[port].missed_time) >= 0 && past_due(now, ports[port].missed_time) <= 2) begin
        due_conflicts++;
        complaints.push_back($sformatf("burst on port %0d starts at block time %0d, a missed burst retired at %0d: too close to call",
                                       port, now, ports[port].missed_time));
      end
    endfunction

    // bwm_room as sampled in one cycle, against the queues after every earlier event. The model retires no
    // later than the block, so a full queue here is full there too.
    function void check_room(longint at, bit [15:0] room);
      for (int p = 0; p < PORTS; p++) begin
        if (room[p] && ports[p].queue.size() >= QUEUE_DEPTH)
          complaints.push_back($sformatf("bwm_room[%0d] high at cycle %0d with %0d descriptors queued", p, at,
                                         ports[p].queue.size()));
        if (!room[p] && ports[p].queue.size() < QUEUE_DEPTH) begin
          ports[p].room_low_run++;
          if (ports[p].room_low_run == ROOM_LAG)
            complaints.push_back($sformatf("bwm_room[%0d] low for %0d cycles up to cycle %0d with %0d descriptors queued", p,
                                           ROOM_LAG, at, ports[p].queue.size()));
        end else begin
          ports[p].room_low_run = 0;
        end
      end
    endfunction

    function void retire_front(int port, bit counted);
      if (ports[port].queue.size() == 0)
        return;
      void'(ports[port].queue.pop_front());
      void'(ports[port].queue_start.pop_front());
      void'(ports[port].queue_cut.pop_front());
      if (counted)
        counters[CNT_DESCRIPTORS_RETIRED]++;
    endfunction

    // INPUT WORDS

    function void word_in(model_event e);
      port_state state;
      int port;
      bit stray;
      port = e.port;
      state = ports[port];
      current = e;
      current_port = port;
      actions.delete();
      arrivals.delete();
      counters[CNT_WORDS_ACCEPTED]++;
      stray = 0;

      if (e.sob) begin
        if (state.phase == BURST_IDLE)
          check_due_window(port, e.block_time);
        if (state.phase != BURST_IDLE) begin
          counters[CNT_FRAMING_ERRORS]++;
          end_burst_early(port);
        end
        state.phase = BURST_ACTIVE;
        state.lane = 0;
      end else if (state.phase == BURST_IDLE) begin
        counters[CNT_FRAMING_ERRORS]++;
        stray = 1;
      end

      if (!stray) begin
        for (int lane = 0; lane < 8; lane++)
          lane_in(port, e.data[255 - 32 * lane -: 32]);
        if (e.eob) begin
          if (state.phase == BURST_ACTIVE) begin
            counters[CNT_FRAMING_ERRORS]++;
            end_burst_early(port);
          end
          state.phase = BURST_IDLE;
        end
      end

      count_work(port);
      e.beats = beats;
      e.accesses = accesses;
      if (dropped.exists(e.number))
        counters[CNT_WORDS_DROPPED]++;
      e.segments.delete();
      foreach (actions[i])
        if (actions[i].kind == ACT_SEGMENT)
          e.segments.push_back(actions[i]);
      if (dropped.exists(e.number)) begin
        // per context, the last of its frames in the dropped word decides
        int last_segment[int];
        foreach (actions[i])
          if (actions[i].kind == ACT_SEGMENT)
            last_segment[actions[i].context_index] = i;
        foreach (actions[i])
          if (actions[i].kind == ACT_LOSS || last_segment[actions[i].context_index] == i)
            apply_action(actions[i], 1);
      end else begin
        foreach (actions[i])
          apply_action(actions[i], 0);
      end
      e.completed = completions;
    endfunction

    // An aborted or cut burst: loss of delineation, the rest of its allocations retired and counted.
    function void end_burst_early(int port);
      port_state state = ports[port];
      if (state.phase == BURST_ACTIVE) begin
        // a discarded frame cut off after its header, before any payload: counting it is not specified
        if (state.frame_phase == FRAME_PAYLOAD && state.frame_counted && !state.frame_seen) begin
          counters[CNT_FRAMES_DISCARDED]--;
          either[CNT_FRAMES_DISCARDED]++;
          state.frame_counted = 0;
        end
        add_loss(port);
        while (state.retired < state.allocations) begin
          retire_front(port, 1);
          state.retired++;
        end
        if (state.ploam && state.ploam_count < 48)
          counters[CNT_REPORTS_DROPPED]++;
      end
      state.phase = BURST_IDLE;
    endfunction

    function void add_loss(int port);
      word_action action = new();
      action.kind = ACT_LOSS;
      action.port = port;
      actions.push_back(action);
    endfunction

    function void lane_in(int port, bit [31:0] value);
      port_state state = ports[port];
      int lane;
      lane = state.lane;
      state.lane++;
      if (state.phase != BURST_ACTIVE)
        return;

      if (lane == 0) begin
        burst_header(port, value);
        return;
      end

      if (lane < state.trailer_lane)
        state.bip = state.bip ^ value;

      if (state.ploam && lane <= 12) begin
        for (int b = 0; b < 4; b++)
          state.ploam_bytes[4 * (lane - 1) + b] = value[31 - 8 * b -: 8];
        state.ploam_count += 4;
        if (lane == 12)
          ploam_capture(port);
        return;
      end

      if (lane < state.trailer_lane) begin
        int k;
        k = state.retired;
        // The lanes of a dropped descriptor's allocation are skipped. Passing them puts the whole port in
        // resync, as a cut does, since they may have held a fragment of any context's SDU.
        if (lane < state.alloc_start[k]) begin
          if (k > 0 && lane == state.alloc_end[k - 1])
            add_loss(port);
          state.frame_phase = FRAME_DEAD;
          return;
        end
        if (lane == state.alloc_start[k]) begin
          state.frame_phase = FRAME_START;
          if (state.alloc_dbru[k]) begin
            dbru_report(port, state.alloc_id[k], value);
            state.frame_phase = FRAME_START;
          end else begin
            payload_lane(port, value, state.alloc_end[k] - lane);
          end
        end else begin
          payload_lane(port, value, state.alloc_end[k] - lane);
        end
        // passing the last lane of a marked entry puts the whole port in resync, as the gap does
        if (lane == state.alloc_end[k] - 1) begin
          if (ports[port].queue_cut[0])
            add_loss(port);
          retire_front(port, 0);
          state.retired++;
        end
        return;
      end

      // a burst whose last descriptor was dropped ends here without a trailer check
      if (lane == state.trailer_lane) begin
        if (value != state.bip && !state.trailer_early)
          counters[CNT_BIP_ERRORS]++;
        state.phase = BURST_DONE;
      end
    endfunction

    function void burst_header(int port, bit [31:0] value);
      port_state state = ports[port];
      bit [63:0] corrected;
      int status;
      int match;
      bit [9:0] onu;
      int start;

      status = hec_decode({32'h0, value}, 32, corrected);
      if (status == HEC_FAILED) begin
        counters[CNT_BURST_HEC_FAILED]++;
        add_loss(port);
        if (ports[port].queue.size() > 0) begin
          retire_front(port, 1);
          while (ports[port].queue.size() > 0 && !ports[port].queue[0][59])
            retire_front(port, 1);
        end
        state.phase = BURST_DISCARD;
        return;
      end
      if (status == HEC_CORRECTED)
        counters[CNT_BURST_HEC_CORRECTED]++;

      onu = corrected[31:22];
      match = -1;
      foreach (ports[port].queue[i]) begin
        if (match < 0 && ports[port].queue[i][59] && ports[port].queue[i][56:47] == onu)
          match = i;
      end
      // an unmatched burst with a correct header can only hold frames of its header's ONU
      if (match < 0) begin
        counters[CNT_BURSTS_UNMATCHED]++;
        lose_burst(port, onu);
        state.phase = BURST_DISCARD;
        return;
      end
      // older bursts retired without their words held frames of their own ONU, or of any ONU when
      // they were more than one
      if (match > 0) begin
        bit [9:0] lost;
        bit several;
        lost = ports[port].queue[0][56:47];
        several = 0;
        for (int i = 1; i < match; i++)
          if (ports[port].queue[i][56:47] != lost)
            several = 1;
        if (several)
          add_loss(port);
        else
          lose_burst(port, lost);
      end
      repeat (match)
        retire_front(port, 1);
      state.burst_onu = onu;
      counters[CNT_BURSTS_ACCEPTED]++;

      state.bip = value;
      state.ploam = ports[port].queue[0][58];
      state.ploam_count = 0;
      state.retired = 0;
      state.allocations = 0;
      start = 0;
      foreach (ports[port].queue[i]) begin
        if (i == state.allocations && (i == 0 || !ports[port].queue[i][59])) begin
          state.alloc_dbru[i] = ports[port].queue[i][57];
          state.alloc_id[i] = ports[port].queue[i][46:33];
          state.alloc_start[i] = ports[port].queue_start[i];
          start = ports[port].queue_start[i] + int'(ports[port].queue[i][32:19]);
          state.alloc_end[i] = start;
          state.allocations++;
        end
      end
      state.trailer_lane = start;
      state.trailer_early = state.allocations > 0 && ports[port].queue_cut[state.allocations - 1];
      state.frame_phase = FRAME_DEAD;
    endfunction

    function void ploam_capture(int port);
      port_state state = ports[port];
      ploam_message message;
      if (slot_busy[port]) begin
        counters[CNT_REPORTS_DROPPED]++;
        return;
      end
      slot_busy[port] = 1;
      message = new();
      message.epoch = epoch;
      message.port = port;
      message.bytes = state.ploam_bytes;
      ports[port].messages.push_back(message);
    endfunction

    function void dbru_report(int port, bit [13:0] alloc, bit [31:0] value);
      bit crc_error;
      crc_error = crc8_bufocc(value[31:8]) != value[7:0];
      if (crc_error)
        counters[CNT_DBRU_CRC_ERRORS]++;
      report_data.push_back({port[3:0], alloc, value[31:8], crc_error, 5'b0});
      report_epoch.push_back(epoch);
    endfunction

    // XGEM FRAMES

    function void payload_lane(int port, bit [31:0] value, int lanes_left);
      port_state state = ports[port];
      case (state.frame_phase)
        FRAME_START: begin
          if (lanes_left < 4) begin
            state.frame_phase = FRAME_DEAD;
          end else begin
            state.header_first = value;
            state.frame_phase = FRAME_HEADER;
          end
        end
        FRAME_HEADER: frame_header(port, {state.header_first, value}, lanes_left - 1);
        FRAME_PAYLOAD: begin
          int count;
          note_arrival(port);
          count = (state.payload_bytes_left < 4) ? state.payload_bytes_left : 4;
          if (state.frame_target >= 0)
            for (int b = 0; b < count; b++)
              add_byte(value[31 - 8 * b -: 8]);
          if (state.window_frame != null) begin
            for (int b = 0; b < count; b++)
              state.window_frame.bytes.push_back(value[31 - 8 * b -: 8]);
            state.window_frame.last_word = current.number;
          end
          state.payload_bytes_left -= count;
          state.payload_lanes_left--;
          if (state.payload_lanes_left == 0) begin
            if (state.frame_target >= 0)
              actions[actions.size() - 1].eof = 1;
            arrivals[arrivals.size() - 1].ends = 1;
            state.frame_phase = FRAME_START;
          end
        end
        default: ;
      endcase
    endfunction

    function void frame_header(int port, bit [63:0] header, int lanes_after);
      port_state state = ports[port];
      bit [63:0] corrected;
      int status;
      int length;
      int lanes;
      bit [15:0] port_id;
      bit [15:0] base;
      bit [15:0] id;

      status = hec_decode(header, 64, corrected);
      if (status == HEC_FAILED) begin
        counters[CNT_XGEM_HEC_FAILED]++;
        add_loss(port);
        state.frame_phase = FRAME_DEAD;
        return;
      end
      if (status == HEC_CORRECTED)
        counters[CNT_XGEM_HEC_CORRECTED]++;

      length = int'(corrected[63:50]);
      lanes = (length + 3) / 4;
      if (length < 8 || lanes > lanes_after) begin
        counters[CNT_FRAMING_ERRORS]++;
        add_loss(port);
        state.frame_phase = FRAME_DEAD;
        return;
      end

      port_id = corrected[47:32];
      state.frame_serial = frame_serials++;
      state.frame_target = -1;
      state.frame_counted = 0;
      state.window_frame = null;
      if (port_id != 16'hFFFF) begin
        base = frame_base(port, port_id, corrected[13]);
        id = port_id - base;
        if (id < CONTEXTS_PER_PORT)
          note_enable_conflict(port * CONTEXTS_PER_PORT + int'(id), current.time_at);
        state.frame_target = context_of(port, port_id, base);
        if (state.frame_target < 0) begin
          counters[CNT_FRAMES_DISCARDED]++;
          state.frame_counted = 1;
        end
      end
      state.frame_key = corrected[49:48];
      state.frame_lf = corrected[13];
      state.payload_bytes_left = length;
      state.payload_lanes_left = lanes;
      state.frame_sof_pending = 1;
      state.frame_port_id = port_id;
      state.frame_seen = 0;
      state.frame_phase = FRAME_PAYLOAD;
    endfunction

    function void add_byte(bit [7:0] value);
      port_state state = ports[current_port];
      word_action last;
      if (actions.size() > 0)
        last = actions[actions.size() - 1];
      if (actions.size() == 0 || last.kind != ACT_SEGMENT || last.frame_serial != state.frame_serial) begin
        last = new();
        last.kind = ACT_SEGMENT;
        last.context_index = state.frame_target;
        last.port = current_port;
        last.frame_serial = state.frame_serial;
        last.sof = state.frame_sof_pending;
        last.lf = state.frame_lf;
        last.key = state.frame_key;
        actions.push_back(last);
        state.frame_sof_pending = 0;
      end
      last.bytes.push_back(value);
    endfunction

    // REASSEMBLY

    function void apply_action(word_action action, bit word_dropped);
      case (action.kind)
        ACT_LOSS: begin
          for (int id = 0; id < CONTEXTS_PER_PORT; id++)
            set_resync(action.port * CONTEXTS_PER_PORT + id);
        end
        default: begin
          if (word_dropped)
            drop_segment(action);
          else
            deliver_segment(action);
        end
      endcase
    endfunction

    function void open_sdu(int index, bit err, bit [1:0] key);
      sdu_open[index] = 1;
      sdu_err[index] = err;
      sdu_err_maybe[index] = 0;
      sdu_group[index] = 0;
      sdu_key[index] = key;
      words_out[index] = 0;
      residue_count[index] = 0;
      contexts[index].residue_sources.delete();
    endfunction

    // The open SDU ends at once with pb_err and its residue dropped, in a zero-byte word that is sent now or owed.
    function void close_errored(int index, bit owed);
      residue_count[index] = 0;
      residue_data[index] = 0;
      contexts[index].residue_sources.delete();
      sdu_err[index] = 1;
      emit(index, 1, owed, 0);
      close_sdu(index);
    endfunction

    function void close_sdu(int index);
      sdu_open[index] = 0;
      sdu_err[index] = 0;
      sdu_err_maybe[index] = 0;
      sdu_group[index] = 0;
      residue_count[index] = 0;
      contexts[index].residue_sources.delete();
    endfunction

    function void deliver_segment(word_action segment);
      int index;
      int total;
      index = segment.context_index;
      if (close_owed[index])
        send_owed_close(index);
      if (segment.sof)
        sweep_frame(index);
      if (sdu_open[index]) begin
        if (resync[index] || segment.key != sdu_key[index])
          sdu_err[index] = 1;
      end else begin
        open_sdu(index, resync[index] || !segment.sof, segment.key);
      end
      if (resync_maybe[index]) begin
        sdu_err_maybe[index] = 1;
        if (sdu_group[index] == 0)
          sdu_group[index] = resync_group[index];
      end
      resync[index] = 0;
      resync_maybe[index] = 0;
      if (!sweep_touched[index])
        resync_group[index] = 0;

      total = segment.bytes.size();
      for (int b = 0; b < total; b++) begin
        residue_data[index][255 - 8 * residue_count[index] -: 8] = segment.bytes[b];
        residue_count[index]++;
        if (contexts[index].residue_sources.size() == 0 ||
            contexts[index].residue_sources[contexts[index].residue_sources.size() - 1] != current.number)
          contexts[index].residue_sources.push_back(current.number);
        if (residue_count[index] == 32) begin
          bit final_word;
          final_word = (b == total - 1) && segment.eof && segment.lf;
          emit(index, final_word);
          if (final_word)
            close_sdu(index);
        end
      end
      if (segment.eof && segment.lf && sdu_open[index] && residue_count[index] > 0) begin
        emit(index, 1);
        close_sdu(index);
      end
    endfunction

    // The last segment of a context in a dropped word. A lost LF=1 end closes the open SDU by a zero-byte
    // word that is owed until the context's next merge, and the SDU after it starts clean. Any other
    // lost segment leaves the context in resync.
    function void drop_segment(word_action segment);
      int index;
      index = segment.context_index;
      if (segment.eof && segment.lf) begin
        if (sdu_open[index])
          close_errored(index, 1);
        resync[index] = 0;
        resync_maybe[index] = 0;
      end else begin
        set_resync(index);
      end
    endfunction

    function void send_owed_close(int index);
      output_word word;
      word = owed_word[index];
      close_owed[index] = 0;
      owed_word[index] = null;
      word.forced = 1;
      if (current != null) begin
        word.complete_cycle = current.cycle;
        word.complete_time = current.time_at;
      end
      completions++;
      ends++;
      counters[CNT_SDUS_ERRORED]++;
    endfunction

    function void emit(int index, bit eop, bit owed = 0, bit timed = 1);
      output_word word = new();
      word.context_index = index;
      word.epoch = epoch;
      word.data = residue_data[index];
      word.bytes = residue_count[index];
      word.sop = words_out[index] == 0;
      word.eop = eop;
      word.err = sdu_err[index];
      word.err_either = sdu_err_maybe[index] && !sdu_err[index];
      word.either_group = word.err_either ? sdu_group[index] : 0;
      word.key = sdu_key[index];
      word.handle = handle[index];
      word.owed = owed;
      word.timed = timed;
      if (current != null) begin
        word.complete_cycle = current.cycle;
        word.complete_time = current.time_at;
      end
      word.sources = contexts[index].residue_sources;
      contexts[index].words.push_back(word);
      words_out[index]++;
      residue_count[index] = 0;
      residue_data[index] = 0;
      contexts[index].residue_sources.delete();
      if (owed) begin
        close_owed[index] = 1;
        owed_word[index] = word;
        return;
      end
      completions++;
      if (eop)
        ends++;
      if (eop && word.err)
        counters[CNT_SDUS_ERRORED]++;
      if (eop && word.err_either)
        either[CNT_SDUS_ERRORED]++;
      if (eop && word.err && sdu_group[index] != 0)
        group_met[sdu_group[index]] = 1;
    endfunction

    function void set_resync(int index);
      resync[index] = 1;
      resync_maybe[index] = 0;
      resync_group[index] = 0;
    endfunction

    // LOST BURSTS

    function bit is_held(int port, bit [9:0] lost);
      foreach (held[port][i])
        if (held[port][i] == lost)
          return 1;
      return 0;
    endfunction

    // Whether the sweeps of a port set resync on a context: one of a lost ONU that the port holds, or one
    // without an ONU.
    function bit swept(int index);
      return !onu_valid[index] || is_held(index / CONTEXTS_PER_PORT, onu[index]);
    endfunction

    // A burst of one ONU lost by its due time, behind an older match or unmatched. The port holds up to two
    // lost ONUs and a third falls back to resync on the whole port. Each loss gives the port a sweep after
    // the one running, so the port releases its ONUs by a bound from its last loss that counts a running
    // sweep and the sweeps of other ports ahead.
    function void lose_burst(int port, bit [9:0] lost);
      int ahead;
      realtime bound;
      if (!is_held(port, lost)) begin
        if (held[port].size() == LOST_ONUS) begin
          for (int id = 0; id < CONTEXTS_PER_PORT; id++)
            set_resync(port * CONTEXTS_PER_PORT + id);
          return;
        end
        held[port].push_back(lost);
      end
      ahead = 0;
      for (int p = 0; p < PORTS; p++)
        if (p != port && sweep_on[p])
          ahead++;
      bound = event_time + (SWEEP_START + SWEEP_CYCLES * (ahead + 2)) * period;
      if (!sweep_on[port] || bound > sweep_end[port])
        sweep_end[port] = bound;
      sweep_on[port] = 1;
      for (int id = 0; id < CONTEXTS_PER_PORT; id++)
        if (swept(port * CONTEXTS_PER_PORT + id))
          sweep_covers[port * CONTEXTS_PER_PORT + id] = 1;
    endfunction

    // A frame's first segment while its port holds lost ONUs. A frame of a lost ONU is passed in resync
    // while the port holds the ONU, and the sweeps set resync on the contexts they cover, each at a time
    // that is not known. The first frame of a lost ONU on a covered context sees resync either way; other
    // frames may or may not.
    function void sweep_frame(int index);
      int port;
      bit lost_onu;
      port = index / CONTEXTS_PER_PORT;
      if (!sweep_on[port] || event_time >= sweep_end[port])
        return;
      lost_onu = is_held(port, ports[port].burst_onu);
      if (sweep_covers[index]) begin
        if (!sweep_touched[index] && lost_onu) begin
          set_resync(index);
        end else if (!resync[index]) begin
          // another ONU's frame before the sweep has surely passed: this SDU or the next is marked
          if (!sweep_touched[index] && !lost_onu)
            resync_group[index] = ++groups;
          resync_maybe[index] = 1;
        end
        sweep_touched[index] = 1;
      end else if (lost_onu && !resync[index]) begin
        resync_maybe[index] = 1;
      end
    endfunction

    // Whether a group may still get its SDU with pb_err after the run.
    function bit group_open(int group);
      for (int c = 0; c < CONTEXTS; c++)
        if (resync_group[c] == group || (sdu_open[c] && sdu_group[c] == group))
          return 1;
      return 0;
    endfunction

    // A sweep past its bound has set resync on every context it covers, unless a frame came in between,
    // which leaves resync unknown.
    function void settle_sweeps(realtime at);
      for (int p = 0; p < PORTS; p++) begin
        if (!sweep_on[p] || at < sweep_end[p])
          continue;
        for (int id = 0; id < CONTEXTS_PER_PORT; id++) begin
          int c;
          c = p * CONTEXTS_PER_PORT + id;
          if (!sweep_covers[c])
            continue;
          if (!sweep_touched[c])
            set_resync(c);
          else if (!resync[c])
            resync_maybe[c] = 1;
          sweep_covers[c] = 0;
          sweep_touched[c] = 0;
        end
        sweep_on[p] = 0;
        held[p].delete();
      end
    endfunction

    // ARRIVAL MODEL

    function void note_arrival(int port);
      port_state state = ports[port];
      frame_arrival arrival;
      if (arrivals.size() > 0 && arrivals[arrivals.size() - 1].serial == state.frame_serial)
        return;
      arrival = new();
      arrival.serial = state.frame_serial;
      arrival.port_id = state.frame_port_id;
      arrival.target = state.frame_target;
      arrival.first = !state.frame_seen;
      arrival.lf = state.frame_lf;
      state.frame_seen = 1;
      arrivals.push_back(arrival);
    endfunction

    // The beats of a word and the residue accesses of each bank, as the arrival model counts them from
    // the offered frames. A discarded frame (idle, out of range or on a disabled context) has no context
    // to switch to, so it neither switches nor leaves the port's context; it still counts an output word
    // in its beat, which can only count more beats than the block takes.
    function void count_work(int port);
      int beat_out;
      bit switched[2];
      bit written[2];
      beats = 1;
      accesses = '{0, 0};
      beat_out = 0;
      switched = '{0, 0};
      written = '{0, 0};
      foreach (arrivals[i]) begin
        frame_arrival arrival;
        bit switching;
        int new_bank;
        int old_bank;
        int out;
        arrival = arrivals[i];
        switching = arrival.first && arrival.target >= 0 && (!previous_valid[port] || previous_id[port] != arrival.port_id);
        new_bank = (switching && arrival.target >= 0) ? bank_of(arrival.target) : -1;
        old_bank = (switching && previous_valid[port] && previous_target[port] >= 0 && left_open[previous_target[port]]) ?
                   bank_of(previous_target[port]) : -1;
        out = 1 + (arrival.ends && arrival.lf);
        if ((new_bank >= 0 && switched[new_bank]) || (old_bank >= 0 && written[old_bank]) || beat_out + out > 3) begin
          beats++;
          beat_out = 0;
          switched = '{0, 0};
          written = '{0, 0};
        end
        beat_out += out;
        if (new_bank >= 0) begin
          switched[new_bank] = 1;
          if (left_open[arrival.target])
            accesses[new_bank]++;
        end
        if (old_bank >= 0) begin
          written[old_bank] = 1;
          accesses[old_bank]++;
        end
        if (arrival.first && arrival.target >= 0) begin
          previous_valid[port] = 1;
          previous_id[port] = arrival.port_id;
          previous_target[port] = arrival.target;
          if (arrival.target >= 0)
            left_open[arrival.target] = !arrival.lf;
        end
      end
    endfunction

  endclass

endpackage
