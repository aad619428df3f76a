Release 1.5
===========

Release 1.5 adds revision 2 of the top, made on the released top of
release 1.4 in spare cells and metal (``runs/r21_revision_2.rst``), with
three VSS rail ties that remove release 1.4's worst drop
(``runs/r22_vss_trace.rst``). Revision 1 is release 1.4's layout, rebuilt
from the same flow.

Closing run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder
in a clone at ``8df1b9b``. It built both levels, the IR ECO and revision
2's stage from the committed files, and ran the four whole sign-off runs in
turn, then the project's own checks:

.. code-block:: text

   SIGNOFF PASS svb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS svb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS svb_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 113 minutes. The clone had the lock folder beside it, so
``lock`` passed in every run. ``record`` wrote revision 2's 17 figures to
``runs/signoff.csv`` for the first time, and the other three
configurations' figures did not move from release 1.4's. The command's
output is in ``runs/signoff_svb_slice.txt``, ``runs/signoff_svb_top.txt``,
``runs/signoff_svb_top_eco.txt`` and ``runs/signoff_svb_top_rev2.txt``.

Every own check of the run passed, revision 1's and revision 2's alike, at
that one commit. The layouts of revision 1 are byte for byte those of
release 1.4's closing build (``10_eco.def`` and ``10_eco.v`` compare
equal), and so are its figures.

Revision 2's mutant draw on the patched RTL caught 29 of 30 and 16 of 20
control mutants with the extra bench (27 of 30 without it). Mutant 97
(``merge_mask[34]`` of slice 0) was set aside by rule and redrawn, as in
release 1.4, and the survivors are release 1.4's, answered in
``runs/r17_mutants.rst``. No mutant was drawn in the lines that revision 2
changed.

Revision 2 against revision 1
-----------------------------

Figures of the whole runs of ``svb_top_eco`` and ``svb_top_rev2`` in the
closing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 (``svb_top_eco``)
     - Revision 2 (``svb_top_rev2``)
     - Revision 2's goal
   * - Setup, every mode and corner
     - +35.1 ps
     - +35.1 ps
     - at least +35.091 ps
   * - Hold, every mode and corner
     - +5.4 ps
     - +5.4 ps
     - at least +5.39 ps
   * - Worst static drop
     - 1.876% VSS at ``clkbuf_memory_0``, 1.315% VDD
     - 1.315% VDD at ``clkbuf_memory_2``, 1.187% VSS at ``clkbuf_memory_5``
     - at most 1.876%
   * - Power, power-virus run
     - 139.168 mW
     - 139.169 mW
     -
   * - Synthesized cells of the checked netlist
     - 41,759
     - 41,647 (the patched RTL's synthesis)
     -
   * - Wire length
     - 959,837 um
     - 960,292 um
     -
   * - Router and DRC violations
     - 0
     - 0
     - 0

The change adds 0.8 uW, the switching of the 16 used logic spares. The
worst path through the change (``views_flagged[7]`` to
``views_flagged[15]`` through the new AND tree and the carry chain) has
+85.1 ps in the flow's slow-corner timing, so the top's worst paths are
those of revision 1. Sign-off's ``frozen`` check passed with base layers,
placement, pins, pin order, outline and clock tree kept against
``10_eco``, and ``equiv`` and ``rtl`` passed against the patched RTL and
its synthesis.

Own checks of revision 2
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``rev2_goals_check``
     - the committed goals equal those written from the build's
       ``svb_top_eco`` run
   * - ``rev2_feasibility_broken``
     - the report fails on a list with a far NAND2 and on one with a fourth
       AND-OR cell
   * - ``rev2_check_final``
     - every floorplan and scan check passes with the 18 used spares as
       logic (59,162 placed instances, SLVT 10.9%); 32 of 35 clusters are
       untouched, and 1,736 logic cells lie beyond 31 um of them, the
       farthest 69.3 um
   * - ``rev2_flat_timing``
     - register to register +26.2 ps setup (slow), +8.1 ps hold (fast);
       register skew 54.5 ps (slow) and 35.5 ps (fast), memories leading by
       up to 73.3 ps, all as revision 1
   * - ``rev2_skew``
     - 118.4 ps (slow) and 68.4 ps (fast) over the top's and slices'
       registers, as revision 1
   * - ``rev2_scan_sim``
     - 72 chains, 518 to 1,469 flops, 9,216 bits checked
   * - ``rev2_reset_sim``
     - 10 control outputs known over 378 samples after release
   * - ``rev2_whole_drop``
     - 1.644% VDD and 1.484% VSS at 1.25 times power-virus power, against
       revision 1's 1.644% and 2.345%, within 3%
   * - ``rev2_views``
     - LEF equal; 10,931 pin attributes and arc tables matched at each
       corner, largest difference 0.18 ps (slow)
   * - ``rev2_bench_broken``
     - the ``ID`` and both flagged-count reads fail on revision 1's RTL

Release runs
------------

``signoff run --release`` ran on the same build for each configuration,
with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS svb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS svb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS svb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS svb_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults

The output is in ``runs/signoff_release.txt``. Without the extra bench,
which release runs leave out, revision 2's mutant draw caught 27 of 30 and
16 of 20 control mutants, against bars of 26 and 14, with mutant 97 set
aside and redrawn as in the whole run.

Hand-off
--------

``make handoff`` then gathered both revisions' views from the build.
Revision 2's lie under ``rev2/``. The checksums:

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
   b35cfac03150381b9773c32cfa428fe706f9c0ab7c7efdef1b7cdfcd081f4eb8  ./rev2/constraints/svb_top.at_speed.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  ./rev2/constraints/svb_top.common.sdc
   9837104534e7ad0c34ff4bf5881f40279c607f244fdc3b2f3c687fe42e208a84  ./rev2/constraints/svb_top.func.sdc
   772884d9db524c49d61170459ba9710d3fe641a367ff24ff1d5304c4a20bf0c9  ./rev2/constraints/svb_top.mbist.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  ./rev2/constraints/svb_top.shift.sdc
   adeaba50b31e71d7b052ec56c274bc92299f887ebc954b9b2fce6c1095fe97f1  ./rev2/svb_top.gds
   06d46abcfff822de4f1446a436aa3e68c3e89810f76777d4e0911066215c28b1  ./rev2/svb_top.lef
   75c6bd7dce901c8b010a4b56bc74deb508c00476adcb74e545e3e263ba5ac0fb  ./rev2/svb_top.spef
   e5fc2ca911da38666da9347b8d111f0d6a59bfb250e764443db09b8b2d1f7eec  ./rev2/svb_top.v
   3c36680395c730db28c259816f0aacdc8b0706736411fb8d281ecb530dd20d79  ./rev2/svb_top_fast.lib
   314f750716ed790f72cc678124c83e8c8466c395c4001786568903c60e13c941  ./rev2/svb_top_slow.lib
   6fdb809a87e2a393b14618049c596a33d3954040b8b31c5cb6f788f8f2a77fdc  ./rev2/svb_top_spares.txt
   1e6f78fa905f3154fa9a3b7dfb2466008116dff6aa6d0eee041f816aff6e30af  ./rev2/svb_top_typical.lib
   eea4f3daa1c11c3f5ff6a8983e8073afd58846dc58692c3e0addd75e907c2e65  ./svb_slice.gds
   6358ba51edeaff4c6053958795364535eb566aeb86929582c244c85d8480cfee  ./svb_slice.lef
   13c56198bf9b8440297ad3250d226ab57bcab2fcbd25de2680f89788b63a1b35  ./svb_slice.spef
   49d424d645afcf7b31e0deb7c77b156f01ab26a94387444db0a06b74ecd13028  ./svb_slice.v
   4207876b270c83551b878b1902f6bd76186613ebe9a19f477947bfd37ff4012e  ./svb_slice_fast.lib
   67eeab6b538dbed210090dfe323b3f4122cfaad0ef173b37ec734fb35e08540b  ./svb_slice_slow.lib
   8cb478c2dd35bd5f6ecdd1db2bb334a7d2b7ffa06f1dcaa1e278d11e54c3c54a  ./svb_slice_spares.txt
   48928d578a65d22f68478e349fdccb5762d04a9b021c4280d108fd705e2ce1c9  ./svb_slice_typical.lib
   951ff0626818ee542794fd0ccfe4c942a1661fc88daaaac787b059666b162d54  ./svb_top.gds
   06d46abcfff822de4f1446a436aa3e68c3e89810f76777d4e0911066215c28b1  ./svb_top.lef
   a6d11736c28ba661200db482790afa09e290f548d0c1a7c2cee71f34cd2f6a42  ./svb_top.spef
   80fe7ac08e23b2c5e3203a4aaab78c9a16e8878f24b7668b5358c7a090a5e6ca  ./svb_top.v
   69274728234b3ba771a58cbf2ce46494e7e0862f6dcdcf1bd045638c15930652  ./svb_top_fast.lib
   01fbaa91ef6eb3472a5862a180106b57b77bf11fd4204500d638d7e01859e2dd  ./svb_top_slow.lib
   a83fff8f37ee12bee17abd3eb2621fe84fc2d1bb673cd5dd7a67dd354951c3dc  ./svb_top_spares.txt
   6d3e937ef81aedb38252c502c3a1527f54170de9757b3991ff36b2da2e275eee  ./svb_top_typical.lib

Commits after the closing run change documents only, and add ``make
rev2_maps``, which draws the committed drop maps of revision 2 from the
closing run's tables.
