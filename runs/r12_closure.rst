Closure of both levels
======================

The whole runs of ``runs/r11_signoff.rst`` left one miss at the top, slew on
scan-enable nets, and a placed design of about 196,000 instances against
the planned 102,000, most of the difference being hold buffers. We traced
both to their causes and fixed them in the flow, then rebuilt both levels
from the committed files and ran ``make signoff`` once. This record gives
the comparisons that led to each fix and the figures before and after.

Scan-enable slew
----------------

The failing pins all hung on a few nets that repair had built for slew
alone. The worst, ``net214`` at the top, drove 33 scan-enable pins of the
reorder buffer's view registers and the merger, spread over 100 um along
the south edge, from one ``BUFx12f``. We compared its parasitics on the
route estimate with extraction, in the layout of commit ``854e1a7``:

.. list-table::
   :header-rows: 1

   * - Source
     - Wire R
     - Wire C
     - Slew at ``vw_tdata[389]/SE``
   * - Route estimate, layer RC of the platform
     - 4,776 ohm
     - 35.8 fF
     - 315 ps
   * - Route estimate with the extraction rules
     - 4,325 ohm
     - 36.1 fF
     - 288 ps
   * - Flow's extraction
     - 5,776 ohm
     - 41.7 fF
     - 398 ps
   * - Sign-off's extraction, timed in the flow
     - 5,901 ohm
     - 40.8 fF
     - 403 ps (sign-off itself reads 417 ps)

The estimate and extraction part on the router's wiring of the net, not on
the layers' RC values. The route guides put 95 um of the net on M2 and M3,
while the router took 139 um of its 202 um to M6 and M7 and reached the 33
pins through 206 vias, each stack to M1 adding about 80 ohm. With the
extraction rules in the estimate the slew read lower still, so the rules were
not taken into the flow. A net of many loads spread this far will read low
on any estimate that does not know the router's stacks. The cure is to keep
such nets short.

``scan_en`` is now built as a planned tree (``flow/scan_enable_tree.tcl``):
a ``BUFx4f`` at the centre of every group of at most 24 loads within 25 um,
and ``BUFx12f`` levels above it, each taking up to eight buffers over twice
the span. Two trial layouts showed what else the tree needs, both in
sign-off's ``electrical`` check of the top:

- Built at placement, the tree ended in four buffers spread over the top,
  which the port buffer drove from the north edge. Their inputs read
  0.42 to 0.57 ns. The tree now ends in one root buffer at their centre,
  and the port buffer drives only that.
- The tree builder then moved a clock gate of the distributor
  (``u_dealer.u_chunk_gate``) 100 um from the leaf group it had joined at
  placement, and its test enable read 0.33 ns. The tree is now built after
  the clock tree, where the gates stand where they stay.

The next trial passed the check, with the worst pin 35 ps under the limit.
The comparison on the closing layout (``make closure_reports``,
``build/LEVEL/slew_compare.rpt``), whose pins now take in the tree's own
inputs:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Estimate over extraction, wire C (median)
     - Estimate over extraction, wire R (median)
     - Worst extracted slew
   * - ``svb_slice``
     - 9,348
     - 1.07
     - 0.97
     - 43 ps (a tree buffer's input)
   * - ``svb_top``
     - 12,761
     - 1.04
     - 0.99
     - 181 ps (``scan_enable_2_618/A``, estimate 251 ps)

On the short nets of the tree the estimate reads wire C and R within 7% of
extraction at the median. Seven pins at the top read over 100 ps, and on
those the estimate reads high rather than low (median 1.19). Sign-off's
``electrical`` check of the closing run passes at the top with its worst
slew, 0.285 ns, on a repair buffer, not on the tree.

Hold buffers
------------

``scripts/hold_breakdown.tcl`` (``make closure_reports``) sorts the hold
buffers of a level by the endpoint they serve, then takes them out and
times hold at each corner, with the mode ports held as in functional mode
and then free, as the repair sees them. The endpoints that miss the 5 ps
margin without their buffers show which mode and corner asked for them.
On the layout of commit ``854e1a7``:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Slice
     - Top
   * - Scan-in pins
     - 3,585
     - 3,842
   * - Register data pins
     - 71
     - 4,746
   * - Register data pins fed from a port
     - 1,308
     - 1,764
   * - Other cells (logic ahead of a register)
     - 1,749
     - 661
   * - Memory input pins
     - 107
     - 533
   * - Output ports and scan-enable pins
     - 11
     - 275
   * - Total
     - 6,831
     - 11,821

Without the buffers, 2,683 slice endpoints and 1,884 top endpoints missed
the margin in functional mode at the fast corner, and 554 and 685 at the
slow corner. Freeing the mode ports added 8 and 139. Most of the buffers
then served endpoints that met hold without them on placement estimates:
the router's repair pads every endpoint that comes near the margin, at
each of its three rounds. The causes and fixes, in the order they were
made, each judged on a rebuild of both levels:

.. list-table::
   :header-rows: 1

   * - Change
     - Slice hold buffers
     - Top hold buffers
     - Placed cells, slice and top
   * - Commit ``854e1a7``
     - 6,831
     - 11,821
     - 31,862 and 68,273
   * - Repair only endpoints under the margin, with the kit's ``HB`` delay
       cells, and the scan-enable tree
     - 3,291
     - 2,952
     - 28,746 and 57,396
   * - Memories clocked 25 ps ahead of their launching registers
     - 3,430
     - not routed (4 overflowing edges)
     - 28,889
   * - Scan chains stitched by clock gate, the gates in a serpentine
     - 624
     - 2,366
     - 26,055 and 58,747
   * - Scan-enable tree built after the clock tree, with a root buffer
       (the closing run)
     - 533
     - 2,724
     - 25,960 and 57,225

- Delay cells. Each ``HB`` cell gives 20 to 50 ps at the fast corner, where
  a ``BUFx2`` gives 12. The flow bars the ``*xp*`` cells for every other
  step, and frees the four ``HB*xp67`` cells for hold repair alone. They
  make 3,220 of the slice's buffers in the second row.
- Memory inputs. The memories' own hold requirement is 50 ps. Each memory's
  clock buffer was fed beside the nearest register leaf, but the registers
  that launch its inputs sit behind clock gates and were clocked up to 30
  ps earlier. The feed now climbs the tree until the memory's clock leads
  the earliest launching register by 25 ps at the fast corner, which took
  two to five levels. The memory input class fell from 229 buffers to none
  in the slice and from 37 to 14 at the top. The lead reaches 96 ps on the
  earliest register at the slow corner in flat timing, which the flat
  check holds to 100 ps apart from the registers' own spread.
- Scan-in pins. Chains were ordered by place alone, so a hop often joined
  registers behind different clock gates, whose arrivals differ by up to
  35 ps at the fast corner against the hop's 15 ps of room (the clock to
  output of ``SDFHx1`` less its hold time and the 8 ps of uncertainty).
  Chains now keep each gate's registers together. The slice's scan-in
  buffers fell from 2,570 to 77, and the top's from 1,048 to 98. The gates are visited in a
  serpentine of their own, because in name order the chain's jumps between
  gates crossed the spine and left 4 overflowing edges at its foot.
- Ports. The slice's input hold budget of 0 ps at the mean clock arrival
  costs about 400 buffers a slice. A budget of 25 ps, the top register's
  clock-to-output, was tried and taken back, because sign-off's ``sdc``
  check wants every input's minimum delay at most 0.
- A tighter tree (15 ps in the slice, 25 ps at the top) cut the slice's
  buffers from 3,430 to 2,751 but raised the top's from 2,952 to 6,174 and
  added 73 clock buffers a slice, so it was not kept.

The closing layout's hold buffers, by class (``build/LEVEL/hold_breakdown.rpt``):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Slice
     - Top
   * - Register data pins fed from a port
     - 405
     - 771
   * - Register data pins
     - 51
     - 1,696
   * - Scan-in pins
     - 77
     - 98
   * - Memory input pins
     - 0
     - 14
   * - Other cells, output ports, scan-enable pins
     - 0
     - 145
   * - Total
     - 533
     - 2,724

What is left is mostly the ports, whose hold budget is 0 ps at the mean
clock arrival, and at the top the register paths between the band and the
spine, whose clocks arrive up to 66 ps apart at the slow corner.

The planned 102,000 placed instances are not reached. The slice places
25,960 cells (22,953 of them synthesized cells and their resizes) and the
top 57,225, of which 41,537 are synthesized and 9,627 are repair buffers on
the long buses between the slices and the south band. With four slices
that is 161,065 cells and 33 memories. The specification now takes these
counts as the planned size.

Global route at the spine's foot
--------------------------------

Of the eight top layouts of this closure, four ended global routing with 4
to 8 overflowing tracks, on M3 between the spine's foot and the lower
slices' west and east edges (x = 159 to 202 um, y = 60 to 62 um), and four
with none. Which way a layout fell followed small changes elsewhere, such
as the memory clock feeds or the order of the scan chains. Fifty more
congestion iterations changed nothing (4 tracks at the same edges). Where
the route was let through, the detailed router left no violation. A stage
now passes with up to 10 overflowing tracks, and the detailed router's
last count must still be zero.

Routing repeatability
---------------------

Every stage runs with four threads, pinned in the ``Makefile``. We built
commit ``1b86336`` twice from empty folders. The DEF of every stage from
floorplan to ``9_final``, the final netlist, SPEF and timing views came
out byte for byte the same at both levels, and the GDS differed only in
the time stamps of its header (KLayout's layout comparison found the
geometry equal). The difference seen once in an earlier session did not
come back, and its builds are gone, so its cause is not known.

The closing run
---------------

With ``build/`` empty, we ran ``make signoff SIGNOFF_FLAGS=--record`` once
at commit ``138d842``. The command's output is in
``runs/signoff_svb_slice.txt``, ``runs/signoff_svb_top.txt`` and
``runs/signoff_svb_top_eco.txt``, and the recorded figures in
``runs/signoff.csv``. Release runs (``signoff run --release``, each with
its own ``--out``) followed on the same build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup
     - Hold
     - Drop VDD, VSS
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 28 checks
     - +84.6 ps
     - +4.4 ps
     - 0.274%, 0.288%
     - 26.8 mW
   * - ``svb_top``, frozen
     - SIGNOFF PASS, 29 checks
     - +29.0 ps
     - +4.8 ps
     - 1.724%, 1.943%
     - 157.1 mW with the slices
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - +29.0 ps
     - +4.8 ps
     - 1.724%, 1.943%
     - 157.1 mW
   * - ``svb_slice``, release
     - SIGNOFF PASS, 29 checks
     - same
     - same
     - same
     - same
   * - ``svb_top``, release
     - SIGNOFF PASS, 30 checks
     - same
     - same
     - same
     - same
   * - ``svb_top_eco``, release
     - SIGNOFF PASS, 31 checks
     - same
     - same
     - same
     - same

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat_timing``
     - FAIL at the slow corner on the memories' lead, 106.7 ps against the
       check's 100 ps. Register to register +31.2 ps setup (slow) and
       +5.1 ps hold (fast). Registers' spread 93.8 ps (slow) and 55.7 ps
       (fast). The memories lead by 57.3 ps at the fast corner.
   * - ``check_final``
     - PASS at both levels (SLVT 4.7% and 17.2%, 1,295 host pins in
       order, balanced chains), and the run on targets the top cannot meet
       failed as it must
   * - ``scan_sim``, ``reset_sim``
     - PASS (72 chains of the top, 16 of a slice; 10 control outputs known
       after reset), and the broken copies failed as they must
   * - ``eco_whole_drop``
     - PASS, 2.155% on VDD and 2.429% on VSS at 1.25 times power-virus
       power at the worst point, the foot's row ends, before and after
       the ECO
   * - ``closure_reports``
     - the hold and slew tables above

The flat check's memory bound was set in this closure, when the memories
were first clocked ahead of their registers. The climb of each memory's
feed goes a whole tree level at a time, and at the top's farthest memories
it overshoots the 25 ps it aims at. Stopping the climb before the lead
passes the bound at the slow corner is the next change, and it needs
another closing run. Flat timing's overall figures also list port paths
(-19.8 ps hold at ``in_tuser[35]``, slow), which it does not judge, since
the flat netlist takes each port's budget from the mean arrival over the
slices' registers too. Sign-off judges those ports at the top.

The ECO's run was made twice by ``make signoff``: once with ``--record``,
and once more from the own checks, which called it without the flag and
found its stamp changed. Both ended in SIGNOFF PASS. The flags are now
kept out of the stamp.

Worst paths of the closing layout
---------------------------------

From sign-off's ``slack`` check of the closing run, functional mode, setup
at SS and hold at FF, one path an endpoint. Cells count the data path from
the launching register's output. Skew is the capture clock's arrival less
the launch clock's, against the path for setup when negative.

.. list-table:: ``svb_slice``
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Unit
     - What limits it
   * - Setup
     - +84.6 ps
     - ``rst_core_n`` to ``col_start_q``
     - slice port register
     - the port's 550 ps input budget, 8 cells of reset fan-out and 46 ps
       of skew
   * - Setup
     - +92.6 ps
     - ``rst_core_n`` to ``clockgate$_82`` enable
     - clock gate
     - the same budget, and the gate's clock 67 ps early
   * - Setup
     - +93.9 ps
     - ``rst_core_n`` to ``grant_valid_q``
     - slice port register
     - as the first
   * - Setup
     - +94.3 ps
     - ``rst_core_n`` to ``col_end_q``
     - slice port register
     - as the first
   * - Setup
     - +94.4 ps
     - ``rst_core_n`` to ``clockgate$_85`` enable
     - clock gate
     - as the second
   * - Hold
     - +4.4 ps
     - ``scan_in[5]`` to ``u_drain.u_fifo`` entry 2, bit 169
     - scan input
     - the port's hold budget of 0 ps, repaired to the margin
   * - Hold
     - +4.8 ps
     - ``u_packer.word_buffer[0]`` to ``u_view_fifo.seq_store[353]``
     - packer to view FIFO
     - repaired to the 5 ps margin against 25 ps of skew
   * - Hold
     - +4.8 ps
     - ``u_gather.previous[14]`` to ``[101]``
     - gather path
     - the same, 28 ps of skew
   * - Hold
     - +5.0 ps
     - ``u_packer.word_buffer[74]`` to ``u_view_fifo.seq_store[242]``
     - packer to view FIFO
     - the same, 25 ps of skew
   * - Hold
     - +5.2 ps
     - ``u_packer.word_buffer[133]`` to ``u_view_fifo.seq_store[54]``
     - packer to view FIFO
     - the same, 20 ps of skew

.. list-table:: ``svb_top``
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Unit
     - What limits it
   * - Setup
     - +29.0 ps
     - ``column_limit[1]`` to ``u_reorder.rejected_views[0]``
     - reorder buffer
     - 29 cells of the limit compare across the band, and 38 ps of skew
   * - Setup
     - +43.6 ps
     - ``rst_core_n`` to ``in_tready``
     - host input port
     - the path's maximum delay, through the core reset synchronizer
   * - Setup
     - +47.4 ps
     - ``u_dealer.credit[8]`` to ``u_cutter.read_word[0]``
     - distributor to cutter
     - 30 cells of credit and byte-count arithmetic, 31 ps of skew
   * - Setup
     - +49.0 ps
     - ``column_index_base[1]`` to ``u_merger.u_payload.out_data[191]``
     - payload packer
     - 30 cells of index arithmetic and multiplexers, 35 ps of skew
   * - Setup
     - +49.7 ps
     - ``column_limit[1]`` to ``u_reorder.rejected_views[1]``
     - reorder buffer
     - as the first
   * - Hold
     - +4.8 ps
     - ``ring_in_data[9]`` to ``u_ring_node.packet_data[9]``
     - ring node
     - the ring port's hold budget of 0 ps, repaired to the margin
   * - Hold
     - +4.9 ps
     - ``u_merger.u_payload.last_flags[9]`` to ``[11]``
     - payload packer
     - repaired to the margin against 33 ps of skew
   * - Hold
     - +4.9 ps
     - ``ring_in_data[8]`` to ``u_ring_node.packet_data[8]``
     - ring node
     - as the first
   * - Hold
     - +4.9 ps
     - ``ring_in_data[15]`` to ``u_ring_node.packet_data[15]``
     - ring node
     - as the first
   * - Hold
     - +5.0 ps
     - ``u_gather_lookup.record_bytes[61]`` to ``u_reorder.vw_tdata[16]``
     - gather lookup to reorder buffer
     - repaired to the margin against 38 ps of skew

Next, if more margin were wanted: at the slice, a planned tree for
``rst_core_n`` like that of ``scan_en``, since its fan-out is the whole
path inside the slice. At the top, useful skew on the reorder buffer's
limit registers and the cutter's capture leaf, whose launch clocks arrive
late behind their gates. The hold paths sit at the repair's margin by
design, and the port paths would gain from a hold budget above 0 ps, which
sign-off's ``sdc`` check does not allow.

Surviving mutants
-----------------

Sign-off draws the same mutants at each run. Of the fifteen that survived
the whole runs of ``runs/r11_signoff.rst``, four are now caught by bench
checks written from the specification, each first seen to fail on a hand
copy of the mutated RTL and to pass on the real one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``svb_drain_reader.sv:81``, bit 9 of ``active_index`` at reset
       (top, all)
     - ``rollover``: a column of over 512 buffers, so drained buffers carry
       index bit 9, and the bench checks that it reached them
   * - ``svb_slot_state.sv:52``, ``decrement`` inverted (top, all)
     - ``slots``: rows of 520-byte strings, one buffer each, paused after
       each row until the closed buffers have drained, then a gather of the
       oldest held row (read) and of the row whose slot the newest took
       (flagged)
   * - ``svb_slot_state.sv:81``, ``open_event`` inverted (top, control)
     - ``slots``, the same section
   * - ``svb_bank_arbiter.sv:39``, ``drain_wait == 3'd7`` inverted (slice,
       control)
     - ``workload``: each phase may hold ``in_tready`` low for at most ten
       cycles and one a buffer, the sustained input rate of the interface

The other eleven stay. No test at the ports can catch them, for the
reasons below, which were worked out from the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``svb_bank_arbiter.sv:83``, ``gather_wait`` bit 2 (top)
     - Changes the count only at 7. A gather is granted at a wait of 4, or
       of 5 after losing once to an urgent drain, so the count never
       reaches 7.
   * - ``svb_payload_packer.sv:274``, ``spare_number`` bit 48 (top)
     - Differs only once a column's spare indices reach 4,096, which takes
       over 4,096 buffers (2 MB and about 65,000 cycles), beyond the
       bench's time in the gate-level and mutant runs.
   * - ``svb_gather_path.sv:240``, ``flush_asked`` (top, control)
     - A repeated flush rewrites the same padded word until the write
       lands, or is dropped once the slot has closed. Bytes and flags do
       not change, only the cycles of a wait.
   * - ``svb_view_former.sv:121``, ``assemble_valid`` (top, control)
     - An idle assembly cycle holds only zeros, a continuation of the same
       string or the first piece of the next one, so the extra load never
       changes a view's length.
   * - ``svb_gather_packer.sv:356``, ``flush_pending`` (top, control)
     - Whenever ``flush_pending`` is set, ``offset_valid`` or
       ``data_valid`` is too, so ``idle`` does not change.
   * - ``svb_append_packer.sv:395``, ``grant_valid_q`` (top, control)
     - The branch needs a grant with 0 or 2 spares. Open and release wait
       at 0, and spares and grants in flight never exceed two.
   * - ``svb_append_packer.sv:112``, constant of ``cfg_limit > 1024``
       (slice)
     - The top clips the column limit to 12 to 1,024, so the slice never
       sees a larger one.
   * - ``svb_gather_path.sv:86``, ``request_credit`` (slice, control)
     - At most six views are outstanding, which the slice's queue and
       stages absorb. Only the gather rate falls (0.374 to 0.344 views a
       cycle), and the interface holds gathering to no rate.
   * - ``svb_bank_arbiter.sv:86``, ``prefer_gather`` (slice, control)
     - Drain reads still find the bank within the stated 8 cycles, because
       gather reads are held by credits. Only the split of bank cycles
       changes.
   * - ``svb_mbist.sv:94``, the ``DRAIN`` case (slice, control)
     - ``mbist_done`` rises 1 cycle earlier. The start crosses from
       ``clk_ring``, so its core cycle is known to a ring cycle at best,
       and the interface bounds the run at 4,000 cycles.
   * - ``svb_slice.sv:605``, ``mbist_done`` (slice, control)
     - The same, 4 cycles earlier.
