The memories' clock lead
========================

The closing run of ``runs/r12_closure.rst`` passed sign-off at both levels,
and every own check but one: flat timing's bound on the memories' planned
clock lead read 106.7 ps at the slow corner against the check's 100 ps.
This record gives the cause, the fix, two trial layouts, and the closing
run that followed.

The cause
---------

Each memory is clocked ahead of the registers that launch its inputs, for
the memories' own 50 ps hold requirement. Until this change, the buffer at
each memory's clock pins was moved up the tree a level at a time, and its
feed wire was hung on the net of that level, until the memory led the
earliest launching register by 25 ps at the fast corner.

We timed the slice's tree step of the ``138d842`` closing build again with
the launching registers' arrivals printed before and after the climbs:

- At the fast corner, the earliest launching register of a slice's
  memories arrived at 97.3 ps before the climbs and at 128.7 ps after all
  of them. The climbs themselves slowed the registers by 31 ps: each hung
  the long wire to a memory's buffer on a trunk net that also drives
  those registers' branches.
- Each climb was judged against the registers' arrival of the moment, so
  the leads printed after all climbs were already 24.9 to 51.9 ps, not 25.
- On the final layout (extracted parasitics), the slice's memories led
  their launching registers by 30 to 57 ps at the fast corner and by 64 to
  108 ps at the slow one.

The earliest memories in flat timing were slice memories
(``u_slice2`` and ``u_slice3``, ``bank_macro[0]`` and ``view_file``), not
the top's farthest, which ``runs/r12_closure.rst`` named as the likely
place.

The fix
-------

A first try moved the memory's buffer itself beside the driver of the net
it climbed to. It failed: the memory's 50 fF of clock pins then hung at
the end of a resistive wire of about 80 um, the clock slew at the memory
reached 272 ps, and the leads came out negative.

The layout now keeps each memory's buffer at the memory and feeds it
through a tap buffer of its own (``clkbuf_memory_N_tap``). The tap climbs
the tree and is placed beside the driver of each net it climbs to, so a
trunk net carries only the tap's input pin and a short stub. After each
climb the launching registers are timed again, and a climb that would make
the memory lead them by more than 80 ps at the slow corner
(``memory_clock_lead_limit`` in the level's settings) is undone. The leads
are printed again after all climbs. At the tree step of the closing run
(the same in the second trial below):

.. list-table::
   :header-rows: 1

   * - Level
     - Lead, fast corner
     - Lead, slow corner
   * - ``svb_slice``
     - 13.0 to 28.0 ps
     - 39.0 to 60.5 ps
   * - ``svb_top``
     - 10.1 to 35.8 ps
     - 31.6 to 72.9 ps

Trial layouts
-------------

Both trials were built from empty folders at the fix, with both levels
laid out and timed by sign-off's ``electrical``, ``slack`` and ``corners``
checks, and by the flat check.

- The first (the fix alone) passed all of them: setup +95.2 ps and hold
  +4.2 ps at the slice, +9.0 ps and +4.8 ps at the top, and flat timing
  passed. But the top placed 69,772 instances against 57,238 before. The
  setup repair at global route had missed by a few picoseconds on 12
  endpoints, and its finishing pass then buffered wholesale: it inserted
  13,637 buffers. A second top with the repair limited to few cells still
  inserted 14,487.
- The second leaves that finishing pass out of the global-route repair
  (the repair hook in ``tools/``). The route stage's own repair on
  extracted wires closed those endpoints, and the final flow report read
  +4.7 ps. The top placed 56,103 instances and the slice 25,919, memories
  and slices included, with 2,356 and 483 hold cells (2,724 and 533
  before). Sign-off read setup +9.3 ps
  and hold +5.1 ps at the top. Flat timing passed: the memories led the
  earliest register by 55.8 ps at the slow corner and 31.7 ps at the fast
  one, and the registers' spread fell from 93.8 to 37.8 ps (slow) and
  from 55.7 to 30.0 ps (fast).

The top's setup margin fell from +29.0 to about +9 ps in both trials. Its
worst path is now ``column_index_base[0]`` to the payload packer's output
word (26 cells); the worst paths of the closing layout are below.

The closing run
---------------

With ``build/`` empty, we ran ``make signoff SIGNOFF_FLAGS=--record`` once
at commit ``05d8b5c``. The command's output is in
``runs/signoff_svb_slice.txt``, ``runs/signoff_svb_top.txt`` and
``runs/signoff_svb_top_eco.txt``, and the recorded figures in
``runs/signoff.csv``. Release runs (``signoff run --release``, each with
its own ``--out``) followed on the same build
(``runs/signoff_release.txt``). The layout came out the same as in the
second trial: the same cell counts, slack and flat timing figures.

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
     - +95.2 ps
     - +4.2 ps
     - 0.267%, 0.312%
     - 26.9 mW
   * - ``svb_top``, frozen
     - SIGNOFF PASS, 29 checks
     - +9.3 ps
     - +5.1 ps
     - 1.572%, 1.407%
     - 155.7 mW with the slices
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - +9.3 ps
     - +5.1 ps
     - 1.572%, 0.972%
     - 155.7 mW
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
     - PASS at both corners. Registers' spread 37.8 ps (slow) and 30.0 ps
       (fast). The memories lead the earliest register by up to 55.8 ps
       (slow) and 31.7 ps (fast), against the check's 100 ps. Register to
       register +4.7 ps setup (slow) and +5.3 ps hold (fast).
   * - ``check_final``
     - PASS at both levels (SLVT 4.5% and 8.4%, 1,295 host pins in order,
       balanced chains), and the run on targets the top cannot meet failed
       as it must
   * - ``scan_sim``, ``reset_sim``
     - PASS (72 chains of the top, 16 of a slice; 10 control outputs known
       after reset), and the broken copies failed as they must
   * - ``eco_whole_drop``
     - PASS: at 1.25 times power-virus power, 1.965% on VDD and 2.149% on
       VSS at the worst before the ECO, 1.965% and 1.225% after
   * - ``closure_reports``
     - the hold table below

Flat timing's overall figures also list port paths (-2.9 ps hold at the
fast corner, at ``in_tdata[98]`` and other host data inputs), which it does
not judge, since the flat netlist takes each port's budget from the mean
arrival over the slices' registers too. Sign-off judges those ports at the
top, where they pass.

The closing layout's hold buffers, by class (``build/LEVEL/hold_breakdown.rpt``),
against the closing run of ``runs/r12_closure.rst``:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Slice, 1.0
     - Slice, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Register data pins fed from a port
     - 405
     - 401
     - 771
     - 773
   * - Register data pins
     - 51
     - 9
     - 1,696
     - 1,423
   * - Scan-in pins
     - 77
     - 73
     - 98
     - 134
   * - Memory input pins
     - 0
     - 0
     - 14
     - 0
   * - Other cells, output ports, scan-enable pins
     - 0
     - 0
     - 145
     - 26
   * - Total
     - 533
     - 483
     - 2,724
     - 2,356

The slice places 25,913 cells and the top 56,090 (by instance name in the
final netlists: synthesized cells and their resizes, hold cells,
scan-enable buffers, clock cells, port and repair buffers), 159,742 with
four slices, and the specification takes these counts.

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
     - +95.2 ps
     - ``rst_core_n`` to ``clockgate$_82`` enable
     - clock gate
     - the port's 550 ps input budget, 8 cells of reset fan-out, and the
       gate's clock 60 ps early
   * - Setup
     - +96.0 ps
     - ``grant_index_q[0]`` to ``u_packer.spare_buffer_index[0][31]``
     - append packer
     - 29 cells of spare-index arithmetic (a chain of full adders), 29 ps
       of skew
   * - Setup
     - +96.7 ps
     - ``rst_core_n`` to ``u_mbist_file.element[2]``
     - memory self-test
     - the port's budget and 8 cells of reset fan-out, 34 ps of skew
   * - Setup
     - +96.9 ps
     - ``rst_core_n`` to ``u_drain.remaining[7]``
     - drain reader
     - as the third, 35 ps of skew
   * - Setup
     - +97.1 ps
     - ``rst_core_n`` to ``u_drain.remaining[8]``
     - drain reader
     - as the fourth
   * - Hold
     - +4.2 ps
     - ``scan_in[3]`` to ``u_gather.u_fifo`` entry 2, bit 126
     - scan input
     - the port's hold budget of 0 ps, repaired to the margin
   * - Hold
     - +4.8 ps
     - ``u_packer.word_buffer[0]`` to ``u_view_fifo.seq_store[353]``
     - packer to view FIFO
     - repaired to the 5 ps margin against 21 ps of skew
   * - Hold
     - +5.1 ps
     - ``u_packer.word_buffer[74]`` to ``u_view_fifo.seq_store[242]``
     - packer to view FIFO
     - the same, 21 ps of skew
   * - Hold
     - +5.2 ps
     - ``u_drain.tag_index[1][1]`` to ``u_drain.u_fifo`` entry 1, bit 264
     - drain reader
     - the same, 27 ps of skew
   * - Hold
     - +5.3 ps
     - ``u_drain.tag_index[1][0]`` to ``u_drain.u_fifo`` entry 1, bit 263
     - drain reader
     - the same, 27 ps of skew

.. list-table:: ``svb_top``
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Unit
     - What limits it
   * - Setup
     - +9.3 ps
     - ``column_index_base[0]`` to ``u_merger.u_payload.out_data[29]``
     - payload packer
     - 26 cells of the index sum (index base plus beat index) and
       multiplexers; the launch clock arrives at 369 ps through ten
       loaded buffers, the capture clock at 321 ps through ten buffers and
       a clock gate, 48 ps early
   * - Setup
     - +20.8 ps
     - ``u_dealer.credit[7]`` to ``u_cutter.read_word[0]``
     - distributor to cutter
     - 30 cells of credit and byte-count arithmetic, 55 ps of skew
   * - Setup
     - +33.0 ps
     - ``u_cutter.current_remaining_valid`` to
       ``u_cutter.current_remaining[14]``
     - cutter
     - 23 cells of byte-count arithmetic, 47 ps of skew
   * - Setup
     - +33.4 ps
     - ``u_dealer.lane_valid[0]`` to ``u_cutter.bytes_dealt[11]``
     - distributor to cutter
     - 27 cells, 54 ps of skew
   * - Setup
     - +35.4 ps
     - ``u_cutter.current_remaining_valid`` to ``u_cutter.bytes_dealt[15]``
     - cutter
     - 28 cells, 54 ps of skew
   * - Hold
     - +5.1 ps
     - ``ring_in_data[18]`` to ``u_ring_node.packet_data[18]``
     - ring node
     - the ring port's hold budget of 0 ps, repaired to the margin
   * - Hold
     - +5.1 ps
     - ``ring_in_data[24]`` to ``u_ring_node.packet_data[24]``
     - ring node
     - as the first
   * - Hold
     - +5.2 ps
     - ``ring_in_data[20]`` to ``u_ring_node.packet_data[20]``
     - ring node
     - as the first
   * - Hold
     - +5.2 ps
     - ``ring_in_data[27]`` to ``u_ring_node.packet_data[27]``
     - ring node
     - as the first
   * - Hold
     - +5.2 ps
     - ``ring_in_node[1]`` to ``u_ring_node.packet_node[1]``
     - ring node
     - as the first

The worst hold paths of ``clk_core`` at the top come next, at +5.3 to
+6.0 ps, inside the reorder buffer, the gather lookup and the payload
packer, each repaired to the margin against 31 to 39 ps of skew.

Next, if more margin were wanted at the top: useful skew on the payload
packer's output word and the cutter's capture registers, whose clocks
arrive 48 to 55 ps before their launching registers' (a delay buffer
on their leaf nets after the tree), since the RTL is frozen
and the index sum cannot move. The slice's margin is wide. The hold paths
sit at the repair's margin by design.
