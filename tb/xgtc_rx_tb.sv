module xgtc_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xgtc_codes_pkg::*;
  import xgtc_model_pkg::*;
  import xgtc_traffic_pkg::*;

  // CLOCKS AND RESETS

  realtime core_period;
  logic    core_clk;
  logic    ring_clk;
  logic    core_rst_n;
  logic    ring_rst_n;

  // DUT

  logic         in_valid;
  logic [255:0] in_data;
  logic [3:0]   in_port;
  logic         in_sob;
  logic         in_eob;
  logic         bwm_valid;
  logic [63:0]  bwm_data;
  logic         bwm_ready;
  logic [15:0]  bwm_room;
  logic [15:0]  bwm_time;
  logic         dbru_valid;
  logic [47:0]  dbru_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         pb_valid;
  logic [255:0] pb_data;
  logic [5:0]   pb_bytes;
  logic         pb_sop;
  logic         pb_eop;
  logic         pb_err;
  logic [15:0]  pb_handle;
  logic [1:0]   pb_key;
  logic         pb_credit;
  logic         ploam_valid;
  logic         ploam_last;
  logic [63:0]  ploam_data;
  logic [3:0]   ploam_port;
  logic         ploam_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  xgtc_rx dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_port        (in_port),
    .in_sob         (in_sob),
    .in_eob         (in_eob),
    .bwm_valid      (bwm_valid),
    .bwm_data       (bwm_data),
    .bwm_ready      (bwm_ready),
    .bwm_room       (bwm_room),
    .bwm_time       (bwm_time),
    .dbru_valid     (dbru_valid),
    .dbru_data      (dbru_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_bytes       (pb_bytes),
    .pb_sop         (pb_sop),
    .pb_eop         (pb_eop),
    .pb_err         (pb_err),
    .pb_handle      (pb_handle),
    .pb_key         (pb_key),
    .pb_credit      (pb_credit),
    .ploam_valid    (ploam_valid),
    .ploam_data     (ploam_data),
    .ploam_port     (ploam_port),
    .ploam_last     (ploam_last),
    .ploam_ready    (ploam_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE

  string         test_name;
  int            seed;
  random_source  random;
  random_source  noise;           // idle inputs, drawn apart so that the stimulus does not depend on ring time
  traffic_source source;
  xgtc_model     planner;
  int            errors;
  bit            present_early;
  bit            ploam_pending[PORTS];
  realtime       test_start;

  // CORE-SIDE BOOKKEEPING

  longint cycle;
  int     edges_since_release;    // rising edges since core_rst_n rose, 0 in reset
  int     edges_in_reset;         // rising edges since core_rst_n fell
  int     bench_epoch;            // core resets released so far
  bit     core_monitoring;        // outputs are judged

  model_event events[$];
  int         words_logged;

  // ring writes, for the model: [address, value, request end, response start]
  bit [15:0] write_address[$];
  bit [31:0] write_value[$];
  realtime   write_request[$];
  realtime   write_response[$];
  counter_read counter_reads[$];

  // INPUT WORD DRIVER

  localparam int POLICY_RANDOM = 0;
  localparam int POLICY_ROUND_ROBIN = 1;
  localparam int POLICY_END_CLUSTER = 2;
  localparam int POLICY_SPLIT_CLUSTER = 3;

  // the arrival model's bounds
  localparam int BACKLOG_LIMIT = 4;
  localparam int BANK_LIMIT = 2;

  bit         slot_pattern[100];
  int         pattern_position;
  bit         engine_on;
  bit         shaping;
  int         policy;
  int         round_robin_next;
  int         backlog;
  int         backlog_peak;
  int         bank_count[2];              // the arrival model's count R of each bank
  int         bank_recent[2][100];        // residue accesses of each bank in the last 100 cycles
  int         bank_window[2];
  int         bank_peak;
  int         bank_window_peak;
  int         slots_missed;
  int         window_slots_missed;
  int         longest_end_run;
  int         split_run;                  // words of two beats sent in consecutive cycles
  int         longest_split_run;
  int         split_runs_at_bound;
  int         feed_enabled[PORTS];
  burst_spec  feed[PORTS];
  longint     next_build[PORTS];
  int         build_margin;
  int         descriptor_margin;
  int         pending_descriptors_limit;

  // directed words: presented in order, each after its gap of idle cycles
  bit [255:0] direct_data[$];
  int         direct_port[$];
  bit         direct_sob[$];
  bit         direct_eob[$];
  int         direct_gap[$];

  // a burst supplied by the test instead of the traffic source
  burst_spec  next_directed[PORTS][$];

  bit [63:0]  descriptor_fifo[$];
  burst_spec  descriptor_owner[$];
  int         descriptor_tolerance[$];   // due time filled in from bwm_time when first presented; -1 to keep
  bit         descriptor_presented;
  bit         descriptor_ignore_room;    // overfill: send without waiting for bwm_room

  int end_run_ports[$];
  int clusters_of_five;

  // input words as taken, for the model
  longint word_cycle[$];

  // DESCRIPTOR DRIVER

  int bwm_low_run;

  // BLOCK TIME AND ROOM

  bit        block_logging;             // bwm_time steps and bwm_room samples go to the model
  bit [15:0] time_seen;
  longint    time_step_cycle;
  int        time_steps;
  bit [16:0] room_log[$];               // bwm_room by cycle from room_first, bit 16 set where it is judged
  longint    room_first;

  // PACKET BUFFER MODEL

  class observed_word;
    longint     cycle;
    realtime    time_at;
    int         epoch;
    bit [255:0] data;
    int         bytes;
    bit         sop;
    bit         eop;
    bit         err;
    bit [15:0]  handle;
    bit [1:0]   key;
    bit         stalled;
  endclass

  observed_word observed[$];
  int           buffer_free;
  longint       credit_due[$];
  int           credit_delay_min;
  int           credit_delay_max;
  bit           credit_hold;
  bit           credit_pattern[$];     // while on, a credit may return only in cycles whose bit is set
  bit           credit_pattern_on;
  int           credit_pattern_step;
  bit           stall_flag[longint];

  // PLOAMU DRAIN

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BUDGET = 3;

  int       ploam_ready_mode;
  int       ploam_ready_percent;
  int       ploam_beat_budget;         // beats still to take in READY_BUDGET
  bit [7:0] ploam_current[$];
  int       ploam_current_port;
  bit       ploam_previous_valid;
  bit       ploam_previous_ready;
  bit [63:0] ploam_previous_data;
  bit [3:0] ploam_previous_port;
  bit       ploam_previous_last;
  int       ploam_seen_port[$];
  int       ploam_seen_epoch[$];
  bit [7:0] ploam_seen_bytes[$][$];

  // DBRU REPORTS

  bit [47:0] reports_seen[$];
  int        reports_seen_epoch[$];

  // REGISTER RING

  localparam bit [1:0] OP_PASS = 2'd0;
  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_RESPONSE = 2'd3;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_PORT_BASE = 16'h0010;
  localparam bit [15:0] ADDRESS_COUNTER = 16'h0100;
  localparam bit [15:0] ADDRESS_CONTEXT = 16'h1000;
  localparam realtime   RING_PERIOD = 10.0;

  class byte_stream;
    bit [7:0] bytes[$];
  endclass

  class ring_frame;
    bit [7:0] bytes[8];
    realtime  time_first;
  endclass

  ring_frame ring_received[$];
  bit [7:0]  ring_collect[$];
  realtime   ring_collect_time;
  int        ring_edges_since_release;
  int        ring_edges_in_reset;
  int        ring_idle_run;

  int ring_requests;

  // PROVISIONING

  localparam int CONTEXT_UNKNOWN = 0;
  localparam int CONTEXT_DISABLED = 1;
  localparam int CONTEXT_ENABLED = 2;

  bit [15:0] port_base[PORTS];
  bit [15:0] context_handle[CONTEXTS];
  int        context_mode[CONTEXTS];
  int        handle_owner[bit [15:0]];

  // Provisioning as the block holds it, kept over the tests of one simulation: a core reset keeps it, so
  // a later test writes only what differs. Unknown after power-up and wherever a write's outcome is open.
  bit [15:0] kept_base[PORTS];
  bit        kept_base_known[PORTS];
  bit [31:0] kept_entry[CONTEXTS];
  bit        kept_entry_known[CONTEXTS];
  bit        kept_open[bit [15:0]];      // writes sent whose outcome is not noted yet

  // DIRECTED CASES

  // a directed case: its name, the contexts it uses and its input cycles, to name it in mismatches
  string      case_name[$];
  int         case_contexts[$][$];
  longint     case_first_cycle[$];
  longint     case_last_cycle[$];
  string      current_case;
  bit         failed_case[string];

  // a case that needs one input word kept and a later one dropped in the same trial
  string      reach_name[$];
  int         reach_kept[$];
  int         reach_dropped[$];

  // PORT_BASE writes during traffic: the first frame that took each one, by the bench's write record
  int         base_switch[int];
  bit         base_split_needed;        // some write must fall between a frame's header word and its rest
  int         base_splits_reached;

  // END-OF-RUN CHECKS

  int         drop_window_first[$];
  int         drop_window_last[$];
  int         drop_window_count[$];
  bit [31:0]  drop_counter_base;
  bit [31:0]  final_counters[COUNTERS];
  int         load_window_start;
  int         load_window_cycles;
  bit         print_figures;
  int         latency_limit;
  bit         check_generator;
  int         inferred_first;           // input words whose drop is read from the output, -1 for none
  int         inferred_last;
  int         load_ids[PORTS][$];       // contexts of each port in the bank load runs
  int         load_dropped;
  int         max_latency;
  longint     worst_input_cycle;        // the word of max_latency
  longint     worst_output_cycle;
  int         latency_words;
  int         stalled_words;

  // TESTBENCH PROCEDURES

  // Kept in a class so that the simulator compiles each one once instead of inlining it at every call.
  class testbench;

    // CLOCK-EDGE WORK

    // One call for each edge, since every call on the bench object from outside costs a reference count.
    function automatic void core_rising(output bit credit);
      count_core_edge();
      check_quiet_in_reset();
      watch_block_time();
      log_input_word();
      take_descriptor();
      packet_buffer(credit);
      ploam_monitor();
      dbru_monitor();
      update_ploam_pending();
    endfunction

    function automatic void core_falling();
      drive_input();
      drive_descriptor();
      drive_ploam_ready();
    endfunction

    function automatic void count_core_edge();
      cycle++;
      if (core_rst_n) begin
        edges_since_release++;
        edges_in_reset = 0;
      end else begin
        edges_since_release = 0;
        edges_in_reset++;
      end
    endfunction

    function automatic void check_quiet_in_reset();
      if ((!core_rst_n && edges_in_reset >= 4) || (core_rst_n && edges_since_release <= 2 && core_monitoring)) begin
        if (bwm_ready !== 1'b0) fail("bwm_ready high during core reset");
        if (pb_valid !== 1'b0) fail("pb_valid high during core reset");
        if (ploam_valid !== 1'b0) fail("ploam_valid high during core reset");
        if (dbru_valid !== 1'b0) fail("dbru_valid high during core reset");
      end
      if (core_rst_n && edges_since_release == 3 && core_monitoring && bwm_ready !== 1'b0)
        fail("bwm_ready high at the third edge after core reset");
    endfunction

    function automatic void drive_input();
      drive_idle();
      if (core_rst_n && (edges_since_release >= 2 || present_early)) begin
        if (edges_since_release >= 2)
          refill_feeds();
        if (direct_data.size() > 0) begin
          if (direct_gap[0] > 0) begin
            direct_gap[0]--;
          end else begin
            in_valid = 1;
            in_data = direct_data.pop_front();
            in_port = 4'(direct_port.pop_front());
            in_sob = direct_sob.pop_front();
            in_eob = direct_eob.pop_front();
            void'(direct_gap.pop_front());
          end
        end else if (engine_on && edges_since_release >= 2) begin
          bit slot;
          slot = slot_pattern[pattern_position];
          pattern_position = (pattern_position + 1) % 100;
          bank_cycle();
          if (!slot) begin
            end_run_ports.delete();
            split_run = 0;
          end
          if (slot) begin
            int port;
            port = choose_port();
            if (port < 0) begin
              end_run_ports.delete();
              split_run = 0;
              slots_missed++;
              if (cycle >= load_window_start && cycle < load_window_start + load_window_cycles)
                window_slots_missed++;
              if (backlog > 0)
                backlog--;
            end else begin
              burst_spec burst;
              int completed;
              burst = feed[port];
              completed = backlog_rise(burst, burst.next_word) + 1;
              bank_take(burst, burst.next_word);
              in_valid = 1;
              in_data = burst.words[burst.next_word];
              in_port = 4'(port);
              in_sob = burst.word_sob[burst.next_word];
              in_eob = burst.word_eob[burst.next_word];
              note_sdu_end(port, burst.ends[burst.next_word] > 0);
              burst.next_word++;
              if (burst.next_word == burst.words.size()) begin
                feed[port] = null;
                next_build[port] = cycle + build_margin;
              end
              backlog = backlog + completed - 1;
              if (backlog < 0)
                backlog = 0;
              if (backlog > backlog_peak)
                backlog_peak = backlog;
            end
          end else if (backlog > 0) begin
            backlog--;
          end
        end
      end
    endfunction

    // bwm_time is 0 in and after a core reset and steps by one every 8 cycles. Each step goes to the model,
    // which retires missed bursts by it, and bwm_room is kept for the replay.
    function automatic void watch_block_time();
      if (!core_rst_n) begin
        if (edges_in_reset >= 4 && bwm_time !== 16'h0)
          fail($sformatf("bwm_time %04h during core reset", bwm_time));
        time_seen = 0;
        time_step_cycle = cycle;
        time_steps = 0;
      end else if (edges_since_release <= 3) begin
        if (core_monitoring && bwm_time !== 16'h0)
          fail($sformatf("bwm_time %04h at edge %0d after core reset", bwm_time, edges_since_release));
        time_seen = 0;
        time_step_cycle = cycle;
        time_steps = 0;
      end else if (core_monitoring) begin
        if (bwm_time !== time_seen) begin
          if (bwm_time !== time_seen + 16'd1)
            fail($sformatf("bwm_time steps from %04h to %04h", time_seen, bwm_time));
          else if (time_steps > 0 && cycle - time_step_cycle != 8)
            fail($sformatf("bwm_time steps to %04h %0d cycles after the step before", bwm_time, cycle - time_step_cycle));
          time_seen = bwm_time;
          time_step_cycle = cycle;
          time_steps++;
          if (block_logging) begin
            model_event e;
            e = new();
            e.kind = EV_TICK;
            e.time_at = $realtime;
            e.cycle = cycle;
            e.block_time = bwm_time;
            events.push_back(e);
          end
        end else if (cycle - time_step_cycle > ((time_steps == 0) ? 16 : 8)) begin
          fail($sformatf("bwm_time stays at %04h for %0d cycles", bwm_time, cycle - time_step_cycle));
          time_step_cycle = cycle;
        end
      end
      if (block_logging) begin
        if (room_log.size() == 0)
          room_first = cycle;
        room_log.push_back({core_rst_n && edges_since_release >= 4 && core_monitoring && !$isunknown(bwm_room), bwm_room});
      end
    endfunction

    function automatic void log_input_word();
      if (in_valid && core_taking()) begin
        model_event e;
        e = new();
        e.kind = EV_WORD;
        e.time_at = $realtime;
        e.cycle = cycle;
        e.number = words_logged++;
        e.port = in_port;
        e.data = in_data;
        e.sob = in_sob;
        e.eob = in_eob;
        e.block_time = bwm_time;
        events.push_back(e);
        word_cycle.push_back(cycle);
      end
    endfunction

    // A port's descriptor waits for its bwm_room bit, and once presented stays until it is taken.
    function automatic void drive_descriptor();
      if (!core_rst_n || descriptor_fifo.size() == 0) begin
        bwm_valid = 0;
        bwm_data = noise.next();
        descriptor_presented = 0;
      end else if (!descriptor_presented && !descriptor_ignore_room && bwm_room[descriptor_fifo[0][63:60]] !== 1'b1) begin
        bwm_valid = 0;
        bwm_data = noise.next();
      end else begin
        if (!descriptor_presented && descriptor_tolerance[0] >= 0) begin
          bit [63:0] descriptor;
          descriptor = descriptor_fifo[0];
          descriptor[18:3] = bwm_time + 16'(descriptor_tolerance[0]);
          descriptor_fifo[0] = descriptor;
          descriptor_tolerance[0] = -1;
        end
        bwm_valid = 1;
        bwm_data = descriptor_fifo[0];
        descriptor_presented = 1;
      end
    endfunction

    function automatic void take_descriptor();
      if (bwm_valid && bwm_ready && core_rst_n) begin
        if (edges_since_release < 4) begin
          fail("descriptor taken before the fourth edge after core reset");
        end else begin
          model_event e;
          burst_spec owner;
          e = new();
          e.kind = EV_DESCRIPTOR;
          e.time_at = $realtime;
          e.cycle = cycle;
          e.descriptor = bwm_data;
          e.block_time = bwm_time;
          events.push_back(e);
          void'(descriptor_fifo.pop_front());
          void'(descriptor_tolerance.pop_front());
          descriptor_presented = 0;
          owner = descriptor_owner.pop_front();
          if (owner != null) begin
            owner.descriptors_taken++;
            if (owner.descriptors_taken == owner.descriptors.size())
              owner.ready_cycle = cycle + descriptor_margin;
          end
        end
      end
      // bwm_ready may drop while one descriptor is written to its queue, never for long
      if (core_rst_n && edges_since_release > 4 && !bwm_ready) begin
        bwm_low_run++;
        if (bwm_low_run == 3)
          fail("bwm_ready low for 3 cycles out of reset");
      end else begin
        bwm_low_run = 0;
      end
    endfunction

    function automatic void record_output(bit stalled);
      observed_word word;
      word = new();
      word.cycle = cycle;
      word.time_at = $realtime;
      word.epoch = bench_epoch;
      word.data = pb_data;
      word.bytes = pb_bytes;
      word.sop = pb_sop;
      word.eop = pb_eop;
      word.err = pb_err;
      word.handle = pb_handle;
      word.key = pb_key;
      word.stalled = stalled;
      observed.push_back(word);
    endfunction

    function automatic void packet_buffer(output bit credit);
      credit = 0;
      if (!core_rst_n) begin
        buffer_free = 8;
        credit_due.delete();
        credit = 0;
        if (pb_valid && core_monitoring && edges_in_reset <= 3)
          record_output(1);
      end else begin
        if (pb_valid && core_monitoring && edges_since_release > 3) begin
          record_output(0);
          if (buffer_free == 0)
            fail($sformatf("packet buffer overrun at cycle %0d", cycle));
          else
            buffer_free--;
          credit_due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));
        end
        if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle &&
            (!credit_pattern_on || credit_pattern[credit_pattern_step % credit_pattern.size()])) begin
          void'(credit_due.pop_front());
          buffer_free++;
          credit = 1;
        end else begin
          credit = 0;
        end
        if (credit_pattern_on)
          credit_pattern_step++;
        // the block may be short of credits while fewer than three slots are free here
        if (buffer_free < 3)
          stall_flag[cycle] = 1;
      end
    endfunction

    function automatic void drive_ploam_ready();
      case (ploam_ready_mode)
        READY_ALWAYS: ploam_ready = 1;
        READY_RANDOM: ploam_ready = random.chance(ploam_ready_percent);
        READY_BUDGET: ploam_ready = ploam_beat_budget > 0;
        default:      ploam_ready = 0;
      endcase
    endfunction

    function automatic void ploam_monitor();
      if (!core_rst_n) begin
        ploam_current.delete();
        ploam_previous_valid = 0;
      end else if (core_monitoring && edges_since_release > 3) begin
        if (ploam_previous_valid && !ploam_previous_ready) begin
          if (!ploam_valid || ploam_data != ploam_previous_data || ploam_port != ploam_previous_port ||
              ploam_last != ploam_previous_last)
            fail("PLOAMu beat changed before it was taken");
        end
        if (ploam_valid && ploam_ready) begin
          if (ploam_ready_mode == READY_BUDGET)
            ploam_beat_budget--;
          if (ploam_current.size() == 0)
            ploam_current_port = ploam_port;
          else if (ploam_port != ploam_current_port)
            fail("PLOAMu beats of two messages interleaved");
          for (int b = 0; b < 8; b++)
            ploam_current.push_back(ploam_data[63 - 8 * b -: 8]);
          if (ploam_last != (ploam_current.size() == 48))
            fail($sformatf("ploam_last %0d on beat %0d", ploam_last, ploam_current.size() / 8 - 1));
          if (ploam_current.size() == 48 || ploam_last) begin
            model_event e;
            ploam_seen_port.push_back(ploam_current_port);
            ploam_seen_epoch.push_back(bench_epoch);
            ploam_seen_bytes.push_back(ploam_current);
            ploam_current.delete();
            e = new();
            e.kind = EV_PLOAM_DRAINED;
            e.port = ploam_current_port;
            e.time_at = $realtime;
            events.push_back(e);
          end
        end
        ploam_previous_valid = ploam_valid;
        ploam_previous_ready = ploam_ready;
        ploam_previous_data = ploam_data;
        ploam_previous_port = ploam_port;
        ploam_previous_last = ploam_last;
      end
    endfunction

    function automatic void dbru_monitor();
      if (dbru_valid && core_monitoring && (core_rst_n ? edges_since_release > 3 : edges_in_reset <= 3)) begin
        reports_seen.push_back(dbru_data);
        reports_seen_epoch.push_back(bench_epoch);
        if (dbru_data[4:0] != 0)
          fail("DBRu report with reserved bits set");
      end
    endfunction

    function automatic void ring_edge();
      if (ring_rst_n) begin
        ring_edges_since_release++;
        ring_edges_in_reset = 0;
      end else begin
        ring_edges_since_release = 0;
        ring_edges_in_reset++;
      end
      if (!ring_rst_n || ring_edges_since_release <= 2) begin
        if (core_monitoring && (ring_rst_n || ring_edges_in_reset >= 4) && ring_out_valid !== 1'b0)
          fail("ring_out_valid high during ring reset");
        ring_collect.delete();
        ring_idle_run = 8;
      end else if (core_monitoring && ring_rst_n) begin
        if (ring_out_valid) begin
          if (ring_collect.size() == 0) begin
            ring_collect_time = $realtime;
            if (ring_idle_run < 1)
              fail("ring frames sent without an idle cycle between them");
          end
          ring_collect.push_back(ring_out_data);
          if (ring_collect.size() == 8) begin
            ring_frame frame;
            frame = new();
            foreach (frame.bytes[i])
              frame.bytes[i] = ring_collect[i];
            frame.time_first = ring_collect_time;
            ring_received.push_back(frame);
            ring_collect.delete();
          end
          ring_idle_run = 0;
        end else begin
          if (ring_collect.size() != 0)
            fail($sformatf("ring frame cut short after %0d bytes", ring_collect.size()));
          ring_collect.delete();
          ring_idle_run++;
        end
      end
    endfunction

    // The engine's own bursts carry a PLOAMu only while the port's slot is known to be free.
    function automatic void update_ploam_pending();
      if (ploam_valid && ploam_ready && ploam_last)
        ploam_pending[ploam_port] = 0;
      if (!core_rst_n)
        for (int p = 0; p < PORTS; p++)
          ploam_pending[p] = 0;
    endfunction

    // REPORTING

    function automatic void fail(string message);
      fail_in_case(current_case, message);
    endfunction

    function automatic void fail_in_case(string name, string message);
      if (name != "") begin
        failed_case[name] = 1;
        message = {name, ": ", message};
      end
      errors++;
      if (errors <= 60 || name != "")
        $display("%t MISMATCH %s", $realtime, message);
    endfunction

    // DIRECTED CASES

    function automatic void case_begin(string name, int contexts[$]);
      case_name.push_back(name);
      case_contexts.push_back(contexts);
      case_first_cycle.push_back(cycle);
      case_last_cycle.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      current_case = name;
      $display("%s: from cycle %0d", name, cycle);
    endfunction

    function automatic void case_end();
      case_last_cycle[case_last_cycle.size() - 1] = cycle;
      $display("%s: to cycle %0d", current_case, cycle);
      current_case = "";
    endfunction

    // The case whose contexts and input cycles hold an output word, or "".
    function automatic string case_of(int context_index, longint at);
      foreach (case_name[k])
        if (at >= case_first_cycle[k] && at <= case_last_cycle[k])
          foreach (case_contexts[k][i])
            if (case_contexts[k][i] == context_index)
              return case_name[k];
      return "";
    endfunction

    // STALL WINDOWS

    // Opened while nothing can be dropped, closed after its last word, counted once that word has passed.
    task automatic drop_window_open();
      ring_read(ADDRESS_COUNTER + 16'(CNT_WORDS_DROPPED), drop_counter_base);
      drop_window_first.push_back(words_logged);
    endtask

    function automatic void drop_window_close();
      drop_window_last.push_back(words_logged - 1);
    endfunction

    task automatic drop_window_count_read();
      bit [31:0] value;
      ring_read(ADDRESS_COUNTER + 16'(CNT_WORDS_DROPPED), value);
      drop_window_count.push_back(int'(value - drop_counter_base));
      drop_counter_base = value;
    endtask

    // Ends a window sent with credits withheld: close it after its last word, return the credits, count once quiet.
    task automatic release_held_window();
      wait_direct();
      drop_window_close();
      wait_cycles(10);
      credit_hold = 0;
      wait_output_quiet();
      drop_window_count_read();
    endtask

    function automatic bit core_taking();
      return core_rst_n && edges_since_release >= 3;
    endfunction

    // INPUT WORD ENGINE

    function automatic void set_rate(int percent);
      // runs of at most 8 words, spread evenly over 100 cycles
      int filled;
      for (int i = 0; i < 100; i++)
        slot_pattern[i] = 0;
      if (percent == 62) begin
        int runs[8] = '{8, 8, 7, 8, 8, 8, 7, 8};
        int gaps[8] = '{5, 5, 4, 5, 5, 5, 4, 5};
        int position;
        position = 0;
        for (int r = 0; r < 8; r++) begin
          for (int i = 0; i < runs[r]; i++)
            slot_pattern[position++] = 1;
          position += gaps[r];
        end
      end else begin
        filled = 0;
        for (int i = 0; i < 100; i++) begin
          if ((i + 1) * percent / 100 > filled) begin
            slot_pattern[i] = 1;
            filled++;
          end
        end
      end
    endfunction

    function automatic void plan_burst(burst_spec burst);
      model_event e;
      foreach (burst.descriptors[i]) begin
        e = new();
        e.kind = EV_DESCRIPTOR;
        e.descriptor = burst.descriptors[i];
        e.time_at = 1.0e15;
        void'(planner.apply(e));
      end
      foreach (burst.words[w]) begin
        e = new();
        e.kind = EV_WORD;
        e.port = burst.port;
        e.data = burst.words[w];
        e.sob = burst.word_sob[w];
        e.eob = burst.word_eob[w];
        e.time_at = 1.0e15;
        burst.completions[w] = planner.apply(e);
        burst.ends[w] = planner.ends;
        burst.beats[w] = e.beats;
        burst.bank_accesses[w] = e.accesses;
      end
      e = new();
      e.kind = EV_PLOAM_DRAINED;
      e.port = burst.port;
      e.time_at = 1.0e15;
      void'(planner.apply(e));
    endfunction

    function automatic void queue_burst(burst_spec burst);
      foreach (burst.descriptors[i]) begin
        descriptor_fifo.push_back(burst.descriptors[i]);
        descriptor_owner.push_back(burst);
        descriptor_tolerance.push_back(burst.descriptors[i][59] ? burst.due_tolerance : -1);
      end
      burst.descriptors_taken = 0;
      burst.ready_cycle = (burst.descriptors.size() == 0) ? cycle + descriptor_margin : 64'h7FFF_FFFF_FFFF_FFFF;
      burst.queued = 1;
    endfunction

    function automatic bit burst_eligible(burst_spec burst);
      if (burst == null)
        return 0;
      return burst.descriptors_taken == burst.descriptors.size() && cycle >= burst.ready_cycle &&
             burst.next_word < burst.words.size();
    endfunction

    // The rise of B at a word: its extra beats, and its output words beyond the first.
    function automatic int backlog_rise(burst_spec burst, int w);
      return burst.beats[w] - 1 + ((burst.completions[w] > 1) ? burst.completions[w] - 1 : 0);
    endfunction

    // Whether the port's next word keeps the arrival model: B at most 4, and R at most 2 for each bank.
    // The bank counts have fallen for this cycle already.
    function automatic bit fits_backlog(burst_spec burst);
      int w;
      if (!shaping)
        return 1;
      w = burst.next_word;
      // a word that cannot keep the model alone has failed the run already, and goes without waiting
      if (backlog_rise(burst, w) > BACKLOG_LIMIT || burst.bank_accesses[w][0] > BANK_LIMIT ||
          burst.bank_accesses[w][1] > BANK_LIMIT)
        return 1;
      if (backlog + backlog_rise(burst, w) > BACKLOG_LIMIT)
        return 0;
      for (int b = 0; b < 2; b++)
        if (bank_count[b] + burst.bank_accesses[w][b] > BANK_LIMIT)
          return 0;
      return 1;
    endfunction

    // The bank counts fall by one in every cycle of the engine, before the cycle's word adds to them.
    function automatic void bank_cycle();
      int slot;
      slot = int'(cycle % 100);
      for (int b = 0; b < 2; b++) begin
        if (bank_count[b] > 0)
          bank_count[b]--;
        bank_window[b] -= bank_recent[b][slot];
        bank_recent[b][slot] = 0;
      end
    endfunction

    function automatic void bank_take(burst_spec burst, int w);
      int slot;
      slot = int'(cycle % 100);
      for (int b = 0; b < 2; b++) begin
        bank_count[b] += burst.bank_accesses[w][b];
        bank_recent[b][slot] = burst.bank_accesses[w][b];
        bank_window[b] += burst.bank_accesses[w][b];
        if (bank_count[b] > bank_peak)
          bank_peak = bank_count[b];
        if (bank_window[b] > bank_window_peak)
          bank_window_peak = bank_window[b];
      end
    endfunction

    // Input slots that the pattern opens in a row from the current one on.
    function automatic int slots_ahead();
      int count;
      count = 0;
      while (count < 100 && slot_pattern[(pattern_position + 99 + count) % 100])
        count++;
      return count;
    endfunction

    function automatic int choose_port();
      int candidates[$];
      if (policy == POLICY_END_CLUSTER) begin
        // Words that end an SDU are held back until five ports have one, then sent in consecutive
        // cycles: those completing two output words first, as far as the backlog allows.
        int single[$];
        int double[$];
        int others[$];
        int run_left;
        for (int p = 0; p < PORTS; p++) begin
          bit member;
          if (!burst_eligible(feed[p]) || !fits_backlog(feed[p]))
            continue;
          member = 0;
          foreach (end_run_ports[i])
            if (end_run_ports[i] == p)
              member = 1;
          if (feed[p].ends[feed[p].next_word] == 0)
            others.push_back(p);
          else if (member)
            continue;
          else if (feed[p].completions[feed[p].next_word] >= 2)
            double.push_back(p);
          else
            single.push_back(p);
        end
        run_left = slots_ahead();
        if (end_run_ports.size() > 0 || (run_left >= 5 && backlog == 0 &&
                                         single.size() + ((double.size() < BACKLOG_LIMIT) ? double.size() : BACKLOG_LIMIT) >= 5)) begin
          if (double.size() > 0 && backlog < BACKLOG_LIMIT)
            return double[random.range(0, double.size() - 1)];
          if (single.size() > 0)
            return single[random.range(0, single.size() - 1)];
        end
        candidates = others;
        if (candidates.size() == 0) begin
          foreach (single[i]) candidates.push_back(single[i]);
          foreach (double[i]) candidates.push_back(double[i]);
        end
      end else if (policy == POLICY_SPLIT_CLUSTER) begin
        // Words that take two beats and complete one output word each raise the backlog by one. They
        // are held back until four ports have one, then sent in consecutive cycles, which takes the
        // backlog to its bound.
        int split[$];
        int others[$];
        int run_left;
        for (int p = 0; p < PORTS; p++) begin
          if (!burst_eligible(feed[p]) || !fits_backlog(feed[p]))
            continue;
          if (feed[p].beats[feed[p].next_word] == 2 && feed[p].completions[feed[p].next_word] == 1)
            split.push_back(p);
          else
            others.push_back(p);
        end
        run_left = slots_ahead();
        if (split.size() > 0 && (split_run > 0 ||
                                 (run_left >= BACKLOG_LIMIT && backlog == 0 && split.size() >= BACKLOG_LIMIT))) begin
          split_run++;
          if (split_run > longest_split_run)
            longest_split_run = split_run;
          if (backlog + 1 == BACKLOG_LIMIT)
            split_runs_at_bound++;
          return split[random.range(0, split.size() - 1)];
        end
        split_run = 0;
        candidates = others;
        if (candidates.size() == 0)
          candidates = split;
      end else if (policy == POLICY_ROUND_ROBIN) begin
        for (int k = 0; k < PORTS; k++) begin
          int port;
          port = (round_robin_next + k) % PORTS;
          if (burst_eligible(feed[port]) && fits_backlog(feed[port])) begin
            round_robin_next = (port + 1) % PORTS;
            return port;
          end
        end
      end else begin
        for (int p = 0; p < PORTS; p++)
          if (burst_eligible(feed[p]) && fits_backlog(feed[p]))
            candidates.push_back(p);
      end
      if (candidates.size() == 0)
        return -1;
      return candidates[random.range(0, candidates.size() - 1)];
    endfunction

    function automatic void refill_feeds();
      for (int p = 0; p < PORTS; p++) begin
        burst_spec burst;
        if (feed[p] != null || cycle < next_build[p])
          continue;
        if (next_directed[p].size() > 0) begin
          burst = next_directed[p].pop_front();
        end else if (feed_enabled[p] && descriptor_fifo.size() < pending_descriptors_limit) begin
          burst = source.next_burst(p);
          if (ploam_pending[p])
            burst.ploam = 0;
          if (burst.ploam)
            ploam_pending[p] = 1;
          build_burst(burst, random);
        end else begin
          continue;
        end
        if (shaping) begin
          plan_burst(burst);
          foreach (burst.words[w])
            if (backlog_rise(burst, w) > BACKLOG_LIMIT || burst.bank_accesses[w][0] > BANK_LIMIT ||
                burst.bank_accesses[w][1] > BANK_LIMIT)
              fail($sformatf("word %0d of a burst of port %0d cannot keep the arrival model alone (%0d output words, %0d beats, %0d and %0d residue accesses)",
                             w, p, burst.completions[w], burst.beats[w], burst.bank_accesses[w][0], burst.bank_accesses[w][1]));
        end
        queue_burst(burst);
        feed[p] = burst;
      end
    endfunction

    // Counts runs of words that end SDUs on five different ports in consecutive cycles.
    function automatic void note_sdu_end(int port, bit ends);
      bit repeated;
      if (!ends) begin
        end_run_ports.delete();
        return;
      end
      repeated = 0;
      foreach (end_run_ports[i])
        if (end_run_ports[i] == port)
          repeated = 1;
      if (repeated)
        end_run_ports.delete();
      end_run_ports.push_back(port);
      if (end_run_ports.size() == 5)
        clusters_of_five++;
      if (end_run_ports.size() > longest_end_run)
        longest_end_run = end_run_ports.size();
    endfunction

    function automatic void drive_idle();
      bit [63:0] value;
      value = noise.next();
      in_valid = 0;
      in_data = {4{value}};
      in_port = value[3:0];
      in_sob = value[4];
      in_eob = value[5];
    endfunction

    // REGISTER RING

    task automatic ring_send(input bit [7:0] bytes[8], output realtime time_first, output realtime time_last,
                             input int cut_after = 8);
      for (int i = 0; i < cut_after; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = bytes[i];
        @(posedge ring_clk);
        if (i == 0)
          time_first = $realtime;
        time_last = $realtime;
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = noise.byte8();
    endtask

    function automatic void make_request(output bit [7:0] bytes[8], input bit [1:0] op, input bit [5:0] hop,
                                         input bit [15:0] address, input bit [31:0] data, input bit [7:0] status = 0);
      if (op == OP_WRITE && hop == 0)
        kept_open[address] = 1;
      bytes[0] = {op, hop};
      bytes[1] = address[15:8];
      bytes[2] = address[7:0];
      bytes[3] = data[31:24];
      bytes[4] = data[23:16];
      bytes[5] = data[15:8];
      bytes[6] = data[7:0];
      bytes[7] = status;
    endfunction

    // One request to this node; waits for its response or for the watchdog.
    task automatic ring_access(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                               output bit answered, output bit [31:0] answer_data, output bit [7:0] status,
                               output realtime time_request, output realtime time_response);
      bit [7:0] bytes[8];
      realtime  time_first;
      make_request(bytes, op, 6'd0, address, data);
      ring_send(bytes, time_first, time_request);
      ring_requests++;
      answered = 0;
      answer_data = 0;
      status = 8'hFF;
      time_response = 0;
      for (int k = 0; k < 80 && !answered; k++) begin
        @(posedge ring_clk);
        #0.1;
        if (ring_received.size() > 0) begin
          ring_frame frame;
          frame = ring_received.pop_front();
          answered = 1;
          time_response = frame.time_first;
          answer_data = {frame.bytes[3], frame.bytes[4], frame.bytes[5], frame.bytes[6]};
          status = frame.bytes[7];
          if (frame.bytes[0][7:6] != OP_RESPONSE)
            fail($sformatf("ring answer to 0x%04h has op %0d", address, frame.bytes[0][7:6]));
          if ({frame.bytes[1], frame.bytes[2]} != address)
            fail($sformatf("ring answer to 0x%04h names 0x%02h%02h", address, frame.bytes[1], frame.bytes[2]));
          if (time_response - time_request > 64 * 10.0 + 0.5)
            fail($sformatf("ring answer to 0x%04h started %0.1f ns after the request", address,
                           time_response - time_request));
          if (op == OP_WRITE && answer_data != data)
            fail($sformatf("ring write answer to 0x%04h carries 0x%08h", address, answer_data));
        end
      end
    endtask

    function automatic void forget_kept(bit [15:0] address);
      if (address >= ADDRESS_PORT_BASE && address < ADDRESS_PORT_BASE + PORTS)
        kept_base_known[address - ADDRESS_PORT_BASE] = 0;
      if (address >= ADDRESS_CONTEXT && address < ADDRESS_CONTEXT + CONTEXTS)
        kept_entry_known[address - ADDRESS_CONTEXT] = 0;
    endfunction

    function automatic void note_write(bit [15:0] address, bit [31:0] value, realtime time_request, realtime time_response);
      if (address >= ADDRESS_PORT_BASE && address < ADDRESS_PORT_BASE + PORTS) begin
        kept_base[address - ADDRESS_PORT_BASE] = value[15:0];
        kept_base_known[address - ADDRESS_PORT_BASE] = 1;
      end
      if (address >= ADDRESS_CONTEXT && address < ADDRESS_CONTEXT + CONTEXTS) begin
        int index;
        index = address - ADDRESS_CONTEXT;
        // an enabled context that stays enabled keeps its handle and ONU-ID
        if (kept_entry_known[index] && kept_entry[index][16] && value[16]) begin
          kept_entry[index] = {kept_entry[index][31:17], 1'b1, kept_entry[index][15:0]};
        end else begin
          kept_entry_known[index] = kept_entry_known[index] || !value[16] || context_mode[index] != CONTEXT_UNKNOWN;
          kept_entry[index] = {4'h0, value[27:0]};
        end
      end
      if (kept_open.exists(address))
        kept_open.delete(address);
      write_address.push_back(address);
      write_value.push_back(value);
      write_request.push_back(time_request);
      write_response.push_back(time_response);
      if (address >= ADDRESS_PORT_BASE && address < ADDRESS_PORT_BASE + PORTS)
        planner.add_base_change(address - ADDRESS_PORT_BASE, value, 0, 0);
      if (address >= ADDRESS_CONTEXT && address < ADDRESS_CONTEXT + CONTEXTS) begin
        int index;
        index = address - ADDRESS_CONTEXT;
        planner.context_write(index, value, 0, 0);
        // the handle of an enabled context that stays enabled is kept
        if (!(context_mode[index] == CONTEXT_ENABLED && value[16])) begin
          context_handle[index] = value[15:0];
          handle_owner[value[15:0]] = index;
        end
        context_mode[index] = value[16] ? CONTEXT_ENABLED : CONTEXT_DISABLED;
      end
    endfunction

    task automatic ring_write(bit [15:0] address, bit [31:0] value, bit [7:0] expected_status = 8'h00);
      bit answered;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      ring_access(OP_WRITE, address, value, answered, answer, status, time_request, time_response);
      if (!answered)
        fail($sformatf("no ring answer to the write of 0x%04h", address));
      else if (status != expected_status)
        fail($sformatf("ring write of 0x%04h: status 0x%02h, expected 0x%02h", address, status, expected_status));
      if (answered && status == 8'h00)
        note_write(address, value, time_request, time_response);
    endtask

    task automatic ring_read(input bit [15:0] address, output bit [31:0] value, input bit [7:0] expected_status = 8'h00);
      bit answered;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      ring_access(OP_READ, address, 0, answered, value, status, time_request, time_response);
      if (!answered)
        fail($sformatf("no ring answer to the read of 0x%04h", address));
      else if (status != expected_status)
        fail($sformatf("ring read of 0x%04h: status 0x%02h, expected 0x%02h", address, status, expected_status));
    endtask

    task automatic ring_expect(bit [15:0] address, bit [31:0] expected);
      bit [31:0] value;
      ring_read(address, value);
      if (value != expected)
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value, expected));
    endtask

    // A counter read during traffic, checked later against the model's counts around it.
    task automatic ring_counter_sample(int index);
      bit answered;
      bit [31:0] value;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      counter_read read;
      ring_access(OP_READ, ADDRESS_COUNTER + 16'(index), 0, answered, value, status, time_request, time_response);
      if (!answered || status != 0) begin
        fail($sformatf("counter %0d read during traffic failed", index));
        return;
      end
      read = new();
      read.index = index;
      read.time_low = time_request - 40 * core_period;
      read.time_high = time_response;
      read.observed = value;
      counter_reads.push_back(read);
    endtask

    // A frame for another node, passed on one ring cycle later.
    task automatic ring_pass(bit [1:0] op, bit [5:0] hop, bit [15:0] address, bit [31:0] data, bit [7:0] status);
      bit [7:0] bytes[8];
      bit [7:0] expected[8];
      realtime time_first;
      realtime time_last;
      bit seen;
      make_request(bytes, op, hop, address, data, status);
      expected = bytes;
      if (op == OP_READ || op == OP_WRITE)
        expected[0] = {op, hop - 6'd1};
      ring_send(bytes, time_first, time_last);
      seen = 0;
      for (int k = 0; k < 20 && !seen; k++) begin
        @(posedge ring_clk);
        #0.1;
        if (ring_received.size() > 0) begin
          ring_frame frame;
          frame = ring_received.pop_front();
          seen = 1;
          if (frame.bytes != expected)
            fail($sformatf("passed ring frame op %0d hop %0d changed", op, hop));
          if (frame.time_first - time_first < 9.5 || frame.time_first - time_first > 10.5)
            fail($sformatf("passed ring frame left %0.1f ns after it arrived", frame.time_first - time_first));
        end
      end
      if (!seen)
        fail($sformatf("ring frame op %0d hop %0d was not passed on", op, hop));
    endtask

    // PROVISIONING

    function automatic bit [15:0] first_handle(int index);
      return 16'(index * 40503 + 16'h2B3D);
    endfunction

    // A context whose enable is unknown is disabled first, since an enabled context keeps its handle and
    // ONU-ID. A negative ONU leaves the context without one.
    // A context that this test has not written yet and that an earlier test of the simulation left as
    // wanted is not written again, and one left disabled needs no disable first.
    task automatic write_context(int index, bit [15:0] handle, bit enable, int onu = -1);
      bit [31:0] value;
      value = {4'h0, onu >= 0, (onu >= 0) ? 10'(onu) : 10'h0, enable, handle};
      if (context_mode[index] == CONTEXT_UNKNOWN && kept_entry_known[index] && kept_entry[index] == value) begin
        context_mode[index] = enable ? CONTEXT_ENABLED : CONTEXT_DISABLED;
        context_handle[index] = handle;
        handle_owner[handle] = index;
        return;
      end
      if (enable && context_mode[index] == CONTEXT_UNKNOWN && !(kept_entry_known[index] && !kept_entry[index][16])) begin
        value[16] = 0;
        ring_write(ADDRESS_CONTEXT + 16'(index), value);
        value[16] = 1;
      end
      ring_write(ADDRESS_CONTEXT + 16'(index), value);
    endtask

    task automatic write_base(int port, bit [15:0] base);
      port_base[port] = base;
      if (kept_base_known[port] && kept_base[port] == base)
        return;
      ring_write(ADDRESS_PORT_BASE + 16'(port), {16'h0, base});
    endtask

    // The base of a port for every test of one seed, so that the tests of one simulation share it.
    function automatic bit [15:0] seed_base(int port);
      random_source draw;
      draw = new(longint'(seed) * 104729 + port * 7 + 3);
      return 16'(draw.range(16'h0100, 16'hF000));
    endfunction

    // Port bases for every port, and the listed context numbers of every port enabled with streams.
    task automatic provision(int ids[$]);
      bit [31:0] value;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      for (int p = 0; p < PORTS; p++)
        write_base(p, seed_base(p));
      for (int p = 0; p < PORTS; p++)
        foreach (ids[i]) begin
          int index;
          index = p * CONTEXTS_PER_PORT + ids[i];
          write_context(index, first_handle(index), 1);
          source.add_stream(p, index, port_base[p] + 16'(ids[i]));
        end
      for (int p = 0; p < PORTS; p++)
        if (!kept_base_known[p] || kept_base[p] != port_base[p])
          fail($sformatf("base of port %0d not provisioned", p));
      ring_expect(ADDRESS_PORT_BASE + 16'd5, {16'h0, port_base[5]});
      ring_expect(ADDRESS_CONTEXT + 16'(5 * CONTEXTS_PER_PORT + ids[0]),
                  {15'h0, 1'b1, context_handle[5 * CONTEXTS_PER_PORT + ids[0]]});
    endtask

    // WAITING AND DIRECTED WORDS

    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    function automatic bit traffic_pending();
      if (direct_data.size() > 0 || descriptor_fifo.size() > 0)
        return 1;
      for (int p = 0; p < PORTS; p++)
        if (feed[p] != null || next_directed[p].size() > 0)
          return 1;
      return 0;
    endfunction

    // Stops the random feeds and waits until the block has sent everything.
    task automatic drain(int quiet_cycles = 200);
      int quiet;
      for (int p = 0; p < PORTS; p++)
        feed_enabled[p] = 0;
      while (traffic_pending())
        @(posedge core_clk);
      quiet = 0;
      while (quiet < quiet_cycles) begin
        @(posedge core_clk);
        if (pb_valid || dbru_valid || ploam_valid)
          quiet = 0;
        else
          quiet++;
      end
    endtask

    task automatic push_direct(int port, bit [255:0] data, bit sob, bit eob, int gap);
      direct_port.push_back(port);
      direct_data.push_back(data);
      direct_sob.push_back(sob);
      direct_eob.push_back(eob);
      direct_gap.push_back(gap);
    endtask

    // Sends a built burst's descriptors, waits until they are taken, then presents its words with the given gap.
    task automatic send_burst_now(burst_spec burst, int gap = 0);
      queue_burst(burst);
      while (burst.descriptors_taken < burst.descriptors.size())
        @(posedge core_clk);
      wait_cycles(descriptor_margin);
      foreach (burst.words[w])
        push_direct(burst.port, burst.words[w], burst.word_sob[w], burst.word_eob[w], (w == 0) ? 0 : gap);
    endtask

    task automatic wait_direct();
      while (direct_data.size() > 0)
        @(posedge core_clk);
      @(posedge core_clk);
    endtask

    // RESETS

    task automatic core_reset(realtime length);
      #(0.37);
      core_rst_n = 0;
      #(length);
      core_rst_n = 1;
    endtask

    task automatic ring_reset(realtime length);
      #(1.3);
      ring_rst_n = 0;
      #(length);
      ring_rst_n = 1;
    endtask

    // END-OF-RUN CHECKS

    task automatic read_counters();
      for (int n = 0; n < COUNTERS; n++)
        ring_read(ADDRESS_COUNTER + 16'(n), final_counters[n]);
    endtask

    // The bwm_room sample of a cycle shows the queues after the events of the cycles before it.
    function automatic void check_room_until(xgtc_model model, longint last, ref longint checked);
      for (longint c = checked + 1; c <= last; c++)
        if (c >= room_first && c - room_first < room_log.size() && room_log[c - room_first][16])
          model.check_room(c, room_log[c - room_first][15:0]);
      if (last > checked)
        checked = last;
    endfunction

    // Context writes take effect in the event order at the last byte of their request. A PORT_BASE write
    // leaves the old base in force for words before the ring cycle that carries its last byte.
    function automatic xgtc_model build_model(bit dropped_words[int]);
      xgtc_model model = new();
      model_event writes[$];
      int next_write;
      longint room_checked;
      model.period = core_period;
      foreach (write_address[i]) begin
        bit [15:0] address;
        address = write_address[i];
        if (address >= ADDRESS_PORT_BASE && address < ADDRESS_PORT_BASE + PORTS)
          model.add_base_change(address - ADDRESS_PORT_BASE, write_value[i], write_request[i] - RING_PERIOD,
                                write_response[i], base_switch.exists(i) ? base_switch[i] : -1, i);
        if (address >= ADDRESS_CONTEXT && address < ADDRESS_CONTEXT + CONTEXTS) begin
          model_event e;
          e = new();
          e.kind = EV_CONTEXT_WRITE;
          e.context_index = address - ADDRESS_CONTEXT;
          e.value = write_value[i];
          e.time_at = write_request[i];
          e.time_end = write_response[i];
          writes.push_back(e);
        end
      end
      writes.sort with (item.time_at);
      foreach (counter_reads[i]) begin
        counter_reads[i].low_taken = 0;
        counter_reads[i].high_taken = 0;
        model.reads.push_back(counter_reads[i]);
      end
      model.dropped = dropped_words;
      model.epoch = 0;
      model.due_checks = 1;
      next_write = 0;
      room_checked = 0;
      foreach (events[i]) begin
        while (next_write < writes.size() && writes[next_write].time_at < events[i].time_at)
          void'(model.apply(writes[next_write++]));
        if (events[i].cycle > 0)
          check_room_until(model, events[i].cycle, room_checked);
        void'(model.apply(events[i]));
      end
      while (next_write < writes.size())
        void'(model.apply(writes[next_write++]));
      check_room_until(model, cycle, room_checked);
      model.finish_counter_snapshots();
      return model;
    endfunction

    function automatic bit contains(bit [7:0] stream[$], bit [7:0] part[$]);
      for (int start = 0; start + part.size() <= stream.size(); start++) begin
        int k;
        k = 0;
        while (k < part.size() && stream[start + k] == part[k])
          k++;
        if (k == part.size())
          return 1;
      end
      return 0;
    endfunction

    // Credits are withheld over the whole of a stall window, so once the skid buffer is full every later word
    // of the window is dropped. The words_dropped counter read around the window gives the number, and the
    // dropped words are the last ones of the window.
    function automatic void window_drops(output bit dropped_words[int]);
      dropped_words.delete();
      foreach (drop_window_first[w]) begin
        int size;
        size = drop_window_last[w] - drop_window_first[w] + 1;
        $display("stall window %0d, words %0d to %0d: %0d dropped by the counter", w, drop_window_first[w],
                 drop_window_last[w], drop_window_count[w]);
        if (drop_window_count[w] > size || drop_window_count[w] < 0) begin
          fail($sformatf("stall window %0d: %0d words dropped of %0d presented", w, drop_window_count[w], size));
          continue;
        end
        for (int n = drop_window_last[w] - drop_window_count[w] + 1; n <= drop_window_last[w]; n++)
          dropped_words[n] = 1;
      end
    endfunction

    // The payload bytes that came out in the last epoch, per context.
    function automatic void output_streams(ref byte_stream streams[int]);
      foreach (observed[i]) begin
        int owner;
        if (observed[i].epoch != bench_epoch || !handle_owner.exists(observed[i].handle))
          continue;
        owner = handle_owner[observed[i].handle];
        if (!streams.exists(owner))
          streams[owner] = new();
        for (int b = 0; b < observed[i].bytes && b < 32; b++)
          streams[owner].bytes.push_back(observed[i].data[255 - 8 * b -: 8]);
      end
    endfunction

    // No payload of a word taken as dropped may come out (segments shorter than four bytes tell nothing).
    function automatic void check_dropped_payload(xgtc_model model);
      byte_stream streams[int];
      output_streams(streams);
      foreach (events[i]) begin
        if (events[i].kind != EV_WORD || !model.dropped.exists(events[i].number))
          continue;
        foreach (events[i].segments[k]) begin
          word_action segment;
          segment = events[i].segments[k];
          if (segment.bytes.size() >= 4 && streams.exists(segment.context_index) &&
              contains(streams[segment.context_index].bytes, segment.bytes))
            fail($sformatf("payload of input word %0d (cycle %0d, context %0d) came out, but the word is counted as dropped",
                           events[i].number, events[i].cycle, segment.context_index));
        end
      end
    endfunction

    // +show_windows lists every word of the stall windows with its segments and whether their bytes came out.
    function automatic void show_windows(xgtc_model model);
      byte_stream streams[int];
      output_streams(streams);
      foreach (events[i])
        if (events[i].kind == EV_WORD)
          foreach (drop_window_first[w])
            if (events[i].number >= drop_window_first[w] && events[i].number <= drop_window_last[w]) begin
              string line;
              line = $sformatf("window %0d word %0d port %0d dropped %0d:", w, events[i].number, events[i].port,
                               model.dropped.exists(events[i].number));
              foreach (events[i].segments[k])
                line = $sformatf("%s context %0d %0d bytes sof %0d eof %0d lf %0d seen %0d;", line,
                                 events[i].segments[k].context_index, events[i].segments[k].bytes.size(),
                                 events[i].segments[k].sof, events[i].segments[k].eof, events[i].segments[k].lf,
                                 streams.exists(events[i].segments[k].context_index) &&
                                 contains(streams[events[i].segments[k].context_index].bytes, events[i].segments[k].bytes));
              $display("%s", line);
            end
    endfunction

    // Where a drop comes from the reassembly and not from a credit stall, the dropped words are read from
    // the output: a word of the stretch is dropped when none of its segments of four bytes or more came out.
    // The stretch must end no SDU, so that no residue of a kept word is discarded by a later drop.
    function automatic void infer_drops(xgtc_model model, ref bit dropped_words[int]);
      byte_stream streams[int];
      int count;
      output_streams(streams);
      count = 0;
      foreach (events[i]) begin
        bit seen;
        bit judged;
        if (events[i].kind != EV_WORD || events[i].number < inferred_first || events[i].number > inferred_last)
          continue;
        seen = 0;
        judged = 0;
        foreach (events[i].segments[k])
          if (events[i].segments[k].bytes.size() >= 4) begin
            judged = 1;
            if (streams.exists(events[i].segments[k].context_index) &&
                contains(streams[events[i].segments[k].context_index].bytes, events[i].segments[k].bytes))
              seen = 1;
          end
        if (!judged)
          fail($sformatf("input word %0d (cycle %0d) carries no segment to tell whether it was dropped",
                         events[i].number, events[i].cycle));
        else if (!seen) begin
          dropped_words[events[i].number] = 1;
          count++;
          if (count <= 8)
            $display("input word %0d of port %0d in cycle %0d dropped", events[i].number, events[i].port, events[i].cycle);
        end
      end
      $display("words %0d to %0d: %0d dropped, read from the output", inferred_first, inferred_last, count);
    endfunction

    // Frames whose header word arrived while a PORT_BASE write was under way may use either base, and the
    // write takes effect at one point in the port's order of frames. That point is read from the output, at
    // the first such frame whose payload came out whole on its context under the new base, and the model is
    // built again with it. A frame of an SDU that ended with it must come out whole on one of the two contexts,
    // and no frame may take the old base after one took the new. Frames of dropped words tell nothing.
    function automatic bit decide_base_switches(xgtc_model model);
      byte_stream streams[int];
      bit decided;
      output_streams(streams);
      decided = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (model.ports[p].base_changes[j]) begin
          setting_change change;
          int first_new;
          change = model.ports[p].base_changes[j];
          if (change.frames.size() == 0 || change.switch_serial >= 0 || change.write_index < 0)
            continue;
          first_new = -1;
          foreach (change.frames[f]) begin
            base_frame frame;
            bit found[2];
            bit lost;
            string name;
            frame = change.frames[f];
            lost = 0;
            for (int w = frame.word; w <= frame.last_word; w++)
              if (model.dropped.exists(w))
                lost = 1;
            if (lost)
              continue;
            foreach (found[k])
              found[k] = frame.targets[k] >= 0 && streams.exists(frame.targets[k]) &&
                         contains(streams[frame.targets[k]].bytes, frame.bytes);
            name = case_of(frame.targets[found[1] ? 1 : 0], frame.cycle);

            // +show_base lists the frames inside each write, timed from the start of the request's last ring cycle
            if ($test$plusargs("show_base"))
              $display("frame %0d at %0.1f ns, Port-ID %04h, words %0d to %0d, %0d bytes, lf %0d: context %0d %0s, context %0d %0s",
                       frame.serial, frame.time_at - change.time_request, frame.port_id, frame.word, frame.last_word,
                       frame.bytes.size(), frame.lf, frame.targets[0], found[0] ? "found" : "not found",
                       frame.targets[1], found[1] ? "found" : "not found");

            if (found[1] && !found[0] && first_new < 0)
              first_new = f;
            if (found[0] && !found[1] && first_new >= 0)
              fail_in_case(name, $sformatf("frame of Port-ID %04h in input word %0d (cycle %0d) took the old base of port %0d after the frame in word %0d took the new one",
                                           frame.port_id, frame.word, frame.cycle, p, change.frames[first_new].word));
            if (!found[0] && !found[1] && frame.lf && frame.targets[0] >= 0 && frame.targets[1] >= 0)
              fail_in_case(name, $sformatf("frame of Port-ID %04h in input words %0d to %0d (cycle %0d) came out whole on neither context %0d nor %0d around a PORT_BASE write",
                                           frame.port_id, frame.word, frame.last_word, frame.cycle, frame.targets[0],
                                           frame.targets[1]));
          end
          if (first_new >= 0)
            base_switch[change.write_index] = change.frames[first_new].serial;
          else
            base_switch[change.write_index] = change.frames[change.frames.size() - 1].serial + 1;
          decided = 1;

          // the write took effect between the header word of the frame before and the word with its rest
          if (first_new > 0) begin
            base_frame previous;
            previous = change.frames[first_new - 1];
            if (previous.word < previous.last_word && change.frames[first_new].word == previous.last_word)
              base_splits_reached++;
          end
          $display("PORT_BASE write of port %0d to %04h: %0d frames inside, the first on the new base in word %0d", p,
                   change.value[15:0], change.frames.size(), (first_new >= 0) ? change.frames[first_new].word : -1);
        end
      return decided;
    endfunction

    function automatic xgtc_model replay();
      bit dropped_words[int];
      xgtc_model model;
      window_drops(dropped_words);
      model = build_model(dropped_words);
      if (decide_base_switches(model))
        model = build_model(dropped_words);
      if (base_split_needed)
        $display("PORT_BASE writes between the header word of a frame and the word with its rest: %0d",
                 base_splits_reached);
      if (base_split_needed && base_splits_reached == 0)
        fail("no PORT_BASE write took effect between the header word of a frame and the word with its rest");
      if (inferred_first >= 0) begin
        infer_drops(model, dropped_words);
        model = build_model(dropped_words);
      end
      if (drop_window_first.size() > 0)
        check_dropped_payload(model);
      if ($test$plusargs("show_windows"))
        show_windows(model);
      if (final_counters[CNT_WORDS_DROPPED] != 32'(dropped_words.size()))
        fail($sformatf("words_dropped reads %0d, %0d counted in the stall windows", final_counters[CNT_WORDS_DROPPED],
                       dropped_words.size()));
      return model;
    endfunction

    function automatic bit words_equal(output_word expected, observed_word seen, output string why);
      why = "";
      if (seen.bytes != expected.bytes) why = $sformatf("%s bytes %0d/%0d", why, seen.bytes, expected.bytes);
      if (seen.sop != expected.sop) why = $sformatf("%s sop %0d/%0d", why, seen.sop, expected.sop);
      if (seen.eop != expected.eop) why = $sformatf("%s eop %0d/%0d", why, seen.eop, expected.eop);
      if (seen.err != expected.err && !expected.err_either) why = $sformatf("%s err %0d/%0d", why, seen.err, expected.err);
      if (seen.key != expected.key) why = $sformatf("%s key %0d/%0d", why, seen.key, expected.key);
      if (seen.handle != expected.handle)
        why = $sformatf("%s handle %04h/%04h", why, seen.handle, expected.handle);
      for (int b = 0; b < expected.bytes && b < 32; b++)
        if (seen.data[255 - 8 * b -: 8] != expected.data[255 - 8 * b -: 8]) begin
          why = $sformatf("%s data byte %0d %02h/%02h", why, b, seen.data[255 - 8 * b -: 8],
                          expected.data[255 - 8 * b -: 8]);
          break;
        end
      return why == "";
    endfunction

    task automatic check_outputs(xgtc_model model, ref bit not_carried[int]);
      observed_word by_context[CONTEXTS][$];
      bit group_marked[int];
      int final_epoch;
      int shown_context;
      int shown_latency;
      final_epoch = bench_epoch;

      foreach (observed[i]) begin
        if (!handle_owner.exists(observed[i].handle)) begin
          fail($sformatf("output word at cycle %0d has unknown handle %04h", observed[i].cycle, observed[i].handle));
          continue;
        end
        by_context[handle_owner[observed[i].handle]].push_back(observed[i]);
      end

      // +show_context=N lists the words of one context, seen and expected
      if ($value$plusargs("show_context=%d", shown_context) && shown_context >= 0 && shown_context < CONTEXTS) begin
        foreach (model.contexts[shown_context].words[i])
          $display("expected %0d: epoch %0d bytes %0d sop %0d eop %0d err %0d key %0d handle %04h input cycle %0d%s", i,
                   model.contexts[shown_context].words[i].epoch, model.contexts[shown_context].words[i].bytes,
                   model.contexts[shown_context].words[i].sop, model.contexts[shown_context].words[i].eop,
                   model.contexts[shown_context].words[i].err, model.contexts[shown_context].words[i].key,
                   model.contexts[shown_context].words[i].handle, model.contexts[shown_context].words[i].complete_cycle,
                   model.contexts[shown_context].words[i].owed ? " owed" : "");
        foreach (by_context[shown_context][i])
          $display("seen %0d: epoch %0d bytes %0d sop %0d eop %0d err %0d key %0d handle %04h output cycle %0d", i,
                   by_context[shown_context][i].epoch, by_context[shown_context][i].bytes, by_context[shown_context][i].sop,
                   by_context[shown_context][i].eop, by_context[shown_context][i].err, by_context[shown_context][i].key,
                   by_context[shown_context][i].handle, by_context[shown_context][i].cycle);
      end

      max_latency = 0;
      latency_words = 0;
      stalled_words = 0;
      worst_input_cycle = 0;
      worst_output_cycle = 0;
      // +show_latency=N lists every timed word of N cycles or more
      if (!$value$plusargs("show_latency=%d", shown_latency))
        shown_latency = -1;
      group_marked.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        int seen_index;
        int shown;
        bit owed_last;
        seen_index = 0;
        shown = 0;
        for (int e = 1; e <= final_epoch; e++) begin
          output_word expected[$];
          observed_word seen[$];
          foreach (model.contexts[c].words[i])
            if (model.contexts[c].words[i].epoch == e)
              expected.push_back(model.contexts[c].words[i]);
          foreach (by_context[c][i])
            if (by_context[c][i].epoch == e)
              seen.push_back(by_context[c][i]);
          // A close word still owed at the end of the run comes with the context's next merge, so it may be missing.
          owed_last = expected.size() > 0 && expected[expected.size() - 1].owed && !expected[expected.size() - 1].forced;
          if (seen.size() > expected.size() ||
              (e == final_epoch && seen.size() != expected.size() && !(owed_last && seen.size() == expected.size() - 1))) begin
            fail_in_case(case_of(c, (expected.size() > 0) ? expected[expected.size() - 1].complete_cycle : 0),
                         $sformatf("context %0d epoch %0d: %0d words seen, %0d expected", c, e, seen.size(),
                                   expected.size()));
          end
          for (int i = 0; i < expected.size(); i++) begin
            string why;
            if (i >= seen.size()) begin
              foreach (expected[i].sources[s])
                not_carried[expected[i].sources[s]] = 1;
              continue;
            end
            if (expected[i].eop && expected[i].either_group > 0)
              group_marked[expected[i].either_group] = (group_marked.exists(expected[i].either_group) &&
                                                        group_marked[expected[i].either_group]) || seen[i].err;
            if (!words_equal(expected[i], seen[i], why)) begin
              string name;
              foreach (expected[i].sources[s])
                not_carried[expected[i].sources[s]] = 1;
              name = case_of(c, expected[i].complete_cycle);
              if (shown < 2) begin
                fail_in_case(name, $sformatf("context %0d epoch %0d word %0d (input cycle %0d, output cycle %0d):%s", c, e,
                                             i, expected[i].complete_cycle, seen[i].cycle, why));
              end else begin
                errors++;
                if (name != "")
                  failed_case[name] = 1;
              end
              shown++;
            end else if (e == final_epoch && !seen[i].stalled && expected[i].timed) begin
              bit stalled;
              int latency;
              stalled = 0;
              for (longint k = expected[i].complete_cycle; k <= seen[i].cycle; k++)
                if (stall_flag.exists(k))
                  stalled = 1;
              latency = int'(seen[i].cycle - expected[i].complete_cycle);
              if (stalled) begin
                stalled_words++;
              end else begin
                latency_words++;
                if (latency > max_latency) begin
                  max_latency = latency;
                  worst_input_cycle = expected[i].complete_cycle;
                  worst_output_cycle = seen[i].cycle;
                end
                if (shown_latency >= 0 && latency >= shown_latency)
                  $display("context %0d word %0d: input cycle %0d, output cycle %0d, %0d cycles", c, i,
                           expected[i].complete_cycle, seen[i].cycle, latency);
              end
            end
          end
        end
        if (shown > 2)
          $display("context %0d: %0d output words differ in all", c, shown);
      end

      // a sweep that a frame of another ONU met owes one of the next two SDUs of the context pb_err
      foreach (group_marked[g])
        if (!group_marked[g] && !model.group_met.exists(g) && !model.group_open(g))
          fail($sformatf("neither SDU around a sweep (group %0d) ended with pb_err", g));
    endtask

    task automatic check_reports(xgtc_model model);
      int final_epoch;
      final_epoch = bench_epoch;
      for (int e = 1; e <= final_epoch; e++) begin
        bit [47:0] expected[$];
        bit [47:0] seen[$];
        foreach (model.report_data[i])
          if (model.report_epoch[i] == e)
            expected.push_back(model.report_data[i]);
        foreach (reports_seen[i])
          if (reports_seen_epoch[i] == e)
            seen.push_back(reports_seen[i]);
        if (seen.size() > expected.size() || (e == final_epoch && seen.size() != expected.size()))
          fail($sformatf("epoch %0d: %0d DBRu reports seen, %0d expected", e, seen.size(), expected.size()));
        for (int i = 0; i < seen.size() && i < expected.size(); i++)
          if (seen[i] != expected[i]) begin
            fail($sformatf("DBRu report %0d of epoch %0d: %012h, expected %012h", i, e, seen[i], expected[i]));
            break;
          end
      end
    endtask

    task automatic check_messages(xgtc_model model);
      int final_epoch;
      final_epoch = bench_epoch;
      for (int p = 0; p < PORTS; p++)
        for (int e = 1; e <= final_epoch; e++) begin
          ploam_message expected[$];
          int seen[$];
          foreach (model.ports[p].messages[i])
            if (model.ports[p].messages[i].epoch == e)
              expected.push_back(model.ports[p].messages[i]);
          foreach (ploam_seen_port[i])
            if (ploam_seen_port[i] == p && ploam_seen_epoch[i] == e)
              seen.push_back(i);
          if (seen.size() > expected.size() || (e == final_epoch && seen.size() != expected.size()))
            fail($sformatf("port %0d epoch %0d: %0d PLOAMu messages seen, %0d expected", p, e, seen.size(),
                           expected.size()));
          for (int i = 0; i < seen.size() && i < expected.size(); i++)
            for (int b = 0; b < 48; b++)
              if (ploam_seen_bytes[seen[i]][b] != expected[i].bytes[b]) begin
                fail($sformatf("PLOAMu message %0d of port %0d, byte %0d: %02h, expected %02h", i, p, b,
                               ploam_seen_bytes[seen[i]][b], expected[i].bytes[b]));
                break;
              end
        end
    endtask

    task automatic check_counters(xgtc_model model);
      for (int n = 0; n < COUNTERS; n++)
        if (model.either[n] > 0) begin
          if (final_counters[n] < 32'(model.counters[n]) || final_counters[n] > 32'(model.counters[n] + model.either[n]))
            fail($sformatf("counter %s reads %0d, expected %0d to %0d", counter_name(n), final_counters[n], model.counters[n],
                           model.counters[n] + model.either[n]));
        end else if (final_counters[n] != 32'(model.counters[n])) begin
          fail($sformatf("counter %s reads %0d, expected %0d", counter_name(n), final_counters[n], model.counters[n]));
        end
      foreach (model.reads[i]) begin
        counter_read read;
        read = model.reads[i];
        if (read.observed < 32'(read.low) || read.observed > 32'(read.high))
          fail($sformatf("counter %s read %0d during traffic, expected %0d to %0d", counter_name(read.index),
                         read.observed, read.low, read.high));
      end
    endtask

    // Every SDU that the traffic source completed must leave, whole and in order.
    task automatic compare_with_source(xgtc_model model);
      for (int p = 0; p < PORTS; p++)
        foreach (source.streams[p][s]) begin
          context_stream stream;
          bit [7:0] current[$];
          int count;
          stream = source.streams[p][s];
          count = 0;
          foreach (model.contexts[stream.index].words[w]) begin
            output_word word;
            word = model.contexts[stream.index].words[w];
            for (int b = 0; b < word.bytes; b++)
              current.push_back(word.data[255 - 8 * b -: 8]);
            if (word.eop) begin
              if (count >= stream.sent.size() || stream.sent[count] != current)
                fail($sformatf("model and traffic source disagree on SDU %0d of context %0d", count, stream.index));
              count++;
              current.delete();
            end
          end
          if (count != stream.sent.size())
            fail($sformatf("context %0d: model ends %0d SDUs, source sent %0d", stream.index, count, stream.sent.size()));
        end
    endtask

    // A case that needs a kept word followed by a dropped one fails when no trial gave that order. A kept
    // word of -1 asks for the drop alone.
    function automatic void check_reached(xgtc_model model);
      bit reached[string];
      foreach (reach_name[k]) begin
        if (!reached.exists(reach_name[k]))
          reached[reach_name[k]] = 0;
        if (!model.dropped.exists(reach_kept[k]) && model.dropped.exists(reach_dropped[k]))
          reached[reach_name[k]] = 1;
      end
      foreach (reached[name])
        if (!reached[name])
          fail_in_case(name, "no trial gave the order of kept and dropped words that the case needs");
    endfunction

    task automatic finish_run();
      xgtc_model model;
      bit not_carried[int];
      block_logging = 0;
      read_counters();
      if (ring_received.size() != 0)
        fail($sformatf("%0d unexpected ring frames", ring_received.size()));
      model = replay();
      if (model.provisioning_conflicts != 0)
        fail($sformatf("%0d frames fell inside a provisioning change (traffic not held)", model.provisioning_conflicts));
      foreach (model.complaints[i])
        if (i < 20)
          fail(model.complaints[i]);
      if (model.complaints.size() > 20)
        fail($sformatf("%0d more block time and room mismatches", model.complaints.size() - 20));
      check_outputs(model, not_carried);
      check_reports(model);
      check_messages(model);
      check_counters(model);
      if (check_generator)
        compare_with_source(model);

      $display("words %0d, output words %0d, DBRu reports %0d, PLOAMu messages %0d, ring requests %0d",
               words_logged, observed.size(), reports_seen.size(), ploam_seen_port.size(), ring_requests);
      for (int n = 0; n < COUNTERS; n++)
        $display("counter %-20s %0d", counter_name(n), final_counters[n]);
      $display("latency: %0d words, max %0d cycles (input cycle %0d, output cycle %0d), %0d words with a credit stall; backlog peak %0d, missed slots %0d",
               latency_words, max_latency, worst_input_cycle, worst_output_cycle, stalled_words, backlog_peak,
               slots_missed);

      if (latency_limit > 0 && max_latency > latency_limit)
        fail($sformatf("latency %0d cycles, limit %0d", max_latency, latency_limit));

      check_reached(model);

      if (print_figures) begin
        int carried;
        int load;
        carried = 0;
        foreach (word_cycle[n])
          if (word_cycle[n] >= load_window_start && word_cycle[n] < load_window_start + load_window_cycles &&
              !not_carried.exists(n) && !model.dropped.exists(n))
            carried++;
        load = carried * 100 / load_window_cycles;
        $display("window of %0d cycles from cycle %0d: %0d words carried, %0d slots without a word",
                 load_window_cycles, load_window_start, carried, window_slots_missed);
        $display("FIGURE max_latency_cycles %0d", max_latency);
        $display("FIGURE sustained_load_pct %0d", load);
        if (load < 62)
          fail($sformatf("sustained load %0d%%, below 62%%", load));
      end

      // A failed test ends the run, and the tests after it in the run are not started.
      if (errors == 0) begin
        $display("test %s passed at %0.1f ns", test_name, $realtime);
      end else begin
        string cases;
        cases = "";
        foreach (failed_case[name])
          cases = {cases, (cases == "") ? "; in " : ", ", name};
        $display("BENCH FAIL test=%s: %0d mismatches%s", test_name, errors, cases);
        $error("testbench found %0d mismatches", errors);
        $finish;
      end
    endtask

    // TEST HELPERS

    // Replaces the traffic source's streams by the listed context numbers of every port.
    function automatic void use_streams(int ids[$]);
      for (int p = 0; p < PORTS; p++) begin
        source.streams[p].delete();
        source.last_stream[p] = -1;
        source.frame_stream[p] = -1;
        source.port_base[p] = port_base[p];
        foreach (ids[i])
          source.add_stream(p, p * CONTEXTS_PER_PORT + ids[i], port_base[p] + 16'(ids[i]));
      end
    endfunction

    function automatic void feeds_on(int first = 0, int last = PORTS - 1);
      for (int p = first; p <= last; p++)
        feed_enabled[p] = 1;
      engine_on = 1;
    endfunction

    function automatic void feeds_off(int first = 0, int last = PORTS - 1);
      for (int p = first; p <= last; p++)
        feed_enabled[p] = 0;
    endfunction

    // Waits until a port has presented its last burst and the margin after it has passed.
    task automatic wait_port_quiet(int port);
      feed_enabled[port] = 0;
      while (feed[port] != null || next_directed[port].size() > 0)
        @(posedge core_clk);
      wait_cycles(build_margin + 20);
    endtask

    function automatic frame_spec data_frame(int port, int id, int length, bit lf, bit [1:0] key = 0);
      frame_spec frame = new();
      frame.port_id = port_base[port] + 16'(id);
      frame.key = key;
      frame.lf = lf;
      frame.length = length;
      frame.length_override = -1;
      for (int b = 0; b < length; b++)
        frame.payload.push_back(random.byte8());
      return frame;
    endfunction

    function automatic burst_spec empty_burst(int port, bit [9:0] onu);
      burst_spec burst = new();
      burst.port = port;
      burst.onu = onu;
      burst.indication = 9'(random.range(0, 511));
      for (int b = 0; b < 48; b++)
        burst.ploam_bytes[b] = random.byte8();
      return burst;
    endfunction

    function automatic allocation_spec frames_allocation(frame_spec frames[$], bit dbru = 0, int grant = 0);
      allocation_spec allocation = new();
      allocation.alloc_id = 14'(random.range(1, 16000));
      allocation.dbru = dbru;
      allocation.bufocc = {random.byte8(), random.byte8(), random.byte8()};
      allocation.frames = frames;
      allocation.grant = grant;
      allocation.fill_idle = 1;
      return allocation;
    endfunction

    function automatic burst_spec frames_burst(int port, frame_spec frames[$]);
      burst_spec burst;
      burst = empty_burst(port, source.onu[port]);
      burst.allocations.push_back(frames_allocation(frames));
      build_burst(burst, random);
      return burst;
    endfunction

    // A burst of whole SDUs, one ending in each word, so that every word completes exactly one output word.
    function automatic burst_spec filler_burst(int port, int id, int words);
      frame_spec frames[$];
      if (words == 1) begin
        frames.push_back(data_frame(port, id, 16, 1));
      end else begin
        frames.push_back(data_frame(port, id, 20, 1));
        for (int w = 1; w < words - 1; w++)
          frames.push_back(data_frame(port, id, 24, 1));
        frames.push_back(data_frame(port, id, 20, 1));
      end
      return frames_burst(port, frames);
    endfunction

    // A burst of the traffic source with a PLOAMu message added.
    function automatic burst_spec ploam_burst(int port);
      burst_spec burst;
      burst = source.next_burst(port);
      burst.ploam = 1;
      build_burst(burst, random);
      return burst;
    endfunction

    // A burst of a PLOAMu message and one DBRu-only allocation, outside the traffic source.
    function automatic burst_spec ploam_dbru_burst(int port);
      burst_spec burst;
      burst = empty_burst(port, source.onu[port]);
      burst.ploam = 1;
      burst.allocations.push_back(frames_allocation('{}, 1, 1));
      build_burst(burst, random);
      return burst;
    endfunction

    // Queues the descriptors of several bursts and waits until all are taken.
    task automatic announce(burst_spec bursts[$]);
      bit waiting;
      foreach (bursts[i])
        queue_burst(bursts[i]);
      do begin
        @(posedge core_clk);
        waiting = 0;
        foreach (bursts[i])
          if (bursts[i].descriptors_taken < bursts[i].descriptors.size())
            waiting = 1;
      end while (waiting);
      wait_cycles(descriptor_margin);
    endtask

    task automatic push_burst(burst_spec burst, int gap = 0);
      foreach (burst.words[w])
        push_direct(burst.port, burst.words[w], burst.word_sob[w], burst.word_eob[w], gap);
    endtask

    // Waits until the packet buffer has returned every credit and the outputs are quiet.
    task automatic wait_output_quiet(int quiet_cycles = 40);
      int quiet;
      quiet = 0;
      while (quiet < quiet_cycles) begin
        @(posedge core_clk);
        if (pb_valid || credit_due.size() > 0)
          quiet = 0;
        else
          quiet++;
      end
    endtask

    // TESTS

    task automatic test_workload();
      int ids[$];
      ids = '{0, 1, 2, 3};
      provision(ids);
      use_streams(ids);
      check_generator = 1;
      print_figures = 1;
      latency_limit = 14;
      shaping = 1;
      source.settings.bank_rule = 1;
      credit_delay_min = 1;
      credit_delay_max = 2;

      // random SDU sizes with fragmentation
      source.settings.sdu_min = 20;
      source.settings.sdu_max = 1500;
      source.settings.fragment_percent = 50;
      source.settings.dbru_percent = 15;
      source.settings.ploam_percent = 5;
      policy = POLICY_RANDOM;
      feeds_on();
      // the window opens once every port has a burst under way
      load_window_start = cycle + 300;
      load_window_cycles = 20000;
      wait_cycles(6300);

      // long single-frame SDUs, ports in round-robin order
      source.settings.single_sdu_size = 1500;
      source.settings.frame_per_sdu = 1;
      source.settings.allocations_min = 1;
      source.settings.allocations_max = 2;
      source.settings.allocation_lanes_min = 380;
      source.settings.allocation_lanes_max = 400;
      source.settings.idle_percent = 0;
      source.settings.ploam_percent = 0;
      policy = POLICY_ROUND_ROBIN;
      wait_cycles(5000);

      // 100-byte SDUs whose last words cluster across ports
      source.settings.single_sdu_size = 100;
      source.redraw_unsent();
      source.settings.allocation_lanes_min = 27 * 3;
      source.settings.allocation_lanes_max = 27 * 6;
      policy = POLICY_END_CLUSTER;
      wait_cycles(5000);

      // 20-byte SDUs on two contexts of one bank in turn, so that one word in seven starts two frames and
      // takes two beats; those words go in runs up to the backlog bound
      source.settings.single_sdu_size = 20;
      source.settings.chosen = '{0, 3};
      source.redraw_unsent();
      source.settings.allocation_lanes_min = 7 * 8;
      source.settings.allocation_lanes_max = 7 * 16;
      policy = POLICY_SPLIT_CLUSTER;
      wait_cycles(3000);
      source.settings.chosen.delete();

      // short unfragmented SDUs mixed with long ones
      source.settings.single_sdu_size = 0;
      source.settings.frame_per_sdu = 0;
      source.settings.sdu_min = 20;
      source.settings.sdu_max = 600;
      source.settings.allocations_max = 4;
      source.settings.allocation_lanes_min = 16;
      source.settings.allocation_lanes_max = 120;
      source.settings.idle_percent = 10;
      source.settings.dbru_percent = 20;
      source.settings.ploam_percent = 5;
      policy = POLICY_RANDOM;
      wait_cycles(4200);
      drain();
      $display("runs of SDU ends on five ports in consecutive cycles: %0d (longest run %0d)", clusters_of_five,
               longest_end_run);
      $display("runs of two-beat words in consecutive cycles that take B to its bound: %0d (longest run %0d); bank peaks R %0d, %0d accesses in 100 cycles",
               split_runs_at_bound, longest_split_run, bank_peak, bank_window_peak);
    endtask

    typedef struct {
      int id;
      int length;
      bit lf;
      bit [1:0] key;
    } frame_plan;

    // One burst of the planned frames on each of the ports first to last - 1.
    task automatic send_plan(int first, int last, frame_plan plan[$]);
      burst_spec burst;
      frame_spec frames[$];
      for (int port = first; port < last; port++) begin
        burst = empty_burst(port, source.onu[port]);
        frames.delete();
        foreach (plan[f])
          frames.push_back(data_frame(port, plan[f].id, plan[f].length, plan[f].lf, plan[f].key));
        burst.allocations.push_back(frames_allocation(frames));
        build_burst(burst, random);
        send_burst_now(burst, 0);
      end
      wait_direct();
      wait_cycles(100);
    endtask

    task automatic test_same_context();
      int ids[$];
      frame_plan plan[$];
      ids = '{0, 1, 2, 3};
      provision(ids);
      use_streams(ids);
      latency_limit = 14;

      // A-B-A over two consecutive words of one port: A's fragment ends at lane 2, B fills the word,
      // A continues at lane 0 of the next word
      send_plan(2, 6, '{'{0, 64, 0, 1}, '{1, 12, 1, 2}, '{0, 40, 0, 1}, '{1, 12, 1, 3}, '{0, 40, 1, 1}});

      // A-B-A inside one word: A ends at lane 0, a 16-byte frame B, A again at byte 20
      send_plan(6, 10, '{'{2, 20, 0, 2}, '{2, 24, 0, 2}, '{3, 8, 1, 0}, '{2, 40, 1, 2}, '{3, 8, 1, 0},
                         '{2, 8, 1, 1}});

      // back-to-back frames of one context, one word per cycle
      for (int f = 0; f < 9; f++)
        plan.push_back('{1, 20 + 4 * f, f == 8, 0});
      for (int port = 10; port < 12; port++)
        send_plan(port, port + 1, plan);

      case_stale_row();
      case_loss_before_first_fragment();
      case_key_change();

      // even Port-ID offsets, a context switch on every frame, fragmented SDUs at the rated load
      shaping = 1;
      credit_delay_min = 1;
      credit_delay_max = 2;
      source.settings.alternate = 1;
      source.settings.sdu_min = 100;
      source.settings.sdu_max = 300;
      source.settings.fragment_percent = 100;
      source.settings.fragment_min = 20;
      source.settings.frame_max = 40;
      source.settings.idle_percent = 0;
      source.settings.dbru_percent = 0;
      source.settings.allocation_lanes_min = 40;
      source.settings.allocation_lanes_max = 120;
      use_streams('{0, 2});
      policy = POLICY_RANDOM;
      feeds_on();
      wait_cycles(4000);

      // every port on one bank (offset parity equal to port parity), ports in step
      feeds_off();
      while (traffic_pending())
        @(posedge core_clk);
      wait_cycles(50);
      for (int p = 0; p < PORTS; p++) begin
        source.streams[p].delete();
        source.last_stream[p] = -1;
        source.frame_stream[p] = -1;
        source.add_stream(p, p * CONTEXTS_PER_PORT + (p % 2), port_base[p] + 16'(p % 2));
        source.add_stream(p, p * CONTEXTS_PER_PORT + 2 + (p % 2), port_base[p] + 16'(2 + (p % 2)));
      end
      policy = POLICY_ROUND_ROBIN;
      feeds_on();
      wait_cycles(4000);
      drain();
    endtask

    // Reassembly model check, counterexample 1 (no bypass from S7): a word leaves context 0 for context 1 with
    // both SDUs open, and the next word of the port, one cycle later, goes back to context 0 while its residue
    // is on its way to the SRAM. Contexts 0 and 1 are on different banks on ports 12 and 13, and contexts 0
    // and 2 on one bank on ports 14 and 15.
    task automatic case_stale_row();
      burst_spec bursts[$];
      int contexts[$];
      for (int port = 12; port < 16; port++) begin
        frame_spec frames[$];
        int other;
        other = (port < 14) ? 1 : 2;
        contexts.push_back(port * CONTEXTS_PER_PORT);
        contexts.push_back(port * CONTEXTS_PER_PORT + other);
        frames.push_back(data_frame(port, 3, 20, 1));
        frames.push_back(data_frame(port, 0, 8, 0, 1));
        frames.push_back(data_frame(port, other, 8, 0, 2));
        frames.push_back(data_frame(port, 0, 24, 0, 1));
        frames.push_back(data_frame(port, other, 8, 1, 2));
        frames.push_back(data_frame(port, 0, 8, 1, 1));
        bursts.push_back(frames_burst(port, frames));
      end
      case_begin("counterexample 1 (no bypass from S7)", contexts);
      announce(bursts);
      foreach (bursts[i])
        push_burst(bursts[i]);
      wait_direct();
      wait_cycles(100);
      case_end();
    endtask

    // Reassembly model check, counterexample 5 (resync only where an SDU is open): with context 3 idle and
    // clean, an uncorrectable XGEM header ends delineation ahead of fragment 1 of an SDU on it. Fragment 2
    // arrives in the next burst and must end with pb_err, and so must a whole SDU on context 2, which had
    // nothing open either. The SDUs after them are clean.
    task automatic case_loss_before_first_fragment();
      int port;
      frame_spec frames[$];
      burst_spec burst;
      bit [63:0] corrected;
      port = 12;
      case_begin("counterexample 5 (resync only where an SDU is open)",
                 '{port * CONTEXTS_PER_PORT + 2, port * CONTEXTS_PER_PORT + 3});

      // both contexts leave resync
      burst = frames_burst(port, '{data_frame(port, 3, 20, 1), data_frame(port, 2, 20, 1)});
      send_burst_now(burst, 0);
      wait_direct();

      // delineation lost before fragment 1
      frames.push_back(data_frame(port, 2, 20, 1));
      do
        frames[0].error_mask = error_bits(random, 64, 3);
      while (hec_decode(xgem_header(frames[0]), 64, corrected) != HEC_FAILED);
      frames.push_back(data_frame(port, 3, 40, 0));
      burst = empty_burst(port, source.onu[port]);
      burst.allocations.push_back(frames_allocation(frames));
      burst.bip_over_errors = 1;
      build_burst(burst, random);
      send_burst_now(burst, 0);
      wait_direct();

      // fragment 2, then clean SDUs
      burst = frames_burst(port, '{data_frame(port, 3, 20, 1), data_frame(port, 2, 24, 1)});
      send_burst_now(burst, 0);
      wait_direct();
      burst = frames_burst(port, '{data_frame(port, 3, 28, 1), data_frame(port, 2, 20, 1)});
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(100);
      case_end();
    endtask

    // A fragment with another key index than the SDU's first marks the SDU from that fragment on.
    task automatic case_key_change();
      int port;
      burst_spec burst;
      port = 13;
      case_begin("key index change inside an SDU", '{port * CONTEXTS_PER_PORT + 3});
      burst = frames_burst(port, '{data_frame(port, 3, 20, 1, 1), data_frame(port, 3, 40, 0, 1),
                                   data_frame(port, 3, 20, 1, 2), data_frame(port, 3, 36, 1, 2)});
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(100);
      case_end();
    endtask

    task automatic test_reset_core();
      int ids[$];
      bit answered;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      int scratch;
      ids = '{0, 1, 2};
      provision(ids);
      use_streams(ids);
      scratch = 0 * CONTEXTS_PER_PORT + 31;
      write_context(scratch, 16'h0101, 0);
      case_ploam_across_reset();
      source.settings.sdu_min = 100;
      source.settings.sdu_max = 900;
      source.settings.fragment_percent = 90;
      source.settings.dbru_percent = 20;
      source.settings.ploam_percent = 20;
      // slow enough that credits are outstanding at each reset, fast enough that no word is dropped
      credit_delay_min = 2;
      credit_delay_max = 5;
      feeds_on();
      wait_cycles(2000);

      // first reset after an odd number of ring transfers, with a request arriving during the reset
      if (ring_requests % 2 == 0)
        ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      fork
        begin
          #25.0;
          core_reset(300.0);
        end
        begin
          bit [7:0] bytes[8];
          realtime time_first;
          #60.0;
          ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(scratch), 32'h0000_0202, answered, answer, status,
                      time_request, time_response);
          if (!answered || status != 8'h02)
            fail($sformatf("ring write during core reset: answered %0d status 0x%02h, expected 0x02", answered, status));
        end
      join

      // stray words in the first, second and third cycles after the reset: only the third is taken
      present_early = 1;
      push_direct(3, {8{random.word32()}}, 0, 0, 0);
      push_direct(3, {8{random.word32()}}, 0, 0, 0);
      push_direct(3, {8{random.word32()}}, 0, 0, 0);
      wait_direct();
      present_early = 0;

      // a request in the first ring cycle after the core reset is served
      ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(scratch), 32'h0000_0303, answered, answer, status,
                  time_request, time_response);
      if (!answered || status != 8'h00)
        fail($sformatf("ring write after core reset: answered %0d status 0x%02h", answered, status));
      else
        note_write(ADDRESS_CONTEXT + 16'(scratch), 32'h0000_0303, time_request, time_response);

      // provisioning survives the reset
      ring_expect(ADDRESS_PORT_BASE + 16'd7, {16'h0, port_base[7]});
      ring_expect(ADDRESS_CONTEXT + 16'(9 * CONTEXTS_PER_PORT + 1), {15'h0, 1'b1, context_handle[9 * CONTEXTS_PER_PORT + 1]});
      ring_expect(ADDRESS_CONTEXT + 16'(scratch), 32'h0000_0303);

      // traffic resumes: open SDUs continue with their next fragments
      wait_cycles(2000);

      // second reset after an even number of transfers, with a request just sent
      if (ring_requests % 2 == 1)
        ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      fork
        begin
          ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(scratch), 32'h0000_0404, answered, answer, status,
                      time_request, time_response);
        end
        begin
          @(posedge ring_clk);
          repeat (8) @(posedge ring_clk);
          #2.0;
          core_reset(120.0);
        end
      join
      if (!answered || (status != 8'h00 && status != 8'h02))
        fail($sformatf("ring write in flight at core reset: answered %0d status 0x%02h", answered, status));
      begin
        bit [31:0] value;
        ring_read(ADDRESS_CONTEXT + 16'(scratch), value);
        if (status == 8'h00 && value != 32'h0000_0404)
          fail("a ring write answered 0x00 did not take effect");
        if (value != 32'h0000_0404 && value != 32'h0000_0303)
          fail($sformatf("scratch context reads 0x%08h after the reset", value));
        if (value == 32'h0000_0404)
          note_write(ADDRESS_CONTEXT + 16'(scratch), 32'h0000_0404, time_request, time_response);
      end
      wait_cycles(1000);

      case_write_before_reset();
      wait_cycles(1000);
      drain();
      ring_expect(ADDRESS_PORT_BASE + 16'd2, {16'h0, port_base[2]});
    endtask

    // A core reset while port 6's PLOAMu message is half drained: beats 0 to 2 are taken and beat 3 waits
    // on ploam_ready. The bench's PLOAMu consumer is reset with the core and drops the three beats. The
    // port's next message must then arrive whole and correct, with nothing of the old one in front.
    task automatic case_ploam_across_reset();
      burst_spec burst;
      bit [7:0] expected[$];
      int seen_before;
      int waited;
      case_begin("PLOAMu message half drained at a core reset", '{});
      ploam_ready_mode = READY_BUDGET;
      ploam_beat_budget = 3;
      burst = ploam_dbru_burst(6);
      send_burst_now(burst, 0);
      wait_direct();
      waited = 0;
      while ((ploam_beat_budget > 0 || ploam_valid !== 1'b1) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(4);
      if (ploam_beat_budget != 0 || ploam_valid !== 1'b1 || ploam_port !== 4'd6)
        fail($sformatf("no beat of port 6 presented after three were taken (budget left %0d, ploam_valid %0d)",
                       ploam_beat_budget, ploam_valid));
      core_reset(60.0);
      wait_cycles(8);

      ploam_ready_mode = READY_ALWAYS;
      seen_before = ploam_seen_port.size();
      burst = ploam_dbru_burst(6);
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(60);
      foreach (burst.ploam_bytes[b])
        expected.push_back(burst.ploam_bytes[b]);
      if (ploam_seen_port.size() != seen_before + 1)
        fail($sformatf("%0d PLOAMu messages after the reset, expected the one of port 6", ploam_seen_port.size() - seen_before));
      else if (ploam_seen_port[seen_before] != 6 || ploam_seen_bytes[seen_before] != expected)
        fail("the PLOAMu message of port 6 after the reset is not the one sent");
      case_end();
    endtask

    // Reassembly model check, counterexample 4 (ring write kept only in the open copy), the order with a
    // reset: context 4 of port 5 has an SDU open and is the port's open context, a ring write disables it,
    // and a core reset follows two cycles after the answer. An answered write must be in the table: it
    // reads back disabled, a frame on it is discarded, and after a new handle and an enable the next SDU
    // carries the new handle.
    task automatic case_write_before_reset();
      int index;
      bit answered;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      index = 5 * CONTEXTS_PER_PORT + 4;
      wait_port_quiet(5);
      case_begin("counterexample 4 (ring write kept only in the open copy), with a core reset", '{index});
      write_context(index, 16'h4C04, 1);
      send_burst_now(frames_burst(5, '{data_frame(5, 4, 40, 0, 2)}), 0);
      wait_direct();
      wait_cycles(40);
      fork
        ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b0, context_handle[index]}, answered, answer,
                    status, time_request, time_response);
        begin
          @(posedge ring_out_valid);
          repeat (2) @(posedge core_clk);
          core_reset(60.0);
        end
      join
      if (!answered || status != 8'h00)
        fail($sformatf("disable of context %0d: answered %0d status 0x%02h, expected 0x00", index, answered, status));
      else
        note_write(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b0, context_handle[index]}, time_request, time_response);
      wait_cycles(20);
      ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b0, context_handle[index]});
      send_burst_now(frames_burst(5, '{data_frame(5, 4, 20, 1, 2)}), 0);
      wait_direct();
      wait_cycles(40);
      write_context(index, 16'h4D04, 0);
      write_context(index, 16'h4D04, 1);
      send_burst_now(frames_burst(5, '{data_frame(5, 4, 44, 1, 2)}), 0);
      wait_direct();
      wait_cycles(60);
      ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b1, 16'h4D04});
      case_end();
      feeds_on(5, 5);
    endtask

    task automatic test_reset_ring();
      int ids[$];
      bit answered;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      bit [7:0] bytes[8];
      realtime time_first;
      realtime time_last;
      int scratch[4];
      int executed;
      int sent;
      bit [31:0] value;
      ids = '{0, 1};
      provision(ids);
      use_streams(ids);
      for (int i = 0; i < 4; i++) begin
        scratch[i] = 15 * CONTEXTS_PER_PORT + 28 + i;
        write_context(scratch[i], 16'(16'h1000 + i), 0);
      end
      feeds_on();
      wait_cycles(500);
      executed = 0;
      sent = 0;

      // odd number of transfers, then a request cut short by the ring reset
      if (ring_requests % 2 == 0)
        ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      make_request(bytes, OP_WRITE, 0, ADDRESS_CONTEXT + 16'(scratch[0]), 32'h0000_2001);
      fork
        ring_send(bytes, time_first, time_last);
        begin
          repeat (4) @(posedge ring_clk);
          #2.0;
          ring_rst_n = 0;
        end
      join
      sent++;
      repeat (3) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1;

      // a request whose first byte comes in the first ring cycle after the reset is ignored
      make_request(bytes, OP_WRITE, 0, ADDRESS_CONTEXT + 16'(scratch[1]), 32'h0000_2002);
      ring_send(bytes, time_first, time_last);
      sent++;
      repeat (80) @(posedge ring_clk);
      if (ring_received.size() != 0) begin
        fail("ring answer to a request that started before the third edge after the ring reset");
        ring_received.delete();
      end
      ring_expect(ADDRESS_CONTEXT + 16'(scratch[0]), 32'h0000_1000);
      ring_expect(ADDRESS_CONTEXT + 16'(scratch[1]), 32'h0000_1001);

      // even number of transfers, then a whole request in flight when the ring reset comes
      if (ring_requests % 2 == 1)
        ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      make_request(bytes, OP_WRITE, 0, ADDRESS_CONTEXT + 16'(scratch[2]), 32'h0000_2003);
      ring_send(bytes, time_first, time_last);
      sent++;
      #(3.0);
      ring_rst_n = 0;
      repeat (5) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1;

      // a request whose first byte comes on the third ring edge after the reset is served
      repeat (2) @(posedge ring_clk);
      ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(scratch[3]), 32'h0000_2004, answered, answer, status,
                  time_request, time_response);
      sent++;
      if (!answered || status != 0)
        fail($sformatf("request on the third ring edge after reset: answered %0d status 0x%02h", answered, status));
      else
        note_write(ADDRESS_CONTEXT + 16'(scratch[3]), 32'h0000_2004, time_request, time_response);
      repeat (80) @(posedge ring_clk);
      if (ring_received.size() != 0) begin
        fail("ring answer after the ring reset to a request that was in flight");
        ring_received.delete();
      end

      // count the executed accesses by reading the registers back
      ring_read(ADDRESS_CONTEXT + 16'(scratch[0]), value);
      if (value == 32'h0000_2001) executed++;
      else if (value != 32'h0000_1000) fail($sformatf("cut request target reads 0x%08h", value));
      if (value == 32'h0000_2001) fail("a ring request cut short by the ring reset took effect");
      ring_read(ADDRESS_CONTEXT + 16'(scratch[1]), value);
      if (value == 32'h0000_2002) fail("a ring request in the first cycle after the ring reset took effect");
      else if (value != 32'h0000_1001) fail($sformatf("ignored request target reads 0x%08h", value));
      ring_read(ADDRESS_CONTEXT + 16'(scratch[2]), value);
      if (value == 32'h0000_2003) begin
        executed++;
        note_write(ADDRESS_CONTEXT + 16'(scratch[2]), value, time_last, time_last + 1000.0);
      end else if (value != 32'h0000_1002) begin
        fail($sformatf("in-flight request target reads 0x%08h", value));
      end
      ring_read(ADDRESS_CONTEXT + 16'(scratch[3]), value);
      if (value == 32'h0000_2004) executed++;
      else fail($sformatf("served request target reads 0x%08h", value));
      $display("ring requests around the ring resets: %0d sent, %0d executed (one of them may or may not)", sent, executed);
      if (executed < 1 || executed > 2)
        fail($sformatf("%0d accesses executed around the ring resets, expected 1 or 2", executed));

      // a third ring reset alone, traffic keeps running
      wait_cycles(300);
      ring_reset(57.0);
      repeat (4) @(posedge ring_clk);
      ring_expect(ADDRESS_CONTEXT + 16'(scratch[3]), 32'h0000_2004);
      wait_cycles(1500);
      drain();
    endtask

    task automatic test_hec();
      int ids[$];
      int counts[$];
      ids = '{0, 1};
      provision(ids);
      use_streams(ids);
      source.settings.allocations_max = 2;
      source.settings.allocation_lanes_min = 20;
      source.settings.allocation_lanes_max = 60;
      source.settings.idle_percent = 0;
      feeds_on(8, 15);
      counts = '{1, 2, 3, 4, 5, 7};

      // burst headers
      foreach (counts[k])
        for (int r = 0; r < 3; r++) begin
          burst_spec burst;
          int port;
          bit [63:0] corrected;
          port = r;
          burst = source.next_burst(port);
          do
            burst.header_error_mask = error_bits(random, 32, counts[k]);
          while (counts[k] > 3 && hec_decode({32'h0, hec_encode({32'h0, burst.onu, burst.indication, 13'h0}, 32) ^
                                              {32'h0, burst.header_error_mask}}, 32, corrected) != HEC_FAILED);
          burst.bip_over_errors = (r == 1);
          build_burst(burst, random);
          next_directed[port].push_back(burst);
        end

      // XGEM headers, one damaged frame in the middle of an allocation
      foreach (counts[k])
        for (int r = 0; r < 4; r++) begin
          burst_spec burst;
          frame_spec frames[$];
          int port;
          bit [63:0] corrected;
          port = 3 + r;
          burst = empty_burst(port, source.onu[port]);
          frames.push_back(data_frame(port, 0, 40, 0));
          frames.push_back(data_frame(port, 1, 24 + 4 * r, 1));
          frames.push_back(data_frame(port, 0, 40, 1));
          do
            frames[1].error_mask = error_bits(random, 64, counts[k]);
          while (counts[k] > 3 && hec_decode(xgem_header(frames[1]), 64, corrected) != HEC_FAILED);
          frames.push_back(data_frame(port, 1, 28, 1));
          burst.allocations.push_back(frames_allocation(frames, r == 2));
          burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 32, 1)}));
          burst.bip_over_errors = (r == 3);
          build_burst(burst, random);
          next_directed[port].push_back(burst);
        end
      wait_cycles(3000);
      feeds_on(0, 7);
      source.settings.header_error_percent = 20;
      source.settings.xgem_error_percent = 10;
      wait_cycles(3000);
      drain();
    endtask

    task automatic test_bip_dbru();
      int ids[$];
      burst_spec polls[$];
      ids = '{0, 1};
      provision(ids);
      use_streams(ids);

      // four-allocation DBRu-only polls on every port in consecutive cycles
      for (int round = 0; round < 2; round++) begin
        polls.delete();
        for (int port = 0; port < PORTS; port++) begin
          burst_spec burst;
          burst = empty_burst(port, source.onu[port]);
          burst.ploam = (round == 1) && (port % 4 == 0);
          for (int a = 0; a < 4; a++) begin
            allocation_spec allocation;
            allocation = frames_allocation('{}, 1, 1);
            allocation.crc_error = (port + a) % 5 == 0;
            burst.allocations.push_back(allocation);
          end
          burst.bip_error = (port % 3 == 1);
          build_burst(burst, random);
          queue_burst(burst);
          polls.push_back(burst);
        end
        while (descriptor_fifo.size() > 0)
          @(posedge core_clk);
        wait_cycles(descriptor_margin + 1);
        foreach (polls[i])
          foreach (polls[i].words[w])
            push_direct(polls[i].port, polls[i].words[w], polls[i].word_sob[w], polls[i].word_eob[w], 0);
        wait_direct();
        wait_cycles(150);
      end

      // five allocations with four announced: the trailer is taken at the first lane of the fifth
      for (int port = 4; port < 7; port++) begin
        burst_spec burst;
        burst = empty_burst(port, source.onu[port]);
        for (int a = 0; a < 5; a++)
          burst.allocations.push_back(frames_allocation('{data_frame(port, a % 2, 24, 1)}, a >= 3));
        burst.announced = 4;
        build_burst(burst, random);
        send_burst_now(burst, 1);
        wait_direct();
        wait_cycles(60);
      end

      // traffic with trailer and CRC-8 errors
      source.settings.dbru_percent = 60;
      source.settings.crc_error_percent = 30;
      source.settings.bip_error_percent = 30;
      feeds_on();
      wait_cycles(4000);
      drain();
    endtask

    task automatic test_descriptors();
      int ids[$];
      burst_spec dark[$];
      burst_spec burst;
      bit [9:0] absent_onu;
      ids = '{0, 1};
      provision(ids);
      use_streams(ids);
      source.settings.allocations_max = 2;
      source.settings.allocation_lanes_max = 60;
      feeds_on(8, 15);
      wait_cycles(200);

      // a burst from an ONU with no descriptor: discarded, the queue kept for the right ONU
      burst = source.next_burst(1);
      build_burst(burst, random);
      queue_burst(burst);
      while (burst.descriptors_taken < burst.descriptors.size())
        @(posedge core_clk);
      begin
        burst_spec stranger;
        stranger = empty_burst(1, source.onu[1] ^ 10'h155);
        stranger.allocations.push_back(frames_allocation('{data_frame(1, 0, 40, 1)}));
        build_burst(stranger, random);
        wait_cycles(4);
        foreach (stranger.words[w])
          push_direct(1, stranger.words[w], stranger.word_sob[w], stranger.word_eob[w], 0);
      end
      wait_direct();
      wait_cycles(10);
      foreach (burst.words[w])
        push_direct(1, burst.words[w], burst.word_sob[w], burst.word_eob[w], 1);
      wait_direct();
      wait_cycles(40);

      // older entries of a silent ONU are retired when a later ONU's burst matches
      absent_onu = source.onu[2] ^ 10'h2AA;
      for (int k = 0; k < 3; k++) begin
        burst_spec silent;
        silent = empty_burst(2, absent_onu);
        silent.allocations.push_back(frames_allocation('{data_frame(2, 0, 40, 1)}));
        build_burst(silent, random);
        queue_burst(silent);
      end
      burst = empty_burst(2, source.onu[2]);
      burst.allocations.push_back(frames_allocation('{data_frame(2, 1, 60, 1)}));
      build_burst(burst, random);
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(40);

      // a dark port: eight bursts announced and not sent, more descriptors for it sent without room and
      // dropped, while the other ports go on
      descriptor_ignore_room = 1;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        burst_spec waiting;
        waiting = empty_burst(5, source.onu[5]);
        waiting.allocations.push_back(frames_allocation('{data_frame(5, k % 2, 40 + 8 * k, 1)}));
        build_burst(waiting, random);
        queue_burst(waiting);
        dark.push_back(waiting);
      end
      for (int k = 0; k < 3; k++) begin
        burst_spec extra;
        extra = empty_burst(5, source.onu[5]);
        extra.allocations.push_back(frames_allocation('{data_frame(5, 0, 40, 1)}, 1));
        extra.allocations.push_back(frames_allocation('{data_frame(5, 1, 40, 1)}));
        build_burst(extra, random);
        queue_burst(extra);
      end
      // a dark ONU on port 6 fills three entries ahead of a live one
      for (int k = 0; k < 3; k++) begin
        burst_spec silent;
        silent = empty_burst(6, absent_onu);
        silent.allocations.push_back(frames_allocation('{data_frame(6, 0, 40, 1)}, 1, 0));
        build_burst(silent, random);
        queue_burst(silent);
      end
      burst = empty_burst(6, source.onu[6]);
      burst.allocations.push_back(frames_allocation('{data_frame(6, 1, 44, 1)}));
      build_burst(burst, random);
      queue_burst(burst);
      while (descriptor_fifo.size() > 0)
        @(posedge core_clk);
      wait_cycles(500);
      foreach (burst.words[w])
        push_direct(6, burst.words[w], burst.word_sob[w], burst.word_eob[w], 0);
      wait_direct();
      wait_cycles(300);

      // the dark port comes back and drains its queue
      foreach (dark[k]) begin
        foreach (dark[k].words[w])
          push_direct(5, dark[k].words[w], dark[k].word_sob[w], dark[k].word_eob[w], 0);
        wait_direct();
        wait_cycles(30);
      end
      descriptor_ignore_room = 0;

      // a burst with an uncorrectable header retires its own descriptors
      burst = source.next_burst(7);
      burst.header_error_mask = error_bits(random, 32, 3);
      build_burst(burst, random);
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(30);
      feeds_on(0, 7);
      wait_cycles(2500);
      drain();
    endtask

    task automatic test_ploam();
      int ids[$];
      burst_spec burst;
      ids = '{0, 1};
      provision(ids);
      use_streams(ids);
      source.settings.allocations_max = 2;
      source.settings.allocation_lanes_max = 50;

      // capture and drain on several ports
      for (int port = 0; port < 6; port++)
        next_directed[port].push_back(ploam_burst(port));
      engine_on = 1;
      wait_cycles(400);

      // a busy slot: the second message on port 3 is dropped, the first drains whole
      ploam_ready_mode = READY_LOW;
      send_burst_now(ploam_burst(3), 0);
      wait_direct();
      wait_cycles(100);
      send_burst_now(ploam_burst(3), 2);
      wait_direct();
      wait_cycles(100);

      // capture on one port while another drains slowly
      ploam_ready_mode = READY_RANDOM;
      ploam_ready_percent = 20;
      for (int port = 8; port < 12; port++)
        next_directed[port].push_back(ploam_burst(port));
      wait_cycles(600);

      // a PLOAMu cut short by the end of its burst is dropped
      ploam_ready_mode = READY_ALWAYS;
      burst = source.next_burst(12);
      burst.ploam = 1;
      burst.cut_words = 1;
      build_burst(burst, random);
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(100);

      // stalls on ploam_ready under traffic, one message per port at a time
      ploam_ready_mode = READY_RANDOM;
      ploam_ready_percent = 40;
      source.settings.ploam_percent = 60;
      feeds_on();
      wait_cycles(4000);
      ploam_ready_mode = READY_ALWAYS;
      drain();
    endtask

    task automatic test_ring_traffic();
      int ids[$];
      bit [31:0] value;
      bit [15:0] handle;
      int index;
      ids = '{0, 1, 2};
      provision(ids);
      use_streams(ids);
      source.settings.fragment_percent = 80;
      feeds_on();
      wait_cycles(300);

      // counters while traffic runs
      for (int n = 0; n < COUNTERS; n++)
        ring_counter_sample(n);

      // frames for other nodes
      ring_pass(OP_PASS, 6'd5, 16'h1234, 32'hDEAD_BEEF, 8'h5A);
      ring_pass(OP_READ, 6'd3, 16'h0100, 32'h0, 8'h00);
      ring_pass(OP_WRITE, 6'd1, 16'h1000, 32'h0001_2345, 8'h00);
      ring_pass(OP_RESPONSE, 6'd0, 16'h0010, 32'h0000_4321, 8'h01);

      // unmapped and read-only addresses
      ring_read(16'h0002, value, 8'h01);
      ring_read(16'h0020, value, 8'h01);
      ring_read(16'h0110, value, 8'h01);
      ring_read(ADDRESS_CONTEXT + 16'(CONTEXTS), value, 8'h01);
      ring_write(ADDRESS_ID, 32'h1, 8'h01);
      ring_write(ADDRESS_COUNTER + 16'd5, 32'h1, 8'h01);
      ring_write(16'h0030, 32'h1, 8'h01);

      // unused bits of a context read as zero; the context is disabled first, as its enable is unknown
      index = 14 * CONTEXTS_PER_PORT + 20;
      ring_write(ADDRESS_CONTEXT + 16'(index), 32'hFFFE_FFFF);
      ring_write(ADDRESS_CONTEXT + 16'(index), 32'hFFFF_FFFF);
      ring_expect(ADDRESS_CONTEXT + 16'(index), 32'h0FFF_FFFF);

      // a new base on a port held quiet while the others run
      wait_port_quiet(9);
      ring_write(ADDRESS_PORT_BASE + 16'd9, 32'hABCD_0000 | 32'(port_base[9]) + 32'h0040);
      port_base[9] = port_base[9] + 16'h0040;
      ring_expect(ADDRESS_PORT_BASE + 16'd9, {16'h0, port_base[9]});
      source.port_base[9] = port_base[9];
      foreach (source.streams[9][s])
        source.streams[9][s].port_id = source.streams[9][s].port_id + 16'h0040;
      feeds_on(9, 9);

      // a context disabled and enabled again while its port is quiet
      wait_port_quiet(10);
      index = 10 * CONTEXTS_PER_PORT + 1;
      write_context(index, context_handle[index], 0);
      feeds_on(10, 10);
      wait_cycles(600);
      wait_port_quiet(10);
      write_context(index, context_handle[index], 1);
      feeds_on(10, 10);

      // a new handle on a context in use is not taken, and the write is answered 0x00
      for (int k = 0; k < 3; k++) begin
        index = 11 * CONTEXTS_PER_PORT + k;
        handle = context_handle[index];
        write_context(index, 16'hC000 + 16'(k), 1);
        ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b1, handle});
      end
      for (int n = 0; n < COUNTERS; n += 3)
        ring_counter_sample(n);

      case_handle_in_open_sdu();
      case_handle_on_idle_context();
      case_write_on_open_copy();
      case_disable_open_sdu();
      feeds_on(12, 13);
      wait_cycles(1000);
      drain();
    endtask

    // Reassembly model check, counterexample 6 (handle written during an open SDU): the first segment of a
    // frame on context 5 of port 12 completes an output word, a ring write gives the enabled context a new
    // handle, and the frame's second segment follows. The write is answered 0x00, the context keeps its
    // handle, and every word of the SDU carries it.
    task automatic case_handle_in_open_sdu();
      int index;
      bit [15:0] handle;
      burst_spec opening;
      burst_spec split;
      index = 12 * CONTEXTS_PER_PORT + 5;
      wait_port_quiet(12);
      case_begin("counterexample 6 (handle written during an open SDU)", '{index});
      write_context(index, 16'h6A05, 1);
      handle = context_handle[index];
      opening = frames_burst(12, '{data_frame(12, 5, 20, 1), data_frame(12, 5, 24, 0, 1)});
      send_burst_now(opening, 0);
      wait_direct();
      split = frames_burst(12, '{data_frame(12, 5, 52, 0, 1), data_frame(12, 5, 16, 1, 1)});
      announce('{split});
      push_direct(12, split.words[0], split.word_sob[0], split.word_eob[0], 0);
      wait_direct();
      wait_cycles(40);
      write_context(index, 16'h6B05, 1);
      ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b1, handle});
      for (int w = 1; w < split.words.size(); w++)
        push_direct(12, split.words[w], split.word_sob[w], split.word_eob[w], 0);
      wait_direct();
      wait_cycles(100);
      case_end();
    endtask

    // A write that leaves an enabled context enabled keeps its handle also when no SDU is open, and puts the
    // context in no resync: the next SDU carries the old handle and no pb_err.
    task automatic case_handle_on_idle_context();
      int index;
      bit [15:0] handle;
      index = 12 * CONTEXTS_PER_PORT + 6;
      case_begin("handle written to an enabled context with no SDU open", '{index});
      write_context(index, 16'h6A06, 1);
      handle = context_handle[index];
      send_burst_now(frames_burst(12, '{data_frame(12, 6, 20, 1)}), 0);
      wait_direct();
      wait_cycles(40);
      write_context(index, 16'h6B06, 1);
      ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b1, handle});
      send_burst_now(frames_burst(12, '{data_frame(12, 6, 36, 1)}), 0);
      wait_direct();
      wait_cycles(60);
      case_end();
    endtask

    // Reassembly model check, counterexample 4 (ring write kept only in the open copy), the order without a
    // reset: context 5 of port 13 ends its SDU and stays the port's open context, a ring write disables it,
    // and a frame on context 6 takes the port's open register without a write-back. The disable must have
    // reached the table: it reads back, a frame on context 5 is discarded, and after a new handle and an
    // enable the next SDU carries the new handle.
    task automatic case_write_on_open_copy();
      int index;
      int other;
      index = 13 * CONTEXTS_PER_PORT + 5;
      other = 13 * CONTEXTS_PER_PORT + 6;
      wait_port_quiet(13);
      case_begin("counterexample 4 (ring write kept only in the open copy), without a reset", '{index, other});
      write_context(index, 16'h4D05, 1);
      write_context(other, 16'h4D06, 1);
      send_burst_now(frames_burst(13, '{data_frame(13, 6, 20, 1), data_frame(13, 5, 24, 1)}), 0);
      wait_direct();
      wait_cycles(40);
      write_context(index, context_handle[index], 0);
      send_burst_now(frames_burst(13, '{data_frame(13, 6, 28, 1)}), 0);
      wait_direct();
      wait_cycles(40);
      ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b0, context_handle[index]});
      send_burst_now(frames_burst(13, '{data_frame(13, 5, 20, 1)}), 0);
      wait_direct();
      wait_cycles(40);
      write_context(index, 16'h4E05, 0);
      write_context(index, 16'h4E05, 1);
      send_burst_now(frames_burst(13, '{data_frame(13, 5, 36, 1)}), 0);
      wait_direct();
      wait_cycles(40);
      ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b1, 16'h4E05});
      wait_cycles(60);
      case_end();
    endtask

    // A write that disables a context whose SDU is open sends a close word under the old handle, after
    // which the context's frames are discarded.
    task automatic case_disable_open_sdu();
      int index;
      index = 13 * CONTEXTS_PER_PORT + 7;
      case_begin("disable with an open SDU", '{index});
      write_context(index, 16'h4D07, 1);
      send_burst_now(frames_burst(13, '{data_frame(13, 7, 20, 1), data_frame(13, 7, 40, 0)}), 0);
      wait_direct();
      wait_cycles(40);
      write_context(index, 16'h4D07, 0);
      send_burst_now(frames_burst(13, '{data_frame(13, 7, 24, 1)}), 0);
      wait_direct();
      wait_cycles(60);
      case_end();
    endtask

    // How many words the block takes while credits are withheld before it drops one: words of port 11 that
    // each complete one output word, more than the packet buffer, the output FIFO, the stages and the skid
    // buffer can hold. The words dropped are the last of the stall window.
    task automatic measure_absorption(output int taken);
      burst_spec filler;
      filler = filler_burst(11, 2, 40);
      wait_output_quiet();
      announce('{filler});
      drop_window_open();
      credit_hold = 1;
      push_burst(filler);
      release_held_window();
      taken = filler.words.size() - drop_window_count[drop_window_count.size() - 1];
      $display("with credits withheld the block takes %0d words and drops the next", taken);
      if (taken >= filler.words.size())
        fail($sformatf("no word dropped of %0d sent while credits were withheld", filler.words.size()));
    endtask

    // Reassembly model check, counterexample 2 (a write-back drains while a fetch holds an older row): on
    // port 8, contexts 0 and 1 have SDUs open, a frame on context 0 and one on context 1 in the next word
    // each complete an output word, and after one word of port 9 context 0 comes back. The port 9 word stands
    // for the trace's idle cycle: it separates the two words of context 0 in the stages without a read of
    // context 0's bank. With credits withheld, words of port 9 ahead of the case fill the packet buffer, the
    // output FIFO and the stages, one short of a drop. Credits then return in a pattern with gaps, and since
    // every word completes an output word, each missing credit holds the stages after S4 for a cycle.
    task automatic case_hold_during_fetch(int taken);
      bit patterns[4][$];
      burst_spec closing;
      patterns[0] = '{1, 0};
      patterns[1] = '{0, 1};
      patterns[2] = '{1, 0, 0};
      patterns[3] = '{1, 1, 0};
      case_begin("counterexample 2 (write-back drained while a fetch holds an older row)",
                 '{8 * CONTEXTS_PER_PORT, 8 * CONTEXTS_PER_PORT + 1, 9 * CONTEXTS_PER_PORT + 2});
      for (int trial = 0; trial < 4; trial++) begin
        burst_spec setup;
        burst_spec filler;
        burst_spec probe;
        int ahead;
        ahead = (taken > 7) ? taken - 7 : 1;
        setup = frames_burst(8, '{data_frame(8, 1, 20, 1, 2), data_frame(8, 0, 24, 0, 1), data_frame(8, 1, 24, 0, 2)});
        filler = filler_burst(9, 2, ahead + 2);
        probe = frames_burst(8, '{data_frame(8, 0, 20, 0, 1), data_frame(8, 1, 24, 0, 2), data_frame(8, 0, 24, 0, 1),
                                  data_frame(8, 0, 16, 1, 1)});
        wait_output_quiet();
        send_burst_now(setup, 0);
        wait_direct();
        wait_output_quiet();
        announce('{filler, probe});
        credit_hold = 1;
        for (int w = 0; w < ahead; w++)
          push_direct(9, filler.words[w], filler.word_sob[w], filler.word_eob[w], 0);
        push_direct(8, probe.words[0], probe.word_sob[0], probe.word_eob[0], 0);
        push_direct(8, probe.words[1], probe.word_sob[1], probe.word_eob[1], 0);
        push_direct(9, filler.words[ahead], filler.word_sob[ahead], filler.word_eob[ahead], 0);
        push_direct(8, probe.words[2], probe.word_sob[2], probe.word_eob[2], 0);
        push_direct(8, probe.words[3], probe.word_sob[3], probe.word_eob[3], 0);
        push_direct(9, filler.words[ahead + 1], filler.word_sob[ahead + 1], filler.word_eob[ahead + 1], 0);
        wait_direct();
        wait_cycles(10);
        credit_pattern = patterns[trial];
        credit_pattern_step = 0;
        credit_pattern_on = 1;
        credit_hold = 0;
        wait_cycles(80);
        credit_pattern_on = 0;
      end
      closing = frames_burst(8, '{data_frame(8, 1, 20, 1, 2)});
      send_burst_now(closing, 0);
      wait_direct();
      wait_output_quiet();
      case_end();
    endtask

    // Reassembly model check, counterexamples 3 (drop applied when dropped) and 7 (dropped LF=1 end ignored):
    // on port 10, context 0 gets fragments with LF=0 in three words, the third after an idle cycle, and the
    // LF=1 fragment in the fourth. Credits are withheld while words of port 9 fill the packet buffer, the
    // output FIFO, the stages and the skid buffer, so that the fourth word is dropped while the third waits.
    // The close word must follow the bytes of the first three and carry pb_err. It is owed until the
    // context's next frame, which then starts a clean SDU. The trials send from two words fewer to two more
    // than the measured room allows, and at least one must drop the fourth word alone.
    task automatic case_drop_behind_waiting_words(int taken);
      case_begin("counterexamples 3 and 7 (drop applied when dropped, dropped LF=1 end ignored)",
                 '{10 * CONTEXTS_PER_PORT, 9 * CONTEXTS_PER_PORT + 2});
      for (int shift = -2; shift <= 2; shift++) begin
        burst_spec filler;
        burst_spec probe;
        burst_spec next;
        int first_word;
        filler = filler_burst(9, 2, (taken - 3 + shift > 1) ? taken - 3 + shift : 1);
        probe = frames_burst(10, '{data_frame(10, 0, 20, 0, 3), data_frame(10, 0, 24, 0, 3), data_frame(10, 0, 24, 0, 3),
                                   data_frame(10, 0, 20, 1, 3)});
        next = frames_burst(10, '{data_frame(10, 0, 20, 1, 1)});
        wait_output_quiet();
        announce('{filler, probe});
        drop_window_open();
        first_word = words_logged + filler.words.size();
        credit_hold = 1;
        push_burst(filler);
        foreach (probe.words[w])
          push_direct(10, probe.words[w], probe.word_sob[w], probe.word_eob[w], (w == 2) ? 1 : 0);
        release_held_window();
        reach_name.push_back("counterexample 3 (drop applied when dropped)");
        reach_kept.push_back(first_word + 2);
        reach_dropped.push_back(first_word + 3);
        reach_name.push_back("counterexample 7 (dropped LF=1 end ignored)");
        reach_kept.push_back(first_word);
        reach_dropped.push_back(first_word + 3);

        // the next frame sends the owed close word ahead of its own SDU
        send_burst_now(next, 0);
        wait_direct();
      end
      wait_output_quiet();
      case_end();
    endtask

    task automatic test_credit();
      int ids[$];
      int closes;
      int taken;
      ids = '{0, 1, 2};
      provision(ids);
      use_streams(ids);
      credit_delay_min = 1;
      credit_delay_max = 3;
      source.settings.idle_percent = 0;
      source.settings.dbru_percent = 0;
      source.settings.sdu_min = 60;
      source.settings.sdu_max = 400;
      source.settings.fragment_percent = 70;
      source.settings.allocations_min = 1;
      source.settings.allocations_max = 1;
      source.settings.allocation_lanes_min = 400;
      source.settings.allocation_lanes_max = 480;

      measure_absorption(taken);
      case_hold_during_fetch(taken);
      case_drop_behind_waiting_words(taken);

      set_rate(40);
      feeds_on(0, 7);
      wait_cycles(600);

      // a short stall: output words wait, nothing is lost
      credit_hold = 1;
      wait_cycles(8);
      credit_hold = 0;
      wait_cycles(400);

      // a long stall: the skid buffer overflows, and every word after that is dropped
      set_rate(62);
      drop_window_open();
      credit_hold = 1;
      wait_cycles(150);
      engine_on = 0;
      wait_cycles(2);
      drop_window_close();
      wait_cycles(20);
      credit_hold = 0;
      drop_window_count_read();
      wait_cycles(200);

      // traffic goes on: contexts in resync end their SDUs marked, then run clean
      engine_on = 1;
      set_rate(40);
      wait_cycles(2500);
      drain();
      closes = 0;
      foreach (observed[i])
        if (observed[i].bytes == 0 && observed[i].eop)
          closes++;
      $display("close words seen: %0d", closes);
    endtask

    task automatic test_random();
      int ids[$];
      ids = '{0, 1, 2, 5};
      provision(ids);
      use_streams(ids);
      shaping = random.chance(50);
      source.settings.bank_rule = shaping;
      credit_delay_min = 1;
      credit_delay_max = random.range(2, 5);
      set_rate(random.range(30, 62));
      source.settings.sdu_min = 20;
      source.settings.sdu_max = random.range(64, 1500);
      source.settings.fragment_percent = random.range(0, 90);
      source.settings.allocations_max = random.range(1, 4);
      source.settings.dbru_percent = random.range(0, 50);
      source.settings.ploam_percent = random.range(0, 30);
      source.settings.idle_percent = random.range(0, 20);
      source.settings.header_error_percent = random.range(0, 10);
      source.settings.xgem_error_percent = random.range(0, 5);
      source.settings.bip_error_percent = random.range(0, 20);
      source.settings.crc_error_percent = random.range(0, 20);
      source.settings.foreign_percent = random.range(0, 5);
      source.settings.cut_percent = random.range(0, 5);
      ploam_ready_mode = READY_RANDOM;
      ploam_ready_percent = random.range(20, 100);
      policy = random.range(0, 1);
      $display("random: rate %0d%%, shaping %0d, policy %0d", slot_count(), shaping, policy);
      feeds_on();
      for (int k = 0; k < 6; k++) begin
        wait_cycles(800);
        ring_counter_sample(random.range(0, COUNTERS - 1));
      end
      drain();
    endtask

    function automatic int slot_count();
      int count;
      count = 0;
      foreach (slot_pattern[i])
        count += slot_pattern[i];
      return count;
    endfunction

    // DIRECTED RUNS
    // Each file defines a task that starts the run it knows by name and reports whether it knew it.
    `include "xgtc_rx_review_runs.svh"
    `include "xgtc_rx_directed_runs.svh"

  endclass

  testbench bench = new();

  // CLOCKS

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  // The ring clock is offset from the core clock so that no two edges coincide.
  initial begin
    ring_clk = 0;
    #3.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  // CORE RESET

  always @(posedge core_rst_n) begin
    model_event e;
    bench_epoch++;
    core_monitoring = 1;
    e = new();
    e.kind = EV_CORE_RESET;
    e.time_at = $realtime;
    e.cycle = cycle;
    events.push_back(e);
  end

  // Pending traffic is abandoned at a core reset, since the block forgets every open burst.
  always @(negedge core_rst_n) begin
    for (int p = 0; p < PORTS; p++) begin
      feed[p] = null;
      next_build[p] = 0;
    end
    descriptor_fifo.delete();
    descriptor_owner.delete();
    descriptor_tolerance.delete();
    descriptor_presented = 0;
    backlog = 0;
  end

  // CLOCK EDGES

  // One block per clock edge calls every monitor in a fixed order, so that all see the same edge counts.
  always @(posedge core_clk) begin
    bit credit;
    bench.core_rising(credit);
    pb_credit <= credit;
  end

  always @(negedge core_clk)
    bench.core_falling();

  always @(posedge ring_clk)
    bench.ring_edge();

  // RUN STATE SETTING

  // Both resets asserted, the DUT's inputs idle and every bench variable, queue and model as a fresh run
  // has them, but for the provisioning that earlier tests left. The random source is seeded from the
  // test's own name, so that a test gets the same stimulus in a run of several tests as in a run of its
  // own; idle inputs draw from a source of their own, since their number follows the ring writes.
  task automatic start_state(string name);
    core_rst_n = 0;
    ring_rst_n = 0;
    in_valid = 0;
    in_data = 0;
    in_port = 0;
    in_sob = 0;
    in_eob = 0;
    bwm_valid = 0;
    bwm_data = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    pb_credit = 0;
    ploam_ready = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    // run state and core-side bookkeeping
    errors = 0;
    present_early = 0;
    cycle = 0;
    edges_since_release = 0;
    edges_in_reset = 0;
    bench_epoch = 0;
    core_monitoring = 0;
    events.delete();
    words_logged = 0;
    write_address.delete();
    write_value.delete();
    write_request.delete();
    write_response.delete();
    counter_reads.delete();

    // input words and descriptors
    engine_on = 0;
    shaping = 0;
    policy = POLICY_RANDOM;
    backlog = 0;
    backlog_peak = 0;
    for (int b = 0; b < 2; b++) begin
      bank_count[b] = 0;
      bank_window[b] = 0;
      for (int i = 0; i < 100; i++)
        bank_recent[b][i] = 0;
    end
    bank_peak = 0;
    bank_window_peak = 0;
    slots_missed = 0;
    window_slots_missed = 0;
    longest_end_run = 0;
    split_run = 0;
    longest_split_run = 0;
    split_runs_at_bound = 0;
    clusters_of_five = 0;
    pattern_position = 0;
    round_robin_next = 0;
    build_margin = 16;
    descriptor_margin = 2;
    pending_descriptors_limit = 16;
    for (int p = 0; p < PORTS; p++) begin
      feed_enabled[p] = 0;
      feed[p] = null;
      next_build[p] = 0;
      next_directed[p].delete();
      ploam_pending[p] = 0;
    end
    direct_data.delete();
    direct_port.delete();
    direct_sob.delete();
    direct_eob.delete();
    direct_gap.delete();
    descriptor_fifo.delete();
    descriptor_owner.delete();
    descriptor_tolerance.delete();
    descriptor_presented = 0;
    descriptor_ignore_room = 0;
    end_run_ports.delete();
    word_cycle.delete();
    bwm_low_run = 0;

    // block time and room
    block_logging = 1;
    time_seen = 0;
    time_step_cycle = 0;
    time_steps = 0;
    room_log.delete();
    room_first = 0;

    // packet buffer
    observed.delete();
    buffer_free = 8;
    credit_due.delete();
    credit_delay_min = 1;
    credit_delay_max = 3;
    credit_hold = 0;
    credit_pattern.delete();
    credit_pattern_on = 0;
    credit_pattern_step = 0;
    stall_flag.delete();

    // PLOAMu drain and DBRu reports
    ploam_ready_mode = READY_ALWAYS;
    ploam_ready_percent = 50;
    ploam_beat_budget = 0;
    ploam_current.delete();
    ploam_current_port = 0;
    ploam_previous_valid = 0;
    ploam_previous_ready = 0;
    ploam_previous_data = 0;
    ploam_previous_port = 0;
    ploam_previous_last = 0;
    ploam_seen_port.delete();
    ploam_seen_epoch.delete();
    ploam_seen_bytes.delete();
    reports_seen.delete();
    reports_seen_epoch.delete();

    // register ring and provisioning
    ring_received.delete();
    ring_collect.delete();
    ring_collect_time = 0;
    ring_edges_since_release = 0;
    ring_edges_in_reset = 0;
    ring_idle_run = 8;
    ring_requests = 0;
    for (int p = 0; p < PORTS; p++)
      port_base[p] = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_handle[c] = 0;
      context_mode[c] = CONTEXT_UNKNOWN;
    end
    handle_owner.delete();

    // directed cases
    case_name.delete();
    case_contexts.delete();
    case_first_cycle.delete();
    case_last_cycle.delete();
    current_case = "";
    failed_case.delete();
    reach_name.delete();
    reach_kept.delete();
    reach_dropped.delete();
    base_switch.delete();
    base_split_needed = 0;
    base_splits_reached = 0;

    // end-of-run checks
    drop_window_first.delete();
    drop_window_last.delete();
    drop_window_count.delete();
    drop_counter_base = 0;
    for (int n = 0; n < COUNTERS; n++)
      final_counters[n] = 0;
    load_window_start = 0;
    load_window_cycles = 0;
    print_figures = 0;
    latency_limit = 0;
    check_generator = 0;
    inferred_first = -1;
    inferred_last = -1;
    for (int p = 0; p < PORTS; p++)
      load_ids[p].delete();
    load_dropped = 0;
    max_latency = 0;
    worst_input_cycle = 0;
    worst_output_cycle = 0;
    latency_words = 0;
    stalled_words = 0;

    bench.set_rate(62);
    test_name = name;
    random = new(longint'(seed) * 7919 + test_name.len());
    noise = new(longint'(seed) * 6101 + test_name.len() + 17);
    source = new(random);
    planner = new();
    planner.period = core_period;

    // provisioning left by earlier tests, as writes before time 0
    foreach (kept_open[address])
      bench.forget_kept(address);
    kept_open.delete();
    for (int p = 0; p < PORTS; p++)
      if (kept_base_known[p]) begin
        port_base[p] = kept_base[p];
        source.port_base[p] = kept_base[p];
        write_address.push_back(ADDRESS_PORT_BASE + 16'(p));
        write_value.push_back({16'h0, kept_base[p]});
        write_request.push_back(-1.0);
        write_response.push_back(-1.0);
        planner.add_base_change(p, {16'h0, kept_base[p]}, -1.0, -1.0);
      end
    for (int c = 0; c < CONTEXTS; c++)
      if (kept_entry_known[c]) begin
        context_handle[c] = kept_entry[c][15:0];
        if (kept_entry[c][16])
          handle_owner[kept_entry[c][15:0]] = c;
        write_address.push_back(ADDRESS_CONTEXT + 16'(c));
        write_value.push_back(kept_entry[c]);
        write_request.push_back(-1.0);
        write_response.push_back(-1.0);
        planner.context_write(c, kept_entry[c], -1.0, -1.0);
      end
  endtask

  // TEST SEQUENCE

  initial begin
    string run;
    string tests[$];
    int    from;

    // nothing is provisioned at power-up
    for (int p = 0; p < PORTS; p++)
      kept_base_known[p] = 0;
    for (int c = 0; c < CONTEXTS; c++)
      kept_entry_known[c] = 0;
    kept_open.delete();

    if (!$value$plusargs("test=%s", run))
      run = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    from = 0;
    for (int i = 0; i <= run.len(); i++)
      if (i == run.len() || run[i] == "+") begin
        tests.push_back(run.substr(from, i - 1));
        from = i + 1;
      end

    foreach (tests[t]) begin
      // A later test starts 0.25 ns past a multiple of 10 ns. That keeps its new random source clear of the
      // core falling edge, where the input drivers draw from it, and puts every clock edge of the reset
      // sequence in the same cycle as in a run of the test alone.
      if (t > 0)
        #(10.0 * $floor($realtime / 10.0) + 10.25 - $realtime);
      start_state(tests[t]);
      test_start = $realtime;
      $display("test %s started at %0.1f ns", test_name, $realtime);
      if (t == 0 && codes_self_test() != 0)
        bench.fail("HEC or CRC-8 self-test");

      #100.0;
      ring_rst_n = 1;
      #7.0;
      core_rst_n = 1;
      repeat (4) @(posedge ring_clk);

      // A run names one test or several joined by '+' (+test=hec+bip_dbru), run in order with the resets
      // and start_state between them. Port bases and the context table survive the resets, and a test
      // writes only those that the tests before it in the run left otherwise, so the runs group tests of
      // like provisioning. A test gets the same stimulus and results there as alone; its cycle numbers
      // move with the ring writes saved, and where a test's own ring accesses follow the count of
      // requests before them (the reset tests), its traffic runs for a different time.
      case (test_name)
        "workload":      bench.test_workload();
        "reset_core":    bench.test_reset_core();
        "reset_ring":    bench.test_reset_ring();
        "hec":           bench.test_hec();
        "bip_dbru":      bench.test_bip_dbru();
        "descriptors":   bench.test_descriptors();
        "ploam":         bench.test_ploam();
        "ring_traffic":  bench.test_ring_traffic();
        "credit":        bench.test_credit();
        "same_context":  bench.test_same_context();
        "random":        bench.test_random();
        default: begin
          bit known;
          bench.run_review(test_name, known);
          if (!known)
            bench.run_directed(test_name, known);
          if (!known)
            bench.fail({"unknown test ", test_name});
        end
      endcase
      bench.finish_run();
    end
    $display("BENCH PASS");
    $finish;
  end

  // The watchdog counts from the start of each test.
  initial begin
    realtime limit;
    limit = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    while ($realtime < test_start + limit)
      #(test_start + limit - $realtime);
    $display("watchdog expired at %t in test %s", $realtime, test_name);
    $display("BENCH FAIL test=%s: watchdog", test_name);
    $error("watchdog expired");
    $finish;
  end

endmodule
