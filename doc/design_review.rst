Design review
=============

The plan was reviewed once before design work by readers who had only the requirements and the plan, again after the RTL froze (DR-25 to DR-30), a third time on the fixes of DR-25 to DR-27 by readers who had the requirements and the changed documents (DR-31 to DR-40), and a fourth time on the repairs after release 1.0, which changed how ring accesses meet the reassembly (DR-41 to DR-43), and a fifth time on the handles that a chained disable writes into the waiting words (DR-44 to DR-46), by a reader who had the requirements, the interface note and the changed paragraphs of the plan. Each finding below has the case that broke the plan, the change we made, and the test or run that covers it. Test names are tests of the top-level testbench. Each runs alone with ``+test=NAME``, and the sign-off runs join several with ``+``. The status of each run is in the README and in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Five ports end 100-byte SDUs in consecutive cycles. Ten output words leave in cycles 11 to 20, so the fifth input word sees 15 cycles.
     - serious
     - The 4 spare cycles of the 14-cycle budget also cover output queueing. The output FIFO's head is the output flop. The specification states the arrival model (backlog count B at most 3) and the plan derives the worst backlog from it.
     - ``workload`` (bursty 100-byte SDUs on five ports, ``FIGURE max_latency_cycles``)
   * - DR-02
     - Every frame switches between two even Port-ID offsets on one bank. The 2-entry write buffer overflows and a residue is lost.
     - serious
     - The residue is read and written only for fragmented SDUs (SDU open bit). Bank is ``id[0] xor port[0]``. S4 reserves write-buffer entries for evictions in flight. A word with two fetches on one bank is split over two cycles.
     - ``same_context`` (even-only offsets with a switch on every frame at 62%), pipeline model in ``make model``
   * - DR-03
     - Word N of port p carries A's last bytes and header B, word N+1 carries header A. The merge of N forms A's residue in the same cycle as N+1 looks it up, so 12 bytes are lost. A-B-A inside one word had no rule.
     - serious
     - Tags are compared at S4 and S5, data is taken at S6 by bypass from S6, S7 and the write buffer. A context closed and reopened within one word stays in the merge logic.
     - ``same_context`` (A-B-A in consecutive words and inside one word), pipeline model
   * - DR-04
     - A DBRu-only poll of an ONU with many allocations puts seven DBRus in one word. S3 cannot match them in one cycle and the queue is too short.
     - serious
     - Start and end lanes are computed on descriptor arrival, so S3 only compares lane offsets. At most 4 allocations per burst, stated with the behaviour past it. The DBRu FIFO holds 64 reports.
     - ``bip_dbru`` (four-allocation polls on several ports in consecutive cycles, and a five-allocation burst)
   * - DR-05
     - One 1,500-byte frame per port, round robin. Each word leaves 24 bytes in the residue for 16 to 26 cycles, so the sustained-load figure reads about 1.
     - serious
     - A word counts as carried when none of its bytes is dropped and all come out in order. Latency is measured per output word from the input word that completes it.
     - ``workload`` (round-robin port order among its patterns, ``FIGURE sustained_load_pct``)
   * - DR-06
     - Port 3 holds an open context when the core reset is held with no traffic. The clock gates stay closed and the stale open copy survives into the first word after reset.
     - serious
     - Every clock gate's enable includes its domain's reset. The specification states the least reset length.
     - ``reset_core``, and the four-state run from unknown state with no control output unknown after reset
   * - DR-07
     - After an odd number of ring transfers a ring reset returns the request toggle to 0 while the core's copy is 1, and the core runs a phantom access. A core reset with a request in flight makes the ring side take a reset value as an answer.
     - serious
     - Each reset is synchronized into the other domain. The bridge is held idle while either is asserted, the ring side gives the error answer, and the core loads its last-seen toggle on leaving reset.
     - ``reset_ring`` (odd and even transfer counts, a request in flight and one in the first ring cycle after reset)
   * - DR-08
     - Port 5's fibre is cut with four descriptors queued. A fifth descriptor for port 5 holds ``bwm_ready`` low for good.
     - serious
     - ``bwm_ready`` is low only in reset and while the intake flop is full. A descriptor for a full queue is dropped and counted. A burst retires older entries that do not match its ONU-ID.
     - ``descriptors`` (a dark port and a dark ONU with full queues while the others run)
   * - DR-09
     - A dropped word held A's end and B's start. A's next frame is appended without error, and B's tail leaves as a good packet. Across a reset, an SDU's last fragment leaves as a complete SDU.
     - serious
     - A resync bit per context, set by core reset and by a dropped word for each context it carried. Frames pass with ``pb_err`` until the next LF=1. A dropped end gets a zero-byte ``pb_err`` close word.
     - ``credit`` (drops with an SDU end and another start in the dropped word), ``reset_core`` (reset between two fragments)
   * - DR-10
     - The plan's structures need about 21,000 flops, more area than was budgeted for all cells.
     - serious
     - Output FIFO 8 words, skid buffer 4, compact descriptors. The outline is estimated from a flop inventory and set from the first synthesis.
     - cell area by module at the first synthesis, the floorplan check and the placement density map
   * - DR-11
     - All 8 credits are used and the packet buffer frees 3 words during a core reset. Those pulses are lost and 5 words overrun after the reset.
     - moderate
     - The packet buffer manager's receive side is reset with ``core_rst_n``, as the integration notes state.
     - ``reset_core`` (credits outstanding, packet buffer model reset with the block and checking overrun)
   * - DR-12
     - Ten macros at 40 contexts per port do not fit the planned row on the east half.
     - moderate
     - The context macros stack in one column, a third one north of it, and the floorplan script places macros from the macro list.
     - floorplan script and floorplan check, tried at 24, 32 and 40 contexts per port
   * - DR-13
     - The BCH decoder's second stage holds about 20 logic levels, which does not fit 1 ns at the slow corner.
     - moderate
     - The cube of S1 moves into the first stage. A third stage is added if the decoder alone misses.
     - synthesis and timing of the decoder alone before the trial netlist
   * - DR-14
     - A lost burst held the first fragment of an SDU on a context with no SDU open. Setting resync only on open contexts lets fragment 2 (LF=1) leave as a good SDU. Found by the message model.
     - serious
     - A discarded, aborted or cut burst, or lost delineation, sets resync on every context of its port.
     - ``same_context`` (counterexample 5)
   * - DR-15
     - A handle written over the ring while its context's SDU is open gives one SDU words under two handles. Found by the message model.
     - moderate
     - A handle changes only when the context has no SDU open. A disable closes an open SDU with a close word under the old handle.
     - ``ring_traffic`` (counterexample 6, disable with an open SDU, write to an enabled idle context)
   * - DR-16
     - With output holds, a write-back drains while a fetch that read an older row of the same context waits in S4 to S6, and the merge takes the stale row. Found by the pipeline model.
     - serious
     - An entry does not drain while such a fetch is in flight, or output space is reserved at S4 so that S5 to S7 never hold.
     - ``credit`` (counterexample 2)
   * - DR-17
     - A ring write that updates only the open copy is lost at a core reset or when the copy is not written back. Found by the pipeline model.
     - serious
     - Every ring write goes through the write buffer to the SRAM and is answered only once it is there.
     - ``reset_core`` and ``ring_traffic`` (counterexample 4)
   * - DR-18
     - A dropped word held an open SDU's LF=1 end. With no close word owed, the next SDU on that context is appended to the old one without ``pb_err``. Found by the message model.
     - serious
     - For each context the last of its frames in a dropped word decides. A lost LF=1 end owes a close word, sent before any later word of the context.
     - ``credit`` (counterexamples 3 and 7)
   * - DR-19
     - Every port works on fragmented SDUs whose contexts all fall in one bank. Each switch evicts an open context, and two write-buffer entries a bank cannot hold the evictions while fetches take the bank, so words are dropped and latency reaches 19 cycles under the arrival model. DR-02 assumed unfragmented SDUs. Found by the testbench.
     - serious
     - Eight write-buffer slots a bank, held beside the macros, and an exact table of dropped words past the skid buffer's records. The architecture's two-entry write buffer is changed by this, which needs the same review as other changes to the architecture.
     - ``same_context`` (even-only offsets with a switch on every fragmented frame at 62%)
   * - DR-20
     - Port 3 serves one ONU. The burst of descriptor D1 never arrives, so D1 stays at the head, and the next burst of the same ONU is parsed with D1's DBRu lane and lanes. Every later burst of the port is off by one descriptor. Found by a second review of the plan.
     - serious
     - Each burst's first descriptor carries a due time against the block time ``bwm_time``. A burst whose due time passes with no burst of the port open is retired and sets resync on the port.
     - ``review_missed_burst``
   * - DR-21
     - The rest of an open SDU is lost in a missed burst or behind an uncorrectable header, and the next SDU on the context is appended to its first part without ``pb_err``. Found by a second review of the plan.
     - serious
     - An uncorrectable burst or XGEM header already set resync on the port. A missed burst (DR-20) and the entries retired by a later match now set it too.
     - ``review_lost_fragment`` (uncorrectable XGEM header, missed burst, uncorrectable burst header)
   * - DR-22
     - Descriptors sent to a port whose queue of 4 is full are taken by the handshake and dropped, and the DBA block cannot see it. A burst of 4 allocations fills the queue, so the next burst's descriptors cannot be sent in time. Found by a second review of the plan.
     - serious
     - Queues of 8 descriptors a port, and the output ``bwm_room`` with a bit a port. A descriptor sent while its port's bit is high is never dropped.
     - ``review_descriptor_room``
   * - DR-23
     - All 16 ports start a PLOAMu burst together. Their 32 words bring 96 beats, the single-port macro takes one a cycle, and a write queue of 6 groups drops most messages. Found by a second review of the plan.
     - serious
     - A write queue of 22 groups of 3 beats, which holds 32 such words arriving in consecutive cycles.
     - ``review_ploam_all_ports``
   * - DR-24
     - A ring write changes the handle of a context whose SDU is open, so the SDU's words leave under two handles, or the write is lost when the open copy is not written back. Found by a second review of the plan.
     - none
     - Already handled: a write that leaves an enabled context enabled keeps its handle, a disable closes the SDU under the old handle, and every ring write reaches the SRAM before it is answered (DR-17).
     - ``review_ring_handle``
   * - DR-25
     - ONU 9 on port 4 sleeps but is granted every frame. Each missed burst is retired and sets resync on all 32 contexts of port 4, so the next SDU of every other ONU on the port leaves with ``pb_err`` though nothing was lost. An empty discovery window or a dark ONU does the same. Found by the review of the frozen RTL.
     - serious
     - Each context entry holds an ONU-ID with a valid bit, written over the ring with the handle. A burst retired by its due time or behind an older match records its ONU for the port, and a sweep of the port's entries sets resync only on that ONU's contexts and on contexts without an ONU. Frames of that ONU that are looked up before the sweep ends get resync from the burst tracker. Losses of two ONUs of a port within one sweep, and damaged bursts, keep the resync of the whole port.
     - ``review_silent_onu`` (one ONU misses every burst while the port's other ONUs run)
   * - DR-26
     - Every port sends 20-byte fragments in 28-byte frames on Port-IDs whose offset has the port's parity, so ``id[0] xor port[0]`` puts every context in bank 0. At 62% that is 1.42 residue accesses a cycle on one bank, the write buffer fills in about 19 cycles and 29% of the words are dropped, inside the arrival model as it stood. Found by the review of the frozen RTL.
     - serious
     - The arrival model bounds each bank's residue accesses (R at most 3, and at most 71 accesses in any 100 cycles), and the plan derives the write-buffer depth from it. The bank is the XOR of the five ``id`` bits and ``port[0]``, so blocks of ids and power-of-two steps spread over both banks.
     - ``review_bank_bound`` (at the stated bound, no word dropped), ``review_bank_parity`` (the reviewer's provisioning at 62%, which the new bank function spreads over both banks, no word dropped, every word checked by the reference model)
   * - DR-27
     - Five ports each send a word with two headers on two non-open contexts of one bank, in consecutive cycles. Each takes two beats and completes one output word, so B stayed 0, yet the fifth output word took 10 + 4 + 1 = 15 cycles and a run of eight 18. Found by the review of the frozen RTL.
     - serious
     - B now counts the extra beats at S4 with the extra output words, and the model states when a word takes a second beat. The plan derives the latency as 10 + B for two unit-rate queues in a row, so B at most 4 gives 14.
     - ``workload`` (runs of split words at the bound, ``FIGURE max_latency_cycles``), ``review_split_words`` (the eight-word case, past the bound)
   * - DR-28
     - Under a credit stall three dropped words take records and the fourth starts the drop table. Credits release a word behind the table, and later drops take the free items as records. The drop that then finds no item merged the youngest record into a resync of whole ports and lost its close word. Found by reading the RTL and by the review of the frozen RTL.
     - minor
     - While the drop table waits in the skid buffer, every arriving word is dropped into it, so the table stays the youngest item and no record is ever merged into a resync of whole ports.
     - ``drop_table_refill`` (like ``drop_merge`` with a longer credit release)
   * - DR-29
     - A macro clock pin loads its leaf like 53 flops. Hung on a leaf chosen before its load was added, it ends about 39 ps later than that leaf's flops, which explains most of the 107 ps skew of run R6. Found by the review of the frozen RTL.
     - minor
     - Each macro clock pin gets a buffer of its own, tapped on the ungated tree where its arrival meets the flops' mean, and the tree is kept out of later repairs (``flow/cts.tcl``). On the RTL of 24455ac the skew fell from 107.0 ps (R6) to 46.9 ps (R7d).
     - the project's clock-tree check (``make check_final``, passes on R7d) and sign-off's clocks check (not yet reported on any run)
   * - DR-30
     - Beats 0 to 2 of port 5's message have been taken and beat 3 waits on ``ploam_ready`` when a core reset starts. ``ploam_valid`` falls and the message never gets ``ploam_last``, so a consumer that is not reset joins those beats to port 5's next message. Found by the review of the frozen RTL.
     - minor
     - The specification states that a core reset cuts off the message being drained and that the PLOAMu consumer must be reset with ``core_rst_n``.
     - ``reset_core`` (a message half drained at the reset)
   * - DR-31
     - Follows DR-25. ONUs 9 and 12 on one port are silent and granted in consecutive bursts each frame, with due times 64 cycles apart. ONU 12's loss finds ONU 9's sweep running, so the port falls back to resync on every context on every frame, which is the DR-25 symptom again.
     - serious
     - Each port holds up to 2 lost ONUs. The lost bit and the sweep match either, a loss after the sweep started gives the port another sweep, and only a third ONU falls back to the whole port.
     - ``review_two_silent_onus`` (ONUs 9 and 12 missed in four rounds with ONUs 3 and 7 between them, then unmatched bursts of ONUs 9, 12 and 15 within four cycles). On the RTL of ca3ba95 it passes: 0 of 13 SDUs of ONUs 3 and 7 ended with ``pb_err``, the next SDU of each silent ONU on each of its contexts did, and after the third loss the next SDUs of ONUs 3 and 7 did.
   * - DR-32
     - Follows DR-25. An SDU on ONU 9's context has fragment 1 in burst N-1, fragment 2 in the lost burst N and its LF=1 fragment in burst N+1 before the sweep reaches the context. If the lost bit acted after the word, as a dropped word's cut does, the SDU would end clean with fragment 2 missing.
     - moderate
     - The specification and the plan now state that the lost bit sets resync before the word's frames are merged, so the frame is passed in resync and its SDU ends with ``pb_err``. The RTL at 0d3c2dc already applied it that way (the bit joins the resync before the segments at S5), so no RTL change.
     - ``review_lost_middle`` (the three-fragment case, with burst N retired behind ONU 3's match and burst N+1 right after it, and again by its due time). Passes on the RTL of ca3ba95.
   * - DR-33
     - Follows DR-25. The sweep bound used 71 frame starts in 100 cycles, the mean. The worst window allows 84 in 100, which with every context in one bank leaves 15 free cycles for 16 rows, so 128 and 2,048 cycles could be exceeded.
     - minor
     - The plan derives the bound from the worst 200-cycle window (at most 178 reads of a macro, at least 22 free cycles). A sweep ends within 256 cycles after it takes its port, and the sweep of a loss within 4,352 cycles.
     - none by simulation. The bound only limits how long frames of other ONUs on contexts without an ONU can see either outcome, which the specification leaves free.
   * - DR-34
     - Follows DR-25. A match retires a queue head without its first flag, and the specification did not say which ONU it belongs to.
     - minor
     - The specification states that it counts with the ONU-ID of its own descriptor, like every entry that a match retires, and that entries of several ONU-IDs fall back to the whole port. The RTL already did so.
     - ``review_orphan_head`` (the first descriptor of ONU 12's two-allocation burst dropped at a full queue, its second heading the queue, then ONU 7's match behind it). Passes on the RTL of ca3ba95: only the contexts of ONU 12 and the one without an ONU get resync.
   * - DR-35
     - Follows DR-25. A second response to one discovery window finds no descriptor. It is discarded and set resync on every context of its port.
     - minor
     - A burst with a correct header that matches no descriptor is handled as a lost burst of its header's ONU-ID. An uncorrectable header keeps the resync of the whole port.
     - ``review_discovery_responses`` (two responses to one window of ONU-ID 1023, then a burst of ONU 12 without a grant). Passes on the RTL of ca3ba95: the second response marks only the context without an ONU, and ONU 12's burst marks ONU 12's contexts and that one, while an SDU of ONU 3 open across both ends clean.
   * - DR-36
     - Follows DR-26. The bank rule of 71 accesses in 100 cycles equalled the mean of the rated fragmented case. At 62% with 20-byte fragments in 28-byte frames that all switch between open contexts, the review's provisioning reached R = 12 and 88 accesses in 100 cycles, blocks of ids 0 to 31 R = 13 and 90, and contexts that alternate banks R = 4 and 78.
     - serious
     - No design fix fits the outline, since each write-buffer slot is 256 flops a bank and the traffic's own windows exceed one access a cycle. The bank rule is now R at most 2, derived from the write-buffer depth with the slots in flight, and the window rule is gone, since R already bounds the rate. The specification states that the fragmented case with every frame switching is guaranteed only where it keeps that rule, and what happens beyond it. Three attempts to close it were measured in a model of the banks (``make model-bank``, see the plan's section Attempts at the bank rule). A deeper write buffer holds every case run at 17 slots a bank, 4,806 flops and 2,611 um2 against 3.7 um2 left. The best of 504 bank functions brings the worst R in the model from 24 to 12, and none reaches 2, since two words in a row with two switches each give R = 3 under any function. The RTL's bypass already cancels the write-back of a context fetched again before it drains, which removed under 1% of the accesses, and a last closed copy a port removes them only where a port alternates between two contexts, for 5,120 flops. The finding stays open.
     - ``review_bank_parity`` (the review's provisioning, no word dropped, worst latency 13 cycles on b2e8ac6). On the RTL of ca3ba95 (bench of 8722c5c) its 864 words reach R = 10 and 77 accesses of one bank in 100 cycles, past the bound, with no word dropped. ``review_bank_bound`` (bank 0 at R = 2, 704 words, 67 accesses in 100 cycles, no word dropped on ca3ba95)
   * - DR-37
     - Follows DR-26. The depth R + B at most 7 left out the slots reserved for write-backs still on their way and the ring's beats. A bank-0 sequence with R at most 3 and B at most 4 needs a ninth slot.
     - moderate
     - The plan counts the slots from the RTL's stage timing (reserved at S5, written two cycles later at the earliest), which gives R + B + 2. A search of model sequences held 8 slots at R = 2 and 9 at R = 3, so R is now at most 2. Ring accesses are outside the model, and the specification states that they can delay the words behind them by up to two cycles.
     - ``model/write_buffer_bound.py``; ``review_write_buffer`` (the search's 8-slot sequence on bank 0, word by word). On the RTL of ca3ba95 it failed: 1 of its 32 words was dropped at B = 4 and R = 2, by the skid buffer's drop check, which did not count the word leaving S5 in the same cycle. With that check fixed (see the plan's RTL freeze section) it passes: 0 of 32 dropped, worst latency 14 cycles.
   * - DR-38
     - Follows DR-26. The plan said that every set of ids with a power-of-two step splits over both banks, but ids {1, 2} and {2, 4} each fall in one bank.
     - minor
     - The plan now says which sets split evenly: every value of some bits and a fixed value of the rest, that is aligned blocks, all even or all odd ids, and full strides.
     - none, a wording fix
   * - DR-39
     - Follows DR-27. (b - 1) + (o - 1) goes to -1 when o = 0, so eight two-beat words that complete no output word keep B at 0 on the literal reading, while the next word's output takes 17 cycles.
     - moderate
     - The specification and the plan now write (b - 1) + max(o - 1, 0).
     - ``review_split_words`` (eight two-beat words, past the bound, worst latency 18 cycles on b2e8ac6)
   * - DR-40
     - Follows DR-27. S4 reserves output space by the bound of up to 3 words a beat, so three beats held at the bound would take 9 places against 8 credits.
     - minor
     - The plan states the RTL's rule: S5 reserves the bound, S6 finds the actual count and gives the rest back a cycle later, and a beat advances only when its bound fits the free FIFO places, so the reserved total never exceeds 8. A beat that does not fit waits, and whether it ever waits under the model is measured, not derived.
     - ``workload`` (``FIGURE max_latency_cycles`` 13 on b2e8ac6)
   * - DR-41
     - A ring write disables context 480, whose SDU is open, so the change waits. Ports 8 to 11 send one-word SDUs in runs of 8 with one idle cycle, and every idle cycle still has an output word reserved, so the close word finds no free cycle. After 32 cycles it goes ahead of the word at S3, and a run of 8 words that takes B to 4 leaves a cycle late: input cycle 9204, output 9219, 15 cycles, with credits in hand and the arrival model kept.
     - serious
     - Each input word takes the enables of its contexts as it arrives, so a ring write changes an enable at once, and a disable leaves its close word owed in a flop of its context, with the old handle kept in the row. The close word goes only in a cycle with nothing to look up, S5 empty and no output word reserved, or just ahead of a frame of its context after the context was enabled again, which the interface note counts in B. The queue of two changes of 72c7ff0, which still sent the close word ahead of words when a request found it full, is gone.
     - ``review_late_disable`` (15 cycles on 7319da0, 14 with 72c7ff0), ``ring_change_wait``, ``ring_change_third``, ``ring_change_busy``
   * - DR-42
     - The last descriptor of a burst is sent to a full queue and dropped. Its lanes held the middle fragment of an SDU. No queued allocation follows it, so no gap of start lanes shows the loss, the burst takes its trailer at the dropped allocation's first lane, and the SDU ends with 80 of its 120 bytes and no ``pb_err``.
     - moderate
     - A dropped descriptor whose burst's first descriptor was queued marks the port's newest queued entry, and the burst sets resync on every context of the port when it passes that entry's last lane. A marked last allocation ends the burst without a trailer check (2da9d8f).
     - ``review_dropped_last``, ``dropped_descriptor_lanes``
   * - DR-43
     - The plan's list of repairs said that a ring access adds nothing to the latency of the words, while its latency budget said that a late change can delay a word by a cycle.
     - minor
     - The plan states the cases in which a waiting change can still take a cycle from a word, in its latency budget, and the list of repairs refers to them.
     - none, a wording fix
   * - DR-44
     - A core reset arrives while a ring write to a context waits for its row write, after its enable write (1 to about 33 cycles while traffic reads that bank). The request is dropped and answered 0x02, but the enable has changed. An enable then leaves the old handle in the row, so the context's next SDU leaves under the old handle, and a disable leaves a row that reads enabled while the context discards its frames. The RTL of 7b88c99 does the same.
     - moderate
     - None in this change, which asked for no other work. Listed as open (reset_half_write in the README).
     - none; seen in a run of the review's own testbench
   * - DR-45
     - The testbench's arrival-model count leaves out the beat and output word that a close word ahead of a re-enabled frame adds to B, so its check of the model undercounts B for such traffic.
     - minor
     - None. No run of the list sends such traffic at the model's bound. Listed as open (arrival_count in the README).
     - none
   * - DR-46
     - The plan said that a chained disable waits a cycle or two while a word of its port is at S3. Words of one port can follow each other for a run of 8 cycles under the arrival model, and the wait lasts for the run.
     - minor
     - The plan states the bound of 8 cycles, far inside the 64 ``ring_clk`` cycles.
     - none, a wording fix
