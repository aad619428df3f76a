Top VSS drop at the memory clock buffer
=======================================

Release 1.4's top reads a worst static drop of 1.876% on VSS (13.131 mV)
at ``clkbuf_memory_0`` (146.016, 50.76 um), against 1.363% in release 1.3
and a limit of 2.0%. The point is the west row end of the spine's foot,
where the band's rows start 3 um east of the west reorder buffer
memories' halo. This record traces the rise against a rebuild of release
1.3 and tries a metal-only repair on a scratch copy of the released top.

Cause
-----

The supply metal at the point is the same in both releases. The rows, the
M1 and M2 rails, the M5 to M9 straps and every via in a window of 18 by
14 um round the point compare equal between the two databases, and so do
those at the east row end. The first VSS stack from the rails to M5 east
of the row end is at x = 150.12 um. The VSS M5 strap west of it, at
x = 144.612 to 144.828 um, stops 0.594 um short of the rows, so the power
grid stage put no stack on it. A cell at the row end therefore draws its
VSS current along 4.1 um of bare rail (M1 and M2 side by side, 18 nm wide,
27.9 ohm/um together, 114.5 ohm from the buffers' pins to the stack).

What changed is the load on that stub. Both memories' clock buffers
(``BUFx12f``, 32.9 and 34.2 uW) are placed at the memories' clock pins
and legalized to the first site of the row end. In release 1.3
``clkbuf_memory_1`` went to row 181 (VSS rail at y = 50.76) and
``clkbuf_memory_0`` three rows lower, to row 178 (rail at y = 49.68), so
each rail stub carried one buffer, about 52 uA. In release 1.4
``clkbuf_memory_0`` went one row up instead, to row 182, which is flipped
against row 181 and shares its VSS rail. The stub at y = 50.76 now carries
97.3 uA. The cells just past the stack read 1.9 mV, so 11.2 of the
point's 13.1 mV is dropped along the stub, and 97.3 uA through 114.5 ohm
gives 11.1 mV.

The buffer moved because the row ends below it were taken. Spare cluster 15
stands at x = 146.61 to 149.85 um in rows 166 and 167, and its keep-out
ring reached from x = 145.53 to 150.93 um over rows 165 to 168
(y = 46.17 to 47.25 um) during placement. That is the whole row end of
four rows beside the memories, which in release 1.3 held 13 of the
memories' tie-high cells. In release 1.4 those cells went into the rows
above, which hold 42 such cells at the row end against 35. At the clock
tree stage the row ends of rows 174 to 180 were taken by tie cells and
buffers, and the legalizer put the 0.972 um buffer one row above
``clkbuf_memory_1`` instead. The ring's removal before fill came too late to
matter, and the fill, decap and tap cells that it let in draw no static
current (the taps at the row end are the same in both releases).

Release 1.3's worst point had the same shape. It was ``clkbuf_memory_6``
and ``clkbuf_memory_7`` at the east reorder buffer group's row end
(277.452, 52.92 um), two clock buffers on one shared rail, at 9.544 mV. In
release 1.4 those two stand on separate rails and read 5.89 and 5.61 mV.

Figures
-------

1.3 is the rebuild of ``27ead03`` described below. 1.4 is the release
build of ``da59303`` (sign-off runs ``svb_top`` and ``svb_top_eco``,
which agree at every point quoted). Drops are of 0.7 V, and on VSS
unless VDD is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Worst VSS drop
     - 9.544 mV, 1.363%, ``clkbuf_memory_6`` (277.452, 52.92)
     - 13.131 mV, 1.876%, ``clkbuf_memory_0`` (146.016, 50.76)
   * - Worst VDD drop
     - 8.97 mV, 1.282%, ``clkbuf_memory_3``
     - 9.205 mV, 1.315%, ``clkbuf_memory_2``
   * - ``clkbuf_memory_0``, row and VSS rail
     - row 178, y = 49.68, 6.150 mV
     - row 182, y = 50.76, 13.131 mV
   * - ``clkbuf_memory_1``, row and VSS rail
     - row 181, y = 50.76, 7.077 mV
     - row 181, y = 50.76, 13.131 mV
   * - Cells on the rail stub of y = 50.76 (row end to stack)
     - 20, 37.5 uW, 53.5 uA
     - 15, 68.1 uW, 97.3 uA
   * - Largest of them
     - ``clkbuf_memory_1`` 34.1 uW, ``load_slew13700`` 3.3 uW
     - ``clkbuf_memory_1`` 34.2 uW, ``clkbuf_memory_0`` 32.9 uW,
       ``rebuffer3590`` 1.0 uW
   * - Drop at the cell nearest the stack on that stub
     - 1.57 mV
     - 2.54 mV
   * - Bare rail, row end (145.422) to first stack (150.120)
     - 4.698 um, 131 ohm, no stack
     - the same
   * - Stack at x = 150.12, each rail
     - 6 cuts V2, 4 cuts V3, 1 bar cut V4
     - the same
   * - VSS M5 strap west of the rows
     - x = 144.612 to 144.828, ends 0.594 um short, no stack
     - the same
   * - Memory tie cells at the row end (x < 147 um), rows at y = 46.17 to
       47.25 and 47.25 to 50.49, after placement
     - 13 and 35
     - 0 (cluster and ring) and 42
   * - East row end, ``clkbuf_memory_2``
     - rail y = 52.38, 8.446 mV
     - rail y = 51.30, 11.479 mV

Repair in metal alone
---------------------

A repair in metal alone works, because the missing piece is a via stack,
not room for cells. At the west row end the VSS M2 rail at y = 50.76 is
run on 0.810 um west to x = 144.612, under the strap that stops short, and
the grid's own rail stack is dropped there at x = 144.72
(``VIA23_1_6_36_36``, ``VIA34_1_4_58_52`` and
``via4_5_216_32_1_1_250_58``, 11 cuts). M4 is full at the rail's own
height, so the two upper vias land 12 nm lower, at y = 50.748, 24 nm from
the next M4 wire, joined to the rail's via by an M3 patch of 0.198 by
0.043 um. No routed net is moved. The IR ECO's band strap at the same row
end needed 72 nets moved and was left out, so this tie is best made as a
step of its own in the ECO.

At the east row end the VSS strap at x = 209.412 to 209.628 um starts
54 nm past the rows, but a signal wire on M3 runs down its middle. The
rails at y = 51.30 and 50.76 are run on 0.270 um to the strap, and
single-cut ``VIA23`` and ``VIA34`` go up an M3 column at x = 209.606 to
M4 landings at y = 51.324 and 50.796, where ``via4_5_216_32_1_1_250_58``
reaches the strap.

The ties were drawn on a copy of the released ``10_eco`` database by a
scratch script, the one that became ``eco/rail_ties.tcl``, and checked by the router's checker in two windows round
them (143.5 to 146.5 by 49.5 to 52.0 um and 208.5 to 210.5 by 50.0 to
52.0 um), with no marker. A tie placed at the rail's own height gave the
expected M4 spacing marker against ``net4979``, so the checker sees these
shapes. Sign-off's ``routing`` check passed on the tied copy (6 of 6
items, no router marker, open or short).

.. list-table::
   :header-rows: 1

   * - Top
     - ``clkbuf_memory_0``
     - ``clkbuf_memory_2``
     - Worst VSS
     - Worst VDD
   * - Released ``10_eco``
     - 13.131 mV
     - 11.479 mV
     - 1.876% at ``clkbuf_memory_0``
     - 1.315% at ``clkbuf_memory_2``
   * - West and both east ties (sign-off ``ir``)
     - 4.630 mV
     - 4.639 mV
     - 1.187% at ``clkbuf_memory_5``
     - 1.315% at ``clkbuf_memory_2``

Sign-off's lines for the tied copy:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 516 s
   drop/VDD 1.315 % (at most 2), 9.2 mV at clkbuf_memory_2 (208.764, 51.57)
   drop/VSS 1.187 % (at most 2), 8.31 mV at clkbuf_memory_5 (77.328, 51.84)

and for the released top and the 1.3 rebuild:

.. code-block:: text

   drop/VSS 1.8759 % (at most 2), 13.1 mV at clkbuf_memory_0 (146.016, 50.76)
   drop/VSS 1.3634 % (at most 2), 9.54 mV at clkbuf_memory_6 (277.452, 52.92)

With the ties the worst rail becomes VDD, 1.315% at the east row end,
below release 1.3's VSS figure but above its VDD figure. A VDD tie there
found no free M4 landing near the rail at y = 51.57, so no metal-only
repair of it was tried.

Revision 2 carries the three ties. Its metal ECO stage draws them from
``eco/changes/rev2_rail_ties.txt`` after routing its change list, at the
places of the trial, and its sign-off judges them with the rest of its
layout (``runs/r23_release_1_5.rst``). Revision 1, the released top, keeps
its 1.876%.

For the next base layout the same result comes cheaper from the flow: the
rows' rails can be taken to the last strap beside each group, or the
memory clock buffers kept on rails of their own.

Runs
----

Release 1.3 was rebuilt from ``27ead03`` in a clone and build folder of
its own:

.. code-block:: text

   make eco_top
   make slice_gds top_gds
   signoff run signoff/svb_slice.toml -j 4
   signoff run signoff/svb_top.toml --only ir -j 4 --out build/signoff/drop_top_slices

The slice's whole run gave the release's figures (22.635 mW, setup
+78.2 ps, hold +4.8 ps), and the top's solve drew 139.303 mW in all, the
release's block power, so the rebuild stands for release 1.3. Release 1.4
figures are those of the release build of ``da59303`` (sign-off runs
``svb_top`` and ``svb_top_eco``), which was not run again. The tied copy
ran from a clone of ``da59303`` whose build folder held copies of the
release build's inputs, with ``top/10_eco.def`` replaced by the tied DEF:

.. code-block:: text

   signoff run signoff/svb_top_eco.toml --only ir -j 4 --out build/signoff/drop_top_eco_ties
   signoff run signoff/svb_top_eco.toml --only routing -j 4 --out build/signoff/routing_top_eco_ties

The window listings (rows, cells, blockages, supply and signal shapes of a
window of each database), the sums of cells, power and current along each
rail stub from the ``ir`` run's tables, and the counts of tie cells by band
of rows were made by scratch scripts that are not kept. The router's
checker was run in windows of the tied DEF.

What failed or was not checked
------------------------------

- The first ``ir`` run on the 1.3 rebuild stopped because the slice's GDS
  had not been built. It ran after ``make slice_gds top_gds``.
- That run (``--out .../drop_top``) took the slices at 0 W, since the
  slice then had only a run of its ``power`` check. It read
  9.540 mV at the same worst point. The slice's whole run that followed
  ended in SIGNOFF FAIL with 27 checks passed, failing ``lock``, because
  the locked limits are release 1.4's, and ``record``, because
  the commit's ``runs/signoff.csv`` still held release 1.2's figures. The
  top's ``ir`` took the slice's power from it all the same, and the 1.3
  figures here come from that run (``drop_top_slices``).
- The layout tool's own solver meshes the grid more coarsely (312,814
  resistors) and read 1.98% on the released top, so no figure here comes
  from it.
- A west tie alone was tried between sign-off runs and left the worst
  point at the east row end, so all three ties were kept. Only the tied
  copy with all three was run through sign-off.
- The placement chain from the ring to the buffer's row was read from the
  databases after placement and the clock tree stage. The placement was
  not run again without the ring to show it.
- Why ``clkbuf_memory_2`` moved from the rail at y = 52.38 to the one at
  51.30 at the east row end (8.446 to 11.479 mV) was not traced.
- On the tied copy only ``ir``, ``routing`` and the router's checker in
  the two windows were run, and both checks passed. Its GDS was not
  written again, so ``drc`` and ``lvs`` were not run on it, and neither
  were ``frozen`` or the timing checks. Revision 2's sign-off runs every
  check on the ties it carries.
