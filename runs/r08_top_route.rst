Detailed route of the top
=========================

The top reached a clean detailed route on its third run. Each run took the
top from synthesis to its final stage with the slice of that hour.

Register file pins
------------------

The first run left 3,880 violations and the router gave up
(``tools/logs/top_route_first.txt``). 2,953 were on M4, and 94% lay within
1.5 um of the pin edges of the eight reorder buffer register files::

   Short  net:_016680_ net:VDD  (205.248, 20.592) - (205.273, 20.616) on Layer M4

The kit's abstract of ``fakeregfile_128x64`` draws its M4 supply bars from
0.048 um off the pin edge, with pins every 0.144 um. An M4 wire that ends on
a pin then breaks the end-of-line rules against a bar, and a via at the pin
reaches the bar with its enclosure. The 64x64 register file of the slice
starts its bars at 0.096 um and routed clean. The flow now reads a copy of
the 128x64 abstract whose bars start 0.096 um from either edge
(``flow/macro_lef.py``, ``build/views/fakeregfile_128x64.lef``). The macro
has no layout, so the GDS does not change, but the sign-off configuration
still names the kit's abstract, and a real memory must keep that clearance.

Slice port edges
----------------

The second run, with the new abstract and the denser M5 and M6 straps of the
IR estimate, left 75 violations, all at x = 147.3 um, just east of the port
edges of slices 0 and 2::

   Metal Spacing  net:VDD net:net1341  (147.280, 74.508) - (147.347, 74.560) on Layer M6
   Lef58EolKeepOut  net:net1358 net:net1416  (147.312, 74.387) - (147.312, 74.421) on Layer M5

The top's M6 straps ran up to the slice edge and ended between the slice's
M6 pins. The top's grid over the slices now has a 4 um halo, so the top's M5
and M6 straps stop there. The M7 straps still land on the slices' M6 pins.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Violations left
     - WNS, slow
     - Hold, fast
   * - 1
     - Kit's register file abstract
     - 3,880
     - +11.2 ps (global route)
     - +6.4 ps (global route)
   * - 2
     - Register file abstract with room at its pins, M5 and M6 every 5.4 um
     - 75
     - -3.3 ps (global route)
     - +1.5 ps (global route)
   * - 3
     - Top straps stop at the slices' halo
     - 0
     - +28.8 ps (extracted)
     - +7.3 ps (extracted)

The third run routed in about 8 minutes, then repaired hold on the extracted wires
(1,705 buffers for 14 endpoints) and routed the changes clean in 23 s. Its
final timing at both corners on extracted parasitics::

   slow  setup WNS     28.8 TNS        0.0 (0)  hold WNS     21.3 TNS        0.0 (0)
   fast  setup WNS    264.7 TNS        0.0 (0)  hold WNS      7.3 TNS        0.0 (0)

The worst setup paths run from a slice's ``rt_valid`` through the merger to
its head word (+28.8 ps, 21 cells). Across the hierarchy the registers'
clock arrivals lie within 71.3 ps at the slow corner and 50.0 ps at the fast
corner (``make top_skew``), with the slices' own arrivals counted behind
their clock pins.

Cost
----

Hold repair put about 15,600 buffers into the top (7,476 after the tree,
6,475 on global-route parasitics and 1,705 after detailed routing). In the
slice nearly all of them sit on scan hops and memory inputs; at the top they
were not broken down. The top's instances went from 59,024 after placement
to 75,549 at the end.

Not checked
-----------

- The top was not run through sign-off here. Flat timing across the
  hierarchy was not run.
- Whether the 15,600 hold buffers can be cut (delay cells, chain order by
  clock leaf) was not tried at the top.
