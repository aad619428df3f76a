Kalimba-SVB release 1.0
=======================

Release 1.0 is the string-view column builder as four hardened slices
(``svb_slice``) in one top (``svb_top``), in ASAP7 at 943 ps (1.06 GHz), with
33 memories, after the power-virus IR ECO of the top. It was built and signed
off by one ``make signoff`` from an empty build folder at commit
``138d842`` (``runs/r12_closure.rst``), with the command's output in
``runs/signoff_svb_slice.txt``, ``runs/signoff_svb_top.txt`` and
``runs/signoff_svb_top_eco.txt``.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``138d842``
     - Release run (``signoff run --release``)
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``svb_top``, frozen database
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``svb_top_eco``, after the IR ECO
     - SIGNOFF PASS, 30 checks (31 when run again with the record
       compared)
     - SIGNOFF PASS, 31 checks

The release runs compare every figure with ``runs/signoff.csv``, which the
whole runs recorded. Of the project's own checks of the same run, the final
floorplan, SLVT, channel, pin order and chain checks with their must-fail
run, the scan shift and four-state reset simulations of the routed
netlists with their broken copies, and the whole-design drop passed. Flat
timing passed its slack and register skew, and failed its bound on the
memories' clock lead (below).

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
     - +84.6 ps
     - +29.0 ps, the same after the ECO
   * - Hold, every mode and corner
     - no negative slack
     - +4.4 ps
     - +4.8 ps, the same after the ECO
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
     - 0.274% VDD, 0.288% VSS
     - 1.724% VDD, 1.943% VSS, the same after the ECO at the row ends;
       the slices' hot spots from 1.40% to 0.67%
   * - Drop the design sees, at 1.25 times power-virus power
     - 3%
     - 2.155% VDD, 2.429% VSS
     -
   * - Skew across the hierarchy
     - 100 ps
     - registers 93.8 ps; memory lead 106.7 ps over the check's 100 ps
     -
   * - Synthesized cells of the top
     - 42,000
     -
     - 40,652
   * - Power on the power-virus run
     - none
     - 26.8 mW
     - 157.1 mW with the slices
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

- Flat timing's bound on the memories' planned clock lead: 106.7 ps at the
  slow corner against 100 ps. The registers' spread across the hierarchy
  is 93.8 ps. The feed of each memory's clock climbs the tree a whole
  level at a time and overshoots the 25 ps lead that it aims at, at the
  fast corner.
- The hot spots at the row ends of the spine's foot stay: 1.724% on VDD at
  ``clkbuf_memory_3`` and 1.943% on VSS at ``clkbuf_memory_0``, within the
  top's 2.0%. Straps there would displace 59 to 138 routed nets, and moving
  the memories' clock buffers rerouted the tree's upper branches and cost
  9 ps of hold.
- Eleven mutants survive with the reasons in ``runs/r12_closure.rst``.
- The placed design is 161,065 cells against the first plan's 102,000
  instances. The specification now takes the measured counts.
