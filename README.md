# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R36 (the RTL of 501ce6f on the outline derived again for it, built from fbebbcc), drawn by `flow/picture.tcl` (`make flow_picture`) without wiring or supply straps: the standard-cell area in grey, the macro row on the south edge of the east half (two context macros in a column, then the four residue macros in face-to-face pairs), the PLOAMu macro on the east edge, and the pins on the west (input words), east (packet buffer and PLOAMu), north (descriptors, DBRu, ring, clocks and resets) and south (scan) edges. Release 1.0's picture, of R12, is in the tree at 46005ba.

## Status

The head is signed off but for one testbench addition. Its whole sign-off S15, `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10` on a clean clone of fbebbcc with an empty build folder, ends in **SIGNOFF PASS** (`signoff run signoff/xgtc_rx.toml --record`):

    SIGNOFF PASS xgtc_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All 27 checks that apply passed. Lock is not applicable because the clone lay outside the project's folder, where the locked limits are not found; `signoff lock` on the head's checkout passes, and CI's sign-off compares the lock. Record is not applicable because the run wrote the 16 figures of `runs/signoff.csv`. The project's own steps of `make signoff` passed 8 of 8 on the same layout (8,346 s in all). The layout it judged, R37, was rebuilt from the clone and its final DEF is byte for byte R36's (sha256), from which the pin table, picture and integration figures come. The mutants check left mutant 99 (a handle select of the chained disable) alive; aa4fd02, after S15, adds to `ring_change_chain` the case that catches it, and changes the testbench alone. CI C15 on the head (below) ran the function sign-off with it and caught mutant 99. The commits after fbebbcc change documents, the run record, `runs/signoff.csv` and that testbench case. No run with the release bars (`--release`) has been made since release 1.0, so the head is not a release.

The RTL at the head differs from release 1.0 by eight repairs of faults against the interface note, in the reassembly lookup, the boundary tracker, the burst tracker and the descriptor queues, and by one change for the project's reset check. Each repair has a directed run that fails on the RTL before it and passes with it: `drop_table_head_bits` and `sweep_meets_frame` (lost resync behind the drop table and a sweep), `port_base_traffic` (a `PORT_BASE` write that split frames), `ring_credit_stall`, `ring_change_wait`, `ring_access_latency` and `review_late_disable` (ring accesses that waited for withheld credits or delayed words past 14 cycles), `dropped_descriptor_lanes` and `review_dropped_last` (frames lost without `pb_err` behind a descriptor dropped for a full queue), `last_allocation_retired` (the last allocation retired only with its trailer), `ring_change_third`, `ring_change_many` and `ring_change_busy` (a third enable change answered only once withheld credits returned, and a disable's close word sent ahead of rated words, which took one to 15 cycles), and `ring_change_chain` (a disable of a context enabled again while its close word was owed, answered after 206 ring cycles). The last repair, 1114e29, removes the queue of two enable changes: each input word takes its contexts' enables as it arrives, a write changes the enable at once, and a disable's close word is owed in a flop of its context with the old handle kept in the context's row, so that it waits for a cycle with no word to delay. ab9b082 lets a disable of a context that still owes a close word write the handles into the context's waiting words, so that the row keeps the newest close word's handle and no answer waits for that close word; 501ce6f reworks its timing. The other change, fc9b1bc, makes a ring request idle once a core reset has lasted 8 cycles, so that no control output of the netlist is unknown after reset in the project's four-state reset check, which CI runs on the synthesized netlist and `make signoff` on the final one. The plan's RTL freeze section lists every change. The netlist of the change did not fit the outline of 1114e29, so the outline was derived again at 48% and 1.6:1 from the high-effort netlist of 501ce6f: a core of 340.416 x 212.760 um and a die of 344.736 x 217.080 um (74,835.3 um2). Synthesis now runs at high effort, and the layout tool's repair prices area lower against period (see the run record, Chained disables).

| Target | Specification | Measured at the head | Source |
|---|---|---|---|
| Outline | die at most 79,000 um2, aspect 1.57 to 1.63, 48% starting utilization | die 344.736 x 217.080 um (74,835.3 um2), aspect 1.588; 48.04% at the floorplan | R36 |
| core_clk | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty, hold also at FF | slack passes in func and shift at every corner (36 of 36 items), setup +39.5 ps (func, SS), hold +4.6 ps (FF); the flow's own extraction reads setup +33.2 ps, hold +5.5 ps (fast), TNS 0 | S15 on R37; R36 |
| ring_clk, scan shift | 100 MHz | in the same slack check; the shift mode's worst setup slack is +732.0 ps at SS | S15 on R37 |
| Clocks | as the limits state | clocks 16 of 16: skew 45.7 ps, port registers within 16.8 ps of the mean arrival, register clock-pin slew 32.4 ps at TT, mean `core_clk` arrival 354.5 ps at SS | S15 on R37 |
| Constraints | every path timed, every exception with a reason | sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 (14 exceptions over 332 of 201,126 timed endpoints) | S15 on R37 |
| Port budgets and crossings | as the limits state | crossings 7 of 7; port budgets in the slack check; electrical 13 of 13, corners 11 of 11 | S15 on R37 |
| SLVT share | at most 32% of cells | 10.39% of 216,341 standard cells | R36, `make check_final` (7 of 7) |
| Clock skew and insertion | at most 80 ps and 500 ps (the plan's) | the project's check reads skew 47.7 ps over 49,351 sinks, insertion 362.6 to 410.3 ps | R36, `make check_final` |
| Power | the workload's activity at TT | 92.1 mW, of which the SRAM macros 64.8 mW (an estimate from the specification's macro powers) | S15 on R37 |
| Static IR drop | at most 3% per rail, block and chip together | VDD 2.96% (20.7 mV), VSS 2.33% (16.3 mV) at TT with the bump array centred on the block, both at the PLOAMu macro; that leaves 0.04% and 0.67% for the chip's grid (ir_share below) | S15 on R37 |
| Latency without credit stall | at most 14 cycles | 14 (`FIGURE max_latency_cycles`), also behind ring accesses to contexts (`ring_access_latency`, `review_late_disable`, and `ring_change_busy` with 28 disables beside a port at the arrival model's bound, 7,292 words); the bench counts every output word outside a credit stall | S15 on R37 (goals) |
| Ring response | within 64 `ring_clk` cycles of the request's last byte, also while credits are withheld | at most 13 in the bench's runs (`ring_change_third` 7, `ring_change_many` 13 over 12 changes, `ring_change_chain` 7 on each of 10 changes of two chained contexts, all with credits withheld) | the bench's runs on 501ce6f |
| Sustained load | at least 62% | 62 (`FIGURE sustained_load_pct`); a listed weakness of the run's traffic shaping (workload_load) | S15 on R37 (goals) |
| Testbench | every run passes, within 40 s (the sign-off command's) | 10 runs pass (14 of 14 items), and the bench check gave no note of the 40 s; the runs took 59 s in S14 (bench_time below) | S15 on R37; S14 |
| Coverage | 90% of lines and branches | 99.01% of lines, 97.40% of branches | S15 on R37 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 (2 others proved equivalent by the command) and 18 of 20 in S15, 28 of 30 and 19 of 20 in C15 with the case of aa4fd02, which catches mutant 99; survivors 17, 25 and 91, argued equivalent by reading the RTL, not proved | S15 on R37; C15 |
| No 256x256 macro | none in any netlist or layout | none in the synthesized, placed and final netlists, every DEF and the GDS | R36, `make check_final` |
| M7 reservation | every third M7 track free over the outline | 1,796 of 1,796 reserved tracks blocked, 0 of 154,756 M7 and via shapes on them in the final DEF, none in the GDS | R36, `make check_final` |
| Pin sides and macros | as the floorplan states | pass on the final DEF; macros 15 of 15 | R36, `make check_final`; S15 on R37 |
| Hand-off views | GDS, netlist, LEF abstract, timing model and constraints, with the M7 reservation intact | all written by `make views`; the LEF leaves 1,796 of 1,796 reserved tracks free and matches the final DEF, and the models and netlists have its ports (14 of 14 checks) | R36, `make views_check` |
| Equivalence | final netlist equal to the RTL | equiv 6 of 6 and rtl 7 of 7 (161 of 149,632 compare points by 20,000 random cycles, not by proof) | S15 on R37 |
| Gate-level simulation | the bench on the final netlist | gatesim 20 of 20 | S15 on R37 |
| Scan chains | full scan, shift through every chain | 16 chains shift correctly in the final netlist | S15, `make scan_shift_final` |
| Reset | no control output unknown after reset | none unknown in the final netlist | S15, `make reset_xcheck_final` |
| Routing, DRC and LVS | no marker | routing 6 of 6, DRC 3 of 3 (154 of 770 windows, as the check draws them), LVS 7 of 7; the router left 0 markers | S15 on R37; R36 |
| Size | sign-off limit 294,000 planned cells | 163,580 synthesized cells as sign-off counts them, 49,458 registers | S15 on R37 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, record written; lock (clone outside the project's folder), frozen, antenna, rebuilt, levels and faults not applicable; no release run since 1.0 | S15 on R37 |

Figures name the run that made them. Runs are recorded in `runs/runs.rst`.

These misses stay open in `signoff/pending`, each with its figure and cause. None of them names a check of the sign-off command.

- bank_rule (review finding DR-36): rated fragmented traffic that switches context on every frame is guaranteed only while it keeps the arrival model's bank rule, R at most 2. Best figure: R = 12, with the best of 504 bank functions, over every traffic run of `make model-bank`. Cause: the access rate of such traffic alone forces R of at least 3 under any bank function, and the deeper write buffer that held every case run (17 slots a bank) needs 2,611 um2, which release 1.0's outline did not have, nor the outline of the head, which was derived at 48% for the netlist it holds. The attempts were made on release 1.0's RTL.
- credit_drop_guess: the bench's credit test guesses which words a credit stall dropped as the last N words of the stall, but a word with no frame payload is neither dropped nor counted. `+test=credit` therefore fails on seeds 5 and 7 of 1 to 20, on the RTL of 7c84089 and on release 1.0's, by a fault of the testbench. The bench runs it with seed 1, which passes.

Also open, and not in `signoff/pending` since nothing fails:

- workload_load: the workload run offers exactly the arrival model's 62 words in 100 cycles, so one slot in which no port's word keeps the model would read a sustained load of 61. Best figure: 62 on workload seeds 1 to 30 on 9942ad0, in S9, S11, S12 and S13, and 62 in S14. Cause: the bench's traffic shaping cannot make up a lost slot without passing the model's bound, so the figure holds by the traffic's draw, not by construction.
- ring_bank_steal: a ring access takes its context bank from the word at S5 after 32 cycles in which traffic read that bank in every cycle. We have not derived that the arrival model rules that out, so the 14-cycle bound behind ring accesses rests on the bench's runs. No run has shown the case.
- bench_time: the bench's 10 runs took 59 s together in S14 and 61 s in the function step of C14, where other runs shared the machine, over the 40 s that the sign-off command asks for, since gatesim and mutants repeat the runs; it passes the bench check with a note. In S15 the check gave no such note, which we read as the runs taking under 40 s there; we did not time them, and the figure rests on the load of the machine. The list has 10 of the 12 runs that the command allows.
- Mutants 17, 25 and 91 survive. We argue them equivalent by reading the RTL, which is not a proof. Mutant 106 is caught only because, in `ring_change_many`, context 15's word lands in slot 2 of the skid items, which rests on the number of words queued ahead of it.
- reset_half_write (review finding DR-44): a core reset that arrives while a ring write to a context waits for its row write, after its enable write, drops the request (answer 0x02) but leaves the new enable in place, so the row and the enable disagree until the context is written again. The RTL of 7b88c99 does the same. Seen in a run of the review's own testbench; no run of the bench reaches it, and the RTL is unchanged for it.
- arrival_count (review finding DR-45): the bench's arrival-model count leaves out the beat and output word that a close word ahead of a re-enabled frame adds to B, so its model check undercounts B for such traffic. No listed run sends such traffic at the bound.
- ir_share: S15 reads the block's static drop at 2.96% on VDD and 2.33% on VSS, within the 3% that sign-off holds the block to, but the 3% covers the block and the chip together, which leaves the chip's grid 0.04% and 0.67%. S14 read 2.97% and 2.91% on the outline before, and S12 2.40% and 2.67% on the one before that. The worst point on both rails is the PLOAMu macro on the east edge. R36's outline gives 99 feed points on VDD and 117 on VSS, against 88 and 96 on R24. We have not traced the rise, and the grid has not been changed for it.

No layout of this project has needed an ECO or a metal change outside the flow. The flow's own ECO stage after detailed routing runs in every build and found nothing failing on R18, on R22 to R24 or on R36, so no ECO script or patch lies outside the build.

Up to release 1.0, the RTL was changed after its freeze for the findings of a review of the frozen RTL and of a second review of those changes (DR-25 to DR-40), once more for a failing directed test (the skid buffer's drop check, e579938), and twice for runs that read 15 cycles of latency (830064d and 63b5e42). The block is flat with one level, so no flat-timing script across a hierarchy is needed.

## Release

Release 1.0 is commit 46005ba. `signoff run signoff/xgtc_rx.toml --release`, run by `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10` on a clean clone of that commit with an empty build folder (run S9 on layout R14, recorded in `runs/runs.rst`), ends in:

    SIGNOFF PASS xgtc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's README, integration notes and layout picture, with its figures, are in the tree at that commit, and a clean clone of it rebuilt its layout and views in S9. On the present machine, `make gds` on a clean clone of it rebuilt its final DEF byte for byte (R21, by sha256). Its open items were bank_rule and workload_load, and mutants 17, 23 and 90 survived.

The locked limits were changed after release 1.0: the die-area ceiling rose from 70,146 to 79,000 um2 and the outline is derived again at 48%. Release 1.0's limits file holds the old ceiling, so `signoff lock` on a checkout of 46005ba now reports that file changed (LOCK FAIL, run on 2026-12-23). The lock check of a sign-off run compares the same files; no sign-off run of 46005ba has been made since the change, and S9 ran before it. Release 1.0's layout, at 70,146 um2, is within both ceilings.

The hand-off views of the head are built from a checkout with `make gds views views_check` (into `build/views/`: GDS, LEF abstract, Liberty for each mode at SS, TT and FF, netlists with and without physical cells, SPEF and the chip's SDC); `make signoff` builds and checks them after the sign-off. In S15 they were built from R37 and `views_check` passed 14 of 14; on R36, whose final DEF is R37's, `make views views_check views_compare check_final` passed and the integration notes give their figures from those views.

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

We measured CI on a clean clone of 16a7522 (C15), the head's RTL, constraints, flow and bench, with an empty `build` folder and an empty HOME (`bash .ci/run` with `CI_THREADS=11`), started as the whole sign-off S15 ended, on an otherwise idle machine. Every step passed, in 25.2 minutes of wall time (1,511 s):

| Step | Threads | Start (s) | End (s) | Verdict |
|---|---|---|---|---|
| function | 7 | 0 | 777 | PASS |
| lock | 1 | 777 | 778 | PASS |
| place | 8 | 777 | 905 | PASS |
| reset_xcheck | 4 | 905 | 905 | PASS |
| early | 6 | 905 | 1423 | PASS |
| check_floorplan | 1 | 1423 | 1431 | PASS |
| equiv | 8 | 1423 | 1500 | PASS |
| reset_xcheck_synth | 4 | 1500 | 1503 | PASS |
| scan_shift | 4 | 1500 | 1511 | PASS |

With 11 threads the function sign-off (7) and the layout flow (8) did not fit side by side, so the flow waited for the function step; with all 15 cores they run together. The function step ran the head's bench, with the case of aa4fd02: mutants caught 28 of 30 and 19 of 20 (survivors 17, 25 and 91; mutant 99 of S15 is caught), coverage read 99.01% and 97.40%, and the bench check gave no note of the 40 s. Placement read +35.5 ps after repair and 48.04% at the floorplan, as in R36. The earlier CI runs C1 to C14 are in `runs/runs.rst`.

Other targets: `make synth`, `make place`, `make gds` (the layout flow to the merged GDS, with an ECO stage after detailed routing that repairs what still fails on the extracted routes), `make cts_clock_tree` (the clock-tree check at the clock-tree stage), `make eco_case` (the ECO stage on a copy with slowed paths), `make check_final` (the project's own checks of the final layout), `make views` (the hand-off views in `build/views`: GDS, LEF, Liberty by mode and corner, netlists, SPEF and SDC), `make views_check` (the LEF against the final DEF and the M7 reservation), `make views_compare` (the timing model's port arcs against the layout's), `make model` (outside CI), and `make signoff`, which runs outside CI: it rebuilds the design from the checkout to GDS, runs the whole sign-off (`signoff run signoff/xgtc_rx.toml`), and then the own checks of the final layout, the scan shift through every chain of the final netlist, the four-state reset check of the final netlist, and the hand-off views with their check. `make reset_xcheck_synth` runs the reset check on the synthesized netlist.
