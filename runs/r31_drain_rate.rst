Release 1.11: the drain rate with long strings
================================================

Two columns of 400 strings of 0 to 1,024 bytes stopped the input for many
cycles at a time: one at 943 ps, one at 870 ps. Release 1.11 mends the
causes in the top's dealing, row rotation and drain choice. The slices are
unchanged. The tops of both grades and both revisions were laid out again,
and every level was signed off.

The cases
---------

The two columns are now rate cases, ``long_mix_a`` and ``long_mix_b``
(``tests/cases/rates_tb.sv``):

- Each starts from a core reset and the reset configuration, with
  ``vw_tready`` and ``pl_tready`` held high.
- Each beat carries the next 32 bytes of the column, but a beat that would
  hold a fifth string's first byte ends before that byte.

Every pack case now also fails on two refused cycles in a row, since a
rollover costs a single refused cycle at 943 ps. Each case prints its
longest stretch.

The cycles run from the start beat to the last beat taken. Refused cycles
are counted after the first ten, with ``make directed_sim`` and ``make
GRADE=1150 directed_sim``. The bound is one refused cycle per buffer at
943 ps and none at 870 ps.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.10, 943 ps
     - Release 1.11, 943 ps
     - Release 1.10, 870 ps
     - Release 1.11, 870 ps
   * - ``long_mix_a``
     - 6,727 cycles, 298 refused (bound 271), stretches up to 52: fails
     - 6,535 cycles, 106 refused (bound 265), all single
     - 6,428 cycles, none refused
     - 6,428 cycles, none refused
   * - ``long_mix_b``
     - 6,545 cycles, 118 refused, all single
     - 6,550 cycles, 123 refused (bound 276), all single
     - 6,534 cycles, 108 refused, stretches up to 49: fails
     - 6,426 cycles, none refused
   * - ``mixed_0_1024``, six seeds
     - 160, 106, 139, 126, 113, 115 refused, with stretches of 36, 11 and
       7 on seeds 0, 4 and 5: fails
     - 107, 100, 119, 111, 103, 111 refused, all single
     - 22, 137, 0, 56, 1, 106 refused: fails
     - none refused on any seed

Every other rate case and every column-edge case passes at both grades,
before and after. No case is on the known-miss list.

Cause
-----

The trace comes from a cycle monitor added to a copy of the rates
testbench, outside the repository, for ``long_mix_a`` at 943 ps and
``long_mix_b`` at 870 ps. It recorded:

- the payload packer's drain and its pulls;
- the slices' bank writes and drain-read grants;
- the cutter's deals.

What it showed:

- **Every stretch.** The slice taking the current long string has no free
  slot while ``pl_`` drains a buffer of another slice. The drain choice
  falls only at a buffer's end, so the input waits for the rest of that
  buffer and then for one whole buffer of the stalled slice. At the first
  stretch of ``long_mix_a``, the slices held 8, 7, 6 and 8 closed buffers.
- **Why the slots ran out.** ``pl_`` fell behind:
  - A drain with no append to its slice pulled one beat every cycle.
  - At 943 ps, the drained slice's banks were written in 769 cycles of
    ``long_mix_a``, and those drains lost 707 pull cycles.
  - No drain was under way in 109 cycles.
  - Each of the 271 buffers ends in a part beat, which costs about half a
    cycle.
- **Why drains met appends.** Each slice takes one string of every view
  row. The write cycles on the drained slice came from two kinds of
  string:
  - The row's last string, with no other slice left to take it: 547 of
    the 769 cycles at 943 ps, and 254 of 542 in ``long_mix_b`` at 870 ps.
  - Strings the dealer gave to the drained slice while another slice was
    unused: 222 and 288.
  - Often the drained slice was the one the dealer had ranked last
    because of its load. The drain had chosen it while it was unused by
    the row, or while it held a long string between two pieces.
- **Single cycles at 870 ps.** These came from two places:
  - The row rotation. The cycle's later new strings followed slice order,
    and one whose next slice the row had used waited a cycle.
  - A long string dealt straight behind another string on the same slice,
    whose staging was full when the rollover's extra packer cycle came.

The mend
--------

Dealer and cutter:

- **Dealer's ranking.** The dealer ranks the slices:
  - by the closed buffers that the payload packer counts, then by load;
  - with the slice being drained after the others;
  - with a slice with no free slot last of all.

  The slice with the most closed buffers thus takes the row's last string.
  The drain serves it first, which gives it time to free a slot.
- **A long string's slice.** A long string passes over a slice that took a
  piece in the cycle before, if another is free.
- **Later strings of a cycle.** Each takes the next slice after the string
  before it that its row has not used. These slices are formed for each
  first slice and then selected.

Payload packer:

- **Busy slices.** The slice holding the cutter's unfinished string counts
  as busy.
- **Counting closed buffers.** Full and backlogged slices count by their
  closed buffers, not by their announced beats. A slice whose buffer has
  just drained is then not passed over while its next buffer is read.
- **Order within a group.** The slice with the most closed buffers goes
  first, then the one that took a piece most recently.

Timing: these changes lengthened the cutter's and the merger's control
paths, so parts were moved off the late signals, with the same behaviour:

- The packer keeps the sum of its residue and the head beat's count in a
  register.
- It forms the drain choice for both outcomes of the pull's grant.
- The merger forms the pull's room and the pulls in flight ahead of the
  grants and the packing.
- The cutter judges its input room for each number of pieces.

With the same monitor:

.. list-table::
   :header-rows: 1

   * - Column, grade
     - Write cycles on the drained slice
     - Row's last string, no other slice left
     - Cycles without a ``pl_`` beat
   * - ``long_mix_a``, 943 ps
     - 769, now 461
     - 547, now 259
     - 938 of 6,727, now 646 of 6,535
   * - ``long_mix_b``, 870 ps
     - 542, now 355
     - 254, now 245
     - 705 of 6,534, now 526 of 6,426

The rate probe
--------------

``make rate_probe`` runs the three random mixes over 40 columns each
(``PROBE_SEEDS``) and lists the columns over their bound. It is outside
CI.

.. list-table::
   :header-rows: 1

   * - Grade
     - Release 1.10
     - Release 1.11
   * - 943 ps
     - 20 of 120 columns over their bound: 18 of ``mixed_0_1024`` and 2
       of ``mixed_13_1024``
     - 2 of 120: ``mixed_0_1024`` seed 31 (138 refused, 27 in a row) and
       ``mixed_8_64`` seed 16 (7 in a row)
   * - 870 ps
     - 32 of 120: 25 of ``mixed_0_1024`` and 7 of ``mixed_13_1024``
     - 11 of 120: 9 of ``mixed_0_1024`` (four refuse a single cycle, five
       11 to 302 cycles in stretches of up to 53), ``mixed_13_1024`` seed
       9 (one cycle) and ``mixed_8_64`` seed 16 (7 in a row)

The mend does not reach every column. The rates of the directed cases
hold, but over 40 columns a mix some still stop the input at 870 ps, and
two at 943 ps. These columns are an open finding of this release.

What was tried and left out
---------------------------

**Pair pulls.** The pull of a buffer's last beat also took the first beat
of the next buffer from another slice. The two beats left in one ``pl_``
beat when they fit, so that a part beat cost no cycle. It needs:

- a second return path from the four slices into a side register;
- a second 256-bit rotator;
- a fifth landing place.

With pair pulls, the probe at 870 ps found 5 of 120 columns over their
bound, each by one or two cycles, and none at 943 ps. But the 943 ps
top's synthesis grew from 42,577 to 47,260 cells. That is over the size
check's 45,000, which is 1.5 times the 30,000 planned. It is kept as
``r31_pair_pull.patch`` against release 1.10's RTL.

**Choice of the later strings' slices.** The first version also preferred
a slice that was free in the cycle before. The top then missed the 943 ps
clock by 158 ps on the cutter's deal after layout, and was left out.

**Other drain policies.** Each was tried on the same columns and did
worse on some seeds:

- serving slices that the row has used ahead of backlogged ones;
- waiting rather than draining a slice the row has not used;
- counting the row's last two unused slices as busy;
- short strings passing over the slice being drained;
- telling the dealer of the next drain a cycle early.

The drain sits near the edge of its slot capacity, so a small change moves
the stalls from seed to seed. The probe above judges a change better than
the directed cases alone.

Layout
------

Every level was laid out again from synthesis in the working tree at four
threads, after the RTL commit. The slices' netlists did not change, and
their layouts came out byte for byte as release 1.10's. Each top was laid
out again.

- **Size.** The size check counts 43,315 cells at 943 ps, 41,834 at 870 ps
  and 43,414 for revision 2, against 45,000.
- **Setup at the flow's last stage.** +15.0 ps at 943 ps and +19.2 ps at
  870 ps; both are on the cutter's deal, or near it.
- **Revision 2.** It came out +5.1 ps at the flow's last stage with the
  released 5 ps repair margin, on the cutter's deal into the chunk
  register's clock gate. It now keeps 15 ps in hand and came out
  +18.7 ps.
- **Named repairs at 870 ps.** The cells and nets that the 870 ps top's
  route stage named belonged to release 1.10's layout. The new layout
  needs none.

**The rebuild at two threads.** The own checks were first started with a
thread count of two on the make command line. That changed the stages'
stamps, and the layouts began to rebuild: the 943 ps top in full, and the
870 ps slice and top up to the route stage. The run of ``svb_top_eco``,
started at that time, was stopped. Every layout was then built again at
the project's four threads, and came out byte for byte as the signed-off
ones. The final DEF and netlist of both tops and revision 2, and the
870 ps slice's GDS and LEF, equal scratch builds at four threads whose
timing reports match the signed-off runs'. The ECO's run and every own
check were then run again on those layouts.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with ``--record``
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - +42.0 ps, +6.8 ps
     - 0.259%, 0.225%
     - 22.671 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 28 checks
     - +70.8 ps, +7.1 ps
     - 0.286%, 0.250%
     - 24.588 mW
   * - ``svb_top``
     - SIGNOFF PASS, 29 checks
     - +22.9 ps, +8.2 ps
     - 1.427%, 1.659%
     - 139.63 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - +22.9 ps, +8.2 ps
     - 1.064%, 1.640%
     - 139.63 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 30 checks
     - +30.2 ps, +7.6 ps
     - 0.979%, 1.745%
     - 140.31 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 29 checks
     - +25.0 ps, +8.2 ps
     - 1.548%, 1.957%
     - 152.21 mW

**Order of the runs.** The slices ran first, since a top's ``levels``
check wants its slice's report newer than every RTL change. Both tops and
revision 2 then ran side by side, and the ECO's run followed the top's,
whose report gives the ECO its goals. The design bench passed its 16
items in every top run, the ``long_column`` run included.

**Mutants.** The tops catch 28 of 30 mutants and 17 of 20 control
mutants. By the design bench alone they catch 26 of 30. Their survivors
are among the answers of ``mutant_checks``, which passed.

**Whole-design drop.** At 1.25 times power-virus power:
- 943 ps, routed: at most 2.108% VDD and 2.074% VSS.
- After the ECO: 1.471% VDD and 2.050% VSS.
- Revision 2: 1.471% VDD and 2.181% VSS.
- 870 ps: 2.293% VDD and 2.446% VSS.

**Own checks.** Every own check of both grades and revision 2 ran on the
new layouts and passed:

- flat timing, with +15.0 ps setup and +8.1 ps hold at 943 ps, registers
  skewed by 52.9 ps (slow) and 26.4 ps (fast), and the memories leading
  by up to 69.6 ps;
- the floorplan and final checks, with SLVT at 10.4% of the top's placed
  instances, 1,453 to 1,454 flops a top chain, and the farthest cell
  30.8 um from a spare cluster (revision 2 30.7 um);
- the scan and reset simulations and their broken cases;
- drop maps, closure reports with 1,335 hold cells at the top, power
  breakdowns, and whole drop;
- bump sources and sites, rail stubs, and the drop-in pins at 870 ps;
- the mutant answers;
- revision 2's checks, with 1,540 pins and 10,931 pin attributes equal to
  revision 1's.

The output of the whole runs is in ``runs/signoff_1_11.txt``.

The runs with ``--release`` of ``svb_slice`` and ``svb_top`` passed 29 and
30 checks, each into a folder of its own beside the record runs; their
output is in ``runs/signoff_release_1_11.txt``.

Not run: the runs with ``--release`` of ``svb_slice_1150``,
``svb_top_1150``, ``svb_top_eco`` and ``svb_top_rev2``. The rate probe
is outside CI.
