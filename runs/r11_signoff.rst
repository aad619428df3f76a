Whole sign-off runs of both levels
==================================

We ran the whole sign-off (``signoff run signoff/NAME.toml``) at the slice
and at the top, every mode and corner, together with the project's own
checks (flat timing, final floorplan checks, scan shift and reset
simulations of the routed netlists). Each miss was traced to its cause and
fixed at that cause. This record keeps the order in which they came up. The
last runs are in the table at the end.

First slice run
---------------

24 checks passed. Four failed::

   FAIL  gatesim      12 of 24 items passed
           fail final/test=resets: ... BENCH FAIL cycle 25: scan_out 008fa68f4a9f929f01 not zero after reset
   ERROR power        the workload test=power_virus fails on the final netlist
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for svb_slice

- The bench required ``scan_out`` to be zero after reset. That holds in the
  RTL, where the outputs are tied off, but in a netlist each scan output is
  the last register of its chain. The interface now defines the scan
  outputs only while shifting, and the bench no longer reads them outside.
  Gate-level simulation and power then passed.
- The static drop of the slice was 0.69% on VDD and 0.48% on VSS against
  its 0.4% share, worst at clock buffers::

     fail drop/VDD: 0.68757 % (at most 0.4), 4.81 mV at clkbuf_leaf_4_clk_core (60.966, 26.19)
     fail drop/VSS: 0.47871 % (at most 0.4), 3.35 mV at clkbuf_memory_4 (60.966, 88.02)

  All of the drop is on M1. The rails reach M5 through single-cut stacks
  where they cross an M5 strap, so halving the M5 pitch to 2.7 um doubles
  the stacks and halves the rail length between them. The next run read
  0.288% on VDD.
- ``record`` needs a first row, written with ``--record``.

First top run
-------------

Besides the bench's scan output check, five checks failed:

- ``structure``: the lockup latch of the top's last chain was not listed.
  It is now under ``[[allow]]``.
- ``lvs``: slices 1 and 3, which are mirrored, were not at their places in
  the GDS. The merge passed the slice's LEF with a relative path, which
  KLayout reads from the DEF's folder, found nothing, and placed the
  mirrored slices from an empty outline, 146.9 um west of their places.
  The merge now takes absolute paths and stops on a missing file.
- ``crossings``: the top's last chain ends on a ring node register, so
  ``scan_out[71]`` leaves from ``clk_ring``. The path is listed as a
  crossing for the functional modes, where scan outputs are not read.
- ``slack`` in ``shift``, where both clocks are timed as one::

     fail removal/shift/SS: -0.072229 ns, rst_core_n to u_core_reset.first_stage$_DFF_PN0_/RESETN
     fail hold/shift/SS: -0.24438 ns, u_ring_node.fetch_acknowledge$_DFFE_PP_/QN to u_config_fetch.u_acknowledge_sync.first_stage$_DFF_P_/D
     fail output_hold/shift/SS: -0.15152 ns, u_ring_node.ring_out_data[27]$_DFF_P_/QN to scan_out[71]

  The ring clock's tree is 81 ps long against about 330 ps for the core,
  so every path from the ring node to the core misses hold when the two
  are timed as one. These paths are the functional crossing, which is not
  read while shifting, and the chain enters the ring node from the core
  side, so no scan path goes that way. The shift constraints now leave
  their hold checks out, time ``scan_out[71]`` on ``clk_ring``, and leave
  out the removal checks of the reset synchronizers, which ``test_mode``
  masks (``doc/timing.rst``).
- ``electrical`` on the next layout: ``in_tvalid`` had lost its port
  buffer to a repair. Every port buffer is now kept from the repairs.

Own checks
----------

- The four-state reset simulation of the routed top found ``vw_tlast`` and
  ``pl_tlast`` unknown after reset. ``vw_tlast`` is now cleared by reset,
  and ``pl_tlast`` is held low while ``pl_tvalid`` is low. A reset alone
  did not serve for ``pl_tlast``, because the output register loads the
  merger's data, unknown while no beat is formed, at every free cycle.
- Flat timing reads the register arrival spread of ``clk_core`` over all
  44,162 registers of the top and its slices.
- The scan shift simulation shifted a random pattern through all 72 chains
  of the top and 16 of a slice, and the broken copies failed as they must.

Global route of the top
-----------------------

The RTL changes above were small, but each new placement of the top left
between 7 and 1,700 overflowing edges at global route, where the first
layout of the session had none. The overflow moved between the south edge
below the host pins, the channel between the reorder buffer and the slices,
and the corners of the slices' pin edges. We read each congestion report
and made one change for each place:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflowing edges
   * - none (RTL with the reset of the last flags)
     - 1,700 (south edge at x = 133 um)
   * - six rows of margin in place of four
     - 543 (channel above the reorder buffer, x = 130 um)
   * - spine 54 um, channel above the reorder buffer 9 um
     - 21 (corner of the east reorder buffer group)
   * - spine 58 um, M2 and M3 adjustment 0.20
     - 0
   * - the same, after the ``pl_tlast`` change
     - 10 (slice pin corners)
   * - M2 and M3 adjustment 0.15
     - 7 (slice pin corner)
   * - adjustment 0.20, slice halo 5 um
     - 0

The outline keeps the 1.4 to 1 core aspect and 10 um channels.

Slew on the routed top
----------------------

The top's ``electrical`` check found the scan-enable tree over the slew
limit once routed, at up to 0.41 ns against 0.32 ns. A full
``repair_design`` on global-route wires inserted 16,601 buffers, most of
them on nets over the slices, and overflowed the route, so it was not kept.
The flow now strengthens the buffers and inverters that drive slow nets
at global route, aiming at 250 ps, and buffers far loads behind strong
drivers (``repair_slow_nets`` in ``flow/load.tcl``). That cleared all but
one net, which runs 200 um from the spine to the distributor's lane
registers with 50 fF of wire, and which the route estimate reads under
200 ps while extraction reads 0.37 to 0.41 ns. The same pass on extracted
wires after detailed routing was tried once. The rebuilt top then left 107
violations in the detailed router, so it was taken back, and the net stands
in ``signoff/pending`` with one capacitance miss of 0.4 fF.

The deck also found two markers of V0.M1.AUX.3 in the top's sampled
windows, where a routed M1 wire meets a cell's V0. The flow routed from M1,
which stock blocks do not. Detailed routing now starts at M2 at both
levels, and the next run found no marker. Without M1 the scan-enable nets
run on M2 and M3 instead, and the slew miss grew from 7 to 44 pins on the
same kind of net (the registers of the reorder buffer's view output and of
the distributor's lanes). The capacitance miss went.

Last runs
---------

The slice and the top at commit ``854e1a7``, on one build of that commit.
The command's output is in ``runs/signoff_svb_slice.txt`` and
``runs/signoff_svb_top.txt``, and the figures in ``runs/signoff.csv``. The
top's ``levels`` check ran before the slice's run had ended, and passed in
a run of its own (``--only levels``) afterwards. Its ``power`` check ran
before that too, so its 50.1 mW leave out the slices' 4 x 27.6 mW. A run
of ``power`` and ``ir`` alone afterwards (``--only power,ir``) counted each
slice with its own run and read 160.4 mW, with the drop within the 2.0%
share.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svb_slice``
     - ``svb_top``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL, ``electrical`` failed, the rest passed
   * - Setup slack, worst mode and corner
     - +92.2 ps
     - +56.1 ps
   * - Hold slack
     - +6.4 ps
     - +7.5 ps
   * - Static drop, VDD and VSS
     - 0.366%, 0.276% (share 0.4%)
     - 1.562%, 1.444% (share 2.0%), from the own ``power,ir`` run
   * - Power, power-virus run, TT
     - 27.6 mW
     - 160.4 mW with the slices (own ``power,ir`` run)
   * - Coverage, lines and branches
     - 98.9%, 98.5%
     - 99.6%, 99.1%
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - Cells at synthesis
     - 22,855
     - 40,882 (limit 42,000)
   * - Router and deck violations
     - 0
     - 0
   * - Slew misses
     - 0
     - 44 pins, up to 0.425 ns

The project's own checks on the same build (``make flat_timing
check_final scan_sim scan_sim_broken reset_sim reset_sim_broken``) all
passed. Flat timing read +45.8 ps of register-to-register setup at the slow
corner and +7.8 ps of hold at the fast one, and a register arrival spread
of 56.8 ps (74.3 ps with the memories) against the 100 ps limit.

Not run or left open
--------------------

- LVS on ASAP7 traces the GDS's metal to the cells' pins without a device
  deck, and the memories are black boxes taken as their LEF pins.
- The kit's DRC deck runs on a sample of windows of each die, as the
  sign-off command draws them.
