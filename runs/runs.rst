Runs
====

WNS and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) and
Hold is the worst hold slack at the fast corner (FF), with the constraints'
derates, on the typical-only macro views, so all of them are estimates.
Placement rows have ideal clocks and placement or global-route parasitics,
and hold is not listed before the clock tree. Rows from the clock tree on
have propagated clocks, and ``9_final`` rows extracted parasitics. DRC is the
detailed router's own count. Area is the standard cells and macros of the
level without fill and taps. Instances count standard cells and macros
without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - slice STAGE_ENTRIES = 2
     - ``svb_slice``
     - ``5_place``
     - +87 ps
     - 0
     - not run
     - not run
     - not run
     - 7,536
     - 22,074
   * - slice STAGE_ENTRIES = 3
     - ``svb_slice``
     - ``5_place``
     - +116 ps
     - 0
     - not run
     - not run
     - not run
     - 7,701
     - 22,935
   * - slice STAGE_ENTRIES = 4
     - ``svb_slice``
     - ``5_place``
     - +106 ps
     - 0
     - not run
     - not run
     - not run
     - 7,842
     - 23,426
   * - slice STAGE_ENTRIES = 5
     - ``svb_slice``
     - ``5_place``
     - +97 ps
     - 0
     - not run
     - not run
     - not run
     - 7,981
     - 24,046
   * - slice STAGE_ENTRIES = 8
     - ``svb_slice``
     - ``5_place``
     - +134 ps
     - 0
     - not run
     - not run
     - not run
     - 8,390
     - 25,467
   * - top route 1
     - ``svb_top``
     - ``6_groute``
     - -133 ps
     - -9,050 ps
     - not run
     - 524
     - not run
     - 65,134
     - 73,505
   * - top route 2
     - ``svb_top``
     - ``6_groute``
     - -37 ps
     - -163 ps
     - not run
     - 0
     - not run
     - 63,214
     - 60,852
   * - top route 3 (new RTL)
     - ``svb_top``
     - ``6_groute``
     - -181 ps
     - -30,176 ps
     - not run
     - 15
     - not run
     - 63,399
     - 62,777
   * - top route 6
     - ``svb_top``
     - ``6_groute``
     - +33 ps
     - 0
     - not run
     - 0
     - not run
     - 62,942
     - 60,830
   * - slice, end of session
     - ``svb_slice``
     - ``5_place`` and views
     - +93 ps
     - 0
     - not run
     - not run
     - not run
     - 7,650
     - 22,327
   * - top, end of session
     - ``svb_top``
     - ``6_groute``
     - +36 ps
     - 0
     - not run
     - 0
     - not run
     - 63,266
     - 59,607
   * - slice, memories turned
     - ``svb_slice``
     - ``8_route`` (failed)
     - +69.4 ps
     - 0
     - +5.2 ps
     - 0
     - 2,771
     - not read
     - not read
   * - slice, memory columns
     - ``svb_slice``
     - ``9_final``, GDS, views
     - +83.9 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 8,570
     - 31,277
   * - top, overflow mended (``rob_top_gap`` 7 um)
     - ``svb_top``
     - ``6_groute`` before the tree
     - +37.7 ps
     - 0
     - not run
     - 0
     - not run
     - not read
     - not read
   * - top route 1, kit's register file abstract
     - ``svb_top``
     - ``8_route`` (failed)
     - +11.2 ps
     - 0
     - +6.4 ps
     - 0
     - 3,880
     - not read
     - not read
   * - top route 2, denser M5 and M6 straps
     - ``svb_top``
     - ``8_route`` (failed)
     - -3.3 ps
     - -4.2 ps
     - +1.5 ps
     - 0
     - 75
     - not read
     - not read
   * - top route 3
     - ``svb_top``
     - ``9_final``, GDS
     - +28.8 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 67,360
     - 75,549
   * - slice, RTL at the end of the session
     - ``svb_slice``
     - ``9_final``, GDS, views
     - +107.8 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 8,646
     - 31,484
   * - top, RTL at the end of the session
     - ``svb_top``
     - ``9_final``, GDS, views
     - +64.0 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 65,493
     - 63,019
   * - slice, closing run at ``05d8b5c``
     - ``svb_slice``
     - ``9_final``, GDS, views
     - +88.8 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 8,206
     - 25,919
   * - top, closing run at ``05d8b5c``
     - ``svb_top``
     - ``9_final``, GDS
     - +4.7 ps
     - 0
     - +5.0 ps
     - 5 tracks
     - 0
     - 64,879
     - 56,103
   * - slice, release 1.2 at ``c3f32e3``
     - ``svb_slice``
     - ``9_final``, GDS, views
     - +65.2 ps
     - 0
     - +5.1 ps
     - 1 track
     - 0
     - 8,272
     - 25,893
   * - top, release 1.2 at ``c3f32e3``
     - ``svb_top``
     - ``9_final``, GDS
     - +28.9 ps
     - 0
     - +5.1 ps
     - 4 tracks
     - 0
     - 65,593
     - 60,589
   * - slice, release 1.3 at ``27ead03``
     - ``svb_slice``
     - ``9_final``, GDS, views
     - +76.0 ps
     - 0
     - +5.2 ps
     - 1 track
     - 0
     - 8,292
     - 26,116
   * - top, release 1.3 at ``27ead03``
     - ``svb_top``
     - ``9_final``, GDS
     - +17.9 ps
     - 0
     - +5.1 ps
     - 1 track
     - 0
     - 65,250
     - 58,797
   * - slice, release 1.4 at ``da59303``
     - ``svb_slice``
     - ``9_final``, GDS, views
     - +77.5 ps
     - 0
     - +8.1 ps
     - 1 track
     - 0
     - 8,334
     - 26,571
   * - top, release 1.4 at ``da59303``
     - ``svb_top``
     - ``9_final``, GDS
     - +26.2 ps
     - 0
     - +10.1 ps
     - 1 track
     - 0
     - 65,318
     - 59,586
   * - top, metal ECO dry run at ``0f6eb6e``
     - ``svb_top``
     - ``11_metal``, GDS
     - +26.2 ps
     - 0
     - +10.1 ps
     - 1 track
     - 0
     - 65,198
     - 59,599

The WNS of a ``6_groute`` row is on global-route parasitics. After placement
the same runs read +30, +38, +40, +88 and +72 ps at the top. The last runs
also connect the test enable of the inferred clock gates to ``scan_en``. The top's instances
leave out its four slices, and its area holds them. The rows of failed
routes give the global-route figures of the same run. The rows of the
earlier sessions are on the earlier flow, and those of ``STAGE_ENTRIES`` = 2
on the earlier RTL. The release 1.4 and metal ECO rows count the spare
cells among their instances, and its slack is that of the released top of the same build,
which the change left as it was.

Records
-------

- ``r01_slice_size.rst``: first slice synthesis and the ``STAGE_ENTRIES``
  sweep.
- ``r02_top_size.rst``: the top's cell count against its estimate (DR14).
- ``r03_top_route.rst``: from 524 to no overflow at the top (DR10, DR11).
- ``r04_floorplan_check.rst``: the floorplan check on a bad input.
- ``r05_top_overflow.rst``: the top's overflow of 3 after the slice grew.
- ``r06_slice_route.rst``: memories off the tracks and turned memories, and
  the memory columns of the slice.
- ``r07_top_ir.rst``: IR estimate of the placed top and the strap sizes
  (DR12).
- ``r08_top_route.rst``: the register file abstract and the straps at the
  slices' port edges, to a clean route of the top.
- ``r09_slice_signoff_slack.rst``: sign-off timing of the routed slice.
- ``r10_rates.rst``: the payload and view rates of the workload run.
- ``r11_signoff.rst``: the first whole sign-off runs of both levels.
- ``r12_closure.rst``: the scan-enable tree, the hold buffers by cause,
  the closing run of ``make signoff`` with the IR ECO, the worst paths
  and the surviving mutants.
- ``r13_memory_lead.rst``: the memories' clock lead in flat timing, the
  tap buffers that fixed it, the global-route repair's finishing pass, and
  the closing run of release 1.1 with its worst paths.
- ``r14_gather_rate.rst``: the gather rates of release 1.1 traced cycle by
  cycle to the order queue and the slices' credit loop, the change of
  release 1.2 and its rates, and the top's registers by unit.
- ``r15_release_1_2.rst``: the trial runs of release 1.2 and their fixes
  (the slice outline, the scan-enable trunk, the ECO goal's resolution),
  the figures of the layout, the worst paths, the new surviving mutant,
  the release runs and the hand-off's checksums.
- ``r16_release_1_3.rst``: power by class of release 1.2 and the cause of
  the largest classes, the clock leaves, the global-route repair's closing
  step and the data enables with what each gained, what was tried and not
  kept, the lost vias of the ``de45cb6`` trial, and the closing and release
  runs of release 1.3 with the hand-off's checksums.
- ``r17_mutants.rst``: the eleven surviving mutants of release 1.3, each
  with the bench test, proof or argument that answers it, and the two that
  stay.
- ``r18_hold_cells.rst``: the top's hold cells of release 1.3 traced to the
  clock leaves, through the global-route hold repair, and to the data
  enables, the flow's hold against sign-off's, and the top's hold repair on
  extracted wires alone.
- ``r19_metal_eco.rst``: the metal-only ECO stage tried with an inverter
  pair from the spares in a ring node net, its wire and path timing before
  and after, and the dry run's sign-off against the released top.
- ``r20_release_1_4.rst``: the spare cells' trial faults and cost, the
  top's hold cells in the closing build, the closing run of release 1.4 and
  its own checks, the metal ECO dry run on the released top, and the
  release runs with the hand-off's checksums.
- ``r21_revision_2.rst``: revision 2 made on the released top in spare
  cells and metal, from the gate-level derivation and the feasibility
  report through the change list, its wire and touched paths, to its
  sign-off.
- ``r22_vss_trace.rst``: the top's worst VSS drop of release 1.4 at the
  memory clock buffer, traced against the release 1.3 layout.
- ``r23_release_1_5.rst``: the closing run of release 1.5 with both
  revisions, its own checks, the release runs and the hand-off's checksums.
- ``r24_grade_1150.rst``: the 870 ps grade, where its period goes by path
  class after the first synthesis and placement, each fix and what it
  gained, its floorplan and grid, the longest bare rail stub, its hold
  cells by cause, the payload rate and its fifth staging entry, the worst
  paths of its layout, the closing run of release 1.6 with both grades,
  the grade's release runs and its hand-off checksums.
- ``r25_repairs.rst``: the RTL repairs of release 1.7 with their
  directed tests before and after, the rates that stay open, the grid fed
  at the bumps, the layout changes and the working build's sign-off.
- ``r26_closing_1_7.rst``: the closing run of release 1.7 with both grades
  and the release bars, the hand-off's checksums, and the top's hold cells
  traced by cause against release 1.6, with a trial of clock buffers ahead
  of the slices.
- ``r27_drain_choice.rst``: the payload packer's drain choice that serves
  slices with six closed buffers first, why the earlier preference timed
  out, and the gather look-up's inline bytes written at issue.
- ``r28_repairs_1_8.rst``: the repairs of release 1.8 with their directed
  tests before and after, the bump sites and their drop, the rates over six
  seeds, a trial of a 40-byte cut (``r28_forty_byte_cut.patch``), the
  slice clock lag and the 870 ps top's synthesis, and the closing run of
  the release with its hand-off.
- ``r29_release_1_9.rst``: the 943 ps top's rail-end ties with the drop
  before and after, revision 2's second sized buffer, the release runs of
  every configuration, the 943 ps grade's own checks on the new tops, and
  the 40-byte cut's long column traced.
- ``r30_release_1_10.rst``: the start beat taken with ``ENABLE`` at 0, the
  40-byte cut, the dealing by the row's unused slices and the drain choice
  with the directed rate cases before and after, what was tried and left
  out, the new layouts with the 870 ps top's named repairs, and the whole
  runs of every configuration.
- ``r31_drain_rate.rst``: the two columns whose input stopped for up to
  52 cycles, their causes traced, release 1.11's dealing, row rotation and
  drain choice with the directed rate cases and the rate probe before and
  after, a trial of pair pulls (``r31_pair_pull.patch``) left out for the
  top's size, the new layouts of the tops and the whole runs of every
  configuration.
- ``signoff_1_11.txt``: the output of every configuration's whole run with
  ``--record`` in release 1.11.
- ``signoff_release_1_11.txt``: the output of release 1.11's runs with
  ``--release``.
- ``signoff_1_10.txt``: the output of every configuration's whole run with
  ``--record`` in release 1.10.
- ``signoff_release_1_10.txt``: the output of release 1.10's runs with
  ``--release``.
- ``signoff_release.txt`` and ``signoff_release_1150.txt``: the output of
  release 1.9's release runs of each grade.
- ``signoff_1_9_943.txt``: the output of the 943 ps tops' three whole runs
  with ``--record`` in release 1.9.
- ``signoff_1_6_943.txt``: the output of the 943 ps grade's four whole runs
  in the closing run of release 1.6.
