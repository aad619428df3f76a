Payload drain choice and the gather look-up's inline bytes
=========================================================

With 2,000 strings of 16 bytes the input lost 75 cycles at 943 ps and 74
at 870 ps. Each slice takes a piece every other cycle, two slices in one
cycle and two in the next. The payload packer chooses the next buffer at a
buffer's end from the slices not taking a piece in that cycle, and since
every buffer holds the same bytes, the choice fell in the same phase each
time and served the same two slices. The other two filled their eight
slots with closed buffers and stopped the input.

Why the earlier preference timed out
------------------------------------

Commit 577f9fe served slices with five closed buffers or more first. In the
bench run ``long_column`` (511 groups of four 1,012-byte strings and four
13-byte strings) every slice holds five or more closed buffers most of the
time, because the input and ``pl_`` both run at a beat a cycle. The
preference then replaced the rule of the quiet slice instead of refining
it, and the choice fell on the slice in the middle of a 1,012-byte string,
whose banks the append takes in every cycle. We counted the choices and the
cycles in which the current buffer had no beat to pull, at 870 ps:

.. list-table::
   :header-rows: 1

   * - Packer
     - Choices on a slice taking pieces in back-to-back cycles
     - Cycles the pull waited for a beat
     - Column length (cycles)
   * - release 1.7
     - 1 of 4,092
     - 815
     - 68,527
   * - 577f9fe
     - 979 of 4,092
     - 14,494
     - 82,206
   * - this change
     - 1 of 4,092
     - 590
     - 68,302

It was not a deadlock. With the bench's wait raised from 80,000 to 380,000
cycles in a copy of the testbench, 577f9fe finished the column at 82,206
cycles with every check passing. At 943 ps the same column takes 67,777
cycles with or without it.

The choice
----------

A slice with six closed buffers or more has at most one free slot beside
its open one, so it goes ahead of the others. Among such slices a quiet
one is served first, then one that did not take a piece in both this cycle
and the last. A slice in the middle of a long string takes a piece every
cycle and is passed over, while a slice that takes a 16-byte piece every
other cycle is not. The rule of the quiet slice and the turns apply as
before among the rest. A backlogged slice passed over while it streams
stops taking pieces once its slots run out, and is then quiet and served
among the first.

The closed-buffer count may run a close message behind its last pull, which
reads 15 in four bits, so only counts of 6 to 8 are taken as backlogged. In
the directed rate runs at 870 ps the count never passed 8. Thresholds of 4
and 5 also took ``short_16`` to 0. At 870 ps a threshold of 4 stretched
``long_column`` to 76,136 cycles, and 5 to 72,911 without the quiet step.
With it, 5 ran the column in 68,431 cycles but refused 21 to 23 cycles in
``mixed_8_64``.

Results
-------

Refused input cycles after a column's first ten, ``rates_tb``:

.. list-table::
   :header-rows: 1

   * - Case
     - 943 ps before
     - 943 ps after
     - 870 ps before
     - 870 ps after
   * - ``long_300_first``
     - 1
     - 1
     - 0
     - 0
   * - ``long_600``
     - 146
     - 146
     - 0
     - 0
   * - ``short_16``
     - 75 (listed miss)
     - 0
     - 74 (listed miss)
     - 0
   * - ``mixed_13_1024``
     - 508 (listed miss)
     - 235 (listed miss)
     - 431 (listed miss)
     - 316 (listed miss)
   * - ``mixed_0_1024``
     - 807 (listed miss)
     - 563 (listed miss)
     - 880 (listed miss)
     - 771 (listed miss)
   * - ``mixed_8_64``
     - 2
     - 1
     - 2 (listed miss)
     - 1 (listed miss)
   * - ``nine_bytes``
     - 17 (listed miss)
     - 17 (listed miss)
     - 17 (listed miss)
     - 17 (listed miss)
   * - ``mixed_8_16``
     - 64 (listed miss)
     - 64 (listed miss)
     - 64 (listed miss)
     - 64 (listed miss)
   * - ``short_0_8``
     - 0
     - 0
     - 0
     - 0

``short_16`` leaves the known misses, and ``make directed_sim`` passes at
both grades. Sixteen more columns of random and fixed lengths from 0 to
1,024 bytes, run in a copy of the testbench, refused as many cycles as
before or fewer at both grades.

The twelve design bench runs, ``partial_word`` and ``long_column`` pass at
both grades in the simulator, and sign-off's ``design`` and ``bench``
checks pass for ``svb_top``, ``svb_top_1150`` and ``svb_top_rev2``.
``make mutant_bench`` passes at both grades, with the ``spare_number``
patch moved to the packer's new line numbers. ``make stress_sim`` passes.
Sign-off's mutant check of ``svb_top_1150``, whose extra bench runs
``long_column`` on the RTL at 870 ps, passes with 86.7% of all mutants and
85.0% of the control mutants caught by the design bench (80.0% on release
1.7). Its five survivors are release 1.7's, less the one at
``svb_append_packer.sv:603``.

A second step took the pull arbitration off the choice, counting the
current slice as ready when it holds a second beat. It left every ``pl_``
beat and every choice the same in all bench runs at both grades, and moved
the path to ``last_drained`` from -42.3 ps to +25.1 ps in synthesis before
repair (-73.4 ps on release 1.7). Revision 2's top then synthesized to
43,164 cells with the clock missed by 33 ps, with faster inverters and
gates spread over the netlist, so we reverted it.

Room in the top
---------------

A short view's 12 bytes rode beside its look-up through the request,
reading, reply and record registers, only to be written into the gather
packer's inline queue with the record. They are now written from the
request stage as the view issues, which takes out 288 registers. The queue
is read in record order, so every pop is unchanged, and its count now holds
the short views in flight that the look-up used to add to it. The pins
(``pl_``, ``vw_`` and ``in_tready``) are the same cycle by cycle in all
fourteen bench runs at both grades, and ``make mutant_checks`` passes.
Sign-off's mutant checks of ``svb_top_1150`` and ``svb_top`` give 86.7% and
85.0% again, with the same five survivors.

Rows behind a continuing string
-------------------------------

With that room we brought back the cutter's part of 98212be, where a row
that starts behind a string still being cut, in a chunk where a second new
string fits, starts on the slice after that string's. It took
``mixed_8_16`` from 64 refused cycles to 4 at 943 ps (bound 33) and to 3 at
870 ps (bound 0), and ``mixed_8_64`` to 0 at both grades. The tops
synthesized to 41,318 cells at 943 ps, 41,328 in revision 2 and 41,413 at
870 ps, and the bench runs and the stress test passed at both grades.

Sign-off's mutant check of ``svb_top_1150`` then drew a mutant of the new
step, ``current_slice + 2'd1`` with the constant's bit 0 inverted, which
puts the row's first string on the busy slice, where it only waits a
cycle::

  PASS  mutants      2 of 2 items passed, 1304 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
        note: survivor 2 (all): rtl/svb_cutter.sv:274: bit 0 of a constant inverted in 'current_slice + 2'd1 + 2'(entry)', in the logic of u_cutter.new_slice (Yosys's $add, pin B, bit 0 of 2)

The design bench caught 25 of the 30 mutants, under the 85% that binds at
a release, so the change was reverted. We did not run the directed rate
cases on that mutant. A bench run that holds the input rate of strings of
8 to 16 bytes would answer it, but the design bench already has its twelve
runs.

Synthesized cells of the top (sign-off's ``size``, at most 42,000):

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.7
     - Drain choice
     - With the inline bytes
   * - 943 ps
     - 41,866
     - 41,814
     - 41,134
   * - Revision 2
     - 41,705
     - 41,828
     - 41,135
   * - 870 ps
     - 41,896
     - 41,932
     - 41,369

The fourteen bench runs pass at both grades in the simulator, sign-off's
``design`` and ``bench`` checks pass for ``svb_top``, ``svb_top_1150`` and
``svb_top_rev2``, and the gather stress test and the directed testbenches
pass at both grades.

Revision 2's synthesis estimate now has its latest path from the gather
packer's issue pointer through the pull arbitration to the payload packer's
``last_drained``, 20 ps short of 943 ps (within the 3% by which layouts part
from the estimate). The reverted second step took the pull arbitration off
that path.

Not checked: the layouts, timing after layout and the whole sign-off runs
were not made again for these changes.
