Kalimba-SVB release 1.1
=======================

Release 1.1 is the string-view column builder as four hardened slices
(``svb_slice``) in one top (``svb_top``), in ASAP7 at 943 ps (1.06 GHz), with
33 memories, after the power-virus IR ECO of the top. It was built and signed
off by one ``make signoff`` from an empty build folder at commit
``05d8b5c`` (``runs/r13_memory_lead.rst``), with the command's output in
``runs/signoff_svb_slice.txt``, ``runs/signoff_svb_top.txt`` and
``runs/signoff_svb_top_eco.txt``.

Changes since release 1.0
-------------------------

The RTL, constraints, floorplan and power grid are those of release 1.0
(commit ``138d842``). Two changes in the layout flow:

- Each memory's clock buffer is fed by a tap buffer that climbs the tree
  beside the driver of each trunk net, and a climb is undone if the
  memory would then lead its launching registers by over 80 ps at the
  slow corner. Release 1.0 missed flat timing's bound on the memories'
  clock lead (106.7 ps against 100 ps at the slow corner); 1.1 leads by
  55.8 ps, and the registers' spread across the hierarchy fell from
  93.8 to 37.8 ps.
- The setup repair at global route leaves out its finishing pass, which
  had added over 13,000 buffers to the top on a near miss that the route
  stage closes anyway.

The top's setup margin fell from +29.0 to +9.3 ps, and its hold cells from
2,724 to 2,356.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``05d8b5c``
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

The release runs compare every figure with ``runs/signoff.csv``, which the
whole runs recorded. Of the project's own checks of the same run, the final
floorplan, SLVT, channel, pin order and chain checks with their must-fail
run, the scan shift and four-state reset simulations of the routed
netlists with their broken copies, the whole-design drop, and flat timing
with its register skew and memory lead bounds passed.

``make handoff`` then gathered the hand-off views of the same build: GDS,
LEF, Liberty at the slow, typical and fast corners, netlist and SPEF of the
slice and of the top after the ECO, and the constraints of every mode
(``doc/integration.rst``).

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice
     - Top
   * - Setup, every mode and corner
     - no negative slack
     - +95.2 ps
     - +9.3 ps, the same after the ECO
   * - Hold, every mode and corner
     - no negative slack
     - +4.2 ps
     - +5.1 ps, the same after the ECO
   * - Payload and view rates
     - 32 bytes and 4 views a cycle
     - 32.0 and 4.0
     - 32.0 and 4.0
   * - Coverage, lines and branches
     - 90%
     - 98.9% and 98.5%
     - 99.6% and 99.1%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 80%
     - 93.3% and 80%
   * - Static drop at power-virus power
     - 0.4% slice, 2.0% top
     - 0.267% VDD, 0.312% VSS
     - 1.572% VDD, the same after the ECO, at the foot's row end; VSS
       1.407% before and 0.972% after, the slices' hot spots from 1.41%
       to 0.67%
   * - Drop the design sees, at 1.25 times power-virus power
     - 3%
     - 1.965% VDD, 2.149% VSS before the ECO, 1.965% and 1.225% after
     -
   * - Skew across the hierarchy
     - 100 ps
     - registers 37.8 ps (slow); memories lead by up to 55.8 ps, within
       the check's 100 ps
     -
   * - Synthesized cells of the top
     - 42,000
     -
     - 40,532
   * - Power on the power-virus run
     - none
     - 26.9 mW
     - 155.7 mW with the slices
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

- The hot spot at the west row end of the spine's foot stays: 1.572% on
  VDD at ``clkbuf_memory_0``, within the top's 2.0%. Straps there would
  displace 59 to 138 routed nets, and moving the memories' clock buffers
  rerouted the tree's upper branches and cost 9 ps of hold.
- The top's setup margin is +9.3 ps, and its worst slew 0.310 ns against
  0.32 ns, on a scan-enable buffer's input.
- Eleven mutants survive with the reasons in ``runs/r12_closure.rst``.
- The placed design is 159,742 cells against the first plan's 102,000
  instances. The specification now takes the measured counts.
