The 870 ps grade
================

The 1.15 GHz grade clocks ``clk_core`` at 870 ps. It is a second
implementation of the same RTL for the same chip slot, beside the released
943 ps grade. It is built by the same stage scripts under ``build/1150``
(``make grade_1150``), from settings that source the released ones
(``flow/settings/*_1150.tcl``). It has constraints, design descriptions and
sign-off configurations of its own (``*_1150``). The RTL and the testbench
are the released ones: no path class needed an RTL change.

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

From the flow and the project's own checks on the grade's build at
``9630d43`` (``make GRADE=1150 ...``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svb_slice``
     - ``svb_top``
   * - SLVT share of placed instances (``check_final``)
     - 4.3% of 26,392
     - 13.1% of 59,864
   * - Spare clusters, farthest logic cell
     - 15, 30.0 um
     - 35, 30.8 um
   * - Scan chains
     - 16, 518 to 519 flops
     - 8, 1,468 to 1,469 flops
   * - Flat timing, register skew (limit 100 ps)
     - —
     - slow 54.9 ps, fast 35.4 ps, pass at both corners
   * - Scan shift and four-state reset of the routed netlists
     - 16 chains, 2,048 bits: pass
     - 72 chains, 9,216 bits: pass; reset: pass
   * - Broken copies (swapped chains, cut reset)
     - fails, naming ``scan_out[3]`` and ``scan_out[4]``
     - fails, naming the three gated outputs

Worst paths of the layout
-------------------------

The routed top at the slow corner, by ``make path_classes
CLASS_STAGE=9_final SLACK_BELOW=40``. All 182 endpoints under +40 ps are
logic, but for two ports:

.. code-block:: text

   class  slack cells  skew  start -> end
   logic   24.7   28   59.6 u_cutter.current_remaining_valid$_DFFE_PP_/QN -> u_cutter.bytes_dealt[15]$_DFF_P_/D
   logic   25.3   26   62.1 u_merger.u_gather.order_read[0]$_DFFE_PP_/QN -> u_merger.u_gather.data_bytes[80]$_DFFE_PP_/D
   logic   25.5   28   60.3 u_cutter.current_remaining_valid$_DFFE_PP_/QN -> u_cutter.bytes_dealt[8]$_DFF_P_/D
   logic   26.9   26   61.3 u_merger.u_gather.order_read[0]$_DFFE_PP_/QN -> u_merger.u_gather.data_bytes[88]$_DFFE_PP_/D
   logic   27.3   28   89.1 u_cutter.current_remaining_valid$_DFFE_PP_/QN -> u_cutter.read_word[1]$_DFFE_PP_/D

Each of these paths has the capture clock 50 to 90 ps after the launch
clock, which the repair gives it. The slice has no endpoint under +40 ps.

Payload rate at 870 ps
----------------------

The grade's top misses one goal in its whole run: ``bench_payload_bytes_per_cycle``
reads 31.983 against at least 32.0. The slice's configuration reads the same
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

``make grade_1150_signoff SIGNOFF_FLAGS=--record`` at ``07a80bc``, on the
grade's build in ``build/1150``. The layouts are those of ``9630d43``. The
later commits changed no stage input but a report line of the power grid
stage, and the rerun stage wrote the same database. This is a working run,
not the closing run from an empty build folder:

.. code-block:: text

   SIGNOFF PASS svb_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL svb_top_1150 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
           fail bench_payload_bytes_per_cycle: 31.983 (at least 32)

The slice's ``--release`` run on the same layout (a copy of the build)
ended in SIGNOFF PASS with 29 checks. No release run of the top was made,
since its goal fails. The output of both whole runs is in
``runs/signoff_svb_slice_1150.txt`` and ``runs/signoff_svb_top_1150.txt``,
and their figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``svb_slice_1150``
     - ``svb_top_1150``
   * - Setup, every mode and corner
     - +10 ps
     - +48.9 ps
     - +24.1 ps
   * - Hold, every mode and corner
     - no negative slack
     - +7.2 ps
     - +7.1 ps
   * - Power, power-virus run
     - 25.0 mW, 153.0 mW
     - 24.633 mW
     - 150.868 mW, the slices at 24.63 mW each
   * - Static drop
     - 0.4%, 2.0%
     - 0.281% VDD, 0.235% VSS
     - 1.145% VDD at ``u_slice3``, 1.279% VSS at ``u_slice2``
   * - Drop the design sees, 1.25 times power-virus power
     - 3%
     -
     - 1.782% VDD, 1.893% VSS (``make GRADE=1150 whole_drop``)
   * - Payload and view rates
     - 32 bytes and 4 views a cycle (top)
     - 31.983 and 4.0
     - 31.983 and 4.0, the one miss
   * - Gather rates
     - 28.0 bytes and 0.9 views a cycle
     - 31.238 and 0.933
     - 31.238 and 0.933
   * - Mutants caught, all and control
     - 85% and 70%
     - 
     - 29 of 30 and 15 of 20 (4 proved equivalent, 1 set aside)
   * - Synthesized cells
     - 44,000 and 28,000
     - 22,882
     - 41,809
   * - Die area
     - 13,370 and 90,523 um2
     - 13,315 um2
     - 90,344 um2

The worst static drop of the top has left the memory clock buffers at the
band's row ends (release 1.5: 1.876% VSS at ``clkbuf_memory_0``). It now
lies under the north slices, at 1.279%. The flat timing of both grade's
levels passed at both corners (``make GRADE=1150 flat_timing``):

- register skew 54.9 ps slow and 35.4 ps fast, against 100 ps;
- the memories lead the registers by up to 51.3 ps;
- register-to-register slack is +24.7 ps setup (slow) and +8.1 ps hold
  (fast).

Every own check of the grade in the same ``make`` passed:

- ``rail_stubs`` and ``rail_stubs_broken``, ``lef_pins`` and
  ``lef_pins_broken``;
- ``flat_timing``, ``top_skew`` and ``check_final``;
- the scan shift and reset simulations with their broken copies;
- ``ir_maps``, ``closure_reports``, ``power_breakdown`` and
  ``power_breakdown_broken``;
- ``whole_drop`` and ``mutant_checks``.
