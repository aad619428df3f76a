Revision 2 in spare cells and metal
===================================

Revision 2 changes two registers of the released top: ``ID`` reads
0x5356_4202, and the views-flagged count of ``GATHER_STATUS`` stops at
0xFFFF until a core reset. Both live in the top's own logic (``u_ring_node``
and ``u_config_fetch``), so the slices are untouched. We made the change on
the released top's ``10_eco`` in spare cells and metal alone, and signed it
off as its own configuration, ``signoff/svb_top_rev2.toml``.

The RTL change is the patch ``eco/rev2/rtl.patch``. The bench and model
changes are ``eco/rev2/tb.patch`` and ``eco/rev2/model.patch``. ``make
rev2_sources`` applies all three to copies in ``build/rev2/``, so ``rtl/``
and ``tb/`` stay those of revision 1.

Synthesis of the patched RTL
----------------------------

``make rev2_synth`` synthesizes the patched top against the same slice view
and constraints. It gives 41,660 cells against revision 1's 41,772 in the
same build, and only 19,961 instances keep both name and cell, because the
logic optimizer restructures the whole top. The netlist is therefore no
patch source. It shows what the change costs, though. Synthesis turns the
saturation into a register enable and builds the all-ones test of the count
from its 16 register outputs in five wide OR gates::

   u_config_fetch.views_flagged[0]$_DFFE_PP_   D <- INV <- AO221(OR5(...), NOR2(view_flagged, bit 0), ...)
   OR5 _49782_ <- bit 0, OR3(bits 13..15), OR4(bits 9..12), OR5(OR4(bits 5..8), bits 1..4)

Nothing in the released netlist computes that test, so the change needs new
logic and cannot be a rewire alone.

Gate-level derivation
---------------------

We traced both functions in the released netlist (``10_eco.v``).

The flagged count is a ripple incrementer. Its registers hold the count at
``D`` and give it inverted at ``QN``, and the increment comes from the
``QN`` of ``u_merger.u_gather.view_flagged``, also inverted, through three
buffers to ``net1000``. ``net1000`` has two loads: the bit-0 gate
``_49736_`` (AOI211) and ``_49735_`` (NOR2), which starts the carry chain of
14 AND2 cells. Every carry therefore contains the increment, so the chain
holds no prefix of the count alone, and gating the increment with the
chain's own carry-out would close a loop. The all-ones test has to be built
beside it. With it, the saturating increment is::

   increment_n' = increment_n | (count == 0xFFFF)

which replaces ``net1000`` at its two loads. The count bits are at hand in
both polarities: ``QN`` of each register, and the true value for bits 1 to
14 at the inverters that feed the carry chain (``_20268_`` to ``_20320_``).

The ``ID`` read is a sum of products in the read multiplexer. For bit 0,
``_49078_`` (AO32) ANDs ``_19602_``, ``_19607_`` and ``_19608_``, where
``_19608_`` is low exactly for address 0, and the bit reads the inverse.
Tying that input to ``_19602_`` removes the address-0 term without a cell.
Bit 1 reads the inverse of ``_19611_ & _19612_`` at ``_49082_`` (AO21), and
gains the term when ``_19608_`` joins the product, which takes one AND.

Feasibility
-----------

Before any edit, ``eco/feasibility.tcl`` read the change list against
``10_eco`` (``make build/top/11_rev2_feasibility.rpt``). A spare counts as
in reach when it lies within the 31 um spare reach of a design cell that
the list rewires.

A first list drew its eight NOR2 pairs and four AND-OR cells from clusters
31 to 34. It failed the report: cluster 32 lies 31.2 to 31.8 um from the
nearest rewired cell, so 8 NOR2 were needed against 6 in reach, and 4 AO21
against 3. The list was rebuilt from clusters 31, 33 and 34 with NAND2
cells on the true count bits, two OR-AND cells as OR gates (their third
input on the cluster's tie-high), and the AND-OR cells as AND gates (their
OR input left low). It passed:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Needed
     - Free in reach
   * - NAND2x1
     - 6
     - 8
   * - NOR2x1
     - 4
     - 6
   * - AO21x1
     - 3
     - 3
   * - AO22x1
     - 1
     - 3
   * - OA21x2
     - 2
     - 3
   * - TIEHIx1
     - 2
     - 4

The farthest spare used stands 21.9 um from its nearest rewired cell.
The half perimeters of the changed nets promised 452.6 um of new wire.
``make rev2_feasibility_broken`` shows the report failing on a list with one
NAND2 taken from cluster 2 (200 um away) and on one with a fourth AND-OR
cell.

The slack through each design pin that the list moves, from the flow's
timing of ``10_eco`` (before) and of the routed and extracted ``11_rev2``
(after), in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``_49735_/B``, carry chain head
     - 163.7 to 85.1
     - 502.9 to 474.0
     - 192.0 to 198.0
     - 101.1 to 96.8
   * - ``_49736_/A2``, bit 0
     - 621.3 to 542.9
     - 753.0 to 721.3
     - 185.1 to 186.9
     - 94.9 to 88.4
   * - ``_49078_/A3``, ``ID`` bit 0
     - 4,486.6 to 4,590.9
     - 4,710.0 to 4,769.0
     - 150.6 to 105.4
     - 71.3 to 49.7
   * - ``_49082_/A2``, ``ID`` bit 1
     - 4,601.8 to 4,455.2
     - 4,775.5 to 4,693.8
     - 101.0 to 140.5
     - 47.2 to 66.6

The worst path through the change now runs from ``views_flagged[7]``
through the new AND tree and the whole carry chain to ``views_flagged[15]``,
at +85.1 ps in the slow corner, well above the top's worst +26.2 ps. The
``ID`` bits are on ``clk_ring`` with over 4 ns to spare.

The change list
---------------

``eco/changes/rev2.txt`` holds 114 edits in the metal ECO stage's format.
``make rev2_eco`` lays it on ``10_eco`` as stage ``11_rev2`` with the same
script as the dry run (``eco/metal_eco.tcl``), and ``make rev2_gds`` merges
its GDS.

- ``ID`` bit 0: ``_49078_/A3`` moves from ``_19608_`` to ``_19602_``.
- ``ID`` bit 1: ``eco_spare_34_andor0`` ANDs ``_19612_`` and ``_19608_``
  into ``_49082_/A2``.
- Flagged count, first level: NAND2 of true bit pairs (3-4, 5-6 in cluster
  34; 8-9, 10-11 in 33; 13-14, 7-12 in 31) and OR of ``QN`` pairs (1-2 in
  34, 0-15 in 31), each an inverted pair product.
- Second level: four NOR2 (``eco_spare_34_nor0``, ``nor1``,
  ``eco_spare_33_nor0``, ``eco_spare_31_nor0``) give four true products of
  four bits.
- Third level: ``eco_spare_34_mux0`` and ``eco_spare_33_andor0`` AND them
  in pairs.
- Last: ``eco_spare_31_andor0`` takes both and ``net1000`` at its OR input,
  and drives ``_49735_/B`` and ``_49736_/A2``.

Eighteen spares are used: 16 logic cells and two tie-high cells. No cell was
moved, added, removed or resized, and the stage checks that before it
writes the database.

Testbench
---------

Revision 2 changes two things. ``ID`` reads 0x5356_4202, and the
views-flagged count of ``GATHER_STATUS`` (bits 31:16) holds at 0xFFFF until
a core reset. The model and testbench of revision 2 are patches of ``tb/``
(``eco/rev2/model.patch`` and ``eco/rev2/tb.patch``), which
``make rev2_sources`` applies after the RTL patch. ``rtl/`` and ``tb/`` are
still those of revision 1.

The model gives the revision 2 register values: ``ID_VALUE`` moves from the
testbench into the model package, and ``gather_status_word()`` returns the
flagged count held at 0xFFFF and the gathered count modulo 2^16. The ring
run's existing ``ID`` and ``GATHER_STATUS`` checks now take their expected
values from the model. The twelve runs, their lengths, seeds and checks are
those of revision 1.

We put every new check into the ``ring`` run, because that run already reads
the registers. No other run changed.

- The reset values are followed by a direct read of ``ID``, which must be
  0x5356_4202.
- A phase at the end of the run sends views of length 1,025 (zero index and
  offset), which are over the column's limit, until 65,536 views have been
  flagged. It then sends 300 more. Each view must come out flagged on
  ``pl_``.
- After 65,536 flagged views, and again after the 300 more, the flagged count
  must read 0xFFFF. At both reads the gathered count must equal the model's
  count of gathered views modulo 2^16 exactly. This count wraps in the
  phase (65,837 views in the run).
- After a core reset, ``GATHER_STATUS`` must read 0.

The distributor flags an over-limit view at the look-up and takes one view
a cycle, so the phase cannot take fewer than about 65,840 cycles. Each
status read waits 100 core cycles after the pipeline has gone idle. That
covers two configuration fetches of under 40 cycles each, the longest that a
count can take to reach the ring register. The phase measured 66,214 cycles
for 65,836 views, or 378 cycles more than one view a cycle.

.. list-table::
   :header-rows: 1

   * - ``ring`` run
     - Revision 1 bench on revision 1
     - Revision 2 bench on revision 2
   * - Core cycles
     - 3,037
     - 69,251
   * - Cycle limit (watchdog)
     - 12,000
     - 80,000
   * - Wall time in sign-off's bench check
     - 0.044 s
     - 1.947 s
   * - All twelve design runs (``rtl_simulation_s``)
     - 2.929 s
     - 6.017 s

The revision 1 figures come from a run of the design and bench checks with
revision 1's own bench, the revision 2 figures from the function run
below, both with a scratch configuration. At the gate level
(about 1,500 cycles a second), the ring run will take about 46 s instead of
2 s, in each of the eight netlist runs.

Results on revision 2
~~~~~~~~~~~~~~~~~~~~~

The first run used a scratch configuration that names
``build/rev2/design.json``, the patched bench as the extra bench with
``partial_word`` and ``long_column``, and the four macros by their models
alone (``--only design,bench,coverage``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - PASS, 14 of 14
   * - bench
     - PASS, 16 of 16, every run BENCH PASS
   * - coverage, lines
     - 99.581% (2,139 of 2,148, bar 90%)
   * - coverage, branches
     - 99.143% (925 of 933, bar 90%)

The saturation branch of ``svb_config_fetch`` is not on the uncovered list.
Only the new phase reaches its holding arm. The ring run prints::

    flagged count: 65837 views gathered, 65836 flagged, GATHER_STATUS ffff012d
    run ring: 69251 core cycles, 432 pack beats, 65837 gather views, 194 views in 50 rows, 160 payload beats
    BENCH PASS

The mutant check ran in the same scratch configuration (748 s). The same
run on revision 1 with its own bench (726 s) drew
the same mutants and gave the same verdicts. Only the line number of one
``svb_config_fetch`` mutant moved, from 89 to 92.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.4
     - Revision 1, this configuration
     - Revision 2
   * - all
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - control
     - 16 of 20
     - 15 of 20
     - 15 of 20

The survivors on revision 2 are 8 (``gather_wait``), 91 (``flush_asked``),
105 (``assemble_valid``), 107 (``flush_pending``) and 113 (``spare_index``),
which are those of release 1.4 and are answered in ``runs/r17_mutants.rst``,
and 97, ``svb_append_packer.sv:603``, ``merge_mask[34]`` of slice 0 stuck at 1.
The release run set mutant 97 aside by rule and redrew it
(``runs/signoff_release.txt``: "set aside by rule, without proof, and
redrawn: 97"). Our temporary configuration gives the macros only their
models, without LEF or Liberty, and that is the likely reason the rule did
not apply. The mutant survives on revision 1 as well, so the revision 2
bench did not cause it. No mutant was drawn in the code that revision 2
changed (the flagged count of ``svb_config_fetch`` and the ``ID`` constant
of ``svb_ring_node``), so none needed an answer. The two drawn mutants of
these units, 9 and 22, are in other lines and are caught.

Failures on revision 1
~~~~~~~~~~~~~~~~~~~~~~

``make rev2_bench_broken`` runs the patched ``ring`` run against ``rtl/``
with ``+max_errors=20``, so that the ID failure does not end the run before
the phase. The target passes only when the run ends non-zero after its
summary line and the log holds each expected line. It took 1.8 s::

    revision 2 bench, ring run, on rtl/
    PASS BENCH FAIL cycle 68: ID of revision 2: register 0x00 reads 53564201, expected 53564202
    PASS BENCH FAIL cycle 68700: flagged count after 65,536 flagged views: GATHER_STATUS[31:16] reads 0000, expected ffff
    PASS BENCH FAIL cycle 69129: flagged count held over 300 more flagged views: GATHER_STATUS[31:16] reads 012c, expected ffff
    PASS the revision 2 checks fail on rtl/

Among the run's other failures are the existing ID checks, which now follow the
model::

    BENCH FAIL cycle 46: ring read of 0x00 gave 53564201, expected 53564202
    BENCH FAIL cycle 46: ID: register 0x00 reads 53564201, expected 53564202
    BENCH FAIL cycle 449: ID after a write: register 0x00 reads 53564201, expected 53564202
    flagged count: 65837 views gathered, 65836 flagged, GATHER_STATUS 012c012d
    BENCH FAIL 9 errors, first: cycle 46: ring read of 0x00 gave 53564201, expected 53564202

We also pointed the target at revision 2's RTL
(``make rev2_bench_broken REV2_BROKEN_RTL=build/rev2/rtl``). The run
passes there, so the target fails::

    revision 2 bench, ring run, on build/rev2/rtl/
    FAIL the ring run ended with status 0
    make: *** [eco/rev2_bench.mk:36: rev2_bench_broken] Error 1

Not checked
~~~~~~~~~~~

- The gathered-count check, the all-flagged check and the read after a core
  reset cover behaviour that revision 1 shares. They pass on revision 1, as
  they should, so they have no failing line there.
- We did not run the gate-level runs. The ring run's time there is the
  estimate above.
- We did not rerun the mutant check with the macros' LEF and Liberty, so it
  is not yet shown that mutant 97 is set aside under
  ``signoff/svb_top.toml`` on revision 2.

Result
------

The stage routed 41 nets again, the changed ones and the three clusters'
tie nets, with no violation after the router's second pass, no antenna
violation and no DRC::

   wire added on changed nets: +460.461 um (M2 +38.549, M3 +78.501, M4 +135.218, M5 +85.729, M6 +54.336, M7 +68.128)
   wire added on other nets: +0.078 um (M2 -2.466, M3 +0.000, M4 +2.544, M5 +0.000)
   3 other nets rewired by the router
   DRC 0 violations

The flow's timing of ``11_rev2`` is that of ``10_eco`` at every corner
(slow setup +26.2 ps, fast hold +10.1 ps), since the change is on no worst
path.

After routing, the stage drew the three VSS rail ties of
``eco/changes/rev2_rail_ties.txt`` at the places of the trial in
``runs/r22_vss_trace.rst``::

   TIE VSS rail 50.760, M2 144.612 to 145.422, M3 at 144.720, M5 via at 144.720, M4 landing 50.748
   TIE VSS rail 51.300, M2 209.358 to 209.628, M3 at 209.606, M5 via at 209.520, M4 landing 51.324
   TIE VSS rail 50.760, M2 209.358 to 209.628, M3 at 209.606, M5 via at 209.520, M4 landing 50.796

These figures are those of the closing build of release 1.5 at
``8df1b9b``, whose ``11_rev2`` DEF equals that of the first build.

Sign-off
--------

In the closing run, the whole run of ``signoff/svb_top_rev2.toml`` ended in
SIGNOFF PASS with 30 checks, and its release run with 31
(``runs/r23_release_1_5.rst``)::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   drop/VDD 1.315 % (at most 2), 9.2 mV at clkbuf_memory_2 (208.764, 51.57)
   drop/VSS 1.187 % (at most 2), 8.31 mV at clkbuf_memory_5 (77.328, 51.84)
   SIGNOFF PASS svb_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

Every goal held: setup +35.091 ps and hold +5.39 ps, equal to revision 1's,
and a worst drop of 1.315% against revision 1's 1.876%. The bench passed
16 of 16 items, gate simulation 24 of 24 (the ring run took 12 to 37 s on
each netlist), coverage 99.6% of lines and 99.1% of branches.

What was not done
-----------------

- No part of the change needed the all-layer fallback, so none was built.
- No spare register was used, so the clock tree was kept frozen and not
  tried with a spare register on it.
- The flow's slack figures before and after are its own timing; sign-off
  judges the whole top and found revision 1's worst paths unchanged.
