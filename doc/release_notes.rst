Kalimba-SVB release 1.3
=======================

Release 1.3 is the string-view column builder as four hardened slices
(``svb_slice``) in one top (``svb_top``), in ASAP7 at 943 ps (1.06 GHz), with
33 memories, after the power-virus IR ECO of the top. It keeps release 1.2's
function and rates and draws 139.30 mW on the power-virus run, against
160.35 mW for release 1.2. It was built by one ``make signoff`` from an empty
build folder at commit ``27ead03`` (``runs/r16_release_1_3.rst``), with the
command's output in ``runs/signoff_svb_slice.txt``,
``runs/signoff_svb_top.txt`` and ``runs/signoff_svb_top_eco.txt``.

Release 1.2 stays buildable from its commit ``6b88729`` (notes at
``b3614bb``), and release 1.1 from ``05d8b5c`` (notes at ``c6f5d12``).

Changes since release 1.2
-------------------------

Power was recovered at both levels (``runs/r16_release_1_3.rst``):

- Data registers in both levels load only when their stage's valid says
  the value will be used, and the packer's pipeline stages have clock gates
  of their own. The lane input register no longer passes every cycle's bus
  data into the append packer, whose rotator and merge logic toggled with
  it. The return ports still read zero between beats.
- The clock trees drive their register clusters with ``BUFx6f`` in place
  of ``BUFx12f``.
- Setup repair on global-route parasitics changes only the cells of
  failing paths, which keeps its closing step from sizing and buffering the
  whole top for one near miss.
- The GDS merge gives the layout's own vias the design's name and refuses a
  drawn layout that holds a cell of that name. A trial top of release 1.2
  had lost the 44 vias of one M4 stripe to a slice via of the same name.
- ``scripts/power_breakdown.py``, ``scripts/repair_buffers.tcl`` and
  ``scripts/clock_tree.tcl`` report power by class and unit, the top's
  repair buffers and each clock tree.

Power by class on the power-virus run, from the whole runs of each release
(``make power_breakdown``):

.. list-table::
   :header-rows: 1

   * - mW
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - Memories
     - 16.14
     - 16.13
     - 21.01
     - 21.01
   * - Flops
     - 5.33
     - 2.28
     - 8.29
     - 7.42
   * - Clock tree and clock gates
     - 3.10
     - 2.33
     - 5.81
     - 5.29
   * - Repair buffers and rebuilt logic
     - 0.12
     - 0.12
     - 10.30
     - 8.79
   * - Other buffers, inverters and combinational
     - 2.73
     - 1.77
     - 5.28
     - 6.26
   * - Slices, at their own runs
     -
     -
     - 109.67
     - 90.54
   * - Total, against the goal
     - 27.42
     - 22.64, at most 26.4
     - 160.35
     - 139.30, at most 154.0

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``27ead03``
     - Release run (``signoff run --release``)
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``svb_top``, frozen database
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``svb_top_eco``, after the IR ECO
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

Of the project's own checks of the same run, the final floorplan, SLVT,
channel, pin order and chain checks with their must-fail run, the scan
shift and four-state reset simulations of the routed netlists with their
broken copies, the whole-design drop, the power breakdown with its
must-fail cases, and flat timing with its register skew and memory lead
bounds passed. The release runs, on the same build and with the output in
``runs/signoff_release.txt``, gave the figures of the whole runs. ``make
handoff`` then gathered the GDS, netlists, parasitics, views and
constraints of both levels from that build under ``build/handoff/``; their
checksums are in ``runs/r16_release_1_3.rst``.

Targets and results
-------------------

Figures from the whole runs at ``27ead03`` (``runs/r16_release_1_3.rst``,
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice
     - Top
   * - Power on the power-virus run
     - 26.4 mW slice, 154.0 mW top
     - 22.635 mW
     - 139.303 mW with the slices at their own run
   * - Setup, every mode and corner
     - no negative slack
     - +78.2 ps
     - +24.7 ps frozen, +24.7 ps after the ECO
   * - Hold, every mode and corner
     - no negative slack
     - +4.8 ps
     - +4.3 ps frozen, +4.3 ps after the ECO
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
     - 90.0% and 80%
   * - Static drop at power-virus power
     - 0.4% slice, 2.0% top
     - 0.260% VDD, 0.220% VSS
     - frozen 1.282% VDD, 1.363% VSS; after the ECO 1.282% and 1.363%
   * - Drop the design sees, at 1.25 times power-virus power
     - 3%
     - frozen 1.640% VDD, 1.744% VSS; after the ECO 1.602% and 1.704%
     -
   * - Skew across the hierarchy
     - 100 ps
     - registers 46.7 ps (slow); memories lead by up to 75.2 ps, within the check's 100 ps
     -
   * - Clock-pin slew at the typical corner
     - 60 ps
     - 31.0 ps
     - 34.8 ps
   * - Synthesized cells
     - 42,000 at the top
     - 22,883
     - 41,704
   * - SLVT share of placed instances
     - 28%
     - 4.1%
     - 10.3%
   * - Outline
     - 13,370 and 90,523 um2
     - 13,315 um2
     - 90,344 um2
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

- The top's worst drop is VSS at a row end in the band, beside the
  memories' clock buffers, 1.363%, within the top's 2.0% and unchanged by
  the ECO, which cannot place straps at row ends.
- Gathering stays below one view a cycle when a batch's long views all name
  one slice's buffers (four in nine cycles) or when more than eight short
  views follow a long one, and a failed view costs the cycles of its
  length. The specification and the interface note state these.
- Eleven mutants survive. Ten keep the reasons of ``runs/r12_closure.rst``
  and ``runs/r15_release_1_2.rst``. The new one, ``store_committed`` bit 0
  stuck at 1 in the append packer (top run), survives the bench, and its
  reason is not yet traced.
- Data fields now hold their last value while their valid is low, at the
  slice ports and at ``pl_tdata``, ``pl_tkeep`` and ``pl_tuser``. The
  return ports still read zero between beats, which relies on the core
  reset lasting at least two cycles, as the reset synchronizer ensures.
- The top's setup slack fell from +36.3 to +24.7 ps, and its worst paths
  start at the cutter's window, whose clock gate is placed by hand.
- Two further power steps were left for a later release: the gather
  packer's idle input (about 0.4 mW in a trial layout) and placement of the
  top's units along their data flow.
- The placed design is 163,261 cells against the first plan's 102,000
  instances. The specification takes the measured counts.
