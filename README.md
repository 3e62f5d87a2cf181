# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R12 (commit e0df264), drawn by `flow/picture.tcl` (`make flow_picture`) without wiring or supply straps: the standard-cell area in grey, the macro row on the south edge of the east half (two context macros in a column, then the four residue macros in face-to-face pairs), the PLOAMu macro on the east edge, and the pins on the west (input words), east (packet buffer and PLOAMu), north (descriptors, DBRu, ring, clocks and resets) and south (scan) edges.

## Status

The block is **not signed off**. The RTL was changed after its freeze for the findings of a review of the frozen RTL and of a second review of those changes (DR-25 to DR-40), once more for a failing directed test (the skid buffer's drop check, e579938), and twice for runs that read 15 cycles of latency (S5's output space, 830064d, and a fetch meeting the drain of its write-buffer slot, 63b5e42); each change is listed under the plan's RTL freeze section, and the outline stayed frozen. Run R9 takes the RTL of de1432e through the whole flow with each macro clock pin on a buffer of its own and the ECO stage, and every own check of its final layout passes. The whole sign-off S5 on R9 passed every one of the 21 checks that had reported when this landed, slack, electrical, IR drop, DRC, LVS, gate-level simulation and mutants among them. Routing, clocks, sdc, constrained, exceptions, goals and record had not reported. The last three RTL changes are not laid out yet. One functional item is open: rated fragmented traffic that switches context on every frame is guaranteed only while it keeps the arrival model's bank rule (review finding DR-36, which no design within the frozen outline met). Open items stand in `signoff/pending`. The block is flat with one level, so no flat-timing script across a hierarchy is needed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty, hold also at FF | sign-off slack passes in func and shift at every corner (36 of 36 items); the flow's own extraction reads setup +26.5 ps, hold +9.3 ps, TNS 0 | S5 on R9 |
| ring_clk, scan shift | 100 MHz | in the same slack check | S5 on R9 |
| Port budgets and crossings | as the limits state | crossings 7 of 7; port budgets in the slack check; electrical 13 of 13 (slew, load, port buffers) | S5 on R9 |
| Starting utilization | 48% +- 0.5 (the plan's) | 48.47% at the floorplan, 60.80% final (taps, decaps and fill left out) | R9, `make check_final` |
| SLVT share | at most 32% of cells | 8.35% of 203,565 standard cells | R9, `make check_final` |
| Clock skew and insertion | at most 80 ps and 500 ps (the plan's) | skew 63.7 ps with each macro on a buffer of its own (flops 346.2 to 409.9 ps, macros 370.1 to 381.1 ps); R6 had read 107.0 ps with the macros on leaves | R9, `make check_final` |
| Static IR drop | at most 3% per rail, block and chip together | VDD 2.59% (18.1 mV), VSS 2.55% (17.8 mV) at TT with the bump array centred on the block, which leaves 0.41% and 0.45% for the chip's grid | S5 on R9 |
| Latency without credit stall | at most 14 cycles | 14 (`FIGURE max_latency_cycles`, with runs of split words at the arrival model's bound) with seeds 1 to 10, and 14 in the same_context run | `scripts/run_bench.sh` and the workload run alone on 63b5e42 |
| Sustained load | at least 62% | 62 (`FIGURE sustained_load_pct`); 61 in a probe with another seed, a listed miss of the bench's traffic shaping | clean-clone CI of e579938 |
| Testbench | every run passes, within 40 s | 5 runs of 30 tests pass (9 of 9 items) in 25.7 s, measured beside other jobs (35.7 s under heavier load) | `signoff run --only design,bench` on bd4bac6 |
| Coverage | 90% of lines and branches | 98.79% of lines, 97.2% of branches | clean-clone CI of e579938 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20; the three survivors (17, 23 and 90) change, by our reading of the RTL, nothing that the specification fixes | `signoff run --only mutants` on bd4bac6 |
| No 256x256 macro | none in any netlist or layout | none in the synthesized, placed and final netlists, every DEF and the GDS | R9, `make check_final` |
| M7 reservation | every third M7 track free over the outline | 1,737 of 1,737 reserved tracks blocked, 0 of 165,916 M7 and via shapes on them in the final DEF, none in the GDS | R9, `make check_final` |
| Pin sides and macros | as the floorplan states | pass on the final DEF | R9, `make check_final` |
| Hand-off views | GDS, netlist, LEF abstract, timing model and constraints, with the M7 reservation intact | all written by `make views`; the LEF leaves 1,737 of 1,737 reserved tracks free and matches the final DEF, and the models and netlists have its ports (14 of 14 checks) | R9, `make views_check` (also R6 rebuilt) |
| Equivalence | final netlist equal to the RTL | equiv 6 of 6 and rtl 7 of 7 | S5 on R9 |
| Scan chains | full scan, shift through every chain | 16 chains shift correctly in the final netlist | R9, `make scan_shift_final` |
| Reset | no control output unknown after reset | none unknown in the final netlist | R9, `make reset_xcheck_final` |
| Routing and DRC | no marker | sign-off's DRC passes (3 of 3) and the router left 0 markers on R9; sign-off's routing check passes on R6 (6 of 6) and had not reported on R9 | S5 on R9; R6c |
| Size | planned size corrected to 146,766 synthesized cells; sign-off limit 294,000 (twice that) | 147,307 synthesized cells | R9 |
| Outline goals | die at most 70,146 um2, aspect 1.57 to 1.63 | 70,146 um2, 1.586 | S4 on R6 rebuilt |
| Sign-off | SIGNOFF PASS | not signed off: S5 passed the 21 checks that reported, and seven had not reported; no whole run has a verdict; see `signoff/pending` | S5 on R9 |

Figures name the run that made them. Runs are recorded in `runs/runs.rst`.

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

The steps run side by side on the machine's cores. In `CI_STEPS` each step gives its threads and the steps it waits for, and `scripts/run_ci.sh` starts a step when those have passed and its threads are free, so the steps together never take more than `CI_THREADS` (all cores by default). The function sign-off (`-j 7`) runs beside synthesis and the layout flow (8 threads). After placement, equivalence and then the early sign-off (`-j 6`, one core for each mode and corner that it times) go ahead of the short checks. A step whose prerequisite failed is not run and fails. Each step's log is in `build/ci/`.

We measured CI on a clean clone of e579938, with an empty `build` folder and an empty HOME (`bash .ci/run`, `CI_THREADS=10`), while the whole sign-off S5 ran on the same 15-core machine. Every step passed, in 38.0 minutes of wall time:

| Step | Threads | Start (s) | End (s) | Verdict |
|---|---|---|---|---|
| function | 7 | 0 | 928 | PASS |
| lock | 1 | 928 | 930 | PASS |
| place | 8 | 928 | 1111 | PASS |
| reset_xcheck | 4 | 1111 | 1113 | PASS |
| equiv | 8 | 1113 | 1244 | PASS |
| check_floorplan | 1 | 1244 | 1258 | PASS |
| scan_shift | 4 | 1258 | 1283 | PASS |
| early | 6 | 1244 | 2279 | PASS |

With ten threads, placement waited for the function step instead of running beside it. The longest chain is then function, place, equiv and early, and the six timing runs of early take most of the time. An earlier clean-clone run of f5027de on all 15 threads, under heavier load, took 39.1 minutes. The aim of 20 minutes has not been shown, because no run was made on an idle machine.

Other targets: `make synth`, `make place`, `make gds` (the layout flow to the merged GDS, with an ECO stage after detailed routing that repairs what still fails on the extracted routes), `make cts_clock_tree` (the clock-tree check at the clock-tree stage), `make eco_case` (the ECO stage on a copy with slowed paths), `make check_final` (the project's own checks of the final layout), `make views` (the hand-off views in `build/views`: GDS, LEF, Liberty by mode and corner, netlists, SPEF and SDC), `make views_check` (the LEF against the final DEF and the M7 reservation), `make views_compare` (the timing model's port arcs against the layout's), `make model` (outside CI), and `make signoff`, which runs outside CI: it rebuilds the design from the checkout to GDS, runs the whole sign-off (`signoff run signoff/xgtc_rx.toml`), and then the own checks of the final layout, the scan shift through every chain of the final netlist, the four-state reset check of the final netlist, and the hand-off views with their check.
