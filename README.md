# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R12 (commit e0df264), drawn by `flow/picture.tcl` (`make flow_picture`) without wiring or supply straps: the standard-cell area in grey, the macro row on the south edge of the east half (two context macros in a column, then the four residue macros in face-to-face pairs), the PLOAMu macro on the east edge, and the pins on the west (input words), east (packet buffer and PLOAMu), north (descriptors, DBRu, ring, clocks and resets) and south (scan) edges.

## Status

The block is **not signed off**, and release 1.0 is not made. No whole sign-off run has a verdict yet.

The RTL was changed after its freeze for the findings of a review of the frozen RTL and of a second review of those changes (DR-25 to DR-40), once more for a failing directed test (the skid buffer's drop check, e579938), and twice for runs that read 15 cycles of latency (S5's output space, 830064d, and a fetch meeting the drain of its write-buffer slot, 63b5e42). Each change is listed under the plan's RTL freeze section, and the outline stayed frozen.

The whole sign-off S7 ran on R11, the layout of the present RTL, from a clean clone. It passed 21 checks in its first 79 minutes, among them slack, IR drop, DRC, LVS, equivalence, gate-level simulation and mutants, and failed electrical on one port: placement's setup repair had removed the input buffer of `ploam_ready`. The flow now holds the input port nets (e0df264), and in R12 every switching input ends on buffers, with +43.0 ps of setup and +6.1 ps of hold slack at the flow's final report and every own check of the layout passing. Sign-off's electrical (13 of 13), slack (36 of 36, setup +54.6 ps, hold +6.5 ps), routing (6 of 6), DRC (3 of 3) and LVS (7 of 7) checks pass on R12, run alone with `--only`. The audit behind the clocks, sdc, constrained and exceptions checks traces each of the 824 pins on its own, twice, at the slow corner of each mode, and at the rate measured in S7 that takes about four hours. S7 was stopped before it reported, so clocks, sdc, constrained, exceptions, goals and record have not reported on the present RTL. CI's early sign-off passes sdc, constrained and exceptions on the placed design, and S7's finished timing sessions put every flop within 22.5 ps of the mean clock arrival (the clocks check allows 50 ps at port registers), which is a first look, not a verdict. A whole run takes about five hours.

One functional item is open: rated fragmented traffic that switches context on every frame is guaranteed only while it keeps the arrival model's bank rule (review finding DR-36). Three measured attempts, a deeper write buffer, other bank functions and fewer accesses, did not close it within the frozen outline. Open items stand in `signoff/pending`. The block is flat with one level, so no flat-timing script across a hierarchy is needed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty, hold also at FF | sign-off slack passes in func and shift at every corner (36 of 36 items), setup +54.6 ps and hold +6.5 ps; the flow's own extraction reads setup +43.0 ps, hold +6.1 ps, TNS 0 | R12, `--only electrical,slack`; S7 on R11 passed too |
| ring_clk, scan shift | 100 MHz | in the same slack check | R12 |
| Port budgets and crossings | as the limits state | crossings 7 of 7 on R11; port budgets in the slack check; electrical 13 of 13 on R12 (12 of 13 on R11, which had lost the input buffer of `ploam_ready`) | S7 on R11; R12, `--only electrical,slack` |
| Starting utilization | 48% +- 0.5 (the plan's) | 48.46% at the floorplan | R12, `make check_final` |
| SLVT share | at most 32% of cells | 8.64% of 193,297 standard cells | R12, `make check_final` |
| Clock skew and insertion | at most 80 ps and 500 ps (the plan's) | skew 48.0 ps over 47,187 sinks with each macro on a buffer of its own, insertion 385.4 to 433.5 ps; R6 had read 107.0 ps with the macros on leaves | R12, `make check_final` |
| Static IR drop | at most 3% per rail, block and chip together | VDD 2.59% (18.1 mV), VSS 2.55% (17.8 mV) at TT with the bump array centred on the block, which leaves 0.41% and 0.45% for the chip's grid | S7 on R11 (S5 on R9 read the same) |
| Latency without credit stall | at most 14 cycles | 14 (`FIGURE max_latency_cycles`, with runs of split words at the arrival model's bound) in the bench, 14 with workload seeds 1 to 10 and in the same_context run | clean-clone CI of f9a50eb; the workload run alone on 63b5e42 |
| Sustained load | at least 62% | 62 (`FIGURE sustained_load_pct`); 61 in a probe with another seed on ca3ba95, a listed miss of the bench's traffic shaping | clean-clone CI of f9a50eb |
| Testbench | every run passes, within 40 s | 5 runs of 30 tests pass (9 of 9 items); the runs took 33.7 s in the CI of f9a50eb, 25.7 s on bd4bac6 and 32.3 s in S7 | clean-clone CI of f9a50eb |
| Coverage | 90% of lines and branches | 98.87% of lines, 97.30% of branches | clean-clone CI of f9a50eb |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 with the tests for the mutants (27 of 30 and 15 of 20 before them); the three survivors (17, 23 and 90) change, by our reading of the RTL, nothing that the specification fixes | clean-clone CI of f9a50eb; `signoff run --only mutants` on bd4bac6 |
| No 256x256 macro | none in any netlist or layout | none in the synthesized, placed and final netlists, every DEF and the GDS | R12, `make check_final` |
| M7 reservation | every third M7 track free over the outline | 1,737 of 1,737 reserved tracks blocked, 0 of 140,798 M7 and via shapes on them in the final DEF, none in the GDS | R12, `make check_final` |
| Pin sides and macros | as the floorplan states | pass on the final DEF | R12, `make check_final` |
| Hand-off views | GDS, netlist, LEF abstract, timing model and constraints, with the M7 reservation intact | all written by `make views`; the LEF leaves 1,737 of 1,737 reserved tracks free and matches the final DEF, and the models and netlists have its ports (14 of 14 checks) | R12, `make views_check` |
| Equivalence | final netlist equal to the RTL | equiv 6 of 6 and rtl 7 of 7 on R11; the placed netlist of R12 proved equal | S7 on R11; R12, `make equiv` |
| Scan chains | full scan, shift through every chain | 16 chains shift correctly in the final netlist | R12, `make scan_shift_final` |
| Reset | no control output unknown after reset | none unknown in the final netlist | R12, `make reset_xcheck_final` |
| Routing and DRC | no marker | sign-off's DRC (3 of 3) and routing (6 of 6) checks pass on R12 (`--only`), and DRC passed on R11 in S7; the router left 0 markers on R11 and R12 | R12; S7 on R11 |
| Size | planned size corrected to 146,766 synthesized cells; sign-off limit 294,000 (twice that) | 147,002 synthesized cells | S7 on R11 |
| Outline goals | die at most 70,146 um2, aspect 1.57 to 1.63 | 70,146 um2, 1.586 (the frozen outline) | S4 on R6 rebuilt |
| Sign-off | SIGNOFF PASS | not signed off: no whole run has a verdict; S7 passed 21 checks and failed electrical on R11, and seven checks did not report; electrical, slack and routing pass on R12 alone; see `signoff/pending` | S7 on R11; R12 |

Figures name the run that made them. Runs are recorded in `runs/runs.rst`.

## Release

Release 1.0 is not made. It is to be made from the first commit whose whole sign-off ends in SIGNOFF PASS, with `signoff run signoff/xgtc_rx.toml --release` on a clean checkout of that commit, and recorded in `runs/runs.rst`. Until then the hand-off views can be built from any commit with `make gds views views_check` (into `build/views/`), and the integration notes give them from R12 at e0df264. What is open is in the status above and in `signoff/pending`.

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

The early sign-off, the longest step, starts as soon as placement is done and runs beside the function sign-off, and equivalence and the short checks follow the function step. The longest chain is place and early. In that run the testbench's runs took 33.7 s, coverage read 98.87% of lines and 97.30% of branches, and mutants caught 28 of 30 and 19 of 20. An earlier clean clone of 310889d, on ten threads and beside other jobs, took 37.5 minutes with equivalence ahead of the early sign-off.

Other targets: `make synth`, `make place`, `make gds` (the layout flow to the merged GDS, with an ECO stage after detailed routing that repairs what still fails on the extracted routes), `make cts_clock_tree` (the clock-tree check at the clock-tree stage), `make eco_case` (the ECO stage on a copy with slowed paths), `make check_final` (the project's own checks of the final layout), `make views` (the hand-off views in `build/views`: GDS, LEF, Liberty by mode and corner, netlists, SPEF and SDC), `make views_check` (the LEF against the final DEF and the M7 reservation), `make views_compare` (the timing model's port arcs against the layout's), `make model` (outside CI), and `make signoff`, which runs outside CI: it rebuilds the design from the checkout to GDS, runs the whole sign-off (`signoff run signoff/xgtc_rx.toml`), and then the own checks of the final layout, the scan shift through every chain of the final netlist, the four-state reset check of the final netlist, and the hand-off views with their check.
