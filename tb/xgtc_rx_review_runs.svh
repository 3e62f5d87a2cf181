    task automatic run_review(string name, output bit known);
      known = 1;
      case (name)
        "review_missed_burst":      test_review_missed_burst();
        "review_lost_fragment":     test_review_lost_fragment();
        "review_descriptor_room":   test_review_descriptor_room();
        "review_ploam_all_ports":   test_review_ploam_all_ports();
        "review_ring_handle":       test_review_ring_handle();
        "review_silent_onu":        test_review_silent_onu();
        "review_split_words":       test_review_split_words();
        "review_bank_parity":       test_review_bank_parity();
        "review_bank_bound":        test_review_bank_bound();
        "review_two_silent_onus":   test_review_two_silent_onus();
        "review_lost_middle":       test_review_lost_middle();
        "review_orphan_head":       test_review_orphan_head();
        "review_discovery_responses": test_review_discovery_responses();
        "review_write_buffer":      test_review_write_buffer();
        "review_late_disable":      test_review_late_disable();
        "review_dropped_last":      test_review_dropped_last();
        default: known = 0;
      endcase
    endtask

    // REVIEW HELPERS

    // Port bases and enabled contexts for the listed ports alone, to keep the runs short.
    task automatic provision_ports(int ports[$], int ids[$]);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      foreach (ports[k]) begin
        write_base(ports[k], seed_base(ports[k]));
        source.port_base[ports[k]] = port_base[ports[k]];
        foreach (ids[i])
          write_context(ports[k] * CONTEXTS_PER_PORT + ids[i], first_handle(ports[k] * CONTEXTS_PER_PORT + ids[i]), 1);
      end
    endtask

    function automatic void expect_true(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    task automatic expect_counter(int index, bit [31:0] expected);
      bit [31:0] value;
      ring_read(ADDRESS_COUNTER + 16'(index), value);
      if (value != expected)
        fail($sformatf("counter %s reads %0d at cycle %0d, expected %0d", counter_name(index), value, cycle, expected));
    endtask

    // Last words of SDUs under one handle that left after a cycle, oldest first.
    function automatic void sdu_ends(bit [15:0] handle, longint from, ref observed_word found[$]);
      found.delete();
      foreach (observed[i])
        if (observed[i].cycle > from && observed[i].handle == handle && observed[i].eop)
          found.push_back(observed[i]);
    endfunction

    function automatic int words_with_handle(bit [15:0] handle, longint from);
      int count;
      count = 0;
      foreach (observed[i])
        if (observed[i].cycle > from && observed[i].handle == handle)
          count++;
      return count;
    endfunction

    // The pb_err of the first SDU end under a handle after a cycle, or -1 when none left.
    function automatic int first_end_error(bit [15:0] handle, longint from);
      observed_word found[$];
      sdu_ends(handle, from, found);
      if (found.size() == 0)
        return -1;
      return found[0].err;
    endfunction

    // Block time units from a missed due time until the sweep of its port has surely ended, so that the
    // ONU's next frames get resync from the sweep alone.
    localparam bit [15:0] SWEEP_UNITS = 16'((SWEEP_START + 2 * SWEEP_CYCLES) / 8 + 4);

    task automatic wait_block_time(bit [15:0] target);
      while (int'(signed'(16'(bwm_time - target))) < 0)
        @(posedge core_clk);
    endtask

    function automatic burst_spec single_burst(int port, bit [9:0] onu, frame_spec frames[$], bit dbru = 0, int grant = 0);
      burst_spec burst;
      burst = empty_burst(port, onu);
      burst.allocations.push_back(frames_allocation(frames, dbru, grant));
      build_burst(burst, random);
      return burst;
    endfunction

    // A burst whose first descriptor carries a due time a given number of units from now.
    function automatic burst_spec due_burst(int port, bit [9:0] onu, frame_spec frames[$], int units, bit dbru = 0,
                                           int grant = 0);
      burst_spec burst;
      burst = empty_burst(port, onu);
      burst.allocations.push_back(frames_allocation(frames, dbru, grant));
      burst.due = bwm_time + 16'(units);
      burst.due_tolerance = -1;
      build_burst(burst, random);
      return burst;
    endfunction

    task automatic send_and_settle(burst_spec burst, int settle = 60);
      send_burst_now(burst, 0);
      wait_direct();
      wait_cycles(settle);
    endtask

    // The arrival model over input words first to last, from a replay without drops: B just after each
    // word, the peaks of B and of a bank's R, and the most residue accesses of a bank in 100 cycles.
    function automatic void arrival_counts(int first, int last, ref int after[$], output int backlog_top,
                                           output int bank_top, output int window_top);
      xgtc_model model;
      bit none[int];
      int count;
      int bank[2];
      int recent[2][100];
      int window[2];
      longint previous;
      model = build_model(none);
      count = 0;
      bank = '{0, 0};
      window = '{0, 0};
      foreach (recent[b, i])
        recent[b][i] = 0;
      backlog_top = 0;
      bank_top = 0;
      window_top = 0;
      previous = -1;
      after.delete();
      foreach (events[i]) begin
        longint at;
        if (events[i].kind != EV_WORD || events[i].number < first || events[i].number > last)
          continue;
        at = events[i].cycle;
        for (longint c = (previous < 0) ? at : previous + 1; c <= at; c++) begin
          if (c < at && count > 0)
            count--;
          for (int b = 0; b < 2; b++) begin
            if (bank[b] > 0)
              bank[b]--;
            window[b] -= recent[b][c % 100];
            recent[b][c % 100] = 0;
          end
        end
        count += events[i].beats - 1 + ((events[i].completed > 1) ? events[i].completed - 1 : 0);
        if (count < 0)
          count = 0;
        for (int b = 0; b < 2; b++) begin
          bank[b] += events[i].accesses[b];
          recent[b][at % 100] = events[i].accesses[b];
          window[b] += events[i].accesses[b];
          if (bank[b] > bank_top)
            bank_top = bank[b];
          if (window[b] > window_top)
            window_top = window[b];
        end
        if (count > backlog_top)
          backlog_top = count;
        after.push_back(count);
        previous = at;
      end
    endfunction

    // MISSED BURST

    // Port 3 serves ONU 5 alone. The first of eight queued bursts (1,000 bytes with a DBRu) never comes and
    // is retired at its due time, which the queue shows by raising bwm_room[3]. The next burst has the same
    // ONU-ID and must be parsed with its own descriptor (200 bytes, no DBRu), and so must the six after it.
    task automatic test_review_missed_burst();
      int port;
      int base;
      burst_spec warm;
      burst_spec missed;
      burst_spec bursts[$];
      int reports_before;
      longint start;
      longint passed_cycle;
      longint room_cycle;
      bit early;
      port = 3;
      base = port * CONTEXTS_PER_PORT;
      provision_ports('{port}, '{0, 1});
      source.onu[port] = 10'd5;
      case_begin("review_missed_burst", '{base, base + 1});

      // both contexts leave the resync of their enable
      warm = single_burst(port, 5, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 20, 1)});
      send_and_settle(warm);

      // D1 due 60 units from now, D2 to D8 with the usual margin
      missed = due_burst(port, 5, '{data_frame(port, 0, 600, 1), data_frame(port, 1, 300, 1)}, 60, 1, 250);
      expect_true(missed.descriptors.size() == 1 && missed.allocations[0].grant == 250, "D1 is not one 250-lane allocation");
      bursts.push_back(single_burst(port, 5, '{data_frame(port, 0, 60, 1), data_frame(port, 1, 80, 1)}, 0, 50));
      for (int k = 0; k < 6; k++)
        bursts.push_back(single_burst(port, 5, '{data_frame(port, k % 2, 24 + 8 * k, 1), data_frame(port, 1 - k % 2, 20, 1)}));
      reports_before = reports_seen.size();
      start = cycle;
      announce('{missed, bursts[0], bursts[1], bursts[2], bursts[3], bursts[4], bursts[5], bursts[6]});
      wait_cycles(4);
      expect_true(bwm_room[port] === 1'b0, "bwm_room[3] high with eight descriptors queued");

      // the queue stays full up to the due time and retires D1 within 16 cycles after it has passed
      early = 0;
      while (bwm_time != missed.due + 16'd1) begin
        @(posedge core_clk);
        if (bwm_room[port] !== 1'b0 && !early) begin
          fail($sformatf("bwm_room[3] high at cycle %0d, block time %0d, before D1's due time %0d", cycle, bwm_time,
                         missed.due));
          early = 1;
        end
      end
      passed_cycle = cycle;
      room_cycle = 0;
      for (int k = 0; k < 40 && room_cycle == 0; k++) begin
        @(posedge core_clk);
        if (bwm_room[port] === 1'b1)
          room_cycle = cycle;
      end
      $display("D1 due %0d: block time passed it at cycle %0d, bwm_room[3] rose at cycle %0d", missed.due, passed_cycle,
               room_cycle);
      if (room_cycle == 0)
        fail($sformatf("D1 not retired within 40 cycles after its due time %0d passed at cycle %0d", missed.due,
                       passed_cycle));
      else if (room_cycle - passed_cycle > 18)
        fail($sformatf("D1 retired %0d cycles after its due time passed, expected at most 16 and the output flop",
                       room_cycle - passed_cycle));
      wait_block_time(missed.due + SWEEP_UNITS);
      expect_counter(CNT_DESCRIPTORS_RETIRED, 1);

      // the next burst, same ONU-ID, with D2: no DBRu, frames at their lanes, each SDU marked by the resync
      push_burst(bursts[0]);
      wait_direct();
      wait_cycles(60);
      expect_true(reports_seen.size() == reports_before,
                  $sformatf("%0d DBRu reports after the missed burst, expected none", reports_seen.size() - reports_before));
      expect_true(first_end_error(context_handle[base], start) == 1, "first SDU of context 0 after the miss: no pb_err");
      expect_true(first_end_error(context_handle[base + 1], start) == 1, "first SDU of context 1 after the miss: no pb_err");

      // the bursts after it, each with its own descriptor, run clean
      for (int k = 1; k < bursts.size(); k++) begin
        longint since;
        since = cycle;
        push_burst(bursts[k]);
        wait_direct();
        wait_cycles(60);
        expect_true(first_end_error(context_handle[base], since) == 0, $sformatf("burst %0d after the miss: context 0 SDU with pb_err or missing", k));
        expect_true(first_end_error(context_handle[base + 1], since) == 0, $sformatf("burst %0d after the miss: context 1 SDU with pb_err or missing", k));
      end
      expect_true(reports_seen.size() == reports_before, "DBRu report from a burst without a DBRu");
      expect_counter(CNT_DESCRIPTORS_RETIRED, 1);
      expect_counter(CNT_BURSTS_ACCEPTED, 8);
      expect_counter(CNT_DESCRIPTORS_DROPPED, 0);
      case_end();
      wait_output_quiet();
    endtask

    // LOST FRAGMENT

    // Context 2 of a port gets the first 600 bytes of SDU X with LF=0. The rest of X is lost: its XGEM
    // header is uncorrectable (port 4), its burst never comes and is retired at the due time (port 5), or its
    // burst header is uncorrectable (port 6). A complete SDU Y with LF=1 follows on the context, so the packet
    // that ends with Y must end with pb_err. The SDU after it is clean.
    task automatic test_review_lost_fragment();
      provision_ports('{4, 5, 6}, '{1, 2});
      for (int variant = 0; variant < 3; variant++)
        lost_fragment_variant(variant);
    endtask

    task automatic lost_fragment_variant(int variant);
      bit [31:0] retired_before;
      bit [31:0] value;
      int port;
      int index;
      bit [15:0] handle;
      bit [9:0] onu;
      burst_spec burst;
      frame_spec frames[$];
      bit [63:0] corrected;
      longint since;
      string name;
      port = 4 + variant;
      index = port * CONTEXTS_PER_PORT + 2;
      handle = context_handle[index];
      onu = source.onu[port];
      case (variant)
        0:       name = "review_lost_fragment, uncorrectable XGEM header";
        1:       name = "review_lost_fragment, missed burst";
        default: name = "review_lost_fragment, uncorrectable burst header";
      endcase
      case_begin(name, '{index, index - 1});

      send_and_settle(single_burst(port, onu, '{data_frame(port, 2, 20, 1), data_frame(port, 1, 20, 1)}));

      // first 600 bytes of X
      send_and_settle(single_burst(port, onu, '{data_frame(port, 2, 600, 0, 1)}));
      since = cycle;

      // the rest of X, lost
      case (variant)
        0: begin
          frames.push_back(data_frame(port, 2, 400, 1, 1));
          do
            frames[0].error_mask = error_bits(random, 64, 3);
          while (hec_decode(xgem_header(frames[0]), 64, corrected) != HEC_FAILED);
          frames.push_back(data_frame(port, 1, 24, 1));
          burst = empty_burst(port, onu);
          burst.allocations.push_back(frames_allocation(frames));
          burst.bip_over_errors = 1;
          build_burst(burst, random);
          send_and_settle(burst);
          expect_counter(CNT_XGEM_HEC_FAILED, 1);
        end
        1: begin
          ring_read(ADDRESS_COUNTER + 16'(CNT_DESCRIPTORS_RETIRED), retired_before);
          burst = due_burst(port, onu, '{data_frame(port, 2, 400, 1, 1)}, 60);
          announce('{burst});
          wait_block_time(burst.due + SWEEP_UNITS);
          ring_read(ADDRESS_COUNTER + 16'(CNT_DESCRIPTORS_RETIRED), value);
          expect_true(value == retired_before + 1, $sformatf("descriptors_retired %0d, expected %0d", value, retired_before + 1));
        end
        default: begin
          burst = empty_burst(port, onu);
          burst.allocations.push_back(frames_allocation('{data_frame(port, 2, 400, 1, 1)}));
          do
            burst.header_error_mask = error_bits(random, 32, 3);
          while (hec_decode({32'h0, hec_encode({32'h0, onu, burst.indication, 13'h0}, 32) ^ {32'h0, burst.header_error_mask}},
                            32, corrected) != HEC_FAILED);
          build_burst(burst, random);
          ring_read(ADDRESS_COUNTER + 16'(CNT_DESCRIPTORS_RETIRED), retired_before);
          send_and_settle(burst);
          expect_counter(CNT_BURST_HEC_FAILED, 1);
          ring_read(ADDRESS_COUNTER + 16'(CNT_DESCRIPTORS_RETIRED), value);
          expect_true(value == retired_before + 1, $sformatf("descriptors_retired %0d, expected %0d", value, retired_before + 1));
        end
      endcase

      // Y whole, then a clean SDU
      send_and_settle(single_burst(port, onu, '{data_frame(port, 2, 100, 1, 1)}));
      expect_true(first_end_error(handle, since) == 1,
                  $sformatf("the packet that ends with Y did not end with pb_err (%0d)", first_end_error(handle, since)));
      since = cycle;
      send_and_settle(single_burst(port, onu, '{data_frame(port, 2, 60, 1, 2)}));
      expect_true(first_end_error(handle, since) == 0, "the SDU after Y is marked or missing");
      case_end();
    endtask

    // DESCRIPTOR ROOM

    // Port 3's queue fills while bwm_room[3] is high and descriptors go one per cycle, and none is dropped.
    // A four-allocation burst's successor is queued while it runs. Then descriptors sent to the full queue
    // anyway are dropped, while bwm_ready stays up and descriptors of other ports pass.
    task automatic test_review_descriptor_room();
      int port;
      burst_spec waiting[$];
      burst_spec first_poll;
      burst_spec second_poll;
      burst_spec extra[$];
      burst_spec others[$];
      bit [9:0] onu;
      longint taken_cycle;
      longint start;
      int ready_low;
      port = 3;
      onu = source.onu[port];
      provision_ports('{port, 8, 9}, '{0, 1});
      case_begin("review_descriptor_room", '{port * CONTEXTS_PER_PORT, port * CONTEXTS_PER_PORT + 1});

      // nine bursts announced back to back: eight fit, the ninth waits for room
      for (int k = 0; k < QUEUE_DEPTH + 1; k++)
        waiting.push_back(single_burst(port, onu, '{data_frame(port, k % 2, 20 + 4 * k, 1)}, k % 3 == 0));
      foreach (waiting[k])
        queue_burst(waiting[k]);
      start = cycle;
      while (waiting[QUEUE_DEPTH - 1].descriptors_taken == 0 && cycle < start + 100)
        @(posedge core_clk);
      $display("eight descriptors taken in %0d cycles", cycle - start);
      wait_cycles(50);
      expect_true(waiting[QUEUE_DEPTH].descriptors_taken == 0, "ninth descriptor taken while the queue was full");
      expect_true(bwm_room[port] === 1'b0, "bwm_room[3] high with eight descriptors queued");
      expect_counter(CNT_DESCRIPTORS_DROPPED, 0);

      // the first burst frees an entry for the ninth
      push_burst(waiting[0]);
      wait_direct();
      start = cycle;
      while (waiting[QUEUE_DEPTH].descriptors_taken == 0 && cycle < start + 100)
        @(posedge core_clk);
      expect_true(waiting[QUEUE_DEPTH].descriptors_taken == 1, "ninth descriptor not taken after the first burst");
      wait_cycles(descriptor_margin);
      for (int k = 1; k <= QUEUE_DEPTH; k++) begin
        push_burst(waiting[k]);
        wait_direct();
      end
      wait_cycles(60);
      expect_counter(CNT_DESCRIPTORS_DROPPED, 0);

      // a four-allocation burst runs while the next one's four descriptors are taken
      first_poll = empty_burst(port, onu);
      second_poll = empty_burst(port, onu);
      for (int a = 0; a < 4; a++) begin
        first_poll.allocations.push_back(frames_allocation('{data_frame(port, a % 2, 40, 1)}, a % 2, 16));
        second_poll.allocations.push_back(frames_allocation('{data_frame(port, 1 - a % 2, 36, 1)}, 1 - a % 2, 15));
      end
      build_burst(first_poll, random);
      build_burst(second_poll, random);
      announce('{first_poll});
      push_burst(first_poll, 1);
      queue_burst(second_poll);
      while (second_poll.descriptors_taken < 4)
        @(posedge core_clk);
      taken_cycle = cycle;
      expect_true(direct_data.size() > 0, "the second burst's descriptors were taken only after the first burst ended");
      wait_direct();
      wait_cycles(descriptor_margin);
      push_burst(second_poll);
      wait_direct();
      wait_cycles(60);
      $display("second four-allocation burst queued at cycle %0d", taken_cycle);

      // full queue, then two more for port 3 sent anyway between descriptors of ports 8 and 9
      for (int k = 0; k < QUEUE_DEPTH; k++)
        extra.push_back(single_burst(port, onu, '{data_frame(port, k % 2, 24, 1)}));
      announce(extra);
      wait_cycles(4);
      expect_true(bwm_room[port] === 1'b0, "bwm_room[3] high with eight descriptors queued");
      others.push_back(single_burst(port, onu, '{data_frame(port, 0, 28, 1)}));
      others.push_back(single_burst(8, source.onu[8], '{data_frame(8, 0, 32, 1)}));
      others.push_back(single_burst(port, onu, '{data_frame(port, 1, 28, 1)}));
      others.push_back(single_burst(9, source.onu[9], '{data_frame(9, 1, 36, 1)}));
      descriptor_ignore_room = 1;
      foreach (others[k])
        queue_burst(others[k]);
      start = cycle;
      ready_low = 0;
      while (descriptor_fifo.size() > 0 && cycle < start + 40) begin
        @(posedge core_clk);
        if (bwm_ready !== 1'b1)
          ready_low++;
      end
      descriptor_ignore_room = 0;
      $display("four descriptors past a full queue taken in %0d cycles, bwm_ready low in %0d", cycle - start, ready_low);
      expect_true(descriptor_fifo.size() == 0, "descriptors past a full queue not taken within 40 cycles");
      expect_true(cycle - start <= 8, $sformatf("four descriptors past a full queue took %0d cycles", cycle - start));
      expect_counter(CNT_DESCRIPTORS_DROPPED, 2);

      // ports 8 and 9 run, then port 3 drains its full queue
      push_burst(others[1]);
      push_burst(others[3]);
      wait_direct();
      foreach (extra[k]) begin
        push_burst(extra[k]);
        wait_direct();
      end
      wait_cycles(60);
      expect_counter(CNT_DESCRIPTORS_DROPPED, 2);
      expect_counter(CNT_BIP_ERRORS, 0);
      case_end();
      wait_output_quiet();
    endtask

    // PLOAMU ON ALL PORTS

    // Sixteen ports start a burst with a PLOAMu in the same cycles, their 32 words in consecutive cycles,
    // first all first words and then all second words, later interleaved by port. ploam_ready is held low
    // for a while. Every message must drain whole, in order and on its own port, and none may be dropped.
    task automatic test_review_ploam_all_ports();
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      case_begin("review_ploam_all_ports", '{});
      for (int round = 0; round < 2; round++)
        ploam_round(round);
      case_end();
    endtask

    task automatic ploam_round(int round);
      burst_spec bursts[$];
      int seen_before;
      int drained[PORTS];
      ploam_ready_mode = READY_LOW;
      for (int p = 0; p < PORTS; p++) begin
        burst_spec burst;
        burst = empty_burst(p, source.onu[p]);
        burst.ploam = 1;
        burst.allocations.push_back(frames_allocation('{}, 1, 1));
        build_burst(burst, random);
        expect_true(burst.words.size() == 2, $sformatf("PLOAMu burst of port %0d is %0d words", p, burst.words.size()));
        bursts.push_back(burst);
      end
      announce(bursts);
      seen_before = ploam_seen_port.size();
      if (round == 0) begin
        foreach (bursts[p])
          push_direct(p, bursts[p].words[0], 1, 0, 0);
        foreach (bursts[p])
          push_direct(p, bursts[p].words[1], 0, 1, 0);
      end else begin
        foreach (bursts[p]) begin
          push_direct(p, bursts[p].words[0], 1, 0, 0);
          push_direct(p, bursts[p].words[1], 0, 1, 0);
        end
      end
      wait_direct();
      wait_cycles(200);
      expect_true(ploam_seen_port.size() == seen_before, "PLOAMu beat taken while ploam_ready was low");
      if (round == 1) begin
        ploam_ready_mode = READY_RANDOM;
        ploam_ready_percent = 30;
        wait_cycles(150);
      end
      ploam_ready_mode = READY_ALWAYS;
      wait_cycles(200);

      foreach (drained[p])
        drained[p] = 0;
      for (int i = seen_before; i < ploam_seen_port.size(); i++) begin
        int p;
        p = ploam_seen_port[i];
        drained[p]++;
        for (int b = 0; b < 48; b++)
          if (ploam_seen_bytes[i][b] != bursts[p].ploam_bytes[b]) begin
            fail($sformatf("round %0d: PLOAMu message of port %0d, byte %0d: %02h, expected %02h", round, p, b,
                           ploam_seen_bytes[i][b], bursts[p].ploam_bytes[b]));
            break;
          end
      end
      foreach (drained[p])
        expect_true(drained[p] == 1, $sformatf("round %0d: %0d PLOAMu messages of port %0d drained, expected 1", round,
                                               drained[p], p));
      expect_counter(CNT_REPORTS_DROPPED, 0);
    endtask

    // RING HANDLE

    // Context 5 of port 3, enabled with handle 0x10, has an SDU open when the ring writes handle 0x20 and
    // leaves it enabled: the write is answered 0x00, the handle is kept and read back, and the SDU ends under
    // 0x10. A disable closes the next open SDU under 0x10, and 0x20 written while disabled and then enabled
    // marks the next SDU. A handle written just before a core reset is kept.
    task automatic test_review_ring_handle();
      int port;
      int index;
      bit [9:0] onu;
      longint since;
      observed_word found[$];
      bit answered;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      port = 3;
      index = port * CONTEXTS_PER_PORT + 5;
      onu = source.onu[port];
      provision_ports('{port}, '{4});
      case_begin("review_ring_handle", '{index});
      write_context(index, 16'h0010, 0);
      write_context(index, 16'h0010, 1);
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 20, 1)}));

      // an open SDU: one word out, 8 bytes waiting
      since = cycle;
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 40, 0, 1)}));
      expect_true(words_with_handle(16'h0010, since) == 1, "the open SDU's first word did not leave under 0x0010");

      // a new handle with the context left enabled is answered 0x00 and not taken
      write_context(index, 16'h0020, 1);
      ring_expect(ADDRESS_CONTEXT + 16'(index), 32'h0001_0010);
      since = cycle;
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 60, 1, 1)}));
      sdu_ends(16'h0010, since, found);
      expect_true(found.size() == 1 && found[0].err == 0 && found[0].bytes == 4,
                  "the open SDU did not end under 0x0010 with its last 4 bytes and no pb_err");
      expect_true(words_with_handle(16'h0020, 0) == 0, "a word left under 0x0020 while the context kept 0x0010");

      // a disable closes an open SDU under the old handle
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 44, 0, 2)}));
      since = cycle;
      write_context(index, 16'h0010, 0);
      wait_cycles(40);
      sdu_ends(16'h0010, since, found);
      expect_true(found.size() == 1 && found[0].bytes == 0 && found[0].err == 1 && found[0].sop == 0,
                  "no close word under 0x0010 after the disable");

      // a new handle while disabled, then enabled: the next SDU carries it, marked by the enable
      write_context(index, 16'h0020, 0);
      ring_expect(ADDRESS_CONTEXT + 16'(index), 32'h0000_0020);
      write_context(index, 16'h0020, 1);
      ring_expect(ADDRESS_CONTEXT + 16'(index), 32'h0001_0020);
      since = cycle;
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 50, 1, 3)}));
      sdu_ends(16'h0020, since, found);
      expect_true(found.size() == 1 && found[0].err == 1, "the SDU after the enable did not end under 0x0020 with pb_err");
      expect_true(words_with_handle(16'h0010, since) == 0, "a word left under 0x0010 after the handle changed");

      // a handle written while disabled, a core reset two cycles after its response starts
      write_context(index, 16'h0020, 0);
      fork
        ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(index), 32'h0000_0030, answered, answer, status, time_request,
                    time_response);
        begin
          @(posedge ring_out_valid);
          repeat (2) @(posedge core_clk);
          core_reset(60.0);
        end
      join
      if (!answered || status != 8'h00)
        fail($sformatf("write of 0x0030 before the core reset: answered %0d status 0x%02h", answered, status));
      else
        note_write(ADDRESS_CONTEXT + 16'(index), 32'h0000_0030, time_request, time_response);
      wait_cycles(20);
      ring_expect(ADDRESS_CONTEXT + 16'(index), 32'h0000_0030);
      write_context(index, 16'h0030, 1);
      since = cycle;
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 28, 1)}));
      sdu_ends(16'h0030, since, found);
      expect_true(found.size() == 1 && found[0].err == 1, "the SDU after the reset did not end under 0x0030 with pb_err");

      // an enable with a new handle, a core reset right after the response's last byte
      write_context(index, 16'h0040, 0);
      ring_write(ADDRESS_CONTEXT + 16'(index), 32'h0001_0040);
      core_reset(60.0);
      wait_cycles(20);
      ring_expect(ADDRESS_CONTEXT + 16'(index), 32'h0001_0040);
      since = cycle;
      send_and_settle(single_burst(port, onu, '{data_frame(port, 5, 36, 1)}));
      sdu_ends(16'h0040, since, found);
      expect_true(found.size() == 1 && found[0].err == 1, "the SDU after the second reset did not end under 0x0040 with pb_err");
      case_end();
      wait_output_quiet();
    endtask

    // SILENT ONU

    // Port 4 serves ONU 3 on contexts 0 and 1, ONU 7 on contexts 2 and 3 and ONU 9 on contexts 4 and 5.
    // ONU 9 sleeps while the DBA block still grants it: in every round its burst is announced ahead of the
    // others and retired at its due time. A lost burst can only have carried its own ONU's Port-IDs, so the
    // SDUs of ONUs 3 and 7 leave clean, also the one on context 1 that stays open over the misses. When ONU
    // 9 wakes, its next SDU on each of its contexts ends with pb_err, and the SDU after that is clean.
    task automatic test_review_silent_onu();
      int port;
      int base;
      int rounds;
      int ends;
      int marked;
      longint since;
      bit [15:0] last_due;
      observed_word found[$];
      port = 4;
      base = port * CONTEXTS_PER_PORT;
      rounds = 6;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      write_base(port, seed_base(port));
      for (int id = 0; id < 6; id++)
        write_context(base + id, first_handle(base + id), 1, (id < 2) ? 3 : (id < 4) ? 7 : 9);
      ring_expect(ADDRESS_CONTEXT + 16'(base + 4), {4'h0, 1'b1, 10'd9, 1'b1, context_handle[base + 4]});
      case_begin("review_silent_onu", '{base, base + 1, base + 2, base + 3, base + 4, base + 5});

      // every context leaves the resync of its enable, and context 5 keeps an SDU open
      send_and_settle(single_burst(port, 3, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 20, 1)}));
      send_and_settle(single_burst(port, 7, '{data_frame(port, 2, 20, 1), data_frame(port, 3, 20, 1)}));
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 20, 1), data_frame(port, 5, 20, 1),
                                              data_frame(port, 5, 40, 0)}));
      since = cycle;

      // ONU 9 missed in every round, then ONUs 3 and 7
      for (int r = 0; r < rounds; r++) begin
        burst_spec missed;
        burst_spec first;
        burst_spec second;
        missed = due_burst(port, 9, '{data_frame(port, 4, 60, 1), data_frame(port, 5, 40, 1)}, 20);
        last_due = missed.due;
        first = single_burst(port, 3, '{data_frame(port, 0, 20 + 4 * r, 1, 1), data_frame(port, 1, 24, r == rounds - 1, 2)});
        second = single_burst(port, 7, '{data_frame(port, 2, 28, 1, 3), data_frame(port, 3, 32 + 8 * r, 1)});
        announce('{missed, first, second});
        wait_block_time(missed.due + 16'd4);
        push_burst(first);
        push_burst(second);
        wait_direct();
        wait_cycles(60);
      end
      expect_counter(CNT_DESCRIPTORS_RETIRED, rounds);

      ends = 0;
      marked = 0;
      for (int id = 0; id < 4; id++) begin
        sdu_ends(context_handle[base + id], since, found);
        foreach (found[i]) begin
          ends++;
          marked += found[i].err;
        end
      end
      $display("ONUs 3 and 7 beside the silent ONU: %0d of %0d SDUs ended with pb_err", marked, ends);
      expect_true(ends == 3 * rounds + 1, $sformatf("%0d SDU ends of ONUs 3 and 7, expected %0d", ends, 3 * rounds + 1));
      expect_true(marked == 0, $sformatf("%0d SDUs of ONUs 3 and 7 ended with pb_err though nothing of theirs was lost",
                                         marked));

      // ONU 9 wakes after the last sweep: the SDU open on context 5 continues with the same key
      wait_block_time(last_due + SWEEP_UNITS);
      since = cycle;
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 24, 1, 1), data_frame(port, 5, 28, 1)}));
      expect_true(first_end_error(context_handle[base + 4], since) == 1, "ONU 9's next SDU on context 4: no pb_err");
      expect_true(first_end_error(context_handle[base + 5], since) == 1, "ONU 9's next SDU on context 5: no pb_err");
      since = cycle;
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 36, 1, 2), data_frame(port, 5, 20, 1, 2)}));
      expect_true(first_end_error(context_handle[base + 4], since) == 0, "ONU 9's second SDU on context 4 marked or missing");
      expect_true(first_end_error(context_handle[base + 5], since) == 0, "ONU 9's second SDU on context 5 marked or missing");
      case_end();
      wait_output_quiet();
    endtask

    // LOST ONUS

    // Port 4 with contexts of five ONUs and one context without an ONU.
    localparam int ONU_OWNER[10] = '{3, 3, 7, 7, 9, 9, 12, 12, 15, -1};

    task automatic provision_onus(int port, string name);
      int base;
      int contexts[$];
      base = port * CONTEXTS_PER_PORT;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      write_base(port, seed_base(port));
      foreach (ONU_OWNER[id]) begin
        write_context(base + id, first_handle(base + id), 1, ONU_OWNER[id]);
        contexts.push_back(base + id);
      end
      ring_expect(ADDRESS_CONTEXT + 16'(base + 6), {4'h0, 1'b1, 10'd12, 1'b1, context_handle[base + 6]});
      ring_expect(ADDRESS_CONTEXT + 16'(base + 9), {4'h0, 1'b0, 10'd0, 1'b1, context_handle[base + 9]});
      case_begin(name, contexts);

      // every context leaves the resync of its enable
      send_and_settle(single_burst(port, 3, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 20, 1),
                                              data_frame(port, 9, 20, 1)}));
      send_and_settle(single_burst(port, 7, '{data_frame(port, 2, 20, 1), data_frame(port, 3, 20, 1)}));
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 20, 1), data_frame(port, 5, 20, 1)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 6, 20, 1), data_frame(port, 7, 20, 1)}));
      send_and_settle(single_burst(port, 15, '{data_frame(port, 8, 20, 1)}));
    endtask

    function automatic void expect_end_error(int port, int id, longint since, int expected, string when);
      int seen;
      seen = first_end_error(context_handle[port * CONTEXTS_PER_PORT + id], since);
      if (seen != expected)
        fail($sformatf("%s: next SDU on context %0d (ONU %0d) %s", when, id, ONU_OWNER[id],
                       (seen < 0) ? "missing" : (seen == 1) ? "ended with pb_err" : "ended without pb_err"));
    endfunction

    // TWO SILENT ONUS

    // ONUs 9 and 12 sleep while the DBA block grants both in every round, with due times 8 block time units
    // (64 cycles) apart, ONU 3's burst between them and ONU 7's after. The port holds both lost ONUs, so the
    // SDUs of ONUs 3 and 7 leave clean, also the one on context 1 that stays open over the rounds, and the
    // next SDU of each silent ONU on each of its contexts ends with pb_err. Then bursts of ONUs 9, 12 and
    // 15 that match no descriptor come back to back. A sweep reads two entries a cycle, so none has ended
    // by the third loss, which must fall back to resync on every context of the port.
    task automatic test_review_two_silent_onus();
      int port;
      int rounds;
      int ends;
      int marked;
      longint since;
      bit [15:0] last_due;
      burst_spec unmatched[$];
      observed_word found[$];
      port = 4;
      rounds = 4;
      provision_onus(port, "review_two_silent_onus");

      // contexts 5 and 7 keep an SDU open over the misses
      send_and_settle(single_burst(port, 9, '{data_frame(port, 5, 40, 0)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 7, 36, 0)}));
      since = cycle;

      for (int r = 0; r < rounds; r++) begin
        burst_spec first_missed;
        burst_spec second_missed;
        burst_spec first;
        burst_spec second;
        first_missed = due_burst(port, 9, '{data_frame(port, 4, 60, 1), data_frame(port, 5, 40, 1)}, 20);
        first = single_burst(port, 3, '{data_frame(port, 0, 20 + 4 * r, 1, 1), data_frame(port, 1, 24, r == rounds - 1, 2)});
        second_missed = due_burst(port, 12, '{data_frame(port, 6, 44, 1), data_frame(port, 7, 28, 1)}, 28);
        second = single_burst(port, 7, '{data_frame(port, 2, 28, 1, 3), data_frame(port, 3, 32 + 8 * r, 1)});
        expect_true(16'(second_missed.due - first_missed.due) == 16'd8, "due times of ONUs 9 and 12 not 8 units apart");
        last_due = second_missed.due;
        announce('{first_missed, first, second_missed, second});
        wait_block_time(first_missed.due + 16'd4);
        push_burst(first);
        wait_direct();
        wait_block_time(second_missed.due + 16'd4);
        push_burst(second);
        wait_direct();
        wait_cycles(60);
      end
      expect_counter(CNT_DESCRIPTORS_RETIRED, 2 * rounds);

      ends = 0;
      marked = 0;
      for (int id = 0; id < 4; id++) begin
        sdu_ends(context_handle[port * CONTEXTS_PER_PORT + id], since, found);
        foreach (found[i]) begin
          ends++;
          marked += found[i].err;
        end
      end
      $display("ONUs 3 and 7 beside two silent ONUs: %0d of %0d SDUs ended with pb_err", marked, ends);
      expect_true(ends == 3 * rounds + 1, $sformatf("%0d SDU ends of ONUs 3 and 7, expected %0d", ends, 3 * rounds + 1));
      expect_true(marked == 0, $sformatf("%0d SDUs of ONUs 3 and 7 ended with pb_err though nothing of theirs was lost",
                                         marked));

      // ONUs 9 and 12 wake after the last sweep
      wait_block_time(last_due + SWEEP_UNITS);
      since = cycle;
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 24, 1, 1), data_frame(port, 5, 28, 1)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 6, 32, 1, 1), data_frame(port, 7, 20, 1)}));
      for (int id = 4; id < 8; id++)
        expect_end_error(port, id, since, 1, "silent ONU wakes");
      since = cycle;
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 36, 1, 2), data_frame(port, 5, 20, 1, 2)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 6, 20, 1, 2), data_frame(port, 7, 44, 1, 2)}));
      for (int id = 4; id < 8; id++)
        expect_end_error(port, id, since, 0, "second SDU after the wake");

      // a third lost ONU while two are held
      foreach (ONU_OWNER[id])
        if (id == 4 || id == 6 || id == 8)
          unmatched.push_back(single_burst(port, 10'(ONU_OWNER[id]), '{data_frame(port, id, 20, 1)}));
      foreach (unmatched[k])
        push_burst(unmatched[k]);
      wait_direct();
      wait_block_time(bwm_time + SWEEP_UNITS);
      expect_counter(CNT_BURSTS_UNMATCHED, unmatched.size());
      since = cycle;
      send_and_settle(single_burst(port, 3, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 24, 1)}));
      send_and_settle(single_burst(port, 7, '{data_frame(port, 2, 28, 1), data_frame(port, 3, 20, 1)}));
      for (int id = 0; id < 4; id++)
        expect_end_error(port, id, since, 1, "third lost ONU");
      case_end();
      wait_output_quiet();
    endtask

    // LOST MIDDLE

    // SDU S on context 4 (ONU 9) has its first fragment in burst N-1, its second in burst N, which never
    // comes, and its LF=1 fragment in burst N+1. Burst N is retired when ONU 3's burst matches behind it, and
    // burst N+1 follows ONU 3's burst at once, before a sweep can have reached the context. The lost bit acts
    // before the word's frames are merged, so S ends with pb_err. The second variant retires burst N by its
    // due time, on context 5.
    task automatic test_review_lost_middle();
      int port;
      longint since;
      burst_spec middle;
      burst_spec other;
      burst_spec last;
      port = 4;
      provision_onus(port, "review_lost_middle");

      // retired behind an older match
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 60, 0, 1)}));
      since = cycle;
      middle = single_burst(port, 9, '{data_frame(port, 4, 48, 0, 1)});
      other = single_burst(port, 3, '{data_frame(port, 0, 24, 1)});
      last = single_burst(port, 9, '{data_frame(port, 4, 40, 1, 1)});
      announce('{middle, other, last});
      push_burst(other);
      push_burst(last);
      wait_direct();
      wait_cycles(60);
      expect_counter(CNT_DESCRIPTORS_RETIRED, 1);
      expect_end_error(port, 4, since, 1, "S after its middle burst was retired by an older match");
      expect_end_error(port, 0, since, 0, "ONU 3's burst behind the lost one");

      // retired by its due time, once the first sweep has ended
      wait_block_time(bwm_time + SWEEP_UNITS);
      send_and_settle(single_burst(port, 9, '{data_frame(port, 5, 20, 1)}));
      send_and_settle(single_burst(port, 9, '{data_frame(port, 5, 52, 0, 2)}));
      since = cycle;
      middle = due_burst(port, 9, '{data_frame(port, 5, 48, 0, 2)}, 20);
      last = single_burst(port, 9, '{data_frame(port, 5, 36, 1, 2)});
      announce('{middle, last});
      wait_block_time(middle.due + 16'd4);
      push_burst(last);
      wait_direct();
      wait_cycles(60);
      expect_counter(CNT_DESCRIPTORS_RETIRED, 2);
      expect_end_error(port, 5, since, 1, "S after its middle burst missed its due time");
      case_end();
      wait_output_quiet();
    endtask

    // ORPHAN HEAD

    // ONU 3's eight bursts fill the queue of port 4, and the first descriptor of a two-allocation burst of
    // ONU 12 is dropped there. Its second descriptor is sent once the eight have run, so it heads the queue
    // without its first flag. ONU 7's burst then matches behind it and retires it as a lost burst of ONU 12,
    // the ONU-ID of its own descriptor: only ONU 12's contexts and the one without an ONU get resync.
    task automatic test_review_orphan_head();
      int port;
      longint since;
      burst_spec fill[$];
      burst_spec orphan;
      burst_spec match;
      port = 4;
      provision_onus(port, "review_orphan_head");
      for (int k = 0; k < 8; k++)
        fill.push_back(single_burst(port, 3, '{data_frame(port, k % 2, 20 + 4 * k, 1)}));
      orphan = empty_burst(port, 12);
      orphan.allocations.push_back(frames_allocation('{data_frame(port, 6, 40, 1)}));
      orphan.allocations.push_back(frames_allocation('{data_frame(port, 7, 40, 1)}));
      build_burst(orphan, random);
      expect_true(orphan.descriptors.size() == 2 && orphan.descriptors[0][59] && !orphan.descriptors[1][59],
                  "ONU 12's burst is not one first and one later descriptor");
      announce(fill);

      // the first descriptor finds the queue full
      descriptor_ignore_room = 1;
      descriptor_fifo.push_back(orphan.descriptors[0]);
      descriptor_owner.push_back(null);
      descriptor_tolerance.push_back(orphan.due_tolerance);
      while (descriptor_fifo.size() > 0)
        @(posedge core_clk);
      descriptor_ignore_room = 0;
      wait_cycles(descriptor_margin);
      expect_counter(CNT_DESCRIPTORS_DROPPED, 1);
      foreach (fill[k])
        push_burst(fill[k]);
      wait_direct();
      wait_cycles(60);

      // the second one heads the empty queue
      descriptor_fifo.push_back(orphan.descriptors[1]);
      descriptor_owner.push_back(null);
      descriptor_tolerance.push_back(-1);
      while (descriptor_fifo.size() > 0)
        @(posedge core_clk);
      wait_cycles(descriptor_margin);
      since = cycle;
      match = single_burst(port, 7, '{data_frame(port, 2, 32, 1)});
      send_and_settle(match);
      expect_counter(CNT_DESCRIPTORS_RETIRED, 1);
      expect_end_error(port, 2, since, 0, "the match behind the orphan");

      wait_block_time(bwm_time + SWEEP_UNITS);
      since = cycle;
      send_and_settle(single_burst(port, 3, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 24, 1),
                                              data_frame(port, 9, 28, 1)}));
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 20, 1), data_frame(port, 5, 24, 1)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 6, 20, 1), data_frame(port, 7, 24, 1)}));
      foreach (ONU_OWNER[id])
        if (id != 2 && id != 3 && id != 8)
          expect_end_error(port, id, since, (ONU_OWNER[id] == 12 || ONU_OWNER[id] < 0) ? 1 : 0, "after the orphan head");
      case_end();
      wait_output_quiet();
    endtask

    // DISCOVERY RESPONSES

    // Two ONUs answer one discovery window (ONU-ID 1023). The first response matches its descriptor and the
    // second matches none, which makes it a lost burst of ONU 1023: only the context without an ONU gets
    // resync. Then ONU 12 sends a burst that was never granted, a lost burst of ONU 12. Context 1 (ONU 3)
    // keeps an SDU open across both.
    task automatic test_review_discovery_responses();
      int port;
      longint since;
      burst_spec first;
      burst_spec second;
      port = 4;
      provision_onus(port, "review_discovery_responses");
      send_and_settle(single_burst(port, 3, '{data_frame(port, 1, 44, 0, 1)}));
      since = cycle;

      // two responses to one window
      first = single_burst(port, 10'h3FF, '{}, 0, 16);
      second = single_burst(port, 10'h3FF, '{}, 0, 16);
      announce('{first});
      push_burst(first);
      push_burst(second);
      wait_direct();
      wait_block_time(bwm_time + SWEEP_UNITS);
      expect_counter(CNT_BURSTS_UNMATCHED, 1);
      send_and_settle(single_burst(port, 3, '{data_frame(port, 0, 20, 1), data_frame(port, 9, 24, 1)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 6, 28, 1)}));
      expect_end_error(port, 0, since, 0, "second discovery response");
      expect_end_error(port, 6, since, 0, "second discovery response");
      expect_end_error(port, 9, since, 1, "second discovery response");

      // a burst of ONU 12 without a grant
      since = cycle;
      push_burst(single_burst(port, 12, '{data_frame(port, 7, 36, 1)}));
      wait_direct();
      wait_block_time(bwm_time + SWEEP_UNITS);
      expect_counter(CNT_BURSTS_UNMATCHED, 2);
      send_and_settle(single_burst(port, 3, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 24, 1, 1),
                                              data_frame(port, 9, 24, 1)}));
      send_and_settle(single_burst(port, 9, '{data_frame(port, 4, 20, 1)}));
      send_and_settle(single_burst(port, 12, '{data_frame(port, 6, 20, 1), data_frame(port, 7, 32, 1)}));
      expect_end_error(port, 0, since, 0, "ONU 12 burst without a grant");
      expect_end_error(port, 1, since, 0, "ONU 12 burst without a grant");
      expect_end_error(port, 4, since, 0, "ONU 12 burst without a grant");
      expect_end_error(port, 6, since, 1, "ONU 12 burst without a grant");
      expect_end_error(port, 7, since, 1, "ONU 12 burst without a grant");
      expect_end_error(port, 9, since, 1, "ONU 12 burst without a grant");
      case_end();
      wait_output_quiet();
    endtask

    // WRITE BUFFER

    // The worst bank-0 sequence that model/write_buffer_bound.py found at R at most 2 and B at most 4 (8
    // slots held), one entry a cycle: residue reads, write-backs and beats of that cycle's word, or an idle
    // cycle.
    localparam int SEQUENCE_LENGTH = 40;
    localparam int SEQUENCE[SEQUENCE_LENGTH][3] = '{
      '{0, 0, 1}, '{0, 0, 1}, '{1, 1, 1}, '{-1, 0, 0}, '{0, 0, 2}, '{0, 0, 2}, '{0, 0, 1}, '{0, 1, 1},
      '{0, 0, 1}, '{0, 2, 2}, '{0, 0, 2}, '{0, 0, 1}, '{-1, 0, 0}, '{0, 0, 1}, '{0, 0, 1}, '{0, 0, 2},
      '{0, 1, 1}, '{0, 1, 1}, '{1, 0, 1}, '{1, 0, 1}, '{1, 1, 1}, '{-1, 0, 0}, '{1, 1, 1}, '{-1, 0, 0},
      '{1, 1, 1}, '{-1, 0, 0}, '{1, 0, 1}, '{1, 1, 1}, '{-1, 0, 0}, '{1, 0, 1}, '{1, 0, 1}, '{1, 1, 1},
      '{0, 1, 1}, '{-1, 0, 0}, '{2, 0, 2}, '{0, 0, 2}, '{0, 1, 1}, '{-1, 0, 0}, '{0, 1, 1}, '{1, 1, 1}};

    // Each word of the sequence is one word of one port's burst. A word of one frame has its header at byte
    // 0 and 24 bytes of payload; one that starts two frames follows a word that ends with the first
    // header, and is followed by a word of the second frame's payload. Every SDU left open is opened before
    // with 32 bytes, so that its residue is empty and each word completes at most one output word, and
    // closed with 48, so that no fragmented SDU is 64 bytes or less.
    // Ports 0 to 8 send two one-frame words each, ports 9 to 15 one two-frame word, and the words without
    // bank-0 work are the spare payload words of the two-frame ports and frames that stay on their context.
    task automatic test_review_write_buffer();
      int single_cycles[9][2];
      int double_cycles[7];
      int filler_cycles[3][2];
      int spare_cycles[7];
      int sent_cycle[$];
      int owner_port[SEQUENCE_LENGTH];
      int bank0[PORTS][$];
      int bank1[PORTS][$];
      burst_spec setups[$];
      burst_spec bursts[$];
      burst_spec ends[$];
      int first_word;
      int sent;
      int gap;
      int mismatches;
      int backlog_after[$];
      int backlog_top;
      int bank_top;
      int window_top;
      bit [31:0] value;
      string line;
      single_cycles = '{'{7, 18}, '{16, 19}, '{17, 26}, '{2, 20}, '{29, 32}, '{30, 36}, '{22, 38}, '{24, 27}, '{31, 39}};
      double_cycles = '{4, 5, 9, 10, 15, 34, 35};
      filler_cycles = '{'{4, 0}, '{5, 1}, '{6, 14}};
      spare_cycles = '{6, 8, 11, 13, -1, -1, -1};
      foreach (owner_port[i])
        owner_port[i] = -1;

      for (int p = 0; p < PORTS; p++) begin
        load_ids[p].delete();
        for (int id = 0; id < 8; id++) begin
          load_ids[p].push_back(id);
          if (bank_of(p * CONTEXTS_PER_PORT + id) == 0)
            bank0[p].push_back(id);
          else
            bank1[p].push_back(id);
        end
      end
      provision_load("review_write_buffer");
      credit_delay_min = 1;
      credit_delay_max = 2;
      latency_limit = 14;

      // open SDUs of 32 bytes on three bank-0 contexts of every port
      for (int p = 0; p < PORTS; p++)
        setups.push_back(frames_burst(p, '{data_frame(p, bank1[p][0], 20, 1), data_frame(p, bank1[p][1], 20, 1),
                                           data_frame(p, bank1[p][2], 20, 1), data_frame(p, bank0[p][3], 20, 1),
                                           data_frame(p, bank0[p][0], 32, 0), data_frame(p, bank0[p][1], 32, 0),
                                           data_frame(p, bank0[p][2], 32, 0)}));

      // ports 0 to 8: a first frame that sets the port's context, spare frames, then two one-frame words
      for (int k = 0; k < 9; k++) begin
        frame_spec frames[$];
        int types[2];
        int previous;
        bit open;
        foreach (types[t])
          types[t] = SEQUENCE[single_cycles[k][t]][0] * 2 + SEQUENCE[single_cycles[k][t]][1];
        // 3: read and write-back, 1: write-back alone, 2: read alone
        if (types[0] == 2) begin
          previous = bank1[k][0];
          open = 0;
        end else begin
          previous = bank0[k][0];
          open = 1;
        end
        frames.push_back(data_frame(k, previous, 20, !open));
        owner_port[single_cycles[k][0]] = k;
        owner_port[single_cycles[k][1]] = k;
        foreach (filler_cycles[f])
          if (filler_cycles[f][0] == k) begin
            frames.push_back(data_frame(k, previous, 24, !open));
            owner_port[filler_cycles[f][1]] = k;
          end
        for (int t = 0; t < 2; t++) begin
          int id;
          case (types[t])
            1: id = bank1[k][1];
            default: id = bank0[k][1 + t];
          endcase
          frames.push_back(data_frame(k, id, 24, types[t] == 1));
        end
        bursts.push_back(frames_burst(k, frames));
        expect_true(bursts[k].words.size() == frames.size() + 1, $sformatf("burst of port %0d is %0d words, expected %0d",
                                                                           k, bursts[k].words.size(), frames.size() + 1));
      end

      // ports 9 to 15: one word that starts two frames
      for (int k = 0; k < 7; k++) begin
        int p;
        int reads;
        int writes;
        frame_spec frames[$];
        p = 9 + k;
        reads = SEQUENCE[double_cycles[k]][0];
        writes = SEQUENCE[double_cycles[k]][1];
        owner_port[double_cycles[k]] = p;
        if (writes == 2) begin
          frames.push_back(data_frame(p, bank0[p][0], 44, 0));
          frames.push_back(data_frame(p, bank0[p][3], 20, 0));
          frames.push_back(data_frame(p, bank1[p][1], 36, 0));
        end else if (reads == 2) begin
          frames.push_back(data_frame(p, bank1[p][0], 44, 1));
          frames.push_back(data_frame(p, bank0[p][1], 20, 1));
          frames.push_back(data_frame(p, bank0[p][2], 36, 0));
        end else begin
          frames.push_back(data_frame(p, bank1[p][0], 44, 1));
          frames.push_back(data_frame(p, bank1[p][1], 20, 1));
          frames.push_back(data_frame(p, bank1[p][2], 36, 0));
        end
        bursts.push_back(frames_burst(p, frames));
        expect_true(bursts[9 + k].words.size() == 5, $sformatf("burst of port %0d is %0d words, expected 5", p,
                                                                bursts[9 + k].words.size()));
      end

      // the spare payload word after a two-frame word
      foreach (spare_cycles[k])
        if (spare_cycles[k] >= 0)
          owner_port[spare_cycles[k]] = 9 + k;
      foreach (owner_port[c])
        if (SEQUENCE[c][0] >= 0 && owner_port[c] < 0)
          fail($sformatf("write-buffer sequence: no port for cycle %0d", c));

      // setup, then every word ahead of the window
      announce(setups);
      foreach (setups[k])
        push_burst(setups[k], 3);
      wait_direct();
      wait_output_quiet();
      announce(bursts);
      foreach (bursts[k]) begin
        bursts[k].next_word = (k >= 9) ? 2 : 1;
        for (int w = 0; w < bursts[k].next_word; w++)
          push_direct(bursts[k].port, bursts[k].words[w], bursts[k].word_sob[w], bursts[k].word_eob[w], 3);
      end
      wait_direct();
      wait_output_quiet();

      // the window, one word a cycle as the sequence gives it, with its drops read from the output
      first_word = words_logged;
      inferred_first = first_word;
      gap = 0;
      sent = 0;
      foreach (owner_port[c]) begin
        int k;
        if (SEQUENCE[c][0] < 0) begin
          gap++;
          continue;
        end
        k = owner_port[c];
        push_direct(bursts[k].port, bursts[k].words[bursts[k].next_word], bursts[k].word_sob[bursts[k].next_word],
                    bursts[k].word_eob[bursts[k].next_word], gap);
        bursts[k].next_word++;
        gap = 0;
        sent++;
        sent_cycle.push_back(c);
      end
      wait_direct();
      inferred_last = words_logged - 1;
      wait_output_quiet();

      // the rest of every burst, then every SDU ends
      foreach (bursts[k])
        for (int w = bursts[k].next_word; w < bursts[k].words.size(); w++)
          push_direct(bursts[k].port, bursts[k].words[w], bursts[k].word_sob[w], bursts[k].word_eob[w], 3);
      wait_direct();
      wait_output_quiet();
      for (int p = 0; p < PORTS; p++)
        ends.push_back(frames_burst(p, '{data_frame(p, bank0[p][0], 48, 1), data_frame(p, bank0[p][1], 48, 1),
                                         data_frame(p, bank0[p][2], 48, 1), data_frame(p, bank0[p][3], 48, 1),
                                         data_frame(p, bank1[p][1], 48, 1), data_frame(p, bank1[p][2], 48, 1)}));
      announce(ends);
      foreach (ends[k])
        push_burst(ends[k], 3);
      wait_direct();
      wait_output_quiet();

      // the words as sent against the sequence
      arrival_counts(first_word, first_word + sent - 1, backlog_after, backlog_top, bank_top, window_top);
      mismatches = 0;
      line = "";
      foreach (events[i]) begin
        int c;
        if (events[i].kind != EV_WORD || events[i].number < first_word || events[i].number >= first_word + sent)
          continue;
        c = sent_cycle[events[i].number - first_word];
        if (events[i].accesses[0] != SEQUENCE[c][0] + SEQUENCE[c][1] || events[i].accesses[1] != 0 ||
            events[i].beats != SEQUENCE[c][2]) begin
          mismatches++;
          line = $sformatf("%s cycle %0d: %0d+%0d accesses %0d beats;", line, c, events[i].accesses[0],
                           events[i].accesses[1], events[i].beats);
        end
      end
      ring_read(ADDRESS_COUNTER + 16'(CNT_WORDS_DROPPED), value);
      $display("write-buffer sequence: %0d words in cycles %0d to %0d, %0d dropped; arrival model B %0d, R %0d, %0d accesses in 100 cycles",
               sent, word_cycle[first_word], word_cycle[first_word + sent - 1], value, backlog_top, bank_top, window_top);
      expect_true(mismatches == 0, $sformatf("%0d words differ from the sequence:%s", mismatches, line));
      expect_true(bank_top == BANK_LIMIT && backlog_top <= BACKLOG_LIMIT,
                  $sformatf("sequence at R %0d and B %0d, expected R %0d and B at most %0d", bank_top, backlog_top,
                            BANK_LIMIT, BACKLOG_LIMIT));
      expect_true(value == 0, $sformatf("%0d words dropped", value));
      case_end();
    endtask

    // SPLIT WORDS

    // Ports 0 to 7 each send a word that carries the 20-byte fragment of context X, whose header ends the
    // word before, and the header and first lane of the last fragment of context Y. X and Y are on one
    // bank and neither is the port's open context, so the word needs two fetches and takes two beats in
    // the reassembly. Y has an SDU open with 28 bytes waiting, so its lane completes one output word, and
    // the word completes no other. The eight words come in consecutive cycles with the output empty, so the
    // backlog count B stays 0 while each word waits one cycle more than the one before.
    task automatic test_review_split_words();
      int ports[$];
      burst_spec setups[$];
      burst_spec bursts[$];
      burst_spec ends[$];
      int first_word;
      int worst;
      string line;
      int backlog_after[$];
      int backlog_top;
      int bank_top;
      int window_top;
      ports = '{0, 1, 2, 3, 4, 5, 6, 7};
      provision_ports('{0, 2, 4, 6}, '{0, 2, 4});
      provision_ports('{1, 3, 5, 7}, '{1, 3, 5});
      case_begin("review_split_words", '{});
      foreach (ports[k]) begin
        int p;
        int x;
        int y;
        int z;
        p = ports[k];
        z = p % 2;
        x = z + 2;
        y = z + 4;
        for (int id = z; id <= y; id += 2)
          case_contexts[case_contexts.size() - 1].push_back(p * CONTEXTS_PER_PORT + id);
        expect_true(bank_of(p * CONTEXTS_PER_PORT + x) == bank_of(p * CONTEXTS_PER_PORT + y),
                    $sformatf("contexts %0d and %0d of port %0d on two banks", x, y, p));

        // Y opens an SDU with 28 bytes left over, and Z becomes the port's open context
        setups.push_back(single_burst(p, source.onu[p], '{data_frame(p, y, 60, 0, 2), data_frame(p, z, 20, 1)}));

        // word 2 holds X's fragment, Y's header and Y's first lane
        bursts.push_back(single_burst(p, source.onu[p], '{builder::idle_frame(random, 13), data_frame(p, x, 20, 0, 1),
                                                          data_frame(p, y, 20, 1, 2)}));
        expect_true(bursts[k].words.size() == 4, $sformatf("burst of port %0d is %0d words", p, bursts[k].words.size()));
        ends.push_back(single_burst(p, source.onu[p], '{data_frame(p, x, 60, 1, 1)}));
      end
      announce(setups);
      foreach (setups[k])
        push_burst(setups[k], 2);
      wait_direct();
      wait_output_quiet();
      announce(bursts);

      // the first two words of every port, then the eight split words back to back
      foreach (bursts[k]) begin
        push_direct(bursts[k].port, bursts[k].words[0], 1, 0, 0);
        push_direct(bursts[k].port, bursts[k].words[1], 0, 0, 0);
      end
      wait_direct();
      wait_output_quiet();
      first_word = words_logged;
      foreach (bursts[k])
        push_direct(bursts[k].port, bursts[k].words[2], 0, 0, 0);
      wait_direct();
      wait_output_quiet();
      foreach (bursts[k])
        push_direct(bursts[k].port, bursts[k].words[3], 0, 1, 2);
      wait_direct();
      wait_output_quiet();
      announce(ends);
      foreach (ends[k])
        push_burst(ends[k], 2);
      wait_direct();
      wait_output_quiet();

      // the output word that each split word completes leaves within 10 + B cycles
      arrival_counts(first_word, first_word + bursts.size() - 1, backlog_after, backlog_top, bank_top, window_top);
      worst = 0;
      line = "";
      foreach (bursts[k]) begin
        observed_word found[$];
        int latency;
        found.delete();
        foreach (observed[i])
          if (observed[i].cycle > word_cycle[first_word + k] &&
              observed[i].handle == context_handle[bursts[k].port * CONTEXTS_PER_PORT + bursts[k].port % 2 + 4])
            found.push_back(observed[i]);
        if (found.size() == 0) begin
          fail($sformatf("no output word of context Y of port %0d after its split word", bursts[k].port));
          continue;
        end
        latency = int'(found[0].cycle - word_cycle[first_word + k]);
        line = $sformatf("%s %0d (B %0d)", line, latency, backlog_after[k]);
        if (latency > worst)
          worst = latency;
        expect_true(latency <= 10 + backlog_after[k], $sformatf("split word %0d of port %0d: %0d cycles, more than 10 + B = %0d",
                                                                  k, bursts[k].port, latency, 10 + backlog_after[k]));
      end
      $display("eight split words in consecutive cycles, latencies in cycles:%s; worst %0d", line, worst);
      expect_true(backlog_top == bursts.size(), $sformatf("B reached %0d over the eight split words, expected 8", backlog_top));
      case_end();
    endtask

    // BANK PARITY

    // Every port sends 20-byte fragments in 28-byte frames and switches to the next of four contexts on
    // every frame, on ids of the port's parity, which the first bank function put all in one bank and the
    // XOR of the id bits spreads over both. The input is at the rated load, in runs of at most 8 words, and
    // no frame ends an SDU while the load runs, so the dropped words can be read from the output; the model
    // then checks every word, pb_err and count. The traffic goes past the bank rule, so the arrival model
    // holds no output word to 14 cycles, but no word may be dropped. The SDUs end afterwards at a low rate.
    task automatic test_review_bank_parity();
      for (int p = 0; p < PORTS; p++) begin
        load_ids[p].delete();
        for (int k = 0; k < 4; k++)
          load_ids[p].push_back(p % 2 + 2 * k);
      end
      provision_load("review_bank_parity");
      shaping = 0;
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < 6; b++)
          next_directed[p].push_back(fragment_burst(p, 10, b * 10, 0));
      bank_load("ids of the port's parity");
      expect_true(load_dropped == 0, $sformatf("%0d words dropped with the review's provisioning", load_dropped));
      case_end();
    endtask

    // BANK BOUND

    // Every port switches between two contexts of bank 0 on every frame (the first and last ids of
    // review_bank_parity), with 24-byte fragments that leave their SDUs open, so that each word starts one
    // frame, which reads one residue and writes one back on that bank. The input is offered at the rated
    // load and held back only as far as the arrival model requires, which keeps bank 0 at its bound of R
    // at most 2. No word may be dropped and no output word take more than 14 cycles.
    task automatic test_review_bank_bound();
      for (int p = 0; p < PORTS; p++) begin
        load_ids[p].delete();
        load_ids[p].push_back(p % 2);
        load_ids[p].push_back(p % 2 + 6);
        foreach (load_ids[p][k])
          expect_true(bank_of(p * CONTEXTS_PER_PORT + load_ids[p][k]) == 0,
                      $sformatf("context %0d of port %0d is not in bank 0", load_ids[p][k], p));
      end
      provision_load("review_bank_bound");
      shaping = 1;
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < 4; b++)
          next_directed[p].push_back(fragment_burst(p, 10, b * 10, 0, 24));
      bank_load("bank 0 at its bound");
      expect_true(bank_peak == BANK_LIMIT, $sformatf("bank 0 reached R %0d, short of its bound", bank_peak));
      case_end();
    endtask

    // Port bases and the contexts of load_ids on every port, and a case over those contexts.
    task automatic provision_load(string name);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      for (int p = 0; p < PORTS; p++) begin
        write_base(p, seed_base(p));
        foreach (load_ids[p][k])
          write_context(p * CONTEXTS_PER_PORT + load_ids[p][k], first_handle(p * CONTEXTS_PER_PORT + load_ids[p][k]), 1);
      end
      case_begin(name, '{});
      for (int p = 0; p < PORTS; p++)
        foreach (load_ids[p][k])
          case_contexts[case_contexts.size() - 1].push_back(p * CONTEXTS_PER_PORT + load_ids[p][k]);
    endtask

    // Runs the bursts queued for every port at the rated load, reads the dropped words from the output
    // and ends the SDUs at a low rate. Where the words kept the arrival model, none may be dropped and no
    // output word take more than 14 cycles.
    task automatic bank_load(string name);
      int words;
      int dropped;
      int backlog_after[$];
      int backlog_top;
      int bank_top;
      int window_top;
      bit kept;
      string verdict;
      bit [31:0] value;
      credit_delay_min = 1;
      credit_delay_max = 2;
      inferred_first = words_logged;
      engine_on = 1;
      while (traffic_pending())
        @(posedge core_clk);
      wait_cycles(2);
      inferred_last = words_logged - 1;
      wait_output_quiet();
      ring_read(ADDRESS_COUNTER + 16'(CNT_WORDS_DROPPED), value);
      arrival_counts(inferred_first, inferred_last, backlog_after, backlog_top, bank_top, window_top);
      kept = backlog_top <= BACKLOG_LIMIT && bank_top <= BANK_LIMIT;
      words = inferred_last - inferred_first + 1;
      dropped = int'(value);
      load_dropped = dropped;
      verdict = "kept";
      if (!kept)
        verdict = "exceeded";
      $display("%s: %0d words, %0d dropped (%0d%%); arrival model B %0d, R %0d, %0d accesses in 100 cycles, %s", name,
               words, dropped, dropped * 100 / words, backlog_top, bank_top, window_top, verdict);
      if (kept) begin
        latency_limit = 14;
        expect_true(dropped == 0, $sformatf("%0d of %0d words dropped under the arrival model", dropped, words));
      end

      // every SDU ends
      set_rate(20);
      shaping = 0;
      for (int p = 0; p < PORTS; p++)
        next_directed[p].push_back(fragment_burst(p, load_ids[p].size(), 0, 1));
      while (traffic_pending())
        @(posedge core_clk);
      wait_output_quiet();
      engine_on = 0;
      set_rate(62);
    endtask

    // Fragments on the contexts of load_ids of a port in turn, starting with frame number first; with
    // ends set, each is the last fragment of its SDU.
    function automatic burst_spec fragment_burst(int port, int count, int first, bit ends, int length = 20);
      frame_spec frames[$];
      for (int f = first; f < first + count; f++) begin
        int id;
        id = load_ids[port][f % load_ids[port].size()];
        frames.push_back(data_frame(port, id, length, ends, 2'(id % 4)));
      end
      return frames_burst(port, frames);
    endfunction

    // LATE DISABLE

    // A ring write disables context 480 (port 15, id 0) while its SDU is open. Ports 8 to 11 send one-word
    // SDUs in four runs of 8 words with one idle cycle between runs, and an eight-word run like that of
    // ring_access_latency then takes B to its bound. The trials sweep the start of the words over 47 to 95
    // cycles after the request's first byte, so that the change takes effect among them. Every output word is
    // held to 14 cycles with no credit stall to excuse one, and the model checks the close word of the
    // disable. With +keep_enable the write keeps the context enabled and changes nothing.
    task automatic test_review_late_disable();
      int first_word;
      int delay_first;
      int delay_last;
      int target;
      if (!$value$plusargs("delay_first=%d", delay_first))
        delay_first = 47;
      if (!$value$plusargs("delay_last=%d", delay_last))
        delay_last = 95;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      for (int p = 0; p < 12; p++)
        enable_ids_of_port(p, '{0});
      enable_ids_of_port(15, '{0});
      target = 15 * CONTEXTS_PER_PORT;
      credit_delay_min = 1;
      credit_delay_max = 2;
      latency_limit = 14;
      first_word = words_logged;
      for (int delay = delay_first; delay <= delay_last; delay += 3)
        late_disable_trial(delay, target);
      wait_output_quiet();
      check_arrival_model(first_word, words_logged - 1);
      expect_true(stall_flag.size() == 0,
                  $sformatf("%0d cycles of credit stall in a run whose every word must be timed", stall_flag.size()));
    endtask

    task automatic late_disable_trial(int delay, int target);
      burst_spec ending[4];
      burst_spec single[4];
      burst_spec filler[4];
      burst_spec all[$];
      wait_output_quiet();

      // a whole SDU takes the resync of the enable, so that the open SDU is clean until the disable closes it
      write_context(target, context_handle[target], 1);
      send_burst_and_wait(frames_burst(15, '{data_frame(15, 0, 20, 1), data_frame(15, 0, 40, 0)}), 0);

      // the 100-byte SDUs of ports 0 to 3 stop one word before their end
      foreach (ending[k]) begin
        ending[k] = frames_burst(k, '{data_frame(k, 0, 100, 1)});
        single[k] = filler_burst(4 + k, 0, 1);
        filler[k] = filler_burst(8 + k, 0, 8);
        all.push_back(ending[k]);
        all.push_back(single[k]);
        all.push_back(filler[k]);
      end
      announce(all);
      for (int w = 0; w < 3; w++)
        foreach (ending[k])
          push_direct(ending[k].port, ending[k].words[w], ending[k].word_sob[w], ending[k].word_eob[w], 3);
      wait_direct();
      wait_output_quiet();

      fork
        write_context(target, context_handle[target], $test$plusargs("keep_enable") ? 1'b1 : 1'b0);
        begin
          @(posedge ring_in_valid);
          wait_cycles(delay);
          $display("late disable: words %0d cycles after the request's first byte, from cycle %0d", delay, cycle + 1);
          for (int r = 0; r < 4; r++)
            for (int w = 0; w < 2; w++)
              foreach (filler[k])
                push_direct(filler[k].port, filler[k].words[2 * r + w], filler[k].word_sob[2 * r + w],
                            filler[k].word_eob[2 * r + w], (r > 0 && w == 0 && k == 0) ? 1 : 0);
          foreach (ending[k])
            push_direct(ending[k].port, ending[k].words[3], ending[k].word_sob[3], ending[k].word_eob[3], (k == 0) ? 1 : 0);
          foreach (single[k])
            push_direct(single[k].port, single[k].words[0], single[k].word_sob[0], single[k].word_eob[0], 0);
          wait_direct();
        end
      join
      wait_cycles(160);
      wait_output_quiet();
    endtask

    // DROPPED LAST DESCRIPTOR

    // Port 6's queue is filled by seven one-frame bursts and the first descriptor of a two-allocation burst,
    // and the burst's second descriptor is sent to the full queue and dropped. Its allocation held the middle
    // fragment of context 0's SDU, which the next burst ends, so that SDU must end with pb_err.
    task automatic test_review_dropped_last();
      int port;
      int base;
      int ids[$];
      string name;
      longint since;
      burst_spec fill[$];
      burst_spec burst;
      observed_word found[$];
      port = 6;
      base = port * CONTEXTS_PER_PORT;
      ids_from_to(ids, 0, 3);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(port, ids);

      // every context used leaves the resync of its enable
      send_burst_and_wait(burst_of_equal_frames(port, ids, 20, 1), 0);

      name = "dropped last descriptor";
      case_begin(name, '{base, base + 1, base + 2, base + 3});
      since = cycle;
      burst = empty_burst(port, source.onu[port]);
      burst.allocations.push_back(frames_allocation('{data_frame(port, 1, 20, 1, 1), data_frame(port, 0, 40, 0)}));
      burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 40, 0)}));
      build_burst(burst, random);
      for (int k = 0; k < QUEUE_DEPTH - 1; k++)
        fill.push_back(frames_burst(port, '{data_frame(port, 3, 20 + 4 * k, 1, 3)}));
      announce(fill);

      // the first descriptor fills the queue, and the second finds it full
      descriptor_fifo.push_back(burst.descriptors[0]);
      descriptor_owner.push_back(null);
      descriptor_tolerance.push_back(burst.due_tolerance);
      while (descriptor_fifo.size() > 0)
        @(posedge core_clk);
      wait_cycles(4);
      if (bwm_room[port] !== 1'b0)
        fail_in_case(name, "bwm_room high with eight descriptors queued");
      descriptor_ignore_room = 1;
      descriptor_fifo.push_back(burst.descriptors[1]);
      descriptor_owner.push_back(null);
      descriptor_tolerance.push_back(-1);
      while (descriptor_fifo.size() > 0)
        @(posedge core_clk);
      descriptor_ignore_room = 0;
      wait_cycles(descriptor_margin);
      expect_counter(CNT_DESCRIPTORS_DROPPED, 1);
      foreach (fill[k])
        push_burst(fill[k]);
      push_burst(burst);
      wait_direct();
      wait_output_quiet();

      // the next burst ends the SDU
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 0, 40, 1)}), 0);
      sdu_ends(context_handle[base], since, found);
      $display("%s: context 0 ends %0d SDUs, pb_err %0d on the first end", name, found.size(),
               (found.size() > 0) ? found[0].err : 0);
      if (found.size() != 1)
        fail_in_case(name, $sformatf("context 0 ends %0d SDUs, expected 1", found.size()));
      else if (!found[0].err)
        fail_in_case(name, "SDU of context 0 lost its middle fragment in the dropped last allocation and ended without pb_err");

      // the resync of the whole port marks the next SDU of contexts 1 to 3, and context 0 starts clean
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 0, 28, 1), data_frame(port, 1, 24, 1, 1),
                                              data_frame(port, 2, 20, 1, 2), data_frame(port, 3, 20, 1, 3)}), 0);
      case_end();
      wait_output_quiet();
    endtask
