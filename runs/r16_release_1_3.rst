Release 1.3: power recovery
===========================

Release 1.2 drew 27.42 mW a slice and 160.35 mW for the block on the
power-virus run, and nothing in its flow aimed at power. Release 1.3 takes
the specification's goals of at most 26.4 mW at the slice and 154.0 mW at
the top, with the function, the rates and every other bar unchanged. This
record gives where the power went, the cause of the largest classes, what
was tried and what each change gained, the lost vias of an earlier trial,
and the closing run.

Where the power went
--------------------

``scripts/power_breakdown.py`` breaks a sign-off power run down by class,
unit and threshold voltage, and checks that the sum equals the run's
``power_mw``. Its tables for the sign-off runs of the release 1.2 closing
build (``6b88729``) are in ``runs/power_1_2_svb_slice.txt`` and
``runs/power_1_2_svb_top.txt``, written by ``make power_breakdown``.
``make power_breakdown_broken`` shows it failing on a cut line, a bad
number, a wrong header, a missing file, a macro without a figure and a
wrong sum.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - ``svb_slice``
     - ``svb_top``, own cells
   * - Memories, the specification's figures
     - 16.00
     - 21.00
   * - Flops
     - 5.33
     - 8.29
   * - Clock tree
     - 2.75
     - 4.65
   * - Clock gates
     - 0.35
     - 1.17
   * - Setup repair buffers and rebuilt logic
     - 0.12
     - 8.93
   * - Slew and wire-length repair
     - 0.00
     - 1.37
   * - Hold, port and other buffers and inverters
     - 1.23
     - 1.49
   * - Combinational
     - 1.49
     - 3.78
   * - Total
     - 27.42
     - 160.35 with 4 x 27.42 for the slices

Leakage is 0.06 mW a slice and 0.22 mW in the top's own cells.

Causes
------

Clock tree
~~~~~~~~~~

Both trees were built of ``BUFx12f`` alone. In the slice, 271 leaves drove
clusters of about 24 clock pins on some 30 um of wire, about 33 fF, which a
``BUFx12f`` drives with 26 ps of slew at the typical corner against
sign-off's 60 ps. Each leaf spent 6.2 uW inside the buffer, a third of what
its net's switching cost. A smaller leaf cell keeps the slew well inside the
bound, while the trunk's long nets (up to 120 um in the slice and 250 um at
the top) and the memories' taps keep their strong cells.

Repair buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/repair_buffers.tcl`` classes the top's 12,759 repair buffers
(11,813 from setup repair, 783 slew, 162 wire length, 1 capacitance; the
2,913 cones that setup repair rebuilt are counted apart) by the regions
that each buffer's chain joins. Its report is in
``runs/repair_buffers_1_2.txt``.

.. list-table::
   :header-rows: 1

   * - Net class
     - Buffers
     - mW
     - Worst slack over 100 ps
   * - Host pins to the south band
     - 265
     - 0.11
     - 261
   * - Band to spine
     - 3,085
     - 0.97
     - 2,959
   * - Spine to slice pins
     - 3,502
     - 4.47
     - 3,418
   * - Fanout of 16 loads and more
     - 2,239
     - 0.65
     - 1,990
   * - Other, within the band or the spine
     - 3,668
     - 2.27
     - 3,294

Two thirds of their power is the switching of the wires they drive, which
stays where a buffer goes. The slack is measured with the buffers in
place, so most of the 11,922 on paths with over 100 ps of slack earned it.
The largest class runs up the spine: 1,862 chains start at the dealer's
``lane_data`` registers in the band and end at the slice pins, 100 to
200 um away.

Flops
~~~~~

From the run's pin activities, a slice's flops were clocked in 29.5% of
cycles and changed in 7.4%. The groups clocked most without a change
were the lane input register (clocked every cycle, while ``lane_valid`` is
high in 12% of them), the packer's piece, rotated and bank-word registers
(96.5% of cycles), ``rt_data`` and the view former's output word, which
never changed. The lane register passed every cycle's bus data into the
packer, whose rotator and merge logic toggled with it. At the top the
merger's output and head words, the payload packer's spare list, the
cutter's window lengths and the dealer's lane fields were the largest.
A fit over the slice's flops gave 1.28 uW for a flop clocked every cycle,
2.08 uW for each Q toggle a cycle and 0.55 uW for each D toggle.

Changes and what each gained
----------------------------

Each figure is from a sign-off ``power`` run (``signoff run --only
power``) on a full layout of both levels, named by its output folder under
``build/signoff/``. The slice column is ``power_mw``, and the top's own
cells are ``power_mw`` less ``macro_power_mw``, which does not depend on
the slices' runs. Layouts of one netlist moved the top's own figure by up
to 0.5 mW. The rows are in the order the changes were made, and each run
holds the changes above it.

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - ``svb_slice``
     - ``svb_top`` own cells
   * - Release 1.2
     - closing build of ``6b88729``
     - 27.417
     - 29.68
   * - ``BUFx6f`` at the clock leaves
     - ``try_leaf6_slice``, ``try_leaf6_top``
     - 27.176
     - 32.61
   * - Setup repair on global routes changes only failing paths
     - ``try_few2_top``
     -
     - 28.29
   * - Slice data enables
     - ``try_rtl_slice``
     - 22.628
     -
   * - Top data enables
     - ``try_rtl_top``
     -
     - 27.46

The slice's data enables took its flops from 5.33 to 2.28 mW, and the
rotator, merge and return logic behind them from 1.49 to 0.81 mW. The
top's enables saved less, because its output path carries a beat in
almost every cycle of the run. A first version that also wrote the payload
packer's spare list entry by entry put a 52-cell chain on the spare count,
which missed setup by 125 ps after placement, and it was taken back. A
further change that feeds the gather packer zeros while a payload beat
waits at the landing head saved about 0.4 mW in a trial layout and was not
taken into the release, since the goals were met without it.

The leaf change alone saved 0.24 mW in the slice and 0.46 mW in the top's
clock tree, but the top's run rose by 2.9 mW. Its setup repair on
global-route parasitics ended with one endpoint 0.1 ps short, and the
repair's closing step then sized every cell and added 11,230 slew buffers
(6.3 mW). Release 1.2's run had closed before that step. The repair on
global routes now changes only the cells of failing paths, which the
repair on extracted wires after detailed routing finishes (``tools/``,
``hooks/repair.tcl``). With it the same top took no buffers at global
route, and its own cells drew 28.29 mW at +25.4 ps of flow setup slack.

Tried and not kept:

- Power recovery by ``repair_timing -recover_power`` on the routed
  database with a 15 ps setup margin. In the slice it resized 697 cells
  (543 down, 107 back from SLVT) and took the slack from +65 to +15 ps,
  for 0.01 mW more on a replay of the run's activities. At the top it
  found nothing to change within the margin. The power is in the clock,
  the flops and the wires, not in the sizes, and leakage is under 1%.
- Placement and repair that give the slack beyond their target to area
  and power (an option of the router's own): the top's own cells drew
  29.89 mW (``try_spend_top``) against 29.68, so it was dropped.
- Clock trunks of ``BUFx6f`` and ``BUFx8`` as well as ``BUFx12f``: the
  slice read 0.03 mW more on a replay of the leaf run's activities.

Not done: placing the top's units along their data flow. The dealer's lane
registers in the band and the 1,862 chains to the slice pins show where it
would pay; with the goals met by the enables it was left for a later
release.

The lost vias of ``de45cb6``
----------------------------

The trial top of ``de45cb6`` was rebuilt from its commit, both levels to
GDS, and sign-off's ``lvs`` check failed as it had: 176 shapes of the
database missing from the GDS, on M4 at x = 231.438 um.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 353 s
           fail gds/wires: 176 wires, vias or pins of the database are missing
           from the GDS: on M4 at 231.438 19.314 um, ...

The DEF holds the 44 vias of that stripe as ``VIA45_1_2_58_58``, a via that
the grid generator defines in the DEF itself, 0.156 um wide on M4 and M5.
The merged GDS held a via cell of that name with a 0.104 um M4 and a
0.120 um M5 shape, the slice's own ``VIA45_1_2_58_58`` from its grid of
narrower M5 straps. The merge reads the DEF, then the kit's and the
slice's GDS with conflicting cells overwritten, so that the drawn cells
replace the LEF abstracts, and the slice's via replaced the top's. Each of
the 44 vias lost the ends of its M4 and M5 shapes, 4 shapes a via. The
release 1.2 top named that via ``VIA45_1_3_58_58``, so it did not clash.
Nothing in the database, the stream-out or the layer map lost a shape.

``flow/gds_merge.py`` now gives the layout's own vias the design's name
(``svb_top_VIA_...``) and stops with an error when a drawn layout holds a
cell of the design's own, so a clash can no longer overwrite a shape
silently. The ``de45cb6`` top merged by it passed ``lvs`` (7 of 7).
``make gds_merge_broken`` (in CI) builds a GDS that holds such a cell and
passes only when the merge refuses it.

The closing run
---------------

A first ``make signoff SIGNOFF_FLAGS=--record`` at ``d69681b`` failed the
slice's ``goals`` check: the outline was 13,399 um2 against the
specification's 13,370, because the data enables' clock gates and load
multiplexers had added 42 cells and the core sizing took a wider site
count. With the core sized for 53.5% of its free area, the slice is
146.772 x 90.720 um (13,315 um2), and that run was stopped.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at ``27ead03``, ended in SIGNOFF PASS at ``svb_slice`` (28 checks),
``svb_top`` (29) and ``svb_top_eco`` (30), with every own check
passing. Its output is in ``runs/signoff_*.txt`` and its recorded figures
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Power class (mW)
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - Memories, with their pins' switching
     - 16.14
     - 16.13
     - 21.01
     - 21.01
   * - Flops
     - 5.33
     - 2.28
     - 8.29
     - 7.42
   * - Clock tree
     - 2.75
     - 1.78
     - 4.65
     - 4.07
   * - Clock gates
     - 0.35
     - 0.55
     - 1.17
     - 1.23
   * - Setup repair buffers and rebuilt logic
     - 0.12
     - 0.12
     - 8.93
     - 7.59
   * - Slew and wire-length repair
     - 0.00
     - 0.00
     - 1.37
     - 1.19
   * - Hold, port, scan-enable and other buffers and inverters
     - 1.24
     - 0.96
     - 1.50
     - 1.71
   * - Combinational
     - 1.49
     - 0.81
     - 3.78
     - 4.54
   * - Slices, at their own runs
     -
     -
     - 109.67
     - 90.54
   * - Total (goal)
     - 27.42
     - 22.64 (26.4)
     - 160.35
     - 139.30 (154.0)

The 1.3 columns are ``make power_breakdown`` on the closing run
(``runs/power_1_3_svb_slice.txt``, ``runs/power_1_3_svb_top.txt``). The
top's own cells fell from 29.68 to 27.75 mW, and a slice's logic from 11.42
to 6.64 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svb_slice``
     - ``svb_top``
     - Release 1.2
   * - Setup, every mode and corner
     - +78.2 ps
     - +24.7 ps, +24.7 ps after the ECO
     - +75.9 and +36.3 ps
   * - Hold
     - +4.8 ps
     - +4.3 ps, +4.3 ps after the ECO
     - +4.2 and +4.2 ps
   * - Clock-pin slew at the typical corner (limit 60 ps)
     - 31.0 ps
     - 34.8 ps
     - 26.3 and 28.1 ps
   * - Clock skew, port skew
     - 20.9 ps, 10.7 ps
     - 35.2 ps, 10.2 ps
     - 19.8 and 38.5 ps, 10.0 and 16.3 ps
   * - Synthesized cells (``size``)
     - 22,883
     - 41,704 against 42,000
     - 22,841 and 41,632
   * - Placed cells
     - 26,116
     - 58,797
     - 25,887 and 60,576
   * - Outline
     - 13,315 um2
     - 90,344 um2
     - 13,330 and 90,523 um2
   * - Static drop, worst rail
     - 0.260%
     - 1.363% (VSS), the same after the ECO
     - 0.296% and 1.508% (VSS)
   * - Drop the design sees, 1.25 times power-virus power
     -
     - frozen 1.640% VDD, 1.744% VSS; after the ECO 1.602% and 1.704%
     - 1.573% VDD and 1.885% VSS after the ECO

The whole block places 4 x 26,116 + 58,797 = 163,261 cells and 33
memories. The top's setup slack fell by 11.6 ps against release 1.2, within
the +10 ps kept for a later metal ECO. Its worst paths start at the
cutter's window, whose new clock gate is placed by hand.

Mutants
-------

The closing run caught 29 of 30 and 17 of 20 control mutants at the slice,
and 27 of 30 and 16 of 20 at the top. Eleven survive, as in release 1.2.
The enables changed which mutants are drawn. ``reply_valid`` of release
1.2 was not drawn again, and one survivor is new:

- ``svb_append_packer.sv:705``, bit 0 of ``u_slice2.u_packer.store_committed``
  stuck at 1 (top, all). The register now loads under the store stage's
  clock gate. Why no bench test sees the stuck bit has not been traced, and
  it stays listed as a weakness.

The other ten keep the reasons of ``runs/r12_closure.rst``.

Release runs and hand-off
-------------------------

On the closing build of ``27ead03``, each level's configuration was run
again with ``signoff run --release``, each with its own ``--out``. The
output is in ``runs/signoff_release.txt``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Not applicable
   * - ``svb_slice``
     - SIGNOFF PASS, 29 checks
     - frozen, antenna, rebuilt, levels, faults
   * - ``svb_top``
     - SIGNOFF PASS, 30 checks
     - frozen, antenna, rebuilt, faults
   * - ``svb_top_eco``
     - SIGNOFF PASS, 31 checks
     - antenna, rebuilt, faults

Their figures equal those of the whole runs: 22.635 and 139.303 mW, setup
+24.7 ps and hold +4.3 ps at the top, gather 0.933 views and 31.238 bytes a
cycle. ``make handoff`` then wrote the top's three timing views, one corner
a session, and gathered the views of both levels. Each of the top's views
holds its own corner's delays: the first entry of the first clock-to-output
table reads 543.5 ps slow, 397.3 ps typical and 313.8 ps fast. The
checksums of ``build/handoff/``, as ``make handoff`` wrote them in its
``SHA256SUMS``:

.. code-block:: text

   2f034e59bc91e0332cc85ecddf28d35f6fd5b281b31d56190ba24cf52b3c4245  ./constraints/svb_slice.common.sdc
   643acb3d08e8c10382d58b49fd2747bc9e5c3b6eedb7a0a826cd91402af9ac80  ./constraints/svb_slice.func.sdc
   a022d604f8cfb267f5f517e935d3ece964589892190b20ec47e2965c72a24649  ./constraints/svb_slice.mbist.sdc
   5b7fdcf01b3ebde90d379c3fd9c882fc8f98a209c337d484df93add1717af582  ./constraints/svb_slice.shift.sdc
   b35cfac03150381b9773c32cfa428fe706f9c0ab7c7efdef1b7cdfcd081f4eb8  ./constraints/svb_top.at_speed.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  ./constraints/svb_top.common.sdc
   9837104534e7ad0c34ff4bf5881f40279c607f244fdc3b2f3c687fe42e208a84  ./constraints/svb_top.func.sdc
   772884d9db524c49d61170459ba9710d3fe641a367ff24ff1d5304c4a20bf0c9  ./constraints/svb_top.mbist.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  ./constraints/svb_top.shift.sdc
   7fd42d4f95ebbd8610bd2af1e31ddef43848962c0ffe3ea8345e3588c0aaea16  ./svb_slice.gds
   6358ba51edeaff4c6053958795364535eb566aeb86929582c244c85d8480cfee  ./svb_slice.lef
   0001453dc18b3da8bfcb028eabbab37ee241f2fbd63cf409a1a432099ae92a03  ./svb_slice.spef
   ca3d806bfef7fea7a81e3ac6e5f54a315edd64fb572ac572919a4f90d9c4da47  ./svb_slice.v
   12e186f313ef335b3673485def7b6a0b0a0a4f7837831b0038ce2e9fcf1190cb  ./svb_slice_fast.lib
   077c2bfacb176d5e3683b0c55be6dee3d799a925f255f5d4e36440d56b118384  ./svb_slice_slow.lib
   cc5a73aa60e3b5dec6aa787c472399f2e0267b14c14573a2872f7f7947f6f4a1  ./svb_slice_typical.lib
   c15f3395ccae819c93720464d56d5e2f8e4df4554e3778504de3dbdaa8a28c9e  ./svb_top.gds
   1d8b0d4780d08138a5ee468984f6fe7c8dce0aece7b1f92267387ba1fb0b3226  ./svb_top.lef
   31855bccddf4b874b4e6d14d5635aee4a5cb226d02b9f78a229115973c0c3ad9  ./svb_top.spef
   c3580df4180ea14896ddcabbffde068c4b03d57decc496027a4030d671cc9942  ./svb_top.v
   77e6f7bc7bb7ccbff02366c5a45b30b34e29e499123f29fd5cc8df00175ee4f5  ./svb_top_fast.lib
   3d0df57f1b99ff2002043ad96a49f73a6663c63fa830636b539ae7a80897f014  ./svb_top_slow.lib
   af1bd2a97b66a2d27821d8822dbf955c7ac53237c81ddeabbbf5bcd612cc2e5d  ./svb_top_typical.lib

What was not done
-----------------

- The new surviving mutant (``store_committed`` bit 0) was not traced.
- The gather packer's idle input and placement of the top's units along
  their data flow were left for a later release.
- The side-by-side port comparison of the old and new RTL over the bench's
  tests was run during the change, outside the project, and is not a
  project target. The locked bench, the stress bench, the equivalence
  check and the gate-level runs of the closing run stand for the change.
