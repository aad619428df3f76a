Hold cells of release 1.3
=========================

The top's hold cells rose from 1,725 in the closing build of release 1.2
(``6b88729``) to 2,501 in that of release 1.3 (``27ead03``), with no record
of the cause. Four changes lie between them: ``BUFx6f`` clock leaves
(``5f16a4b``), the global-route setup repair kept to failing paths
(``ad14d98``), the data enables of the slice and the top (``6aed7e7``,
``d69681b``) and the slice's outline (``27ead03``). We rebuilt both levels
with one change at a time, each from an empty build folder. Top variants of
``27ead03`` whose slice did not change took the slice views of the
``27ead03`` build. The flow is deterministic here: both closing builds came
out with exactly their recorded hold cells.

Hold cells are counted by name (the repair's ``hold*`` cells) in each
stage's database, and classed by ``scripts/hold_breakdown.tcl`` on the
final one. Slack is the flow's final report, setup at the slow corner and
hold at the fast one.

The builds
----------

.. list-table::
   :header-rows: 1

   * - Build
     - After the tree
     - After global route
     - Final
     - Setup
     - Hold
   * - ``6b88729`` (release 1.2)
     - 1,162
     - 1,717
     - 1,725
     - +28.9 ps
     - +5.1 ps
   * - ``5f16a4b`` (``BUFx6f`` leaves, RTL of release 1.2)
     - 1,330
     - 1,960
     - 1,963
     - +18.5 ps
     - +5.1 ps
   * - ``6b88729`` with the RTL of ``27ead03``
     - 1,450
     - 2,809
     - 2,833
     - +34.3 ps
     - +5.1 ps
   * - ``27ead03`` with the RTL of ``6b88729``
     - 1,445
     - 3,264
     - stopped
     -
     -
   * - ``27ead03`` (release 1.3)
     - 1,590
     - 2,485
     - 2,501
     - +17.9 ps
     - +5.1 ps
   * - ``27ead03``, top leaves of ``6b88729``
     - 1,481
     - 2,085
     - 2,101
     - +28.9 ps
     - +5.1 ps
   * - ``27ead03``, repair option of ``6b88729``
     - 1,590
     - 2,504
     - 2,516
     - +17.9 ps
     - +5.1 ps

Two of these are not clean. The release 1.2 flow with the new RTL ended its
global-route setup repair with the closing step that ``ad14d98`` removed,
which resized 13,641 cells and kept 901 hold cells of its own. The release
1.3 flow with the old RTL kept 1,555 hold cells in the same repair and
stopped with 12 overflowing global-route edges against the 10 allowed.

The repair option changes nothing (2,516 against 2,501). The top's leaves
account for 400 cells. The other 376 come with the data enables, together
with the slice's own leaves and outline, which these builds do not
separate. At the tree, before any global-route repair, the new RTL alone
added 288 cells to the release 1.2 flow (1,450 against 1,162).

The clock leaves
~~~~~~~~~~~~~~~~

The tree builder drives each slice's clock pin from a sink buffer of its
own, of the leaf type. With ``BUFx6f`` leaves the slices are clocked 5 to
10 ps earlier against the top's registers that take their outputs, whose
arrival does not move. At the fast corner on the final layouts the slice
pins arrive at 76.8 to 88.1 ps with ``BUFx6f`` and at 86.4 to 89.8 ps with
``BUFx12f``, and the registers behind them at 215 ps on average in both.
The tree step's skew report gives the same at the slow corner::

    132.37         network latency u_slice1/clk_core      (27ead03)
    141.66         network latency u_slice1/clk_core      (top leaves of 6b88729)

Without their hold cells, 642 endpoints fed from a slice miss the 5 ps
margin at the fast corner (506 with ``BUFx12f`` leaves), and 166 miss it at
the slow corner as well (none). In the hold breakdown::

    register data pin   all/fast,all/slow,func/fast,func/slow   169   (27ead03)
    register data pin   all/fast,all/slow,func/fast,func/slow     3   (top leaves of 6b88729)

Most of the 400 cells are added at global route (291), not at the tree
(109). On global-route estimates the top's registers are clocked about
30 ps later against the slice pins than after extraction: the slowest
register clock pin reads 405.3 ps there and 358.3 ps on the final layout,
and ``u_slice1`` 143.0 and 128.5 ps. The global-route repair found 917
endpoints under the margin (514 with ``BUFx12f`` leaves) and padded them,
and 365 register data pins of the final layout meet the margin without
their cells (168). On the release 1.2 RTL the leaves alone added 238 cells
at both levels (``5f16a4b`` against ``6b88729``), with the slice pins at
76 to 84 ps against 81 to 92 ps.

The data enables
~~~~~~~~~~~~~~~~

The enables are the RTL's, and its function stays. Synthesis turns each new
load enable into a clock gate, 74 more at the top (985) and 156 more in
each slice (623). A register behind a gate is clocked from a branch of its
own, which the tree balances against the free branches only coarsely. Its
clock arrives later than a free register's, so a path into it from an
earlier clock needs more hold delay. Against release 1.2, with the top's
leaves of ``6b88729`` in both builds (the slice's leaves and outline and the
repair option differ too):

- Endpoints fed from a slice and under the margin at the fast corner rose
  from 316 to 506, and those whose register is behind a gate from 279 to
  474. The table messages (``message_index``), which now load with their
  valid, give 36 of them.
- Hold cells ahead of an inverter or gate on a register's input (class
  ``other cell``, which the breakdown does not follow further) rose from 3
  to 66.
- The register data pin class rose from 857 to 1,110 cells.

Sign-off against the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's ``slack`` check once, on ``3b4727f`` with the top's leaves
set to ``BUFx12f`` (2,101 hold cells, flow hold +5.1 ps). Setup read
+41.5 ps, and hold failed on one endpoint::

    fail hold/func/FF: -7.9e-05 ns (at least 0), u_slice3/view_data[59] to
    u_reorder.g_port[3].view[59]$_DFF_P_/D; 1 of 26835 endpoints miss

The flow read that path at +5.4 ps. Comparing each endpoint's hold slack in
the flow's final timing with sign-off's at FF:

.. list-table::
   :header-rows: 1

   * - Paths launched by
     - Endpoints
     - Flow less sign-off, mean
     - 99th percentile
     - Largest
   * - A slice
     - 975
     - 1.8 ps
     - 5.6 ps
     - 6.8 ps
   * - A port
     - 441
     - 3.1 ps
     - 4.4 ps
     - 5.3 ps
   * - A register
     - 15,485
     - 0.2 ps
     - 2.6 ps
     - 8.7 ps

On the failing path sign-off clocks the capturing register 8.0 ps later,
through ten tree cells, and the slice pin 2.4 ps later, through four. We
take it that release 1.3 passed sign-off at +4.3 ps because the global-route
repair had padded these paths beyond the margin.

The fix
-------

The top's hold is now repaired on extracted wires alone. The global-route
hold repair is left out at the top (``global_route_hold_margin``), and the
repair after detailed routing keeps 10 ps (``route_hold_margin``), which
covers the flow's reading of the slices' paths. The slice keeps 5 ps at both
stages, and its layout is the same as in release 1.3. Setting the top's
leaves back to ``BUFx12f`` removed the 400 cells but failed sign-off hold,
and with the 10 ps repair it kept no advantage over ``BUFx6f`` (2,119 cells
against 1,950). The leaves stay ``BUFx6f``, and so does their saving.

With the global-route repair left out (on ``3b4727f`` with ``BUFx12f`` leaves),
extraction after detailed routing found 63 endpoints under 5 ps, the worst
at -0.4 ps, and the route stage's repair took 68 cells (1,581 in all).

.. list-table::
   :header-rows: 1

   * - Build
     - Hold cells
     - Setup, slow
     - Hold, fast and slow
     - Sign-off hold
     - Instances
     - Own power, estimate
   * - ``27ead03`` (release 1.3)
     - 2,501
     - +17.9 ps
     - +5.1 and +19.0 ps
     - +4.3 ps
     - 58,810
     - 96.5 mW
   * - ``3b4727f``, top leaves ``BUFx12f``
     - 2,101
     - +28.9 ps
     - +5.1 and +6.4 ps
     - -0.08 ps
     - 58,302
     - 97.5 mW
   * - the same, repair on extracted wires at 10 ps
     - 2,119
     - +27.9 ps
     - +9.7 and +12.6 ps
     - about +4.4 ps
     - 58,320
     - 97.5 mW
   * - ``91c650a`` (the fix), ``BUFx6f`` leaves
     - 1,950
     - +23.5 ps
     - +10.1 and +25.1 ps
     - about +4.5 ps
     - 58,259
     - 96.3 mW

The fix was built at both levels from an empty folder. By class, from the
hold breakdown:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - ``27ead03``
     - ``91c650a``
   * - Register data pins
     - 1,490
     - 826
   * - Register data pins fed from a port
     - 767
     - 773
   * - Scan-in pins
     - 128
     - 284
   * - Other cells (inverters and gates ahead of registers)
     - 102
     - 53
   * - Memory input pins
     - 14
     - 14
   * - Total
     - 2,501
     - 1,950

The sign-off hold of release 1.3 is from its closing run. Those marked
"about" were not run; they are the flow's slack less the gaps above (the
99th percentile of each class). The power is the top's own cells at the
typical corner with an input activity of 0.2 and no power-virus run, so
only its differences mean anything. The slice is unchanged: +76.0 ps setup,
+5.2 ps hold and 624 hold cells in the flow, as in release 1.3. Keeping
10 ps also pads scan hops, which sign-off reads like the flow: 284 hold
cells serve scan-in pins in the fix, against 128.

Not checked
-----------

- No sign-off run on the fix. Its sign-off hold is a prediction from the
  gaps of one other layout.
- Power on the power-virus run, at either level.
- Flat timing, the IR ECO top and the top's timing views.
- Why sign-off clocks deep branches later than the flow's extraction. The
  two parasitics files agree within a few percent on the nets of the
  failing path.
- The fix keeps 225 cells more than release 1.2. How much of that is the
  data enables' and how much the 10 ps margin's was not separated, and no
  flow-side change for the gated branches was tried.
