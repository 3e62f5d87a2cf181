Runs
====

Runs P1 to P5 are the layout flow through placement (``make place``) at the slow corner with ideal clocks, scan flops swapped and chains stitched, clock gates, 5% OCV and 30 ps of setup uncertainty. Runs R1 to R12 go on to GDS (``make gds``): clock tree, global and detailed route, the ECO stage from R7d on, and fillers, at the slow and fast corners. Slacks in the table are the flow's own (placement estimate for P runs, its extraction of the final routes for R runs), not sign-off figures. Overflow counts global-route edges over their full capacity, and DRC counts the router's markers.

===== ============== ============= ========= ============ ============ ======= ========= ==== ================ ========================================
Run   RTL commit     Stage         Cells     WNS (ps)     TNS (ns)     Hold    Overflow  DRC  Cell area (um2)  Note
===== ============== ============= ========= ============ ============ ======= ========= ==== ================ ========================================
P1    before 790485a placement     103,507   -512.6       -526.3       --      --        --   18,150           first synthesis, no setup repair
P2    before 790485a placement     103,507   -309.7       -328.3       --      --        --   18,150           same netlist, setup repair added
P3    8cce98d        placement     113,907   +67.8        0.0          --      --        --   19,046           reworked reassembly and front end
P4    d2559b3        placement     112,232   +75.2        0.0          --      --        --   19,048           front-end and tracker timing fixes
P5    056cb40        placement     128,771   +67.6        0.0          --      --        --   21,439           reassembly with eight write-buffer slots
R1    056cb40        route         128,771   +61.5        0.0          +5.7    0         1    21,439           context macros stacked flush
R2    056cb40        GDS           128,771   +50.9        0.0          +9.3    0         0    21,439           context macros 2.16 um apart; sign-off S1
R3    c6ece96        GDS           146,766   +27.8        0.0          +8.0    0         0    25,202           frozen RTL and outline; sign-off S2
R4    c6ece96        GDS           146,766   +41.1        0.0          +9.3    0         0    25,202           R3 without the tree's skew bound
R5    24455ac        GDS           146,802   +38.6        0.0          +5.2    0         0    25,216           input buffers; clock slew missed at one leaf
R6    24455ac        GDS           146,802   +30.8        0.0          +8.3    0         0    25,216           one macro a leaf; sign-off S3
R6c   24455ac        GDS           146,802   +30.8        0.0          +8.3    0         0    25,216           R6 layout; sign-off routing passes
R7a   24455ac        GDS           146,802   +38.1        0.0          +9.4    0         0    25,216           macro buffers at their pins, tree held
R7b   24455ac        GDS           146,802   +37.2        0.0          +9.5    0         0    25,216           macro buffers at their tap points
R7c   24455ac        clock tree    146,802   --           --           --      --        --   25,216           taps kept off register nets
R7d   24455ac        GDS           146,802   +26.5        0.0          +5.7    0         0    25,216           R7b with extraction-rule estimates
R8    de1432e        GDS           147,307   +32.7        0.0          +9.2    0         0    25,325           RTL for DR-25 to DR-40, R6's flow
R9    de1432e        GDS           147,307   +26.5        0.0          +9.3    0         0    25,325           R7d's flow; sign-off S5
R10   e579938        GDS           147,526   +36.5        0.0          +5.6    0         0    25,503           R9's flow; sign-off S6, stopped
R11   2387983        GDS           147,002   +32.3        0.0          +9.0    0         0    25,477           R9's flow; sign-off S7, stopped
R12   2387983        GDS           147,002   +43.0        0.0          +6.1    0         0    25,477           input port nets held (e0df264)
C1    24455ac        placement     146,802   +76.2        0.0          --      --        --   25,216           CI of f5027de on a clean clone: 8 of 8 steps pass in 39.1 min beside other jobs
C2    e579938        placement     147,526   +51.1        0.0          --      --        --   25,343           CI of e579938 on a clean clone: 8 of 8 steps pass in 38.0 min on 10 threads beside S5
C3    2387983        placement     147,002   +45.6        0.0          --      --        --   25,477           CI of 310889d on a clean clone: 8 of 8 steps pass in 37.5 min on 10 threads beside other jobs
C4    2387983        placement     147,002   +45.6        0.0          --      --        --   25,477           CI of f9a50eb on a clean clone: 8 of 8 steps pass in 18.4 min on 15 threads, machine otherwise idle
===== ============== ============= ========= ============ ============ ======= ========= ==== ================ ========================================

Cells are those of the synthesized netlist. Cell area is the synthesized standard-cell area, before the scan swap, taps and repair. The core is 296.8 x 185.5 um in P3 (48.0% at the floorplan, 54.1% after placement), 309.7 x 193.9 um in P5, R1 and R2, and 329.184 x 206.010 um, frozen, from R3 on.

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

R1 and R2: first routed design
------------------------------

The clock tree, routing and final stages were added to the flow and run on the RTL of P5. Both trees use low-Vt buffers with clock wires estimated on M5, and the macros are taken off the clock net before the tree is built and hung on a leaf of the register tree afterwards. Global route (a quarter of each layer held back) ended with 55 edges over the adjusted capacity and none over the full one. Detailed route on M2 to M7 left one marker:

::

    violation type: Short
        srcs: net:u_reasm_lookup.g_bank\[1\].g_b1.u_ctx_b1._002_ net:VSS
        bbox = (184.9440, 44.2080) - (184.9690, 44.2320) on Layer M4

The net is ``rd_out[0]`` of the upper context macro, whose pin lies 0.048 um above its lower edge. With the two context macros stacked flush, the pin sat against the M4 supply bar along the top of the lower macro. R2 stands them 2.16 um apart, and routed with no marker. The router's repair on its own extraction then read +51.2 ps of setup and +9.3 ps of hold, and the final stage's extraction +50.9 and +9.3 ps, TNS 0 at both corners.

The whole sign-off ran on R2 as S1 (see below) until it was stopped for R3.

R3: frozen RTL
--------------

The RTL at c6ece96 holds the fixes of the second review of the plan, and the outline is frozen at what 48% gives for its netlist. It synthesized to 146,766 cells (46,907 registers), and placement read -140.6 ps before repair and +23.3 ps after. A first route of this RTL on the unfrozen outline, with the macros hung on their nearest leaf, routed with no marker at +34.5 ps. In R3 each macro joins the leaf whose edge is nearest the median leaf, and the tree builder's skew is bounded at 40 ps. The clock tree stage read +1.5 ps and +9.9 ps after its repair, global route +23.3 and +10.0 ps with 26 edges over the adjusted capacity and none over the full one, and detailed route left no marker:

::

    final, extracted, slow and fast corners
    worst slack max 27.8
    tns max 0.0
    worst slack min 8.0
    tns min 0.0

Flow stage times on the shared machine at 8 threads: synthesis 3 minutes, floorplan to placement 2 to 7, clock tree 2 to 5, global route 2, detailed route with repair 2 to 8, final and GDS merge 4.

The project's clock-tree check (``make check_final``) reads the final DEF and SPEF at the slow corner. Over 46,793 flops and 7 macro clock pins of ``core_clk``:

::

    clock_tree: INFO core_clk sinks: 46793 flops at 417.7 to 523.0 ps, 7 macro clock pins at 480.3 to 532.5 ps
    clock_tree: FAIL core_clk skew: 114.8 ps over 46800 sinks (at most 80 ps)
    clock_tree: FAIL core_clk insertion delay: 417.7 to 532.5 ps (at most 500 ps)

The tree builder reported 412.1 to 446.3 ps (34.1 ps of skew) on its own estimate, so about 80 ps of spread comes in later, through the repairs after the tree and the routing of the clock nets. The macros, hung on leaves after the tree was built, end latest. ``ring_clk`` passes (2.5 ps, 135 to 138 ps). Every other own check passed on R3: starting utilization 48.05%, SLVT 7.65% of 204,512 standard cells, the M7 reservation in the DEF (0 of 147,258 shapes on 1,737 reserved tracks) and in the GDS, no 256x256 macro in any netlist, DEF or GDS, pin sides and macro placement, the scan shift through all 16 chains of the final netlist and the four-state reset check of the final netlist.

R4: the tree without its skew bound
-----------------------------------

R4 repeats R3 from placement without the tree builder's skew bound of 40 ps. The tree came out earlier and as even (343.5 to 382.5 ps, 39.0 ps), and the routed design read +41.1 ps of setup and +9.3 ps of hold with no marker. After routing, though, the flops spread over 347.2 to 481.8 ps and the macros over 402.7 to 508.0 ps, 160.8 ps of skew, so R3 stays the design of record. Both runs show that the spread grows after the tree is built. The next attempt keeps the tree out of the timing repairs and routes the clock nets ahead of the signals.

S2: the whole sign-off of R3
----------------------------

``signoff run signoff/xgtc_rx.toml -j 6`` ran on R3 for 110 minutes, beside other work, and was stopped once R6 was ready, before its DRC, routing, clock, mutant and constraint checks had reported. What it reported:

::

    PASS  size         2 of 2 items passed, 123 s
    PASS  structure    7 of 7 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  crossings    7 of 7 items passed, 820 s
    PASS  equiv        6 of 6 items passed, 1156 s
    PASS  lvs          7 of 7 items passed, 3669 s
    PASS  rtl          7 of 7 items passed, 4131 s
    FAIL  electrical   12 of 13 items passed, 5373 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: bwm_data[60], bwm_data[61], bwm_data[62], bwm_valid, ploam_ready
    PASS  slack        36 of 36 items passed, 5407 s
    PASS  gatesim      24 of 24 items passed, 5426 s
    PASS  power        4 of 4 items passed, 5833 s
    FAIL  ir           1 of 2 items passed, 6608 s
            fail drop/VDD: 3.2957 % (at most 3), 23.1 mV at u_ploam_capture.u_ploam.u_macro (322.856, 105.84)

Design, placement, grid, bench, macros, parasitics and corners passed too. Setup and hold pass in both modes at every corner on signoff's own extraction. The first run, S1 on R2, had stopped at two configuration faults that S2 no longer shows: the crossings had no entries, and the reserved descriptor bits and ``scan_mode`` were not listed as unread inputs.

The three inputs of the electrical miss drive gates ahead of their flops (the room bits and the PLOAMu drain), which the specification now says, so placement buffers every input at its pin from R5 on. The IR-drop miss sat on the east edge, where the bump array, counted from the die's corner, left 33 um without a bump column. The feed model now centres the array on the block, as the integration notes ask of the chip.

R5 and R6: the last RTL change and the input buffers
----------------------------------------------------

The RTL at 24455ac fixes the drop table's merge of two dropped words (found by the directed test drop_merge), and grew the netlist by 36 cells within the frozen outline. Placement with its input buffers read -228.1 ps before repair and +76.2 ps after. R5 routed clean at +38.6 ps, but the final report showed 13 flops over the clock slew limit (339 ps against 320), all on one leaf that carried three residue macros. From R6 each leaf takes one macro at most, and the final report shows no slew, capacitance or fanout miss:

::

    final, extracted, slow and fast corners
    worst slack max 30.8
    tns max 0.0
    worst slack min 8.3
    tns min 0.0

S3: the whole sign-off of R6
----------------------------

``signoff run signoff/xgtc_rx.toml -j 8`` started on R6 at commit 26afdb7, with the feed points of the centred bump array. At the time of this record it had reported the following, after 106 minutes:

::

    PASS  size         2 of 2 items passed, 124 s
    PASS  structure    7 of 7 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  crossings    7 of 7 items passed, 1006 s
    PASS  equiv        6 of 6 items passed, 1312 s
    PASS  lvs          7 of 7 items passed, 2092 s
    PASS  gatesim      24 of 24 items passed, 4579 s
    PASS  electrical   13 of 13 items passed, 5212 s
    PASS  slack        36 of 36 items passed, 5245 s
    PASS  rtl          7 of 7 items passed, 5265 s
    PASS  power        4 of 4 items passed, 5454 s
    PASS  ir           2 of 2 items passed, 6175 s
    PASS  drc          3 of 3 items passed, 6220 s
    PASS  mutants      2 of 2 items passed, 6373 s

The IR-drop log reads 2.57% (18.0 mV) on VDD and 2.53% (17.7 mV) on VSS, fed at the 104 and 88 points of the centred bump array.

Design, placement, bench, grid, macros, parasitics and corners passed too. The input buffers cleared the electrical miss of S2, and setup and hold pass in both modes at every corner. The routing, clock, constraint and goal checks had not reported yet. The cells' own power in power/instances.tsv sums to 42.4 mW at TT, before the macros' 45 mW. The own checks of R6 are in the R5 and R6 record and the README: all pass but the clock skew.

R7a to R7d: macros on buffers of their own
------------------------------------------

Run R6 was rebuilt from placement with the scripts of the time, and gave the same layout figures. Its clock tree at the clock-tree stage, measured by ``scripts/report_clock_tree.tcl`` on the stage's DEF and placement estimates, already showed the miss:

::

    INFO core_clk sinks: 46793 flops at 389.7 to 450.2 ps, 7 macro clock pins at 454.8 to 546.6 ps
    FAIL core_clk skew: 156.9 ps over 46800 sinks (at most 80 ps), earliest u_bwm_queue.intake[57]$_DFF_P_/CLK,
         latest u_reasm_lookup.g_bank[0].g_b0.u_res_b0_hi.u_macro/clk

Before the macros joined the tree, its flops spread over 389.8 to 424.9 ps (mean 408.7 ps). Each macro clock pin (25 fF) then slowed the leaf that had been chosen for it, and the leaf's flops with it, up to 450 ps, while the macros came out 46 to 138 ps after the mean. The tree itself was never changed after the clock-tree stage: the clock cells of R6 have the same masters in the final database as at the tree, and only 52 of them moved, by legalization. The spread therefore comes from the hanging of the macros, and from routing, which moved the mean about 11 ps earlier and widened the flops to 374.5 to 446.3 ps.

From R7a each macro clock pin gets a buffer of its own, picked with its tap point so that the macro arrives at the mean of the flops, and every clock buffer and inverter is marked dont_touch once the macros are on. Each pick is timed on the stage's estimates and picked again if the macro is more than 2 to 3 ps from the mean. The runs differ in where the buffer stands and how wires are estimated:

- R7a puts the buffer at the macro pin, so the tapped tree net reaches it. Its final skew is 56.1 ps (below), but the wires to the residue macros slowed the tapped nets, and the latest flops reached 443.5 ps at the tree stage.
- R7b puts the buffer at its tap point, where it adds one input pin to the tree. At the tree stage the flops stayed at 389.8 to 425.2 ps and the macros at 399.7 to 420.5 ps (35.4 ps), but after routing the residue macros arrived at 353.8 to 378.1 ps. The placement estimate had priced the new macro nets at about twice their routed delay. ``clknet_macro_2``, about 100 um from its tap to ``u_res_b0_hi``, took 85.6 ps estimated and 37.1 ps extracted, so the macro arrived 45 ps before the mean of the flops.
- R7c puts the buffer at the pin again and keeps taps off nets that drive registers. The wires to the macros still loaded the tapped nets (``clknet_8_14__f_core_clk`` reached 32.1 fF and a 45.5 ps slew), and the flops under it reached 441.2 ps, so it was judged at the tree stage (51.4 ps) and not routed.
- R7d is R7b with the clock-tree stage's estimates taken from the extraction rules. On the R7b database those estimates put the seven macros within 4.5 ps of the final extraction, against up to 62 ps with the plain estimate.

The clock-tree stage of R7d read:

::

    core_clk flops: 46793, mean arrival 417.6 ps, 396.6 to 435.2 ps
    u_ploam_capture.u_ploam.u_macro/clk on clkbuf_macro_0 (BUFx4_ASAP7_75t_L) from clknet_7_8_0_core_clk, 415.6 ps (-2.0 ps from the mean)
    u_reasm_lookup.g_bank\[0\].g_b0.u_ctx_b0.u_macro/clk on clkbuf_macro_1 (BUFx16f_ASAP7_75t_L) from clknet_8_0__f_core_clk, 429.2 ps (+11.6 ps from the mean)
    ...
    clock tree cells held: 4768

Two macros did not reach the tolerance in eight picks (+11.6 and +5.7 ps), but all seven lie inside the spread of the flops, which now sets the skew. The figures below are from the router's timer reading each run's own parasitics, the same arrivals that ``scripts/report_clock_tree.tcl`` reads (the two agree within 0.1 ps on R6, R7a and R7d):

======= ========================= ========================= ========================= =========================
Run     Flops, tree stage (ps)    Macros, tree stage (ps)   Flops, final (ps)         Macros, final (ps)
======= ========================= ========================= ========================= =========================
R6      389.8 to 450.3            454.8 to 546.7            374.5 to 446.3            436.7 to 481.5
R7a     389.8 to 443.5            408.3 to 434.6            375.8 to 431.8            398.9 to 423.0
R7b     389.8 to 425.2            399.7 to 420.5            376.2 to 425.7            353.8 to 405.7
R7c     389.8 to 441.2            406.8 to 432.5            not routed                not routed
R7d     396.6 to 435.3            414.4 to 429.1            395.7 to 442.6            415.2 to 427.2
======= ========================= ========================= ========================= =========================

That gives a skew over flops and macros of 107.0 ps in R6, 56.1 ps in R7a, 71.9 ps in R7b and 46.9 ps in R7d on the final extraction. The tree stage of R7d was estimated with the extraction rules, and the other runs' with the plain estimate. ``make check_final`` on R7a read:

::

    clock_tree: INFO core_clk sinks: 46793 flops at 375.7 to 431.8 ps, 7 macro clock pins at 398.9 to 423.0 ps
    clock_tree: PASS core_clk skew: 56.1 ps over 46800 sinks (at most 80 ps), earliest u_boundary_tracker.s3_seg[58]$_DFF_P_/CLK, latest u_reasm_merge.port_copy[44]$_DFF_P_/CLK
    clock_tree: PASS core_clk insertion delay: 375.7 to 431.8 ps (at most 500 ps)

``make check_final`` on R7d read, with the other six checks passing too:

::

    clock_tree: INFO core_clk sinks: 46793 flops at 395.8 to 442.7 ps, 7 macro clock pins at 415.2 to 427.1 ps
    clock_tree: PASS core_clk skew: 46.9 ps over 46800 sinks (at most 80 ps), earliest u_reasm_merge.g_open[14].copy[65]$_DFFE_PP_/CLK, latest u_bwm_queue.staged_upper[20]$_DFF_P_/CLK
    clock_tree: PASS core_clk insertion delay: 395.8 to 442.7 ps (at most 500 ps)
    check_final: 0 of 7 checks failed

R7d is the design of record. Its setup slack (+26.5 ps) is 4 ps under R6's and its hold slack (+5.7 ps at the fast corner) 2.6 ps under, since the extraction-rule estimates changed the repairs at the tree stage. Once the macros are on time, the hold repair of the tree stage no longer stops at the macro inputs (worst hold after the tree -130.0 ps in R6, at a residue macro's data input, and -63.2 ps in R7d). It inserted 23,494 hold buffers in R7d against 1,957 in R6, and the final cell area is still 0.6% under R6's.

ECO stage on R6 and on a slowed copy
------------------------------------

The ECO stage (``flow/eco.tcl``) runs between detailed routing and the final stage, before the fillers, so that the final stage's fill, antenna check and extraction see the patched design and no fill is removed and laid again. On R6's routed database it extracted the routes, read them for each corner and found nothing failing, so it passed the database on byte for byte (1 minute 15 s):

::

    routed design, extracted
    slow  setup    30.9 ps (TNS 0.0 ns), hold    17.3 ps (TNS 0.0 ns)
    fast  setup   234.2 ps (TNS 0.0 ns), hold     8.3 ps (TNS 0.0 ns)
    limits: 0 slew, 0 capacitance, 0 fanout
    nothing fails, so the design passes unchanged

To see the repair work, ``tests/cases/eco_slow_path.tcl`` made the low-Vt cells of R6's three worst setup paths regular-Vt (5 cells), and the stage ran on that copy (the two steps of ``make eco_case``, run by hand, 2 minutes 40 s):

::

    slow  setup   -29.0 ps (TNS -0.2 ns), hold    17.3 ps (TNS 0.0 ns)
    repaired: setup
    cells added 0, removed 0, resized 4, moved 0; nets rerouted 6

    after the repair, extracted
    slow  setup     5.9 ps (TNS 0.0 ns), hold    17.3 ps (TNS 0.0 ns)

The incremental route left no marker. On R7d's routed database the same case slows 47 cells, to -367.7 ps. There one call of the setup repair ended after four steps at -103 ps, and the stage reported the miss and ``make eco_case`` failed. The stage now calls the repair again while the worst slack gains, and ``make eco_case`` on R7d passed (2 minutes 19 s, no marker):

::

    slow  setup  -367.7 ps (TNS -14.9 ns), hold    22.4 ps (TNS 0.0 ns)
    repaired: setup
    cells added 0, removed 0, resized 48, moved 0; nets rerouted 149

    after the repair, extracted
    slow  setup     2.8 ps (TNS 0.0 ns), hold    22.4 ps (TNS 0.0 ns)

The hold and limit repairs of the stage have not yet met a failing case. On R7d itself the stage found nothing failing and passed the database on unchanged.

The clock-tree check at the tree stage (``make cts_clock_tree``) on R7d read 38.6 ps of skew (flops 396.7 to 435.3 ps, macros 414.4 to 429.1 ps). Sign-off's clocks check (``signoff run signoff/xgtc_rx.toml --only clocks``) was started on R7a and on R7d but had not reported when this was written, so the clock-pin slew at the typical corner and the port registers' arrivals are not yet judged.

S4: the checks that S3 left, on R6 rebuilt
------------------------------------------

The build cache was gone, so R6 was rebuilt from commit fd3676e (``make gds``, 14.5 minutes). The final report read the same as R6 (setup +30.8 ps, hold +8.3 ps, TNS 0), and ``make power_sources`` gave the committed feed points unchanged. The checks that S3 never reached were then run with ``--only``, each with its own ``--out``, beside other layout and sign-off jobs on the machine. Three of the runs were ended by the kernel for lack of memory, so only part of this record is a verdict:

::

    N/A   antenna      the kit has no antenna rules
    ERROR routing      5 of 6 items passed, 3068 s
            error rules: openroad exited with -9 (tile21-6)
    PASS  placement    4 of 4 items passed, 112 s
    PASS  bench        16 of 16 items passed, 246 s
    PASS  goals        5 of 5 items passed
    ERROR record       runs/signoff.csv has no row for xgtc_rx
    ERROR clocks, sdc, constrained, exceptions   openroad exited with -9 (shift mode, SS)
    figures: bench_max_latency_cycles=13 bench_sustained_load_pct=62 die_area_um2=70146
             core_area_um2=67815 cell_area_um2=33243 die_aspect=1.5856

Routing: the items inside (no wire outside the die), opens (0 of 200,896 signal nets), shorts (0), top layer (no net above M7) and top supply layer pass. The rules item ran OpenROAD's design-rule checker over strips of the die and was ended for lack of memory in its last strip. Its raw strip reports held 347 markers, which we first took for rule breaks that the router's own checker does not see. Run R6c below shows they are not: the check runs each strip at two tile sizes and leaves out markers at the tiles' edges, no marker of the 347 appears at both sizes, and the same check passes on the same layout when it has the memory to finish.

Goals: the frozen outline meets the new goals (die 70,146 um2 against at most 70,146, aspect 1.586 within 1.57 to 1.63), and the bench figures meet theirs. Record fails until a passing whole run writes ``runs/signoff.csv``.

Clocks, sdc, constrained and exceptions have no verdict. Their functional-mode timing runs finished at SS, TT and FF, and then the shift-mode run at SS was ended for lack of memory, in both attempts. They are judged again on the next routed design, in a run with the machine to itself.

R8 and R9: the RTL for the review of the frozen RTL
---------------------------------------------------

The RTL of de1432e answers review findings DR-25 to DR-40 (see the plan's RTL freeze section). It synthesizes to 147,307 cells (47,294 registers, 25,324.8 um2 of standard cells), and the floorplan reads 48.47% against the 48.0 +- 0.5% target, so it fits the frozen outline with 0.03% to spare. Placement read -144.6 ps before repair and +47.0 ps after it, against +76.2 ps on R6.

R8 took this RTL through R6's flow: setup +32.7 ps and hold +9.2 ps at the final report, no router marker. R9 took it through the clock tree of R7d (a buffer for each macro clock pin, the tree held, extraction-rule estimates) and the ECO stage, which found nothing failing and passed the database through. The final report reads setup +26.5 ps and hold +9.3 ps. ``make check_final`` passes all seven checks:

::

    clock_tree: PASS core_clk skew: 63.7 ps over 47187 sinks (at most 80 ps)
    clock_tree: PASS core_clk insertion delay: 346.2 to 409.9 ps (at most 500 ps)
    clock_tree: INFO core_clk sinks: 47180 flops at 346.2 to 409.9 ps, 7 macro clock pins at 370.1 to 381.1 ps
    utilization: PASS starting utilization: 48.47% at the floorplan
    slvt: PASS SLVT share: 17000 of 203565 standard cells are SLVT (8.35%, at most 32.0%)
    check_final: 0 of 7 checks failed

The skew is 63.7 ps on this RTL against 46.9 ps on R7d. The macros lie inside the flops' spread, and the spread of the flops alone sets it. R9 is judged by the whole sign-off S5.

R6c: sign-off's routing check on R6
-----------------------------------

R6c is the layout of R6, rebuilt at fd3676e, under sign-off's routing check alone (``signoff run signoff/xgtc_rx.toml --only routing -j 4``). The layout is not changed. The first run of the check passed its opens, shorts, inside and top-layer items and stopped in the rules item:

::

    ERROR routing      5 of 6 items passed, 3068 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 69 STEP 3042 ;; see .../routing/tile21-6.log

The rules item runs OpenROAD's ``drt::check_drc`` on the final DEF in seven strips across the die, with a global-routing grid of 17 um tiles, and again with 21.3 um tiles. The sign-off manual says that a bare check reports false markers at its tiles' edges and that the check leaves them out, which it does by checking the strips again at the second tile size. The raw strip reports held 352 markers, 315 at 17 um and 37 at 21.3 um (Lef58EolKeepOut, metal spacing, min width, end-of-line spacing and corner spacing on M1 to M6). Not one of them, and not one of the nets that they name, is found at both tile sizes. Most of them sit on a few straight lines across the die, several nets to a line (at 17 um, 17 nets on y = 117.0 um and 8 on x = 87.0 um), and 297 of the 352 name a single net, that is one net's spacing or width against itself. Nets of the router's timing repair are 64 of the 197 nets named (24% of all nets in the design), and clock nets 29 (2.5% of all nets). All 26 markers on M1 are spacing within one net on two vertical lines (x = 19.0 and 87.0 um), and none of the markers names a decap or filler cell.

We checked the same DEF in OpenROAD, one box at a time with different grid steps, and the markers came and went with the grid:

=================================== ================= ========== ========== ==========
Box (um), grid step                 0.57 um (DEF's)   2.428 um   3.042 um   1.871 um
=================================== ================= ========== ========== ==========
x 50 to 56, y 50 to 80              6                 9          0          0
x 269.9 to the die's east edge      --                46         26         94
=================================== ================= ========== ========== ==========

No marker is common to any two columns of either row. The second row is the strip that the first run never compared at 21.3 um, and its 2.428 um column holds exactly the markers of sign-off's report of that strip. The three checks of that strip took 4.6 minutes at four threads and peaked at 9.2 GB.

The check did not fail on a marker. The process of the last strip was killed by the kernel when the shared machine ran out of memory (``openroad exited with -9``). Our first rerun, on the same DEF, was killed in the same way in its third strip, whose process held 11.3 GB when the kernel took it. The second rerun was started with over 20 GB free and passed:

::

    PASS  routing      6 of 6 items passed, 2158 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

===================================== ======================== ======================== ========================
Routing check on the R6 DEF           first run                first rerun              second rerun (R6c)
===================================== ======================== ======================== ========================
rules item                            error, killed (-9)       error, killed (-9)       pass, 0 violations
raw markers at 17 um                  315                      119 (2 of 7 strips)      315
raw markers at 21.3 um                37 (6 of 7 strips)       --                       63
markers found at both sizes           0 in 6 strips            --                       0
opens, shorts, inside, top layers     pass                     pass                     pass
time, peak memory of one strip        3068 s                   773 s, 11.6 GB           2158 s, 11.8 GB
===================================== ======================== ======================== ========================

Every raw strip report of the second rerun is identical to the first run's, and its last strip at 21.3 um, which the first run lost, holds exactly the 26 markers of our own check above. No strip was checked at a third tile size.

The routes and the flow are left as they are. An extra stage that rerouted the nets of these markers in OpenROAD until a bare check came out clean would chase markers that move with the tile size, so it was not built, and the router's own options were not changed. Decap cells stay after routing, since no marker touches one. The check needs about 12 GB for its largest strip, on top of the rest of the machine, and must be run where that much memory is free.

Not checked here: the spacing that the clock nets' non-default rule asks for (the note above), which this check does not hold them to. The flow was not rerun, so ``make gds`` and the final timing of R6 (setup +30.8 ps, hold +8.3 ps) stand as they were.

S5: the whole sign-off of R9
----------------------------

``make signoff SIGNOFF_CORES=6`` ran on R9 (commit 01fc081, RTL of de1432e) in a worktree whose build folder already held R9, so the flow stages were found up to date and only the sign-off started afresh. It ran beside a clean-clone CI and other work. At the time of this record, after about 120 minutes, it had reported:

::

    N/A   lock         (the worktree holds no locked copy to compare with)
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 142 s
    PASS  size         2 of 2 items passed, 143 s
    PASS  placement    4 of 4 items passed, 221 s
    PASS  structure    7 of 7 items passed, 231 s
    PASS  bench        9 of 9 items passed, 284 s
    PASS  grid         7 of 7 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 523 s
    PASS  crossings    7 of 7 items passed, 802 s
    PASS  equiv        6 of 6 items passed, 1279 s
    PASS  lvs          7 of 7 items passed, 1987 s
    PASS  rtl          7 of 7 items passed, 4134 s
    PASS  gatesim      10 of 10 items passed, 4445 s
    PASS  macros       15 of 15 items passed, 4953 s
    PASS  electrical   13 of 13 items passed, 5446 s
    PASS  parasitics   3 of 3 items passed, 5463 s
    PASS  slack        36 of 36 items passed, 5480 s
    PASS  corners      11 of 11 items passed, 5480 s
    PASS  power        4 of 4 items passed, 5582 s
    PASS  ir           2 of 2 items passed, 6251 s
    PASS  drc          3 of 3 items passed, 7103 s
    PASS  mutants      2 of 2 items passed, 7126 s

The IR-drop logs read 2.59% (18.1 mV) on VDD and 2.55% (17.8 mV) on VSS. Setup and hold pass in both modes at every corner with the new clock tree and the hold buffers that its tree stage added. The rtl check's proof left 496 of 143,141 compare points, the error counters of the boundary tracker, to 20,000 random cycles, and passed.

The DRC deck ran on 150 of the die's 748 windows, as the check draws them. Mutants caught 27 of 30 and 15 of 20 in control logic. Routing, clocks, sdc, constrained, exceptions, goals and record had not reported. The clock, constraint and exception checks were in their audit stage, which took over two hours on R7a. The worktree had no locked limits beside it to compare with, so the lock was not checked in this run. CI compares it on every landing, and it passed in the clean-clone CI of e579938.

The scan shift passes through all 16 chains of R9's final netlist (3,288 edges), and the four-state reset check passes on it (``make scan_shift_final reset_xcheck_final``).

The RTL then took one more change (e579938, the skid buffer's drop check), which R9 does not hold. The next layout run takes it, and the whole sign-off is run on that with the machine to itself.

S5 did not end. Its audit of the clocks and constraints, which traces each of the 824 pins on its own at the slow corner of each mode, started 94 minutes into the run and was still writing when the machine was stopped about 50 minutes later. The audit runs under the command's default time-out of one hour, so it would have failed on time alone. The configuration now sets ``patience = 6``.

R10 and S6: the skid buffer's drop check laid out
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of b8ccce4 (RTL of e579938) with an empty build folder. Synthesis gave 147,526 cells (25,503.1 um2 of standard cells, 48.49% at the floorplan), and the flow reached GDS in about eight minutes of wall time. The ECO stage found nothing failing. The final report of R10 reads:

::

    slow  setup    36.7 ps (TNS 0.0 ns), hold    24.5 ps (TNS 0.0 ns)
    fast  setup   254.4 ps (TNS 0.0 ns), hold     5.6 ps (TNS 0.0 ns)
    limits: 0 slew, 0 capacitance, 0 fanout

The sign-off S6 passed lock, size, design, placement, structure, bench, grid, coverage, crossings and equiv in its first 19 minutes. We then stopped it, because the RTL had moved on to the fix of the two S5 waits (63b5e42), and the whole run belongs on that RTL. S6 has no verdict.

R11 and S7: the fix of the two S5 waits
---------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran on a clean clone of 2387983 with an empty build folder. Synthesis gave 147,002 cells (25,477.1 um2, 48.46% at the floorplan), and the flow reached GDS in about fifteen minutes. The ECO stage found nothing failing:

::

    slow  setup    32.4 ps (TNS 0.0 ns), hold    16.9 ps (TNS 0.0 ns)
    fast  setup   244.4 ps (TNS 0.0 ns), hold     9.0 ps (TNS 0.0 ns)
    limits: 0 slew, 0 capacitance, 0 fanout

In its first 79 minutes the sign-off S7 reported:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  placement    4 of 4 items passed, 168 s
    PASS  structure    7 of 7 items passed, 185 s
    PASS  bench        9 of 9 items passed, 192 s
    PASS  design       14 of 14 items passed, 196 s
    PASS  grid         7 of 7 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 443 s
    PASS  crossings    7 of 7 items passed, 658 s
    PASS  equiv        6 of 6 items passed, 692 s
    PASS  lvs          7 of 7 items passed, 1610 s
    PASS  gatesim      10 of 10 items passed, 3006 s
    PASS  macros       15 of 15 items passed, 3712 s
    PASS  mutants      2 of 2 items passed, 3817 s
    PASS  rtl          7 of 7 items passed, 3860 s
    PASS  drc          3 of 3 items passed, 4059 s
    FAIL  electrical   12 of 13 items passed, 4203 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ploam_ready
    PASS  parasitics   3 of 3 items passed, 4216 s
    PASS  slack        36 of 36 items passed, 4233 s
    PASS  corners      11 of 11 items passed, 4234 s
    PASS  power        4 of 4 items passed, 4333 s
    PASS  ir           2 of 2 items passed, 4726 s

The lock is compared in this run, since the clone lies beside the locked limits. IR drop reads 2.59% on VDD and 2.55% on VSS, as in S5. Mutants caught 27 of 30 and 15 of 20 in control logic, with the same eight survivors as S5 at their new line numbers.

The port check failed on ``ploam_ready``. In R11's placed DEF the port net ends on an AND4 and an OR2 of the PLOAMu capture, where R9 had the input buffer ``input22033``. Placement adds a buffer to every input, and its setup repair then took this one out, since ``ploam_ready`` is on a late path to the capture's enables. In R10 the tree stage's repair had taken it out, and a hold buffer took its place by chance. The fix (e0df264) holds every input port net that ends on buffers from placement on, so that repair can size the buffer but not remove it.

The audit of clocks and constraints started 75 minutes into the run. It read the constraints in 15 minutes and then traced the ports one at a time, 363 of 824 at the slow corner of the functional mode after 58 minutes, so at that rate its two passes over the ports would have taken about four hours. We stopped S7 at that point, because its verdicts would have come after the session and on a layout that the port fix replaces. Routing, clocks, sdc, constrained, exceptions, goals and record did not report.

The timing sessions that the audit starts from had finished, and we read their clock facts ourselves as a first look, not as a verdict. Every ``core_clk`` flop lay within 22.5 ps of the mean arrival at SS, 19.9 ps at TT and 18.9 ps at FF, in both modes, and ``ring_clk`` within 2.4 ps, against the clocks check's bar of 50 ps for registers on port paths. The largest flop clock-pin slew at TT was 39.3 ps against 60 ps. Three residue macros' clock pins read 72 to 122 ps at TT, and the check holds only register pins that are not on a macro to the slew limit.

R12: input port nets held
-------------------------

R12 takes the RTL of R11 through the flow with the port nets held (e0df264), from the placement stage on. Placement held 354 port nets and read +45.6 ps after setup repair (R11: +50.5 ps). The final report reads setup +43.0 ps and hold +6.1 ps, and ``make check_final`` passes 0 of 7 failed, with 48.0 ps of skew over 47,187 sinks and 385.4 to 433.5 ps of insertion delay. Every input of the final DEF but ``scan_en`` ends on buffers alone. ``scan_en`` ends on an inverter of its tree in R11 and R12 alike, and S7 did not flag it, since both modes hold it constant. On R12 ``make views views_check`` passes 14 of 14, ``make check_floorplan``, ``make equiv``, ``make scan_shift`` and ``make reset_xcheck`` pass on the placed design, and ``make scan_shift_final reset_xcheck_final`` pass on the final netlist.

Sign-off's routing check alone (``signoff run signoff/xgtc_rx.toml --only routing -j 4``) passes on R12 in 2,145 s:

::

    PASS  routing      6 of 6 items passed, 2145 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.6775e+06

Sign-off's electrical and slack checks alone (``--only electrical,slack -j 8``) pass on R12 in 43 minutes, with the port check among the 13 electrical items:

::

    PASS  electrical   13 of 13 items passed, 2571 s
    PASS  slack        36 of 36 items passed, 2578 s
    figures: period_ns=1 setup_slack_ns=0.054603 hold_slack_ns=0.006472

DRC and LVS alone (``--only drc,lvs,goals -j 8``) pass on R12 as well, LVS 7 of 7 in 580 s and DRC 3 of 3 in 1,650 s, with the deck on 150 of the die's 748 windows as the check draws them. Goals could not be judged in that run (0 of 4, an error), because its figures come from checks that the run left out, such as bench and size.

