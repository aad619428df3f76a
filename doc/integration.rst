Kalimba-SVB integration notes
=============================

Kalimba-SVB is delivered as one hard macro, ``svb_top``, with the four
slices already placed inside it. The chip carries four copies of it, one per
query pipeline. These notes list what the chip level must provide and what
it can rely on. Pin behaviour is in the interface note, and the floorplan,
grid and clock structure in the physical design note.

Hand-off views
--------------

``make handoff`` gathers the views of the last full run under
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``svb_top`` with the four slices and the macro abstracts merged
   * - LEF
     - Outline, pins on the north and south edges, M8 and M9 supply straps
       as pins, and routing blockages on M1 to M7
   * - Liberty
     - One view at each of the slow, typical and fast corners, each written
       in a session of its own from constraints without driving cells
   * - Netlist
     - The routed gate netlist with scan stitched
   * - SPEF
     - Extracted parasitics of the routed top
   * - SDC
     - The ``func``, ``shift`` and ``mbist`` constraints

Clocks and resets
-----------------

- ``clk_core`` must arrive at 943 ps or slower. The top's tree is rooted at
  the ``clk_core`` pin in the north band near the spine. The chip's clock
  should be balanced to that pin.
- ``clk_ring`` is the register ring's clock, 5.0 ns, asynchronous to
  ``clk_core``. Nothing needs a phase relation between them.
- ``rst_core_n`` and ``rst_ring_n`` may be asserted at any time and
  independently. Each is synchronized inside the block.
- In ``shift`` mode both clocks must come from the tester at 10 ns.

Host ports
----------

The 1,295 host pins (``in_``, ``vw_``, ``pl_``) sit on the south edge in the
order of ``pins/svb_top.pins``, which is the DMA adapter's bus order: input,
views, payload, west to east, each bus bit-ascending. The adapter must place
its registers in the same order so that no bus crosses another.

Every host port is registered inside the block next to its pin. The chip
must meet 380 ps of input delay and 420 ps of output delay, counted from the
mean clock arrival at the block's port registers, with a driver no stronger
than ``BUFx4f_ASAP7_75t_L`` and at most 5 fF of load.

Register ring
-------------

The block is node 2 of the chip's daisy-chained register ring. The ring
ports have 2.0 ns of budget each way on ``clk_ring``. A packet for another
node passes through in two ``clk_ring`` cycles.

Test
----

- 72 scan chains: 64 through the slices (``scan_in[63:0]``) and 8 through
  the top (``scan_in[71:64]``). ``scan_en`` is also the test enable of every
  clock gate.
- ``test_mode`` bypasses the reset synchronizers and must be low in
  functional use.
- ``mbist_en`` is a static mode pin. Memory BIST of all 33 macros is
  started from the ring register ``CTRL`` and reports on ``mbist_done`` and
  ``mbist_fail``.

Power
-----

The block takes its supply from bumps on a 50 um pitch over its whole area,
alternating VDD and VSS, on M9. M8 and M9 carry power only, so chip signals
may not cross the block on those layers. The static drop limit is 3% per
rail at 1.25 times the power-virus power. Static drop is linear in current,
so that is 2.4% at the power that sign-off measures, split as 0.4% in the
slices and 2.0% in the top. The bumps themselves are taken as ideal sources.
Total power is about 140 mW, of which 85 mW is SRAM.
