Release 1.10: ENABLE at a column's finish, and the input rates
================================================================

Release 1.10 mends the input's admission of a start beat while ``ENABLE``
is 0 and takes the input rates of the directed cases most of the way. The
RTL changes reach both grades and both revisions, so every level was laid
out again and signed off.

ENABLE at a column's finish
---------------------------

The input's ready register loaded from admission terms of the current
cycle. In the cycle in which ``column_finished`` was 1, ``column_busy``
still read 1, so ``accept_enable`` was 1 whatever ``ENABLE`` was, and the
input stage, whose drain hold ends in that cycle, raised its ready register
for the next column's start beat. The fetched ``ENABLE`` had the same lag:
a beat offered in the cycle of a fetch that cleared it was still taken.
The configuration fetch now gives the next values of ``config_valid`` and
``config_enable``, and the top forms ``accept_enable`` and ``gather_only``
from them, from the busy flag less its finishing cycle and from
``start_waiting_next``. ``mbist_mode`` keeps its one register, since the
interface note gives ``mbist_en`` a latency of three edges and allows it
to change only while the host ports are idle.

Two directed cases in ``tests/cases/column_edges_tb.sv`` check it from the
pins, with the fetched ``ENABLE`` read inside the block for the second:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.9 RTL, both grades
     - Release 1.10 RTL, both grades
   * - ``enable_low_at_finish`` (random, long and mostly short strings, and
       both outputs at 70%)
     - fails: B's start beat taken one cycle after A's last row and
       buffer list, with ``ENABLE`` 0
     - passes: B held 2,022 to 2,049 cycles after A finished, and taken 22
       to 49 cycles after ``ENABLE`` 1 is written
   * - ``enable_fetch_edge`` (the fetch swept over the cycle in which the
       ready register can rise)
     - fails: 160 of 204 sweeps at 943 ps and 126 at 870 ps take a start
       beat with the fetched ``ENABLE`` at 0
     - passes: no start beat taken with ``ENABLE`` at 0

A partial repair of the busy term alone passed the first case and failed
the second at both grades.

Input rates
-----------

Three changes share the distributor and the payload packer:

- The cutter reads 40 bytes. A piece that begins at chunk byte 8 or later
  may run to byte 40, unless its string is 63 bytes or longer and does not
  end there, so a 32-byte stretch of 9-byte strings no longer needs five
  pieces for four lanes. The four lanes share one 40-byte register, and a
  slice takes bytes 32 to 39 in place of 0 to 7 by its lane's wide bit,
  since it reads a piece modulo 32.
- The cycle's first new string takes a slice its view row has not used.
  Strings over 63 bytes take the first in the dealer's order, which ranks
  the slice being drained last. Later strings of the cycle follow in slice
  order, or wait a cycle.
- The drain choice serves a quiet slice with no free slot first, then
  quiet slices the current row has used, and counts the row's last unused
  slice as busy.

Refused input cycles after the column's first ten, six seeds, ``make
directed_sim`` and ``make GRADE=1150 directed_sim`` (at 943 ps the bound
is one a payload buffer, at 870 ps none):

.. list-table::
   :header-rows: 1

   * - Case
     - 943 ps, release 1.9
     - 943 ps, release 1.10 (bound)
     - 870 ps, release 1.9
     - 870 ps, release 1.10
   * - ``nine_bytes``
     - 17
     - 0 (0)
     - 17
     - 0
   * - ``mixed_8_16``
     - 63, 80, 66, 77, 68, 87
     - 0, 0, 0, 0, 1, 0 (33 to 36)
     - 63, 80, 65, 77, 68, 87
     - 0 on every seed
   * - ``mixed_8_64``
     - 3, 1, 5, 2, 4, 4
     - 0 on every seed (89 to 91)
     - 3, 1, 5, 2, 4, 4
     - 0 on every seed
   * - ``mixed_13_1024``
     - 62, 120, 138, 124, 142, 77
     - 58, 62, 73, 62, 60, 68 (159 to 174)
     - 0, 0, 115, 91, 82, 9
     - 0 on every seed
   * - ``mixed_0_1024``
     - 317, 339, 451, 478, 240, 527
     - 160, 106, 139, 126, 113, 115 (267 to 284)
     - 325, 419, 395, 408, 407, 284
     - 22, 137, 0, 56, 1, 106, listed
   * - ``long_300_first``, ``long_600``
     - 2, 146
     - 0, 146 (52, 150)
     - 0, 0
     - 0, 0

``mixed_0_1024`` at 870 ps stays a known miss. A row's last string must go
to the row's last unused slice, and when that slice is being drained a
long string stops the drain halfway through a buffer. At 870 ps no
rollover bubble is allowed, so the shortfall of ``pl_`` shows once the
slots fill.

What was tried and left out:

- Slices with no free slot ranked after the draining slice in the dealer
  took ``mixed_0_1024`` at 870 ps to 0, 28, 0, 44, 0 and 61, but the
  943 ps top then missed the clock by 147.8 ps at the flow's last stage
  (125.7 ps at placement), on the cutter's piece ends into the input's
  ready register. With the high synthesis effort of the 870 ps top it
  still missed by 47.3 ps, and by 49.1 ps with a 20 ps setup margin.
- A slice choice made string by string within the cycle missed 870 ps by
  176 ps after global route.
- The wide-byte choice made per lane in the dealer, with no slice change,
  overflowed the 943 ps top's global route by 77 tracks at the south band.
- The cut applied to long strings as well stretched the bench's
  ``long_column`` run past its 80,000-cycle wait at 870 ps.

The byte choice in the slice added about 8 um2 of cells. The 943 ps
slice's outline follows its cell area, so its core would have grown from
145.692 to 145.800 um, and with it the top. Its core is now pinned at
release 1.5's size, as the 870 ps slice's is.

Layout
------

Every level was laid out again from synthesis in one clone of the release
commit, at four threads.

- The 943 ps slice came out 146.880 um wide until its core was pinned.
  Both slices now keep the released 146.772 by 90.720 um outline.
- With the dealer ranking full slices last, the 943 ps top missed its
  clock by 147.8 ps at the flow's last stage. Without it, the top reads
  +25.6 ps there, and the 870 ps top +17.4 ps.
- Sign-off's electrical check found slews past 0.32 ns on the 870 ps top
  behind the route stage's repairs: an ``INVx1`` driving three far loads
  (0.592 ns) and then the ``mbist_en`` port buffer's 183 um spine wire
  (0.3203 ns). The route stage now takes named sizes and net splits from a
  level's settings, and the 870 ps top names these (physical notes, 870 ps
  grade). The 943 ps top and revision 2 needed none, so revision 2's IR
  ECO sizes no buffer.
- On the first layout of this release's ``ENABLE`` repair alone, the same
  mechanism mended three near misses of the 870 ps top (the reset's path to
  ``in_tready`` by 11.1 ps, a 156 um spine wire at 0.3846 ns, and an input
  hold path by 0.7 ps). That layout was superseded by the rate repairs.
- The floorplan check traced the new slice's chain 10 as 156 flops,
  because the chain runs through a ``CKINVDCx16`` that repair put after
  ``mbist_en_q``. The tracer now passes clock inverters, and every chain
  shifts its pattern in the scan simulation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with ``--record``
     - Run with ``--release``
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +42.0 ps, +6.8 ps
     - 0.259%, 0.226%
     - 22.699 mW
   * - ``svb_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +33.4 ps, +7.5 ps
     - 1.429%, 1.656%
     - 140.637 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - not run
     - +33.4 ps, +7.5 ps
     - 0.988%, 1.637%
     - 140.637 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 30 checks
     - not run
     - +28.9 ps, +6.9 ps
     - 1.138%, 1.147%
     - 140.827 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - not run
     - +70.8 ps, +7.1 ps
     - 0.286%, 0.250%
     - 24.591 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - not run
     - +26.9 ps, +8.4 ps
     - 1.548%, 1.742%
     - 152.748 mW

Every whole run ran in one clone of the release commit with the locked
limits beside it, the slices first, since a top's ``levels`` check wants
its slice's report newer than every RTL change. The runs with ``--record``
wrote the figures of ``runs/signoff.csv``. The design bench passed its
16 items, the ``long_column`` run included, in every top run. Release runs
were made of ``svb_slice`` and ``svb_top`` only. Those of
``svb_top_1150`` and ``svb_slice_1150`` were started twice and stopped
each time, once when five sign-off runs at once ran the machine out of
memory and once to spare it, and there was no time to run them again, or
those of ``svb_top_eco`` and ``svb_top_rev2``. The memory also stopped the
first record run of ``svb_top_eco``, which ran again. Each record run applies the
release's mutant bar in its figures: by the design bench alone the tops
catch 26 of 30 (``svb_top``) and 27 of 30 (``svb_top_1150``), and the
slices 29 of 30. The output of the record runs is in
``runs/signoff_1_10.txt`` and that of the release runs in
``runs/signoff_release_1_10.txt``.

The whole design sees at most 2.110% VDD and 2.071% VSS at 943 ps (after
the ECO 1.473% and 2.046%, revision 2 1.473% and 1.434%) and 2.294% VDD
and 2.230% VSS at 870 ps, at 1.25 times power-virus power.

Every own check of both grades ran on the new layouts and passed: flat
timing (+25.6 ps setup, +8.1 ps hold at 943 ps; +19.9 ps and +8.1 ps at
870 ps), skew, the floorplan checks, scan and reset simulations with their
broken cases, drop maps, closure reports, power breakdowns, whole drop,
bump sources and sites, rail stubs, the drop-in pins at 870 ps, the
mutant answers, and revision 2's checks. ``make handoff`` gathered both
grades' views (``SHA256SUMS`` prefixes 39c6ead8ca192d93 at 943 ps and
dc3e29f8eac953b5 at 870 ps).

Not run: the release runs named above. CI passed in a fresh clone with an
empty HOME in 873 s on the commit ahead of these records.
