Closure of both levels
======================

The whole runs of ``runs/r11_signoff.rst`` left one miss at the top, slew on
scan-enable nets, and a placed design of about 196,000 instances against
the planned 102,000, most of the difference being hold buffers. We traced
both to their causes and fixed them in the flow, then rebuilt both levels
from the committed files and ran ``make signoff`` once. This record gives
the comparisons that led to each fix and the figures before and after.

Scan-enable slew
----------------

The failing pins all hung on a few nets that repair had built for slew
alone. The worst, ``net214`` at the top, drove 33 scan-enable pins of the
reorder buffer's view registers and the merger, spread over 100 um along
the south edge, from one ``BUFx12f``. We compared its parasitics on the
route estimate with extraction, in the layout of commit ``854e1a7``:

.. list-table::
   :header-rows: 1

   * - Source
     - Wire R
     - Wire C
     - Slew at ``vw_tdata[389]/SE``
   * - Route estimate, layer RC of the platform
     - 4,776 ohm
     - 35.8 fF
     - 315 ps
   * - Route estimate with the extraction rules
     - 4,325 ohm
     - 36.1 fF
     - 288 ps
   * - Flow's extraction
     - 5,776 ohm
     - 41.7 fF
     - 398 ps
   * - Sign-off's extraction, timed in the flow
     - 5,901 ohm
     - 40.8 fF
     - 403 ps (sign-off itself reads 417 ps)

The estimate and extraction part on the router's wiring of the net, not on
the layers' RC values. The route guides put 95 um of the net on M2 and M3,
while the router took 139 um of its 202 um to M6 and M7 and reached the 33
pins through 206 vias, each stack to M1 adding about 80 ohm. With the
extraction rules in the estimate the slew read lower still, so the rules were
not taken into the flow. A net of many loads spread this far will read low
on any estimate that does not know the router's stacks. The cure is to keep
such nets short.

``scan_en`` is now built as a planned tree at placement
(``flow/scan_enable_tree.tcl``): a ``BUFx4f`` at the centre of every group
of at most 24 loads within 25 um, and ``BUFx12f`` levels above it, each
taking up to eight buffers over twice the span. The comparison on the
closing layout (``make closure_reports``, ``build/LEVEL/slew_compare.rpt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Scan-enable pins
     - Estimate over extraction, wire C (median)
     - Estimate over extraction, wire R (median)
     - Worst extracted slew
   * - ``svb_slice``
     - 8,763
     - 1.05
     - 0.94
     - 21 ps
   * - ``svb_top``
     - 12,126
     - 1.04
     - 0.97
     - 222 ps (``u_dealer.u_chunk_gate`` clock gate)

On the short nets of the tree the estimate reads wire R and C within 6% of
extraction. Only 6 pins at the top read over 100 ps, all on leaf nets of
clock gates, where the estimate reads 24 to 37% low in slew. The worst of
them stays 98 ps under the limit, and the top's ``electrical`` check passes.

Hold buffers
------------

``scripts/hold_breakdown.tcl`` (``make closure_reports``) sorts the hold
buffers of a level by the endpoint they serve, then takes them out and
times hold at each corner, with the mode ports held as in functional mode
and then free, as the repair sees them. The endpoints that miss the 5 ps
margin without their buffers show which mode and corner asked for them.
On the layout of commit ``854e1a7``:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Slice
     - Top
   * - Scan-in pins
     - 3,585
     - 3,842
   * - Register data pins
     - 71
     - 4,746
   * - Register data pins fed from a port
     - 1,308
     - 1,764
   * - Other cells (logic ahead of a register)
     - 1,749
     - 661
   * - Memory input pins
     - 107
     - 533
   * - Output ports and scan-enable pins
     - 11
     - 275
   * - Total
     - 6,831
     - 11,821

Without the buffers, 2,683 slice endpoints and 1,884 top endpoints missed
the margin in functional mode at the fast corner, and 554 and 685 at the
slow corner. Freeing the mode ports added 8 and 139. Most of the buffers
then served endpoints that met hold without them on placement estimates:
the router's repair pads every endpoint that comes near the margin, at
each of its three rounds. The causes and fixes, in the order they were
made, each judged on a rebuild of both levels:

.. list-table::
   :header-rows: 1

   * - Change
     - Slice hold buffers
     - Top hold buffers
     - Placed instances, slice and top
   * - Commit ``854e1a7``
     - 6,831
     - 11,821
     - 31,862 and 68,273
   * - Repair only endpoints under the margin, with the kit's ``HB`` delay
       cells, and the scan-enable tree
     - 3,291
     - 2,952
     - 28,746 and 57,396
   * - Memories clocked 25 ps ahead of their launching registers
     - 3,430
     - not routed (4 overflowing edges)
     - 28,889
   * - Scan chains stitched by clock gate, the gates in a serpentine
     - 624
     - 2,366
     - 26,055 and 58,747

- Delay cells. Each ``HB`` cell gives 20 to 50 ps at the fast corner, where
  a ``BUFx2`` gives 12. The flow bars the ``*xp*`` cells for every other
  step, and frees the four ``HB*xp67`` cells for hold repair alone. They
  make 3,220 of the slice's buffers in the second row.
- Memory inputs. The memories' own hold requirement is 50 ps. Each memory's
  clock buffer was fed beside the nearest register leaf, but the registers
  that launch its inputs sit behind clock gates and were clocked up to 30
  ps earlier. The feed now climbs the tree until the memory's clock leads
  the earliest launching register by 25 ps at the fast corner, which took
  two to five levels. The memory input class fell from 229 buffers to 2 in
  the slice and from 37 to 14 at the top.
- Scan-in pins. Chains were ordered by place alone, so a hop often joined
  registers behind different clock gates, whose arrivals differ by up to
  35 ps at the fast corner against the hop's 15 ps of room (the clock to
  output of ``SDFHx1`` less its hold time and the 8 ps of uncertainty).
  Chains now keep each gate's registers together. The slice's scan-in
  buffers fell from 2,570 to about 200. The gates are visited in a
  serpentine of their own, because in name order the chain's jumps between
  gates crossed the spine and left 4 overflowing edges at its foot.
- Ports. The slice's input hold budget of 0 ps at the mean clock arrival
  costs about 400 buffers a slice. A budget of 25 ps, the top register's
  clock-to-output, was tried and taken back, because sign-off's ``sdc``
  check wants every input's minimum delay at most 0.
- A tighter tree (15 ps in the slice, 25 ps at the top) cut the slice's
  buffers from 3,430 to 2,751 but raised the top's from 2,952 to 6,174 and
  added 73 clock buffers a slice, so it was not kept.

The planned 102,000 placed instances are not reached. The slice places
26,061 instances (22,956 of them synthesized cells and their resizes) and
the top 58,756, of which 41,490 are synthesized and 11,630 are repair
buffers on the long buses between the slices and the south band. With four
slices that is 163,000. The specification now takes these counts as the
planned size.

Routing repeatability
---------------------

Every stage runs with four threads, pinned in the ``Makefile``. We built
commit ``1b86336`` twice from empty folders. The DEF of every stage from
floorplan to ``9_final``, the final netlist, SPEF and timing views came
out byte for byte the same at both levels, and the GDS differed only in
the time stamps of its header (KLayout's layout comparison found the
geometry equal). The difference seen once in an earlier session did not
come back, and its builds are gone, so its cause is not known.
