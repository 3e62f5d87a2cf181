    task automatic run_directed(string name, output bit known);
      known = 1;
      case (name)
        "all_contexts": test_all_contexts();
        "drop_table":   test_drop_table();
        "drop_merge":   test_drop_merge();
        "drop_table_refill": test_drop_table_refill();
        "drop_table_head_bits": test_drop_table_head_bits();
        "sweep_meets_frame": test_sweep_meets_frame();
        "dropped_descriptor_lanes": test_dropped_descriptor_lanes();
        "last_allocation_retired": test_last_allocation_retired();
        "port_base_traffic": test_port_base_traffic();
        "ring_credit_stall": test_ring_credit_stall();
        "ring_change_wait": test_ring_change_wait();
        "ring_change_third": test_ring_change_third();
        "ring_access_latency": test_ring_access_latency();
        "ring_change_many": test_ring_change_many();
        "ring_change_busy": test_ring_change_busy();
        "ring_change_chain": test_ring_change_chain();
        "ring_change_chain_mixed": test_ring_change_chain_mixed();
        default: known = 0;
      endcase
    endtask

    // DIRECTED RUN HELPERS

    // Port base and enabled contexts of one port.
    task automatic enable_ids_of_port(int port, int ids[$]);
      write_base(port, seed_base(port));
      foreach (ids[i])
        write_context(port * CONTEXTS_PER_PORT + ids[i], first_handle(port * CONTEXTS_PER_PORT + ids[i]), 1);
    endtask

    function automatic void ids_from_to(output int ids[$], input int first, int last, int step = 1);
      ids.delete();
      for (int id = first; id <= last; id += step)
        ids.push_back(id);
    endfunction

    function automatic void shuffle_id_order(ref int ids[$]);
      for (int i = ids.size() - 1; i > 0; i--) begin
        int j;
        int kept;
        j = random.range(0, i);
        kept = ids[i];
        ids[i] = ids[j];
        ids[j] = kept;
      end
    endfunction

    function automatic void contexts_of_ids(output int contexts[$], input int port, int ids[$]);
      contexts.delete();
      foreach (ids[i])
        contexts.push_back(port * CONTEXTS_PER_PORT + ids[i]);
    endfunction

    // One frame per id, all of one length, in one burst, optionally behind an idle frame of 8 bytes.
    function automatic burst_spec burst_of_equal_frames(int port, int ids[$], int length, bit lf, bit idle_first = 0);
      frame_spec frames[$];
      if (idle_first)
        frames.push_back(builder::idle_frame(random, 4));
      foreach (ids[i])
        frames.push_back(data_frame(port, ids[i], length, lf, 2'(ids[i] % 4)));
      return frames_burst(port, frames);
    endfunction

    // Sends a burst with a gap between its words and waits until its output has left.
    task automatic send_burst_and_wait(burst_spec burst, int gap);
      send_burst_now(burst, gap);
      wait_direct();
      wait_output_quiet();
    endtask

    // Sends a burst in runs of back-to-back words with idle cycles between the runs, and waits until its
    // output has left.
    task automatic send_burst_in_runs(burst_spec burst, int run, int gap);
      announce('{burst});
      foreach (burst.words[w])
        push_direct(burst.port, burst.words[w], burst.word_sob[w], burst.word_eob[w], (w > 0 && w % run == 0) ? gap : 0);
      wait_direct();
      wait_output_quiet();
    endtask

    // ALL CONTEXTS OF A PORT

    task automatic test_all_contexts();
      int all_ids[$];
      int first_ids[$];
      ids_from_to(all_ids, 0, CONTEXTS_PER_PORT - 1);
      ids_from_to(first_ids, 0, 0);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(12, all_ids);
      enable_ids_of_port(13, first_ids);
      for (int port = 0; port < 8; port++)
        enable_ids_of_port(port, first_ids);
      enable_ids_of_port(0, '{0, 1});
      enable_ids_of_port(15, '{30, 31});

      case_every_context();
      case_full_write_buffer();
      case_edge_rows();
      case_bypass_before_idle();
      case_three_segments();
      case_long_frame();
      case_short_length();
      case_disable_every_context();
      case_enable_pattern(12);
      case_enable_pattern(11);
      wait_output_quiet();
    endtask

    // Fragments on all 32 contexts of port 12. The first round puts its words back to back, so that
    // consecutive beats of the port carry the residue counts of every context, and leaves 20 bytes on
    // each context with id bit 2 clear and 24 on the others. The next two rounds are frames of 8 bytes,
    // each word holding the end of one frame, a whole frame and the start of a third, and the second of
    // them shifts the order by one, so that every context comes as each of the three segments of a word.
    task automatic case_every_context();
      int ids[$];
      int contexts[$];
      ids_from_to(ids, 0, CONTEXTS_PER_PORT - 1);
      contexts_of_ids(contexts, 12, ids);
      case_begin("every context of a port, back to back", contexts);
      for (int round = 0; round < 4; round++) begin
        frame_spec frames[$];
        if (round == 2)
          ids.push_back(ids.pop_front());
        else
          shuffle_id_order(ids);
        foreach (ids[i]) begin
          int length;
          case (round)
            0: length = 20 + 4 * ids[i][2];
            1, 2: length = 8;
            default: length = 12 + 4 * (ids[i] % 5);
          endcase
          frames.push_back(data_frame(12, ids[i], length, round == 3, 2'(ids[i] % 4)));
        end
        send_burst_in_runs(frames_burst(12, frames), (round == 0) ? 64 : 2, 4);
      end
      case_end();
    endtask

    // The ids of port 12 in one bank, each 32-byte frame ending in lane 0 of the next word, so that every
    // word fetches one context with its residue and evicts the one before. Back to back, the fetches keep
    // the bank busy, so the eight write-buffer slots fill and further evictions wait for forced drains.
    // The later rounds take the copies of the earlier ones from the buffer or the macro again. Each bank
    // in turn, since a slot that stays held or a full buffer taken for free shows only on its own bank.
    task automatic case_full_write_buffer();
      for (int bank = 0; bank < 2; bank++) begin
        int ids[$];
        int contexts[$];
        int rounds[2][$];
        for (int id = 0; id < CONTEXTS_PER_PORT; id++)
          if (bank_of(12 * CONTEXTS_PER_PORT + id) == bank)
            ids.push_back(id);
        contexts_of_ids(contexts, 12, ids);
        for (int i = 0; i < 12; i++) begin
          rounds[0].push_back(ids[i]);
          rounds[1].push_back(ids[ids.size() - 1 - i]);
        end
        case_begin($sformatf("write buffer filled on bank %0d", bank), contexts);
        send_burst_and_wait(burst_of_equal_frames(12, ids, 24, 0), 12);
        foreach (rounds[r]) begin
          send_burst_now(burst_of_equal_frames(12, rounds[r], 24, 0), 0);
          wait_direct();
          wait_cycles(60);
        end
        shuffle_id_order(ids);
        send_burst_in_runs(burst_of_equal_frames(12, ids, 24, 0), 6, 4);
        send_burst_and_wait(burst_of_equal_frames(12, ids, 20, 1), 4);
        case_end();
      end
    endtask

    // The contexts at the first and last rows of both banks (ids 0 and 1 of port 0, ids 30 and 31 of port
    // 15) take turns with fragments, so that every frame writes back the other context's residue and
    // fetches its own. The output goes quiet between the bursts, which leaves the write buffer time to
    // drain, so the fetches read the macros.
    task automatic case_edge_rows();
      int ports[2];
      int ids[2][$];
      ports = '{0, 15};
      ids[0] = '{0, 1};
      ids[1] = '{30, 31};
      case_begin("contexts at the first and last rows",
                 '{0, 1, 15 * CONTEXTS_PER_PORT + 30, 15 * CONTEXTS_PER_PORT + 31});
      for (int round = 0; round < 4; round++)
        foreach (ports[p]) begin
          if (round == 2)
            ids[p].push_back(ids[p].pop_front());
          send_burst_and_wait(burst_of_equal_frames(ports[p], ids[p], 24, round == 3), 4);
        end
      case_end();
    endtask

    // A write-buffer copy taken by bypass frees its slot. With the stages idle after that beat, the same
    // slot is reserved by the next eviction, and two cycles later a frame fetches the evicted context
    // again: its newest copy is still on its way to the slot and must be taken from there, not from the
    // macro row, which is older. The trials use one bank each.
    task automatic case_bypass_before_idle();
      int a;
      int b;
      int c;
      int d;
      burst_spec bursts[$];
      for (int trial = 0; trial < 2; trial++) begin
        a = 9 - trial;
        b = a + 2;
        c = a + 4;
        d = 2 + trial;
        case_begin($sformatf("bypass slot reused after idle stages, trial %0d", trial),
                   '{12 * CONTEXTS_PER_PORT + a, 12 * CONTEXTS_PER_PORT + b, 12 * CONTEXTS_PER_PORT + c,
                     12 * CONTEXTS_PER_PORT + d});
        send_burst_and_wait(frames_burst(12, '{data_frame(12, a, 20, 0), data_frame(12, b, 20, 0), data_frame(12, c, 20, 0),
                                           data_frame(12, 1, 20, 1)}), 12);
        bursts.delete();
        bursts.push_back(frames_burst(12, '{data_frame(12, a, 24, 0), data_frame(12, b, 24, 0), data_frame(12, a, 16, 0)}));
        bursts.push_back(frames_burst(12, '{data_frame(12, c, 24, 0), data_frame(12, d, 24, 0), data_frame(12, a, 24, 0)}));
        announce(bursts);
        push_burst(bursts[0]);
        wait_direct();
        wait_cycles(4 + trial);
        push_burst(bursts[1]);
        wait_direct();
        wait_output_quiet();
        send_burst_and_wait(frames_burst(12, '{data_frame(12, a, 20, 1), data_frame(12, c, 20, 1), data_frame(12, d, 20, 1)}),
                        4);
        case_end();
      end
    endtask

    // A word with the end of the open context's frame, a whole 16-byte frame and the header of a third
    // frame, so that the third segment fetches a context of its own. Even ids of port 12 are on bank 0
    // and their odd neighbours on bank 1, with other handles.
    task automatic case_three_segments();
      int contexts[$];
      for (int z = 0; z < 8; z += 2)
        contexts.push_back(12 * CONTEXTS_PER_PORT + z);
      case_begin("third segment of a word fetches its context", contexts);
      for (int z = 0; z < 8; z += 2) begin
        // the first round starts an SDU on the third frame, the second continues it
        send_burst_and_wait(frames_burst(12, '{data_frame(12, 1, 24, 1), data_frame(12, 3, 8, 1), data_frame(12, z, 20, 0)}), 0);
        send_burst_and_wait(frames_burst(12, '{data_frame(12, 1, 24, 1), data_frame(12, 3, 8, 1), data_frame(12, z, 20, 1)}), 0);
      end
      case_end();
    endtask

    // A 3000-byte frame on port 13, whose next header lies more than 512 lanes ahead for its first words.
    // Its words come three cycles apart, so that each finds the port's state in its own register.
    task automatic case_long_frame();
      case_begin("frame longer than 2048 bytes", '{13 * CONTEXTS_PER_PORT});
      send_burst_and_wait(frames_burst(13, '{data_frame(13, 0, 3000, 1), data_frame(13, 0, 40, 1)}), 3);
      case_end();
    endtask

    // An XGEM header with PLI below 8 at each of the eight header positions of a word, the last one
    // straddling two words. Delineation is lost for the rest of the allocation, and the next allocation
    // starts clean but in resync.
    task automatic case_short_length();
      int contexts[$];
      for (int port = 0; port < 8; port++)
        contexts.push_back(port * CONTEXTS_PER_PORT);
      case_begin("XGEM header with PLI below 8", contexts);
      for (int port = 0; port < 8; port++) begin
        burst_spec burst;
        frame_spec short_frame;
        short_frame = data_frame(port, 0, 8, 1);
        short_frame.length_override = random.range(0, 7);
        burst = empty_burst(port, source.onu[port]);
        burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 4 * (5 + port), 0), short_frame,
                                                        data_frame(port, 0, 20, 1)}));
        burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 24, 1)}));
        build_burst(burst, random);
        send_burst_and_wait(burst, 0);
      end
      case_end();
    endtask

    // SDUs open on the ids of port 12 with bit 3 clear, and every context of the port disabled in turn:
    // a close word exactly for each open one.
    task automatic case_disable_every_context();
      int ids[$];
      int open_ids[$];
      int contexts[$];
      ids_from_to(ids, 0, CONTEXTS_PER_PORT - 1);
      contexts_of_ids(contexts, 12, ids);
      foreach (ids[i])
        if (!ids[i][3])
          open_ids.push_back(ids[i]);
      case_begin("every context of a port disabled", contexts);
      send_burst_and_wait(burst_of_equal_frames(12, open_ids, 20, 0), 2);
      foreach (ids[i])
        write_context(12 * CONTEXTS_PER_PORT + ids[i], context_handle[12 * CONTEXTS_PER_PORT + ids[i]], 0);
      wait_output_quiet();
      case_end();
    endtask

    // ENABLES OF ONE PORT

    // One whole SDU on every context of the port: enabled contexts pass it, disabled ones discard it.
    task automatic frame_on_every_context(int port);
      int ids[$];
      ids_from_to(ids, 0, CONTEXTS_PER_PORT - 1);
      shuffle_id_order(ids);
      send_burst_and_wait(burst_of_equal_frames(port, ids, 16, 1), 2);
    endtask

    // Each context's enable is written on its own, so a write must leave the other contexts of the port
    // as they are. The first round writes ids upward with the even ones enabled, the second downward with
    // the odd ones enabled, so that every context is found both ways and each round ends on a write whose
    // value differs from what the other contexts of one parity must keep.
    task automatic case_enable_pattern(int port);
      int ids[$];
      int contexts[$];
      ids_from_to(ids, 0, CONTEXTS_PER_PORT - 1);
      contexts_of_ids(contexts, port, ids);
      case_begin($sformatf("enables of port %0d in alternate patterns", port), contexts);
      write_base(port, seed_base(port));
      foreach (contexts[i])
        if (context_mode[contexts[i]] != CONTEXT_DISABLED)
          write_context(contexts[i], first_handle(contexts[i]), 0);
      wait_output_quiet();

      for (int id = 0; id < CONTEXTS_PER_PORT; id++)
        write_context(port * CONTEXTS_PER_PORT + id, first_handle(port * CONTEXTS_PER_PORT + id), id % 2 == 0);
      frame_on_every_context(port);

      for (int id = CONTEXTS_PER_PORT - 1; id >= 0; id--)
        write_context(port * CONTEXTS_PER_PORT + id, first_handle(port * CONTEXTS_PER_PORT + id), id % 2 == 1);
      frame_on_every_context(port);
      case_end();
    endtask

    // DROPS PAST THE SKID RECORDS

    // A one-word burst with one frame of 16 payload bytes.
    function automatic burst_spec one_word_burst(int port, int id, bit lf);
      return frames_burst(port, '{data_frame(port, id, 16, lf, 2'(id % 4))});
    endfunction

    // A burst whose first word has eob, so that it is cut with a frame open.
    function automatic burst_spec cut_burst(int port, int id);
      burst_spec burst;
      burst = empty_burst(port, source.onu[port]);
      burst.allocations.push_back(frames_allocation('{data_frame(port, id, 40, 0, 2'(id % 4))}));
      burst.cut_words = 1;
      build_burst(burst, random);
      return burst;
    endfunction

    // With credits withheld, fills the block with words of port 11 up to its measured room and presents
    // the probes, which are all dropped. The counter is read while credits are still withheld.
    task automatic stall_and_drop(int taken, burst_spec probes[$]);
      burst_spec filler;
      burst_spec all[$];
      filler = filler_burst(11, 2, taken);
      all.push_back(filler);
      foreach (probes[i])
        all.push_back(probes[i]);
      wait_output_quiet();
      announce(all);
      drop_window_open();
      credit_hold = 1;
      push_burst(filler);
      foreach (probes[i])
        push_burst(probes[i]);
      wait_direct();
      drop_window_close();
      wait_cycles(10);
      drop_window_count_read();
    endtask

    task automatic release_credits();
      credit_hold = 0;
      wait_output_quiet();
    endtask

    task automatic test_drop_table();
      int ids[$];
      int all_ids[$];
      int ports[$];
      int taken;
      ids_from_to(ids, 0, 3);
      ids_from_to(all_ids, 0, CONTEXTS_PER_PORT - 1);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      ports = '{1, 3, 4, 5, 11};
      foreach (ports[i])
        enable_ids_of_port(ports[i], ids);
      enable_ids_of_port(12, all_ids);
      enable_ids_of_port(7, all_ids);
      enable_ids_of_port(2, all_ids);
      credit_delay_min = 1;
      credit_delay_max = 3;

      case_descriptor_after_reset();
      measure_absorption(taken);
      case_drop_table_ends(taken);
      case_drop_table_every_context(taken);
      case_drop_table_again(taken);
      case_drop_table_quiet_contexts(taken);
      wait_output_quiet();
    endtask

    // A core reset with a burst's descriptor waiting: it is presented from the first cycle after the
    // reset, without waiting for bwm_room, and must be taken once, at the fourth edge. A second burst of the same ONU follows. The case
    // comes first in its run, so that the reset cuts no output of the others.
    task automatic case_descriptor_after_reset();
      burst_spec first;
      burst_spec second;
      case_begin("descriptor presented as a core reset ends", '{3 * CONTEXTS_PER_PORT});
      first = frames_burst(3, '{data_frame(3, 0, 20, 1)});
      second = frames_burst(3, '{data_frame(3, 0, 28, 1)});
      descriptor_ignore_room = 1;
      fork
        core_reset(60.0);
        begin
          #30.0;
          queue_burst(first);
        end
      join
      while (first.descriptors_taken < first.descriptors.size())
        @(posedge core_clk);
      descriptor_ignore_room = 0;
      wait_cycles(descriptor_margin);
      push_burst(first);
      wait_direct();
      wait_output_quiet();
      send_burst_and_wait(second, 0);
      case_end();
    endtask

    // Words dropped past the skid buffer's records go to the drop table. The first three probes are
    // records, and the next three, each the LF=1 end of an open SDU, go to the table. Each closed SDU owes
    // its close word, and the SDU after it starts clean. Two credits then let one item leave while
    // credits are withheld again, and the next two dropped words, bursts cut on their first word, join
    // the waiting table; the cut puts their ports in resync.
    task automatic case_drop_table_ends(int taken);
      burst_spec probes[$];
      int contexts[$];
      contexts = '{1 * CONTEXTS_PER_PORT + 1, 12 * CONTEXTS_PER_PORT + 1, 3 * CONTEXTS_PER_PORT + 1,
                   4 * CONTEXTS_PER_PORT + 1, 5 * CONTEXTS_PER_PORT + 1, 7 * CONTEXTS_PER_PORT + 1,
                   7 * CONTEXTS_PER_PORT + 0, 7 * CONTEXTS_PER_PORT + 3, 4 * CONTEXTS_PER_PORT + 3, 5 * CONTEXTS_PER_PORT + 3};
      case_begin("drop table: SDU ends lost past the records", contexts);

      // first fragments, and a first SDU that clears the resync of each context checked after the
      // resync of its port
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 3, 20, 1, 3)}), 0);
      send_burst_and_wait(frames_burst(5, '{data_frame(5, 3, 20, 1, 3)}), 0);
      foreach (contexts[i])
        if (contexts[i] % CONTEXTS_PER_PORT == 1)
          send_burst_and_wait(one_word_burst(contexts[i] / CONTEXTS_PER_PORT, 1, 0), 0);

      probes.push_back(one_word_burst(3, 1, 1));
      probes.push_back(one_word_burst(4, 1, 0));
      probes.push_back(one_word_burst(5, 1, 0));
      probes.push_back(one_word_burst(12, 1, 1));
      probes.push_back(one_word_burst(7, 1, 1));
      probes.push_back(one_word_burst(1, 1, 1));
      stall_and_drop(taken, probes);

      // one item leaves, then two cut bursts
      credit_hold = 0;
      wait_cycles(2);
      credit_hold = 1;
      wait_cycles(10);
      probes = '{cut_burst(4, 2), cut_burst(5, 2)};
      announce(probes);
      drop_window_open();
      foreach (probes[i])
        push_burst(probes[i]);
      wait_direct();
      drop_window_close();
      wait_cycles(10);
      release_credits();
      drop_window_count_read();

      // new SDUs after the closes, and SDUs on contexts of the resynced ports
      send_burst_and_wait(frames_burst(12, '{data_frame(12, 1, 20, 1, 1), data_frame(12, 1, 24, 1, 1)}), 0);
      send_burst_and_wait(frames_burst(1, '{data_frame(1, 1, 20, 0, 1)}), 0);
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 3, 20, 1, 3)}), 0);
      send_burst_and_wait(frames_burst(5, '{data_frame(5, 3, 20, 1, 3)}), 0);

      // a close owed on port 7 and a frame on the same bank ahead of it in one word: two fetches on one
      // bank split the word, and the close word comes once
      send_burst_and_wait(frames_burst(7, '{data_frame(7, 0, 20, 1)}), 0);
      send_burst_and_wait(frames_burst(7, '{data_frame(7, 3, 8, 1, 3), data_frame(7, 1, 20, 1, 1)}), 0);

      // two frames of port 3's closed context in one word: one close word ahead of both
      send_burst_and_wait(frames_burst(3, '{data_frame(3, 1, 8, 0, 1), data_frame(3, 1, 20, 0, 1), data_frame(3, 1, 20, 1, 1)}),
                          0);
      case_end();
    endtask

    // Every context of ports 12 and 7 ends an SDU in words that go to the drop table. Frames of 8 bytes
    // behind an idle frame put in each word the end of one frame, a whole frame and the start of a third,
    // and the second stall shifts the order by one, so that each context's end comes once as the first
    // segment of a word and once as the second. Contexts are in resync before the first stall and have SDUs open
    // before the second. After each, every context must start a clean SDU.
    task automatic case_drop_table_every_context(int taken);
      int ids[$];
      int contexts[$];
      int order[$];
      ids_from_to(ids, 0, CONTEXTS_PER_PORT - 1);
      contexts_of_ids(contexts, 12, ids);
      foreach (ids[i])
        contexts.push_back(7 * CONTEXTS_PER_PORT + ids[i]);
      case_begin("drop table: SDU ends of every context", contexts);
      order = ids;
      shuffle_id_order(order);
      for (int stall = 0; stall < 2; stall++) begin
        burst_spec probes[$];
        if (stall == 1) begin
          order.push_back(order.pop_front());
          send_burst_in_runs(burst_of_equal_frames(12, order, 8, 0), 2, 4);
          send_burst_in_runs(burst_of_equal_frames(7, order, 8, 0), 2, 4);
        end
        probes.push_back(one_word_burst(3, 3, 1));
        probes.push_back(one_word_burst(4, 0, 1));
        probes.push_back(one_word_burst(5, 0, 1));
        probes.push_back(burst_of_equal_frames(12, order, 8, 1, 1));
        probes.push_back(burst_of_equal_frames(7, order, 8, 1, 1));
        stall_and_drop(taken, probes);
        release_credits();
        send_burst_in_runs(burst_of_equal_frames(12, ids, 20, 1), 2, 4);
        send_burst_in_runs(burst_of_equal_frames(7, ids, 20, 1), 2, 4);
      end
      case_end();
    endtask

    // A second table on port 1 with another context alone: the SDU reopened on context 1 since the
    // first table must stay open.
    task automatic case_drop_table_again(int taken);
      burst_spec probes[$];
      case_begin("drop table applied twice on one port", '{1 * CONTEXTS_PER_PORT + 1, 1 * CONTEXTS_PER_PORT + 2});
      send_burst_and_wait(frames_burst(1, '{data_frame(1, 2, 20, 0, 2)}), 0);
      probes.push_back(one_word_burst(3, 2, 0));
      probes.push_back(one_word_burst(4, 2, 0));
      probes.push_back(one_word_burst(5, 2, 0));
      probes.push_back(one_word_burst(1, 2, 1));
      probes.push_back(one_word_burst(12, 2, 0));
      stall_and_drop(taken, probes);
      release_credits();
      send_burst_and_wait(frames_burst(1, '{data_frame(1, 1, 24, 1, 1), data_frame(1, 2, 20, 1, 2)}), 0);
      case_end();
    endtask

    // The drop table applies to every context of port 2, and one word in it carries the LF=1 end of one
    // context's SDU. The other contexts were left alone by the dropped words, and must leave the table as
    // they entered it: the SDUs open on one half go on, and the other half, idle in resync, passes its
    // next SDU with pb_err. The closed context's next frame is the third segment of a word behind two
    // other contexts, and its close word must still come first. The halves swap for the second stall,
    // ahead of which a cut burst puts the whole port in resync.
    task automatic case_drop_table_quiet_contexts(int taken);
      int ids[$];
      int contexts[$];
      int halves[2][$];
      int ended[2];
      int ahead[2][2];
      ids_from_to(ids, 0, CONTEXTS_PER_PORT - 1);
      contexts_of_ids(contexts, 2, ids);
      ids_from_to(halves[0], 0, CONTEXTS_PER_PORT - 1, 2);
      ids_from_to(halves[1], 1, CONTEXTS_PER_PORT - 1, 2);
      ended = '{6, 9};
      ahead = '{'{1, 5}, '{2, 4}};
      case_begin("drop table: contexts that the dropped words left alone", contexts);
      for (int stall = 0; stall < 2; stall++) begin
        int rest[$];
        burst_spec probes[$];
        if (stall == 1)
          send_burst_and_wait(cut_burst(2, ended[1]), 0);
        send_burst_in_runs(burst_of_equal_frames(2, halves[stall], 20, 0), 2, 4);
        probes.push_back(one_word_burst(3, 3, 1));
        probes.push_back(one_word_burst(4, 0, 1));
        probes.push_back(one_word_burst(5, 0, 1));
        probes.push_back(one_word_burst(2, ended[stall], 1));
        stall_and_drop(taken, probes);
        release_credits();

        send_burst_and_wait(frames_burst(2, '{data_frame(2, ahead[stall][0], 24, 1, 2'(ahead[stall][0] % 4)),
                                              data_frame(2, ahead[stall][1], 8, 1, 2'(ahead[stall][1] % 4)),
                                              data_frame(2, ended[stall], 20, 1, 2'(ended[stall] % 4))}), 0);
        foreach (ids[i])
          if (ids[i] != ended[stall] && ids[i] != ahead[stall][0] && ids[i] != ahead[stall][1])
            rest.push_back(ids[i]);
        send_burst_in_runs(burst_of_equal_frames(2, rest, 20, 1), 2, 4);
      end
      case_end();
    endtask

    // Two words dropped one after the other while the drop table waits in the skid buffer behind a
    // record: the first becomes a record and the second meets it. Each carries the LF=1 end of an open
    // SDU, which must close by a close word and leave the next SDU clean, and an SDU open on another
    // context of the port must stay clean.
    task automatic test_drop_merge();
      int ids[$];
      int taken;
      burst_spec probes[$];
      ids_from_to(ids, 0, 3);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(4, ids);
      enable_ids_of_port(5, ids);
      enable_ids_of_port(11, ids);
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);

      case_begin("two SDU ends dropped behind the drop table",
                 '{4 * CONTEXTS_PER_PORT + 1, 4 * CONTEXTS_PER_PORT + 2, 5 * CONTEXTS_PER_PORT + 1});
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 2, 20, 1, 2)}), 0);
      send_burst_and_wait(one_word_burst(4, 1, 0), 0);
      send_burst_and_wait(one_word_burst(5, 1, 0), 0);
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 2, 20, 0, 2)}), 0);

      // three records and the table
      probes.push_back(one_word_burst(4, 0, 1));
      probes.push_back(one_word_burst(5, 0, 1));
      probes.push_back(one_word_burst(4, 3, 1));
      probes.push_back(one_word_burst(5, 3, 1));
      stall_and_drop(taken, probes);

      // one item leaves, then the two SDU ends
      credit_hold = 0;
      wait_cycles(2);
      credit_hold = 1;
      wait_cycles(10);
      probes = '{one_word_burst(4, 1, 1), one_word_burst(5, 1, 1)};
      announce(probes);
      drop_window_open();
      foreach (probes[i])
        push_burst(probes[i]);
      wait_direct();
      drop_window_close();
      wait_cycles(10);
      release_credits();
      drop_window_count_read();

      send_burst_and_wait(frames_burst(4, '{data_frame(4, 1, 20, 1, 1), data_frame(4, 2, 24, 1, 2)}), 0);
      send_burst_and_wait(frames_burst(5, '{data_frame(5, 1, 20, 1, 1)}), 0);
      case_end();
      wait_output_quiet();
    endtask

    // DROP TABLE REFILLED BEHIND A WORD

    // The skid buffer holds words, records and a waiting drop table when credits return for a few cycles,
    // let words ahead of the table leave, and stop again. The next three words, a whole SDU on port 6 and
    // the LF=1 ends of open SDUs on contexts 1 of ports 4 and 5, arrive while the table waits and are
    // dropped into it though room was freed ahead. Each of the two SDU ends gets its close word, and the
    // SDUs left open on contexts 2 of both ports stay clean, since nothing was lost on them. The trials
    // release credits for 2 to 5 cycles; at least one must let an output word leave and then drop the
    // first of the three.
    task automatic test_drop_table_refill();
      int ids[$];
      int taken;
      ids_from_to(ids, 0, 3);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(4, ids);
      enable_ids_of_port(5, ids);
      enable_ids_of_port(6, ids);
      enable_ids_of_port(11, ids);
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);

      case_begin("drop table refilled after credits",
                 '{4 * CONTEXTS_PER_PORT + 1, 4 * CONTEXTS_PER_PORT + 2, 5 * CONTEXTS_PER_PORT + 1,
                   5 * CONTEXTS_PER_PORT + 2, 6 * CONTEXTS_PER_PORT});

      // every context used leaves the resync of its enable
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 1, 20, 1, 1), data_frame(4, 2, 20, 1, 2)}), 0);
      send_burst_and_wait(frames_burst(5, '{data_frame(5, 1, 20, 1, 1), data_frame(5, 2, 20, 1, 2)}), 0);
      send_burst_and_wait(frames_burst(6, '{data_frame(6, 0, 20, 1)}), 0);

      for (int cycles = 2; cycles <= 5; cycles++)
        refill_trial(taken, cycles);
      case_end();
      wait_output_quiet();
    endtask

    task automatic refill_trial(int taken, int release_cycles);
      burst_spec probes[$];
      int first_word;
      int left;

      // open SDUs on contexts 1 and 2 of ports 4 and 5
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 2, 20, 0, 2), data_frame(4, 1, 24, 0, 1)}), 0);
      send_burst_and_wait(frames_burst(5, '{data_frame(5, 2, 20, 0, 2), data_frame(5, 1, 24, 0, 1)}), 0);

      // three records and the table
      probes.push_back(one_word_burst(4, 0, 1));
      probes.push_back(one_word_burst(5, 0, 1));
      probes.push_back(one_word_burst(4, 3, 1));
      probes.push_back(one_word_burst(5, 3, 1));
      stall_and_drop(taken, probes);

      // credits for a few cycles, then the three words
      left = observed.size();
      credit_hold = 0;
      wait_cycles(release_cycles);
      credit_hold = 1;
      wait_cycles(10);
      left = observed.size() - left;
      probes = '{one_word_burst(6, 0, 1), one_word_burst(4, 1, 1), one_word_burst(5, 1, 1)};
      announce(probes);
      drop_window_open();
      first_word = words_logged;
      foreach (probes[i])
        push_burst(probes[i]);
      wait_direct();
      drop_window_close();
      wait_cycles(10);
      release_credits();
      drop_window_count_read();
      $display("credits released for %0d cycles: %0d output words left", release_cycles, left);
      if (left > 0) begin
        reach_name.push_back("drop table refilled after credits");
        reach_kept.push_back(-1);
        reach_dropped.push_back(first_word);
      end

      // the next SDUs of contexts 1 start clean, and the SDUs open on contexts 2 end clean
      send_burst_and_wait(frames_burst(4, '{data_frame(4, 1, 20, 1, 1), data_frame(4, 2, 24, 1, 2)}), 0);
      send_burst_and_wait(frames_burst(5, '{data_frame(5, 1, 20, 1, 1), data_frame(5, 2, 24, 1, 2)}), 0);
    endtask

    // HEAD BEHIND THE DROP TABLE

    // On port 11, context 1 has an SDU open while credits are withheld and SDUs of context 2 fill the block
    // up to its measured room. The same burst goes on with a frame of context 2 over three words, which
    // become the skid buffer's records, and then with pairs of a whole 64-byte SDU of context 3 and a 60-byte
    // LF=0 fragment of context 1, which go to the drop table. Credits return while the words keep coming, and
    // the first word kept behind the table may carry the rest of a fragment of context 1 whose start was
    // dropped. Every SDU of context 1 must end with pb_err, and no SDU may come out that was not sent. The
    // trials sweep the word spacing and the cycle at which the credits return.
    task automatic test_drop_table_head_bits();
      int ids[$];
      int taken;
      ids = '{1, 2, 3};
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(11, ids);
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);

      // every context used leaves the resync of its enable
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 1, 20, 1, 1), data_frame(11, 2, 20, 1),
                                             data_frame(11, 3, 20, 1, 3)}), 0);

      for (int gap = 0; gap <= 2; gap++)
        for (int credit_cycles = 0; credit_cycles < 16; credit_cycles++)
          head_bits_trial(taken, gap, credit_cycles);
      wait_output_quiet();
    endtask

    task automatic head_bits_trial(int taken, int gap, int credit_cycles);
      frame_spec frames[$];
      burst_spec burst;
      string name;
      int first_word;
      int stream_words;
      int pairs;
      int dropped;
      name = $sformatf("drop table head bits, gap %0d, credits after %0d cycles", gap, credit_cycles);
      case_begin(name, '{11 * CONTEXTS_PER_PORT + 1, 11 * CONTEXTS_PER_PORT + 2, 11 * CONTEXTS_PER_PORT + 3});
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 1, 40, 0, 1)}), 0);

      // Whole SDUs of 20 and 24 bytes fill one word each, and the records carry context 2 alone, so that
      // context 1 gets its resync from the table. The pairs behind take 35 lanes each, and there are enough
      // of them to go on past the drain of the skid buffer that follows the credits.
      frames.push_back(data_frame(11, 2, 20, 1));
      for (int w = 1; w < taken; w++)
        frames.push_back(data_frame(11, 2, 24, 1));
      frames.push_back(data_frame(11, 2, 88, 0));
      pairs = (4 + (credit_cycles + 2 * taken + 24) / (gap + 1)) * 8 / 35 + 1;
      for (int p = 0; p < pairs; p++) begin
        frames.push_back(data_frame(11, 3, 64, 1, 3));
        frames.push_back(data_frame(11, 1, 60, 0, 1));
      end
      burst = frames_burst(11, frames);
      stream_words = burst.words.size() - taken;

      wait_output_quiet();
      announce('{burst});
      drop_window_open();
      first_word = words_logged;
      credit_hold = 1;
      foreach (burst.words[w])
        push_direct(11, burst.words[w], burst.word_sob[w], burst.word_eob[w], (w < taken) ? 0 : gap);

      // credits return a number of cycles after the eighth word past the room
      while (direct_data.size() > stream_words - 8)
        @(posedge core_clk);
      wait_cycles(credit_cycles);
      credit_hold = 0;
      wait_direct();
      wait_output_quiet();
      drop_window_count_read();

      // The drops form one run from the first word past the room, so the window ends with its last word.
      dropped = drop_window_count[drop_window_count.size() - 1];
      drop_window_last.push_back(first_word + taken + dropped - 1);
      $display("%s: %0d of %0d words past the room dropped", name, dropped, stream_words);
      if (dropped < 4 || dropped >= stream_words)
        fail_in_case(name, $sformatf("%0d of %0d words past the room dropped, so no word was kept behind the table",
                                     dropped, stream_words));

      // the open SDUs end
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 1, 20, 1, 1), data_frame(11, 2, 20, 1)}), 0);
      case_end();
    endtask

    // SWEEP MARK MET BY A FRAME

    // On port 4, contexts 0 and 1 belong to ONU 3 and the others have no ONU. A loss on the port (a burst of
    // ONU 7 that matches no descriptor, or a discovery window that ONU 3's burst retires by matching behind
    // it) starts a sweep that marks every context without an ONU. ONU 3's burst follows at once, with a frame
    // on each of its own contexts and then a whole SDU on context N without an ONU, so that N's frame meets
    // the sweep. Once every sweep has ended, N gets its next SDU, and one of the two must end with pb_err.
    // The trials take N at three places in the port's entries and sweep the idle cycles before the burst of
    // ONU 3 (or between its words, where it retires the window itself) over 12 cycles, the time in which a
    // sweep reads 24 entries. The two frames ahead of N's end in the word where N's header starts.
    localparam int SWEEP_IDS[3] = '{2, 10, 18};

    task automatic test_sweep_meets_frame();
      int port;
      int base;
      int ids[$];
      int missed;
      int trials;
      port = 4;
      base = port * CONTEXTS_PER_PORT;
      source.onu[port] = 10'd3;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      write_base(port, seed_base(port));
      for (int id = 0; id < CONTEXTS_PER_PORT; id++)
        write_context(base + id, first_handle(base + id), 1, (id < 2) ? 3 : -1);
      ring_expect(ADDRESS_CONTEXT + 16'(base + 1), {4'h0, 1'b1, 10'd3, 1'b1, context_handle[base + 1]});
      ring_expect(ADDRESS_CONTEXT + 16'(base + 10), {4'h0, 1'b0, 10'd0, 1'b1, context_handle[base + 10]});

      // every context used leaves the resync of its enable
      ids_from_to(ids, 2, CONTEXTS_PER_PORT - 1);
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 0, 20, 1), data_frame(port, 1, 20, 1)}), 0);
      send_burst_in_runs(burst_of_equal_frames(port, ids, 8, 1), 2, 4);

      missed = 0;
      trials = 0;
      for (int variant = 0; variant < 2; variant++)
        for (int ahead = 0; ahead < 2; ahead++)
          foreach (SWEEP_IDS[k])
            for (int gap = 0; gap < 12; gap++) begin
              sweep_trial(variant, SWEEP_IDS[k], gap, ahead, missed);
              trials++;
            end
      $display("sweep meets frame: %0d of %0d trials ended neither SDU of N with pb_err", missed, trials);
      wait_output_quiet();
    endtask

    task automatic sweep_trial(int variant, int id, int gap, int ahead, ref int missed);
      int port;
      int base;
      int lengths[2];
      string loss;
      string name;
      longint since;
      burst_spec lost;
      burst_spec carrier;
      observed_word found[$];
      port = 4;
      base = port * CONTEXTS_PER_PORT;
      lengths = '{8 + 4 * ahead, 8 + 8 * ahead};
      loss = (variant == 0) ? "unmatched burst" : "discovery window";
      name = $sformatf("sweep meets frame, %s, context %0d, gap %0d, frames of %0d and %0d bytes ahead", loss, id, gap,
                       lengths[0], lengths[1]);
      case_begin(name, '{base, base + 1, base + id});
      since = cycle;
      carrier = frames_burst(port, '{data_frame(port, 0, lengths[0], 1), data_frame(port, 1, lengths[1], 1),
                                     data_frame(port, id, 24, 1, 2'(id % 4))});
      if (variant == 0) begin
        lost = single_burst(port, 7, '{data_frame(port, 2, 16, 1)});
        announce('{carrier});
        push_burst(lost);
        foreach (carrier.words[w])
          push_direct(port, carrier.words[w], carrier.word_sob[w], carrier.word_eob[w], (w == 0) ? gap : 0);
      end else begin
        lost = single_burst(port, 10'h3FF, '{}, 0, 16);
        announce('{lost, carrier});
        push_burst(carrier, gap);
      end
      wait_direct();
      wait_block_time(bwm_time + SWEEP_UNITS);

      // N's next SDU, after every sweep
      send_burst_and_wait(frames_burst(port, '{data_frame(port, id, 20, 1, 2'(id % 4))}), 0);
      sdu_ends(context_handle[base + id], since, found);
      if (found.size() != 2) begin
        fail_in_case(name, $sformatf("%0d SDU ends on context %0d, expected 2", found.size(), id));
      end else if (!found[0].err && !found[1].err) begin
        missed++;
        fail_in_case(name, $sformatf("neither SDU of context %0d ended with pb_err", id));
      end
      case_end();
    endtask

    // LANES OF A DROPPED DESCRIPTOR

    // On port 6, SDU X of context 0 comes in three 40-byte fragments over the three allocations of one burst.
    // Seven one-frame bursts and the burst's first descriptor fill the queue, so that the second descriptor
    // is sent to a full queue and dropped. The first filler burst then frees an entry and the third
    // descriptor is taken. The burst skips the second allocation's lanes, so X loses its middle fragment
    // and must end with pb_err on its last word. Every context of the port gets resync there: the SDU of
    // context 1 that runs from the first allocation to the third, and the whole SDU of context 2 in the third,
    // end with pb_err too, though nothing of theirs was lost. A last burst gives every context one more SDU,
    // clean on contexts 0 to 2 and marked on context 3, whose resync was still set. The trials move the
    // skipped lanes within their words by the length of the first allocation's fragment of context 1.
    task automatic test_dropped_descriptor_lanes();
      int port;
      int base;
      int ids[$];
      port = 6;
      base = port * CONTEXTS_PER_PORT;
      ids_from_to(ids, 0, 3);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(port, ids);

      // every context used leaves the resync of its enable
      send_burst_and_wait(burst_of_equal_frames(port, ids, 20, 1), 0);

      for (int trial = 0; trial < 3; trial++)
        dropped_lanes_trial(trial);
      wait_output_quiet();
    endtask

    task automatic dropped_lanes_trial(int trial);
      int port;
      int base;
      string name;
      longint since;
      burst_spec fill[$];
      burst_spec burst;
      observed_word found[$];
      port = 6;
      base = port * CONTEXTS_PER_PORT;
      name = $sformatf("dropped descriptor lanes, trial %0d", trial);
      case_begin(name, '{base, base + 1, base + 2, base + 3});
      since = cycle;

      burst = empty_burst(port, source.onu[port]);
      burst.allocations.push_back(frames_allocation('{data_frame(port, 1, 20 + 12 * trial, 0, 1),
                                                      data_frame(port, 0, 40, 0)}));
      burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 40, 0)}));
      burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 40, 1), data_frame(port, 1, 20, 1, 1),
                                                      data_frame(port, 2, 24, 1, 2)}));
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
      expect_counter(CNT_DESCRIPTORS_DROPPED, trial + 1);

      // the first filler frees an entry for the third descriptor
      push_burst(fill[0]);
      wait_direct();
      descriptor_fifo.push_back(burst.descriptors[2]);
      descriptor_owner.push_back(null);
      descriptor_tolerance.push_back(-1);
      while (descriptor_fifo.size() > 0)
        @(posedge core_clk);
      wait_cycles(descriptor_margin);
      for (int k = 1; k < fill.size(); k++)
        push_burst(fill[k]);
      push_burst(burst);
      wait_direct();
      wait_output_quiet();

      for (int id = 0; id < 3; id++) begin
        int bytes;
        bytes = 0;
        foreach (observed[i])
          if (observed[i].cycle > since && observed[i].handle == context_handle[base + id])
            bytes += observed[i].bytes;
        sdu_ends(context_handle[base + id], since, found);
        $display("%s: context %0d ends %0d SDUs with %0d bytes, pb_err %0d on the first end", name, id, found.size(),
                 bytes, (found.size() > 0) ? found[0].err : 0);
        if (found.size() != 1)
          fail_in_case(name, $sformatf("context %0d ends %0d SDUs, expected 1", id, found.size()));
        else if (!found[0].err)
          fail_in_case(name, $sformatf("SDU of context %0d ended without pb_err after the dropped descriptor's lanes", id));
      end

      // the next SDUs start clean
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 0, 28, 1), data_frame(port, 1, 24, 1, 1),
                                              data_frame(port, 2, 20, 1, 2), data_frame(port, 3, 20, 1, 3)}), 0);
      case_end();
    endtask

    // LAST ALLOCATION OF A BURST

    // On port 9, bursts whose last allocation ends with the last lane of a word, so that the trailer opens
    // the port's next word. In the first two cases (one allocation, then two) the next burst's in_sob word
    // comes in place of the trailer word and aborts the burst after all its lanes, so descriptors_retired
    // must not rise. In the third, the burst's one allocation and seven one-frame bursts fill the queue, and
    // the trailer word is held back for 100 cycles: bwm_room[9] must rise within the model's room lag of
    // the word with the last lane, not with the trailer.
    task automatic test_last_allocation_retired();
      int port;
      int ids[$];
      port = 9;
      ids_from_to(ids, 0, 2);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(port, ids);

      // every context used leaves the resync of its enable
      send_burst_and_wait(burst_of_equal_frames(port, ids, 20, 1), 0);

      for (int allocations = 1; allocations <= 2; allocations++)
        last_allocation_abort(allocations);
      last_allocation_room();
      wait_output_quiet();
    endtask

    // A burst of 31 lanes after its header: one allocation, or two of 12 and 19 lanes.
    function automatic burst_spec word_end_burst(int port, int allocations);
      burst_spec burst;
      burst = empty_burst(port, source.onu[port]);
      if (allocations == 1) begin
        burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 20, 1), data_frame(port, 1, 76, 1, 1)}, 0, 31));
      end else begin
        burst.allocations.push_back(frames_allocation('{data_frame(port, 0, 20, 1)}, 0, 12));
        burst.allocations.push_back(frames_allocation('{data_frame(port, 1, 40, 1, 1)}, 0, 19));
      end
      build_burst(burst, random);
      return burst;
    endfunction

    task automatic last_allocation_abort(int allocations);
      int port;
      int base;
      string name;
      bit [31:0] retired_before;
      bit [31:0] retired_after;
      burst_spec cut;
      burst_spec next;
      port = 9;
      base = port * CONTEXTS_PER_PORT;
      name = "last allocation retired, abort in place of the trailer, ";
      name = {name, (allocations == 1) ? "one allocation" : "two allocations"};
      case_begin(name, '{base, base + 1, base + 2});
      cut = word_end_burst(port, allocations);
      next = frames_burst(port, '{data_frame(port, 2, 24, 1, 2)});
      if (cut.words.size() != 5)
        fail_in_case(name, $sformatf("burst of %0d words, expected 4 and a trailer word", cut.words.size()));
      announce('{cut, next});
      ring_read(ADDRESS_COUNTER + 16'(CNT_DESCRIPTORS_RETIRED), retired_before);
      for (int w = 0; w < cut.words.size() - 1; w++)
        push_direct(port, cut.words[w], cut.word_sob[w], 0, 0);
      push_burst(next);
      wait_direct();
      wait_output_quiet();
      ring_read(ADDRESS_COUNTER + 16'(CNT_DESCRIPTORS_RETIRED), retired_after);
      $display("%s: descriptors_retired rose by %0d", name, retired_after - retired_before);
      if (retired_after != retired_before)
        fail_in_case(name, $sformatf("descriptors_retired rose by %0d, expected 0 since every lane arrived",
                                     retired_after - retired_before));

      // the abort put the port in resync, and the SDUs after it are clean
      send_burst_and_wait(burst_of_equal_frames(port, '{0, 1, 2}, 20, 1), 0);
      send_burst_and_wait(burst_of_equal_frames(port, '{0, 1, 2}, 24, 1), 0);
      case_end();
    endtask

    task automatic last_allocation_room();
      int port;
      int base;
      string name;
      longint last_lane;
      longint risen;
      burst_spec held;
      burst_spec fill[$];
      port = 9;
      base = port * CONTEXTS_PER_PORT;
      name = "last allocation retired, room with the trailer held back";
      case_begin(name, '{base, base + 1, base + 2});
      held = word_end_burst(port, 1);
      for (int k = 0; k < QUEUE_DEPTH - 1; k++)
        fill.push_back(frames_burst(port, '{data_frame(port, 2, 20 + 4 * k, 1, 2)}));
      announce('{held});
      announce(fill);
      wait_cycles(4);
      if (bwm_room[port] !== 1'b0)
        fail_in_case(name, "bwm_room high with eight descriptors queued");

      for (int w = 0; w < held.words.size() - 1; w++)
        push_direct(port, held.words[w], held.word_sob[w], 0, 0);
      push_direct(port, held.words[held.words.size() - 1], 0, held.word_eob[held.words.size() - 1], 100);
      while (direct_data.size() > 1)
        @(posedge core_clk);
      last_lane = cycle;
      risen = 0;
      while (direct_data.size() > 0) begin
        @(posedge core_clk);
        if (risen == 0 && bwm_room[port] === 1'b1)
          risen = cycle;
      end
      if (risen == 0)
        $display("%s: bwm_room[%0d] still low when the trailer word came, %0d cycles after the last lane", name,
                 port, cycle - last_lane);
      else
        $display("%s: bwm_room[%0d] rose %0d cycles after the last lane", name, port, risen - last_lane);
      if (risen == 0 || risen - last_lane > ROOM_LAG)
        fail_in_case(name, $sformatf("bwm_room[%0d] did not rise within %0d cycles after the last lane", port, ROOM_LAG));
      wait_direct();
      foreach (fill[k])
        push_burst(fill[k]);
      wait_direct();
      wait_output_quiet();
      case_end();
    endtask

    // PORT_BASE WRITTEN DURING TRAFFIC

    // Contexts 0 to 7 of port 6 are enabled, with base B. On the quiet port, writes of the base meet an SDU
    // between its fragments, with the value that the base holds and with a new one. Then whole SDUs on
    // Port-IDs B+4 to B+7 meet writes of the base to B+4 and back.
    task automatic test_port_base_traffic();
      int ids[$];
      int port;
      bit [15:0] base;
      port = 6;
      ids_from_to(ids, 0, 7);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(port, ids);
      base = port_base[port];

      // every context used leaves the resync of its enable
      send_burst_and_wait(burst_of_equal_frames(port, ids, 20, 1), 0);
      case_base_same_value(port, base);
      case_base_stranded_sdu(port, base);

      // and the resync of the base written back
      write_base(port, base);
      send_burst_and_wait(burst_of_equal_frames(port, ids, 20, 1), 0);
      case_base_during_frames(port, base, 8);
      wait_output_quiet();
    endtask

    // One frame per SDU, 20 to 32 bytes on a random Port-ID of B+4 to B+7, a word every 4 to 9 cycles,
    // while the base goes to B+4 and back in each round. A frame whose header word arrives inside a write
    // may use either base, and the replay reads the point at which each write took effect from the output.
    // No frame may be split between two contexts, and the first SDU of every context after each change ends
    // with pb_err. Some write must take effect between the header word of a frame and the next word, which
    // carries the rest of it and the header of the next frame.
    task automatic case_base_during_frames(int port, bit [15:0] base, int rounds);
      frame_spec frames[$];
      burst_spec burst;
      int ids[$];
      int contexts[$];
      ids_from_to(ids, 0, 7);
      contexts_of_ids(contexts, port, ids);
      case_begin("PORT_BASE written during whole SDUs", contexts);
      base_split_needed = 1;
      for (int f = 0; f < 80 * rounds; f++) begin
        int id;
        id = random.range(4, 7);
        frames.push_back(data_frame(port, id, random.range(20, 32), 1, 2'(id % 4)));
      end
      burst = frames_burst(port, frames);
      announce('{burst});
      foreach (burst.words[w])
        push_direct(port, burst.words[w], burst.word_sob[w], burst.word_eob[w], (w == 0) ? 0 : random.range(3, 8));

      for (int round = 0; round < rounds; round++) begin
        wait_cycles(random.range(8, 40));
        write_base(port, base + 16'd4);
        wait_cycles(random.range(8, 40));
        write_base(port, base);
      end
      $display("%0d of %0d words left after the last PORT_BASE write", direct_data.size(), burst.words.size());
      if (direct_data.size() == 0)
        fail("the burst ended before the last PORT_BASE write");
      wait_direct();
      wait_output_quiet();
      case_end();
    endtask

    // A write of the value that the base holds, between two fragments of one SDU, changes nothing.
    task automatic case_base_same_value(int port, bit [15:0] base);
      case_begin("PORT_BASE written with the value it holds", '{port * CONTEXTS_PER_PORT + 2});
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 2, 40, 0, 2)}), 0);
      ring_write(ADDRESS_PORT_BASE + 16'(port), {16'h0, base});
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 2, 30, 1, 2)}), 0);
      case_end();
    endtask

    // The first fragment of an SDU on Port-ID B+5 (context 5, 40 bytes) is followed, on the quiet port, by a
    // write of the base to B+2. The 30-byte LF=1 tail on B+5 then maps to context 3, and a whole 24-byte
    // SDU on B+7 to context 5, where it meets the 8 bytes left open. Both must end with pb_err.
    task automatic case_base_stranded_sdu(int port, bit [15:0] base);
      case_begin("PORT_BASE written between the fragments of an SDU",
                 '{port * CONTEXTS_PER_PORT + 3, port * CONTEXTS_PER_PORT + 5});
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 5, 40, 0, 1)}), 0);
      write_base(port, base + 16'd2);
      send_burst_and_wait(frames_burst(port, '{data_frame(port, 3, 30, 1, 1), data_frame(port, 5, 24, 1, 1)}), 0);
      case_end();
    endtask

    // RING REQUESTS WHILE CREDITS ARE WITHHELD

    realtime credits_held_until;

    // On port 11, credits are withheld while words fill the packet buffer, the output FIFO and the skid
    // buffer, short of a drop, and each stall then meets one kind of ring request. Credits stay withheld
    // until 200 ring cycles after the last request of the stall, and every answer must start within 64.
    // Context 1 keeps an SDU open over the stalls, with a fragment among the waiting words of each.
    task automatic test_ring_credit_stall();
      int taken;
      int unused;
      int open_index;
      int closing_index;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(11, '{1, 2, 3});
      open_index = 11 * CONTEXTS_PER_PORT + 1;
      closing_index = 11 * CONTEXTS_PER_PORT + 3;
      unused = 11 * CONTEXTS_PER_PORT + 9;
      write_context(unused, 16'h5B09, 0);
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 1, 40, 0, 1), data_frame(11, 3, 20, 1, 3)}), 0);

      // context read
      stall_port_11(taken, 1, 0);
      held_expect("context read", ADDRESS_CONTEXT + 16'(open_index), kept_entry[open_index]);
      release_held_credits();

      // write that keeps an enabled context enabled, with another handle
      stall_port_11(taken, 1, 0);
      held_write("context write that keeps it enabled", ADDRESS_CONTEXT + 16'(open_index),
                 {15'h0, 1'b1, 16'h5B01});
      held_expect("context read after it", ADDRESS_CONTEXT + 16'(open_index), kept_entry[open_index]);
      release_held_credits();

      // unused disabled context
      stall_port_11(taken, 1, 0);
      held_expect("read of an unused disabled context", ADDRESS_CONTEXT + 16'(unused), kept_entry[unused]);
      release_held_credits();
      stall_port_11(taken, 1, 0);
      held_write("write of an unused disabled context", ADDRESS_CONTEXT + 16'(unused), {15'h0, 1'b0, 16'h5C09});
      held_expect("context read after it", ADDRESS_CONTEXT + 16'(unused), kept_entry[unused]);
      release_held_credits();

      // disable of a context whose SDU is open among the waiting words; its close word must follow them
      stall_port_11(taken, 3, 0);
      held_write("disable of a context with an SDU open", ADDRESS_CONTEXT + 16'(closing_index),
                 {15'h0, 1'b0, context_handle[closing_index]});
      held_expect("context read after it", ADDRESS_CONTEXT + 16'(closing_index), kept_entry[closing_index]);
      release_held_credits();

      // counter read
      stall_port_11(taken, 1, 0);
      held_counter_read("counter read", CNT_WORDS_ACCEPTED);
      release_held_credits();

      // ring reset while a context read waits, then a counter read
      stall_port_11(taken, 1, 0);
      reset_behind_context_read(open_index);
      held_counter_read("counter read after a ring reset", CNT_SDUS_ERRORED);
      release_held_credits();

      // new base of port 11 while its words wait, with context 1's SDU ending among them; no frame of
      // the port follows
      stall_port_11(taken, 1, 1);
      port_base[11] = port_base[11] + 16'h0040;
      held_write("PORT_BASE write", ADDRESS_PORT_BASE + 16'd11, {16'h0, port_base[11]});
      held_expect("PORT_BASE read after it", ADDRESS_PORT_BASE + 16'd11, {16'h0, port_base[11]});
      release_held_credits();
    endtask

    // Whole SDUs of context 2, one a word, then a 56-byte fragment of the given context over the last two
    // words, one word short of the measured room. Words wait once all 8 credits are used.
    task automatic stall_port_11(int taken, int id, bit last);
      frame_spec frames[$];
      burst_spec burst;
      frames.push_back(data_frame(11, 2, 20, 1));
      for (int w = 1; w < taken - 3; w++)
        frames.push_back(data_frame(11, 2, 24, 1));
      frames.push_back(data_frame(11, id, 56, last, 2'(id)));
      burst = frames_burst(11, frames);
      wait_output_quiet();
      announce('{burst});
      credit_hold = 1;
      push_burst(burst);
      wait_direct();
      wait_cycles(40);
      if (buffer_free != 0)
        fail($sformatf("%0d credits left in a stall", buffer_free));
    endtask

    task automatic release_held_credits();
      while ($realtime < credits_held_until)
        @(posedge ring_clk);
      credit_hold = 0;
      wait_output_quiet();
    endtask

    // One request while credits are withheld. Credits return 200 ring cycles after its last byte if it is
    // still unanswered by then, so a late answer is measured too.
    task automatic held_request(string name, bit [1:0] op, bit [15:0] address, bit [31:0] data, output bit answered,
                                output bit [31:0] answer, output bit [7:0] status, output realtime time_request,
                                output realtime time_response);
      bit [7:0] bytes[8];
      realtime time_first;
      string credits;
      make_request(bytes, op, 6'd0, address, data);
      ring_send(bytes, time_first, time_request);
      ring_requests++;
      credits_held_until = time_request + 200 * 10.0;
      answered = 0;
      answer = 0;
      status = 8'hFF;
      time_response = 0;
      for (int k = 0; k < 400 && !answered; k++) begin
        @(posedge ring_clk);
        #0.1;
        if (credit_hold && $realtime >= credits_held_until)
          credit_hold = 0;
        if (ring_received.size() > 0) begin
          ring_frame frame;
          frame = ring_received.pop_front();
          answered = 1;
          time_response = frame.time_first;
          answer = {frame.bytes[3], frame.bytes[4], frame.bytes[5], frame.bytes[6]};
          status = frame.bytes[7];
          if (frame.bytes[0][7:6] != OP_RESPONSE || {frame.bytes[1], frame.bytes[2]} != address)
            fail($sformatf("%s: answer op %0d address 0x%02h%02h, request to 0x%04h", name, frame.bytes[0][7:6],
                           frame.bytes[1], frame.bytes[2], address));
        end
      end
      if (!answered) begin
        fail($sformatf("%s: no answer", name));
        return;
      end
      credits = credit_hold ? "still withheld" : "returned";
      $display("%s: answer %0.0f ring cycles after the request's last byte, credits %s", name,
               (time_response - time_request) / 10.0, credits);
      if (time_response - time_request > 64 * 10.0 + 0.5)
        fail($sformatf("%s: answer %0.0f ring cycles after the request's last byte, limit 64", name,
                       (time_response - time_request) / 10.0));
    endtask

    task automatic held_expect(string name, bit [15:0] address, bit [31:0] expected);
      bit answered;
      bit [31:0] value;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      held_request(name, OP_READ, address, 0, answered, value, status, time_request, time_response);
      if (answered && (status != 8'h00 || value != expected))
        fail($sformatf("%s: 0x%08h status 0x%02h, expected 0x%08h status 0x00", name, value, status, expected));
    endtask

    task automatic held_write(string name, bit [15:0] address, bit [31:0] value);
      bit answered;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      held_request(name, OP_WRITE, address, value, answered, answer, status, time_request, time_response);
      if (answered && (status != 8'h00 || answer != value))
        fail($sformatf("%s: answer 0x%08h status 0x%02h", name, answer, status));
      if (answered && status == 8'h00)
        note_write(address, value, time_request, time_response);
    endtask

    task automatic held_counter_read(string name, int index);
      bit answered;
      bit [31:0] value;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      counter_read read;
      held_request(name, OP_READ, ADDRESS_COUNTER + 16'(index), 0, answered, value, status, time_request,
                   time_response);
      if (!answered || status != 8'h00) begin
        fail($sformatf("%s: status 0x%02h", name, status));
        return;
      end
      read = new();
      read.index = index;
      read.time_low = time_request - 40 * core_period;
      read.time_high = time_response;
      read.observed = value;
      counter_reads.push_back(read);
    endtask

    // The read is abandoned by a ring reset two ring cycles after its last byte and must never be
    // answered. The next request starts on the fourth ring edge after the reset.
    task automatic reset_behind_context_read(int index);
      bit [7:0] bytes[8];
      realtime time_first;
      realtime time_last;
      make_request(bytes, OP_READ, 6'd0, ADDRESS_CONTEXT + 16'(index), 0);
      ring_send(bytes, time_first, time_last);
      ring_requests++;
      credits_held_until = time_last + 200 * 10.0;
      @(posedge ring_clk);
      ring_reset(50.0);
      repeat (4) @(posedge ring_clk);
      if (ring_received.size() != 0)
        fail("answer to a context read abandoned by a ring reset");
    endtask

    // TWO ENABLE CHANGES WHILE CREDITS ARE WITHHELD

    // Stalls as ring_credit_stall does, and each stall meets two writes that change an enable of a context
    // with waiting words: a disable of context 3 with its SDU open and then its re-enable under a new handle,
    // and a disable of context 4 and then one of context 1, each with its SDU open. Every answer must start
    // within 64 ring cycles. The close words must follow the waiting words of their SDUs, under their old
    // handles. The first SDU on each context after its enable takes the resync, so that the SDUs closed here
    // start without pb_err.
    task automatic test_ring_change_wait();
      int taken;
      int reopened;
      int first_closed;
      int second_closed;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(11, '{1, 2, 3, 4});
      reopened = 11 * CONTEXTS_PER_PORT + 3;
      first_closed = 11 * CONTEXTS_PER_PORT + 4;
      second_closed = 11 * CONTEXTS_PER_PORT + 1;
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 1, 20, 1, 1), data_frame(11, 4, 20, 1, 0),
                                              data_frame(11, 3, 20, 1, 3), data_frame(11, 1, 40, 0, 1),
                                              data_frame(11, 4, 40, 0, 0)}), 0);

      // disable and re-enable of one context
      stall_port_11(taken, 3, 0);
      held_write("disable of context 3 with its SDU open", ADDRESS_CONTEXT + 16'(reopened),
                 {15'h0, 1'b0, context_handle[reopened]});
      held_write("re-enable of context 3", ADDRESS_CONTEXT + 16'(reopened), {15'h0, 1'b1, 16'h5D03});
      release_held_credits();
      ring_expect(ADDRESS_CONTEXT + 16'(reopened), kept_entry[reopened]);
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 3, 24, 1, 3)}), 0);

      // disables of two contexts
      stall_port_11_fragments(taken, '{4, 1});
      held_write("disable of context 4 with its SDU open", ADDRESS_CONTEXT + 16'(first_closed),
                 {15'h0, 1'b0, context_handle[first_closed]});
      held_write("disable of context 1 with its SDU open", ADDRESS_CONTEXT + 16'(second_closed),
                 {15'h0, 1'b0, context_handle[second_closed]});
      release_held_credits();
      ring_expect(ADDRESS_CONTEXT + 16'(first_closed), kept_entry[first_closed]);
      ring_expect(ADDRESS_CONTEXT + 16'(second_closed), kept_entry[second_closed]);
    endtask

    // As stall_port_11, with a 24-byte fragment of each given context in the last words, one a word. Each
    // context has 8 bytes of its open SDU in the residue, so each fragment completes an output word. The
    // stall is the given number of words short of the measured room.
    task automatic stall_port_11_fragments(int taken, int ids[$], int spare = 1);
      frame_spec frames[$];
      burst_spec burst;
      frames.push_back(data_frame(11, 2, 20, 1));
      for (int w = 1; w < taken - spare - ids.size(); w++)
        frames.push_back(data_frame(11, 2, 24, 1));
      foreach (ids[k])
        frames.push_back(data_frame(11, ids[k], 24, 0, 2'(ids[k])));
      burst = frames_burst(11, frames);
      wait_output_quiet();
      announce('{burst});
      credit_hold = 1;
      push_burst(burst);
      wait_direct();
      wait_cycles(40);
      if (buffer_free != 0)
        fail($sformatf("%0d credits left in a stall", buffer_free));
    endtask

    // THIRD ENABLE CHANGE WHILE CREDITS ARE WITHHELD

    // Stalls port 11 with a fragment of contexts 4, 1 and 3 in the last three waiting words, each SDU open,
    // and disables the three contexts one at a time. Every answer must start within 64 ring cycles, also
    // the third, while the first two close words still wait. The close words must follow the waiting words
    // of their SDUs, under their old handles.
    task automatic test_ring_change_third();
      int taken;
      int ids[$] = '{4, 1, 3};
      int closed[$];
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(11, '{1, 2, 3, 4});
      contexts_of_ids(closed, 11, ids);
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 1, 20, 1, 1), data_frame(11, 4, 20, 1, 0),
                                              data_frame(11, 3, 20, 1, 3), data_frame(11, 1, 40, 0, 1),
                                              data_frame(11, 4, 40, 0, 0), data_frame(11, 3, 40, 0, 3)}), 0);

      stall_port_11_fragments(taken, ids);
      foreach (closed[k])
        held_write($sformatf("disable %0d of 3, context %0d with its SDU open", k + 1, closed[k]),
                   ADDRESS_CONTEXT + 16'(closed[k]), {15'h0, 1'b0, context_handle[closed[k]]});
      release_held_credits();
      foreach (closed[k])
        ring_expect(ADDRESS_CONTEXT + 16'(closed[k]), kept_entry[closed[k]]);
    endtask

    // TWELVE ENABLE CHANGES WHILE CREDITS ARE WITHHELD

    // Stalls port 11 as ring_change_third does, with a fragment of ten open SDUs among the waiting words,
    // and makes twelve changes of an enable one request at a time while credits stay withheld. Contexts 4,
    // 1, 3 and 15 are disabled first, 3 and 15 with new handles, then contexts 5 and 6. Contexts 3 and 15
    // are enabled again under third handles, and after the answers a burst of three 8-byte SDUs on context 3
    // and a 24-byte SDU on context 15 joins the waiting words. Its second word ends a frame of context 3,
    // holds another, and starts the frame of context 15, so that context 15's first frame is the third part
    // of a word that waits behind a word of context 3. Contexts 7 to 10 are disabled last, while those words
    // wait. Every answer must start within 64 ring cycles. Once the credits return, each close word must
    // follow the waiting words of its SDU under the old handle, and the SDUs of contexts 3 and 15 must follow
    // their close words under the newest handles, the first with pb_err from the enable's resync. The stall
    // leaves room for the burst's three words. A last burst then sends one more SDU on each of contexts 3
    // and 15, each after a frame of another context, so that the context is fetched from its row after its
    // close word has gone, and must carry the newest handle.
    task automatic test_ring_change_many();
      int taken;
      int stalled_ids[$] = '{5, 6, 7, 8, 9, 10, 4, 1, 3, 15};
      int disable_order[$] = '{4, 1, 3, 15, 5, 6, 7, 8, 9, 10};
      int reopened_ids[$] = '{3, 15};
      bit [15:0] disable_handles[$] = '{16'h5E03, 16'h5E0F};
      bit [15:0] enable_handles[$] = '{16'h5F03, 16'h5F0F};
      bit [15:0] first_handles[$];
      int enabled_ids[$];
      frame_spec frames[$];
      burst_spec reopening;
      int change;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      ids_from_to(enabled_ids, 1, 10);
      enabled_ids.push_back(15);
      enable_ids_of_port(11, enabled_ids);
      foreach (reopened_ids[r])
        first_handles.push_back(context_handle[11 * CONTEXTS_PER_PORT + reopened_ids[r]]);
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);

      // whole SDUs take the resync of the enables, then each context opens an SDU with 8 bytes of residue
      foreach (stalled_ids[k])
        frames.push_back(data_frame(11, stalled_ids[k], 20, 1, 2'(stalled_ids[k])));
      foreach (stalled_ids[k])
        frames.push_back(data_frame(11, stalled_ids[k], 40, 0, 2'(stalled_ids[k])));
      send_burst_and_wait(frames_burst(11, frames), 1);

      stall_port_11_fragments(taken, stalled_ids, 3);
      change = 0;
      foreach (disable_order[k]) begin
        int id;
        int index;
        bit [15:0] handle;
        string name;
        id = disable_order[k];
        index = 11 * CONTEXTS_PER_PORT + id;
        change++;
        name = $sformatf("change %0d of 12, disable of context %0d", change, index);
        handle = context_handle[index];
        foreach (reopened_ids[r])
          if (reopened_ids[r] == id) begin
            name = {name, " under a new handle"};
            handle = disable_handles[r];
          end
        held_write(name, ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b0, handle});
        if (id == 6) begin
          foreach (reopened_ids[r]) begin
            change++;
            held_write($sformatf("change %0d of 12, enable of context %0d under a third handle", change,
                                 11 * CONTEXTS_PER_PORT + reopened_ids[r]),
                       ADDRESS_CONTEXT + 16'(11 * CONTEXTS_PER_PORT + reopened_ids[r]),
                       {15'h0, 1'b1, enable_handles[r]});
          end
          if (!credit_hold)
            fail("credits returned before the frames on the contexts enabled again");
          reopening = frames_burst(11, '{data_frame(11, 3, 8, 1, 3), data_frame(11, 3, 8, 1, 3),
                                         data_frame(11, 3, 8, 1, 3), data_frame(11, 15, 24, 1, 3)});
          announce('{reopening});
          push_burst(reopening);
          wait_direct();
        end
      end
      release_held_credits();
      foreach (enabled_ids[k])
        ring_expect(ADDRESS_CONTEXT + 16'(11 * CONTEXTS_PER_PORT + enabled_ids[k]),
                    kept_entry[11 * CONTEXTS_PER_PORT + enabled_ids[k]]);

      // contexts fetched after their close words have gone
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 2, 20, 1), data_frame(11, 3, 28, 1, 3),
                                              data_frame(11, 15, 28, 1, 3), data_frame(11, 2, 28, 1)}), 0);
      check_reopened_context(first_handles[0], enable_handles[0], 4);
      check_reopened_context(first_handles[1], enable_handles[1], 2);
    endtask

    // The old SDU of the context ends with a close word under its first handle, and the SDUs under the
    // newest handle, one word each, leave after it, the first with pb_err and the others without.
    function automatic void check_reopened_context(bit [15:0] old_handle, bit [15:0] new_handle, int sdus);
      observed_word words[$][$];
      string flags;
      bit flags_right;
      if (!check_handle_chain('{old_handle, new_handle}, '{1}, words))
        return;
      if (words[1].size() != sdus) begin
        fail($sformatf("%0d words under handle %04h, expected %0d", words[1].size(), new_handle, sdus));
        return;
      end
      flags = "";
      flags_right = 1;
      foreach (words[1][i]) begin
        flags = $sformatf("%s %0d%0d%0d", flags, words[1][i].sop, words[1][i].eop, words[1][i].err);
        if (!words[1][i].sop || !words[1][i].eop || words[1][i].err != (i == 0))
          flags_right = 0;
      end
      if (!flags_right)
        fail($sformatf("SDUs under handle %04h: sop, eop and err%s, expected 111 and then 110", new_handle, flags));
      $display("context enabled again: close word under %04h in cycle %0d, %0d SDUs under %04h from cycle %0d",
               old_handle, words[0][words[0].size() - 1].cycle, sdus, new_handle, words[1][0].cycle);
    endfunction

    // The words under the handles that one context had, oldest first. Every word under a handle must leave
    // after the last word under the handle before it. A handle that was disabled (one flag each in
    // open_at_disable, oldest first) ends with one close word exactly when its SDU was open at the disable,
    // and no word under it follows that close word. Returns 0 when a handle has no word.
    function automatic bit check_handle_chain(bit [15:0] handles[$], bit open_at_disable[$],
                                              ref observed_word words[$][$]);
      bit complete;
      words.delete();
      foreach (handles[g]) begin
        observed_word under[$];
        foreach (observed[i])
          if (observed[i].handle == handles[g])
            under.push_back(observed[i]);
        words.push_back(under);
      end

      complete = 1;
      foreach (handles[g]) begin
        int close_at;
        int last;
        if (words[g].size() == 0) begin
          fail($sformatf("handle chain: no word under handle %04h", handles[g]));
          complete = 0;
          continue;
        end
        if (g > 0 && words[g - 1].size() > 0) begin
          last = words[g - 1].size() - 1;
          if (words[g][0].cycle <= words[g - 1][last].cycle)
            fail($sformatf("handle order: word under %04h left in cycle %0d, not after the last word under %04h in cycle %0d (bytes %0d eop %0d)",
                           handles[g], words[g][0].cycle, handles[g - 1], words[g - 1][last].cycle,
                           words[g - 1][last].bytes, words[g - 1][last].eop));
        end
        if (g >= open_at_disable.size())
          continue;
        close_at = -1;
        foreach (words[g][i])
          if (close_at < 0 && words[g][i].bytes == 0)
            close_at = i;
        last = words[g].size() - 1;
        if (open_at_disable[g] && close_at < 0) begin
          fail($sformatf("close word: none under handle %04h, whose SDU was open at its disable (last word bytes %0d eop %0d err %0d)",
                         handles[g], words[g][last].bytes, words[g][last].eop, words[g][last].err));
        end else if (open_at_disable[g]) begin
          if (!words[g][close_at].eop || !words[g][close_at].err)
            fail($sformatf("close word under handle %04h in cycle %0d: eop %0d err %0d, expected 1 1", handles[g],
                           words[g][close_at].cycle, words[g][close_at].eop, words[g][close_at].err));
          if (close_at < last)
            fail($sformatf("word after close word: %0d words under handle %04h after its close word in cycle %0d",
                           last - close_at, handles[g], words[g][close_at].cycle));
        end else if (close_at >= 0) begin
          fail($sformatf("close word: under handle %04h in cycle %0d, whose SDU was not open at its disable",
                         handles[g], words[g][close_at].cycle));
        end
      end
      return complete;
    endfunction

    // CHAINED CHANGES OF A CONTEXT WHILE CREDITS ARE WITHHELD

    // Stalls port 11 as ring_change_third does, with fragments of the open SDUs of contexts 1 and 3 in the
    // last words that the output can hold, so that every later word of the port waits at the reassembly.
    // While the credits stay withheld, context 3 is disabled with its SDU open and then three times enabled
    // again under a handle of its own, given a frame that waits, and disabled again: an 8-byte first
    // fragment, a whole SDU of 20 bytes and a 12-byte first fragment, so each later disable meets one or two
    // close words still owed. Context 1 is disabled and enabled again beside the first change, and its
    // 20-byte SDU starts in the waiting word that carries context 3's 8-byte fragment. Context 1 is disabled
    // last. Every answer must start within 64 ring cycles. Once the credits return, the words under each
    // handle of a context must follow those under its handle before, end with a close word exactly when
    // that SDU was open at the disable, and carry pb_err over the first SDU after each enable. The chain of
    // ring_change_chain_mixed follows on the same port.
    task automatic test_ring_change_chain();
      int taken;
      int third;
      int first;
      bit [15:0] third_handles[$];
      bit [15:0] first_handles[$];
      int change;
      bit released;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(11, '{1, 2, 3});
      third = 11 * CONTEXTS_PER_PORT + 3;
      first = 11 * CONTEXTS_PER_PORT + 1;
      third_handles = '{context_handle[third], 16'h5D13, 16'h5D23, 16'h5D33};
      first_handles = '{context_handle[first], 16'h5D11};
      check_chain_handles(third, third_handles);
      if (handle_owner.exists(first_handles[1]))
        fail($sformatf("handle %04h of the chain belongs to context %0d", first_handles[1],
                       handle_owner[first_handles[1]]));
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 3, 20, 1, 3), data_frame(11, 1, 20, 1, 1),
                                              data_frame(11, 3, 40, 0, 3), data_frame(11, 1, 40, 0, 1)}), 0);

      // The stall fills the packet buffer and the output FIFO and leaves the skid buffer empty, so the
      // chain's four words wait there with room for one more.
      stall_port_11_fragments(taken, '{1, 3}, 4);
      change = 0;
      released = 0;

      // generation 1
      chain_change(third, third_handles[0], 0, "its SDU open", change, released);
      chain_change(first, first_handles[0], 0, "its SDU open", change, released);
      chain_change(third, third_handles[1], 1, "", change, released);
      chain_change(first, first_handles[1], 1, "", change, released);
      chain_frames('{data_frame(11, 3, 8, 0, 3), data_frame(11, 1, 20, 1, 1)});

      // generation 2
      chain_change(third, third_handles[1], 0, "its SDU open", change, released);
      chain_change(third, third_handles[2], 1, "", change, released);
      chain_frames('{data_frame(11, 3, 20, 1, 3)});

      // generation 3
      chain_change(third, third_handles[2], 0, "no SDU open", change, released);
      chain_change(third, third_handles[3], 1, "", change, released);
      chain_frames('{data_frame(11, 3, 12, 0, 3)});

      chain_change(third, third_handles[3], 0, "its SDU open", change, released);
      chain_change(first, first_handles[1], 0, "no SDU open", change, released);
      release_held_credits();
      ring_expect(ADDRESS_CONTEXT + 16'(third), kept_entry[third]);
      ring_expect(ADDRESS_CONTEXT + 16'(first), kept_entry[first]);
      check_chained_closes(third_handles, '{1, 1, 0, 1}, '{4, 1, 1, 1});
      check_chained_closes(first_handles, '{1, 0}, '{4, 1});
      chain_in_third_segments(taken);
    endtask

    task automatic test_ring_change_chain_mixed();
      int taken;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(11, '{2});
      credit_delay_min = 1;
      credit_delay_max = 3;
      measure_absorption(taken);
      chain_in_third_segments(taken);
    endtask

    // CHAINED CHANGES OF TWO CONTEXTS IN THIRD SEGMENTS

    // Contexts 5 and 6 of port 11 open SDUs, and a stall as in ring_change_chain keeps every later word of
    // the port waiting. Both are disabled with their SDUs open and enabled again under new handles. A burst
    // then joins the waiting words, laid out so that the frame of each context is the third payload segment
    // of its word:
    //
    //   word 0: a 24-byte SDU of context 2
    //   word 1: its end, an 8-byte SDU of context 2, the first half of an 8-byte SDU of context 5
    //   word 2: the end of that SDU, an 8-byte SDU of context 2, the first half of an 8-byte SDU of context 6
    //   word 3: the end of that SDU and the trailer
    //
    // Both contexts are then disabled again, so that words 1 and 2 carry their handles. Each of them sends
    // the close word under the first handle in a beat of its own, ahead of the beat that fetches its context,
    // and word 1 has word 2, with the other handle in the same segment, waiting behind it. Once the credits
    // return, the close words must leave under the first handles and each 8-byte SDU after them, with its
    // own payload, under its second handle, with pb_err from the enable's resync.
    task automatic chain_in_third_segments(int taken);
      int fifth;
      int sixth;
      bit [15:0] fifth_handles[$];
      bit [15:0] sixth_handles[$];
      frame_spec fifth_frame;
      frame_spec sixth_frame;
      int change;
      bit released;
      enable_ids_of_port(11, '{5, 6});
      fifth = 11 * CONTEXTS_PER_PORT + 5;
      sixth = 11 * CONTEXTS_PER_PORT + 6;
      fifth_handles = '{context_handle[fifth], 16'h5C15};
      sixth_handles = '{context_handle[sixth], 16'h5C16};
      check_chain_handles(fifth, fifth_handles);
      check_chain_handles(sixth, sixth_handles);
      send_burst_and_wait(frames_burst(11, '{data_frame(11, 5, 20, 1, 1), data_frame(11, 6, 20, 1, 2),
                                              data_frame(11, 5, 40, 0, 1), data_frame(11, 6, 40, 0, 2)}), 0);

      stall_port_11_fragments(taken, '{5, 6}, 4);
      change = 0;
      released = 0;
      chain_change(fifth, fifth_handles[0], 0, "its SDU open", change, released);
      chain_change(sixth, sixth_handles[0], 0, "its SDU open", change, released);
      chain_change(fifth, fifth_handles[1], 1, "", change, released);
      chain_change(sixth, sixth_handles[1], 1, "", change, released);
      fifth_frame = data_frame(11, 5, 8, 1, 1);
      sixth_frame = data_frame(11, 6, 8, 1, 2);
      chain_frames('{data_frame(11, 2, 24, 1), data_frame(11, 2, 8, 1), fifth_frame, data_frame(11, 2, 8, 1),
                     sixth_frame});
      chain_change(fifth, fifth_handles[1], 0, "no SDU open", change, released);
      chain_change(sixth, sixth_handles[1], 0, "no SDU open", change, released);
      release_held_credits();
      ring_expect(ADDRESS_CONTEXT + 16'(fifth), kept_entry[fifth]);
      ring_expect(ADDRESS_CONTEXT + 16'(sixth), kept_entry[sixth]);
      check_chained_closes(fifth_handles, '{1, 0}, '{4, 1});
      check_chained_closes(sixth_handles, '{1, 0}, '{4, 1});
      check_sdu_handle(fifth, fifth_frame, fifth_handles[1]);
      check_sdu_handle(sixth, sixth_frame, sixth_handles[1]);
    endtask

    // No handle of a context's chain may belong to another context.
    function automatic void check_chain_handles(int index, bit [15:0] handles[$]);
      foreach (handles[g])
        if (handle_owner.exists(handles[g]) && handle_owner[handles[g]] != index)
          fail($sformatf("handle %04h of the chain belongs to context %0d", handles[g], handle_owner[handles[g]]));
    endfunction

    // The one-word SDU of a frame must leave under the given handle.
    function automatic void check_sdu_handle(int index, frame_spec frame, bit [15:0] handle);
      int found;
      found = -1;
      foreach (observed[i]) begin
        bit same;
        same = observed[i].bytes == frame.length;
        for (int b = 0; b < frame.length && same; b++)
          same = observed[i].data[255 - 8 * b -: 8] == frame.payload[b];
        if (same && found < 0)
          found = i;
      end
      if (found < 0)
        fail($sformatf("%0d-byte SDU of context %0d: no output word carries its payload", frame.length, index));
      else if (observed[found].handle != handle)
        fail($sformatf("handle: %0d-byte SDU of context %0d left in cycle %0d under handle %04h, expected %04h",
                       frame.length, index, observed[found].cycle, observed[found].handle, handle));
    endfunction

    // One change of the chain while the credits are withheld. Credits that came back early are reported
    // once, at the first change after them, since the later changes then meet no waiting words.
    task automatic chain_change(int index, bit [15:0] handle, bit enable, string state, ref int change,
                                ref bit released);
      string name;
      change++;
      if (enable)
        name = $sformatf("change %0d, enable of context %0d under %04h", change, index, handle);
      else
        name = $sformatf("change %0d, disable of context %0d under %04h with %s", change, index, handle, state);
      held_write(name, ADDRESS_CONTEXT + 16'(index), {15'h0, enable, handle});
      if (!credit_hold && !released) begin
        fail($sformatf("credits returned after %s", name));
        released = 1;
      end
    endtask

    // A burst of port 11 whose words join the waiting words.
    task automatic chain_frames(frame_spec frames[$]);
      burst_spec burst;
      burst = frames_burst(11, frames);
      announce('{burst});
      push_burst(burst);
      wait_direct();
    endtask

    // The handle chain of one context and the number of words under each handle. The first SDU under each
    // handle after the first started in the resync of its enable, so its words up to its end carry pb_err,
    // and its first word pb_sop.
    function automatic void check_chained_closes(bit [15:0] handles[$], bit open_at_disable[$], int counts[$]);
      observed_word words[$][$];
      if (!check_handle_chain(handles, open_at_disable, words))
        return;
      foreach (handles[g]) begin
        string flags;
        flags = "";
        foreach (words[g][i])
          flags = $sformatf("%s %0d:%0d%0d%0d", flags, words[g][i].bytes, words[g][i].sop, words[g][i].eop,
                            words[g][i].err);
        $display("handle %04h: %0d words, cycles %0d to %0d, bytes:sop eop err%s", handles[g], words[g].size(),
                 words[g][0].cycle, words[g][words[g].size() - 1].cycle, flags);
        if (words[g].size() != counts[g])
          fail($sformatf("word count: %0d words under handle %04h, expected %0d", words[g].size(), handles[g],
                         counts[g]));
        if (g == 0)
          continue;
        if (!words[g][0].sop)
          fail($sformatf("first word after an enable: under handle %04h in cycle %0d without pb_sop", handles[g],
                         words[g][0].cycle));
        foreach (words[g][i]) begin
          if (!words[g][i].err)
            fail($sformatf("resync after an enable: word %0d under handle %04h in cycle %0d without pb_err", i,
                           handles[g], words[g][i].cycle));
          if (words[g][i].eop)
            break;
        end
      end
    endfunction

    // RING ACCESSES AMONG TRAFFIC

    // Words on all 16 ports inside the arrival model, with credits always available, and one ring access to
    // a context (a read, or a rewrite of an enabled context as it stands) ahead of each run of words. Each
    // run comes after the reassembly has emptied and takes B to its bound, so its last output words take
    // exactly 14 cycles and any cycle that the access holds a word of the run shows above the bound. The
    // run starts 0 to 23 cycles after the request's last byte, which sweeps the access over the run.
    task automatic test_ring_access_latency();
      int first_word;
      int trial;
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      for (int p = 0; p < PORTS; p++)
        enable_ids_of_port(p, '{0});
      credit_delay_min = 1;
      credit_delay_max = 2;
      latency_limit = 14;
      first_word = words_logged;
      trial = 0;
      for (int delay = 0; delay < 24; delay++)
        for (int rewrite = 0; rewrite < 2; rewrite++) begin
          latency_trial(8 * (trial % 2), delay, rewrite);
          trial++;
        end
      wait_output_quiet();
      check_arrival_model(first_word, words_logged - 1);
    endtask

    // Four ports end a 100-byte SDU with a word that completes two output words, and four more send a
    // one-word SDU each, in eight consecutive cycles.
    task automatic latency_trial(int first_port, int delay, bit rewrite);
      burst_spec ending[4];
      burst_spec single[4];
      burst_spec all[$];
      int index;
      string kind;
      kind = rewrite ? "rewrite" : "read";
      foreach (ending[k]) begin
        ending[k] = frames_burst(first_port + k, '{data_frame(first_port + k, 0, 100, 1)});
        single[k] = filler_burst(first_port + 4 + k, 0, 1);
        all.push_back(ending[k]);
        all.push_back(single[k]);
      end
      wait_output_quiet();
      announce(all);
      for (int w = 0; w < 3; w++)
        foreach (ending[k])
          push_direct(ending[k].port, ending[k].words[w], ending[k].word_sob[w], ending[k].word_eob[w], 3);
      wait_direct();
      wait_output_quiet();

      index = (first_port + delay % 8) * CONTEXTS_PER_PORT;
      fork
        if (rewrite)
          write_context(index, context_handle[index], 1);
        else
          ring_expect(ADDRESS_CONTEXT + 16'(index), {15'h0, 1'b1, context_handle[index]});
        begin
          @(posedge ring_in_valid);
          @(negedge ring_in_valid);
          wait_cycles(delay);
          $display("ring %s of context %0d, run %0d cycles after the request, from cycle %0d", kind, index, delay,
                   cycle + 1);
          foreach (ending[k])
            push_direct(ending[k].port, ending[k].words[3], ending[k].word_sob[3], ending[k].word_eob[3], 0);
          foreach (single[k])
            push_direct(single[k].port, single[k].words[0], single[k].word_sob[0], single[k].word_eob[0], 0);
          wait_direct();
        end
      join
      wait_cycles(160);
    endtask

    // The run's own words must keep the arrival model, or its latency figure would prove nothing.
    task automatic check_arrival_model(int first, int last);
      int backlog_after[$];
      int backlog_top;
      int bank_top;
      int window_top;
      int run;
      int longest_run;
      int densest;
      arrival_counts(first, last, backlog_after, backlog_top, bank_top, window_top);
      run = 0;
      longest_run = 0;
      densest = 0;
      for (int n = first; n <= last; n++) begin
        int count;
        run = (n > first && word_cycle[n] == word_cycle[n - 1] + 1) ? run + 1 : 1;
        if (run > longest_run)
          longest_run = run;
        count = 0;
        for (int m = n; m <= last && word_cycle[m] < word_cycle[n] + 100; m++)
          count++;
        if (count > densest)
          densest = count;
      end
      $display("words %0d to %0d: arrival model B %0d, R %0d, longest run %0d, at most %0d words in 100 cycles", first,
               last, backlog_top, bank_top, longest_run, densest);
      if (backlog_top > BACKLOG_LIMIT || bank_top > BANK_LIMIT || longest_run > 8 || densest > 62)
        fail("the run's words break the arrival model");
    endtask

    // ENABLE CHANGES AMONG BUSY TRAFFIC

    // Port 9 has an SDU open on each of 28 contexts, from a 72-byte first fragment, and the ring master
    // disables them one request at a time while port 2 carries one long burst at the arrival model's bound
    // of B. Every 24 cycles the burst brings four one-word final fragments in consecutive cycles, each of
    // 24 bytes on an SDU with 24 bytes of residue, so that each completes two output words and B reaches 4.
    // Four idle cycles follow, then the 56-byte first fragments of the next four SDUs on the other set of
    // contexts, a word every other cycle. The sets alternate banks so that R stays at 1. Credits are at hand
    // throughout, so every output word is held to 14 cycles, and a close word may take no cycle from a word.
    // Each request waits up to 11 ring cycles so that its last byte falls in a phase of the period that no
    // request has met. Ring edges reach every other phase, so one period is stretched to 25 cycles after the
    // fourteenth request, and the requests meet all 24. With +without_requests the burst runs alone.
    task automatic test_ring_change_busy();
      int busy_port;
      int closing_port;
      int first_set[$];
      int second_set[$];
      int busy_ids[$];
      int closing_ids[$];
      int closing[$];
      frame_spec frames[$];
      burst_spec burst;
      int word_gap[$];
      bit period_start[$];
      int first_word;
      int first_busy_word;
      int last_busy_word;
      int backlog_after[$];
      int backlog_top;
      int bank_top;
      int window_top;
      bit requests;
      bit stretch_asked;
      int stretched_word;
      bit phases_met[24];
      int phases_count;
      realtime busy_end;
      realtime last_response;
      realtime slowest;
      busy_port = 2;
      closing_port = 9;
      requests = !$test$plusargs("without_requests");

      // banks 0, 1, 0, 1 on an even port, so that a set's first final fragment and the write-back of the
      // other set's last open SDU fall in different banks
      first_set = '{0, 1, 3, 2};
      second_set = '{5, 4, 6, 7};
      busy_ids = {first_set, second_set};
      ids_from_to(closing_ids, 0, 27);
      contexts_of_ids(closing, closing_port, closing_ids);
      ring_expect(ADDRESS_ID, 32'h5847_0000 + CONTEXTS_PER_PORT);
      enable_ids_of_port(busy_port, busy_ids);
      enable_ids_of_port(closing_port, closing_ids);
      credit_delay_min = 1;
      credit_delay_max = 2;
      latency_limit = 14;
      first_word = words_logged;

      // whole SDUs take the resync of the enables, then port 9 opens an SDU on each of its contexts
      foreach (closing_ids[k])
        frames.push_back(data_frame(closing_port, closing_ids[k], 20, 1, 2'(closing_ids[k])));
      foreach (closing_ids[k])
        frames.push_back(data_frame(closing_port, closing_ids[k], 72, 0, 2'(closing_ids[k])));
      send_burst_and_wait(frames_burst(closing_port, frames), 1);
      frames.delete();
      foreach (busy_ids[k])
        frames.push_back(data_frame(busy_port, busy_ids[k], 20, 1, 2'(busy_ids[k])));
      send_burst_and_wait(frames_burst(busy_port, frames), 1);

      // long burst of port 2, fed as it goes so that one period can be stretched
      build_busy_burst(busy_port, first_set, second_set, 600, burst, word_gap, period_start);
      announce('{burst});
      first_busy_word = words_logged;
      stretch_asked = 0;
      stretched_word = -1;
      foreach (phases_met[i])
        phases_met[i] = 0;
      busy_end = 0;
      last_response = 0;
      slowest = 0;
      fork
        begin
          foreach (burst.words[w]) begin
            int gap;
            while (direct_data.size() > 16)
              @(posedge core_clk);
            gap = word_gap[w];
            if (period_start[w] && stretch_asked && stretched_word < 0) begin
              gap++;
              stretched_word = w;
              $display("one period of port %0d stretched to 25 cycles before its word %0d", busy_port, w);
            end
            push_direct(busy_port, burst.words[w], burst.word_sob[w], burst.word_eob[w], gap);
          end
          wait_direct();
          busy_end = $realtime;
        end
        if (requests) begin
          while (words_logged < first_busy_word + 24)
            @(posedge core_clk);
          foreach (closing[k]) begin
            bit answered;
            int phase;
            if (k == 14) begin
              stretch_asked = 1;
              while ((stretched_word < 0 || words_logged <= first_busy_word + stretched_word) && busy_end == 0)
                @(posedge core_clk);
            end
            @(posedge ring_clk);
            repeat (phase_wait(first_busy_word, period_start, phases_met, phase))
              @(posedge ring_clk);
            busy_disable(k, closing[k], phase, answered, slowest);
            if (!answered)
              break;
            last_response = $realtime;
          end
        end
      join
      last_busy_word = words_logged - 1;
      wait_output_quiet();

      // the traffic keeps the arrival model, and the burst has the shape that it was built for
      check_arrival_model(first_word, last_busy_word);
      arrival_counts(first_busy_word, last_busy_word, backlog_after, backlog_top, bank_top, window_top);
      expect_true(backlog_top == BACKLOG_LIMIT && bank_top <= 1,
                  $sformatf("the burst of port %0d reaches B %0d and R %0d, built for B 4 and R 1", busy_port,
                            backlog_top, bank_top));
      expect_true(stall_flag.size() == 0,
                  $sformatf("%0d cycles of credit stall in a run whose every word must be timed", stall_flag.size()));
      if (requests) begin
        phases_count = 0;
        foreach (phases_met[i])
          phases_count += phases_met[i];
        $display("%0d disables, the slowest answered %0.0f ring cycles after the request's last byte, %0d phases met",
                 closing.size(), slowest / RING_PERIOD, phases_count);
        expect_true(phases_count == 24, $sformatf("the requests met %0d of the 24 phases of the period", phases_count));
        expect_true(last_response > 0 && last_response < busy_end,
                    $sformatf("the burst of port %0d ended before the last disable was answered", busy_port));
        foreach (closing[k])
          ring_expect(ADDRESS_CONTEXT + 16'(closing[k]), kept_entry[closing[k]]);
        check_close_words(closing);
      end
    endtask

    // The burst of ring_change_busy: an idle frame of 20 bytes that aligns the frames to words, the first
    // fragments of the first set, then the periods, and the final fragments of the set left open. The
    // allocations are split between periods to keep each grant within its field. word_gap holds the idle
    // cycles ahead of each word of the built burst, and period_start marks each period's first word.
    function automatic void build_busy_burst(int port, int first_set[$], int second_set[$], int periods,
                                             output burst_spec burst, output int word_gap[$],
                                             output bit period_start[$]);
      allocation_spec allocation;
      frame_spec idle[$];
      int lanes;
      burst = empty_burst(port, source.onu[port]);
      word_gap.delete();
      period_start.delete();
      idle.push_back(builder::idle_frame(random, 7));
      allocation = frames_allocation(idle);
      lanes = 7;
      word_gap.push_back(0);
      period_start.push_back(0);
      for (int p = 0; p <= periods; p++) begin
        int ending[$];
        int opening[$];
        ending = (p % 2 == 1) ? first_set : second_set;
        opening = (p % 2 == 0) ? first_set : second_set;
        if (lanes + 96 > 16000) begin
          burst.allocations.push_back(allocation);
          allocation = frames_allocation('{});
          lanes = 0;
        end
        if (p > 0)
          foreach (ending[k]) begin
            allocation.frames.push_back(data_frame(port, ending[k], 24, 1, 2'(ending[k])));
            word_gap.push_back((k == 0) ? 1 : 0);
            period_start.push_back(k == 0);
            lanes += 8;
          end
        if (p < periods)
          foreach (opening[k]) begin
            allocation.frames.push_back(data_frame(port, opening[k], 56, 0, 2'(opening[k])));
            word_gap.push_back((k == 0) ? 4 : 1);
            word_gap.push_back(1);
            period_start.push_back(0);
            period_start.push_back(0);
            lanes += 16;
          end
      end
      burst.allocations.push_back(allocation);
      build_burst(burst, random);

      // the trailer's word
      word_gap.push_back(1);
      period_start.push_back(0);
      if (burst.allocations.size() > 4 || burst.words.size() != word_gap.size())
        fail($sformatf("burst of port %0d built with %0d allocations and %0d words, expected at most 4 and %0d",
                       port, burst.allocations.size(), burst.words.size(), word_gap.size()));
    endfunction

    // Ring edges to wait after this one so that a request started then has its last byte in a phase of the
    // period of port 2 that no request has met yet, counted from the first word of the latest period. Ring
    // edges are 10 core cycles apart, so the 12 edges reach every other phase.
    function automatic int phase_wait(int first_busy_word, bit period_start[$], ref bit phases_met[24], output int phase);
      longint start;
      longint last_byte;
      start = -1;
      for (int n = words_logged - 1; n >= first_busy_word && start < 0; n--)
        if (period_start[n - first_busy_word])
          start = word_cycle[n];
      last_byte = cycle + longint'(8 * RING_PERIOD / core_period);
      for (int edges = 0; edges < 12; edges++) begin
        phase = int'((last_byte + edges * longint'(RING_PERIOD / core_period) - start) % 24);
        if (!phases_met[phase]) begin
          phases_met[phase] = 1;
          return edges;
        end
      end
      phase = int'((last_byte - start) % 24);
      return 0;
    endfunction

    // One disable of a context whose SDU is open. The answer must start within 64 ring cycles, which the
    // ring access checks.
    task automatic busy_disable(int k, int index, int phase, output bit answered, ref realtime slowest);
      bit [31:0] value;
      bit [31:0] answer;
      bit [7:0] status;
      realtime time_request;
      realtime time_response;
      value = {15'h0, 1'b0, context_handle[index]};
      ring_access(OP_WRITE, ADDRESS_CONTEXT + 16'(index), value, answered, answer, status, time_request, time_response);
      if (!answered) begin
        fail($sformatf("disable %0d of context %0d: no answer", k + 1, index));
        return;
      end
      if (status != 8'h00)
        fail($sformatf("disable %0d of context %0d: status 0x%02h", k + 1, index, status));
      else
        note_write(ADDRESS_CONTEXT + 16'(index), value, time_request, time_response);
      if (time_response - time_request > slowest)
        slowest = time_response - time_request;
      $display("disable %0d of context %0d: request's last byte at %0.1f ns in phase %0d, answer %0.0f ring cycles after it",
               k + 1, index, time_request, phase, (time_response - time_request) / RING_PERIOD);
    endtask

    // The last word under each context's handle is its close word, after the two full words of its SDU.
    function automatic void check_close_words(int contexts[$]);
      foreach (contexts[k]) begin
        observed_word words[$];
        int last;
        foreach (observed[i])
          if (observed[i].handle == context_handle[contexts[k]])
            words.push_back(observed[i]);
        last = words.size() - 1;
        if (last < 2 || words[last].bytes != 0 || !words[last].eop || !words[last].err || words[last - 1].bytes != 32 ||
            words[last - 2].bytes != 32)
          fail($sformatf("context %0d: %0d words under handle %04h, the last not a close word after two full words",
                         contexts[k], words.size(), context_handle[contexts[k]]));
      end
    endfunction
