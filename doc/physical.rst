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
     - Port buffers, repair, detailed placement, timing reports
     - ``build/<level>/5_place.odb``
   * - ``6_cts``
     - Clock tree, memory clocks, setup and hold repair at the slow and fast
       corners
     - ``build/<level>/6_cts.odb``
   * - ``7_groute``
     - Global route, repair on route parasitics, incremental route, antenna
       check
     - ``build/<level>/7_groute.odb``
   * - ``8_route``
     - Detailed route, repair on extracted parasitics, incremental route,
       antenna check, decap and filler cells
     - ``build/<level>/8_route.odb``
   * - ``9_final``
     - Extraction, SPEF, netlist, constraints, final timing and DRC reports
     - ``build/<level>/9_final.odb``
   * - GDS
     - Merge of the final DEF with the cell layouts (and the slice's GDS at
       the top)
     - ``build/<level>/9_final.gds``
   * - views
     - Slice LEF abstract and a timing view for each corner, from the routed
       slice
     - ``make slice_views``
   * - skew
     - Register clock arrivals at each corner, across the hierarchy at the
       top
     - ``make slice_skew``, ``make top_skew``
   * - IR
     - Static drop of the placed top with a source over each bump
     - ``make top_ir``
   * - hand-off
     - GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in
       ``build/handoff/``
     - ``make handoff``

Each stage also has a short target (``slice_floorplan``, ``top_route`` and
so on), ``make slice`` and ``make top`` build each level to its GDS, and
``make all`` builds the top with its pictures. A stage is redone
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
spine of the top when the slice is placed unmirrored. The six memories stand
upright in three columns along the west edge, mirrored so that their pins face
east. Bank 0 takes the north end of the first two columns and bank 1 the south
end, and the two view FIFO register files stand in the third column, next to
the logic. The columns are 8 um apart, which leaves 4 um of rows between
their halos for the registers at the memory pins.

The memories are not turned by 90 degrees. Their pins are 0.024 um squares
on M4, and along a horizontal edge the router can reach them only through a
V4 via whose M4 enclosure runs into the memory's own obstruction
(``runs/r06_slice_route.rst``). Every memory is also moved by less than a
track after it is placed, so that its pins sit on the M4 tracks and under the
M5 tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells of the synthesized netlist, flops at scan size
     - 4,590 um2
   * - Macros with their halos (halo on three sides)
     - 4 x 20.72 x 44.0 + 2 x 12.36 x 30.0 = 4,388 um2
   * - Target utilization (cells and taps over core less macros and halos)
     - 53.5%
   * - Core area, 4,590 x 1.01 / 0.535 + 4,388
     - 13,053 um2
   * - Core, at a height of 0.615 of the width, on the site and row grid
     - 145.692 x 89.640 um
   * - Die, with a two-row margin
     - 146.772 x 90.720 um
   * - Least core height, two banks and their halos
     - 88 um
   * - Macro halo
     - 2 um, a hard placement blockage

Both grades now pin the core at this size (``core_size``). The lanes' byte
choice, which came into the slice with the 40-byte cut, added about 8 um2
of cells, which the target utilization would have turned into 0.108 um of
width, and the top must keep its outline.

The first cut of 130 x 80 um assumed 0.135 um2 a cell. Synthesis gave
an average of about 0.19 um2, because a third of the cells are scan flops of
0.36 um2, so the outline grew. With ``STAGE_ENTRIES`` = 4, the memory
columns and the RTL of release 1.2 it was 146.934 x 90.720 um. The data
enables of release 1.3 added 42 cells, which at 53% would have taken the
outline to 13,399 um2, over the specification's 13,370, so the target
utilization went to 53.5%. The slice is now 146.772 x 90.720 um.

The 903 slice ports are placed on M4 and M6 along the 90 um east edge, and
each port has a buffer of its own. The scan flops are stitched into 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.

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
     - 2.7 um
   * - M6
     - Horizontal straps, the supply pins
     - 0.288 um
     - 5.4 um

The memories' supply pins are horizontal M4 bars, which the M5 straps cross
and join by vias. The slice's IR share is 0.4% of the supply, and the M6
pitch sets how far the drop runs between two landings of the top's M7 straps.
The rails take their current up through single-cut stacks wherever they
cross an M5 strap, so the M5 pitch sets both the rail length between stacks
and the current of each stack. At 5.4 um the sign-off drop was 0.69% on VDD
and 0.48% on VSS, at clock buffers. At 2.7 um it is within the share
(``runs/r11_signoff.rst``).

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
     - 58 um
   * - Channel between the two slices of a side
     - 10 um
   * - Core width, 2 x 146.772 + 58, on the site grid
     - 351.594 um
   * - Core height, 351.594 / 1.4, on the row grid
     - 251.370 um
   * - South band, 251.370 - 2 x 90.720 - 10
     - 59.930 um
   * - Die, with a six-row margin
     - 354.834 x 254.610 um (90,344 um2)

The spine's 58 um give about 1,200 vertical tracks on M5 and 900 on M7. The
slice buses end in the hub, so only the host buses (at most 1,300 signals)
run down through the foot to the band. The 10 um channel between the two slices of a side stays under the
12 um limit and holds their halos and a few rows of cells.

Slices 0 and 2 stand west of the spine in R0, slices 1 and 3 east of it in MY,
so every slice's port edge faces the spine. They stand on multiples of
0.192 um in y, where their own M4 and M6 tracks meet the top's, so the lower
pair starts at 58.176 um. The slices get a 5 um halo, which gives the hub
cells and their wires room to reach the slice pins. The descriptor table stands
in the middle of the spine, level with the channels, and global placement
draws the hub logic (distributor, allocator, table and merger) around it
without a region.

The reorder buffer's eight 128x64 register files stand in two groups of four
in the south band, columns 0 and 1 west of the spine's foot in MY and columns
2 and 3 east of it in R0, so that their pins face the foot. The foot itself
holds no macro. The macros stand 8 um apart and 8 um from the foot, with
their tops 9 um below the slices, which leaves 14 um of band under them for
the pin registers and the buses that run along the band. The channel above
them carries the wires from the band west of each group to the foot
(``runs/r05_top_overflow.rst``). The die keeps six rows of margin, where the
wires into the host pins turn. The last RTL changes left global routes with
up to ten overflowing edges at these channels and at the slices' pin
corners, which the wider spine and channel, the margin and the 5 um slice
halo cleared (``runs/r11_signoff.rst``).

The kit's abstract of the 128x64 register file starts its M4 supply bars
0.048 um from the pin edge, and no M4 wire can end on a pin there without an
end-of-line fault against a bar. The flow reads a copy of the abstract in
``build/views/`` whose bars start 0.096 um from either edge, as those of the
64x64 register file do (``flow/macro_lef.py``). The register file has no
layout of its own, so the GDS is not affected, but the memory that replaces
it must keep that clearance.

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
     - 0.216 um
     - 5.4 um
   * - M6
     - Horizontal straps, off the slices
     - 0.288 um
     - 5.4 um
   * - M7
     - Vertical straps, landing on the slices' M6 pins
     - 0.544 um
     - 10.8 um
   * - M8
     - Horizontal mesh
     - 2.0 um
     - 6.25 um
   * - M9
     - Vertical mesh under the bumps, the supply pins
     - 2.0 um
     - 6.25 um

The M8 and M9 straps of VDD and VSS alternate 3.125 um apart. The bump
sites form one 50 um grid from the first crossing of VDD straps, with VDD
on the sites where column plus row is even and VSS on the others. The mesh
pitch divides the bump pitch, so a VDD bump sits on a crossing of VDD
straps and its 16 um pad covers three of them, while a VSS bump sits
midway between VSS straps and its pad covers two M9 and two M8 straps of
VSS. The M6 to M7 and M8 to M9 via arrays use a cut pitch of
0.078 um and 0.114 um, because the default arrays break the via spacing
rules. The M5 and M6 straps stop at the slices' 5 um halo, so that their
ends leave the slices' port edges free.

The strap sizes come from the IR estimate on the placed top
(``runs/r07_top_ir.rst``). The drop sits in the top's own cell area, so the
M5 and M6 straps went from 10.8 to 5.4 um and M5 from 0.12 to 0.216 um, and
the mesh got the widest straps that M8 and M9 allow. Sign-off feeds the
grid at the bumps, with points every 2 um on the straps of each bump's rail
under its pad (``scripts/bump_sources.py``). The current then runs along
M9 and M8 to the nearest bump, so the mesh pitch went from 12.5 to 6.25 um
a rail, which took the 870 ps top from 2.944% to 1.672% at the slices' pins
(``runs/r25_repairs.rst``). M8 and M9 carry no signals, so routing is not
touched.

Where rows stop beside a memory or at a channel, the first M5 strap of a
net can lie just past the rail's end, so the rail hangs bare up to the
first stack inside the rows. At the end of the power grid stage,
``flow/rail_ends.tcl`` reads each M2 rail with its stacks. A rail end is
left bare if it lies no farther from a stack than the grid's own longest
stub: half the M5 pitch, plus one strap and its spacing, to the middle of
the next strap. Otherwise the rail runs on in M2 to the next M5 strap of
its net past the end, within one strap pitch, and gets the grid's own
stack from M2 to M5 there, copied with its M3 and M4 patches from one of
the net's stacks. A strap that stops short of the rail, where the grid
trimmed it past its last stack, runs on to the rail. A tie that would come
within 0.5 um of a macro is left out (``rail_end_clearance``). The core's
width is no whole number of M5 pitches, so one more M5 pair stands at the
east core edge, where the last pair stood 3.2 to 3.5 um in
(``strap_m5_east_pair``). In the band this takes every row end beside the
reorder buffer groups to the last strap stack beside the group, so the
memory clock buffers at those row ends no longer draw their current along
a bare stub. Both grades' tops are built this way, and the 870 ps slice
too. The 943 ps slice keeps its released grid, whose longest stub is
2.670 um, with a drop well inside its share.

``scripts/rail_stubs.tcl`` gives the longest bare stub of a routed layout
and fails past the grid's own longest (1.656 um at the slice, 3.150 um at
the top). On release 1.9's layouts it passes on both tops at 2.988 um and
on the 870 ps slice at 1.542 um. Its case that must fail builds the top's
grid again on the level's floorplan without the ties
(``tests/cases/rail_ends_untied.tcl``), where 395 rail ends lie past
3.150 um from a stack and the longest stub is 5.238 um (``make
rail_stubs_top rail_stubs_broken``, and ``make GRADE=1150 rail_stubs
rail_stubs_broken``).

Clock structure
---------------

Each level builds one tree for ``clk_core`` from its clock pin, with
clusters of up to 30 sinks and a skew limit of 30 ps in the slice and 50 ps
at the top. A cluster's leaf buffer is a ``BUFx6f``, and the trunk, the root
and the memories' buffers are ``BUFx12f``. The tree is priced as M5 wire
(``set_wire_rc -clock -layer M5``), because the platform's average clock wire
is nearly three times as resistive, and it is routed on M4 and up. Every RTL
clock gate is an ICG cell whose test enable is ``scan_en``, and the tree
builder balances the gated branches with the rest.

The memories come off the clock before the tree is built. Left on it, they
would get a tree of their own whose arrival follows nothing in the design.
After the tree each memory gets a buffer at its clock pins, fed by a tap
buffer of its own that first hangs on the net one level above the nearest
leaf that drives registers. The memories want about 50 ps of hold at every
input, so each memory is then clocked 25 ps ahead of the earliest register
that launches its inputs, at the fast corner: the tap climbs the tree a
level at a time, placed beside the driver of the net it climbs to, until
the memory's arrival is that far ahead, or the root is reached. The
launching registers are timed again after each climb, and a climb that
would make the memory lead them by more than 80 ps at the slow corner is
undone. The memory's own buffer stays at the memory, so its 50 fF of clock
pins hang on a short wire, and the tree's nets carry only the tap's input
pin. The register-to-memory paths pay for the lead out of their setup
slack, and the memory-to-register paths gain it.

The leaf size follows from its load. A leaf drives at most 30 register
clock pins of about 0.6 fF each on up to 75 um of wire (30 um on
average), some 25 to 35 fF in all. ``BUFx6f`` drives that with at most 52 ps of slew at the slow corner
and about 30 ps at the typical one, where sign-off allows 60 ps. A
``BUFx12f`` leaf drove it with 26 ps at the typical corner and spent
6.2 uW inside itself on the power-virus run, against about 3 uW for the
``BUFx6f``. The trunk nets run 35 to 190 um between buffers and carry up to
21 loads, and a smaller cell there gained nothing (``runs/r16_release_1_3.rst``),
so they keep ``BUFx12f``. ``make closure_reports`` writes each level's tree
by level, with loads, wire and slew, to ``build/<level>/clock_tree.rpt``.

.. list-table::
   :header-rows: 1

   * - Level, release 1.3
     - Leaves
     - Loads a leaf
     - Leaf wire
     - Trunk buffers
     - Longest trunk net
     - Worst slew, slow corner
   * - ``svb_slice``
     - 228 ``BUFx6f``
     - 21 (at most 28)
     - 30 um (at most 56)
     - 79
     - 150 um
     - 64 ps (trunk), 49 ps (leaf)
   * - ``svb_top``
     - 355 ``BUFx6f``
     - 18 (at most 30)
     - 26 um (at most 75)
     - 135
     - 190 um
     - 75 ps (trunk), 52 ps (leaf)

At the top the slices stay on the tree as sinks. Their timing views carry
the slice's own insertion delay (about 180 to 210 ps at the slow corner), and
the tree builder balances the top's registers against the slice registers
behind each slice pin. ``clk_ring`` has its own small tree near the north
edge.

After the tree the constraints are read again with the tree marked as
built, so that the port budgets follow the registers' mean clock arrival.
Setup and hold are then repaired at the slow (SS) and fast (FF) corners in
one session, and again on global-route and on extracted parasitics after
detailed routing. Setup repair keeps 5 ps in hand at 943 ps, 15 ps on
revision 2's top, whose closest path is the cutter's deal into the chunk
register's clock gate, and 20 ps at 870 ps, so that each top reaches
sign-off's +10 ps at every corner. Hold is repaired with a margin of 5 ps, with ``scan_en``,
``test_mode`` and ``mbist_en`` freed from their case analysis, so that the
shift and BIST modes' hold paths are repaired with the functional ones.
The top repairs hold on global routes not at all and keeps 10 ps on
extracted wires. Global-route estimates clock its registers about 30 ps
late against the slice pins, and their repair added 600 to 900 hold cells
where 68 were needed after detailed routing. Sign-off reads the paths from
the slices up to 6 ps worse than the flow's extraction (run record "Hold
cells of release 1.3").

Scan
----

Scan is inserted in the layout flow. After the floorplan every
``DFFHQNx1`` to ``DFFHQNx3`` becomes the ``SDFHx1`` to ``SDFHx3`` of the same
Vt, with its test enable on ``scan_en``. After a first wire-length placement
the flops are ordered by clock, then by clock gate, the gates in a
serpentine of their own over 40 um bands, and within a gate in a serpentine
over 10 um bands. The list is cut into equal chains and stitched from
``scan_in`` to ``scan_out``. Flops behind one gate hang on the same branch
of the tree, so a shift hop seldom crosses between branches, whose arrivals
differ by up to 35 ps. The RTL ties
``scan_out`` low, and that tie is removed. A chain that changes clock gets a
``DLLx1`` lockup latch, and no chain ends on a synchronizer's first stage.
SDFH has only an inverted output, so every chain inverts at each flop.

Synthesis ties the test enable of the clock gates it infers low (445 of the
slice's 465 gates). The scan step connects them to ``scan_en`` as well, so
that shift clocks pass every gate.

``scan_en`` gets a planned tree after the clock tree, since the tree builder
moves the clock gates whose test enables are among its loads. Its loads
(every scan flop, clock gate and, at the top, slice pin) are split across
their longer side until each group holds at most 24 loads within 25 um each
way, and each group gets a ``BUFx4f`` at its centre. Each level above takes
up to eight buffers of the level below over twice the span, driven by
``BUFx12f``, until one root buffer at the centre of the last group is left,
which the port buffer drives. The slice gets 585 buffers in four levels for
8,763 loads and the top 635 in five levels for 12,126. The tree's cells are
kept from the repairs. A tree built by repair for slew alone had left nets
of 30 loads over 100 um at the top, whose routed slew was 30% over the route
estimate (``runs/r12_closure.rst``).

Each flop's scan input is fed straight from the inverted output of its
neighbour in the chain. Hold repair uses the kit's ``HB1xp67`` to
``HB4xp67`` delay cells, which are barred from every other step, and pads
only endpoints under its margin.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. They are placed as
clusters of one fixed recipe, fixed after the floorplan and before any
placement, so that no later stage moves them and a later change needs new
wires and vias only. Spares are added after synthesis and are not in the
synthesized count. The placed counts list them apart.

Recipe
~~~~~~

A metal ECO of this design is most often a changed condition, an extra
term in an enable or a register bit. Each cluster holds what such a change
needs, in two rows:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - Tie-low, drives every input of the cluster
     - ``TIELOx1``
     - 1
   * - Tie-high, free for a change that needs a constant one
     - ``TIEHIx1``
     - 1
   * - Inverter
     - ``INVx2``
     - 2
   * - Two-input NAND and NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - AND-OR and OR-AND
     - ``AO21x1``, ``OA21x2``
     - 1 each
   * - Two-input multiplexer, with an inverter on its select
     - ``AO22x1``
     - 1
   * - Register, in the row above
     - ``SDFHx1``
     - 2

The library has no two-input multiplexer, so ``AO22x1`` serves with one of
the inverters. The register is the design's own scan flop. The design
resets synchronously, so a spare register with a reset takes its scan pins:
``SI`` tied low and ``SE`` on the reset term load zero, as a gate in front of
``D`` would. The logic row is 3.24 um wide and the flop row 2.70 um, so a
cluster is 3.24 x 0.54 um (1.60 um2 of cells) and fits the 3.67 um of row
between the halos of two memories.

Count and pitch
~~~~~~~~~~~~~~~

The pitch follows from the wire that an ECO can afford. The weakest driver
of the recipe, ``NAND2x1`` at the SS corner, adds 3.35 ps a fF (falling,
20 ps input slew). With the platform's estimate of 32.3 ohm and 0.173 fF an
um, a wire of length L costs about 0.58 L + 0.0028 L^2 ps. We allow 5% of
the 943 ps period, 47 ps, for the new wire, which gives 62 um. The wire runs
from the point of change to the spare and back, so a spare must stand
within 31 um of any logic cell. On a square grid the nearest point is at
most one pitch away (half in x, half in y), so the pitch is 30 um.

Clusters stand at the points of a 30 um grid over the core, each in the
free two-row place nearest to its point within 15 um. Points over macros and
their halos find none and are dropped. A second pass walks the free rows in
5 um steps and gives any stretch that lies beyond 30 um of every cluster a
cluster of its own. The floorplan stage stops if the count differs from the
planned one. Clusters stand up to 15 um off their grid points, so the
check holds every logic cell to the 31 um reach rather than to the pitch.
In the closing build of release 1.4 the farthest cell lies 29.7 um from a
cluster in the slice and 30.7 um at the top.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Placed cells (trial build)
     - Cells a cluster
   * - Slice rows, including the 4 um columns between memories
     - 15
     - 24,828
     - 1,655
   * - Top south band
     - 21
     - 34,637
     - 1,649
   * - Top spine, and two at its north end by the pins
     - 14
     - 21,283
     - 1,520

The cell counts are those of ``5_place`` in a trial build of the scheme
at ``f99c898``. The three regions are equally dense, about 1,600 placed
cells a cluster,
so one pitch serves both levels. A cluster has 11 gates and 2 registers,
which covers a change of a few gates from one cluster and a larger one from
its neighbours 30 um away.

Keep-out and tracks
~~~~~~~~~~~~~~~~~~~

Each cluster of the top gets a ring of hard placement blockage, one row
high above and below it and 1.08 um wide at either side. Logic then leaves
the cluster's pins and the M1 and M2 around them to the ECO, which matters
most in the spine, where the hub's cells stand closest. The ring takes
4.08 um2 a cluster. The slice's clusters have no ring, because a ring does
not fit the 3.67 um columns between its memories, whose clusters serve the
memories' pin logic. It keeps no routing track: the spine's M3 and M5 carry the host
and slice buses straight through, and an obstruction there would push
those buses around every cluster. An ECO wire in the spine therefore may
need a neighbouring wire moved, which a metal-only change allows. After
routing, ``scripts/spare_tracks.py`` lists the tracks of M2 to M5 within
2 um of each cluster that no other net uses (the cluster's own tie net
gives way to an ECO). In the closing build of release 1.4 the least free
shares on M2, M3, M4 and M5 were 0%, 2%, 3% and 29% in the slice and 0%,
1%, 0% and 4% at the top, where the spine's clusters sit under its buses
(``runs/spare_tracks_svb_slice.txt``, ``runs/spare_tracks_svb_top.txt``).

The ring would keep fill out as well, and a top built with it in place
(``920c67c``) left the row segments beside its clusters empty, so that 54
cluster n-wells reached no tap and sign-off's lvs check failed (run record
"Metal ECO dry run"). The detailed-route stage therefore removes the rings
just before fill, once no cell will be placed again.

Tie-off and clocks
~~~~~~~~~~~~~~~~~~

Every input of a cluster, the registers' ``D``, ``SI``, ``SE`` and ``CLK``
included, is on the cluster's own tie-low net, and no output is connected.
The registers are on no scan chain, and the scan stitcher skips every
instance named ``eco_spare_*``. The cells and the tie nets are marked
do-not-touch, so repair neither buffers nor resizes them.

The registers' clocks are tied low. On the tree, each register would cost
about 2 uW on the power-virus run (0.49 fF of clock pin, about 1 fF of leaf
wire and about 1 fJ of internal energy a cycle), 0.4 mW for the 190 spare
registers of the block, and would add 190 sinks for the tree to balance.
Tied, they cost leakage only. The price is paid by the ECO that uses one:
it must join the register's clock to the nearest leaf buffer's net, whose
arrival then rises by the new wire, a few ps at up to 15 um.

Every spare is named ``eco_spare_NN_ROLE`` (``eco_spare_07_nand1``, for
example), so that reports, listed exceptions and a ``[frozen]`` table can
find them apart from the payload packer's ``spare_`` registers. The
project's floorplan checks verify the count, the recipe, the fixed status,
the tie-off and that every logic cell lies within the 31 um reach of a
cluster
(``check_floorplan`` and ``check_final``), and ``check_spares_broken`` shows
them failing on a slice with a floating spare input and on one with a
cluster removed. ``make handoff`` adds each level's spare list (instance,
cell, location, orientation).

Routing and GDS
---------------

The slice routes signals on M1 to M6 and the top on M1 to M7, with M8 and M9
left to the power mesh. Global routing takes a quarter of the M2 and M3
tracks off for pin access and the rails. After global routing and again after
detailed routing, repair works on the route's own parasitics and the cells it
adds are routed incrementally. Where sign-off still finds a near miss, a
level's settings may name cells that take another master after the route
stage's repairs (``route_resize``) and nets that get a ``BUFx12f`` halfway
to their far loads (``route_split``), ahead of that stage's legalization and
incremental route. The kit's technology LEF holds no antenna
rules, so the antenna checks after both routes find nothing to repair and are
kept as a guard. Decap cells take the larger gaps in the rows and filler
cells the rest, and the lockup latches and port buffers get their supply by
the global connection at the same step.

The final stage extracts the routed wires with the platform's extraction
rules, writes the SPEF, reads it back for the final timing at both corners,
and checks the routed layout against the design rules once more. KLayout merges the final DEF
with the kit's LVT and SLVT cell layouts, and at the top with the slice's
GDS. The memories ship no layout and stay empty cells (``fake.*`` is the only
name allowed to be empty). The slice's LEF abstract and its timing views are
written from the routed slice and its SPEF, one session a corner, from
constraints without ``set_driving_cell``.


Results
-------

The figures are from each level's final stage, on extracted parasitics, with
setup at the slow corner and hold at the fast corner (the worse of the two
for each), on the typical-only macro views. They are those of the layout
that ``make signoff`` built for release 1.4 (``runs/r20_release_1_4.rst``),
which sign-off's own figures follow in the README. Instances leave out the
spare cells, 195 a slice and 455 at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Setup WNS
     - Hold WNS
     - Hold cells
     - Overflow
     - DRC
   * - ``svb_slice``
     - 26,376 cells and 6 memories
     - +77.5 ps (fast +197.5 ps)
     - +8.1 ps (slow +10.6 ps)
     - 805
     - 1 track
     - 0
   * - ``svb_top``
     - 59,131 cells, 9 memories and four slices
     - +26.2 ps (fast +246.6 ps)
     - +10.1 ps (slow +20.7 ps)
     - 2,564
     - 1 track
     - 0

TNS is 0 at both corners at both levels. Overflow is what global routing
leaves at its end, which the detailed router clears.

.. image:: images/svb_slice_layout.png
   :width: 480
   :alt: Routed slice with its six memories

.. image:: images/svb_top_detail.png
   :width: 480
   :alt: Cells and wires at the foot of the top's spine

Power-virus IR ECO
------------------

The hot spots of the power-virus drop are cleared on the routed top as an
ECO stage after ``9_final`` (``eco/ir_eco.tcl``, with the top's list in
``eco/ir_eco_svb_top.tcl``), which writes ``10_eco`` databases, DEF,
netlist, SPEF and GDS. The slice's own drop is well inside its share and it
is not touched. ``make signoff`` runs the stage after the frozen top's
whole run, then the whole run of ``signoff/svb_top_eco.toml``, whose
``[frozen]`` table holds ports, netlist, clock tree, placement, pins, pin
order and outline to the frozen DEF, and whose goals are the frozen run's
slack, drop and violation counts, written by ``scripts/eco_goals.py``.

The maps of the frozen top show three kinds of hot spot:

- The slices. Sign-off's solver draws a slice's current from the middle of
  each of its M6 supply pins, 2.3 to 3.3 um from the nearest M7 landing of
  the top's grid.
- The row ends beside the reorder buffer groups, where the band's rows ran
  past the last M5 strap with stacks down to the rails. The memories'
  clock buffers stand there, the top's highest-power cells. The grid stage
  now ties these rail ends to the next strap (Top power grid).
- The band's south edge, under the host pins' output buffers, the mesh's
  own drop between bumps.

The ECO puts a pair of M7 straps over the middle of each slice's pins,
landing on all 17 M6 pins of each rail, where M7 is free of signal wires.
A pair of M5 straps at each row end was planned where it would displace
the fewest routed nets. The best places still displaced 59 to 138 nets,
mostly host bus and register file pin wires with no other tracks, and the
one under 60 left 68 rect-only markers on M3 at its stacks once its nets
were rewired, so no band strap goes in, and the grid's rail-end ties
take their place. Moving the clock buffers at the
row ends to the nearest stacks was tried as well. It rerouted the tree's
upper branches, since the memories' clock buffers are fed high in the tree,
and cost scan hops elsewhere 9 ps of hold, so the buffers stay.
``scripts/whole_drop.py`` adds the slice's own drop to the top's drop under
each slice and scales the sum to 1.25 times the power-virus power, against
3%.

The drops of release 1.2 (``runs/r15_release_1_2.rst``), in percent of
0.7 V at the power-virus power, from sign-off's ``ir`` check and
``scripts/whole_drop.py``, whose column adds the slice's own drop (0.260%
VDD, 0.296% VSS) and scales the sum by 1.25:

.. list-table::
   :header-rows: 1

   * - Place
     - Rail
     - Frozen
     - After the ECO
     - Seen by the design, frozen and after the ECO
   * - West row end of the foot, ``clkbuf_memory_0`` (146.2, 50.8)
     - VSS
     - 1.508%
     - 1.508%
     - 1.885%, 1.885%
   * - Over slice 3's pins (280.0, 209.3)
     - VDD
     - 1.334%
     - 0.612%
     - 1.993%, 1.090%
   * - Over slice 2's pins
     - VSS
     - 1.436%
     - 0.680%
     - 2.165%, 1.219%
   * - Over slices 0 to 3, the rest
     - both
     - 1.235% to 1.422%
     - 0.586% to 0.672%
     - 1.508% to 2.147%, 1.059% to 1.209%
   * - East row end of the foot, ``clkbuf_memory_2`` (208.9, 51.0)
     - VDD
     - below 1.334%
     - 1.259%
     - 1.573% after the ECO

The ECO's strap pairs over the slices' pins halve the drop there, as in
release 1.1. The row ends of the foot, where the memories' clock buffers
stand past the last stacked strap, have no free tracks for straps and stay
the worst points after the ECO. The ECO's run passed with no change to
ports, netlist, clock tree, placement, pins, pin order, outline or M9, and
with the frozen run's setup (+36.3 ps) and hold (+4.2 ps).

.. list-table::
   :header-rows: 0

   * - .. image:: images/svb_top_ir_vss.png
          :width: 320
          :alt: VSS drop of the frozen top
     - .. image:: images/svb_top_eco_ir_vss.png
          :width: 320
          :alt: VSS drop of the top after the ECO
   * - .. image:: images/svb_top_ir_vdd.png
          :width: 320
          :alt: VDD drop of the frozen top
     - .. image:: images/svb_top_eco_ir_vdd.png
          :width: 320
          :alt: VDD drop of the top after the ECO
   * - .. image:: images/svb_slice_ir_vdd.png
          :width: 320
          :alt: VDD drop of the slice
     - .. image:: images/svb_slice_ir_vss.png
          :width: 320
          :alt: VSS drop of the slice

The maps show the frozen top (left) and the top after the ECO (right) on
both rails, and the slice, which the ECO does not touch, on both rails.

Metal-only ECO
--------------

A functional change after release is made in metal alone, from the spare
cells, by the stage in ``eco/metal_eco.tcl``. It reads the released top
(``10_eco``, after the IR ECO) with its SPEF, applies a change list,
routes again only the nets whose pins changed and writes ``11_metal``
databases, DEF, netlist, SPEF and SDC. ``make metal_eco`` runs it and
``make metal_eco_gds`` merges the GDS as for ``10_eco``. ``METAL_CHANGES``
names the list (``eco/changes/inverter_pair.txt`` by default).

The list holds one edit a line, applied in order, and ``#`` starts a
comment:

.. list-table::
   :header-rows: 1

   * - Line
     - Edit
   * - ``net NAME``
     - creates an empty net, which must not exist yet
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts a free pin on an existing net

Names are those of the database, and a bracket may be written with or
without its backslash. A pin must be disconnected before it is connected
elsewhere, so a spare's input leaves its tie net by its own line. The stage
stops without writing anything on a line it cannot read, an instance, pin
or net it cannot find, a net that already exists, or a touched net that
ends with other than one driver or with no load. Every instance and net
that an edit touches loses its do-not-touch mark.

The touched nets lose their wires inside an incremental global route, and
the detailed router then routes them on M2 to M7. No cell is added, moved
or resized and no repair runs. The stage compares every cell's master,
place and orientation with the start and fails on any difference. It
reports in ``11_metal_changes.rpt`` the edits, the touched nets, their new
wire by layer and the wire that other nets gained, and in
``11_metal_paths_before.rpt`` and ``11_metal_paths_after.rpt`` the worst
setup path (slow corner) and hold path (fast corner) through each design
pin that the list moved. The log is held to the same rules as a layout
stage, including a clean design rule check.

``ECO_STAGE`` names the stage, so that more than one list can be laid on
the released top. A list may come with rail ties (``RAIL_TIES``), supply
metal that the stage draws after routing: each ties a rail's row end to an
M5 strap of its net that stops just past it, with the grid's own vias, and
the stage fails when one finds no landing clear of the signal wires.

Before a list is laid, ``eco/feasibility.tcl`` reports the spare cells it
needs by type against those free within the 31 um reach of the design
cells it rewires, the distance of each spare used, the change in each
touched net's half perimeter and the setup and hold slack through every
moved pin at both corners. It fails when a type is short or a spare lies
beyond the reach.

``signoff/svb_top_metal.toml`` judges the result against the released top.
Its ``[frozen]`` table keeps base layers, placement, pins and outline to
``10_eco.def`` with no exception, since a metal-only change moves nothing
else. ``make metal_dry_run`` runs the frozen, equiv, rtl, routing, drc,
lvs, slack and electrical checks into ``build/signoff/metal_dry_run``.
``make signoff`` does not run it. For a functional change the RTL must
carry the change and ``files.synth`` must name a netlist synthesized from
it, since equiv compares the layout with that netlist and rtl with the RTL.

Revision 2 is such a change (``eco/rev2.mk``, ``runs/r21_revision_2.rst``).
Its list ``eco/changes/rev2.txt`` and rail ties
``eco/changes/rev2_rail_ties.txt`` make stage ``11_rev2``, and
``signoff/svb_top_rev2.toml`` judges it with the patched RTL, bench and
model, and the patched RTL's synthesis. It uses 18 spares of clusters 31,
33 and 34 beside ``u_config_fetch`` and ``u_ring_node``. The floorplan
checks then count those as logic (``SPARES_USED``), and after it 1,736 of
the top's logic cells lie beyond 31 um of an untouched cluster, the
farthest 69.3 um. The other cells of the three clusters stay free for a
later change there.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and these settings
to the targets above: utilization within 3 points of 53.5%, no cell in a macro
halo, every macro's pins toward the logic, the port sides, the host pin order,
the routing layers, 16 (8 at the top) balanced chains that hold every scan
flop, and the test enable of every clock gate on ``scan_en``. ``make check_floorplan`` runs it on the slice at ``4_gplace`` in CI and
``make check_floorplan_top`` on the placed top.

Every layout stage fails when its log shows global route overflow, detailed
route faults in the router's last count or in the final design rule check,
antenna violations, an unconnected
supply shape, a constraint that matched nothing or an error. The GDS merge
fails when a cell other than a memory has no layout.

870 ps grade
------------

The 1.15 GHz grade is laid out by the same stage scripts, under
``build/1150``, with ``flow/settings/svb_slice_1150.tcl`` and
``svb_top_1150.tcl``. Each sources the released settings and changes the
items below (``runs/r24_grade_1150.rst``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Level
     - Value at 870 ps
     - Why
   * - ``core_size``
     - slice
     - 145.692 x 89.640 um, the released core
     - The grade's cells need 0.2% more area, which made the slice 0.108 um
       wider, and so the top 0.216 um wider, than release 1.5. The top must
       keep the released outline. The 943 ps slice pins the same core.
   * - ``north_pin_places``
     - top
     - ``pins/svb_top_north_1_5.txt``
     - The north pins stand where release 1.5's abstract has them,
       instead of where the pin placer puts them.
   * - ``rail_end_clearance``
     - slice
     - 0.5 um
     - The slice's rail ends run on to the next strap, as the top's do
       (Top power grid).
   * - ``setup_margin``
     - top
     - 20 ps
     - Sign-off asks +10 ps at every corner. The flow's slack spread over 4
       to 25 ps between runs that differed only in this margin.
   * - ``hold_setup_margin``
     - top
     - 15 ps
     - Hold repair keeps this much setup slack in hand. After routing it
       had put a hold buffer on a gather rotator path that setup repair had
       closed, which fell to +5.0 ps.
   * - ``slew_chain_length``
     - top
     - 60 um
     - A net whose slow loads lie far from its driver gets strong buffers
       at most 60 um apart, from the driver to the loads.
   * - ``route_resize``, ``route_split``
     - top
     - none
     - The lists name cells and nets of one layout that sign-off's slew
       limit needs strengthened after the route stage's repairs. The
       present layout passes sign-off's ``electrical`` check with none.

The grade's slices have five staging entries (``STAGE_ENTRIES``, from the
define in its design descriptions), about 300 registers more a slice; they
fit the released core at 54.2% utilization in global placement, against
53.6% with four.

The outline, the slices' places and orientations, the memories, the spine,
the band, the channels and the host pins are those of release 1.5. The
slice's pins are placed anew by the pin placer, inside the same outline.
