Integration notes
=================

The chip carries two instances of xgtc_rx, one for each group of 16 PON ports. Each instance is a hard block, closed flat on ASAP7 at 1.0 GHz with seven SRAM macros. The ports, formats and registers are specified in the interface note, and the sizes, floorplan and clocking in the plan. These notes give what the chip must do to place, connect, clock, reset, feed and test the block.

Figures in these notes come from layout R36, built by ``make gds`` at commit fbebbcc (the RTL of 501ce6f, on the outline derived again for it), and from its views (``make views``, ``make views_check`` and ``make views_compare``), unless another run is named. The pin table and the layout picture come from R36 too. The whole sign-off S15 judged R37, rebuilt from a clean clone of fbebbcc, whose final DEF is byte for byte R36's (sha256), and the static drop below is S15's. Release 1.0's notes, with the figures of its layouts R12 to R14, are in the tree at 46005ba.

Views
-----

``make views`` writes every view from the final database into ``build/views/``, and ``make signoff`` runs it after the sign-off. None of them is committed.

=============================== ===================================================================================
File                            Content
=============================== ===================================================================================
``xgtc_rx.gds``                 the merged final GDS. The three SRAM masters are empty cells, because the kit ships only their abstracts, as in the platform's own flow. The chip's GDS merge must supply the memories' layouts.
``xgtc_rx.lef``                 the abstract: die, pins as placed, supply pins on the M9 straps, obstructions on M1 to M6 and M8, and on M7 only the block's own shapes
``lib/xgtc_rx_func_ss.lib``     timing model, functional mode, at SS, TT and FF (``_tt``, ``_ff``)
``lib/xgtc_rx_shift_ss.lib``    timing model, scan shift mode, at SS, TT and FF
``xgtc_rx.v``                   final netlist without taps, decaps and fill, for simulation and timing
``xgtc_rx_physical.v``          final netlist with taps, decaps, fill and the supply connections, for LVS and power
``xgtc_rx.spef``                parasitics of the final routes. The kit has one set of extraction rules, so this one file serves SS, TT and FF.
``xgtc_rx_func.sdc``            the block's constraints by mode, with every exception and its reason, for the chip
``xgtc_rx_shift.sdc``
=============================== ===================================================================================

``make views_check`` holds the LEF to the final DEF (size, pin names, edges, layers and shapes, obstructions) and to the M7 reservation, and the ports of the six timing models and both netlists to the LEF's pins. On R36 all 14 of its checks pass. ``make views_check_case`` shows it failing on an abstract with M7 obstructed over the whole die, on one with a pin moved to another edge, and on a model whose ports differ.

Instances and placement
-----------------------

Both instances are placed in R0. The LEF has no SYMMETRY statement, so R0 is the only legal orientation. An instance in R0 whose origin lies on a 0.192 um grid in x and y has every pin on a track of its layer and its reserved M7 tracks on the chip's M7 tracks, provided that the chip's tracks keep the platform's offsets from the chip's origin. The pin table below gives the grids.

A mirrored copy cannot keep everything on track. Mirroring takes a grid that starts at offset c to one that starts at the die's width or height less c, and since the M4 and M5 tracks start at 0.012 um and the M6 and M7 tracks at 0.016 um, the grids move by different amounts:

- mirrored about the y axis (MY), the north and south pins need an x origin of 0.024 + 0.048k um and the reserved M7 tracks one of 0.080 + 0.192k um, which no origin meets;
- mirrored about the x axis (MX), the west and east pins on M4 need a y origin of 0.018 + 0.048k um and those on M6 one of 0.058 + 0.064k um, which no origin meets either;
- R180 has both faults.

A mirrored copy would therefore need its pins moved to grids that map onto themselves, which is a change to the block's pin placement.

Pins
----

.. include:: pins.rst

The table is written from the final DEF by ``scripts/pin_table.py`` (``make pin_table``). The input words enter on the west edge in byte-lane order, even bits of ``in_data`` on M4 and odd ones on M6. The packet buffer and PLOAMu ports leave on the east edge, and descriptors, DBRu reports, ring, clocks and resets are on the north edge. The south edge carries only the scan ports.

In the LEF, M4, M5 and M6 are open within one pitch around each pin and out to the die edge, so that the chip can reach the pin. Everything else on M1 to M6 and M8 is obstructed.

M7 tracks run north-south at x = 0.016 + 0.064k um from the die's west edge. Every third one, x = 0.016 + 0.192m um for m = 0 to 1,795, is free over the whole height of the die for the chip's buses: the block has no metal there, and the LEF has no obstruction or pin on it. On R36, ``make check_final`` found none of the 154,756 M7 and via shapes of the final DEF and none of the M7 metal of the GDS on a reserved track. The block's own M7 wires and the M7 pads of its supply via stacks lie on the two tracks between, and the LEF obstructs each of them exactly (23,156 rectangles on R36), with no margin, so a chip wire on a reserved track keeps the minimum spacing to them.

Connections
-----------

- The FEC neighbour sends at most one word per cycle and cannot be stalled. Traffic beyond the arrival model of the interface note can lose words, which the block counts and marks with ``pb_err``.
- All descriptors of a burst must reach ``bwm_*`` before the burst's first word. The DBA block sends a port's descriptor only while that port's bit of ``bwm_room`` is high, and fills each burst's due time from ``bwm_time`` with the ONU's timing tolerance added, so that a burst that never arrives is retired.
- The register ring master sends one request at a time, waits for its response and sends no other frame while the request is outstanding.
- Software writes every port base, and every context of the block, after power-up. Both are kept over a core reset and are unknown after power-up. Each context is written first with its enable low, its handle and ONU-ID, and then the contexts in use are enabled, since a write that leaves an enabled context enabled changes nothing. The enable that the lookup acts on has no reset while a ring read returns the table's row, so a context never written can pass or discard frames whatever a read of it returns.
- Port budgets count from the mean clock arrival at the block's registers. Inputs on the west edge have 400 ps of input delay, descriptors 450 ps, north outputs 450 ps, east outputs 550 ps, ``pb_credit`` and ``ploam_ready`` 500 ps, and ring ports 4 ns.

Clocks
------

The port budgets count from the mean arrival of the clock at the block's registers, so the chip balances its tree to the block's insertion delay. The figures below are the earliest and latest arrival at the register clock pins, with the 5% early and late derates of the constraints. They were measured on the final database with its SPEF, one corner a session (``build/views/lib/xgtc_rx_func_*_clocks.txt``). A clock gate's own clock input is early by design and is not counted.

============ ======== ================= ================= ================= ==================
Clock        Corner   Flops (ps)        Macros (ps)       All sinks (ps)    Model's arcs (ps)
============ ======== ================= ================= ================= ==================
``core_clk`` SS       294.8 to 393.5    314.9 to 377.9    294.8 to 393.5    310.3 to 374.7
``core_clk`` TT       222.9 to 298.0    238.7 to 286.9    222.9 to 298.0    234.7 to 283.9
``core_clk`` FF       179.8 to 246.2    195.6 to 236.4    179.8 to 246.2    189.2 to 234.5
``ring_clk`` SS       92.9 to 110.1     none              92.9 to 110.1     97.8 to 104.9
``ring_clk`` TT       73.7 to 87.6      none              73.7 to 87.6      77.6 to 83.4
``ring_clk`` FF       62.9 to 74.9      none              62.9 to 74.9      66.2 to 71.3
============ ======== ================= ================= ================= ==================

``core_clk`` reaches 49,344 flops and the 7 macros, ``ring_clk`` 114 flops.

Each macro clock pin has a buffer of its own, tapped on the register tree where its arrival meets the flops' mean, so the macros arrive inside the flops' spread at every corner. Their arrival rests on the load of their clock pins, which comes from the SRAMs' typical-only views. The macro columns are therefore estimates. The last column is the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the functional models for a rising clock at zero transition. The layout tool computes them itself, and they lie inside the measured spread.

``core_clk`` and ``ring_clk`` are asynchronous, and every crossing inside the block is synchronized, so the chip needs no phase relation between them.

Timing models
-------------

Each model is written in a session of its own with one corner's libraries loaded and that corner's parasitics read. With several corners in one session, every model would get the slow corner's clock-to-output. The constraints are the mode's own, less ``set_driving_cell``, which the model would otherwise count into every arc from an input, the clock ports' included. The setup and hold arcs carry the constraints' derates (5% early and late on cells and wires, and 10% on the SRAM macros, which have one typical view for every corner). The layout tool leaves the derates out of the clock-to-output and clock tree arcs, so the chip must put a cell derate of 0.95 early and 1.05 late on the block's instances, as its own 5% OCV derate does where it covers every cell. Clock uncertainty is in no arc, and the chip adds its own.

Setup, hold and clock-to-output arcs count from the clock edge at the block's clock pin and include the block's clock tree. The chip must time the block with propagated clocks: with ideal clocks the timer drops the model's clock tree delay, and in a trial session on R6 rebuilt ``pb_valid`` then read 134.6 ps of clock-to-output at SS against 574.1 ps with propagated clocks.

We write models for the shift mode as well as the functional one, because the chip's test controller drives ``scan_in`` and ``scan_en`` and takes ``scan_out`` through chip wiring at 100 MHz, and the chip must time those paths. The functional model holds ``scan_en`` at 0 and has no arc for it. The shift model leaves ``scan_en`` free, so that its setup and hold against both clocks, for the step from shift to capture, are in the model.

``make views_compare`` times a few ports of the functional model alone and the same paths on the final layout with its SPEF, with every port delay at 0 against its clock, no uncertainty, no input transition and a load of 4 fF, both in OpenROAD. Setup and hold are the times at the pin from the clock edge at the clock pin, and clock-to-output is the arrival at the pin. The figures in ps, from R36:

================== ============ ==================== ======== ========= ============= ======== ========= =============
Port               Clock        Arc                  SS model SS layout SS difference FF model FF layout FF difference
================== ============ ==================== ======== ========= ============= ======== ========= =============
``in_valid``       ``core_clk`` setup                -100.1   -100.2    +0.1          -93.1    -93.1     +0.0
``in_valid``       ``core_clk`` hold                 224.6    224.5     +0.1          159.4    159.3     +0.1
``in_data[0]``     ``core_clk`` setup                -149.9   -149.9    +0.0          -117.8   -117.9    +0.1
``in_data[0]``     ``core_clk`` hold                 249.2    249.1     +0.1          178.1    178.1     +0.0
``bwm_valid``      ``core_clk`` setup                -0.7     -0.7      +0.0          -37.9    -38.0     +0.1
``bwm_valid``      ``core_clk`` hold                 248.2    248.1     +0.1          166.7    166.7     +0.0
``pb_credit``      ``core_clk`` setup                -65.2    -65.1     -0.1          -79.5    -79.7     +0.2
``pb_credit``      ``core_clk`` hold                 189.1    188.9     +0.2          142.9    143.0     -0.1
``ploam_ready``    ``core_clk`` setup                -15.3    -33.1     +17.8         -27.5    -35.1     +7.6
``ploam_ready``    ``core_clk`` hold                 260.4    260.3     +0.1          167.1    167.1     +0.0
``ring_in_valid``  ``ring_clk`` setup                602.5    602.3     +0.2          268.6    268.2     +0.4
``ring_in_valid``  ``ring_clk`` hold                 -44.5    -44.5     +0.0          1.2      1.2       +0.0
``pb_valid``       ``core_clk`` clock to output, max 622.7    654.0     -31.3         353.4    371.1     -17.7
``pb_valid``       ``core_clk`` clock to output, min 600.7    571.2     +29.5         339.9    323.3     +16.6
``pb_data[255]``   ``core_clk`` clock to output, max 519.8    545.6     -25.8         292.4    307.0     -14.6
``pb_data[255]``   ``core_clk`` clock to output, min 477.0    453.3     +23.7         276.3    262.7     +13.6
``bwm_ready``      ``core_clk`` clock to output, max 619.9    650.4     -30.5         341.2    358.1     -16.9
``bwm_ready``      ``core_clk`` clock to output, min 581.2    552.1     +29.1         323.7    307.6     +16.1
``ring_out_valid`` ``ring_clk`` clock to output, max 332.3    349.1     -16.8         176.9    185.7     -8.8
``ring_out_valid`` ``ring_clk`` clock to output, min 297.9    283.2     +14.7         167.2    158.9     +8.3
================== ============ ==================== ======== ========= ============= ======== ========= =============

Setup and hold agree within 0.4 ps, but for the setup of ``ploam_ready`` (17.8 ps at SS, 7.6 ps at FF), where the model asks for the earlier arrival and so errs on the safe side. The clock-to-output arcs are about 5% short on the late side and 5% long on the early side, up to 31.3 ps at SS, because they carry no derate. With the cell derate of 0.95 and 1.05 on the model instance, the same script finds them within 0.5 ps of the layout at both corners. The clock-to-output of ``pb_valid`` and ``bwm_ready`` at SS is about 150 ps longer than on R23 (654.0 and 650.4 ps against 500.1 and 530.2 ps on the layout); it stays within their port budgets in the flow's timing of R36, and we have not traced it.

On R13 of release 1.0 the same kind of difference on ``ploam_ready`` was traced by hand to the timers, not to the model: the layout tool, which writes the model, timed one OA332x2 gate on the latest path 6.4 ps slower than OpenROAD 26Q2, which the script uses unless ``TIMER`` names another, and with the layout tool's timer on both sides the compare agreed within 1.2 ps. We did not trace the differences on R36.

The model session links the wrapper against the LEF abstract, so OpenROAD reads the LEF, and the layout session reads the chip's SDC, which needs none of sign-off's own SDC procedures.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must be held low for at least 4 ``ring_clk`` cycles (40 ns) with both clocks running. The interface note's section on clocks and resets gives the behaviour in full. In short:

- A core reset alone empties every pipeline, queue and open context, the descriptor queues, the DBRu report FIFO and the PLOAMu message slots, sets resync on every context, sets the credit counter to 8 and clears the counters. Provisioning (port bases, context handles and enables) is kept. Input words are taken from the third ``core_clk`` edge after ``core_rst_n`` rises, and ``bwm_ready`` rises one cycle later.
- A ring reset alone aborts the ring frame in progress and leaves the traffic running. A request whose execution had started may or may not take effect and gets no answer, and no stale request is executed afterwards.
- During a core reset ``bwm_ready``, ``pb_valid``, ``ploam_valid`` and ``dbru_valid`` are low and ``pb_credit`` is ignored. During a ring reset ``ring_out_valid`` is low.

Two neighbours must be reset with ``core_rst_n``:

- the packet buffer manager's receive side (design review, DR-11). Credits that it returns while the block is in reset are lost, and after the reset the block starts with 8 credits, so a packet buffer that kept its state would be overrun;
- the PLOAMu consumer. A core reset withdraws a PLOAMu beat that is being presented: ``ploam_valid`` falls and the message never gets ``ploam_last``. A consumer that is not reset would join the beats it has taken to the port's next message.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and running north-south over the full core height: VSS at x = 3.36 + 10.8k um and VDD at x = 8.76 + 10.8k um, 31 straps each, from the die's west edge. They cross the block's east-west M8 straps, and the grid goes down through the M6 and M5 straps to the M1 and M2 rails. On M7 the grid has only the via stacks between M6 and M8, on unreserved tracks.

The static IR-drop figure assumes the chip's feed model of the plan: a flip-chip bump array over the block at a pitch of 40 um in both directions, centred on the block, with power and ground bumps in a checkerboard, each bump on a 16 um pad joined to the M9 straps of its net beneath. The analysis takes three feed points on each strap under each pad (on R36, 99 on VDD and 117 on VSS under 24 bumps of each net; on R24, 88 and 96, since the VDD straps ended short of the points of the northmost pads), and the macros draw the specification's powers (8 mW for each 256x128, 5 mW for each 256x64 and 3 mW for the 128x64).

The chip's grid adds its own drop to the block's, and the 3% limit a rail covers both.

===== ========================== ============================
Rail  Block's drop (S15 on R37)  Left for the chip
===== ========================== ============================
VDD   2.96% (20.7 mV)            0.04% (0.3 mV)
VSS   2.33% (16.3 mV)            0.67% (4.7 mV)
===== ========================== ============================

The drops are at TT (0.7 V) with the workload's activity. The macros' share rests on the specification's assumed powers, not on a model, so the figures are estimates. They come from the whole sign-off S15 on run R37. The worst point of both rails is the PLOAMu macro on the east edge. S14 on R24 read 2.97% and 2.91% on the outline before, S12 on R19 2.40% and 2.67%, and release 1.0's S8 on R13 2.59% and 2.54%. The block leaves the chip's grid almost none of the 3% on VDD: a chip grid that adds more than 0.3 mV on VDD or 4.7 mV on VSS at the block's bumps breaks the limit, unless the block's grid is strengthened near its east edge, which has not been done. A sparser bump array or smaller pads raise the block's drop.

Scan
----

The block has full scan in 16 chains, stitched by location after placement. Shift mode holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 100 MHz. Each flop feeds QN to the next scan input, so a bit is inverted once per flop.

======== ============ ======================================= ===================
Chains   Clock        Ports                                   Length (flops)
======== ============ ======================================= ===================
0 to 14  ``core_clk`` ``scan_in[k]`` to ``scan_out[k]``       3,289 or 3,290
15       ``ring_clk`` ``scan_in[15]`` to ``scan_out[15]``     111
======== ============ ======================================= ===================

The lengths are those of ``build/flow/scan_chains.txt``. A full load takes 3,290 shift cycles, 32.9 us at 100 MHz.

``scan_en`` drives a buffer tree to every scan flop and to the test enable of every clock gate. Both modes hold it constant, so the sign-off times no path from it. The shift model gives its setup and hold at the pin, from the clock edge at the clock pin, at zero input transition, the larger of the rising and falling figures (R36):

============ ======== ============== =============
Clock        Corner   Setup (ps)     Hold (ps)
============ ======== ============== =============
``core_clk`` SS       1,269          389
``core_clk`` TT       855            293
``core_clk`` FF       625            242
``ring_clk`` SS       812            -248
``ring_clk`` TT       537            -154
``ring_clk`` FF       388            -99
============ ======== ============== =============

A change of ``scan_en`` must reach the pin at least the setup figure before the next clock edge at the block's clock pin, and no sooner than the hold figure after the edge before it. At 100 MHz and SS that leaves about 8.7 ns of the 10 ns period for the chip's own ``scan_en`` path. ``scan_mode`` is read by no logic in the block.

Estimates
---------

These rest on the SRAMs' abstract, typical-only models, and their figures are estimates:

- the macro clock arrivals in the clock table, through the macros' clock pin loads;
- the timing models wherever a path meets a macro, since one typical view stands in for SS, TT and FF with a 10% derate. No port arc passes through a macro, because every input is captured in a flop and every output is driven by one;
- the IR-drop figures, which take the specification's macro powers;
- the GDS, in which the macros are empty cells.
