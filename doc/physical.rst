Kalimba-SVB physical design
===========================

The block is laid out in two levels. The slice (``svb_slice``) is placed once
and hardened, and the top (``svb_top``) places four copies of it around a
vertical spine that holds the shared logic. Slices route on M1 to M6 and bring
their supply up as M6 straps. The top routes signals on M1 to M7 and keeps M8
and M9 for its power mesh and the bumps.

The flow is a sequence of stages, each of which reads the database of the one
before and writes its own database and DEF under ``build/<level>/``. The tools
that run each stage are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
     - Make target
   * - ``1_synth``
     - Synthesis at the slow corner, LVT and SLVT, with clock gating
     - ``build/<level>/1_synth.v``
   * - ``2_floorplan``
     - Outline, macros, halos, pins, taps, scan flops
     - ``build/<level>/2_floorplan.odb``
   * - ``3_pdn``
     - Power grid and supply check
     - ``build/<level>/3_pdn.odb``
   * - ``4_gplace``
     - Wire-length placement, scan stitching, timing-driven placement,
       legalization and the constraint and macro checks
     - ``build/<level>/4_gplace.odb``
   * - ``5_place``
     - Repair, detailed placement, timing reports
     - ``build/<level>/5_place.odb``
   * - views
     - Slice LEF abstract and a timing view for each corner
     - ``make slice``
   * - ``6_groute``
     - Global route of the top
     - ``make top``

Each stage also has a short target (``slice_floorplan``, ``top_groute`` and
so on), and ``make all`` builds the top with its pictures. A stage is redone
only when the content of its inputs or settings changes.
The Makefile keeps a hash of each stage's input files and environment in a
``.key`` file, which is rewritten only when the hash changes. ``make ci``
runs the slice to ``4_gplace``, the floorplan check and the equivalence of the
placed slice netlist with the RTL.

Libraries and synthesis
-----------------------

Synthesis maps to the ASAP7 LVT and SLVT libraries at the SS corner (0.63 V,
100 C). LVT is read first, so flops and clock buffers are LVT. Clock gates are
inferred with ``ICGx1_ASAP7_75t_L`` next to the instantiated ones, and
registers keep their source names so that the equivalence and sign-off
checks can pair them. The following cells are kept out:

- ``*x1p*`` and ``*xp*`` cells, as in the platform, to ease routing,
- ``DFFHQx4``, ``DFFLQx4`` and ``DFFLQN*``, which have no SDFH twin,
- ``SDF*`` in synthesis, because scan replaces the flops after the floorplan.

The only flops without a scan twin are the four ``DFFASRHQNx1`` of the two
reset synchronizers at the top. Their reset must assert asynchronously, and
``test_mode`` bypasses them in scan, so they stay off the chains.

The four macro types have a typical view only. Their Liberty files are copied
to ``build/views/`` with the ``internal_power`` and leakage groups removed,
because the sign-off power of the macros comes from the stated figures alone.
The mode constraints time them with a 10% cell derate on top of the 5% OCV.

Slice floorplan
---------------

The slice is a rectangle whose ports all sit on the east edge, which faces the
spine of the top when the slice is placed unmirrored. The payload banks run
along the north and south core edges, turned by 90 degrees so that their pins
face the logic band in the middle. Bank 0 is the north row and bank 1 the
south row, two 256x64 macros side by side in each. The view FIFO register
files continue each row to the west. A port strip of 16 um stays free of
macros at the east edge for the port registers and the drain and gather
output.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells of the synthesized netlist, flops at scan size
     - 4,220 um2
   * - Macros with their halos (halo on three sides)
     - 4 x 18.72 x 46.0 + 2 x 10.36 x 32.0 = 4,108 um2
   * - Target utilization (cells and taps over core less macros and halos)
     - 53%
   * - Core area, 4,220 x 1.01 / 0.53 + 4,108
     - 12,150 um2
   * - Core, at a height of 0.615 of the width
     - 140.562 x 86.670 um
   * - Die, with a two-row margin
     - 141.642 x 87.750 um
   * - Least core width, 16 + 2 x 42 + 2 + 28 + 2
     - 132 um
   * - Macro halo
     - 2 um, a hard placement blockage

The first cut of 130 x 80 um assumed 0.135 um2 a cell. Synthesis gave
an average of about 0.19 um2, because a third of the cells are scan flops of
0.36 um2, so the outline grew by about 9% each way.

The 903 slice ports are placed on M4 and M6 along the 87 um east edge. The
scan flops are stitched into 16 chains of 472 or 473 flops on
``scan_in[15:0]`` and ``scan_out[15:0]``.

Slice power grid
----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (each rail)
   * - M1, M2
     - Rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - Vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - Horizontal straps, the supply pins
     - 0.288 um
     - 5.4 um

The macros' supply pins are M4 bars. The banks and register files are turned
by 90 degrees, so their bars run upright beside the M5 straps and cannot be
reached by M4 to M5 vias. The macro grid therefore joins them to the M6
straps through via stacks. The slice's IR share is 0.4% of the supply, and
the M6 pitch sets how far the drop runs between two landings of the top's M7
straps.

Top floorplan
-------------

The top outline follows from the slice. Two slices and the spine give the
width, and the height comes from the 1.4 to 1 aspect, which leaves the rest to
the south band.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Spine width
     - 50 um
   * - Channel between the two slices of a side
     - 10 um
   * - Core width, 2 x 141.642 + 50
     - 333.288 um
   * - Core height, 333.288 / 1.4, on the row grid
     - 238.140 um
   * - South band, 238.140 - 2 x 87.750 - 10
     - 52.640 um
   * - Die, with a four-row margin
     - 335.448 x 240.300 um

The spine's 50 um give about 1,040 vertical tracks on M5 and 780 on M7. The
slice buses end in the hub, so only the host buses (at most 1,300 signals)
run down through the foot to the band. The 10 um channel between the two slices of a side stays under the
12 um limit and holds their halos and a few rows of cells.

Slices 0 and 2 stand west of the spine in R0, slices 1 and 3 east of it in MY,
so every slice's port edge faces the spine. The slices get a 4 um halo, which
gives the hub cells room to reach the slice pins. The descriptor table stands
in the middle of the spine, level with the channels, and global placement
draws the hub logic (distributor, allocator, table and merger) around it
without a region.

The reorder buffer's eight 128x64 register files stand in two groups of four
in the south band, columns 0 and 1 west of the spine's foot in MY and columns
2 and 3 east of it in R0, so that their pins face the foot. The foot itself
holds no macro. The macros stand 8 um apart and 8 um from the foot, with
their tops 6 um below the slices, which leaves 13 um of band under them for
the pin registers and the buses that run along the band.

The 1,295 host pins are on M5 along the south edge in the order of
``pins/svb_top.pins`` (``in_``, then ``vw_``, then ``pl_``, each bus
bit-ascending), 0.24 um apart. The file is generated from the port list of
``rtl/svb_top.sv`` by ``scripts/make_pins.py``. Clock, reset, ring, scan and
BIST pins are placed on the north edge within 60 um of the spine's centre.
The top's own 14,496 scan flops form 8 chains of 1,812 on
``scan_in[71:64]`` and ``scan_out[71:64]``, with one lockup latch where the
chains pass from the ``clk_core`` flops to the ``clk_ring`` flops.

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (each rail)
   * - M1, M2
     - Rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - Vertical straps, off the slices
     - 0.12 um
     - 10.8 um
   * - M6
     - Horizontal straps, off the slices
     - 0.288 um
     - 10.8 um
   * - M7
     - Vertical straps, landing on the slices' M6 pins
     - 0.544 um
     - 10.8 um
   * - M8
     - Horizontal mesh
     - 1.6 um
     - 50 um
   * - M9
     - Vertical mesh under the bumps, the supply pins
     - 1.6 um
     - 50 um

The M8 and M9 straps of VDD and VSS alternate 25 um apart, so that each bump
at the 50 um pitch sits on a strap of its own rail. The M6 to M7 and M8 to M9
via arrays use a cut pitch of 0.078 um and 0.114 um, because the default
arrays break the via spacing rules. The M5 and M6 straps of the top are half
as dense as the slice's, which leaves most of the M4 to M7 tracks of the south
band to the host pins and buses. The M7 pitch and width and the M8 and M9
widths are first values, to be set from an IR run on the placed top before
routing.

Clock structure
---------------

``clk_core`` enters on the north edge at the spine and will be built as one
tree rooted at the spine's centre. It drives the four slice clock pins, the
top's registers and the nine top macros, and is balanced against the slices'
own insertion delay, which their timing views carry. Every RTL clock gate is
an ICG cell whose test enable is ``scan_en``. ``clk_ring`` clocks only the
ring node and its synchronizers near the north edge. Placement times the
clocks as ideal. The trees, the skew limit of 100 ps and hold repair come with
the clock tree stage, which is not run yet.

Scan
----

Scan is inserted in the layout flow. After the floorplan every
``DFFHQNx1`` to ``DFFHQNx3`` becomes the ``SDFHx1`` to ``SDFHx3`` of the same
Vt, with its test enable on ``scan_en``. After a first wire-length placement
the flops are ordered by clock, then in a serpentine over 10 um bands, cut into
equal chains and stitched from ``scan_in`` to ``scan_out``. The RTL ties
``scan_out`` low, and that tie is removed. A chain that changes clock gets a
``DLLx1`` lockup latch, and no chain ends on a synchronizer's first stage.
SDFH has only an inverted output, so every chain inverts at each flop.

Synthesis ties the test enable of the clock gates it infers low (445 of the
slice's 465 gates). The scan step connects them to ``scan_en`` as well, so
that shift clocks pass every gate. Repair builds the buffer tree of
``scan_en`` like that of any other high-fanout net (134 buffers for about
7,600 pins in the slice).

Results after placement
-----------------------

The figures are at the slow corner with ideal clocks and placement
parasitics, and rest on the typical-only macro views, so they are estimates.
The run records in ``runs/`` hold the reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed instances
     - SLVT
     - WNS
     - TNS
     - Global route overflow
   * - ``svb_slice``
     - 22,327
     - 0.5%
     - +93 ps
     - 0
     - not run
   * - ``svb_top``
     - 59,607 and four slices
     - 8.5%
     - +72 ps
     - 0
     - 0 (WNS +36 ps, TNS 0 on route parasitics)

The worst paths after placement:

- Slice: the synchronized core reset into the registers' synchronous resets
  (``rst_core_n`` to ``u_drain.remaining[10]``, +93 ps, 8 cells), which
  carries the 550 ps port budget and fans out to most of the flops. The
  worst register path is within a few ps of it.
- Top: a slice's scan output to the top's ``scan_out`` pin (+72 ps, 6 cells),
  which crosses the spine and the band to the north edge under the 420 ps
  output budget, then the gather lookup's settled count into its reply
  (``u_gather_lookup.given_settled[0]`` to ``reply_lookup``, +85 ps, 18 cells)
  and the dealer's load comparison (``u_dealer.load_estimate[1]`` to
  ``by_load[2]``, +94 ps, 20 cells). Logic depth dominates the last two. The
  top's synthesis missed 943 ps by 7 ps on ``clk_core`` and 28 ps on
  ``clk_ring`` by its own estimate, and the placed top meets both.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and these settings
to the targets above: utilization within 3 points of 53%, no cell in a macro
halo, every macro's pins toward the logic, the port sides, the host pin order,
the routing layers, 16 (8 at the top) balanced chains that hold every scan
flop, and the test enable of every clock gate on ``scan_en``. ``make check_floorplan`` runs it on the slice at ``4_gplace`` in CI and
``make check_floorplan_top`` on the placed top.

Not run yet
-----------

- Clock tree synthesis, hold repair, detailed routing and sign-off.
- The IR run that sets the top's M7 pitch and the M8 and M9 widths.
