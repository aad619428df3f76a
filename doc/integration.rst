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
``build/handoff/``, with a ``SHA256SUMS`` file. The top's views are those
after the IR ECO, the slice's those of its routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``svb_top`` with the four slices merged, and ``svb_slice`` alone. The
       memories ship no layout and are empty cells of their own names.
   * - LEF
     - Outline, pins on the north and south edges, M8 and M9 supply straps
       as pins, and routing blockages on M1 to M7
   * - Liberty
     - One view at each of the slow, typical and fast corners, each written
       in a session of its own from constraints without driving cells
   * - Netlist
     - The routed gate netlist with scan stitched
   * - SPEF
     - Extracted parasitics of the routed layout
   * - SDC
     - The ``func``, ``shift`` and ``mbist`` constraints of each level under
       ``constraints/``, with the files they source. Port budgets are set
       against the mean clock arrival by ``at_mean_arrival`` from the
       sign-off installation's ``sdc.tcl``, which the chip's timing
       environment must provide.
   * - Spare list
     - ``svb_slice_spares.txt`` and ``svb_top_spares.txt``: every spare
       cell (``eco_spare_NN_ROLE``) with its cell, place, orientation,
       status and use, for metal-only ECOs. Free spares are tied low and
       their outputs are open.

Revision 2
----------

Revision 2 of ``svb_top`` is a layout of its own of the patched RTL, with
revision 1's outline, pins and slices. Its views sit under
``build/handoff/rev2/``, beside revision 1's, and the same ``SHA256SUMS``
covers both.

For the chip, only two register values change: ``ID`` reads 0x5356_4202, and
the views-flagged count of ``GATHER_STATUS`` stops at 0xFFFF until a core
reset (interface note, Ring node). The pins, the outline, the base layers and
the clock tree are those of revision 1. The LEF is the same, and the timing
views have the same pins and arcs with values within 0.2 ps of revision 1's,
so either revision fits the same slot and the chip's timing need not be run
again for the block's ports. The slices are not touched.

870 ps grade
------------

The 1.15 GHz grade drops into the same slot as the 943 ps grade. The grade
is revision 1, whose ``ID`` reads 0x5356_4201 and whose views-flagged count
wraps.
Against revision 1, the chip changes its clock and nothing else:

- ``clk_core`` runs at 870 ps in functional use and in memory BIST.
  ``clk_ring`` and the scan shift clock are as before.
- The host budgets outside the block are 350 ps in and 387 ps out, the
  943 ps budgets scaled to the period. The ring ports keep 2.0 ns.
- The top's outline, its 1,540 pins, their order, layers and shapes, and
  its M8 and M9 supply straps equal release 1.5's abstract.
  ``make GRADE=1150 lef_pins`` compares them.
- The block draws up to 153.0 mW on the power-virus run, against 141.0 mW
  at 943 ps, and its memories draw in proportion to the clock.
- The ports' protocols and latencies in cycles are those of the 943 ps
  grade. Its one RTL difference, a fifth staging entry a slice, stays
  inside the block.

``make GRADE=1150 handoff`` gathers the grade's views under
``build/1150/handoff/``, with its own ``SHA256SUMS``: the same kinds of
view as above, from the routed top (the grade needs no IR ECO) and the
routed slice, with the grade's constraints under ``constraints/``. The
timing views hold the grade's arcs, so the chip must read them, not the
943 ps grade's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``mbist``
     - ``shift``
     - Source
   * - ``clk_core``
     - 943 ps
     - 943 ps
     - 10 ns
     - the chip's core clock, or the tester in ``shift``
   * - ``clk_ring``
     - 5.0 ns
     - 5.0 ns
     - 10 ns
     - the register ring's clock, or the tester in ``shift``

- The top's tree is rooted at the ``clk_core`` pin in the north band near
  the spine. The chip's clock should be balanced to that pin.
- ``clk_ring`` is asynchronous to ``clk_core``, and nothing needs a phase
  relation between them.
- ``rst_core_n`` and ``rst_ring_n`` may be asserted at any time and
  independently. Each is synchronized inside the block, in ``func`` and
  ``mbist``. In ``shift`` (``test_mode`` high) they bypass the synchronizers
  and the tester drives them as ordinary inputs.

Host ports
----------

The 1,295 host pins (``in_``, ``vw_``, ``pl_``) sit on the south edge in the
order of ``pins/svb_top.pins``, which is the DMA adapter's bus order: input,
views, payload, west to east, each bus bit-ascending. The adapter must place
its registers in the same order so that no bus crosses another. The file is
generated from the RTL's port list by ``scripts/make_pins.py``, and ``make
check_final`` checks the routed top's pins against it, in order and side.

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

The bump plan is a 50 um grid over the whole block, VDD and VSS on
alternate sites, each bump over the M9 straps of its rail. The block's M9
straps are its supply pins (2 um wide, VDD and VSS alternating at
3.125 um). The grid starts at the first crossing of VDD straps, so a VDD
bump's 16 um pad lands on three VDD straps and a VSS bump's pad on two VSS
straps. The supply is 0.70 V.

The block takes its supply from bumps on a 50 um pitch over its whole area,
alternating VDD and VSS, on M9. M8 and M9 carry power only, so chip signals
may not cross the block on those layers. The static drop limit is 3% per
rail at 1.25 times the power-virus power. Static drop is linear in current,
so that is 2.4% at the power that sign-off measures, split as 0.4% in the
slices and 2.0% in the top. Sign-off feeds the grid at the bumps, each an
ideal source on the straps of its rail under its pad.
Total power is about 140 mW, of which 85 mW is SRAM.

Drops add on the shared grid. The block's own drop is at most 2.0% at the
power that sign-off measures (less after the ECO, see the release notes),
with the bumps as ideal sources. A neighbour that shares bumps with the
block must keep its own drop at those bumps within the chip's budget less
the block's share, so that the sum at any cell stays within 3% at 1.25
times power-virus power. The bumps, their redistribution and the package
are the chip's to account for.
