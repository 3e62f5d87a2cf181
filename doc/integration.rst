Integration notes
=================

The chip carries two instances of xgtc_rx, one for each group of 16 PON ports. Each instance is a hard block with its own GDS, LEF abstract, Liberty timing views, netlist, SPEF and SDC, all built by ``make`` from this repository. The ports, formats and registers are specified in the interface note, and the sizes and floorplan in the plan.

Connections
-----------

- The packet buffer manager's receive side must be reset with ``core_rst_n``. Credits that it returns while the block is in reset are lost, and after the reset the block starts with 8 credits, so a packet buffer that kept its state would be overrun.
- ``core_rst_n`` and ``ring_rst_n`` must each be held low for at least 4 ``ring_clk`` cycles with both clocks running. The block ignores input words in the first two ``core_clk`` cycles after ``core_rst_n`` rises, and raises ``bwm_ready`` one cycle later.
- The FEC neighbour sends at most one word per cycle and cannot be stalled. Traffic beyond the arrival model of the interface note can lose words, which the block counts and marks with ``pb_err``.
- All descriptors of a burst must reach ``bwm_*`` before the burst's first word. The DBA block sends a port's descriptor only while that port's bit of ``bwm_room`` is high, and fills each burst's due time from ``bwm_time`` with the ONU's timing tolerance added, so that a burst that never arrives is retired.
- The register ring master sends one request at a time and waits for its response.
- Software writes every port base and every context it uses after power-up. Both are kept over a core reset and are unknown after power-up. Each context is written first with its enable low and its handle, then enabled, since a write that leaves an enabled context enabled keeps its handle.

Physical
--------

- The block is a rectangle of aspect 1.6:1 with its long side east-west. Input words enter on the west edge, the packet buffer and PLOAMu interfaces leave on the east edge, and descriptors, DBRu reports, the ring, clocks and resets are on the north edge. The south edge carries only the scan ports.
- Every third M7 track over the whole outline is left free for the top's buses: the tracks at x = 0.016 + 0.064k um from the west edge of the die, for k a multiple of 3, are blocked over the full height. The block routes signals on M1 to M7 elsewhere and carries power on M8 and M9, with its supply pins on M9.
- The static IR-drop limit of 3% per rail covers the block's own drop. The top's share of the drop adds to it. The block's figure assumes a bump array over it at a pitch of 40 um, centred on the block, power and ground in a checkerboard, each bump on a 16 um pad joined to the M9 straps beneath (see the plan's power feed). A sparser feed raises the block's drop.

Timing
------

- Port budgets count from the mean clock arrival at the block's registers. Inputs on the west edge have 400 ps of input delay, descriptors and DBRu reports 450 ps, east outputs 550 ps, ``pb_credit`` and ``ploam_ready`` 500 ps, and ring ports 4 ns.
- ``core_clk`` and ``ring_clk`` are asynchronous, and every crossing inside the block is synchronized.
