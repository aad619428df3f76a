IR estimate of the placed top (DR12)
====================================

The design review asked for an IR estimate on the placed top with the
sources over the bump pads, to set the M7 pitch and the M8 and M9 straps
before routing. ``make top_ir`` runs the router's static power grid analysis
on ``5_place`` of the top (``flow/ir.tcl``).

Set-up
------

- Bumps: each rail has a bump on every other crossing of its own M9 and M8
  straps at the 50 um bump pitch, so one bump every 5,000 um2 and rail, and
  the two rails interleave (18 bumps a rail on the 344 x 247 um die). The
  script writes one source file a rail from the straps in the database.
- Each source is a 16 um square, the pad over the bump, on M9.
- Power: 140 mW in all, the block's estimate, of which 85 mW is memory. The
  memory power is split evenly over the 33 memories (2.58 mW each). The logic
  power is split by standard cell area between the top and the four slices
  (24.7 mW a slice, six memories included, and 17.9 mW for the top's own
  cells). The top's cells reach their share through the switching activity.
- Supply 0.70 V. M8 and M9 get the extraction rules' resistance
  (8.4e-3 and 8.9e-3), which the platform leaves out.

The slices are single instances here, so the drop along their own grid
(their 0.4% share) is not in these figures.

Straps
------

The first runs used the first placed top of this session with the grid of
the earlier floorplan. The M5 and M6 straps of the top were half as dense as
the slice's, and the mesh was 1.6 um every 50 um a rail.

.. list-table::
   :header-rows: 1

   * - M5
     - M6
     - M7
     - M8 and M9
     - VDD worst
     - VSS worst
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 0.544 / 10.8
     - 1.6 / 50
     - 6.13%
     - 4.83%
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 0.544 / 10.8
     - 2.0 / 50
     - 5.62%
     - 4.47%
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 0.544 / 10.8
     - 2.0 / 25
     - 3.70%
     - 3.59%
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 0.544 / 10.8
     - 2.0 / 12.5
     - 3.23%
     - 3.09%
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 1.088 / 10.8
     - 2.0 / 12.5
     - 3.17%
     - 3.01%
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 0.544 / 5.4
     - 2.0 / 12.5
     - 3.20%
     - 3.06%
   * - 0.12 / 5.4
     - 0.288 / 5.4
     - 0.544 / 10.8
     - 2.0 / 25
     - 2.78%
     - 2.51%
   * - 0.12 / 5.4
     - 0.288 / 5.4
     - 0.544 / 10.8
     - 2.0 / 12.5
     - 2.12%
     - 1.93%
   * - 0.216 / 5.4
     - 0.288 / 5.4
     - 0.544 / 10.8
     - 2.0 / 12.5
     - 1.91%
     - 1.76%

Widths and pitches are in um, pitches for each rail. M8 and M9 allow no strap
wider than 2.0 um. The M7 straps over the slices hardly matter; the drop
sits in the top's own cell area, where the M5 and M6 straps feed the rails.
The last row was kept, which takes about 11% of the M5 tracks and 14% of the
M6 tracks of the top's cell area, against 4% and 7% before.

Result on the final placement
-----------------------------

With the final slice and the M5 and M6 straps stopped at the slices' halo,
``build/top/ir.rpt`` reads::

   supply 0.700 V, bumps every 50.0 um, pad 16.0 um, M8 and M9 straps 2.00 um every 12.5 um, M7 0.544 um every 10.8 um
   VDD   18 bumps, worst drop 15.78 mV (2.25%), average 5.78 mV over 62956 pins
   VSS   18 bumps, worst drop 14.63 mV (2.09%), average 5.49 mV over 62956 pins

The worst points are two clock gates near the south edge
(``u_merger.u_output.u_output_gate`` at (260.4, 5.7) um and
``u_reorder.u_output_gate`` at (169.8, 9.5) um), which switch every cycle
and drive large register groups. Apart from them the drop stays near 2.0%.
Doubling the M6 straps to 0.576 um gave 2.13% and 1.97%, and M5 straps of
0.312 um gave 2.20% and 2.05%, so neither was kept.

After the last RTL update the same settings read 1.89% on VDD and 1.77% on
VSS (13.21 mV and 12.38 mV) over 55,987 pins.

Outcome
-------

The top's share is 2.0%. On the earlier placement the estimate missed it by
0.25 points on VDD and 0.09 points on VSS at the two clock gates, and on the
last one it holds. Cloning or spreading those
gates, or decap beside them, is the next step. The activity model is coarse,
so the sign-off ``ir`` check with the real bumps decides.

Not checked
-----------

- The routed top was not analysed, and no electromigration figures were
  taken.
- The slices' own drop between the M7 landings was not run here.
