The 870 ps grade
================

The 1.15 GHz grade clocks ``clk_core`` at 870 ps. It is a second
implementation of the same RTL for the same chip slot, beside the released
943 ps grade. It is built by the same stage scripts under ``build/1150``
(``make grade_1150``), from settings that source the released ones
(``flow/settings/*_1150.tcl``). It has constraints, design descriptions and
sign-off configurations of its own (``*_1150``). The RTL files and the
testbench are the released ones. No path class needed an RTL change; the
payload goal needed a fifth staging entry a slice, which the grade's
design descriptions select by a define (Payload rate at 870 ps).

Where the period goes
---------------------

The first build took the released RTL and flow with the grade's clock
and port budgets. It is ``b356ee7`` with the grade's settings files cut
to their first line, so that they are the released settings. That run
was built in a clone (``make GRADE=1150``) and sorted by
``scripts/path_classes.tcl`` (``make path_classes``). Failing means under
the +10 ps that the specification keeps at every corner for a metal-only
ECO. The figures are at the slow corner, with the derates, the 30 ps
uncertainty and the clock gates in, and from placement on with the scan
flops in and stitched.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``svb_slice``
     - ``svb_top``
   * - Synthesis, by the synthesis estimate of the layout
     - met, 1 ps to spare. The latest paths are register outputs to the
       slice pins (ports): ``rt_valid`` +1.2 ps, ``rt_data[192]``
       +2.2 ps, ``mbist_fail`` +2.2 ps.
     - missed by 6 ps (0.7%, inside the 3% by which layouts part from the
       estimate). Ports: both reset pins into their synchronizers (-2.2 and
       -1.1 ps). Logic: the hold loops of the configuration fetch's status
       words (-2.2 to -1.9 ps).
   * - Placement (``5_place``), ideal clocks
     - no endpoint under +10 ps; the worst is +84.1 ps
       (``staged_bytes`` to ``load_bytes``, 17 cells)
     - one endpoint: ports, ``rst_core_n`` to ``in_tready`` at -2.1 ps,
       12 cells. This is the reset gate from the north reset pin to the
       south host pins.
   * - Routed (``9_final``), flow's extraction
     - +49.0 ps setup, +12.0 ps hold, 817 hold cells
     - +12.1 ps setup (logic: the cutter's window to its read word, 22
       cells), +20.3 ps hold, 1,974 hold cells

Neither level had a failing path of the wire class (the spine's runs
between the north slices and the band), nor of the macro class (the bank
reads into the gather rotator, the reorder buffer's memories, the
descriptor table). The clock class (capture more than 20 ps before
launch) never came up either. The period goes to logic depth in the top's
cutter, dealer and gather packer, and to the one reset gate across the
die. None of these asked for a retimed or duplicated register.

Fixes, in the order made
------------------------

Each row is one flow run of the grade, ``make GRADE=1150 slice top``, with
the change added to those before it, and the flow's slow-corner slack of
the routed top. The first three rows were working runs before
``b356ee7``, which holds all three; the last two are the commits named.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause it answers
     - What it gained
   * - Rail ends tied to the next strap, and one more M5 pair at the top's
       east core edge (``flow/rail_ends.tcl``)
     - The grade's grid ask (below). It is no timing fix.
     - Longest bare stub 5.238 to 3.042 um at the top, 2.670 to 1.542 um
       at the slice. Setup moved from +14.1 to +5.4 ps, placement noise.
   * - Setup margin 20 ps at the top's repairs
     - Sign-off wants +10 ps. The flow had read 2 to 4 ps worse than
       sign-off at this grade.
     - +5.4 to +19.6 ps
   * - The slice keeps the released core (``core_size``)
     - The grade's slice came out 0.108 um wider, and the top 0.216 um
       wider than release 1.5.
     - The top's outline equals release 1.5's: +14.0 ps.
   * - Chains of strong buffers on long nets (``slew_chain_length``,
       ``238f7f4``)
     - Ports: the reset gate ``_44747_`` drives ``in_tready``,
       ``vw_tvalid`` and ``pl_tvalid`` 190 um away. Its slew buffer stood
       among the loads, so the gate drove the whole wire. Sign-off's slow
       corner read 0.432 ns (limit 0.32).
     - The net gets four buffers 47 um apart. Electrical passes at
       sign-off, and setup is +20.97 ps there (+19.3 ps in the flow).
   * - North pins at release 1.5's places (``9630d43``)
     - The drop-in check failed: the pin placer had put 194 of the 243
       north pins elsewhere.
     - The pins compare equal. Setup +24.7 ps in the flow.
   * - A fifth staging entry and lane credit a slice (``371a837``)
     - The payload goal: a rollover's close cycle took the input's only
       spare lane credit (Payload rate at 870 ps, below).
     - Payload 31.983 to 32.000 bytes a cycle. The top's flow setup fell
       to +5.0 ps on one path.
   * - Hold repair keeps 15 ps of setup (``397385b``)
     - A hold buffer on a closed path (Hold cells on closed paths, below).
     - Setup +5.0 to +20.6 ps in the flow, +24.1 ps at sign-off; top hold
       cells 2,597 to 1,654.

Three changes to the setup margin were weighed against the hold cells
that it costs. Each is a flow run of the top on ``9630d43`` with only the
margin changed:

.. list-table::
   :header-rows: 1

   * - Setup margin
     - Setup, flow
     - Top hold cells
   * - 5 ps (released)
     - +7.8 ps
     - 1,944
   * - 12 ps
     - +4.0 ps
     - 2,091
   * - 20 ps (kept)
     - +24.7 ps
     - 2,597

Only 20 ps kept the +10 ps that the specification asks for, with room
for the flow's spread of 4 to 20 ps between these runs. The hold cells
are discussed below.

Floorplan and grid
------------------

- Outline. The slice keeps release 1.5's core, 145.692 by 89.640 um (die
  146.772 by 90.720 um). Its cells need 0.2% more area than at 943 ps, so
  its first-placement utilization is 0.536 against the aim of 0.535; with
  the fifth staging entry it is 0.542 (global placement at ``4b0ad60``). The
  top follows from the slice, as before, and equals release 1.5: 354.834
  by 254.610 um.
- Pins. The 1,295 host pins are placed by order, as before. The 243 north
  pins come from ``pins/svb_top_north_1_5.txt``, written by
  ``scripts/pin_places.py`` from release 1.5's top abstract.
  ``make lef_pins`` compares the grade's top abstract with the released
  one: outline and 1,540 pins equal in order, kind, layers and shapes.
  ``make lef_pins_broken`` shows the comparison failing on a copy with
  ``clk_core`` moved by one track.
- Grid. In the power grid stage every rail end whose stub is longer than
  the grid's own longest is run on in M2 to the next strap of its net,
  with the grid's own M2 to M5 stack there. Where a strap stops short of
  the rail, as the grid trims a strap past its last stack, the strap runs
  on to it. The top gets one more M5 pair at its east core edge, where the
  last pair stood 3.2 to 3.5 um in. The ties in the closing build:

  .. list-table::
     :header-rows: 1

     * - Level
       - Rail ends tied
       - Straps run on
       - Where
     * - ``svb_slice``
       - 604
       - 16
       - the rows between the bank memories (x = 19.3 to 23.2 um) and
         beside the view files (x = 48.0 um)
     * - ``svb_top``
       - 553
       - 7
       - the band's rows beside the reorder buffer groups: x = 77.9,
         145.4, 209.4 and 276.9 um

Longest bare rail stub
----------------------

``scripts/rail_stubs.tcl`` (``make rail_stubs``) reads each M2 rail with
the M2 to M3 vias on it. It fails where a rail end stands farther from a
stack than the grid's own longest stub: half the M5 pitch, plus one strap
and its spacing, to the middle of the next strap, plus one site. That is
1.656 um at the slice and 3.150 um at the top.

.. list-table::
   :header-rows: 1

   * - Layout
     - Longest bare stub
     - Verdict
   * - 870 ps ``svb_slice``, ``9_final``
     - 1.542 um (VDD, rail y = 45.63 um, west end)
     - pass
   * - 870 ps ``svb_top``, ``9_final``
     - 2.988 um (VDD, rail y = 56.43 um, west core edge)
     - pass
   * - 943 ps ``svb_top`` of release 1.5, ``9_final``
     - 5.238 um (VSS, rail y = 56.16 um, east end at x = 209.358 um)
     - fail, 497 rail ends over (``make rail_stubs_broken``)
   * - 943 ps ``svb_slice`` of release 1.5, ``9_final``
     - 2.670 um
     - fail, 440 rail ends over

The release 1.5 stub under the two memory clock buffers, 114.5 ohm from the
buffers' pins to the stack, is among the 497.

Hold cells by cause
-------------------

``scripts/hold_breakdown.tcl`` names the cause of each hold cell from the
worst hold path through it at the fast corner. The mode ports are free, as
the repair sees them. Counts of the 943 ps grade are from a rebuild of
release 1.5 that compares equal to its closing build.

The 870 ps columns are the closing layout (``make GRADE=1150
closure_reports`` at ``4b0ad60``); the column "870 ps, 07a80bc" is the
working layout before the fifth staging entry and the hold repair's setup
margin.

.. list-table::
   :header-rows: 1

   * - Cause
     - Slice, 943 ps
     - Slice, 870 ps, 07a80bc
     - Slice, 870 ps
     - Top, 943 ps
     - Top, 870 ps, 07a80bc
     - Top, 870 ps
   * - Slice-to-top skew (a slice pin at either end)
     - —
     - —
     - —
     - 1,458
     - 1,246
     - 503
   * - The memories' lead (from a memory's output)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Into a memory
     - 0
     - 0
     - 0
     - 5
     - 55
     - 0
   * - Scan paths (to a scan-in pin)
     - 139
     - 186
     - 137
     - 265
     - 252
     - 273
   * - Pins of the level
     - 622
     - 719
     - 672
     - 781
     - 967
     - 777
   * - Other register pairs
     - 44
     - 27
     - 63
     - 55
     - 77
     - 101
   * - Total
     - 805
     - 932
     - 872
     - 2,564
     - 2,597
     - 1,654

The top now stays under the 943 ps grade's count: 1,654 against 2,564.
The slice does not: 872 against 805.

- At the top, hold repair with 15 ps of setup in hand (``397385b``) took
  943 cells fewer than the working layout, most of them across the slice
  edge (1,246 to 503) and at the host pins (967 to 777). Why the count
  fell that far was not traced cell by cell. Hold at sign-off stays
  +7.5 ps, against +7.1 ps in the working layout.
- At the slice the pins of the level stop it (+50 against 943 ps), with
  the other register pairs (+19, 42 of them from the append packer to the
  view former). The host input budget is shorter at this grade, so the
  port paths are repaired faster and need more padding for hold. The rail
  ties in the 3.9 um strips between the bank memories, where the memories'
  M4 pins are reached, cost about 100 cells in the working layouts; the
  slice keeps them, since the grid ask and the stub check need them.

Figures of the layout
---------------------

From the project's own checks on the closing layout (``make signoff`` at
``4b0ad60``, below):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svb_slice``
     - ``svb_top``
   * - SLVT share of placed instances (``check_final``)
     - 4.3% of 26,742
     - 14.0% of 58,723
   * - Spare clusters, farthest logic cell
     - 15, 29.9 um
     - 35, 30.8 um
   * - Scan chains
     - 16, 537 to 538 flops
     - 8, 1,468 to 1,469 flops
   * - Flat timing, register skew (limit 100 ps)
     - —
     - slow 41.4 ps, fast 32.1 ps, pass at both corners
   * - Scan shift and four-state reset of the routed netlists
     - 16 chains, 2,048 bits: pass
     - 72 chains, 9,216 bits: pass; reset: pass
   * - Broken copies (swapped chains, cut reset)
     - fails, naming ``scan_out[3]`` and ``scan_out[4]``
     - fails, naming the three gated outputs

In the working layout of ``9630d43``, with four staging entries, the slice
had 26,392 placed instances (4.3% SLVT), chains of 518 to 519 flops, and
the top 59,864 (13.1%) with a register skew of 54.9 ps slow.

Worst paths of the layout
-------------------------

The routed closing top at the slow corner, by ``make GRADE=1150
path_classes CLASS_STAGE=9_final SLACK_BELOW=40``. Of the 323 endpoints
under +40 ps, 322 are logic and one is a port (``pl_tready`` to the
output gate's enable, +25.9 ps). The slice has none:

.. code-block:: text

   class  slack cells  skew  start -> end
   logic   20.6   26   64.1 u_merger.u_gather.order_read[0]$_DFFE_PP_/QN -> u_merger.u_gather.data_bytes[93]$_DFFE_PP_/D
   logic   20.9   26   66.1 u_merger.u_gather.order_read[0]$_DFFE_PP_/QN -> u_merger.u_gather.data_bytes[66]$_DFFE_PP_/D
   logic   21.4   26   64.2 u_merger.u_gather.order_read[0]$_DFFE_PP_/QN -> u_merger.u_gather.data_bytes[92]$_DFFE_PP_/D
   logic   21.5   26   67.3 u_merger.u_gather.order_read[0]$_DFFE_PP_/QN -> u_merger.u_gather.data_bytes[255]$_DFFE_PP_/D
   logic   21.8   26   79.8 u_cutter.current_remaining_valid$_DFFE_PP_/QN -> u_cutter.read_word[0]$_DFFE_PP_/D

The gather rotator's reads of ``order_read`` into ``data_bytes`` and the
cutter's window lead. Each of these paths has the capture clock 60 to 80
ps after the launch clock, which the repair gives it. Sign-off reads the
top at +24.1 ps.

Payload rate at 870 ps
----------------------

With four staging entries, the grade's top missed one goal in its working
run at ``07a80bc``: ``bench_payload_bytes_per_cycle`` read 31.983 against
at least 32.0. The slice's configuration reads the same
figure, but the slice's limits set no rate goal. The layout plays no part:
the bench runs the RTL, and it gives the same figure when run by hand at
``+period_ns=0.870`` (31.983) and 32.000 at ``+period_ns=0.943``.

The figure is the worst of three phases of the ``workload`` run. Each is
counted over its pack beats, leaving out the first and last 64. The phase
that falls short is ``strings_173_200``, whose 340 strings take 173 or 200
bytes at random. Its draws follow the bench's random stream, and the stream
stands at another place at 870 ps: the phases before it took other numbers
of cycles (23 against 21 cycles with ``in_tready`` low in
``strings_1024``). So the phase holds 1,974 pack beats at 870 ps against
1,979 at 943 ps, with another mix of lengths.

In that mix, ``in_tready`` is low for one cycle in mid-phase (pack beat
6,844 of the run, 6,144.4 ns). A waveform of the run shows the chain:

- ``pack_room_after`` falls for a cycle, because the cutter holds 96 bytes.
- The cutter holds them because ``current_credit`` was 0 for slice 3 one
  cycle before.
- Slice 3 returned no lane credit in the cycle before that: its append
  packer took a cycle to close a full slot before it opened the next one
  and popped. That close cycle pops nothing.

This is the rollover bubble that the specification allows
("one full beat a cycle, less the column's first cycles and a bubble a
rollover"). The four staging entries hide it at most rollovers, but not at
this one. It is a property of the RTL that both grades share. At 943 ps the
bench's draw leaves no such bubble inside the counted window.

The fix (``371a837``) answers the cause, not the draw. The lane credit
loop from the dealer to a slice's staging and back is four cycles, so with
four entries no entry is free for the close cycle while the dealer keeps
the slice's credits in use. The grade's design descriptions define
``SVB_STAGE_ENTRIES=5``, which gives each slice a fifth staging entry and
the dealer a fifth lane credit for each slice. ``STAGE_ENTRIES`` is the
parameter that the architecture sets between 2 and 8; 5 was among the
values sized in ``runs/r01_slice_size.rst`` (about 300 registers and 700
placed instances a slice). The 943 ps descriptions leave the define out.

.. list-table:: The locked bench at 870 ps, by hand with the bench's own
   command line (``+verilator+seed+1``)
   :header-rows: 1

   * - Staging entries
     - ``workload`` payload rate
     - ``gather`` rate
     - Other runs
   * - 4 (released RTL)
     - 31.983
     - 31.238
     - pass
   * - 5 (grade)
     - 32.000
     - 31.238
     - all twelve pass

A sign-off ``--only design,bench`` run of ``svb_top_1150`` on that commit
compiled the bench with ``-DSVB_STAGE_ENTRIES=5`` and read 32.000. The
extra entry adds no latency: a piece that finds the staging empty passes
it in the same cycle, as before. Synthesis of the 943 ps slice and top on
the same commit wrote ``1_synth.v`` equal to release 1.5's, byte for byte.
The slice grew from 22,889 to 23,177 synthesized cells (8,296 to 8,594
registers) in the grade.

The same bubble could fall inside the counted window of a 943 ps run with
another draw; the 943 ps grade stays as released, and this stays a
property of its RTL.

Hold cells on closed paths
--------------------------

The first routed top with the fifth entry read +5.0 ps setup in the flow
(``9_final``, slow corner). One endpoint stood alone: the gather rotator's
path from ``order_read[0]`` to ``data_bytes[135]``, 28 cells, whose last
cell was a hold buffer (``HB1xp67``, 24.8 ps) put in by the hold repair
after routing, behind the setup repair that had closed the path. The next
endpoint read +15.2 ps. Hold repair by default keeps no setup slack in
hand, so the grade's top now gives it 15 ps (``hold_setup_margin``,
``397385b``). The same build then read +20.6 ps setup, +14.4 ps hold at
the slow corner and +10.1 ps at the fast one, with 1,654 instances named
as hold cells against 1,711.

Working sign-off runs
---------------------

- ``make grade_1150_signoff`` at ``07a80bc``, with four staging entries:
  ``svb_slice_1150`` SIGNOFF PASS (28 checks); ``svb_top_1150`` SIGNOFF
  FAIL, 28 checks passed and ``goals`` failed on
  ``bench_payload_bytes_per_cycle`` at 31.983 (at least 32). Setup
  +48.9 ps and +24.1 ps, hold +7.2 ps and +7.1 ps, 24.633 mW and
  150.868 mW.
- ``make grade_1150_signoff SIGNOFF_FLAGS=--record`` at ``397385b`` (the
  sources of ``4b0ad60``, which added documents only), in ``build/1150``:
  SIGNOFF PASS at both configurations, and every own check passed. The
  grade's release runs were made on this build (below).

Closing run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder
in a clone at ``4b0ad60``, with the lock folder beside it. It built the
943 ps grade's two levels, the IR ECO and revision 2 from the committed
files and signed off its four configurations with their own checks; it
compared the 943 ps grade's files with release 1.5's closing build
(``released_compare``); then it built the 870 ps grade under
``build/1150`` and signed off its two configurations with their own checks:

.. code-block:: text

   SIGNOFF PASS svb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS svb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS svb_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS svb_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svb_top_1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 197 minutes, from 20:58 to 00:15 UTC, with other work on the
machine beside it. Every own check of both grades passed in it; ``make``
ended with status 0. The grade's figures in ``runs/signoff.csv`` equal
those of the working run at ``397385b``, and the 943 ps grade's did not
move from release 1.5's.

``released_compare`` checked these files of the 943 ps grade against
``runs/release_1_5_layouts.sha256``, the checksums of release 1.5's closing
build, and every one was equal (``OK``): ``slice/1_synth.v``,
``slice/9_final.def``, ``slice/9_final.v``, ``top/1_synth.v``,
``top/9_final.def``, ``top/9_final.v``, ``top/10_eco.def``,
``top/10_eco.v``, ``top/11_rev2.def`` and ``top/11_rev2.v``.

The output of the grade's two runs is in ``runs/signoff_svb_slice_1150.txt``
and ``runs/signoff_svb_top_1150.txt``, that of the 943 ps grade's four runs
in ``runs/signoff_1_6_943.txt``, and every figure in ``runs/signoff.csv``.
The layout and drop pictures of the grade (``doc/images/svb_*_1150_*.png``)
are those of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``svb_slice_1150``
     - ``svb_top_1150``
   * - Setup, every mode and corner
     - +10 ps
     - +57.5 ps
     - +24.1 ps
   * - Hold, every mode and corner
     - no negative slack
     - +7.2 ps
     - +7.5 ps
   * - Power, power-virus run
     - 25.0 mW, 153.0 mW
     - 24.644 mW
     - 151.22 mW
   * - Static drop
     - 0.4%, 2.0%
     - 0.282% VDD, 0.236% VSS
     - 1.145% VDD, 1.320% VSS
   * - Drop the design sees, 1.25 times power-virus power
     - 3%
     -
     - 1.784% VDD, 1.895% VSS (``whole_drop``)
   * - Payload and view rates
     - 32 bytes and 4 views a cycle (top)
     - 32.000 and 4.0
     - 32.000 and 4.0
   * - Gather rates
     - 28.0 bytes and 0.9 views a cycle
     - 31.238 and 0.933
     - 31.238 and 0.933
   * - Mutants, caught by the design's own bench
     - 85% and 70%
     - pass; survivors 21, 97, 99, 103
     - 90.0% and 80.0%; survivors 8, 91, 105, 107, 113
   * - Synthesized cells
     - sign-off ``size`` (passed at both)
     - 23,171
     - 41,956
   * - Die area
     - 13,370 and 90,523 um2
     - 13,315 um2
     - 90,344 um2

The worst static drop of the top has left the memory clock buffers at the
band's row ends (release 1.5: 1.876% VSS at ``clkbuf_memory_0``). The flat
timing of the grade's levels passed at both corners (``flat_timing``):
register skew 41.4 ps slow and 32.1 ps fast, against 100 ps; the memories
lead the registers by up to 69.7 ps; register-to-register slack +20.6 ps
setup (slow) and +8.1 ps hold (fast).

Every own check of the grade in the same run passed:

- ``rail_stubs`` and ``rail_stubs_broken``, ``lef_pins`` and
  ``lef_pins_broken``;
- ``flat_timing``, ``top_skew`` and ``check_final``;
- the scan shift and reset simulations with their broken copies;
- ``ir_maps``, ``closure_reports``, ``power_breakdown`` and
  ``power_breakdown_broken``;
- ``whole_drop`` and ``mutant_checks``.

The mutant survivors are those of the 943 ps grade (slice 21, 97, 99, 103;
top 8, 91, 105, 107, 113), answered by ``mutant_checks`` as in release 1.4.

Release runs
------------

``signoff run signoff/svb_slice_1150.toml -D build=build/1150 --release``
and the same for ``svb_top_1150``, each with its own ``--out``, on the
working build of ``397385b`` (the closing run's sources):

.. code-block:: text

   SIGNOFF PASS svb_slice_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS svb_top_1150: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That build's layouts are the closing run's: ``1_synth.v``, ``9_final.def``,
``9_final.v``, ``9_final.spef`` and the LEF of both levels have equal
SHA-256 sums, and the GDS of both levels differ only in the dates of their
library and structure records (``scripts/gds_digest.py``, which fails on a
copy with one coordinate changed). The output is in
``runs/signoff_release_1150.txt``.

Hand-off
--------

``make GRADE=1150 handoff`` in the closing run's clone gathered the grade's
views in ``build/1150/handoff``: GDS, LEF, Liberty at three corners,
routed netlist and SPEF of both levels, the grade's constraints with the
shared shift and common files, and both spare lists, with these SHA-256
sums (``SHA256SUMS``):

.. code-block:: text

   2f034e59bc91e0332cc85ecddf28d35f6fd5b281b31d56190ba24cf52b3c4245  constraints/svb_slice.common.sdc
   5b7fdcf01b3ebde90d379c3fd9c882fc8f98a209c337d484df93add1717af582  constraints/svb_slice.shift.sdc
   4cd9640bf8ca3c4e865e26209c5f49ffe06d8e380aa8c23b9b006a4a114913db  constraints/svb_slice_1150.func.sdc
   eabcdb6d38c8d2e486d30ec7749140119f2a90d58fb52ab0922eea6578b62333  constraints/svb_slice_1150.mbist.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  constraints/svb_top.common.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  constraints/svb_top.shift.sdc
   f3768e1f990cabc877e009cab11cfbf74d6c73e3976491dbe31c25e9ebc614b9  constraints/svb_top_1150.at_speed.sdc
   670adf0ce62cd5ef2d9ebc3accddd464d78cca328f0aa82ced6d6a2d24c41fae  constraints/svb_top_1150.func.sdc
   26f731702313279fb488519f12e6feb647c9574ccf99a46253563750bd7011b4  constraints/svb_top_1150.mbist.sdc
   73080f6a11395f348c9c932e856c38b40d139a3898f6cd2d1da1492e3d8d1160  svb_slice.gds
   c1740e1da5959a02f86b32d47c38aa6efd4df4b0c6ff6ac243d65ae243bd5441  svb_slice.lef
   b30cf5a331af5a601c6778d9632245776a9e4c6812d83d0e4ccc2fbca642c81f  svb_slice.spef
   9a825bd385aa477c23813caa74d7b94c2cb9e1f5cd17ab1fc9f72d1524011c71  svb_slice.v
   5586488709299776e6ed1267650dbc5b5dbbaee8b945cfb791838ff62bb0d182  svb_slice_fast.lib
   54917d171cba73c8e85225ad3a7515a2da04e726d78ab7e8fa32160d6ce4e55f  svb_slice_slow.lib
   8cb478c2dd35bd5f6ecdd1db2bb334a7d2b7ffa06f1dcaa1e278d11e54c3c54a  svb_slice_spares.txt
   e8722c054ab4f2202376af2e216b893df885a2a7224eab15f43cbdddc403c3ef  svb_slice_typical.lib
   d765a80ac49f489728c0e46fe5f6b23e97c1576b16ac901e681e15977032545f  svb_top.gds
   06d46abcfff822de4f1446a436aa3e68c3e89810f76777d4e0911066215c28b1  svb_top.lef
   245acb50e6a42bfdf929ad90509472afb42a21b90fba58f79adaba53e7227006  svb_top.spef
   7adfe814f399d5277605ec9428ac2f30d368ba088860829f436ec0cebf551aa0  svb_top.v
   a69c92faf2501c524544f8036e23a468d048b91c125d14f738cc79565c822a04  svb_top_fast.lib
   56f115dc15e1bc6b595ddec4bc1168f40e718c7ce186bca86fe5dd407eb399a9  svb_top_slow.lib
   a83fff8f37ee12bee17abd3eb2621fe84fc2d1bb673cd5dd7a67dd354951c3dc  svb_top_spares.txt
   2c6106b86e5d1574da9bbc072b29906c3a5283a20c005db518ee2fa7a027f942  svb_top_typical.lib

The same target on the working build gave the same sums but for the two
GDS files, whose dates differ (``scripts/gds_digest.py``, above).
