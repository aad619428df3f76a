Kalimba-SVB release 1.4
=======================

Release 1.4 is the string-view column builder as four hardened slices
(``svb_slice``) in one top (``svb_top``), in ASAP7 at 943 ps (1.06 GHz), with
33 memories, after the power-virus IR ECO of the top. It keeps the function,
rates and RTL of release 1.3 and makes the layout ready for metal-only ECOs.
It was built by one ``make signoff`` from an empty build folder at commit
``da59303`` (``runs/r20_release_1_4.rst``), with the command's output in
``runs/signoff_svb_slice.txt``, ``runs/signoff_svb_top.txt`` and
``runs/signoff_svb_top_eco.txt``.

Release 1.3 stays buildable from its commit ``27ead03`` (notes at
``3b4727f``), release 1.2 from ``6b88729`` (notes at ``b3614bb``) and
release 1.1 from ``05d8b5c`` (notes at ``c6f5d12``).

Changes since release 1.3
-------------------------

- Spare cells. Each level carries clusters of one recipe (a tie-low and a
  tie-high cell, two inverters, two NAND2, two NOR2, an AO21, an OA21, an
  AO22 that serves as a multiplexer, and two scan flops), 15 a slice and 35
  at the top, on a 30 um grid so that every logic cell lies within the
  31 um that an ECO wire can afford at 943 ps. They are fixed after the
  floorplan, tied low, clocks included, and named ``eco_spare_*``. The
  top's clusters keep a ring free of logic until fill. The scheme and its
  numbers are in ``doc/physical.rst`` (Spare cells).
- Metal ECO stage. ``make metal_eco`` applies a list of spare-cell edits to
  the released top and routes only the changed nets, and ``make
  metal_dry_run`` runs the sign-off checks of a metal-only change on the
  result (``runs/r19_metal_eco.rst``).
- Hold repair. The top no longer repairs hold on global-route estimates,
  which read its registers 30 ps late against the slice pins, and keeps
  10 ps in the repair after detailed routing. The slice keeps 8 ps there
  (``runs/r18_hold_cells.rst``).
- Mutants. Two new bench tests (``partial_word``, ``long_column``) catch
  two survivors, three are proved unobservable, and ``make mutant_checks``
  shows each answer against its mutated copy (``runs/r17_mutants.rst``).
- Checks. The floorplan checks verify the spares' count, recipe, fixed
  status, tie-off and reach, ``check_spares_broken`` shows them failing, and
  the hand-off adds each level's spare list.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.3
     - Slice 1.4
     - Top 1.3
     - Top 1.4
   * - Spare cell area
     -
     - 24.1 um2
     -
     - 56.1 um2
   * - Utilization at first placement
     -
     - 0.543 (0.540 without spares)
     -
     - 0.328 without spares
   * - Power on the power-virus run
     - 22.635 mW
     - 22.618 mW, 0.2 uW of it spares
     - 139.303 mW
     - 139.168 mW, 0.5 uW of it spares
   * - Setup slack
     - +78.2 ps
     - +86.9 ps
     - +24.7 ps
     - +35.1 ps
   * - Hold slack
     - +4.8 ps
     - +4.6 ps
     - +4.3 ps
     - +5.4 ps

The outlines are those of release 1.3. The spares draw leakage alone, and
the changes in slack and power come from the new hold repair and from
placement around the clusters.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``da59303``
     - Release run (``signoff run --release``)
   * - ``svb_slice``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``svb_top``, frozen database
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``svb_top_eco``, after the IR ECO
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

The ``lock`` check was not applicable in the slice's and the frozen top's
whole runs, since the run's clone had no lock folder beside it when they
started. It passed in the ECO run and in every release run.

Of the project's own checks, all passed in the run but the scan shift
simulations (``scan_sim``, ``scan_sim_broken``), whose chain tracer took the
slice's spare registers for scan flops on no chain. With the tracer mended
(``c983373``), both passed on the same build.

The release runs, on the same build and with the output in
``runs/signoff_release.txt``, gave the figures of the whole runs. ``make
handoff`` then gathered the GDS, netlists, parasitics, views, spare lists
and constraints of both levels from that build under ``build/handoff/``;
their checksums are in ``runs/r20_release_1_4.rst``.

Targets and results
-------------------

Figures from the whole runs at ``da59303`` (``runs/r20_release_1_4.rst``,
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice
     - Top
   * - Power on the power-virus run
     - 23.0 mW slice, 141.0 mW top
     - 22.618 mW
     - 139.168 mW with the slices at their own run
   * - Setup, every mode and corner
     - +10 ps
     - +86.9 ps
     - +35.1 ps frozen, +35.1 ps after the ECO
   * - Hold, every mode and corner
     - no negative slack
     - +4.6 ps
     - +5.4 ps frozen, +5.4 ps after the ECO
   * - Payload and view rates
     - 32 bytes and 4 views a cycle
     - 32.0 and 4.0
     - 32.0 and 4.0
   * - Gather rates
     - 28.0 bytes and 0.9 views a cycle
     - 31.238 and 0.933
     - 31.238 and 0.933
   * - Coverage, lines and branches
     - 90%
     - 99.0% and 98.6%
     - 99.6% and 99.1%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 85%
     - 96.7% and 80% with the extra bench, 90.0% without it
   * - Static drop at power-virus power
     - 0.4% slice, 2.0% top
     - 0.277%
     - 1.315% VDD, 1.876% VSS, the same after the ECO
   * - Drop the design sees, at 1.25 times power-virus power
     - 3%
     -
     - frozen 1.661% VDD, 2.345% VSS; after the ECO 1.644% and 2.345%
   * - Skew across the hierarchy
     - 100 ps
     -
     - registers 54.5 ps (slow); memories lead by up to 73.3 ps
   * - Clock-pin slew at the typical corner
     - 60 ps
     - 35.6 ps
     - 38.3 ps
   * - Synthesized cells
     - 42,000 at the top
     - 22,883
     - 41,759
   * - SLVT share of placed instances
     - 28%
     - 4.2%
     - 10.9%
   * - Outline
     - 13,370 and 90,523 um2
     - 13,315 um2
     - 90,344 um2
   * - Spare-cell reach
     - 31 um
     - 29.7 um
     - 30.7 um
   * - DRC, LVS, router
     - no class of error beyond a stock block's
     - clean
     - clean

Estimates
---------

- The memories have a typical timing view only, derated by 10% each way
  at the slow and fast corners. Their paths are estimates.
- The memories' power is what their stated figures give. Power and drop
  follow from that and from the power-virus run of the bench.
- The drop is static, with the bumps as ideal sources at the M9 straps of
  each rail.
- Sign-off's drop solver draws a slice's current at the middle of each of
  its supply pins in the top's run.

Left out by the checks
----------------------

- DRC runs the kit's deck on a sample of windows of each level, not on the
  whole layout.
- LVS traces the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, and no device is extracted. The memories are black boxes.
- The kit's technology LEF holds no antenna rules.
- Flat timing across the hierarchy is the project's own script, which
  judges register-to-register paths. Port paths are judged at each level
  against its budgets.

Open
----

- The top's worst drop rose from 1.363% to 1.876% of VSS, within its 2.0%,
  at ``clkbuf_memory_0`` at the band's row end beside the spine. The drop
  the design sees is 2.345% of VSS against 3%. Its cause was not traced.
- The top has 2,564 hold cells against release 1.3's 2,501. The
  global-route hold repair that inflated release 1.3 is gone, but the 10 ps
  final margin and the slices' new views outweighed the saving, and these
  were not separated.
- The spine's clusters keep few free M3 to M5 tracks, so an ECO wire there
  may need a neighbour moved. No ECO was tried in the spine or with a spare
  register.
- Two mutants survive with their reasons, and four rest on arguments from
  the specification (``runs/r17_mutants.rst``). The two new bench tests run
  as an extra bench, which release runs do not count.
- Gathering stays below one view a cycle when a batch's long views all name
  one slice's buffers (four in nine cycles) or when more than eight short
  views follow a long one, and a failed view costs the cycles of its
  length. The specification and the interface note state these.
- Data fields hold their last value while their valid is low, at the slice
  ports and at ``pl_tdata``, ``pl_tkeep`` and ``pl_tuser``. The return
  ports read zero between beats, which relies on the core reset lasting at
  least two cycles, as the reset synchronizer ensures.
- The gather packer's idle input and placement of the top's units along
  their data flow were not taken up.
- The placed design is 164,635 cells and 1,235 spare cells against the
  first plan's 102,000 instances. The specification takes the measured
  counts.
