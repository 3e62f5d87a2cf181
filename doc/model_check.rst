Reassembly model check
======================

The reassembly keeps one open context per port in flops, fetches and evicts the others over two single-port banks, and bypasses copies that are still on their way to the SRAM. Two Murphi models check these rules. They are checked with Rumur, whose generated C is compiled with ``-O2 -mcx16``.

- ``model/xgem_context.m`` is the message model. It follows one context through the messages that reach it and checks what the packet buffer receives.
- ``model/reasm_pipe.m`` is the pipeline model. It steps S4 to S7, the write buffers and the SRAM cycle by cycle, with only the stalls and bypasses that the plan (Reassembly) states and the rules below that we had to add.

``make model`` runs every configuration, and ``make model-broken`` runs the deliberately broken variants, each of which must fail with its own message. Both run outside CI. Rumur is installed from the Debian package ``rumur`` when it is missing.

Between them the models cover the reassembly findings of the design review. DR-02 (write buffer and bank bandwidth) is in pipe_ports, pipe_frames and pipe_skid, DR-03 (bypass of the eviction formed in S6, a context reopened within a word) in pipe_ports and pipe_frames, and DR-09 (SDU integrity after a drop or a reset) in the message model, pipe_holds and pipe_ring.

Message model
-------------

The model holds one context, the stream of frames that an ONU sends on its Port-ID, and the packet buffer's view of the context's SDUs. A frame is one or two segments (one segment per input word it touches), and an SDU is one or two fragments, so an SDU has at most four segments. Each segment carries the SDU's serial number and its position in the SDU, which only the checks read.

The context reacts to these messages:

- a segment that arrives, either the header segment of a frame or a body segment
- a segment of a dropped word, whose header fields S3 already decoded
- a loss of delineation, after which the rest of the burst is lost and the block cannot tell which Port-IDs it carried
- a core reset
- ring writes of the enable and of the handle

Every pair of context state and message has a defined outcome. A body segment on a closed context that is not in resync has none, and the model proves that it cannot occur. The checks are:

- an SDU without ``pb_err`` holds every segment of exactly one SDU, in order, up to its last
- an SDU without ``pb_err`` had one key index, and every word of an SDU has one handle
- SOP and EOP alternate, and the packet buffer holds an open SDU exactly while the context owes it an end
- from every state a good SDU can still be delivered (Rumur's liveness check)

The model sizes are 4 SDU serial numbers, 2 handles, 2 key indices and at most 2 frames begun in one lost stretch of a burst. Contexts are independent in this model, so one is enough. Byte counts, ring reads and out-of-range Port-IDs are left out.

Pipeline model
--------------

The pipeline model has P ports with C contexts each, on two banks with bank ``id[0] xor port[0]``. Each cycle a word (or a ring request, or nothing) arrives from S3, and every stage moves at once.

- S4 works on the oldest entry of the skid buffer. It predicts the context that the port will have open when the word reaches S6, from the younger of the port's words in S5 and S6, else from the open register. It plans a fetch for every other context in the word, reserves write-buffer entries, and issues at most one fetch per bank in a cycle.
- S5 reads the context word, and the residue when the context's SDU open bit was set at S4.
- S6 merges the word's frames. A context is taken from the open register, from the merge logic when the word left it earlier, or as the newest copy of S7, the write buffer (newest entry first) and the row read at S5, in that order. Contexts that the word leaves with their SDU open become evictions.
- S7 writes the evictions into the write buffer, and releases the reservations that no eviction used.
- Each bank's write buffer holds 2 entries and drains in order. A drain takes the bank only in a cycle without a read on it.
- A word that arrives when the skid buffer is full and S4 stalls is dropped. Ring requests enter the skid buffer in a cycle without an input word and take the fetch path.
- Output backpressure (a full output FIFO without credits) holds S5 to S7 for a cycle. A core reset empties every stage and the write buffers.

To keep the state count down, the model observes one context at a time. Only that context carries data (its handle and its residue, which is a frame count modulo a small number), and only its SDUs are checked. The other contexts keep their SDU open bits, which is all that steers the pipeline. Every context of port 0 is observed in turn, and swapping both the port and the id keeps every bank, so port 1 is covered too. The model also keeps each XGEM frame inside one word, so a frame whose header was dropped never continues in a later word here. The message model covers that case.

The checks are:

- at S6 the copy that the merge takes holds the reference's frame count and the handle at SOP, and the merge starts and ends SDUs where the reference does
- an SDU that lost a frame in the block ends with ``pb_err``, and a close word comes exactly where the reference owes one
- once the pipeline and the write buffers are empty, the one live copy of the context (open register or SRAM) equals the reference, and the SDU open and close bits match it
- a write buffer never holds more entries and reservations than its depth
- with no input and no hold, the pipeline is empty within ``2 x skid depth + write-buffer depth + 6`` cycles, which rules out deadlock and livelock

The drain bound replaces Rumur's liveness check, which took five times as long on a one-port configuration.

Rumur also checks that each cover of the model is reached. Each configuration lists the covers it cannot reach, and the run fails if another one is missed or a listed one is hit.

Configurations
~~~~~~~~~~~~~~

Every feature at once does not finish. With output holds, one port with a 4-word skid buffer passed 18 million states in five minutes, and two ports whose contexts all end SDUs passed 9 million, both still growing. We therefore run five configurations of the pipeline model, each under five minutes, and each adds one group of features.

============= ========== ========= ===== =====================================================================
Configuration Ports x    Frames    Skid  What it adds
              contexts   per word  depth
============= ========== ========= ===== =====================================================================
pipe_ports    2 x 2      1         1     two ports on both banks, write buffers shared by the ports, drops
pipe_frames   1 x 3      2         1     two frames in a word, a context reopened within a word, the split
pipe_holds    1 x 2      1         1     output holds, and drops during them
pipe_ring     1 x 2      1         1     ring reads and writes through the fetch path, core reset
pipe_skid     1 x 2      1         4     the full skid buffer, filled by write-buffer stalls
============= ========== ========= ===== =====================================================================

What they leave out:

- Only pipe_holds has output holds, only pipe_ring has ring accesses and core resets, and only pipe_ports has a second port.
- In pipe_ports and pipe_frames, frames on the contexts that are not observed never end an SDU. Those contexts are then written back at every switch, which is the heaviest write-buffer load, but a switch away from a closed context is checked only in the other configurations.
- The number of dropped words in a run is bounded: 2 in pipe_ports and pipe_holds, 1 in pipe_ring and pipe_skid, none in pipe_frames.
- The frame count is modulo 4 in pipe_frames and modulo 2 elsewhere.
- A 4-word skid buffer is checked only without holds, so the skid buffer fills only through write-buffer stalls there.
- No configuration has a third bank (more than 32 contexts per port), and none says anything about latency or throughput.
- Every fetch reads its row at S5, and a drain is held while a fetch of its context is in flight. The RTL instead skips the residue read of a context whose copy waits in the write buffer and claims that slot, and the slot may drain in the same cycle while its copy stays readable until the merge. That rule is checked by the testbench alone.

Results
~~~~~~~

Figures from one run of ``make model`` on the models as committed with this note, with 4 threads on a machine that other jobs shared. The times are the verifier's own. The whole run took 9 minutes 10 seconds, compilation included. Every configuration passed, and each reached all its covers but the listed ones.

============= =========== ============ ========
Configuration States      Rules fired  Time (s)
============= =========== ============ ========
context       72,321      378,532      1
pipe_ports    1,242,584   6,721,274    40
pipe_frames   1,050,481   7,672,033    60
pipe_holds    2,614,634   13,850,948   47
pipe_ring     1,172,414   7,571,110    28
pipe_skid     7,373,548   33,390,236   194
============= =========== ============ ========

Rules for the specification
---------------------------

Writing the models forced the decisions below. The RTL must follow them, and the specification should state them.

Lookup and merge

1. S4 predicts the open context from the youngest of the port's words in S5 and S6, else from the open register. The prediction is exact, so a word that S4 sends without a fetch finds its context in the open register or the merge logic.
2. Every context that a word leaves reserves one write-buffer entry in its bank at S4, whether or not its SDU will be open. S7 releases the entries that no write-back used. A tighter rule needs the SDU open bits as the words in S5 and S6 will leave them.
3. The residue is read when the SDU open bit is set at S4. The bit can be stale by up to two words of the port. The bypass covers both cases, an SDU opened later (its copy is in S7 or the write buffer) and one closed later (the residue read is ignored).
4. S6 takes the newest copy in this order: open register, merge logic of the same word, S7, write buffer newest first, row read at S5.
5. At most one fetch per bank is issued in a cycle. A word with two fetches on one bank reserves its entries in its first S4 cycle and leaves in its second.
6. After a dropped word, the next word of the port can begin with the body of a frame whose header was dropped, on a context that is not the open one. S4 must look such a segment up like a header. We found this while writing the pipeline model, which keeps frames in one word and so does not exercise it.

Write buffer

7. Each bank's write buffer drains in order, and a drain takes the bank only in a cycle without a read (fetch wins).
8. If the stages after S4 can hold for output space, an entry must not drain while a fetch that read its context's row before it is in S4 to S6 (counterexample 2). The other way out is to reserve output space at S4, so that S5 to S7 never hold.
9. A core reset empties the write buffer without draining it. The residues in it belong to SDUs that the reset ends, and rule 14 keeps every acknowledged ring write.

Loss and recovery

10. A dropped word is summarized per context at the skid buffer and applied at S6 right after the youngest word that waited in the skid buffer when it was dropped, so that the words ahead of it are merged first (counterexample 3). A second drop before the next accepted word merges into the same summary.
11. For each context the last dropped frame decides. A dropped LF=1 end closes the SDU, if one is open, and clears resync, since the next frame begins an SDU. Any other dropped frame sets resync. The close word is owed in a flop bit and sent when the context is next merged, because only then is its handle at hand.
12. A loss of delineation, or a burst that is discarded, aborted or cut, sets resync on every context of the port, also where no SDU is open (counterexample 5). Resync is taken into the SDU's error flag at the next merge.
13. A body segment on a closed context in resync opens an SDU marked with ``pb_err``.

Register ring

14. A ring write is written back through the write buffer on a hit as on a miss, and on a hit the open copy is updated too. The ring gets its answer when the write reaches the SRAM, so a core reset before that gives the error answer (counterexample 4).
15. The handle is written only while the context is disabled. A write of the handle to an enabled context gets the error answer, so that every word of an SDU carries one handle (counterexample 6). Disabling a context with an open SDU sends a close word, and enabling a context sets resync.
16. The key index is taken from the SDU's first frame. A later fragment with another key index marks the SDU with ``pb_err``.

The block keeps the aims of rules 14 and 15 by other means, which the interface note states (Contexts, Register ring) and the models do not describe. A write that leaves an enabled context enabled changes nothing and is answered with status 0x00, so no handle is written during an SDU and every word of an SDU carries one handle. A write is answered in the cycle after its row and its owed close word are written, which follows the write of its enable, so the answer never comes before the row reaches the SRAM. A core reset before that cycle drops the request, and the ring side answers with status 0x02. A disable keeps the old handle in the row for its close word, and a word that arrived before the disable fetches that handle. We read this in the RTL. The models were not changed for it and were not run on it.

Counterexamples and directed tests
----------------------------------

Each counterexample below is the shortest trace of a broken variant (``make model-broken``, one thread). Pipeline variant 1 removes a bypass that the plan states. Pipeline variants 2 to 4 and message variant 1 follow the plan where it leaves a rule open (when a drain may take the bank, when a drop takes effect, how a ring write on the open copy reaches the SRAM, what a lost burst does). Message variants 3 and 4 follow the interface note. Each counterexample should become a directed test of the top-level testbench, checked byte by byte against the reference model.

1. No bypass from S7 (pipeline variant 1, the case of DR-03). Port 0, contexts 0 and 1. Word 1 carries a frame on context 0 (LF=0) and then a frame on context 1 (LF=0). Word 2, on the next cycle, carries a frame on context 0. Context 0's residue is in S7 when word 2 is merged, so the SRAM row is stale. The test checks the bytes of context 0's SDU.
2. A write-back drains while a fetch holds an older row (pipeline variant 2). Port 0: a frame on context 0 (LF=0), a frame on context 1 (LF=0) in the next cycle, an idle cycle, a frame on context 0, and credits withheld for one cycle when that word reaches S6. Context 0's eviction drains during the hold, and the merge takes the stale row. The test checks the bytes of context 0's SDU. It needs stages that hold, so it tests rule 8.
3. Drop applied when dropped (pipeline variant 3). Port 0, context 0, frames in four words: LF=0, LF=0, an idle cycle, LF=0 and LF=1. Credits are withheld while the last two arrive, so the third frame waits in the skid buffer and the fourth is dropped. Applied at once, the drop closes the SDU before the second and third frames are merged, so the close word comes ahead of their bytes. The test withholds credits until a dropped word ends an SDU whose earlier frames still wait, and checks that the close word follows their bytes and carries ``pb_err``.
4. Ring write kept only in the open copy (pipeline variant 4). Port 0: a frame on context 0 with LF=0, a ring write of context 0's handle, and a core reset two cycles later. The write was answered but never reached the SRAM. Without a reset the write is lost too when context 0's SDU has ended: a frame on context 0 with LF=1, the ring write, and a frame on context 1, which leaves context 0 without a write-back. The test runs both orders, reads the handle back and checks the handle of context 0's next SDU.
5. Resync only where an SDU is open (message variant 4, the rule the interface note gives for a discarded burst). Context 0 is idle, a burst loses delineation before fragment 1 (LF=0) of an SDU on context 0, and the next burst carries fragment 2 (LF=1). The SDU leaves without ``pb_err``. The test corrupts the XGEM header before fragment 1 beyond correction and checks ``pb_err`` on the SDU. Variant 1, a loss that sets no resync at all, fails the same way.
6. Handle written during an open SDU (message variant 3, the rule the interface note gives for a ring write during an SDU). The first segment of a frame on context 0 (LF=0), a ring write of context 0's handle, and the frame's second segment in the next word. The SDU's words carry two handles. The test writes the handle while the SDU is open and checks that the write is refused and the SDU keeps one handle.
7. Dropped LF=1 end ignored (message variant 2). Fragment 1 (LF=0) arrives, the word with fragment 2 (LF=1) is dropped, and the next frame on the context (LF=1) is appended and leaves without ``pb_err``. The test drops the word that ends an SDU and checks the close word and a clean next SDU.

============= ======= ================================================ =============
Model         Variant Message                                          States
============= ======= ================================================ =============
context       1       SDU delivered without pb_err                     666
context       2       SDU delivered without pb_err                     139
context       3       handle changed inside an SDU                     118
context       4       SDU delivered without pb_err                     662
pipe_frames   1       residue needed at S6 was neither read nor        12,131
                      bypassed
pipe_holds    2       residue needed at S6 was neither read nor        152,695
                      bypassed
pipe_holds    3       zero-byte pb_err EOP for an SDU that ended       16,995
pipe_ring     4       one copy of the context holds the reference      5,268
============= ======= ================================================ =============

Variant 2 of the pipeline model passes in pipe_frames, where nothing holds. There a drain can only happen in the cycle of the merge, which still sees the entry, so rule 8 is needed only with holds.

Open points
-----------

- The interface note (Contexts) says that an SDU which lost no bytes never has ``pb_err``. This cannot hold for the first SDU on a context after a core reset, nor after a loss of delineation under rule 12, because the block cannot tell a first fragment from a later one. The statement should be limited to SDUs that begin after the context has left resync.
- The interface note (Requests that meet) lets a ring write change the handle during an open SDU, and its burst rule sets resync only where an SDU is open. Counterexamples 5 and 6 show both rules failing. Rules 12 and 15 are the fix we propose.
- Neither model checks latency or throughput. The write-buffer reservation of rule 2 is conservative and can stall S4 more often than the plan's bank-load estimate assumes.
