Repairs of release 1.7
======================

Release 1.7 mends three hangs, a status count, a status crossing and four
input and gather rates in the RTL that both grades and both revisions share,
feeds the top's grid at the bumps, and runs coverage in CI. Every change was
laid out once, at both grades, and revision 2's top is now laid out from
its own synthesis. The directed testbenches ``tests/cases/column_edges_tb.sv``
and ``tests/cases/rates_tb.sv`` were written from the interface note, apart
from the RTL, and run at both grades (``make directed_sim``). The "before"
figures are those testbenches on the RTL of ``1893339``, the "after" figures
on the RTL of this release.

Hangs and counts
----------------

- Column start after a gather batch. A long view's gather fence took the
  count of every pushed pack byte, the next column's start beat included,
  and that column's bytes are dealt only once it starts, which waits for
  the look-up. While a start is pending the ended column has finished and
  all its bytes have been dealt, so the fence's byte step now passes then,
  and gather beats behind a pending start wait in the input register until
  the column has started. A first mend held the pending column's bytes out
  of the received count, which cost a subtractor and 109 cells at the
  943 ps top, where revision 2 came to 42,039 cells against the size
  check's 42,000.
- Gathers with ``ENABLE`` at 0. Every beat between columns waited for
  ``ENABLE``. Between columns with ``ENABLE`` at 0 the input's ready
  register now rises for a gather beat already offered at the pins, and
  inside an open batch, so a column's first beat is still never taken.
- Empty lengths sent ahead. No queue holds an unbounded run of empty
  lengths behind an unfinished string, so pacing rule 3 is tightened: an
  empty string is outstanding until every string before it is complete.
  The largest input that the new rule allows completes before and after
  the release, so these two cases do not fail before it.
- Rejected count. The view output register keeps the limit of its row's
  column, which the count compares against.
- Status crossing. A core reset cleared the status words while the ring
  node could still be sampling them. They lose their reset, load only as
  the fetch request rises, and the first request after a core reset waits
  32 core cycles, longer than the node's synchronizer and sampling edge.

.. list-table::
   :header-rows: 1

   * - Case (``column_edges_tb``)
     - Before
     - After
   * - ``column_start_after_gather``
     - FAIL, batch incomplete after 3,002 cycles, ``in_tready`` low
     - pass
   * - ``gather_with_enable_low``
     - FAIL, batch not taken in 3,000 cycles
     - pass
   * - ``empty_lengths_ahead``, ``empty_lengths_repeat``
     - pass
     - pass
   * - ``rejected_count_limit``
     - FAIL, rose by 1 where 4 are rejected (and by 4 where 1 is)
     - pass
   * - ``status_hold_on_reset``
     - FAIL, words changed while the node could sample them
     - pass

Both grades give the same verdicts. The sign-off mutant check left the
input stage's open-batch flag stuck at 0 standing; the ENABLE case now
sends a batch with idle cycles between its beats, which takes 46 cycles
on that mutant against 35 on the RTL (``make mutant_directed``).

Rates
-----

- Long strings. A drain read that had waited seven cycles took the banks
  from the append in flight. Drain reads now take each bank on its own
  when the append leaves it free. A drain's wait is bounded by the slice's
  free slots, since the appends stop when no slot is free; the longest
  wait measured was 33 cycles, with one slice taking every 1,024-byte
  string.
- 16-byte strings. The payload packer keeps choosing the two slices that
  append in alternate cycles, so the other two run out of free slots.
  Serving slices with five closed buffers or more first took the case to
  0 refused cycles, but the extra bench run ``long_column`` then stopped
  at 870 ps with ``in_tready`` low and 9 views and the buffer list
  outstanding, in the simulator and in sign-off's mutant check. That
  change was taken out, and the case is a listed miss.
- Short strings, four a beat. The head window was refilled only while it
  held four lengths or fewer, and the ready prediction assumed no cut in
  the cycle. The window is now topped up to eight, and the prediction uses
  the counts after the cycle's cut and refill.
- Gathered 16-byte views. The gather packer waited for both output
  registers, so each offsets beat cost a cycle. It now packs the first
  view of the next beat while the offsets beat waits, holding its end
  offset in the running total, and the merger sends a ready data beat
  ahead of the offsets.

Refused cycles after a column's first ten, ``rates_tb``:

.. list-table::
   :header-rows: 1

   * - Case
     - 943 ps before
     - 943 ps after
     - 870 ps before
     - 870 ps after
   * - ``long_600``, 150 strings of 600 bytes
     - 292
     - 146 (bound 150, one a rollover)
     - 145
     - 0
   * - ``short_16``, 2,000 strings of 16 bytes
     - 119
     - 75 (listed miss)
     - 117
     - 74 (listed miss)
   * - ``mixed_8_64``
     - 90
     - 2
     - 210
     - 2 (listed miss)
   * - ``short_0_8``, four a beat
     - 1
     - 0
     - 1
     - 0
   * - ``nine_bytes``
     - 124
     - 17 (listed miss)
     - 124
     - 17 (listed miss)
   * - ``mixed_8_16``
     - 122
     - 64 (listed miss)
     - 122
     - 64 (listed miss)
   * - ``mixed_13_1024``
     - 354
     - 508 (listed miss)
     - 351
     - 431 (listed miss)
   * - ``mixed_0_1024``
     - 1,084
     - 807 (listed miss)
     - 975
     - 880 (listed miss)

``gather_16`` took a 1,200-view batch at 0.900 views a cycle and 0.889 in
its middle before, and at 1.001 and 0.998 after; 256 and 600 views read
1.008 and 1.002. ``long_300_first`` passes before and after (1 and 0
refused cycles at 943 and 870 ps, both times), so the report's 19 and 18
were not seen here.

What stays open
---------------

- 9-byte strings. A 32-byte chunk holds five pieces (a tail, three whole
  strings and a head) in four of nine cycles, and four lanes take one piece
  a slice, so 9-byte strings reach 31.5 bytes a cycle at most. A slice that
  takes a tail and a head in one cycle would mend it, at about 1,500 to
  2,000 cells a slice inside a fixed outline and 150 to 250 at the top.
- Strings of 8 to 16 bytes. Starting a row behind a continuing string on
  the slice after that string's took them to a full beat a cycle, but
  added about 300 cells to the 870 ps top's synthesis (42,086 against the
  size check's 42,000), so it was taken out again.
- Long random mixes. A slice cannot take a long string at 32 bytes a cycle
  and drain at once, and one buffer at a time leaves ``pl_`` short when its
  slice starts a long string. A 16-beat drain FIFO mended it in simulation
  but takes about 1,530 um2 a slice, past the slice's outline.

Grid
----

Fed at the bumps in place of along every M9 strap, the 870 ps top of this
RTL read 2.604% on VDD and 2.944% on VSS at the slices' pins, against the
2% that the top may take, with the released mesh (2 um straps every
12.5 um a rail). The current then runs along M9 and M8 for up to 35 um to
a bump. With the straps every 6.25 um a rail, which still divides the bump
pitch, and feed points every 2 um on the three straps of the bump's rail
under each 16 um pad, the same top read 1.551% and 1.672% (sign-off's
``power`` and ``ir`` checks, 149.2 mW). M8 and M9 carry no signals.

Layout
------

Every top and both slices were laid out anew from the release's RTL by
``make`` on one working build, and revision 2's top now runs the same
stages from its own synthesis. Three layout changes came out of those
runs:

- North pins. Left to the pin placer, the 943 ps grade's north pins moved
  with each layout, and revision 1's and revision 2's tops differed in 107
  pins from each other and from release 1.5. Every top now reads the
  places of release 1.5 (``pins/svb_top_north_1_5.txt``), as the 870 ps
  grade already did, and ``make GRADE=1150 lef_pins`` and ``rev2_views``
  find 1,540 pins equal.
- Slew chains. With those pins, the 943 ps top's sign-off found one pin at
  0.336 ns against the 0.32 ns limit, on the net from the north pins down
  the spine that the 870 ps grade already chained. The chain length now
  stands in the released settings.
- Revision 2's clock tree. At the top's 50 ps skew limit revision 2's
  layout came out 9.3 ps short at the flow's last stage, on the payload's
  index path (``column_index_base`` to ``out_data``, 32 cells), launched
  by registers on a second leaf buffer 40 to 65 ps after their capture
  registers behind clock gates. The route stage's repair could not make it
  up, and pricing period higher (area per period 20) changed nothing. At
  the slice's 30 ps limit the same netlist read +28.2 ps and +10.1 ps hold
  with 1,943 hold cells against 2,347, and signed off at +30.6 ps.

The top's synthesized cells stay under the size check's 42,000: 41,866 at
943 ps, 41,705 in revision 2 and 41,896 at 870 ps (sign-off's ``size``).
Two mends were taken out on the way: the row placement behind a continuing
string (42,086 cells at 870 ps) and the first form of the gather fence's
mend (revision 2 at 42,039 by synthesis' count).

The flow's own timing reads the 870 ps top at +6.3 ps setup, on the gather
packer's path from ``order_read`` to ``data_bytes``, where sign-off reads
+13.9 ps with its worst path at a port.

Sign-off
--------

Each configuration's whole run was made on the working build of the
release's committed files, in the order of ``make signoff``, with
``--record``. The lock check ran apart, since the whole runs could not see
the locked limits' source (``--only lock``, passed at all six,
``runs/signoff_lock_1_7.txt``). The whole runs' output is in
``runs/signoff_svb_*.txt``, less their lock line.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 27 checks
     - +84.5 ps, +4.4 ps
     - 0.264%
     - 22.675 mW
   * - ``svb_top``
     - SIGNOFF PASS, 28 checks
     - +35.0 ps, +9.0 ps
     - 1.610%, 1.835%
     - 138.644 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 29 checks
     - +35.0 ps, +9.0 ps
     - 1.610%, 1.835%
     - 138.644 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 29 checks
     - +30.6 ps, +6.8 ps
     - 1.396%, 1.428%
     - 140.108 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 27 checks
     - +59.6 ps, +5.7 ps
     - 0.289%
     - 24.356 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 28 checks
     - +13.9 ps, +7.4 ps
     - 1.533%, 1.653%
     - 149.471 mW

The whole design sees at most 2.115% VDD and 2.294% VSS on the routed
943 ps top, 2.012% and 2.294% after the IR ECO, 1.745% and 1.786% in
revision 2, and 2.277% and 2.366% at 870 ps, at 1.25 times power-virus
power (``scripts/whole_drop.py``). Every own check of ``make signoff`` and
of the grade passed on the same build: flat timing and skew, final
database checks, scan and reset simulations with their broken copies, IR
maps, closure reports, power breakdown, mutant answers, bump feed points,
rail stubs and drop-in pins at the grade, and revision 2's checks. The
870 ps top was laid out once more after the slew chain moved into the
released settings, and came out byte-equal in DEF, netlist, SPEF, views
and GDS (``scripts/gds_digest.py``), so its run stands.

Not run this release: a closing ``make signoff`` from an empty build
folder, the release runs (``--release``) and the hand-off. CI passed on
the layout commit in a clean clone in 16.6 minutes.
