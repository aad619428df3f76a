Global route of the top (DR10, DR11)
====================================

The design review asked for a global route of the placed top with no
overflow, to show that the slice buses stay in the spine and that the host
buses and the reorder buffer fit the south band. Six runs led there.

First route
-----------

The first top placement (timing-driven, density 0.55) routed with an
overflow of 524, of which 521 were on M2 and 3 on M3, at 31% usage over all
layers (``tools/logs/top_groute_first.txt``). The tightest area, at
(236, 23) um over the east reorder buffer group, asked for 141% of what
detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 32.6%
     - 521
   * - M3
     - 44.2%
     - 3
   * - M4 to M7
     - 15 to 43%
     - 0

The overflow sat in the bottom rows under the ``vw_`` and ``pl_`` pins and
in the 2 um strip between the reorder buffer and the slices. The placement
had packed the pin registers and the merger against the south edge at the
full target density, and had used the small ``*xp*`` cells, which the
platform bars to ease routing, in repair.

Fixes
-----

- The top places with routability on and a target density of 0.45, which
  spreads the band's cells into the room that the spine and band leave.
- The layout flow bars the same cells as synthesis, ``*xp*`` among them.
- After an RTL update the overflow came back at the slices' port corners and
  at the pin edges of the reorder buffer. The slices got a 4 um halo (taps
  and rows stop at it too), and the reorder buffer macros stand 8 um apart,
  8 um from the foot, and 6 um below the slices, which leaves 13 um of band
  under them for the pin registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS placed
     - WNS routed
     - TNS routed
   * - 1
     - First route
     - 524
     - +30 ps
     - -133 ps
     - -9,050 ps
   * - 2
     - Routability, density 0.45, ``*xp*`` barred
     - 0
     - +38 ps
     - -37 ps
     - -163 ps
   * - 3
     - New RTL
     - 15
     - +40 ps
     - -181 ps
     - -30,176 ps
   * - 4
     - Slice halo 4 um, macro channels 6 um
     - 1
     - +74 ps
     - +46 ps
     - 0
   * - 5
     - Macro channels 8 um, 12 um below the slices
     - 1
     - +74 ps
     - +41 ps
     - 0
   * - 6
     - 6 um below the slices, 13 um of band under the macros
     - 0
     - +88 ps
     - +33 ps
     - 0

WNS routed is the slow corner on global-route parasitics with ideal clocks.
Run 4 first stopped in detailed placement, because taps stood under the new
slice halo. The rows now stop at the widest halo.

Last run
--------

The run at the end of the session has the settings of run 6, with the
inferred clock gates' test enable on ``scan_en``. It routed with no overflow
(23.6% usage), +72 ps after placement and +36 ps (TNS 0) on global-route
parasitics. Its tightest area, at (250, 39) um beside the last macro of the
east group, asks for 127% of what detailed routing can fill, and 3.1% of the
die is above 100% (``tools/logs/top_groute_last.txt``). The pictures in
``doc/images/`` are of this run.

Not checked
-----------

- No detailed route, so the DRC count is not known.
- The congestion picture is the placement-based estimate (RUDY) drawn by
  OpenROAD on the routed DEF. The overflow figures are the router's own.
