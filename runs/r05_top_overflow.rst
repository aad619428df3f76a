Top overflow after the slice grew
=================================

With ``STAGE_ENTRIES`` = 4 the slice came out 144.558 x 89.370 um, 2.9 um
wider and 1.6 um taller than the outline of the last top route. The top's
global route then ended with an overflow of 3, and ``make`` stopped at
``top_groute`` (``tools/logs/top_groute_overflow.txt``)::

   Total          6682670       1550194           23.20%             1 /  1 /  3
   Tightest area (85.5, 43.3) (87.8, 45.6) um: 122% of what detailed routing can fill

Cause
-----

The congestion report put two of the three edges at (86, 51.3) um, in the
6 um channel between the top of the west reorder buffer group and the
bottom of slice 0, and the third at the port corner of slice 0. The nets
on those edges were repair buffers of 70 um wires that run from cells at
x = 67 to 76 um, west of the reorder buffer group, to the foot of the spine
at x = 142 to 149 um. The register files block M1 to M4 and the slices M1
to M6, so such a wire crosses the group in that channel or on M6 over the
register files.

The wider slice moved the reorder buffer group 2.9 um west with the spine,
and the part of the band west of the group grew by the same amount. The
placer put more of the hub's cells there, and their wires to the foot
filled the channel. The tightest area lies at the east edge of the
westernmost register file, where those wires leave the channel.

Fix
---

The channel above the reorder buffer grew from 6 to 7 um
(``rob_top_gap``), which moves the register files 1 um down into the band
and leaves 13 um under them for the pin registers. The same placement was
routed with both candidate channels:

.. list-table::
   :header-rows: 1

   * - ``rob_top_gap``
     - Overflow
     - Tightest area
     - Die above 100%
     - WNS on route parasitics
   * - 6 um
     - 3
     - 122% at (85.5, 43.3)
     - 3.0%
     - not read (stage failed)
   * - 7 um
     - 0
     - 122% at (253.1, 38.8)
     - 2.6%
     - +37.7 ps
   * - 8 um
     - 0
     - 128% at (80.9, 38.8)
     - 3.2%
     - +36.2 ps

7 um was kept, because it leaves less of the die above 100%. The top has
since been routed after its clock tree, with the later slice and power grid
(see ``r08_top_route.rst``).

Not checked
-----------

- The 8 um channel was not carried to detailed routing.
