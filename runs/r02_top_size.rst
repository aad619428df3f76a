Top size at the first synthesis (DR14)
======================================

The design review asked for the top's cell count at its first synthesis and
placement, against the plan's estimate of 14,000 instances of its own logic.
The top is synthesized with the slices as black boxes from their placed
timing view.

Counts
------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells (own)
     - Registers
     - Own standard cell area
     - Placed instances (own)
   * - First synthesis
     - 55,645
     - 18,967
     - 8,300 um2
     - 73,505
   * - Last RTL of the session
     - 47,569
     - 14,500
     - 7,886 um2
     - 59,607

Own counts leave out the four slices; placed counts also leave out the taps.
The placed count of the last run holds 11,344 repair buffers and inverters,
520 tie cells and 990 clock gates. By its own estimate the synthesis of the
last RTL missed 943 ps by 7 ps on ``clk_core`` and by 28 ps on ``clk_ring``
(``tools/logs/top_synthesis.txt``). The placed top meets both.

Cause
-----

The top holds 14,500 flops, about as many as the plan's whole estimate of its
instances. The pin registers of the three host buses alone are about 1,300,
so most of the flops sit in the hub (landing queues of the reorder buffer,
the distributor's buffers and the merger's accumulators). Repair then adds a
buffer for every five or six cells, mostly on the long wires of the spine
and the south band.

Outcome
-------

The plan's figure of 14,000 is low by a factor of four. The floorplan still
holds the top, because the spine and the south band are sized by the slices
and the wires, not by the cells. At the last run the top's standard cells
take about 10,900 um2 of the 27,000 um2 that the spine and the band leave
free. The count goes back to the RTL owners, and the specification should
take the measured figure.

Not checked
-----------

- Which units hold the flops was not broken down by module.
