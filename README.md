# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R16 (the repaired RTL of 7c84089 on the outline derived again for it, built from cdcc31a), drawn by `flow/picture.tcl` (`make flow_picture`) without wiring or supply straps: the standard-cell area in grey, the macro row on the south edge of the east half (two context macros in a column, then the four residue macros in face-to-face pairs), the PLOAMu macro on the east edge, and the pins on the west (input words), east (packet buffer and PLOAMu), north (descriptors, DBRu, ring, clocks and resets) and south (scan) edges. Release 1.0's picture, of R12, is in the tree at 46005ba.

## Status

Release 1.0 is commit 46005ba. Its release run S9, `make signoff SIGNOFF_ARGS=--release` on a clean clone of 46005ba with an empty build folder, ends in **SIGNOFF PASS** under the release bars (`signoff run signoff/xgtc_rx.toml --release`): all 29 checks that apply passed, among them clocks, sdc, constrained, exceptions, routing, goals, every timing, electrical, power, DRC, LVS and function check, and record, which held 18 of 18 figures to those of the earlier whole run S8 in `runs/signoff.csv`. The layout it judged, R14, is R12 rebuilt: its final DEF is byte for byte that of R13 and R12. The sign-off step took 4 hours 37 minutes, most of it in the audit of clocks and constraints.

The RTL at the head of the tree has moved on from release 1.0, and its whole sign-off has not been run yet. Seven repairs of faults against the interface note changed the reassembly lookup, the boundary tracker, the burst tracker and the descriptor queues. Each has a directed run that fails on the RTL before it and passes with it: `drop_table_head_bits` and `sweep_meets_frame` (lost resync behind the drop table and a sweep), `port_base_traffic` (a `PORT_BASE` write that split frames), `ring_credit_stall`, `ring_change_wait`, `ring_access_latency` and `review_late_disable` (ring accesses that waited for withheld credits or delayed words past 14 cycles), `dropped_descriptor_lanes` and `review_dropped_last` (frames lost without `pb_err` behind a descriptor dropped for a full queue), and `last_allocation_retired` (the last allocation retired only with its trailer). The plan's RTL freeze section lists them. The repaired netlist did not fit release 1.0's frozen outline (49.3%), so the outline was derived again from its first synthesis at 48% and 1.6:1: a core of 333.936 x 208.710 um and a die of 72,058.7 um2.

Layout R16 of the repaired RTL (7c84089) reads 48.21% at the floorplan, and in the flow's own extraction +54.6 ps setup and +9.8 ps hold with 0 router markers. A sign-off run with `--only` on R16 (S10, not the whole sign-off) passed 18 checks: size, placement, structure, grid, crossings, equiv, lvs, electrical, parasitics, slack, corners, macros, rtl, power, gatesim, ir, routing and drc. Its goals check passed the die area and aspect, and erred on the two bench figures, which that selection of checks does not measure and the function run gives. A clean-clone CI of 3665de6 passed 8 of 8 steps in 17.0 minutes (C9). The clocks and constraints audit (about 3 hours), record and the project's final checks and views have not been run on R16, so the head carries no SIGNOFF PASS. The release table further down is release 1.0's.

| Target | Specification | Measured at the head | Source |
|---|---|---|---|
| Outline | die at most 79,000 um2, aspect 1.57 to 1.63, 48% starting utilization | die 338.256 x 213.030 um (72,058.7 um2), core 1.600:1; 48.21% at the floorplan | R16 |
| core_clk | as release 1.0 | the flow's extraction: setup +54.6 ps (SS), hold +9.8 ps (FF), TNS 0; placement +58.2 ps after repair | R16 |
| Timing sign-off | slack in func and shift at every corner | slack 36 of 36: setup +63.0 ps (func, SS), hold +7.9 ps (FF); electrical 13 of 13, corners 11 of 11 | S10 on R16 |
| Power and static IR drop | workload at TT; at most 3% per rail | 90.6 mW, of which the macros 64.8 mW; VDD 2.40% (16.8 mV), VSS 2.66% (18.6 mV) | S10 on R16 |
| Routing, DRC, LVS, equivalence, gate-level simulation | no marker, netlists equal, bench on the netlists | routing 6 of 6, drc 3 of 3, lvs 7 of 7, equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24 | S10 on R16 |
| Size | sign-off limit 294,000 | 155,362 synthesized cells, 47,754 registers, 33,442.2 um2 with macros | synthesis of 7c84089 |
| Testbench | every run passes, within 40 s | 12 runs pass (16 of 16 items); the runs took 40.4 s, with another sign-off run on the machine | `make function` on f13fe4e |
| Latency without credit stall | at most 14 cycles | 14 in every run, now also behind ring accesses to contexts (`ring_access_latency`, `review_late_disable`); the bench no longer leaves words near ring accesses out | `make function` on f13fe4e |
| Sustained load | at least 62% | 62 | `make function` on f13fe4e |
| Coverage | 90% of lines and branches | 98.72% of lines, 96.59% of branches | `make function` on f13fe4e |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20; survivors 17, 25, 91 and 105, argued equivalent by reading the RTL, not proved | `make function` on f13fe4e |

These items stay open in `signoff/pending`. None of them names a check of the sign-off command.

- ring_change_queue: a change of a context's enable that must wait joins a queue of two, and a disable's close word waits for a cycle with nothing to look up and no output word reserved, which the arrival model does not bound. When a request finds the queue full, or a change of a context is answered while an earlier disable of it still waits, that close word goes ahead of the words and words can take more than 14 cycles. While credits are withheld, a request that finds the queue full is answered only after they return, past the interface note's 64 `ring_clk` cycles. Found by reasoning on the RTL; no run reaches either case yet.
- ring_bank_steal: a ring access takes its context bank from the word at S5 after 32 cycles in which traffic read that bank in every cycle. We have not derived that the arrival model rules that out, so the 14-cycle bound behind ring accesses rests on the bench's runs. No run has shown the case.
- bank_rule (review finding DR-36): rated fragmented traffic that switches context on every frame is guaranteed only while it keeps the arrival model's bank rule, R at most 2. Best figure: R = 12, with the best of 504 bank functions, over every traffic run of `make model-bank`. Cause: the access rate of such traffic alone forces R of at least 3 under any bank function, and the deeper write buffer that held every case run (17 slots a bank) needs 2,611 um2, which release 1.0's outline did not have. The attempts were made on release 1.0's RTL.
- workload_load: the workload run offers exactly the arrival model's 62 words in 100 cycles, so one slot in which no port's word keeps the model would read a sustained load of 61. Best figure: 62 on workload seeds 1 to 30 on 9942ad0, in S9 and at the head. Cause: the bench's traffic shaping cannot make up a lost slot without passing the model's bound, so the figure holds by the traffic's draw, not by construction.
- credit_drop_guess: the bench's credit test guesses which words a credit stall dropped as the last N words of the stall, but a word with no frame payload is neither dropped nor counted. `+test=credit` therefore fails on seeds 5 and 7 of 1 to 20, on this RTL and on release 1.0's, by a fault of the testbench. The bench runs it with seed 1, which passes.
- Mutants 17, 25, 91 and 105 survive at the head. We argue them equivalent by reading the RTL (105 only by reading, since no run reaches its condition), which is not a proof.

Up to release 1.0, the RTL was changed after its freeze for the findings of a review of the frozen RTL and of a second review of those changes (DR-25 to DR-40), once more for a failing directed test (the skid buffer's drop check, e579938), and twice for runs that read 15 cycles of latency (S5's output space, 830064d, and a fetch meeting the drain of its write-buffer slot, 63b5e42). Each change is listed under the plan's RTL freeze section, and the outline stayed frozen. The block is flat with one level, so no flat-timing script across a hierarchy is needed.

Release 1.0's figures, on its RTL and outline:

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty, hold also at FF | slack passes in func and shift at every corner (36 of 36 items), setup +54.6 ps at SS, hold +6.5 ps at FF; the flow's own extraction reads setup +43.2 ps, hold +6.1 ps, TNS 0 | S9 on R14 |
| ring_clk, scan shift | 100 MHz | in the same slack check | S9 on R14 |
| Clocks | as the limits state | clocks 16 of 16: skew 45.4 ps, port registers within 23.3 ps of the mean arrival, register clock-pin slew 35.5 ps at TT, mean `core_clk` arrival 375.5 ps at SS | S9 on R14 |
| Constraints | every path timed, every exception with a reason | sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 (14 exceptions over 332 endpoints) | S9 on R14 |
| Port budgets and crossings | as the limits state | crossings 7 of 7; port budgets in the slack check; electrical 13 of 13 | S9 on R14 |
| Starting utilization | 48% +- 0.5 (the plan's) | 48.46% at the floorplan | R12 and R14, `make check_final` |
| SLVT share | at most 32% of cells | 8.64% of 193,297 standard cells | R12, R13 and R14, `make check_final` |
| Clock skew and insertion | at most 80 ps and 500 ps (the plan's) | the project's check reads skew 48.0 ps over 47,187 sinks with each macro on a buffer of its own, insertion 385.4 to 433.5 ps; R6 had read 107.0 ps with the macros on leaves | R12 and R14, `make check_final` |
| Power | the workload's activity at TT | 88.9 mW, of which the SRAM macros 64.8 mW (an estimate from the specification's macro powers) | S9 on R14 |
| Static IR drop | at most 3% per rail, block and chip together | VDD 2.59% (18.1 mV), VSS 2.54% (17.8 mV) at TT with the bump array centred on the block, which leaves 0.41% and 0.46% for the chip's grid | S9 on R14 |
| Latency without credit stall | at most 14 cycles | 14 (`FIGURE max_latency_cycles`, with runs of split words at the arrival model's bound); workload seeds 1 to 30 read 14 on 9942ad0; not held behind ring accesses to contexts, where the directed run `ring_access_latency` reads 17 on the RTL of a54c435 (`ring_latency` in `signoff/pending`) | S9 on R14 (goals 5 of 5) |
| Sustained load | at least 62% | 62 (`FIGURE sustained_load_pct`), and 62 on workload seeds 1 to 30 on 9942ad0; 61 in a probe with an earlier bench, a listed weakness of the run's traffic shaping | S9 on R14 (goals 5 of 5) |
| Testbench | every run passes, within 40 s | 5 runs of 30 tests pass (9 of 9 items); the runs took 35.4 s | S9 on R14 |
| Coverage | 90% of lines and branches | 98.87% of lines, 97.30% of branches | S9 on R14 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20; the three survivors (17, 23 and 90) change, by our reading of the RTL, nothing that the specification fixes, which is not proved | S9 on R14 |
| No 256x256 macro | none in any netlist or layout | none in the synthesized, placed and final netlists, every DEF and the GDS | R12 and R14, `make check_final` |
| M7 reservation | every third M7 track free over the outline | 1,737 of 1,737 reserved tracks blocked, 0 of 140,798 M7 and via shapes on them in the final DEF, none in the GDS | R12 and R14, `make check_final` |
| Pin sides and macros | as the floorplan states | pass on the final DEF; macros 15 of 15 | R12 and R14, `make check_final`; S9 on R14 |
| Hand-off views | GDS, netlist, LEF abstract, timing model and constraints, with the M7 reservation intact | all written by `make views`; the LEF leaves 1,737 of 1,737 reserved tracks free and matches the final DEF, and the models and netlists have its ports (14 of 14 checks) | R12 and R14, `make views_check` |
| Equivalence | final netlist equal to the RTL | equiv 6 of 6 and rtl 7 of 7 (139 of 143,149 compare points by 20,000 random cycles, not by proof) | S9 on R14 |
| Gate-level simulation | the bench on the final netlist | gatesim 10 of 10 | S9 on R14 |
| Scan chains | full scan, shift through every chain | 16 chains shift correctly in the final netlist | R12 and R14, `make scan_shift_final` |
| Reset | no control output unknown after reset | none unknown in the final netlist | R12 and R14, `make reset_xcheck_final` |
| Routing, DRC and LVS | no marker | routing 6 of 6, DRC 3 of 3 (150 of 748 windows, as the check draws them), LVS 7 of 7; the router left 0 markers | S9 on R14 |
| Size | planned size corrected to 146,766 synthesized cells; sign-off limit 294,000 (twice that) | 146,995 synthesized cells as sign-off counts them (147,002 in the synthesis report) | S9 on R14 |
| Outline goals | die at most 70,146 um2, aspect 1.57 to 1.63 | 70,145.9 um2, 1.586 (the frozen outline) | S9 on R14 (goals 5 of 5) |
| Sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS with `--release`, 29 checks passed, record 18 of 18 against S8; frozen, antenna, rebuilt, levels and faults not applicable | S9 on R14 |

Figures name the run that made them. Runs are recorded in `runs/runs.rst`.

## Release

Release 1.0 is commit 46005ba. `signoff run signoff/xgtc_rx.toml --release`, run by `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10` on a clean clone of that commit with an empty build folder (run S9 on layout R14, recorded in `runs/runs.rst`), ends in:

    SIGNOFF PASS xgtc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is signed off at the sign-off command's release bars. It is not free of misses: two rows of `signoff/pending` at its commit, bank_rule (DR-36, best R = 12 against 2) and workload_load (a weakness of the bench's traffic shaping), are the project's own and stay open in this release. The three surviving mutants (17, 23 and 90) are argued equivalent by reading the RTL, not proved.

The hand-off views are built from a checkout with `make gds views views_check` (into `build/views/`: GDS, LEF abstract, Liberty for each mode at SS, TT and FF, netlists with and without physical cells, SPEF and the chip's SDC); `make signoff` builds and checks them after the sign-off. In S9's run they were built from R14 in 324 s, and `views_check` passed 14 of 14. The integration notes give their figures from R12, whose final DEF R13 and R14 repeat (R13 its netlist too). At the head, `make gds` builds R16 on the new outline, and `doc/pins.rst` is written from R16's final DEF, but the views have not been built from R16 and the integration notes still give release 1.0's figures. They are to be brought to the layout that the head's whole sign-off judges.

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

It runs `signoff lock`, the sign-off of the design description, the testbench, its coverage and its mutants (`signoff run signoff/xgtc_rx.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout flow through placement, the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design, the four-state reset check and the scan shift simulation. A step that fails is a CI failure unless `signoff/pending` lists it with its reason.

The steps run side by side on the machine's cores. In `CI_STEPS` each step gives its threads and the steps it waits for, and `scripts/run_ci.sh` starts a step when those have passed and its threads are free, so the steps together never take more than `CI_THREADS` (all cores by default). The function sign-off (`-j 7`) runs beside synthesis and the layout flow (8 threads). After placement the early sign-off (`-j 6`, one core for each mode and corner that it times), the longest step, starts first and runs beside the function sign-off, and equivalence and the short checks follow. A step whose prerequisite failed is not run and fails. Each step's log is in `build/ci/`.

We measured CI on a clean clone of f9a50eb, with an empty `build` folder and an empty HOME (`bash .ci/run` with `CI_THREADS` unset, so all 15 cores), with no other job on the machine. Every step passed, in 18.4 minutes of wall time (1,101 s):

| Step | Threads | Start (s) | End (s) | Verdict |
|---|---|---|---|---|
| place | 8 | 0 | 168 | PASS |
| function | 7 | 0 | 743 | PASS |
| reset_xcheck | 4 | 168 | 170 | PASS |
| lock | 1 | 168 | 170 | PASS |
| early | 6 | 170 | 1101 | PASS |
| check_floorplan | 1 | 743 | 752 | PASS |
| equiv | 8 | 743 | 852 | PASS |
| scan_shift | 4 | 852 | 862 | PASS |

The early sign-off, the longest step, starts as soon as placement is done and runs beside the function sign-off, and equivalence and the short checks follow the function step. The longest chain is place and early. In that run the testbench's runs took 33.7 s, coverage read 98.87% of lines and 97.30% of branches, and mutants caught 28 of 30 and 19 of 20. A clean clone of 64c3b21, which holds S8's figures, passed 8 of 8 in 24.2 minutes while the views of `make signoff` were still being written beside it (C5). A clean clone of 46005ba, the release commit, passed 8 of 8 in 20.5 minutes beside the release run's final checks and views (C6). A clean clone of 54529d2, which holds the two reassembly repairs, passed 8 of 8 in 10.6 minutes on the otherwise idle machine (C7). A clean clone of f46a745, with the directed run `drop_table_head_bits` added, passed 8 of 8 in 9.6 minutes (C8). An earlier clean clone of 310889d, on ten threads and beside other jobs, took 37.5 minutes with equivalence ahead of the early sign-off.

Other targets: `make synth`, `make place`, `make gds` (the layout flow to the merged GDS, with an ECO stage after detailed routing that repairs what still fails on the extracted routes), `make cts_clock_tree` (the clock-tree check at the clock-tree stage), `make eco_case` (the ECO stage on a copy with slowed paths), `make check_final` (the project's own checks of the final layout), `make views` (the hand-off views in `build/views`: GDS, LEF, Liberty by mode and corner, netlists, SPEF and SDC), `make views_check` (the LEF against the final DEF and the M7 reservation), `make views_compare` (the timing model's port arcs against the layout's), `make model` (outside CI), and `make signoff`, which runs outside CI: it rebuilds the design from the checkout to GDS, runs the whole sign-off (`signoff run signoff/xgtc_rx.toml`), and then the own checks of the final layout, the scan shift through every chain of the final netlist, the four-state reset check of the final netlist, and the hand-off views with their check.
