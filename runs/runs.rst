Runs
====

Every run below is the layout flow through placement (``make place``) at the slow corner with ideal clocks, scan flops swapped and chains stitched, clock gates, 5% OCV and 30 ps of setup uncertainty. Slacks are the flow's placement estimate, not sign-off figures. Hold, overflow and DRC columns stay empty until the clock tree and routing exist.

===== ============== ============= ========= ============ ============ ======= ========= ==== ================ ========================================
Run   RTL commit     Stage         Cells     WNS (ps)     TNS (ns)     Hold    Overflow  DRC  Cell area (um2)  Note
===== ============== ============= ========= ============ ============ ======= ========= ==== ================ ========================================
P1    before 790485a placement     103,507   -512.6       -526.3       --      --        --   18,150           first synthesis, no setup repair
P2    before 790485a placement     103,507   -309.7       -328.3       --      --        --   18,150           same netlist, setup repair added
P3    8cce98d        placement     113,907   +67.8        0.0          --      --        --   19,046           reworked reassembly and front end
P4    d2559b3        placement     112,232   +75.2        0.0          --      --        --   19,048           front-end and tracker timing fixes
P5    056cb40        placement     128,771   +67.6        0.0          --      --        --   21,439           reassembly with eight write-buffer slots
===== ============== ============= ========= ============ ============ ======= ========= ==== ================ ========================================

Cells are those of the synthesized netlist. Cell area is the synthesized standard-cell area, before the scan swap, taps and repair. The core is 296.8 x 185.5 um in P3 (48.0% at the floorplan, 54.1% after placement).

P1: first placement of the full block
-------------------------------------

The first synthesis of the full top gave 103,507 cells with 33,579 registers, against the plan's estimate of about 50,000 cells and 18,000 flops. Synthesis missed the clock by 656 ps by its own layout estimate and relaxed the whole clock for it. Placement, with no timing repair, read:

::

    worst slack max -512.6
    tns max -526318.9

By unit (``3_place_units.txt``), the worst endpoints were in the register ring's counters (-512.6 ps, fed from reassembly state), the reassembly lookup (-506.9 ps, 1,126 endpoints), PLOAMu capture (-408.8 ps, ``ploam_ready`` fanning out to 70 enables), the burst tracker (-389.2 ps) and the straddled header decoder (-265.6 ps, the 16:1 tail read feeding the syndrome trees).

Fixes that followed: the reassembly moved its beat decision next to the macro read and its residue counts to S6, the ring registers its counter increments before the adders, PLOAMu capture loads its output flops on every cycle that frees the output, the straddled decoder keeps each port's share of the syndromes beside it, and the descriptor queue reads its lane positions one stage ahead.

P2: setup repair at placement
-----------------------------

The same netlist as P1 with ``repair_timing`` (50 ps margin) added to the placement stage. The worst slack went from -512.6 to -309.7 ps and TNS from -526.3 to -328.3 ns, with 1,535 endpoints still failing. The repair reworked the ``scan_en`` buffer tree and left two nets with 65 loads, which the floorplan check caught, so the flow now holds that tree through the repair. The repaired placed netlist was proved equal to its RTL (exit 0, 118 s). The remaining misses were RTL paths, so the next step was RTL work, not flow settings.

P3: after the RTL timing fixes
------------------------------

The RTL at 8cce98d synthesized to 113,907 cells (34,698 registers, 26,269 um2 with macros), with the clock missed by 108 ps by synthesis's own estimate. Placement read:

::

    before setup repair
    worst slack max -63.2
    tns max -1106.2

    after setup repair
    worst slack max 67.8
    tns max 0.0

Every floorplan and scan check passed (utilization 48.07% at the floorplan, 16 chains, 1,569 of 1,569 reserved M7 tracks blocked, no M7 supply wire). SLVT cells are 7.9% of the 124,765 placed standard cells. The trial netlist target, a placed design within 5% of 1.0 GHz, is met at this stage. The cell count stays about twice the plan's estimate, which the plan records.

P4: after the front-end and tracker fixes
-----------------------------------------

The RTL at d2559b3 adds the register ring's registered counter increments, the PLOAMu drain and slot changes, the straddled decoder's per-port syndrome shares, the descriptor lookahead, the trackers' parallel trailer checks, and the resets that the four-state check asked for. It synthesized to 112,232 cells (34,759 registers). This run is the CI run of commit 863b456 on a clean checkout:

::

    before setup repair
    worst slack max -165.0
    tns max -49653.4

    after setup repair
    worst slack max 75.2
    tns max 0.0

No unit has a failing endpoint after the repair. Utilization is 48.01% at the floorplan and 54.05% after placement, and SLVT cells are 9.1% of the 122,310 placed standard cells. The placed netlist was proved equal to the RTL (exit 0), and all 16 scan chains shift correctly. Before the repair, the worst paths are the reassembly lookup, the ``ploam_ready`` buffer tree to the drain flops (-135.6 ps in a run of the same RTL), and the decoders' S1 and S2 paths, which synthesis leaves short because a reassembly path sets its target 90 to 108 ps beyond the clock.

P5: the reassembly that passes every run
----------------------------------------

The RTL at 056cb40 gives the reassembly eight write-buffer slots a bank and an exact table of dropped words, after the testbench showed words dropped and 19 cycles of latency with two slots (design review DR-19). All twelve runs of the testbench pass. The block grew to 128,771 synthesized cells (38,561 registers, 21,439 um2 of standard cells), so the outline, which is not yet frozen, grew to a core of 309.7 x 193.9 um. This run is the CI run of commit 0bb0e38 on a clean checkout:

::

    before setup repair
    worst slack max -146.1
    tns max -23589.6

    after setup repair
    worst slack max 67.6
    tns max 0.0

Utilization is 48.00% at the floorplan and 54.30% after placement, and SLVT cells are 8.0% of the 141,765 placed standard cells. The floorplan and scan checks, the equivalence proof of the placed netlist, the early sign-off and the scan shift simulation passed in the same CI run.
