# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Routed layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R3 (RTL frozen at c6ece96), drawn by `flow/picture.tcl` (`make flow_picture`): M4 to M6 wiring over the cells, the macro row on the south edge of the east half with its pin channels, the PLOAMu macro on the east edge, and the M9 grid lightly over all.

## Status

The block is **not signed off**. This is the trial netlist: the full-size RTL, its testbench, constraints and a placed design at 1.0 GHz. Clock tree, routing and the whole sign-off run have not been made yet. The block is flat with one level, so no flat-timing script across a hierarchy is needed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | placement estimate, ideal clocks: worst setup slack +67.6 ps, TNS 0 (-146.1 ps before setup repair) | run P5 (CI at 0bb0e38, RTL 056cb40), `runs/runs.rst` |
| ring_clk, scan shift | 100 MHz | in the same placement estimate; shift mode not yet timed | run P5 |
| Port budgets and crossings | as the limits state | early sign-off of the placed design: sdc 23 of 23, constrained, exceptions and taps pass | run P5 |
| Starting utilization | 48% | 48.00% at the floorplan, 54.30% after placement | run P5 |
| SLVT share | at most 32% of cells | 8.0% of 141,765 placed standard cells | run P5 |
| Latency without credit stall | at most 14 cycles | 13 (`FIGURE max_latency_cycles`) in the workload run | bench in run P5 |
| Sustained load | at least 62% | 62 (`FIGURE sustained_load_pct`) | bench in run P5 |
| Testbench | every run passes | 12 of 12 pass | bench in run P5 |
| Mutants | 85% of 30, 70% of 20 in control logic | 19 of 30 and 11 of 20 caught, a listed miss (`signoff/pending`) | mutant run on the RTL of 056cb40 |
| No 256x256 macro | none in any netlist or layout | none in the synthesized netlist (`scripts/check_no_wide_macro.tcl`) | run P5 |
| M7 reservation | every third M7 track free | every reserved track blocked over the whole die, no M7 supply wire | run P5, floorplan check |
| Equivalence | placed netlist equal to the RTL | proved, exit 0 | run P5 |
| Scan chains | full scan, shift through every chain | 16 chains, all shift correctly | run P5 |
| Reset | no control output unknown after reset | no control output unknown (four-state check on the RTL) | run P5 |
| Size | about 50,000 cells planned; sign-off limit 100,000 | 128,771 synthesized cells | run P5, see the plan's Size section |
| Static IR drop | at most 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run; only lock, design, bench and the early run | |

## Documents

- `doc/plan.rst`: the plan, with the pipeline, latency budget, throughput envelope, memories, clocks and floorplan.
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet. The testbench is written from it.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model_check.rst`: the Murphi models of the reassembly protocol.
- `doc/floorplan.rst`: the outline, macro row, pins, power grid and scan rules.
- `doc/integration.rst`: what the chip top must provide.
- `runs/runs.rst`: the table of layout runs and a record of each run that decided something.

## Tools

The project needs `signoff` (the sign-off command), the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs each step), Verilator, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and rumur for `make model`.

## Test command

    make ci

It runs `signoff lock`, the sign-off of the design description, the testbench and its mutants (`signoff run signoff/xgtc_rx.toml --only lock,design,bench,mutants`), synthesis and the layout flow through placement, the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design, the four-state reset check and the scan shift simulation. A step that fails is a CI failure unless `signoff/pending` lists it with its reason.

Other targets: `make synth`, `make place`, `make model` (outside CI), `make signoff` (the whole sign-off, outside CI).
