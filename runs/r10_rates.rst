Workload rates of the first complete RTL
=========================================

The first RTL that passed the bench reached 25.3 payload bytes a cycle
(goal 32.0) and 2.67 views a cycle (goal 4.0) in the ``workload`` run.

.. list-table::
   :header-rows: 1

   * - Phase
     - Bytes a cycle
     - Views a cycle
     - Cycles with ``in_tready`` low
   * - 1,024-byte strings
     - 25.3
     - 0.00
     - 842 of 3,914
   * - 256, 0, 0, 0
     - 27.3
     - 0.46
     - 339
   * - 173 and 200 bytes
     - 26.4
     - 0.00
     - 632
   * - short strings
     - 10.9
     - 2.67
     - 907

We counted, for each 1,000 cycles, the dealer's pieces, the slices' staging
credits, the packer's pops and the output merger's pulls.

- Short strings. The dealer had pieces for all four slices, but every slice
  ran out of staging credit a third of the time. The packers were stopped by
  a full view FIFO: the view credit loop from the slice to the top's landing
  queue and back is about six cycles against four credits, so each slice
  sends about 0.67 views a cycle. Eight credits with eight landing entries
  raised the phase to 3.40 views a cycle, at the cost of 2,200 flip-flops at
  the top, which is already over its size limit.
- Long strings. The payload pulls waited for the slice's drain FIFO in 40
  to 50% of the cycles. The loop from a bank read through the drain
  announcement, the top's count, the pull and the FIFO pop is six to seven
  cycles against a four-beat FIFO, so a buffer drains at about 0.55 beats a
  cycle, and the input throttles to that once the slots are full. Choosing
  the next buffer from a slice with beats ready, instead of closing order,
  changed nothing, and neither did a longer wait before a read may stall an
  append.
- The lane credit loop is exactly four cycles, which four staging entries
  cover. With two entries a slice takes a piece every other cycle, so the
  rates set ``STAGE_ENTRIES`` to 4 although 2 comes nearer the planned
  22,000 instances (run r01).

The rework of commit 5335668 gave each slice its own reorder-buffer pair,
announced drain beats at their bank grant, closed nearly full slots early
and widened the input buffer to four words.

.. list-table::
   :header-rows: 1

   * - Phase
     - Before
     - After
   * - 1,024-byte strings (bytes a cycle)
     - 25.3
     - 32.0
   * - 256, 0, 0, 0 (bytes a cycle)
     - 27.3
     - 32.0
   * - 173 and 200 bytes (bytes a cycle)
     - 26.4
     - 32.0
   * - short strings (views a cycle)
     - 2.67
     - 4.00
   * - top cells at synthesis
     - 48,174
     - 40,624

The 173- and 200-byte phase has two cycles of ``in_tready`` low in its
window, so one more stall would read 31.98. A coverage-instrumented build of
the bench on the earlier RTL gave wrong view bytes in four runs while the
plain build passed; instrumenting ``svb_cutter`` alone reproduced it, and
the cause was not found. The coverage check passes on the new RTL.
