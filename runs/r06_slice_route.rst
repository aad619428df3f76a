Slice routing and the memory columns
====================================

The first detailed route of the slice used the floorplan of the earlier
runs, with the payload banks and the view FIFO register files turned by
90 degrees along the north and south edges. It failed twice before the
memories were stood upright.

Memories off the tracks
-----------------------

The router stopped at once (``DRT-0073``): 556 memory pins had no access
point. A memory's pins are 0.024 um squares on M4, and after the turn their
centres lay on neither an M4 nor an M5 track. Every memory is now moved by
less than a track after it is placed, so that its first signal pin sits on
an M4 track and under an M5 track (``snap_pins_to_tracks`` in
``flow/load.tcl``). A memory on the core edge moves inward. At the top the
slices stand on multiples of 0.192 um, where their own M4 and M6 tracks
meet the top's.

Turned memories
---------------

With the pins on tracks the route ran, but left 2,771 violations after 12
rounds, 2,755 of them on M4 and nearly all of them along the pin edges of the six
turned memories (``tools/logs/slice_route_turned.txt``)::

   842 Metal Spacing, 786 Lef58EolKeepOut, 557 Short, 460 Lef58SpacingEndOfLine
   Short  net:_08285_ inst:g_bank_macro\[2\].u_ram.u_macro  (44.053, 17.280) - (44.137, 17.304) on M4

Turned by 90 degrees, the pins lie along a horizontal edge, while M4 runs
horizontally. A wire can only reach a pin through a V4 via, and the via's
M4 enclosure (0.046 um along the edge) reaches past the pin into the
memory's own M4 obstruction. Upright memories are reached by an M4 wire
that runs straight out of the pin.

Fix
---

The memories now stand upright in three columns along the west edge,
mirrored so that their pins face east: banks 0 and 1 at the north end of
the first two columns, banks 2 and 3 at the south end, and the two view
FIFO register files in the third column next to the logic, 8 um apart. The
macro grid joins their horizontal M4 supply bars to the M5 straps. The
slice came out 146.124 x 90.450 um (from 144.558 x 89.370), because the
halos now take more of the core.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Detailed route violations
     - Route time
   * - Memories turned, off the tracks
     - stopped, 556 pins without access
     - 0
   * - Memories turned, on the tracks
     - 2,771
     - 153 s
   * - Memories upright in columns
     - 0
     - 14 s

Not checked
-----------

- The placement and timing of the old and new floorplans were not compared
  beyond the flow's own reports.
