Floorplan of xgtc_rx
====================

xgtc_rx is laid out flat as one rectangle, 1.6 times as wide as it is high, with the data flowing west to east. The words enter on the west edge, the descriptors, DBRu reports, register ring and clocks on the north edge, and the packet buffer and PLOAMu outputs leave on the east edge. The south edge carries only the scan ports. The reassembly macros stand in one row on the south edge of the east half. The layout scripts in ``flow/`` find the macros and ports by query and place them from the rules below, so the same scripts serve two or three reassembly banks.

Outline
-------

The core is sized from the first synthesized netlist for a starting utilization of 48%:

* core area = (cell area + macro area) / 0.48
* core width = sqrt(1.6 x core area), rounded down to 0.432 um
* core height = core area / core width, rounded down to a row (0.27 um)
* die = core + 2.16 um (eight rows) on every side, for the pins

The plan's estimate of 9,500 um2 of cells and 7,384 um2 of macros gives 35,170 um2, or 237 x 148 um. The cell area is the synthesized netlist's, before the scan swap, taps and repair. The scan swap adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), about 2,450 um2 for the 33,573 flops of the first netlist. Once the outline is frozen, ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/flow.mk`` hold it and the netlist no longer sizes it.

The reassembly row and the PLOAMu macro start on a grid of 0.432 x 2.16 um, the least common pitch of the sites (0.054 um), the rows (0.27 um) and the M4 and M5 tracks (0.048 um). The context macros stack 2.16 um apart, and their height of 42 um is a whole number of M4 pitches, so the second one stands at 46.32 um, off the 2.16 um grid but on the tracks. Stacked flush, the first pin of the upper macro (``rd_out[0]``, 0.048 um above its lower edge) lay against the supply bar along the top of the lower macro, and the router left a short there in the first routed run. What every macro must meet is the site width across and the M4 pitch up, which puts every macro pin on an M4 track in R0 and MY alike.

Reassembly row
--------------

The row stands on the south edge, from west to east:

#. the context column, all fakeram_256x64 macros stacked from the south edge, R0, pins facing west to the lookup logic;
#. for each bank, its residue pair face to face: the lo half in MY (pins east), a pin channel, the hi half in R0 (pins west);
#. a strip of rows between the last macro and the east edge for the output flops.

=========================== ======== =============================================================
Space                       Width    Reason
=========================== ======== =============================================================
macro                       16.72 um fakeram_256x64 and fakeram_256x128 alike
pin channel of a pair       10.8 um  room for the M4 pin stubs of two 84 um pin edges (267 pins each)
back-to-back gap            2.16 um  two halos with nothing between
east strip                  17.28 um rows of 16.2 um after the halo, over the 14 um that gets taps
=========================== ======== =============================================================

The row is 16.72 + n x 46.4 um wide for n banks, plus up to 0.432 um a step for the grid: about 110 um for two banks and 157 um for three, so at 40 contexts per port it reaches into the west half. A third context macro stacks on the column (126 um high). Only the residue pairs set the height of the row (84 um).

The PLOAMu macro (fakeram7_128x64) stands against the east edge, R0 with its pins facing west, at the first 2.16 um step at least 8.64 um north of the residue pairs. Its ``ploam_`` ports sit on the east edge in the 21.6 um just north of it, and no port faces the macro itself.

Keep-outs
---------

* Rows are cut 1.08 um around every macro. Row pieces under 14 um would get no tap, so they are dropped, and the pin channels and back-to-back gaps hold wires only.
* Partial placement blockages steer global placement away from the pin faces: 40% over 6.48 um in front of each pin channel, and 50% over 4.32 um west of the context column and of the PLOAMu macro. The legalizer treats them as hard and would flag the taps beneath them, so they are removed before detailed placement.
* The macros block M1 to M4 only, so the merge logic north of the row reaches the pins over M5 and M6.

Pins
----

============================================================ ======= ======= ==========================================
Ports                                                        Edge    Layers  Placement
============================================================ ======= ======= ==========================================
``in_data``                                                  west    M4, M6  byte-lane order, byte 0 (``in_data[255:248]``) north, even bits on M4, odd on M6, at (core height - 8.64 um) / 256
other ``in_``                                                west    M4, M6  by the pin placer
``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``   north   M5      within 4.32 um of the middle
``bwm_``, ``dbru_``, ``ring_in_``, ``ring_out_``             north   M5      by the pin placer
``ploam_``                                                   east    M4, M6  21.6 um north of the PLOAMu macro
``pb_``                                                      east    M4, M6  by the pin placer, not beside the PLOAMu macro
``scan_in[k]``, ``scan_out[k]``                              south   M5      in the k-th sixteenth of the edge
``scan_en``, ``scan_mode``                                   south   M5      by the pin placer
``VDD``, ``VSS``                                             top     M9      every M9 strap
============================================================ ======= ======= ==========================================

Routing layers
--------------

Signals route on M1 to M7, clocks on M4 to M7, and the ports are on M4 to M6. M8 and M9 carry only the supply.

The top reserves every third M7 track over the whole outline for its buses. The M7 tracks run north-south at x = 0.016 + 0.064k um from the die's west edge, and track k is reserved where k is a multiple of 3. Each reserved track is a routing blockage 0.032 um wide (one wire) over the full die height, drawn at the floorplan from the track grid and kept in every later database. The wires on the two free tracks between two reserved ones keep the minimum spacing to the blockage.

Power grid
----------

======= ======== ========= ======== ==============================================================
Layer   Width    Pitch     Nets     Role
======= ======== ========= ======== ==============================================================
M1, M2  0.018 um rows      both     rails along the cell rows
M5      0.12 um  5.4 um    both     straps, also over the macros, joined to their M4 supply bars
M6      0.288 um 5.4 um    both     straps, ground and power 0.384 um apart
M8      1.6 um   10.8 um   each     one strap a net a pitch, centred over an M6 strap of its net
M9      1.6 um   10.8 um   both     straps, the block's supply pins
======= ======== ========= ======== ==============================================================

M7 carries no strap. M6 and M8 are both horizontal, and pdngen would join an M6 strap to the M8 strap above it with one via as long as the strap, whose M7 bar crosses every reserved track. So ``flow/pdn.tcl`` draws the M6 to M8 stacks itself: every 2.16 um along each M6 strap under an M8 strap of the same net, on the next M7 track that is not reserved, one column of four cuts on V6 and V7. The cuts are 0.032 um at a pitch of 0.078 um, which keeps the cut spacing of the deck, and the M7 pad is one track wide and 0.288 um long. M8 joins M9 with a cut pitch of 0.114 um. M8 and M9 get the resistance per micron that the extraction rules give a wire of minimum width (8.4e-3 and 8.9e-3), which the platform's wire model leaves out. After the stacks, ``check_power_grid`` must find every shape of both nets connected.

Taps are TAPCELL_ASAP7_75t_R, as tap and end cap, every 25 um along each row. Sign-off allows 30 um from any cell to a tap.

Scan
----

After the floorplan, every flop but the synchronizers' first stages (register ``meta`` of ``sync_2ff``) is swapped for SDFHx1_ASAP7_75t_R with its SE pin on ``scan_en``. Synthesis maps the flops to DFFHQN, which has QN only, as SDFH has, so the swap keeps the polarity of every register. A flop with a Q output (DFFHQx4 is barred from synthesis and repair) stops the swap.

After the first global placement the flops are stitched by location. The ``core_clk`` flops are split into 15 columns of equal count, west to east, and the ``ring_clk`` flops form one more. A chain climbs the west half of its column and comes back down the east half, zigzagging in bands of four rows, so both ends lie near its scan ports on the south edge. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` through a buffer that replaces the tie to 0 of the RTL. Each flop feeds QN to the next SI, so a bit is inverted once per flop. The chain order is written to ``build/flow/scan_chains.txt`` for the scan shift simulation. ``repair_design`` then buffers ``scan_en``, which the functional constraints hold by case analysis, into a tree.

Placement
---------

Global placement is timing-driven, with the ports timed against the clock tree still to come, at a target density of 0.62. After the stitch, every endpoint must have a finite slack under the functional constraints, or the flow stops. Then ``repair_design`` and detailed placement follow.

Setup repair (``repair_timing -setup``) comes next, at the slow corner with ideal clocks and placement wires, the scan flops and clock gates in place, and the derates and uncertainty of the constraints. It aims 50 ps past zero, which we keep for the clock tree and the routes still to come. A second detailed placement takes in its changes, and ``check_placement`` must pass. The ``scan_en`` tree is held (do not touch) through the repair. Its nets are constant in functional mode, and without the hold the repair reworked it and left two of its nets with 65 loads, one over the limit of the floorplan check.

The placed design is ``build/flow/3_place.odb`` and ``3_place.def``, the DEF also for the early sign-off run. The stage writes two reports:

* ``3_place_timing.txt``: worst slack and total negative slack before and after the repair, the design area, and the five worst paths of each path group;
* ``3_place_units.txt``: for each instance of the top, its worst slack, its failing endpoints and the two ends of its worst path, for the owners of the RTL.

Flow checks
-----------

CI runs the flow through placement, and these checks stop it:

=========================== ================== ==========================================================================
Check                       Stage              Stops on
=========================== ================== ==========================================================================
constraints                 every stage        a warning of the SDC reader that an object was not found or that a list is empty
macros                      floorplan          a macro not placed, outside the core, off the site and M4 track grid, or overlapping another
supply                      grid, placement    a power or ground pin not on VDD or VSS, or a shape or placed cell of either net cut off from the block pins (``check_power_grid``)
endpoints                   stitch             an endpoint with no finite slack under the functional constraints
legal placement             placement          any fault of ``check_placement``
=========================== ================== ==========================================================================

The constraint check is in ``flow/setup.tcl``, the macro and supply checks in ``flow/check_macros.tcl`` and ``flow/check_supply.tcl``, and the endpoint check at the end of ``flow/scan_stitch.tcl``. ``check_power_grid`` alone cannot see a pin that is on no net, so the supply check first looks at every supply pin.

``make flow_checks_case`` shows each check failing on a bad input and passes only if every case stops with the message expected. The cases are in ``tests/cases/``:

======================== ======================================================================== ==================================================
Case                     Input                                                                    Message
======================== ======================================================================== ==================================================
``unmatched_port``       floorplan stage with ``unmatched_port.sdc``, which names a port          ``port 'in_frame' not found``
                         ``in_frame``
``macro_overlap``        floorplan database with the westmost residue macro moved 3 um west       off the site and M4 track grid, and two overlaps
``supply_open``          grid database with the power pin of one flop taken off VDD               unconnected supply pins, 1 in all
``grid_open``            grid database without the M6 to M8 via stacks of VDD                     ``Check connectivity failed on VDD``
``unconstrained_ring``   stitch stage with ``unconstrained_ring.sdc``, which defines no ring_clk  979 unconstrained endpoints
``cell_off_row``         placed database with one scan flop moved half a row up                   ``detailed placement checks failed``
======================== ======================================================================== ==================================================

Restarts
--------

Each stage depends on a stamp of its inputs, ``build/flow/<stage>.inputs.sha``, rather than on their dates. ``scripts/stamp_inputs.sh`` writes the content hash of every input file (the stage's scripts, ``flow/setup.tcl``, the memory list, the netlist for the floorplan, the constraints) and the settings of the stage (outline, density, platform and layout command), and rewrites the stamp only when a line changes. It prints what changed, so the log tells why a stage runs again. The database of the stage before still counts by its date. Synthesis has a stamp of the same kind in its own folder.

A fresh checkout, which dates every file anew, therefore redoes no stage whose inputs are unchanged. Some limits remain:

* the thread count is not part of any stamp;
* a change of a recipe in ``flow/flow.mk`` redoes no stage, except the picture, whose stamp holds the makefile;
* ``make -n`` lists every stage, because it does not run the stamp rules that would show them current.

Layout picture
--------------

``make flow_picture`` draws ``build/flow/xgtc_rx.png``, 800 pixels wide, from ``3_place.def`` with OpenROAD's ``save_image`` (``flow/picture.tcl``). Standard cells are drawn only where they span a few pixels, so two views are saved at four times the width: the cells, the macros with their obstructions and the pins, and apart from them the M9 supply straps. ImageMagick lays the straps over the cells at 30% and scales the picture down.

First run
---------

The flow ran once on the first synthesis of the full top (``build/synth/xgtc_rx.v``: 103,507 cells, 33,579 registers), with the functional constraints and the trimmed memory list, on 8 threads. The outline is not frozen yet.

================================================ ==========================================
Figure                                           Value
================================================ ==========================================
cell area of the netlist                         18,150 um2
macro area                                       7,384 um2
core                                             291.600 x 182.250 um (53,144 um2)
die                                              295.920 x 186.570 um
utilization at the floorplan                     48.05%
utilization after placement                      54.6%
reassembly row                                   x = 166.75 to 276.78 um
scan flops                                       33,573, and 6 synchronizer first stages kept
chains                                           15 of 2,230 or 2,231 flops, 1 of 111
reserved M7 tracks                               1,542 of 4,624
M6 to M8 via stacks                              4,208
worst setup slack at placement                   -512.6 ps (total -526.3 ns)
run time                                         1 min 47 s (global placement 75 s)
================================================ ==========================================

The netlist holds twice the 9,500 um2 of cells that the plan estimated, so the core is 291.6 x 182.3 um against the 237 x 148 um of the plan. The worst paths start at the skid buffer's head pointer (``u_reasm_lookup.item_head``) and end in the counters of ``u_reg_ring`` and the S4 registers of ``u_reasm_lookup``. Synthesis reported the same start point with -851 ps. Every check of ``make check_floorplan`` passed on this run. Routing, the clock tree and the IR drop of the grid have not been run. At 24 contexts per port the macros are those of 32; a run at 40 contexts per port, with its third bank, has not been made on the block's netlist yet.

Run with setup repair
---------------------

The flow ran again on the same netlist with the checks above, the setup repair and the held ``scan_en`` tree, from an empty results folder on 8 threads (``make -o build/synth/xgtc_rx.v place``). The RTL in the working tree did not elaborate at that time, so synthesis was not run with it. The outline, macros, pins and chains are those of the first run. The figures before the repair are from the stage's timing report and, for the endpoints, the area and the SLVT share, from a separate run of the same steps up to the repair.

================================================ ==================== ====================
Figure                                           before repair        after repair
================================================ ==================== ====================
worst setup slack                                -512.6 ps            -309.7 ps
total negative slack                             -526.3 ns            -328.3 ns
failing endpoints                                1,891                1,535
design area (utilization)                        29,143 um2 (55%)     29,143 um2 (55%)
SLVT share of the cells, taps left out           14.8%                13.8%
================================================ ==================== ====================

The repair rebuilt 2,183 cones of logic, took out 4,223 buffers and put in 3,050, resized 67,385 cells (51,228 of them to another threshold voltage) and added 3 hold buffers. The whole flow took 1 min 28 s, of which global placement took 31 s and the placement stage 41 s (31 s of setup repair). Every check of ``make check_floorplan`` passed, and ``make flow_checks_case`` stopped on all six cases.

The worst paths are logic depth. The skid buffer's head pointer (``u_reasm_lookup.item_head``) still starts the worst path of ``u_reasm_lookup`` (46 gates to ``outstanding``) and of ``u_reg_ring`` (45 gates to a drop counter 94 um away). The header decoders miss by 108 to 246 ps on their first stage, where the syndromes are built from the input flops, and ``u_dec[0]`` is 170 um from its input flop. The clock tree, routing and the IR drop have not been run.

Check
-----

``scripts/check_floorplan.py`` (``make check_floorplan``) reads the floorplan and placed DEFs, the chain order, the LEFs of the cells and of the listed memories, ``flow/setup.tcl`` and the routing limits. It fails on:

* a floorplan utilization more than 1 point from 48%, or an aspect ratio off 1.6 by more than 0.03;
* a macro master outside the memory list or any 256x256 macro, a count that does not make whole banks, a residue pair not MY/R0 face to face on the south edge with a channel of 8 to 14 um, a context macro not in R0 in one column, a row whose centre is not in the east half, a PLOAMu macro not against the east edge in R0 north of the residue pairs, a macro off the grid, outside the core or overlapping another;
* a row within the halo of a macro, a row piece under 14 um, or fewer partial blockages at the pin faces than banks plus two;
* a port on the wrong edge or layer, a clock or reset pin away from the middle of the north edge, ``in_data`` out of byte-lane order, or a supply pin off M9;
* a reserved M7 track without its full-height blockage, an M7 via pad of the supply on a reserved track, or any M7 supply wire;
* other than 16 chains (0 to 14 in ``core_clk``, 15 in ``ring_clk``) on their own ports, a synchronizer first stage in a chain or at its end, core chains that differ by more than 2 flops, a scan flop in no chain or in two, a link not wired as listed (repeaters allowed), or a ``scan_en`` tree that misses a scan flop or drives more than 64 loads from one net;
* a signal layer range in the flow other than M1 up to the top layer of the routing limits.

``make check_floorplan_case`` runs the pin check on ``tests/cases/floorplan_pin_side.def``, a DEF of six ports with ``pb_valid`` on the west edge, and passes only if the check fails on that port.
