Kalimba-SVB release notes
=========================

Release 1.11
------------

Release 1.11 mends the drain rate with long strings, where columns of 0 to
1,024-byte strings stopped the input for up to 52 cycles at a time
(``runs/r31_drain_rate.rst``). The RTL changes lie in the top, so the tops
of both grades and both revisions were laid out again and every level was
signed off.

- The dealer ranks the slices by their closed buffers before their load,
  with the slice being drained after the others and a slice with no free
  slot last of all.
- A long string passes over a slice that took a piece in the cycle before,
  while another is free.
- Each later new string of a cycle takes the next slice its row has not
  used, rather than waiting a cycle.
- The drain choice counts the slice holding the cutter's unfinished string
  as busy, counts full and backlogged slices by their closed buffers, and
  within a group serves the slice with the most closed buffers first, then
  the one that took a piece most recently.
- Two rate cases, ``long_mix_a`` and ``long_mix_b``, and a stretch check
  for every pack case: two refused cycles in a row fail it. All rate
  cases pass at both grades and the known-miss list is empty. ``make
  rate_probe`` runs the random mixes over 40 columns each.
- The column-edge testbench has a case at the edges of the ``MAX_LENGTH``
  clamp (``max_length_edges``), and ``mutant_checks`` shows it failing on a
  clamp that starts at 1026 in place of 1025.
- Revision 2's top repairs setup with 15 ps in hand, and the 870 ps top's
  route stage names no repairs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with ``--record``
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - +42.0 ps, +6.8 ps
     - 0.259%, 0.225%
     - 22.671 mW
   * - ``svb_top``
     - SIGNOFF PASS, 29 checks
     - +22.9 ps, +8.2 ps
     - 1.427%, 1.659%
     - 139.63 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - +22.9 ps, +8.2 ps
     - 1.064%, 1.640%
     - 139.63 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 30 checks
     - +30.2 ps, +7.6 ps
     - 0.979%, 1.745%
     - 140.31 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - +70.8 ps, +7.1 ps
     - 0.286%, 0.250%
     - 24.588 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - +25.0 ps, +8.2 ps
     - 1.548%, 1.957%
     - 152.21 mW

The whole design sees at most 2.108% VDD and 2.074% VSS at 943 ps (after
the ECO 1.471% VDD and 2.050% VSS, revision 2 1.471% VDD and 2.181% VSS) and 2.293% VDD and 2.446% VSS
at 870 ps, at 1.25 times power-virus power. The 943 ps top takes 1,335
hold cells and synthesizes to 43,315 cells by the size check's count.

With ``--release``, ``svb_slice`` passed 29 checks and ``svb_top`` 30
(``runs/signoff_release_1_11.txt``).

Open for release 1.11:

- Over 40 columns of each random mix (``make rate_probe``), 2 of 120
  columns at 943 ps and 11 of 120 at 870 ps refuse cycles beyond their
  bound; pair pulls, which would remove the part-beat loss, take the
  943 ps top past the size check's 45,000 cells.
- The runs with ``--release`` of ``svb_slice_1150``, ``svb_top_1150``,
  ``svb_top_eco`` and ``svb_top_rev2`` were not made. Each passed its whole
  run with ``--record``.

Release 1.10
------------

Release 1.10 mends the RTL that both grades and both revisions share, so
every level was laid out again and signed off (``runs/r30_release_1_10.rst``).

- The input's ready register loads from the admission terms of the next
  cycle. A column's start beat offered behind the previous column's finish
  no longer slips in with ``ENABLE`` at 0, and a fetch that clears
  ``ENABLE`` holds back the very next beat. Two directed cases check both.
- The cutter reads 40 bytes, and a piece that begins at byte 8 or later may
  run to byte 40. The four lanes share one 40-byte register, and a slice
  takes bytes 32 to 39 in place of 0 to 7 by its lane's new wide bit.
  Strings of 9 bytes, of 8 to 16 bytes and of 8 to 64 bytes now keep a full
  beat a cycle at both grades.
- The cycle's first new string takes a slice its view row has not used,
  long strings in the dealer's order with the slice being drained last, and
  the drain choice serves a full slice first and then the slices the row
  has used. Random mixes of 13 to 1,024 bytes meet the rate at both grades,
  and of 0 to 1,024 bytes at 943 ps.
- The 943 ps slice's core is pinned at release 1.5's size, as the 870 ps
  slice's is, so that the outlines stay.
- The route stage takes named cell sizes and net splits from a level's
  settings. The 870 ps top names three, and revision 2's IR ECO no longer
  sizes any buffer.
- The floorplan check's scan chain tracer passes through clock inverters,
  which repair now uses on the data path.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with ``--record``
     - Run with ``--release``
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +42.0 ps, +6.8 ps
     - 0.259%, 0.226%
     - 22.699 mW
   * - ``svb_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +33.4 ps, +7.5 ps
     - 1.429%, 1.656%
     - 140.637 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - not run
     - +33.4 ps, +7.5 ps
     - 0.988%, 1.637%
     - 140.637 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 30 checks
     - not run
     - +28.9 ps, +6.9 ps
     - 1.138%, 1.147%
     - 140.827 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - not run
     - +70.8 ps, +7.1 ps
     - 0.286%, 0.250%
     - 24.591 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - not run
     - +26.9 ps, +8.4 ps
     - 1.548%, 1.742%
     - 152.748 mW

The whole design sees at most 2.110% VDD and 2.071% VSS at 943 ps (after
the ECO 1.473% and 2.046%, revision 2 1.473% and 1.434%) and 2.294% VDD and
2.230% VSS at 870 ps, at 1.25 times power-virus power. The 943 ps top takes
1,356 hold cells.

Open for release 1.10:

- Random mixes of 0 to 1,024 bytes at 870 ps refuse 22, 137, 0, 56, 1 and
  106 cycles over six seeds, a listed miss of the directed rate cases.
- The release runs of ``svb_top_eco``, ``svb_top_rev2``, ``svb_slice_1150``
  and ``svb_top_1150`` were not made. Each passed its whole run with
  ``--record``.

Release 1.9
-----------

Release 1.9 changes no RTL. It ties the 943 ps top's bare rail ends to the
grid and signs off every configuration with the release bars
(``runs/r29_release_1_9.rst``).

- The 943 ps top's rail ends run on to the next strap of their net, and
  one more M5 pair stands at its core's east edge, as on the 870 ps top.
  Its worst VDD drop falls from 2.136% at the memory clock buffers of one
  reorder group to 1.418% over a slice's supply pins.
- The bare rail stub check runs on the 943 ps top too. Its case that must
  fail is the top's grid built again without the ties.
- Revision 2's IR ECO also gives a BUFx12f to a repair buffer at the foot
  of the spine, whose 150 um wire slewed 0.322 ns at its far input
  against 0.32 ns in the new layout.
- The IR ECO stage runs again when a level's list of cells to size
  changes.

Make rebuilt the 943 ps tops from the floorplan on, and the 870 ps top,
whose settings file changed, byte for byte as before. Each 943 ps top had a
whole run with ``--record``, and every configuration a whole run with
``--release``. ``make handoff`` gathered the 943 ps grade's views again.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 29 checks
     - +84.5 ps, +4.4 ps
     - 0.264%, 0.229%
     - 22.530 mW
   * - ``svb_top``, routed
     - SIGNOFF PASS, 30 checks
     - +17.2 ps, +7.5 ps
     - 1.418%, 1.405%
     - 137.502 mW
   * - ``svb_top_eco``, revision 1
     - SIGNOFF PASS, 31 checks
     - +17.2 ps, +7.5 ps
     - 1.067%, 1.066%
     - 137.502 mW
   * - ``svb_top_rev2``, revision 2
     - SIGNOFF PASS, 31 checks
     - +30.2 ps, +7.7 ps
     - 1.024%, 1.616%
     - 138.381 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 29 checks
     - +59.6 ps, +5.7 ps
     - 0.289%, 0.241%
     - 24.492 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 30 checks
     - +21.2 ps, +6.1 ps
     - 1.541%, 1.528%
     - 149.145 mW

The whole design sees at most 2.102% VDD and 2.042% VSS at 943 ps (after
the ECO 1.470% and 1.390%, revision 2 1.470% and 2.021%) and 2.288% VDD and
2.211% VSS at 870 ps, at 1.25 times power-virus power. The 943 ps top
takes 1,844 hold cells.

Open for release 1.9:

- The directed rate cases' known misses of release 1.8 stand. The 40-byte
  cut's long column at 870 ps was traced to a repeating drain choice, not
  a hang (``runs/r29_release_1_9.rst``), and stays out of the release.
- The 943 ps slice keeps its grid without ties (longest bare stub
  2.670 um, drop 0.264% against 0.4%).


Release 1.8
-----------

Release 1.8 mends the RTL that both grades and both revisions share, puts
the bumps of both rails on one grid in IR sign-off, and lays every level
out anew (``runs/r28_repairs_1_8.rst``).

- A column takes ``MAX_LENGTH`` and ``INDEX_BASE`` as its start beat is
  accepted, so a write fetched later never reaches it, and a column whose
  start beat has been taken starts whatever ``ENABLE`` is written
  afterwards.
- Sign-off and the flow's drop estimate place VDD and VSS bumps on
  alternate sites of one 50 um grid. Release 1.7 put the VSS pads 3.125 um
  from the VDD pads on the same sites.
- The payload packer serves slices with six closed buffers first and
  starts its choice below the slice last taking a long string. Strings of
  16 bytes and random mixes of 13 to 1,024 bytes now meet the rate at
  943 ps, and the other long mixes refuse about half as many cycles.
- Two leaf buffers ahead of each slice's clock pin clock the slices later
  against the top's registers (1,770 hold cells at the 943 ps top against
  3,218).
- The 870 ps top is synthesized at high effort.
- The IR ECO can size listed cells. Revision 2's gives a ``scan_en`` port
  buffer at the north edge a BUFx12f, whose long net slewed 0.377 ns at
  the scan-enable tree's first input against 0.32 ns.
- The interface note gives the third ``clk_core`` edge after ``mbist_en``
  rises as the first at which the host ports accept nothing.

One ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
laid out both grades and ran every sign-off and own check
(``runs/r28_repairs_1_8.rst``). ``make handoff`` and ``make GRADE=1150
handoff`` gathered the views.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - +84.5 ps, +4.4 ps
     - 0.264%, 0.229%
     - 22.530 mW
   * - ``svb_top``, routed
     - SIGNOFF FAIL on ``ir``, 28 of 29 checks
     - +23.2 ps, +7.3 ps
     - 2.136%, 1.404%
     - 137.551 mW
   * - ``svb_top_eco``, revision 1
     - SIGNOFF FAIL on ``ir``, 29 of 30 checks
     - +23.2 ps, +7.3 ps
     - 2.135%, 1.345%
     - 137.551 mW
   * - ``svb_top_rev2``, revision 2
     - SIGNOFF PASS, 30 checks
     - +32.0 ps, +7.6 ps
     - 1.365%, 1.900%
     - 138.319 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - +59.6 ps, +5.7 ps
     - 0.289%, 0.241%
     - 24.492 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - +21.2 ps, +6.1 ps
     - 1.541%, 1.528%
     - 149.145 mW

The whole design sees at most 2.671% VDD and 2.042% VSS at 943 ps (after
the ECO 2.668% and 1.681%, revision 2 1.706% and 2.375%) and 2.288% VDD
and 2.211% VSS at 870 ps, at 1.25 times power-virus power. The tops take
1,770 hold cells at 943 ps and 1,394 at 870 ps, against 3,218 and 2,126 in
release 1.7.

Open for release 1.8:

- The 943 ps top misses the VDD drop limit by 0.136 points, before and
  after the IR ECO. The two memory clock buffers of one reorder group
  share a row end at (146.0, 50.5) um on bare rail, where the ECO's band
  strap would displace 107 routed nets and is left out. The 870 ps top,
  whose rail ends run on to the next strap, reads 0.694 V at the same
  buffers and passes.
- Strings of 9 bytes, of 8 to 16 bytes, and of 8 to 64 bytes at 870 ps,
  and random mixes of 0 to 1,024 bytes, and of 13 to 1,024 bytes at
  870 ps, stay below a full beat a cycle (``tests/cases/known_misses.txt``).
  A 40-byte cut mends the short strings in simulation but is not in the
  release (``runs/r28_repairs_1_8.rst``).
- Release runs were not made: their record check needs the figures that
  this release's run wrote first.


Release 1.7
-----------

Release 1.7 mends the RTL that both grades and both revisions share, feeds
the top's grid at the bumps, and lays every top out anew. Revision 2 is now
laid out from its own synthesis by revision 1's stages and IR ECO, since
its change list named cells of release 1.4's netlist
(``runs/r25_repairs.rst``).

- A column start right after a gather batch of the ended column no longer
  deadlocks the block, and gathers of the ended column are taken with
  ``CTRL.ENABLE`` at 0.
- ``STATUS`` counts a rejected string against its own column's limit, and
  the status words hold across a core reset while the ring node may sample
  them. After a core reset the first fetch starts 32 ``clk_core`` cycles
  after release at the earliest.
- Pacing rule 3 counts an empty string as outstanding until every string
  before it is complete (interface note, Pacing rule).
- Long strings of one length (within one bubble a rollover at 943 ps) and
  four short strings a beat are taken at a full beat a cycle, and 16-byte
  long views gather at one view a cycle.
- The top's M8 and M9 mesh has half the pitch, and sign-off feeds the grid
  at the bumps.
- Every top places its north pins where release 1.5 has them.
- CI runs the directed testbenches at both grades and coverage at every
  level.

One ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder
at ``4f9eb72`` signed off all six configurations with the release bars,
lock and record included, and every own check of both grades passed. Its
layouts equal those of the working build on which each configuration had
been signed off level by level (``runs/r26_closing_1_7.rst``). ``make
handoff`` and ``make GRADE=1150 handoff`` gathered the views.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 29 checks
     - +84.5 ps, +4.4 ps
     - 0.264% (worst rail)
     - 22.675 mW
   * - ``svb_top``, routed
     - SIGNOFF PASS, 30 checks
     - +35.0 ps, +9.0 ps
     - 1.610%, 1.835%
     - 138.644 mW
   * - ``svb_top_eco``, revision 1
     - SIGNOFF PASS, 31 checks
     - +35.0 ps, +9.0 ps
     - 1.610%, 1.835%
     - 138.644 mW
   * - ``svb_top_rev2``, revision 2
     - SIGNOFF PASS, 31 checks
     - +30.6 ps, +6.8 ps
     - 1.396%, 1.428%
     - 140.108 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 29 checks
     - +59.6 ps, +5.7 ps
     - 0.289% (worst rail)
     - 24.356 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 30 checks
     - +13.9 ps, +7.4 ps
     - 1.533%, 1.653%
     - 149.471 mW

The drop is fed at the bumps at every top. The whole design sees at most
2.012% VDD, 2.294% VSS (revision 2: 1.745%, 1.786%) at 943 ps and 2.277% VDD, 2.366% VSS at 870 ps, at 1.25 times
power-virus power.

Open for release 1.7:

- Strings of 9 bytes reach 31.5 bytes a cycle and strings of 8 to 16 bytes
  lose about 64 cycles in 1,125, because a chunk can hold five pieces for
  four lanes and a new row can land on the slice still cutting a string.
  The row placement that mends the second added 300 cells to the 870 ps
  top, past the size check.
- Random mixes of long strings lose 400 to 900 cycles in 4,000 to 6,000
  beats, because a slice cannot append a long string and drain at once. A
  deeper drain FIFO would take 1,530 um2 a slice, past the outline.
- Strings of 16 bytes lose about 75 cycles in 1,000 beats, because the
  payload packer keeps choosing the slices that append in alternate
  cycles. The preference that mended it left a long column unfinished at
  the bench's limit at five staging entries and was taken out.
- The directed rate cases list these as known misses
  (``tests/cases/known_misses.txt``).
- The tops take more hold cells than in release 1.6, 3,218 against 2,564
  at 943 ps and 2,126 against 1,654 at 870 ps, mostly on the slices' view
  outputs into the reorder buffer, since the tree now clocks the slices
  about 10 ps earlier against the top's registers
  (``runs/r26_closing_1_7.rst``).


Release 1.6
-----------

Release 1.6 adds the 870 ps grade (1.15 GHz) of the same block for the
chip's fast bin, beside the 943 ps grade of release 1.5, which stays as
released. Both grades were built and signed off by one ``make signoff``
from an empty build folder at commit ``4b0ad60``
(``runs/r24_grade_1150.rst``).

- The grade is the released RTL files and testbench, built by the same stage
  scripts from settings, constraints, design descriptions and sign-off
  configurations of its own (``*_1150``), under ``build/1150``.
- Its one RTL difference is a fifth staging entry in each slice, with a
  fifth lane credit at the dealer (``STAGE_ENTRIES`` 5, from the define
  ``SVB_STAGE_ENTRIES=5`` in its design descriptions). With four, one
  rollover bubble fell inside the bench's counted window at 870 ps and the
  payload rate read 31.983. No latency in cycles changes.
- It drops into the same slot. The top's outline, its 1,540 pins, their
  order, layers and shapes equal release 1.5's abstract
  (``make GRADE=1150 lef_pins``). Against revision 1, whose RTL it
  builds, only the clock changes for the chip (``doc/integration.rst``).
- Its grid runs every rail end that hung bare past the grid's own longest
  stub on to the next strap. The longest bare stub is 1.542 um at the
  slice and 2.988 um at the top, against 5.238 um in release 1.5's top.
- The 943 ps grade's netlists and layouts compare equal to release 1.5's
  closing build (``make released_compare``), in the same run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
   * - ``svb_slice``, ``svb_top``, ``svb_top_eco``, ``svb_top_rev2``
     - SIGNOFF PASS
     - as released in 1.5
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

At 870 ps the slice reads +57.5 ps setup, +7.2 ps hold and 24.644 mW; the
top +24.1 ps setup, +7.5 ps hold, 151.22 mW on the power-virus run and a
worst static drop of 1.320% (VSS). The whole design sees at most 1.895% at
1.25 times that power.

Open for release 1.6:

- The grade's slice has 872 hold cells against the 943 ps grade's 805.
  The pins of the level stop it: the host input budget is shorter at this
  grade. The top has 1,654 against 2,564.
- The 943 ps grade keeps four staging entries, so the same rollover bubble
  could fall inside the counted window of a 943 ps bench run with another
  draw. The released bench at 943 ps reads 32.000.
- Open items of release 1.5 stand as they were.

Release 1.5
-----------

Release 1.5 is the string-view column builder as four hardened slices
(``svb_slice``) in one top (``svb_top``), in ASAP7 at 943 ps (1.06 GHz), with
33 memories, in two revisions of the top. Revision 1 is release 1.4 as it
was released. Revision 2 is the same top with a functional change made in
spare cells and metal alone, signed off as its own configuration
(``signoff/svb_top_rev2.toml``). Both were built and signed off by one
``make signoff`` from an empty build folder at commit ``8df1b9b``
(``runs/r23_release_1_5.rst``).

Release 1.4 stays buildable from its commit ``da59303`` (notes at
``d145078``), release 1.3 from ``27ead03`` (notes at ``3b4727f``).

Revision 2
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1
     - Revision 2
   * - ``ID``
     - 0x5356_4201
     - 0x5356_4202
   * - Views-flagged count, ``GATHER_STATUS`` bits 31:16
     - counts modulo 2^16
     - stops at 0xFFFF until a core reset
   * - Worst static drop of the top at power-virus power
     - 1.876% (VSS)
     - 1.315% (VDD); 1.187% on VSS

Every other register, the pins, the outline, the base layers, every cell's
place and the clock tree are those of revision 1, and the slices are the
same. Revision 2's LEF equals revision 1's, and its timing views have the
same pins and arcs with values within 0.2 ps.

- The RTL, model and testbench changes are the patches of ``eco/rev2``,
  applied to copies in the build folder. ``rtl/`` and ``tb/`` are revision
  1's.
- The gate-level change uses 18 spare cells of clusters 31, 33 and 34: a
  sixteen-bit AND of the flagged count from 15 of them blocks the
  increment at 0xFFFF, one adds the address-0 term to bit 1 of the ``ID``
  read, two tie-high cells feed two of them, and bit 0 of the ``ID`` loses
  its term by a rewire (``runs/r21_revision_2.rst``).
- Three VSS rail ends beside the reorder buffer memories are tied to the M5
  straps that stopped short of them, which removes release 1.4's worst
  drop at ``clkbuf_memory_0`` (``runs/r22_vss_trace.rst``).
- The ring run of the testbench checks the new ``ID`` and takes the flagged
  count through 65,836 flagged views, and these checks fail on revision 1
  (``make rev2_bench_broken``).

The whole of revision 2 is metal-only. No part needed the all-layer
fallback.

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run at ``8df1b9b``
     - Release run (``signoff run --release``)
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``svb_top``, frozen database
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``svb_top_eco``, revision 1 as released
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``svb_top_rev2``, revision 2
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

Every own check of the run passed at that commit, revision 2's among them
(``runs/r23_release_1_5.rst``). The release runs, on the same build, are in
``runs/signoff_release.txt`` at commit ``b325e9c``. ``make handoff`` then gathered both
revisions' views from that build, and their checksums are in the closure
record.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from the whole runs at ``8df1b9b`` (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice
     - Revision 1
     - Revision 2
   * - Power on the power-virus run
     - 23.0 mW slice, 141.0 mW top
     - 22.618 mW
     - 139.168 mW
     - 139.169 mW
   * - Setup, every mode and corner
     - +10 ps, and revision 1's for revision 2
     - +86.9 ps
     - +35.1 ps
     - +35.1 ps
   * - Hold, every mode and corner
     - no negative slack, and revision 1's for revision 2
     - +4.6 ps
     - +5.4 ps
     - +5.4 ps
   * - Static drop at power-virus power
     - 0.4% slice, 2.0% top
     - 0.277%
     - 1.315% VDD, 1.876% VSS
     - 1.315% VDD, 1.187% VSS
   * - Drop the design sees, 1.25 times power-virus power
     - 3%
     -
     - 1.644% VDD, 2.345% VSS
     - 1.644% VDD, 1.484% VSS
   * - Payload and view rates
     - 32 bytes and 4 views a cycle
     - 32.0 and 4.0
     - 32.0 and 4.0
     - 32.0 and 4.0
   * - Gather rates
     - 28.0 bytes and 0.9 views a cycle
     - 31.238 and 0.933
     - 31.238 and 0.933
     - 31.238 and 0.933
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 85%
     - 90.0% and 80%
     - 96.7% and 80% with the extra bench, 90.0% without it
   * - Synthesized cells
     - 42,000 at the top
     - 22,883
     - 41,759
     - 41,647 (patched RTL)
   * - Skew across the hierarchy, registers
     - 100 ps
     -
     - 54.5 ps (slow)
     - 54.5 ps (slow)
   * - Spare cells used
     -
     - 0
     - 0
     - 18 of 455
   * - DRC, LVS, router
     - no class of error beyond a stock block's
     - clean
     - clean
     - clean

Estimates
~~~~~~~~~

- The memories have a typical timing view only, derated by 10% each way
  at the slow and fast corners. Their paths are estimates.
- The memories' power is what their stated figures give. Power and drop
  follow from that and from the power-virus run of the bench.
- The drop is static, with the bumps as ideal sources at the M9 straps of
  each rail.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

- DRC runs the kit's deck on a sample of windows of each level, not on the
  whole layout.
- LVS traces the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, and no device is extracted. The memories are black boxes.
- The kit's technology LEF holds no antenna rules.
- Flat timing across the hierarchy is the project's own script, which
  judges register-to-register paths.
- The bench checks of revision 2 that follow behaviour revision 1 shares
  (the gathered count as it wraps, the flagged views themselves, the count
  after a core reset) cannot fail on revision 1 and have no failing line.

Open
~~~~

- Revision 1 keeps its worst drop of 1.876% of VSS. Its cause is traced and
  revision 2 carries the fix in metal. In revision 2 the worst rail is VDD,
  1.315% at the east row end beside the spine, where no free M4 landing for
  a tie was found. For the next base layout the rails should reach the last
  strap beside each memory group, or the memory clock buffers keep rails of
  their own (``runs/r22_vss_trace.rst``). Why ``clkbuf_memory_2`` moved to a
  busier rail in release 1.4 was not traced.
- The top has 2,564 hold cells against release 1.3's 2,501, from causes
  that were not separated (``runs/r20_release_1_4.rst``).
- Clusters 31, 33 and 34 beside ``u_config_fetch`` lost their NAND2, NOR2
  and AND-OR cells to revision 2, so 1,736 logic cells now lie beyond 31 um
  of an untouched cluster. The spine's clusters keep few free M3 to M5
  tracks. No spare register has been used in an ECO yet.
- Two mutants survive with their reasons, and four rest on arguments from
  the specification (``runs/r17_mutants.rst``). The two bench tests of the
  extra bench do not count at a release.
- Gathering stays below one view a cycle when a batch's long views all name
  one slice's buffers or when more than eight short views follow a long
  one, and a failed view costs the cycles of its length.
- The gather packer's idle input and placement of the top's units along
  their data flow were not taken up.
