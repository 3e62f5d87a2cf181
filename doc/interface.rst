Interface of xgtc_rx
====================

The block receives the upstream word stream of 16 XGS-PON ports after FEC correction and descrambling. It checks each XGTC burst against the bandwidth map, captures PLOAMu messages and DBRu reports, finds the XGEM frames and reassembles their payload per XGEM Port-ID into 256-bit words for the packet buffer manager. This note gives everything that can be seen at the ports and registers. The pipeline, sizes and floorplan are in the plan.

All multi-byte fields are sent most significant byte first. Byte 0 of a 256-bit word is the first byte on the line and sits in bits [255:248]. A lane is a 4-byte unit of a word, so lane k holds bytes 4k to 4k+3 in bits [255-32k -: 32].

Ports
-----

========================= ===== ======= ========== ====================================================
Port                      Dir   Width   Clock      Meaning
========================= ===== ======= ========== ====================================================
``core_clk``              in    1                  1.0 GHz
``ring_clk``              in    1                  100 MHz, asynchronous to ``core_clk``
``core_rst_n``            in    1       async      core reset, active low
``ring_rst_n``            in    1       async      ring reset, active low
``in_valid``              in    1       core_clk   a word is presented
``in_data``               in    256     core_clk   the word
``in_port``               in    4       core_clk   PON port of the word
``in_sob``                in    1       core_clk   first word of a burst
``in_eob``                in    1       core_clk   last word of a burst
``bwm_valid``             in    1       core_clk   a descriptor is presented
``bwm_data``              in    64      core_clk   descriptor
``bwm_ready``             out   1       core_clk   the descriptor is taken at this edge
``bwm_room``              out   16      core_clk   bit p: port p's descriptor queue has room
``bwm_time``              out   16      core_clk   block time, in units of 8 ``core_clk`` cycles
``dbru_valid``            out   1       core_clk   a DBRu report is presented (no ready)
``dbru_data``             out   48      core_clk   DBRu report
``ring_in_valid``         in    1       ring_clk   a ring byte is presented
``ring_in_data``          in    8       ring_clk   ring byte
``ring_out_valid``        out   1       ring_clk   a ring byte is sent
``ring_out_data``         out   8       ring_clk   ring byte
``pb_valid``              out   1       core_clk   an output word is sent
``pb_data``               out   256     core_clk   payload bytes, first byte in [255:248]
``pb_bytes``              out   6       core_clk   number of valid bytes, 0 to 32
``pb_sop``                out   1       core_clk   first word of an SDU
``pb_eop``                out   1       core_clk   last word of an SDU
``pb_err``                out   1       core_clk   the SDU is damaged
``pb_handle``             out   16      core_clk   flow handle of the context
``pb_key``                out   2       core_clk   key index of the SDU
``pb_credit``             in    1       core_clk   one output word slot is freed
``ploam_valid``           out   1       core_clk   a PLOAMu beat is presented
``ploam_data``            out   64      core_clk   PLOAMu beat
``ploam_port``            out   4       core_clk   port of the message
``ploam_last``            out   1       core_clk   last (sixth) beat of the message
``ploam_ready``           in    1       core_clk   the beat is taken at this edge
``scan_en``               in    1                  scan shift enable, 0 in functional mode
``scan_mode``             in    1                  scan mode, 0 in functional mode
``scan_in``               in    16                 scan chain inputs, chains 0 to 14 in core_clk, 15 in ring_clk
``scan_out``              out   16                 scan chain outputs
========================= ===== ======= ========== ====================================================

Every output is driven by a flop, and every input is captured in a flop next to its pin. Three inputs also drive a few gates ahead of their flops: ``bwm_valid`` and the port field of ``bwm_data`` feed the room bits, so that a descriptor taken at an edge counts at once, and ``ploam_ready`` advances the drain. Their input delays are the specification's all the same. A valid/ready transfer takes place at a rising edge where both are high. A presented beat or descriptor stays unchanged until it is taken.

Clocks and resets
-----------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each goes through its own two-stage synchronizer into a synchronous reset of its domain, and each is also synchronized into the other domain. A reset must be held low for at least 4 ``ring_clk`` cycles (40 ns), and both clocks must run while it is low.

Words are taken from the third ``core_clk`` rising edge after ``core_rst_n`` rises. A word presented before that edge is ignored and not counted. ``bwm_ready`` rises after the third edge, so descriptors are taken from the fourth. ``bwm_ready``, ``pb_valid``, ``ploam_valid`` and ``dbru_valid`` are low from the third ``core_clk`` rising edge after ``core_rst_n`` falls until the reset ends, and ``pb_credit`` is ignored during a core reset. Ring frames whose first byte comes before the third ``ring_clk`` rising edge after ``ring_rst_n`` rises are ignored, and ``ring_out_valid`` is low during a ring reset.

A core reset alone does the following.

- Every pipeline, queue and open context is emptied. Descriptor queues, the DBRu report FIFO and the PLOAMu message slots are emptied, so undrained messages are lost.
- Every context gets resync and no SDU is open (see Reassembly). Pending sweeps of lost bursts are dropped, since resync is already set everywhere.
- A PLOAMu message that is being drained is cut off without ``ploam_last``, so the PLOAMu consumer must be reset with ``core_rst_n`` (see PLOAMu messages).
- The credit counter is set to 8.
- The counters are cleared.
- Provisioning is kept: the port bases and the context table's handles, enables and ONU-IDs.
- A ring request that arrives while the core domain is in reset gets the answer status 0x02 from the ring side, and nothing is executed. A request that was executed in the core domain but whose answer had not yet reached the ring side when the reset began also gets status 0x02, and its write has taken effect.

A ring reset alone aborts any ring frame in progress and leaves the traffic running. A request whose execution has started in the core domain may or may not take effect, and gets no answer. The core domain, on leaving either reset, takes the bridge's current request state as already served, so no stale request is executed.

After power-up the port bases and the context table are unknown until they are written over the ring. Software writes the port base of every port before traffic starts. It also writes every context after power-up, each one first disabled with its handle and ONU-ID, and then enables those that it uses. The enable that the lookup acts on has no reset, while a ring read returns the table's row, so a context never written since power-up can pass or discard frames whatever a read of it returns.

Input word stream
-----------------

Words of the 16 ports arrive interleaved in any order, at most one per cycle. ``in_port``, ``in_sob`` and ``in_eob`` qualify a word only when ``in_valid`` is high. The words of one burst arrive in order, from the word with ``in_sob`` to the word with ``in_eob`` (a burst of one word has both). The burst starts at byte 0 of its first word, and its layout is as follows.

======================= ================== ===============================================================
Part                    Length             Content
======================= ================== ===============================================================
XGTC header             4 bytes            ONU-ID [31:22], Ind [21:13], HEC [12:0]
PLOAMu                  48 bytes           present when the burst's first descriptor has its PLOAMu flag
allocation 1 to n       grant, in lanes    DBRu (one lane) when the descriptor has its DBRu flag, then payload
XGTC trailer            4 bytes            BIP-32
padding                 to the word end    ignored
======================= ================== ===============================================================

The allocations follow each other in the order of their descriptors. Each one occupies exactly its grant size in lanes, including its DBRu lane. The payload of an allocation is a sequence of whole XGEM frames.

Words that break this layout are handled as follows. Each case counts one ``framing_errors``.

- A word of a port with no open burst and without ``in_sob`` is a stray word and is discarded. It sets no resync, and its burst is retired at its due time.
- A word with ``in_sob`` on a port whose burst is still open aborts that burst first.
- A burst that ends (``in_eob``) before its trailer is cut at that word.

A burst that is discarded, aborted or cut, or that loses frame delineation, sets resync on every context of its port, for frames whose header comes later. A burst with a correct header that matches no descriptor is the exception, and is treated as a lost burst of its header's ONU (see Lost bursts). The lost part may have held the first fragment of an SDU on a context that had none open, or a continuation of an open one, so the next fragment on any context of the port must not pass as a good SDU.

Burst header
~~~~~~~~~~~~

The HEC of the burst header and of the XGEM header is a BCH(63,12) check plus a parity bit. The 12 check bits come from the generator polynomial x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, computed over the data bits taken most significant first (19 bits for the burst header, 51 for the XGEM header) as the code shortened with leading zeros. They are placed in HEC [12:1]. HEC [0] makes the even parity of the whole field. The block corrects up to two bit errors anywhere in the field and detects three. An error position that falls in the shortened part counts as uncorrectable.

A header with one or two errors is corrected and counted in ``burst_hec_corrected``. An uncorrectable burst header counts ``burst_hec_failed``, the whole burst is discarded, and the port's queued descriptors of that burst are retired (each counts ``descriptors_retired``). The descriptors of a burst are the queue head and the entries after it up to the next entry with its first flag set.

The corrected ONU-ID is compared with the queued descriptors of the port whose first flag is set, oldest first. The first match starts the burst with that descriptor, and every older entry is retired and counted. Since missed bursts are retired at their due time, the oldest match is the burst that was scheduled, even when one ONU has several bursts queued. With no match the burst is discarded, counts ``bursts_unmatched``, and the queue is left as it was. Its frames can only be those of the ONU-ID in its header, so it is handled as a lost burst of that ONU. A second response to one discovery window is such a burst. An accepted burst counts ``bursts_accepted``.

Trailer
~~~~~~~

The trailer follows the last lane of the burst's last allocation. The burst's last allocation is the last queue entry before the next entry with its first flag set, or before the end of the queue. It holds the XOR of all lanes from the burst header to the last allocation lane, as received, before any header correction. A mismatch counts ``bip_errors``, and the data are passed all the same.

A burst that runs longer than its descriptors announce has its trailer taken at the lane after the last announced allocation, unless a dropped descriptor follows that allocation (see Descriptors). The rest of the burst is ignored. A burst is walked through its first 4 allocations only. A burst with more allocations, whether they were announced or not, is therefore seen as a BIP error, and the DBRu reports and frames of the allocations after the fourth are lost. Queued entries of such a burst after its fourth stay in the queue until the port's next match retires them.

Descriptors
-----------

``bwm_data`` holds one allocation.

=========== ======= =====================================================================
Bits        Field   Meaning
=========== ======= =====================================================================
[63:60]     port    PON port
[59]        first   first allocation of a burst
[58]        ploam   the burst carries a PLOAMu (read only when first is set)
[57]        dbru    the allocation starts with a DBRu lane
[56:47]     onu     ONU-ID
[46:33]     alloc   Alloc-ID
[32:19]     grant   grant size in lanes, 1 to 16383, including the DBRu lane
[18:3]      due     latest block time for the burst's first word (read only when first is set)
[2:0]       zero    reserved, ignored
=========== ======= =====================================================================

Each port has a queue of 8 descriptors, so the descriptors of a port's next burst can be sent while a burst of 4 allocations runs. The block supports at most 4 allocations in one burst. All descriptors of a burst must be taken before the burst's first word arrives. An allocation is retired from the queue when the burst passes its last lane, or when the burst is discarded, aborted or cut. Allocations whose last lane a discarded, aborted or cut burst had not passed count ``descriptors_retired``.

Bit p of ``bwm_room`` is high when port p's queue can take another descriptor, counting every descriptor already taken. A descriptor for port p that is sent in a cycle in which bit p is high is never dropped. The DBA block sends a port's descriptors only then. A descriptor that is sent anyway to a full queue is dropped and counts ``descriptors_dropped``. Its grant still counts in the start lane of the burst's later allocations, so they keep their places. The lanes of a dropped allocation are skipped. When the burst's first descriptor was queued, every context of the port gets resync, as for a cut burst, for the frames whose header comes in a later word than the last lane of the queued allocation ahead of the dropped one, because the skipped lanes may have held a fragment of any SDU. When no queued allocation of the burst follows the dropped one, the burst ends with the last lane of the allocation ahead of it. Its trailer is not checked, and the rest of the burst is ignored without a count. ``bwm_ready`` is low only during a core reset and while the intake register holds a descriptor that has not yet been written to its queue, so a full queue on one port never stalls the others.

Block time
~~~~~~~~~~

``bwm_time`` counts core cycles in units of 8. A core reset sets it to 0, and it wraps at 2^16. The DBA block reads it to fill in the due time of each burst, which is the latest block time at which the burst's first word may arrive, allowing for the ONU's timing tolerance. A due time is compared modulo 2^16, so it must lie less than 2^15 units (262 us) ahead of ``bwm_time`` when the descriptor is sent.

When ``bwm_time`` passes the due time of the burst at the head of a port's queue while no burst of that port is open, the burst was missed. Its descriptors (the head and the entries after it up to the next entry with its first flag set) are retired, each counting ``descriptors_retired``, and the contexts of the burst's ONU get resync (see Lost bursts). The check is made once in each block time unit, so a missed burst is retired within 16 cycles after its due time has passed. Words of the port that arrive with no burst open (stray words) can put the retirement off by a further unit each. A burst whose first word arrives in those 16 cycles may either match its descriptors or find them retired, and the order is free. A queue head without its first flag (its burst's first descriptor was dropped) has no due time. It is not checked, and stays until the port's next match retires it. That match counts it as a lost burst of the ONU-ID in its own descriptor.

A burst's descriptors that are retired without their burst by a missed due time or by an older match set resync on the contexts of the burst's ONU, as Lost bursts describes. When the entries that one match retires hold more than one ONU-ID, every context of the port gets resync. Descriptors retired behind an uncorrectable burst header set resync on every context of the port, since the burst that arrived may have been another ONU's.

XGEM frames
-----------

An XGEM frame is an 8-byte header followed by its payload, padded with zeros to a whole number of lanes.

=========== ========== ========================================================
Bits        Field      Meaning
=========== ========== ========================================================
[63:50]     PLI        payload length in bytes
[49:48]     key        key index
[47:32]     Port-ID    XGEM Port-ID
[31:14]     options    ignored
[13]        LF         last fragment of the SDU
[12:0]      HEC        as for the burst header
=========== ========== ========================================================

The first frame starts at the first payload lane of the allocation, and each next frame starts at the lane after the previous frame's padding. Frames must be at least 16 bytes long, that is PLI of at least 8, so that at most two headers start in one word. When less than 16 bytes are left in the allocation, they are padding and are ignored. A frame whose header ends a word belongs to the next word, which carries its payload, and a frame whose burst ends before that word counts only the correction of its header.

Delineation is lost in the following cases. Each one counts ``framing_errors`` or ``xgem_hec_failed`` as stated, and the rest of the allocation is discarded.

- The header is uncorrectable. This counts ``xgem_hec_failed``.
- PLI is less than 8, also in an idle frame, or the frame would end past the end of its allocation. This counts ``framing_errors``.

A corrected header counts ``xgem_hec_corrected`` and is used as corrected. A frame with the idle Port-ID 0xFFFF is discarded without a count. An idle frame counts only the correction of its header (``xgem_hec_corrected``).

DBRu reports
------------

Each DBRu lane gives one report on ``dbru_data``.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
[47:44]     port      PON port
[43:30]     alloc     Alloc-ID of the allocation
[29:6]      bufocc    buffer occupancy, the first 3 bytes of the lane
[5]         crc_err   the CRC-8 in the fourth byte is wrong
[4:0]       zero      reserved, driven low
=========== ========= ========================================================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 with initial value 0, no reflection and no final XOR, over the 3 BufOcc bytes. A report with a bad CRC is still sent, with crc_err set, and counts ``dbru_crc_errors``. Reports leave one per cycle in the order of their lanes in the input stream. The report FIFO holds 64 reports, which is a four-allocation poll on every port. A report that finds the FIFO full is dropped and counts ``reports_dropped``.

PLOAMu messages
---------------

The 48 bytes after the burst header of a burst whose first descriptor has its PLOAMu flag are one message. Each port has one message slot. A message is captured only when the burst header was accepted and all 48 bytes arrived, and only if the port's slot is free. Otherwise the message is dropped and counts ``reports_dropped``. The message of a burst whose header is uncorrectable or matches no descriptor is not counted in ``reports_dropped``, since the burst counts ``burst_hec_failed`` or ``bursts_unmatched``. The slot is checked at the burst's first word, and a first word presented up to 3 cycles before the last beat of the slot's message is taken finds the slot free. Capture writes pass through a write queue that wins the macro over drain reads, so no message is lost to the macro's write rate. Each input word of a message gives 3 beats and the macro takes one a cycle, so the queue holds 22 groups of 3 beats. That is enough for 16 messages whose 32 words arrive in consecutive cycles, so no message of a burst that keeps the layout is lost to the queue. A PLOAMu burst aborted by a new ``in_sob`` on its second word frees its slot but leaves its first beats in the queue, so repeated aborts can still fill it, and the message that finds it full is dropped and counts ``reports_dropped``. A slot is freed when the last beat of its message is taken.

A core reset empties every slot, also one whose message is being drained. The beat on ``ploam_data`` is withdrawn even if ``ploam_ready`` has not taken it, so the consumer sees a message without ``ploam_last``. The PLOAMu consumer must be reset with ``core_rst_n``, like the packet buffer manager's receive side, so that it discards such a partial message.

A captured message is drained as 6 beats of 64 bits. Beat i carries message bytes 8i to 8i+7 on ``ploam_data``, the port on ``ploam_port``, and ``ploam_last`` is set on beat 5. The beats of one message are sent in order with no other message in between, with idle cycles between beats while capture writes hold the macro. Messages of different ports leave in any order.

Reassembly
----------

Contexts
~~~~~~~~

Each port has ``CONTEXTS_PER_PORT`` contexts (C, 32 in this build). A frame's context is ``port x C + id`` with ``id = Port-ID - PORT_BASE[port]`` (16-bit unsigned difference). A frame whose id is C or more is discarded and counts ``frames_discarded``, and no context's state changes. So is a frame whose context is not enabled.

Each context has a flow handle, an enable and an ONU-ID with its valid bit, written over the ring, and two state bits.

- SDU open: an SDU has started on the context and its LF=1 frame has not yet arrived.
- resync: the context may have lost data. Its frames are passed with ``pb_err`` up to and including the next frame with LF=1, which clears resync. A frame that arrives on a context in resync with no SDU open starts an SDU marked ``pb_err``.

A core reset clears SDU open and sets resync on every context. The first SDU on each context after a core reset is therefore sent with ``pb_err``.

The handle of a context can change only while the context is disabled. A write that disables a context whose SDU is open closes that SDU with a close word (see Loss) under the old handle. A write that enables a disabled context sets resync on it. A write that leaves an enabled context enabled changes nothing, so it keeps the handle, the ONU-ID and ONU valid, and is answered with status 0x00. So every word of one SDU carries one handle, and a context's ONU-ID changes only while the context is disabled or by the write that enables it.

The contexts are split over two banks, each one context memory and its residue memories. The bank of a context is the XOR of the five bits of its ``id`` and bit 0 of its port. Each bank can be read or written once a cycle. Only the arrival model (see Rated traffic and latency) refers to the banks.

Lost bursts
~~~~~~~~~~~

A burst that was scheduled but never arrived can only have carried frames of its own ONU, since every Port-ID belongs to one ONU. The same holds for a burst with a correct header that matches no descriptor and is discarded. The block therefore sets resync only on the port's contexts that belong to the lost burst's ONU. That ONU is the ONU-ID of the burst's first descriptor for a burst retired by a missed due time or by an older match, the ONU-ID in its own descriptor for a queue head without its first flag, and the ONU-ID of the burst header for an unmatched burst. A context belongs to the ONU whose ONU-ID its entry holds with ONU valid set. A context with ONU valid clear belongs to no ONU, and gets resync from every lost burst of its port. A lost discovery window (ONU-ID 1023) therefore sets resync only on contexts without an ONU. Software must give a context the ONU-ID of the ONU whose bursts carry its Port-ID, or leave ONU valid clear.

Each port holds up to 2 lost ONUs. The contexts of its lost ONUs are found by a sweep of the port's 32 context entries. The sweep starts once every word that arrived before the loss has been looked up, reads two entries a cycle in cycles in which the context memories are not read for traffic or for the ring, and sets resync on every entry of an ONU that the port held when the sweep started and on every entry without an ONU. Ports are swept one at a time, in turn. Under the arrival model and with credits available a sweep ends within 256 cycles after it takes its port, so the sweep of a loss ends within 4,352 cycles. While credits are withheld, sweeps can wait longer.

A loss of an ONU that the port already holds, or of a second ONU, while a sweep of the port is pending or running, gives the port another sweep after the running one. The port releases its lost ONUs when a sweep that started after its last loss ends.

A context gets its resync when the sweep reaches its entry, so its outcome is fixed only for frames whose input words arrive after the sweep has ended. A frame that arrives on the port between the loss and the end of the sweep is treated as follows.

- A frame of a lost ONU (its burst header carries an ONU-ID that the port holds) is passed in resync, as if its context had been in resync before the frame, whatever the context's entry holds. The frame's own SDU therefore ends with ``pb_err``, also when the frame carries its LF=1 end. The sweep may set resync on that context again, so the SDU after the frame's own SDU may also end with ``pb_err``.
- A frame of another ONU gets no resync from the loss. If its context has no ONU, the sweep sets resync on it before or after the frame, so either the SDU that holds the frame or the next SDU on that context ends with ``pb_err``, and which one is free.
- A frame of another ONU on a context of another ONU is never affected by the loss.

The block falls back to resync on every context of the port, for the frames that come after the loss, in the following cases.

- The descriptors that one match retires hold more than one ONU-ID.
- The port already holds 2 lost ONUs and the loss is of a third.
- The burst header was uncorrectable.
- The match comes with an ``in_sob`` that aborts the port's open burst.

Output words
~~~~~~~~~~~~

The payload bytes of an SDU (PLI bytes of each of its frames, without padding) are packed in order into output words of 32 bytes. A word is sent when it is full, and the last word of the SDU when its LF=1 frame ends. Bytes fill a word from ``pb_data[255:248]`` on, and bytes after ``pb_bytes`` are don't care.

=============== ==============================================================================
Field           Value
=============== ==============================================================================
``pb_bytes``    32 on every word but the last of an SDU, 1 to 32 on the last, 0 on a close word
``pb_sop``      the first word of the SDU
``pb_eop``      the last word of the SDU
``pb_err``      any frame of the SDU so far was passed in resync, or had another key index than the first, on every word from then on
``pb_handle``   the handle of the context
``pb_key``      the key index of the SDU's first frame
=============== ==============================================================================

An SDU that lost bytes inside the block always ends with ``pb_err`` on its last word. One that lost none has ``pb_err`` only if its context was in resync when it started (after a core reset, a drop, a lost burst of its ONU or of its port, an enable, or a change of its port's base), it was open when its port's base changed, or its fragments changed key index. Each last word with ``pb_err`` counts ``sdus_errored``.

Words of one context leave in order. Words of different contexts may leave in any order.

Credits
~~~~~~~

The block holds a credit counter, set to 8 by a core reset. Each ``pb_valid`` uses one credit, and each cycle with ``pb_credit`` high returns one. No word is sent without a credit. The packet buffer manager must be reset with ``core_rst_n``, or credits returned during the reset are lost.

Loss
~~~~

The block has no backpressure on its input. When credits are withheld long enough, or traffic exceeds the rated load, the skid buffer fills and the next word is dropped whole and counts ``words_dropped``. Only words that carry frame payload or a resync enter the skid buffer, so only those are dropped and counted in ``words_dropped``. For each context that the dropped word carried, the last of its frames in that word decides. If that frame's LF=1 end was in the word, the SDU is closed by a close word (``pb_bytes`` 0, ``pb_eop`` 1, ``pb_err`` 1, ``pb_sop`` 1 if no word of the SDU had left), its residue is discarded, and resync is cleared. Otherwise the context gets resync. An SDU that lay wholly inside the dropped word gives nothing.

The close word is sent on its context before any later word of that context. It is owed in a state bit and sent when the context is next merged, that is with the context's next frame or a ring write that disables it, since only then is its handle at hand. A core reset clears an owed close word, since the reset ends every SDU. Several dropped words in a row are taken one by one, so a close word owed by one is not lost to a later one.

The skid buffer keeps the effect of each of the first few dropped words in a row on its own. When those places run out, the next dropped word starts a table with a row for each port, and every word that arrives while the table waits in the skid buffer is dropped into it as well, including one that would have found room. This keeps the table behind every word that it follows, so that the words are applied in their order of arrival, and no dropped word is ever merged into a resync of whole ports.

Register ring
-------------

The ring is an 8-bit daisy chain of nodes in ``ring_clk``. A frame is 8 bytes on 8 consecutive cycles with ``ring_in_valid`` high, and frames are separated by at least one idle cycle. A frame cut short is discarded.

======= ============================================================
Byte    Content
======= ============================================================
0       op [7:6], hop [5:0]
1 to 2  address [15:0]
3 to 6  data [31:0]
7       status
======= ============================================================

Op 1 is a read request, op 2 a write request, op 3 a response and op 0 is passed on unchanged. A request with hop above 0 is passed on with hop less one. A request with hop 0 is for this node. It is executed and replaced by a response with hop 0, the same address, the read data (or the write data), and the status. Responses are passed on unchanged. A passed frame leaves ``ring_out`` one ``ring_clk`` cycle after it arrives. A response starts within 64 ``ring_clk`` cycles after the last byte of its request, also while the packet buffer withholds its credits. The ring master sends one request at a time and waits for its response, and it sends no other frame while its request is outstanding.

======= ====================================================================
Status  Meaning
======= ====================================================================
0x00    done
0x01    the address is not mapped, or is read-only and was written
0x02    the core domain was in reset; nothing was executed, unless the reset began while the answer was on its way
======= ====================================================================

Registers
~~~~~~~~~

================================ ====== ===================================================================
Address                          Access Content
================================ ====== ===================================================================
0x0000                           RO     block identifier 0x5847_0000 plus ``CONTEXTS_PER_PORT``
0x0010 + p (p = 0 to 15)         RW     ``PORT_BASE[p]`` [15:0], the first Port-ID of port p
0x0100 + n (n = 0 to 15)         RO     counter n, 32 bits, wraps around
0x1000 + i (i = 0 to 16 C - 1)   RW     context i: handle [15:0], enable [16], ONU-ID [26:17], ONU valid [27]; other bits read 0
================================ ====== ===================================================================

Reads of unmapped bits return 0.

===== ========================== ============================================================
n     Counter                    Counts
===== ========================== ============================================================
0     ``words_accepted``         input words taken
1     ``words_dropped``          words dropped whole at the skid buffer
2     ``bursts_accepted``        bursts whose header was accepted and matched
3     ``burst_hec_corrected``    burst headers with one or two corrected errors
4     ``burst_hec_failed``       uncorrectable burst headers
5     ``xgem_hec_corrected``     XGEM headers with one or two corrected errors
6     ``xgem_hec_failed``        uncorrectable XGEM headers
7     ``bip_errors``             trailers that did not match
8     ``dbru_crc_errors``        DBRu lanes with a wrong CRC-8
9     ``descriptors_dropped``    descriptors for a full queue
10    ``descriptors_retired``    descriptors retired without their burst
11    ``bursts_unmatched``       bursts with no matching descriptor
12    ``frames_discarded``       frames out of the port's range or on a disabled context
13    ``framing_errors``         stray words, aborted or cut bursts, lost delineation by length
14    ``reports_dropped``        PLOAMu messages and DBRu reports dropped for lack of room
15    ``sdus_errored``           last words sent with ``pb_err``
===== ========================== ============================================================

A counter counts every event, also several in one cycle.

Requests that meet
------------------

================================================ ================================================================================
Case                                             Outcome
================================================ ================================================================================
Ring write to a context while its SDU is open    An enabled context keeps its handle (status 0x00). A disable closes the SDU with
                                                 a close word under the old handle, after every word of the SDU whose input word
                                                 arrived before the ``ring_clk`` cycle that carries the request's last byte. The
                                                 response does not wait for the close word, which leaves in the first cycle in
                                                 which no word waits at the reassembly and no output word is reserved, so traffic
                                                 that keeps the output busy delays it. If the context is enabled again before
                                                 then, the close word goes just ahead of the context's first frame after that
                                                 enable.
Ring write that changes an enable during traffic Frames whose input word arrived before the ``ring_clk`` cycle that carries the
                                                 request's last byte see the old enable, frames after the response's first
                                                 byte the new one, and the order is free in between.
Ring write to ``PORT_BASE`` during traffic       Frames whose input word arrived before the ``ring_clk`` cycle that carries the request's last byte use the old base,
                                                 frames after the response's first byte the new one, and the order is free in
                                                 between. A frame keeps the base of its input word in all its words. A write
                                                 that changes the value sets resync on every context of the port, after the
                                                 frames that use the old base and before those that use the new one. So on
                                                 each context of the port the SDU left open, or else the next one to start,
                                                 ends with ``pb_err``. A write of the value held changes nothing.
Ring read of a context                           Returns the context's handle, enable, ONU-ID and ONU valid as they are, after every
                                                 earlier write.
Ring write of a context's ONU-ID during a sweep  The ONU-ID changes only while the context is disabled or by the write that
                                                 enables it, which sets resync. The sweep may read either value.
Lost bursts of several ONUs on one port          The port holds up to 2 lost ONUs, and each new loss gives it another sweep. A
                                                 third ONU, while 2 are held, sets resync on every context of the port.
PLOAMu capture on a port whose slot is busy      The new message is dropped and counted, and the old one drains intact.
PLOAMu capture while another port drains         Both proceed. Capture and drain share the macro, and neither loses data.
Two fetches on one bank in one word              The word takes one more beat in the reassembly stage, and nothing is lost.
Same context in two frames of one word           The second frame continues after the first, with no SRAM access.
Same context in the next word of the port        The frame sees the update of the word before.
Descriptor for a full queue                      Dropped and counted. ``bwm_room`` was low for the port, and ``bwm_ready`` does not stay low for it.
                                                 Its lanes are skipped, with the resync and the end of the burst that Descriptors
                                                 states.
Burst start within 16 cycles after its due time  The burst matches its descriptors, or finds them retired and is discarded. The
                                                 order is free.
PLOAMu bursts starting on all ports together     Every message whose slot is free is captured and drained intact.
Core reset with a ring request in flight         The ring side answers status 0x02.
Ring reset with a request in flight              No answer. The core does not execute a stale request after the reset.
================================================ ================================================================================

Rated traffic and latency
-------------------------

The rated load is 16 ports at 9.953 Gb/s, or input words on 62% of the cycles. The latency of an output word is counted from the cycle in which the input word that completes it is presented (it fills the word, or ends its SDU) to the cycle in which ``pb_valid`` is high for it. While credits are available it is at most 14 cycles under the arrival model below, and no word is dropped.

The model counts the work that each input word brings to the reassembly. A frame switches its port's context when its Port-ID differs from that of the port's previous frame, in this burst or an earlier one. A switch reads the new context's entry from its bank, and also its residue when that context has an SDU open. It writes back the residue of the context that it leaves when that one's SDU is still open, that is when its last frame had LF=0. Each residue read and each write-back is a residue access of the context's bank (see Contexts for the bank).

The reassembly takes the frames of a word in order, in beats of one cycle. A beat ends before a frame that would give it a second switch to contexts of one bank, a second write-back to one bank, or more than 3 output words, where each frame counts 1, and 1 more when its SDU ends in the word.

- Input words arrive on at most 62% of the cycles over any 100 consecutive cycles, in runs of at most 8 consecutive cycles.
- Every frame carries at least 20 payload bytes, and SDUs of up to 64 bytes are not fragmented.
- Let B be a count that changes at each cycle. In a cycle with an input word that takes b beats and completes o output words it rises by (b - 1) + max(o - 1, 0), so a word that completes no output word counts as one that completes one. In a cycle with no input word it falls by one. It never goes below zero, and it never exceeds 4.
- For each bank, let R be a count that falls by one in each cycle, never below zero, and then rises by the residue accesses of that bank that the cycle's input word brings. R never exceeds 2.

The plan derives the 14 cycles and the write-buffer depth from this model, and the envelope in output words per input word and in accesses per bank per cycle. Traffic outside the model can be delayed or dropped, and every loss is marked with ``pb_err`` and counted.

The bank rule does not follow from the load. Each bank takes one residue access a cycle, and a frame that leaves one fragmented SDU for another brings two. At the rated load with 20-byte fragments in 28-byte frames and every frame switching between open contexts, the two banks see 1.42 accesses a cycle, 0.71 each when the contexts spread evenly, and the order of the contexts decides whether R stays within 2. Such traffic is guaranteed only where it keeps the bank rule. Beyond it, fetches wait for forced write-backs, latency can exceed 14 cycles, and words can be dropped. Whole SDUs, and fragments that follow each other on one context, bring no residue access and are not limited by the banks.

A ring access to a context uses the context memory in a cycle in which traffic does not read that bank, and takes the bank from the word at the reassembly only after 32 cycles without one. A write that changes an enable takes effect for every word that arrives after it, whatever still waits in the block. The close word of a disable passes the reassembly as an item of its own, after the words that arrived before the request, in a cycle in which no word waits there and no output word is reserved, so it delays no word. If the context is enabled again and one of its frames arrives while that close word is still owed, the close word goes just ahead of the frame, and in B the frame's input word counts one more beat, and one more output word if the SDU was open. The model does not count ring accesses otherwise.

The testbench's workload run prints ``FIGURE max_latency_cycles N``, the worst latency of any output word with no credit stall, and ``FIGURE sustained_load_pct N``, the percentage of cycles in its window whose input word was carried, meaning that none of its bytes was dropped and all came out in order.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1 and both clocks run at 100 MHz. Scan chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``ring_clk``. The chains are stitched in the layout, so ``scan_out`` is driven low in the RTL.
