Metal ECO dry run
=================

The metal-only ECO stage (``eco/metal_eco.tcl``, ``make metal_eco``) was
tried once on the released top with a change that keeps the function: the
two inverters of one spare cluster inserted in a net of the ring node. The
aim was to see the stage route a spare-cell change on the routed top
without touching anything else, and sign-off accept the result against the
released top.

The layout is a build of ``0f6eb6e``, whose flow is that of ``920c67c``.
Its ``10_eco`` DEF and netlist are byte for byte those of the release build
of ``920c67c``, so the same change list applies there. The stage and the
GDS merge ran in that build, and sign-off ran on their output with
``signoff/svb_top_metal.toml`` (``make metal_dry_run``).

The change
----------

We looked for a net of ``u_config_fetch`` or ``u_ring_node`` with few pins,
its driver and loads close together, a spare cluster beside them and setup
slack to spare. The net ``_19654_``, from the inverter ``_49123_`` to the
``D`` pin of ``u_ring_node.ring_out_data[13]``, fits best. Its two pins lie
2.2 um apart and ``eco_spare_34`` stands 0.4 um from their middle. The
register is clocked by ``clk_ring`` (5,000 ps), so the path has 4,457 ps of
setup slack, and the pair can only add to its 28.2 ps of hold. A net of
``u_config_fetch`` on the core clock (the ``D`` of ``views_flagged[8]``,
+318 ps, 4.1 um from cluster 33) was the next choice.

The change list, ``eco/changes/inverter_pair.txt``, creates two nets,
takes the register's ``D`` and the inputs of ``eco_spare_34_inv0`` and
``eco_spare_34_inv1`` off their nets and joins ``_19654_``, ``inv0``,
``inv1`` and ``D`` in a chain. Four nets were routed again: the three of the
chain and the cluster's tie net ``eco_spare_34_low``, which lost two loads.

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
   * - ``_19654_``
     - 2.088 (M2 0.018, M3 2.070)
     - 1.170 (M2 0.252, M3 0.918)
   * - ``eco_metal_ring_data_13_inverted``
     - new
     - 0.126 (M2)
   * - ``eco_metal_ring_data_13``
     - new
     - 1.674 (M2 0.576, M3 1.098)
   * - ``eco_spare_34_low``
     - 5.220 (M2 4.122, M3 1.098)
     - 5.967 (M2 4.842, M3 0.849, M4 0.276)

The change added 1.629 um of wire (M2 +1.656, M3 -0.303, M4 +0.276 um).
The router left every other net as it was::

   wire added on changed nets: +1.629 um (M2 +1.656, M3 -0.303, M4 +0.276)
   wire added on other nets: +0.000 um ()
   0 other nets rewired by the router

The detailed router started from one violation and ended its second pass
with none. DRT-1231 did not occur. The design rule check after the route
found no violation, the antenna check none, and no cell changed its
master, place or orientation.

Path timing
-----------

The worst paths through the register's ``D`` pin, from the flow's
extraction before (``10_eco.spef``) and after (``11_metal.spef``) the
change:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, slow corner, from ``u_ring_node.packet_node[3]``
     - +4,457.0 ps (arrival 570.6 ps)
     - +4,438.6 ps (arrival 591.1 ps)
   * - Hold, fast corner, from ``u_ring_node.max_length[13]``
     - +28.2 ps (arrival 91.1 ps)
     - +35.8 ps (arrival 98.9 ps)

At the slow corner the arrival rises by 20.5 ps: 17.0 ps in the two
inverters (9.4 and 7.6 ps) and 3.5 ps in ``_49123_``, which drives 0.6 fF
more. At the fast corner it rises by 7.8 ps. The block's worst slacks in
the flow did not move: setup +26.2 ps and hold +20.7 ps at the slow corner,
setup +246.6 ps and hold +10.1 ps at the fast one, before and after.

Run time
--------

The stage took 15 s on four threads, loading and extraction included, in
a trial on the same database, and ``make metal_eco metal_eco_gds`` took
36 s with the GDS merge. The detailed route itself took 1 s.

Sign-off
--------

The dry run ran the frozen, equiv, rtl, routing, drc, lvs, slack and
electrical checks (``make metal_dry_run``, 36 minutes on four threads, most
of it the drc windows). Seven passed and lvs failed. The output is in
``runs/signoff_metal_dry_run.txt``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 203 s
   FAIL  lvs          6 of 7 items passed, 507 s
           fail wells: 54 n-wells reach no tap (fill every row): 16.632,46.71 um,
           346.626,16.9425 um, 286.632,16.5375 um, 46.602,46.71 um, 198.126,16.9425 um
           and 49 more
   PASS  rtl          6 of 6 items passed, 562 s
   PASS  electrical   19 of 19 items passed, 643 s
   PASS  slack        63 of 63 items passed, 646 s
   PASS  routing      6 of 6 items passed, 737 s
   PASS  drc          3 of 3 items passed, 2135 s
   figures: wire_length_um=9.5984e+05 period_ns=0.943 setup_slack_ns=0.035091 hold_slack_ns=0.00539
   SIGNOFF FAIL svb_top_metal (not signed off): 7 passed; failed: lvs; ...

The frozen check found 0 changes in base layers, placement, pins and
outline against ``10_eco.def``, with no exception listed, and counted 4
nets rerouted, no cell added, removed, resized or moved. The lvs check
found no open among 62,682 nets and no short, and the GDS held every wire
and via of the database. The slack check read +35.1 ps of setup and
+5.4 ps of hold over its modes and corners.

The failing lvs item is not the ECO's. The five places that it prints are
the middle of spare clusters 12, 11, 9, 13 and 8 (the cluster's logic row
or the flop row above it). At the top each cluster has a ring of hard
placement blockage, 1.08 um at either side and one row above and below,
and fill does not enter it. The DEF shows the ring's row segments empty,
so the cluster's n-well is cut off from the row, and the cluster holds no
tap. The released top fails the same item with the same count, from
sign-off's lvs check on ``10_eco.def`` and ``10_eco.gds`` of the same build
alone:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 236 s
           fail wells: 54 n-wells reach no tap (fill every row): 16.632,46.71 um, ...

A metal-only ECO cannot mend it. The floorplan must take the ring away
before fill, or fill it, and the top be built again. The slice's clusters
have no ring.

What was not done
-----------------

- The change list names nets by their synthesized names (``_19654_``), which
  hold only for builds of the same netlist. The stage stops on a name it
  cannot find.
- The dry run had no function to change, so the rtl and equiv checks here
  compare with the unchanged RTL and synthesis netlist. A functional change
  needs both renewed.
- The spare registers were not tried. Their clock must be joined to a leaf
  of the clock tree, which the stage can do by a ``connect`` line, but the
  leaf's timing and the tree's balance were not looked at.
- The retry for DRT-1231, which the sign-off notes report on other designs,
  was not written, since it did not occur.
- The released top fails lvs on the spare clusters' wells, as above. It
  was found here and not mended.
- The dry run left out the other checks of a whole run (power, ir,
  gatesim, crossings and the rest), and no whole run was made of the
  ECO's layout.
