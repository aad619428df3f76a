Gathering near the payload bus's rate
=====================================

Release 1.1 gathered 0.374 views a cycle on 16-byte long views and 17.571
bytes a cycle on 1,000-byte views in the bench's ``gather`` run, against a
payload bus of 32 bytes a cycle and a distributor built for one look-up a
cycle. This record traces both rates to their cause, gives the change of
release 1.2 and the rates after it.

The traces come from ``make gather_trace``, which runs the bench's ``gather``
test in the simulator with its waveform and prints one row a clock edge of
the signals named in the Makefile. ``TRACE_SOURCE`` pointed at a checkout of
``c6f5d12`` for release 1.1; the bench is the same in both. Cycle 0 is the
cycle in which a view enters the look-up register (``advance``). Columns
``s0_*`` are slice 0, ``request`` is the one-hot slice of a request leaving
the distributor, and ``records`` is the merger's order queue.

One 16-byte view, release 1.1
-----------------------------

::

    cycle  advance  record_room  reply  request  records  s0_in  s0_queue  s0_check  s0_grant  s0_fifo  s0_avail  s0_pull  s0_return  pull  packed
        0        1            1      0        0        0      0         0         0         0        0         0        0          0     0       0
        1        1            1      0        0        0      0         0         0         0        0         0        0          0     0       0
        2        1            1      1        0        0      0         0         0         0        0         0        0          0     0       0
        3        1            1      1        1        0      0         0         0         0        0         0        0          0     0       0
        4        1            1      1        2        1      1         0         0         0        0         0        0          0     0       0
        5        1            1      1        4        2      0         1         0         0        0         0        0          0     0       0
        6        0            0      1        8        3      0         0         1         0        0         0        0          0     0       0
        7        0            0      1        1        4      0         0         0         1        0         0        0          0     0       0
        8        0            0      0        2        5      1         0         0         0        0         0        0          0     0       0
        9        0            0      0        0        6      0         1         0         0        1         1        0          0     0       0
       10        0            0      0        0        6      0         0         1         0        0         0        0          0     0       0
       11        0            0      0        0        6      0         0         0         1        0         0        0          0     1       0
       12        0            0      0        0        6      0         0         0         0        0         0        0          0     1       0
       13        0            0      0        0        6      0         0         0         0        1         1        1          0     1       0
       14        0            0      0        0        6      0         0         0         0        0         0        0          1     1       0
       15        0            0      0        0        6      0         0         0         0        0         0        0          0     1       1

The view's request leaves the distributor at cycle 3, reaches slice 0's
queue at 5, is checked at 6 and has its bank read granted at 7. Its beat
enters the gather FIFO at 9, when it is also announced. The top counts the
announcement at 11 and pulls, the pull reaches the slice at 13 and the beat
returns at 14 and is packed at 15. The record stays in the order queue from
cycle 3 to 15, and the look-up may start a view only while the queue and
the three stages ahead of it hold fewer than six. With six records and a
round trip of about 16 cycles, the look-up stops at cycle 6 and then runs in
bursts of six. The record queue sets the view rate: over the 700 cycles of
the 16-byte phase, 256 views advanced and the look-up waited on record room
in 421 cycles.

One 1,000-byte view, release 1.1
--------------------------------

::

    cycle  s0_grant  s0_credits  s0_pull  s1_grant  s1_pull  pull  pull_slice  packed  data_out
        0         1           1        1         0        0     0           0       1         1
        1         1           1        0         0        0     0           0       1         1
        2         0           0        0         0        0     1           0       1         1
        3         0           0        0         0        0     1           0       0         1
        4         0           0        1         0        0     1           0       0         0
        5         1           1        1         0        0     1           0       0         0
        6         1           1        1         0        0     0           0       1         0
        7         0           1        1         0        0     0           0       1         1
        8         1           1        0         0        0     0           0       1         1
        9         1           1        0         0        0     1           0       1         1
       10         0           0        0         0        0     1           0       0         1
       11         0           0        1         0        0     1           0       0         0
       12         1           1        1         0        0     1           1       0         0
       13         1           1        1         0        0     0           1       1         0
       14         1           1        0         0        1     0           1       1         1
       15         0           0        0         1        0     0           1       1         1
       16         0           0        0         0        0     0           1       1         0
       17         0           0        0         0        0     1           1       0         1
       18         0           0        0         0        0     1           1       0         0
       19         0           0        0         0        1     1           1       0         0
       20         0           0        0         1        1     1           1       0         0

Here slice 0 sends view 16's 32 beats. Its gather FIFO has four beats and a
credit goes round in seven cycles: the read at cycle 0 or 1 is announced a
cycle after its data leaves the banks, the top counts the announcement a
cycle after it arrives, the pull takes two cycles to the slice, and the
credit comes back a cycle after the pull. So the merger pulls four beats
and waits three (pulls at cycles 2 to 5 and 9 to 12), and the slice's reads
follow the credits.
The view ends at cycle 11. The merger then pulls the first beat of view 17,
from slice 1, at 12, and waits for it to land (cycles 13 to 16) before it
pulls the rest, because a view that failed the slice's checks returned a
single flagged beat and a further pull would take a later view's bytes. The
four-beat FIFO against the seven-cycle credit loop sets the byte rate, with
four cycles lost at each change of view.

The change
----------

- The slice announces a gather beat when its operation issues (the read's
  grant), two cycles before the beat enters the FIFO, and an operation may
  take the credit that a pull returns in the pull's own cycle, as the drain
  reader already did.
- The merger pulls a slice's beat in the cycle its announcement arrives.
- A request that fails the slice's checks returns as many flagged beats as
  its length fills, so the merger pulls every beat of every view without
  waiting for the first.
- The order queue keeps 24 records of 17 bits (mode, flag, slice, length,
  batch end), and a short view's 12 bytes wait in an inline queue of eight
  beside it, in place of six records of 113 bits.
- The look-up counts a request credit in the cycle it arrives from the
  slice, a cycle before its credit count takes it. Without this, the
  look-up waited for a credit at every slice in one cycle of eight and the
  view rate stayed at 0.874. A first try gave the slices six-entry request
  queues and six credits instead, which also reached 0.933 but grew the
  slice's outline to 13,404 um2 against the locked 13,370 (run at
  ``de45cb6``), so it was taken back.

The credit loop is now four cycles (issue at 7, pull at the slice at 11,
where the credit is taken again), so four beats sustain one beat a cycle.
The traces of release 1.2:

::

    cycle  advance  record_room  reply  request  records  s0_in  s0_queue  s0_check  s0_grant  s0_fifo  s0_avail  s0_pull  s0_return  pull  packed
        0        1            1      0        0        0      0         0         0         0        0         0        0          0     0       0
        1        1            1      0        0        0      0         0         0         0        0         0        0          0     0       0
        2        1            1      1        0        0      0         0         0         0        0         0        0          0     0       0
        3        1            1      1        1        0      0         0         0         0        0         0        0          0     0       0
        4        1            1      1        2        1      1         0         0         0        0         0        0          0     0       0
        5        1            1      1        4        2      0         1         0         0        0         0        0          0     0       0
        6        1            1      1        8        3      0         0         1         0        0         0        0          0     0       0
        7        1            1      1        1        4      0         0         0         1        0         0        0          0     0       0
        8        1            1      1        2        5      1         0         0         0        0         1        0          0     0       0
        9        1            1      1        4        6      0         1         0         0        1         0        0          0     1       0
       10        1            1      1        8        7      0         0         1         0        0         0        0          0     1       0
       11        1            1      1        1        8      0         0         0         1        0         0        1          0     1       0
       12        1            1      1        2        9      1         0         0         0        0         1        0          1     1       0
       13        1            1      1        4       10      0         1         0         0        1         0        0          0     1       1
       14        1            1      1        8       10      0         0         1         0        0         0        0          0     1       1

The view is packed at cycle 13, and the look-up starts a view every cycle.

::

    cycle  s0_grant  s0_credits  s0_pull  s1_grant  s1_pull  pull  pull_slice  packed  data_out
        0         1           0        1         0        0     1           0       1         1
        1         1           0        1         0        0     1           0       1         1
        2         0           0        1         0        0     1           0       1         1
        3         1           0        1         0        0     1           0       1         1
        4         1           1        1         0        0     1           0       1         1
        5         1           1        1         0        0     1           1       1         1
        6         1           1        1         0        0     1           1       1         1
        7         1           1        0         1        1     1           1       1         1
        8         0           0        0         1        1     1           1       1         1
        9         0           0        0         1        1     1           1       1         0
       10         0           0        0         1        1     1           1       1         1
       11         0           0        0         1        1     1           1       1         1

Slice 0 sends the last beats of view 16 at one a cycle, and the pulls move
to slice 1 at cycle 5 without a gap, while slice 0 already reads its next
view's first beats into its FIFO.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Figure (bench ``gather`` run)
     - Release 1.1 (``c6f5d12``)
     - Release 1.2
     - Goal
   * - ``gather_views_per_cycle``
     - 0.374
     - 0.933
     - at least 0.9
   * - ``gather_bytes_per_cycle``
     - 17.571
     - 31.238
     - at least 28.0

The 16-byte phase now takes 308 cycles, 256 of them with a view advancing.
The look-up waited on record room in 18 and on nothing else; the rest are
the first and last cycles of the batch. The pack rates of the ``workload``
run stay at 32.000 bytes and 4.000 views a cycle.

Top registers by unit
---------------------

The top's registers had never been counted by unit. We counted them in the
synthesized netlists of the release 1.1 closing build and of this change
with ``scripts/unit_cells.py``. Combinational cells carry no unit in their
names after flat synthesis, so only registers are split.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - Output merger (``u_merger``), of which
     - 4,501
     - 5,014
   * - gather packer (``u_merger.u_gather``)
     - 1,553
     - 2,066
   * - payload packer
     - 961
     - 961
   * - landing queue, head and pull registers
     - 1,156
     - 1,156
   * - output stage
     - 831
     - 831
   * - Cutter
     - 1,888
     - 1,888
   * - Gather look-up
     - 1,215
     - 1,215
   * - Reorder buffer
     - 1,153
     - 1,153
   * - Dealer
     - 688
     - 688
   * - Descriptor table
     - 609
     - 609
   * - Input stage
     - 363
     - 363
   * - Ring node, configuration fetch, allocator, BIST, synchronizers
     - 598
     - 598
   * - Top's own registers
     - 223
     - 223
   * - All
     - 11,238
     - 11,751
   * - Synthesized cells
     - 40,545
     - 41,719

The merger holds 43% of the top's registers, mostly in wide beat registers
(four landing places of 283 bits, an output stage of 831, two accumulators
and their output words). The change adds 513 registers, all in the gather
packer: 24 slim records and eight inline entries hold 1,176 bits where six
records held 678. The top synthesizes to 41,719 cells against the size
check's 42,000, so the added logic fits without recovered area.

What was not done
-----------------

- No other bench run measures a gather rate. Rates of mixed batches and of
  gathers under packing were not measured.
- The bench is locked, so no test was added for the new flagged-beat rule.
  The bench's gather checks on failed views (stale indices, reused slots,
  offsets past the fill) pass with it.
