Slice size and STAGE_ENTRIES
============================

The slice was synthesized and placed for each tried value of
``STAGE_ENTRIES``, to set it so that a slice comes nearest 22,000 placed
instances (standard cells and macros after detailed placement, without taps,
fill and decap). The sweep ran with the flow of the first top route and the
RTL of that hour, so the counts of a value moved by a few hundred as the RTL
changed, but their order did not.

First synthesis
---------------

The first synthesis of ``svb_slice`` (``STAGE_ENTRIES`` = 4) gave 22,311
cells, 8,150 of them registers, and an area of 7,055 um2 by the synthesis
estimate (the log lines are in ``tools/logs/``). The area holds the six macros (3,277 um2). A third of the cells are flops,
each 0.29 um2 and 0.36 um2 once it becomes a scan flop, so the standard cells
average about 0.19 um2 against the 0.135 um2 of the plan's estimate.

Sweep
-----

.. list-table::
   :header-rows: 1

   * - STAGE_ENTRIES
     - Synthesized cells
     - Registers
     - Placed instances
     - WNS after placement
   * - 2
     - 20,879
     - 7,555
     - 22,074
     - +87 ps
   * - 3
     - 21,476
     - 7,853
     - 22,935
     - +116 ps
   * - 4
     - 22,311
     - 8,150
     - 23,426
     - +106 ps
   * - 5
     - 22,441
     - 8,451
     - 24,046
     - +97 ps
   * - 8
     - 23,978
     - 9,340
     - 25,467
     - +134 ps

Each staging entry costs about 300 registers and 700 placed instances.
``STAGE_ENTRIES`` = 2 comes nearest 22,000. The rates decide instead: the
lane credit loop is four cycles, so with two entries a slice takes a piece
every other cycle (run r10), and the design keeps 4.
The architecture allows 2, at the cost of one bubble when a long string
crosses a slot end.

With the RTL of that time the slice at ``STAGE_ENTRIES`` = 2 has
21,579 synthesized cells (7,561 registers) and 22,327 placed instances, of
which 0.5% are SLVT.

Not checked
-----------

- The sweep was not repeated on the last RTL.
- The bench rates at ``STAGE_ENTRIES`` = 2 were not measured in a bench run;
  the credit loop of run r10 bounds them.
