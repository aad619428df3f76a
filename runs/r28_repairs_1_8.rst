Repairs of release 1.8
======================

Release 1.8 mends the column start's configuration, puts the two rails'
bumps on one grid in IR sign-off, takes more input rates, and clocks the
slices later against the top's registers. The RTL is shared by both grades
and both revisions, so every level was laid out anew. The "before" figures
are the project's directed testbenches on the RTL of release 1.7
(``0d9caf8``), the "after" figures on this release's RTL.

Column start
------------

The top latched ``MAX_LENGTH`` and ``INDEX_BASE`` when the column started,
and the start waited for ``ENABLE`` at 1, an idle look-up, no open batch and
an idle gather path. The start beat had been taken long before that, while
the ended column's views were still in the look-up or the gather path, so a
write fetched in between reached the new column, and ``ENABLE`` written 0
in between held the start for good with the beat already inside.

The fetched values are now copied into a start pair as the start beat is
accepted at the pins, and moved into the column's limit and base at the
start, since the ended column's gathers use those until then. The start no
longer looks at ``ENABLE``, because the input register takes a start beat
only with ``ENABLE`` at 1. Five cases in ``tests/cases/column_edges_tb.sv``
cover it, with writes after the start beat while ``pl_tready`` is held low
and while it is high, and 20 random columns with random writes of all
three registers between and inside columns.

.. list-table::
   :header-rows: 1

   * - Case, both grades
     - Before
     - After
   * - ``config_after_start``, ``config_after_start_pl_high``
     - FAIL, view 0 (length 100) rejected at limit 46, base B + 0x8000_0000
     - pass
   * - ``enable_after_start``, ``enable_after_start_pl_high``
     - FAIL, column B not complete after 3,000 cycles, ``in_tready`` low
     - pass
   * - ``config_random``
     - FAIL, random column 9 not complete after 4,347 cycles
     - pass

Bump sites
----------

``scripts/bump_sources.py`` and the flow's drop estimate (``flow/ir.tcl``)
placed each rail's bumps on that rail's first strap crossing plus the
checkerboard of the bump pitch, so the VSS pads sat 3.125 um from the VDD
pads on the same sites and the other sites had none. Both now take one
50 um grid from the first VDD crossing, VDD where column plus row is even
and VSS on the others. A VDD pad covers three VDD straps and a VSS pad,
midway between VSS straps, covers two. ``make bump_sites`` checks that the
pads of every top configuration alternate on one grid, and
``bump_sites_broken`` shows it failing on release 1.7's sources
(``tests/cases/bump_sources_shared_sites.toml``, 36 pads off the grid).

Sign-off's ``ir`` check on release 1.7's routed tops, with its sources and
then with the new ones (``--only ir``):

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.7 sources (VDD, VSS)
     - One grid (VDD, VSS)
   * - 943 ps
     - 1.610%, 1.835%
     - 1.610%, 1.866%
   * - 870 ps
     - 1.533%, 1.653%
     - 1.533%, 1.714%

Each VSS pad now feeds two straps where it fed three, so VSS rises a little
and stays within the 2.0% top share. The grid needed no change.

Input rates
-----------

Two changes to the payload packer's buffer choice are in the release:

- Slices with six closed buffers or more are served first, and a slice is
  passed over only while it takes pieces in back-to-back cycles
  (``runs/r27_drain_choice.rst``). 16-byte strings refuse no cycle.
- Within each preference the choice starts at the slice that last took
  pieces in back-to-back cycles and goes down from it. The dealer gives the
  next strings to the slices above that one, so a drain seldom meets its
  slice's next long string. We counted the cycles without a pull on seed 0
  of ``mixed_13_1024`` at 943 ps first: 638 of 800 were the current buffer's
  slice writing a long string.

The random mixes now run six seeds each, and each column is judged alone.
Refused cycles after each column's first ten, over the six seeds:

.. list-table::
   :header-rows: 1

   * - Case
     - 943 ps before
     - 943 ps after (bound)
     - 870 ps before
     - 870 ps after (bound 0)
   * - ``short_16``
     - 75
     - 0 (44)
     - 74
     - 0
   * - ``mixed_13_1024``
     - 414 to 609
     - 62 to 142 (161 to 177)
     - 369 to 616
     - 0 to 115, miss
   * - ``mixed_0_1024``
     - 807 to 1,249
     - 240 to 527 (262 to 284), miss
     - 880 to 1,294
     - 284 to 419, miss
   * - ``mixed_8_64``
     - 2 to 217
     - 1 to 5 (89 to 91)
     - 2 to 348
     - 1 to 5, miss
   * - ``mixed_8_16``
     - 64 to 87
     - 63 to 87 (33 to 36), miss
     - 64 to 87
     - 63 to 87, miss
   * - ``nine_bytes``
     - 17
     - 17 (0), miss
     - 17
     - 17, miss
   * - ``long_600``, ``long_300_first``
     - 146, 1
     - 146, 2 (150, 52)
     - 0, 0
     - 0, 0

The slice cannot append a long string at 32 bytes a cycle and drain at
once. At first placement the slice is at 54.2% utilization at 943 ps and
55.7% at 870 ps against the floorplan check's 56.5%, which leaves about
69 um2 at 870 ps, and one more drain beat costs about 100 um2. Deeper drain
FIFOs did not reach zero either: with eight beats ``mixed_0_1024`` still
refused 385 cycles over the six seeds at 870 ps, and with a whole slot 1 to
2 on some seeds.

A 40-byte cut
-------------

Four lanes that take one piece a slice cannot keep up with 9-byte strings
when every cut ends at byte 32. In a trial the cutter read 40 bytes, a
piece beginning at byte 8 or later could run to byte 40, and the dealer
gave each lane bytes 0 to 31 or 8 to 39 (``runs/r28_forty_byte_cut.patch``,
which applies to this release's RTL). ``nine_bytes``, ``mixed_8_16`` and
``mixed_8_64`` then refused no cycle on any seed at either grade, and the
design bench passed at 943 ps. It is not in the release:

- With this release's payload choice, the bench's ``long_column`` run at
  870 ps did not end within its 80,000 cycles (views 3,976 of 3,986 out),
  so sign-off's mutant check failed with no mutant on. The cut with the row
  placement below ended it in 68,273 cycles, and the payload choice alone
  in 71,006.
- The four lanes carry separate buses where one shared bus did before, and
  the 870 ps top overflowed global route by 20 tracks in the south band
  where they meet the input. The 943 ps top routed, at +10.5 ps setup in the flow.
- ``mixed_13_1024`` at 943 ps rose to 178 refused cycles on one seed,
  against a bound of 166.

The row placement behind a continuing string came back with the cut and
was left out again: with the cut, it changes no refused cycle. Its slice
step draws a mutant (``current_slice + 2'd1 + 2'(entry)``, bit 0 of the
constant inverted) that only the rate cases catch, so the design bench
alone caught 25 of 30 mutants at 870 ps, against the release's 26.

Slice clock lag
---------------

Two leaf buffers now stand ahead of each slice's clock pin
(``flow/clock_tree.tcl``, ``slice_clock_lag``), which clocks the slices'
view outputs later against the reorder buffer's registers. The trial of
``runs/r26_closing_1_7.rst`` took the 943 ps top from 3,218 to 1,878 hold
cells on release 1.7's RTL.

Synthesis at 870 ps
-------------------

After the column-start change the 870 ps top missed its clock after
routing by 10.3 ps over 39 endpoints, on the dealer's credit into the
cutter, the gather order into the payload choice and the BIST mode into a
register file's address. Synthesis at its high effort gave +6.6 ps, the
worst path now a slice's ``scan_out`` to its port, and every register path
17 ps or more. The 943 ps top at the high effort overflowed global route
near the south band, so it keeps the default effort, as does the slice,
whose area sets its outline.

.. list-table::
   :header-rows: 1

   * - Flow, slow corner, after routing
     - Setup WNS
     - Hold WNS
   * - 943 ps top, default effort
     - +19.3 ps
     - +23.2 ps
   * - 870 ps top, default effort (before the payload choice)
     - -10.3 ps
     - +17.9 ps
   * - 870 ps top, high effort
     - +6.6 ps
     - +16.1 ps

Sign-off's ``size``, ``slack``, ``clocks`` and ``electrical`` checks
(``--only``) passed on the tops before the second payload change: 943 ps
+27.1 ps setup and +7.1 ps hold with 41,291 synthesized cells, 870 ps
+21.3 ps and +6.8 ps with 39,775.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of ``63d4d94`` with
the locked limits beside it, from an empty build folder. A first start with
``--release --record`` was refused by the sign-off command ("CI and
releases compare figures with the record; write it in a run of your own")
after the layouts were built, so the record run followed in the same
folder. It took 1 h 20 min at seven cores a grade, after the layouts that
the first start had built in 8 min. Revision 2's
sign-off log had been stamped by the refused start, so its whole run and
its own checks were made again by hand in the same folder
(``make rev2_signoff REV2_SIGNOFF_FLAGS=--record`` and the ``rev2_*``
checks), beside the other grade's checks. One own check, revision 2's
final check, first failed on a stamp that the two makes wrote at once,
and passed when run again. Revision 2's view comparison was changed before
it ran (commit ``d3510af``, see below). Later commits change documents, run
records and the known-miss list, and the IR ECO stage with revision 2's
settings and configuration, whose run is described below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - +84.5 ps, +4.4 ps
     - 0.264%, 0.229%
     - 22.530 mW
   * - ``svb_top``
     - SIGNOFF FAIL, ``ir``
     - +23.2 ps, +7.3 ps
     - 2.136%, 1.404%
     - 137.551 mW
   * - ``svb_top_eco``
     - SIGNOFF FAIL, ``ir``
     - +23.2 ps, +7.3 ps
     - 2.135%, 1.345%
     - 137.551 mW
   * - ``svb_top_rev2``, after the sizing below
     - SIGNOFF PASS, 30 checks
     - +32.0 ps, +7.6 ps
     - 1.365%, 1.900%
     - 138.319 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - +59.6 ps, +5.7 ps
     - 0.289%, 0.241%
     - 24.492 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - +21.2 ps, +6.1 ps
     - 1.541%, 1.528%
     - 149.145 mW

The output of each whole run is in ``runs/signoff_1_8_943.txt`` and
``runs/signoff_1_8_1150.txt``, and ``runs/signoff.csv`` holds the figures
that the run recorded. Every own check of both grades passed, and each
check that must fail on a bad input failed there.

The 943 ps top misses the top's VDD share:

::

    FAIL  ir           1 of 2 items passed, 998 s
            fail drop/VDD: 2.1364 % (at most 2), 15 mV at clkbuf_memory_0 (146.016, 50.49)

``clkbuf_memory_0`` and ``clkbuf_memory_1`` clock the two register files
of one reorder group and stand on the same row end, on rail that runs past
the last stacked M5 strap (``doc/images/svb_top_ir_vdd.png``). The IR ECO's
band strap for that row end would displace 107 routed nets and is left out
(``10_eco_straps.rpt``), so the ECO's figure is 2.135%. The 870 ps top has
the same buffers at the same place and reads 0.694 V there against
0.685 V, because its rail ends run on to the next strap
(``runs/r24_grade_1150.rst``). The whole design still sees at most 2.671%
at 1.25 times power-virus power, within the requirements' 3%.

Revision 2 first missed one slew:

::

    fail slew/func/SS: 1 pins over; worst scan_enable_5_918/A 0.377 ns (at most 0.32)

The pin's driver is a ``scan_en`` port buffer (BUFx4f) at the north edge,
214 um away. The IR ECO stage now sizes the cells that a level's settings
list (``eco_upsize``), in their place or the nearest free row space, and
routes their nets again, and revision 2 lists that buffer with a BUFx12f.
The stage placed it where it stood and routed 2 nets again, with no DRC
marker. Revision 1's ECO output is byte-equal to the closing run's, and
revision 2's routed top before the ECO too. Revision 2's frozen netlist
names the buffer as its one change. Its whole run, on a copy of the
closing build with the new ECO, passed:

::

    PASS  electrical   19 of 19 items passed, 169 s
    PASS  frozen       9 of 9 items passed, 178 s
            note: netlist: frozen.except allows 1 changes
    SIGNOFF PASS svb_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst slew is now 0.270 ns at the slow corner, and revision 2's own
checks all passed again on that build.

Revision 2's view comparison failed as built:

::

    FAIL slow view: 10932 pin attributes and arc tables, 1 unmatched
      unmatched "vw_tdata"/"vw_tdata[160]" same_signal

Revision 1's timing view pairs ``vw_tdata[160]`` with ``scan_out[65]``,
because one register drives both in that netlist's scan order, and
revision 2's does not. ``same_signal`` follows each netlist's scan
stitching, not the interface, so the comparison now leaves it out. It
still fails on views with an arc moved to another related pin.

Hold cells by cause (``make closure_reports``):

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.7
     - Release 1.8
   * - 943 ps
     - 3,218
     - 1,770 (552 slice-to-top skew, 966 pins, 232 scan, 20 other)
   * - 870 ps
     - 2,126
     - 1,394

Hand-off: ``make handoff`` and ``make GRADE=1150 handoff`` ran on the
closing build, the 943 ps one again after revision 2's sizing. Their
checksum lists have these sha256 prefixes: ``build/handoff/SHA256SUMS`` 5d71295bcfd7d8be and
``build/1150/handoff/SHA256SUMS`` 76a39103f1c0774e. The 943 ps top's GDS is
``fb9864464e19646314c960e62d862244c38eb5341b735cb78ea6d535d280087c``.

Not run or not met
------------------

- ``mixed_0_1024`` at both grades, ``mixed_13_1024`` at 870 ps,
  ``nine_bytes`` and ``mixed_8_16`` at both grades and ``mixed_8_64`` at
  870 ps stay known misses (``tests/cases/known_misses.txt``).
- The 40-byte cut was not laid out past global route at 870 ps and its
  timing was not signed off.
- ``svb_top`` and ``svb_top_eco`` fail ``ir`` on VDD (2.136% and 2.135%
  against 2.0%).
- The release bars were not run: the sign-off command refuses
  ``--release`` and ``--record`` together, and the record was stale.
