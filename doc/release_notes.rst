Kalimba-SVB release 1.2
=======================

Release 1.2 is the string-view column builder as four hardened slices
(``svb_slice``) in one top (``svb_top``), in ASAP7 at 943 ps (1.06 GHz), with
33 memories, after the power-virus IR ECO of the top. It gathers views near
the payload bus's rate. It was built by one ``make signoff`` from an empty
build folder at commit ``6b88729`` (``runs/r15_release_1_2.rst``), with the
command's output in ``runs/signoff_svb_slice.txt``,
``runs/signoff_svb_top.txt`` and ``runs/signoff_svb_top_eco.txt``.

Release 1.1 stays buildable from its commit ``05d8b5c`` (notes at
``c6f5d12``).

Changes since release 1.1
-------------------------

The gather pipeline was reworked (``runs/r14_gather_rate.rst``, the
specification's Gather pipeline section):

- A slice announces a gather beat when its operation issues and takes a
  FIFO credit back in the pull's own cycle, so its four-beat gather FIFO
  sustains a beat a cycle.
- A request that fails the slice's checks returns the flagged beats that
  its length fills, so the merger pulls view after view without waiting.
- The merger's order queue holds 24 slim records beside an eight-entry
  queue of short views' bytes, in place of six full records.
- The look-up counts a returned request credit in the cycle it arrives.
- The payload packer adds the index base to ``n`` on the low 18 bits and
  chooses the high bits, which removed release 1.1's worst top path.

In the layout flow, a top scan-enable trunk buffer takes at most four
buffers from the tree's second level up. The IR maps carry a colour scale
in percent of the supply with the rail's limit marked. A directed gather
testbench (``make stress_sim``, in CI) covers a core reset in mid-gather, a
long ``pl_tready`` stall under a batch and batches of failed views. The
changed specification was reviewed independently (``doc/design_review.rst``,
cases G1 to G16).

.. list-table::
   :header-rows: 1

   * - Bench ``gather`` run
     - Release 1.1
     - Release 1.2
     - Goal
   * - Views a cycle, 16-byte long views
     - 0.374
     - 0.933
     - at least 0.9
   * - Bytes a cycle, 1,000-byte views
     - 17.571
     - 31.238
     - at least 28.0

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``6b88729``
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
broken copies, the whole-design drop, and flat timing with its register
skew and memory lead bounds passed. The release runs, on the same build
and with the output in ``runs/signoff_release.txt``, gave the figures of
the whole runs. ``make handoff`` then gathered the GDS, netlists,
parasitics, views and constraints of both levels from that build under
``build/handoff/``; their checksums are in ``runs/r15_release_1_2.rst``.

Targets and results
-------------------

Figures from the whole runs (``runs/r15_release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice
     - Top
   * - Setup, every mode and corner
     - no negative slack
     - +75.9 ps
     - +36.3 ps, the same after the ECO
   * - Hold, every mode and corner
     - no negative slack
     - +4.2 ps
     - +4.2 ps, the same after the ECO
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
     - 98.9% and 98.5%
     - 99.6% and 99.1%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 85%
     - 93.3% and 75%
   * - Static drop at power-virus power
     - 0.4% slice, 2.0% top
     - 0.260% VDD, 0.296% VSS
     - frozen 1.334% VDD, 1.508% VSS at the foot's row end; after the ECO
       1.259% and 1.508%
   * - Drop the design sees, at 1.25 times power-virus power
     - 3%
     - frozen 1.993% VDD, 2.165% VSS; after the ECO 1.573% and 1.885%
     -
   * - Skew across the hierarchy
     - 100 ps
     - registers 40.9 ps (slow); memories lead by up to 78.2 ps, within
       the check's 100 ps
     -
   * - Worst slew
     - 0.32 ns
     - 0.190 ns
     - 0.257 ns
   * - Synthesized cells of the top
     - 42,000
     -
     - 41,622
   * - Outline
     - 13,370 and 90,523 um2
     - 13,330 um2
     - 90,523 um2
   * - Power on the power-virus run
     - none
     - 27.4 mW
     - 160.3 mW with the slices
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

- The top's worst drop is VSS at the west row end of the spine's foot,
  1.508%, within the top's 2.0%, unchanged by the ECO, which cannot place
  straps there.
- Gathering stays below one view a cycle when a batch's long views all name
  one slice's buffers (four in nine cycles) or when more than eight short
  views follow a long one, and a failed view costs the cycles of its
  length. The specification and the interface note state these.
- Eleven mutants survive, with their reasons in ``runs/r12_closure.rst`` and
  ``runs/r15_release_1_2.rst``.
- The placed design is 164,124 cells against the first plan's 102,000
  instances. The specification takes the measured counts.
