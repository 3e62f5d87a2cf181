# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R22 (the RTL of 1114e29 on the outline derived again for it, built from 1114e29), drawn by `flow/picture.tcl` (`make flow_picture`) without wiring or supply straps: the standard-cell area in grey, the macro row on the south edge of the east half (two context macros in a column, then the four residue macros in face-to-face pairs), the PLOAMu macro on the east edge, and the pins on the west (input words), east (packet buffer and PLOAMu), north (descriptors, DBRu, ring, clocks and resets) and south (scan) edges. Release 1.0's picture, of R12, is in the tree at 46005ba.

## Status

SIGNOFF_STATUS_PARAGRAPH

The RTL at the head differs from release 1.0 by eight repairs of faults against the interface note, in the reassembly lookup, the boundary tracker, the burst tracker and the descriptor queues, and by one change for the project's reset check. Each repair has a directed run that fails on the RTL before it and passes with it: `drop_table_head_bits` and `sweep_meets_frame` (lost resync behind the drop table and a sweep), `port_base_traffic` (a `PORT_BASE` write that split frames), `ring_credit_stall`, `ring_change_wait`, `ring_access_latency` and `review_late_disable` (ring accesses that waited for withheld credits or delayed words past 14 cycles), `dropped_descriptor_lanes` and `review_dropped_last` (frames lost without `pb_err` behind a descriptor dropped for a full queue), `last_allocation_retired` (the last allocation retired only with its trailer), and `ring_change_third`, `ring_change_many` and `ring_change_busy` (a third enable change answered only once withheld credits returned, and a disable's close word sent ahead of rated words, which took one to 15 cycles). The last repair, 1114e29, removes the queue of two enable changes: each input word takes its contexts' enables as it arrives, a write changes the enable at once, and a disable's close word is owed in a flop of its context with the old handle kept in the context's row, so that it waits for a cycle with no word to delay. The other change, fc9b1bc, makes a ring request idle once a core reset has lasted 8 cycles, so that no control output of the netlist is unknown after reset in the project's four-state reset check, which CI runs on the synthesized netlist and `make signoff` on the final one. The plan's RTL freeze section lists every change. The netlist of 1114e29 did not fit the outline of the repaired RTL (48.8% of its core), so the outline was derived again at 48% and 1.6:1: a core of 336.528 x 210.600 um and a die of 340.848 x 214.920 um (73,255.1 um2).

TARGET_TABLE

Figures name the run that made them. Runs are recorded in `runs/runs.rst`.

These misses stay open in `signoff/pending`, each with its figure and cause. None of them names a check of the sign-off command.

- ring_change_chain: a disable of a context that still owes the close word of an earlier disable, sent after the context was enabled again and one of its frames arrived, waits until that close word has left the reassembly, since the context's row keeps one handle for owed close words. While credits are withheld that close word cannot leave, so the answer passes the interface note's 64 `ring_clk` cycles. The directed run `ring_change_chain` builds the case on port 11 with credits withheld and reads 206 ring cycles for the second disable, which is answered only after the run returns the credits 200 ring cycles after the request. The output order and handles are right once the credits return. The run is kept out of the bench's list because it fails, and runs with `+test=ring_change_chain`. A second kept handle in the row would only move the case one step further, since each generation of words still waiting needs its own. Found by reasoning on the RTL of 1114e29 and then reached by the run.
- bank_rule (review finding DR-36): rated fragmented traffic that switches context on every frame is guaranteed only while it keeps the arrival model's bank rule, R at most 2. Best figure: R = 12, with the best of 504 bank functions, over every traffic run of `make model-bank`. Cause: the access rate of such traffic alone forces R of at least 3 under any bank function, and the deeper write buffer that held every case run (17 slots a bank) needs 2,611 um2, which release 1.0's outline did not have, nor the outline of the head, which leaves about 360 um2 under 48.5%. The attempts were made on release 1.0's RTL.
- credit_drop_guess: the bench's credit test guesses which words a credit stall dropped as the last N words of the stall, but a word with no frame payload is neither dropped nor counted. `+test=credit` therefore fails on seeds 5 and 7 of 1 to 20, on the RTL of 7c84089 and on release 1.0's, by a fault of the testbench. The bench runs it with seed 1, which passes.

Also open, and not in `signoff/pending` since nothing fails:

- workload_load: the workload run offers exactly the arrival model's 62 words in 100 cycles, so one slot in which no port's word keeps the model would read a sustained load of 61. Best figure: 62 on workload seeds 1 to 30 on 9942ad0, in S9, S11, S12 and S13. Cause: the bench's traffic shaping cannot make up a lost slot without passing the model's bound, so the figure holds by the traffic's draw, not by construction.
- ring_bank_steal: a ring access takes its context bank from the word at S5 after 32 cycles in which traffic read that bank in every cycle. We have not derived that the arrival model rules that out, so the 14-cycle bound behind ring accesses rests on the bench's runs. No run has shown the case.
- BENCH_TIME_ITEM
MUTANTS_ITEM

No layout of this project has needed an ECO or a metal change outside the flow. The flow's own ECO stage after detailed routing runs in every build and found nothing failing on R18 or on R22, so no ECO script or patch lies outside the build.

Up to release 1.0, the RTL was changed after its freeze for the findings of a review of the frozen RTL and of a second review of those changes (DR-25 to DR-40), once more for a failing directed test (the skid buffer's drop check, e579938), and twice for runs that read 15 cycles of latency (830064d and 63b5e42). The block is flat with one level, so no flat-timing script across a hierarchy is needed.

## Release

Release 1.0 is commit 46005ba. `signoff run signoff/xgtc_rx.toml --release`, run by `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10` on a clean clone of that commit with an empty build folder (run S9 on layout R14, recorded in `runs/runs.rst`), ends in:

    SIGNOFF PASS xgtc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's README, integration notes and layout picture, with its figures, are in the tree at that commit, and a clean clone of it rebuilt its layout and views in S9. On the present machine, `make gds` on a clean clone of it rebuilt its final DEF byte for byte (R21, by sha256). Its open items were bank_rule and workload_load, and mutants 17, 23 and 90 survived.

The locked limits were changed after release 1.0: the die-area ceiling rose from 70,146 to 79,000 um2 and the outline is derived again at 48%. Release 1.0's limits file holds the old ceiling, so `signoff lock` on a checkout of 46005ba now reports that file changed (LOCK FAIL, run on 2026-12-23). The lock check of a sign-off run compares the same files; no sign-off run of 46005ba has been made since the change, and S9 ran before it. Release 1.0's layout, at 70,146 um2, is within both ceilings.

The hand-off views of the head are built from a checkout with `make gds views views_check` (into `build/views/`: GDS, LEF abstract, Liberty for each mode at SS, TT and FF, netlists with and without physical cells, SPEF and the chip's SDC); `make signoff` builds and checks them after the sign-off. In S12 they were built from R19 in 195 s, and in S13 from R20 in 150 s; `views_check` passed 14 of 14 in both. The integration notes give their figures from R18's views, and R19's timing models, LEF and netlists are byte for byte the same.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, latency budget, throughput envelope, memories, clocks and floorplan.
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet. The testbench is written from it.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model_check.rst`: the Murphi models of the reassembly protocol.
- `doc/floorplan.rst`: the outline, macro row, pins, power grid and scan rules.
- `doc/integration.rst`: the hand-off views and what the chip top must provide, with the pin table (`doc/pins.rst`, written from the final DEF).
- `runs/runs.rst`: the table of layout runs and a record of each run that decided something.

## Tools

The project needs `signoff` (the sign-off command), the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs each step), Verilator, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and rumur for `make model`.

## Test command

    make ci

It runs `signoff lock`, the sign-off of the design description, the testbench, its coverage and its mutants (`signoff run signoff/xgtc_rx.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout flow through placement, the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design, the four-state reset check of the RTL and of the synthesized netlist, and the scan shift simulation. A step that fails is a CI failure unless `signoff/pending` lists it with its reason.

The steps run side by side on the machine's cores. In `CI_STEPS` each step gives its threads and the steps it waits for, and `scripts/run_ci.sh` starts a step when those have passed and its threads are free, so the steps together never take more than `CI_THREADS` (all cores by default). The function sign-off (`-j 7`) runs beside synthesis and the layout flow (8 threads). After placement the early sign-off (`-j 6`, one core for each mode and corner that it times), the longest step, starts first and runs beside the function sign-off, and equivalence and the short checks follow. A step whose prerequisite failed is not run and fails. Each step's log is in `build/ci/`.

We measured CI on a clean clone of fee231e (C11), whose RTL, constraints, flow and bench are the head's, with an empty `build` folder and an empty HOME (`bash .ci/run` with `CI_THREADS=12`), on a newly set-up machine, beside two synthesis runs of two threads each during its first five minutes. Every step passed, in 27.5 minutes of wall time (1,651 s):

| Step | Threads | Start (s) | End (s) | Verdict |
|---|---|---|---|---|
| function | 7 | 0 | 979 | PASS |
| lock | 1 | 979 | 980 | PASS |
| reset_xcheck | 4 | 980 | 981 | PASS |
| place | 8 | 979 | 1079 | PASS |
| early | 6 | 1079 | 1579 | PASS |
| check_floorplan | 1 | 1579 | 1586 | PASS |
| scan_shift | 4 | 1586 | 1594 | PASS |
| reset_xcheck_synth | 4 | 1594 | 1597 | PASS |
| equiv | 8 | 1579 | 1651 | PASS |

With 12 threads the function sign-off (7) and the layout flow (8) did not fit side by side, so the flow waited for the function step; with all 15 cores they run together, as in C12 below. In C11 the testbench's runs took 41.5 s together (the bench check passed with the command's note that over 40 s makes gatesim and mutants slow), coverage read 98.72% of lines and 96.59% of branches, mutants caught 28 of 30 and 18 of 20, and placement read +60.7 ps after setup repair and 48.01% at the floorplan, as in C10. A clean clone of 4f57c0c, which differs from fee231e only in documents and the run record, passed the same 9 steps in 14.9 minutes (895 s) with all 15 cores on the otherwise idle machine (C12), with the function step and the layout flow side by side and the bench runs at 30.9 s. A clean clone of 8e1a46b, which adds the failing directed run `ring_change_third` to the testbench outside the list of runs, passed them in 880 s in the same way (C13), with the bench runs at 29.7 s. The earlier CI runs C1 to C10 are in `runs/runs.rst`.

Other targets: `make synth`, `make place`, `make gds` (the layout flow to the merged GDS, with an ECO stage after detailed routing that repairs what still fails on the extracted routes), `make cts_clock_tree` (the clock-tree check at the clock-tree stage), `make eco_case` (the ECO stage on a copy with slowed paths), `make check_final` (the project's own checks of the final layout), `make views` (the hand-off views in `build/views`: GDS, LEF, Liberty by mode and corner, netlists, SPEF and SDC), `make views_check` (the LEF against the final DEF and the M7 reservation), `make views_compare` (the timing model's port arcs against the layout's), `make model` (outside CI), and `make signoff`, which runs outside CI: it rebuilds the design from the checkout to GDS, runs the whole sign-off (`signoff run signoff/xgtc_rx.toml`), and then the own checks of the final layout, the scan shift through every chain of the final netlist, the four-state reset check of the final netlist, and the hand-off views with their check. `make reset_xcheck_synth` runs the reset check on the synthesized netlist.
