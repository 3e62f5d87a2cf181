# xgtc_rx

xgtc_rx is the XGS-PON upstream TC deframer and reassembly block of a 32-port OLT MAC. It takes the corrected, descrambled 256-bit word stream of 16 PON ports, checks each XGTC burst against the bandwidth map (header HEC, descriptor match, BIP-32), captures PLOAMu messages and DBRu reports, delineates the XGEM frames with eight header decoders, and reassembles their payload per Port-ID into 256-bit words for the packet buffer manager. It is closed flat on ASAP7 at 1.0 GHz with seven SRAM macros: two 256x64 context macros, four 256x128 residue macros (the rebanked residue store that replaced the withdrawn 256x256 macro) and one 128x64 PLOAMu macro.

![Routed layout of xgtc_rx](doc/figures/xgtc_rx_routed.png)

The routed design of run R6 (RTL 24455ac), drawn by `flow/picture.tcl` (`make flow_picture`): M4 to M6 wiring over the cells, the macro row on the south edge of the east half with its pin channels, the PLOAMu macro on the east edge, and the M9 grid lightly over all.

## Status

The block is **not signed off**. The full-size design has been taken through scan, clock tree, routing, fill and the GDS merge (`make gds`), and the whole sign-off has run on it. The RTL is frozen at c6ece96, with one later change (24455ac) for a failing directed test, and the outline is frozen with it (see the plan's RTL freeze section). Open items stand in `signoff/pending`. The block is flat with one level, so no flat-timing script across a hierarchy is needed.

SIGNOFF_TABLE

Figures name the run that made them. Runs are recorded in `runs/runs.rst`.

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

It runs `signoff lock`, the sign-off of the design description, the testbench, its coverage and its mutants (`signoff run signoff/xgtc_rx.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout flow through placement, the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design, the four-state reset check and the scan shift simulation. A step that fails is a CI failure unless `signoff/pending` lists it with its reason.

Other targets: `make synth`, `make place`, `make gds` (the layout flow to the merged GDS), `make check_final` (the project's own checks of the final layout), `make model` (outside CI), and `make signoff`, which runs outside CI: it rebuilds the design from the checkout to GDS, runs the whole sign-off (`signoff run signoff/xgtc_rx.toml`), and then the own checks of the final layout, the scan shift through every chain of the final netlist and the four-state reset check of the final netlist.
