Kalimba-SVB timing
==================

Kalimba-SVB has two clocks. ``clk_core`` (943 ps) runs the host interfaces,
the slices and all of the top but the ring node, which runs on ``clk_ring``
(5.0 ns). The two are asynchronous. The constraints are written for both
levels, the slice (``svb_slice``) and the top (``svb_top``), in three modes
each, and are kept in ``constraints/``. Times in them are in ps and loads in
fF, the units of the ASAP7 cell libraries.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``mbist``
     - ``shift``
   * - ``clk_core``
     - 943 ps
     - 943 ps
     - 10 ns
   * - ``clk_ring`` (top only)
     - 5.0 ns
     - 5.0 ns
     - 10 ns

Every mode has 30 ps of setup and 8 ps of hold uncertainty on every clock.
Cells and nets are derated by 5%, early and late. The macros have a typical
view only, so their cell delays are derated by 10%, which takes the 218 ps
clock-to-output to about 240 ps. At the top a hardened slice gets the same
10% on its abstract view.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_en``
     - What is timed
   * - ``func``
     - 0
     - 0
     - 0
     - Functional paths, with the reset synchronizers in use
   * - ``mbist``
     - 0
     - 0
     - 1
     - The BIST controllers and the macros' BIST ports, at speed
   * - ``shift``
     - 1
     - 1
     - free
     - Scan shift at 100 MHz, with the resets taken past their synchronizers

The slice has no ``test_mode`` pin, so it takes ``scan_en`` and ``mbist_en``
alone. ``mbist_en`` is a static pin. It is set before a BIST run and held for
the whole run, so ``func`` and ``mbist`` each time one value of it. In
``shift`` it is an ordinary input with the tester's budget.

In ``shift`` we time the two clocks as one. The tester drives both from one
source while it shifts, and a chain that changes clock passes a lockup latch,
whose paths must be timed for both setup and hold. The crossing bounds of the
functional modes are therefore left out of ``shift``. Every port, the rings
and resets included, has 3.0 ns outside in each direction on its own clock,
which leaves over 3.9 ns of the 10 ns cycle inside.

Host ports
----------

Every host port (``in_``, ``vw_``, ``pl_``) is on ``clk_core``, as are the
test pins. The budgets are counted from the mean clock arrival at the core's
registers, so the clock tree is already inside them.

.. list-table::
   :header-rows: 1

   * - Direction
     - Outside (max, min)
     - Inside
   * - Input
     - 380 ps, 0
     - 943 - 380 - 30 = 533 ps to the first register, less its setup
   * - Output
     - 420 ps, 0
     - 943 - 420 - 30 = 493 ps from the last register, output buffer included

Both sides are short enough that the input and output registers must sit
over the pins, which is why the south band holds them. Inputs are driven by a
``BUFx4f_ASAP7_75t_L`` and every output carries 5 fF.

Ring ports
----------

``ring_in_*`` and ``ring_out_*`` are on ``clk_ring`` with 2.0 ns outside in
each direction (0 for hold), which leaves 2,970 ps inside each way. The ring
node registers every packet at its input and output, so this is ample.

Slice ports
-----------

Every slice port is driven and captured by a register, and the register on
the top's side sits in the hub, at most about 100 um away across the spine.
A port path is therefore one cycle split between the two levels, and the
slice constraints give each level a share of it. In the first placement of
the top, 99% of the 3,600 nets between a slice pin and the hub are shorter
than 83 um (half perimeter), and the longest is 98 um.

We first estimate what each side needs at the slow corner with the 5%
derate, from the kit's SS libraries and the platform's wire values (32 ohm
and 0.17 fF per um).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Scan flip-flop clock-to-output with its output inverter
     - 69 ps
   * - Flip-flop setup
     - 27 ps
   * - Port buffer into a short stub
     - 27 to 35 ps
   * - 100 um of wire with one repeater
     - 70 ps
   * - Skew between the top's tree and the slice's
     - 100 ps

The top's side of a path into the slice needs the hub register, the wire and
the skew, about 240 ps. Its side of a path out of the slice needs the wire,
the hub's input buffer and setup, and the skew, about 225 ps. The slice's
side needs a port buffer and its edge register, about 75 ps for an input and
105 ps for an output. Of the 913 ps that the cycle leaves after uncertainty,
about 570 ps are spare. We give each side about half of that, rounding the
top's share up to 550 ps:

.. list-table::
   :header-rows: 1

   * - Share
     - Need
     - Budget
     - Spare
   * - Top (input and output delay of the slice)
     - 240 ps
     - 550 ps
     - 310 ps
   * - Slice (943 - 550 - 30)
     - 105 ps
     - 363 ps
     - 258 ps

So every slice port has 550 ps outside in ``func`` and ``mbist`` (0 for
hold), and 3.0 ns in ``shift`` as at the top. Slice inputs are driven by a
``BUFx4f_ASAP7_75t_L``. A slice output carries 10 fF, the top's wire as far as
its first repeater. The slice's ``rst_core_n`` is already synchronized at the
top, so it is an ordinary synchronous input with the same budget.

The skew allowance is the 100 ps that the top's tree may leave between its
own registers and the slices'. If the flat timing across the hierarchy shows
more, it comes out of the top's spare first.

Macro paths
-----------

Every macro output is registered before any logic, and every macro input
comes from a register through the BIST multiplexer of its wrapper.

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed part
     - Left for wire and logic
   * - Macro to register
     - 240 ps clock-to-output, 27 ps setup
     - 943 - 30 - 240 - 27 = 646 ps
   * - Register to macro
     - 69 ps clock-to-output, 50 ps setup
     - 943 - 30 - 69 - 50 = 794 ps

The macros also need 50 ps of hold on every input at every corner, which the
hold repair meets with a few delay buffers on each macro input. The macros'
Liberty limits (227 ps slew on inputs, 500 fF on outputs) are met by plain
cells, so no macro pin is listed as an exception to them.

Clock crossings
---------------

The ring node holds the configuration and status registers. The core fetches
the configuration by a four-phase request and acknowledge, and the status
words travel the other way in the same handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - Configuration request
     - ``clk_core`` to ``clk_ring``
     - Two-flop synchronizer
   * - Acknowledge
     - ``clk_ring`` to ``clk_core``
     - Two-flop synchronizer
   * - Ring ready (low in ring reset)
     - ``clk_ring`` to ``clk_core``
     - Two-flop synchronizer
   * - BIST start (``CTRL.MBIST_START``)
     - ``clk_ring`` to ``clk_core``
     - Two-flop synchronizer
   * - Configuration words
     - ``clk_ring`` to ``clk_core``
     - Qualified, held while the acknowledge is high
   * - Status words and BIST result
     - ``clk_core`` to ``clk_ring``
     - Qualified, held while the request is high

Every path between the clocks is bounded by a ``set_max_delay`` of 943 ps,
the faster period, without the clock trees, and its hold check is removed.
The bound keeps the bits of a word within one core cycle of each other and
of their qualifier, which the two synchronizer stages more than cover. We use
no clock groups, since they would leave these paths unbounded.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous pins. Each clears its own
``svb_reset_sync`` at once and is released through its two flip-flops. A
reset pin has no clock, so it gets a bound of one core period (943 ps) to
its synchronizer and, through the synchronizer's clear, to every register
behind it, and its hold and removal checks are removed. The constraints time
through the clear pins (``sta_preset_clear_arcs_enabled``) so that these
bounds and the gate bounds below cover real paths.

``in_tready``, ``vw_tvalid`` and ``pl_tvalid`` are gated after their pin
registers by the synchronized core reset (design review, case DR7), and
``ring_out_valid`` by the synchronized ring reset. Each gate is a path from a
reset pin to an output, and it gets the budget of a registered output on the
same clock:

.. list-table::
   :header-rows: 1

   * - Gate
     - ``set_max_delay``
     - Outside
     - Gate path
   * - ``rst_core_n`` to ``in_tready``, ``vw_tvalid``, ``pl_tvalid``
     - 913 ps
     - 420 ps
     - 493 ps
   * - ``rst_ring_n`` to ``ring_out_valid``
     - 4,970 ps
     - 2,000 ps
     - 2,970 ps

The timer subtracts the output delay from a ``set_max_delay`` that ends at an
output, so the bound is written as the period less the setup uncertainty.
A reset that falls by a rising edge of ``clk_core`` has ``in_tready`` low at
the host before the next edge. Note that the core registers also take the
reset at that next edge, so a reset that falls later in a cycle can still
lose the transfer of that edge. The window is at most 493 ps of the cycle,
where a registered ``in_tready`` would have left a whole cycle.

In ``shift``, ``test_mode`` takes the reset pins straight to the registers,
and the tester drives them like any other input, so they have the 3.0 ns
budget. The synchronizer registers themselves are masked then, because each
synchronizer's output is its pin ORed with its second stage and the pin
clears that stage. Their removal checks against the pins are left out.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``, ``mbist_en``
     - all
     - Each mode holds the test controls at its own values. ``mbist_en`` is
       static through a BIST run.
   * - ``set_max_delay 943`` between ``clk_core`` and ``clk_ring``, both ways
     - ``func``, ``mbist``
     - The clocks are asynchronous and every crossing is synchronized or
       qualified, so the paths need a bound and not a period.
   * - ``set_false_path -hold`` between the clocks, both ways
     - ``func``, ``mbist``
     - No hold relation exists between asynchronous clocks.
   * - ``set_max_delay 943`` from ``rst_core_n`` and ``rst_ring_n``
     - ``func``, ``mbist``
     - The pins are asynchronous, and the release is synchronized.
   * - ``set_false_path -hold`` from the reset pins
     - ``func``, ``mbist``
     - The release is synchronized, so removal and hold do not apply.
   * - ``set_max_delay 913`` from ``rst_core_n`` to the host handshakes
     - ``func``, ``mbist``
     - The reset gate must reach the host within the budget of a registered
       output.
   * - ``set_max_delay 4970`` from ``rst_ring_n`` to ``ring_out_valid``
     - ``func``, ``mbist``
     - The same for the ring output.
   * - ``set_false_path -hold`` from ``clk_ring`` to ``clk_core``
     - ``shift``
     - The top's last chain enters the ring node from the core through its
       lockup latch, so no scan path runs from the ring clock to the core
       clock. What does is the functional crossing, which ends on a
       synchronizer or a register that one qualifies and is not read while
       shifting.
   * - ``set_false_path -hold`` from the reset pins to the synchronizer
       registers
     - ``shift``
     - The synchronizers are masked by ``test_mode``, as above.
   * - ``scan_out[71]`` timed on ``clk_ring``
     - ``shift``
     - The top's last chain ends on a ring node register, so its output is
       sampled against that clock. Outside ``shift`` the scan outputs are
       not read, and the sign-off configuration lists that path as a
       crossing with its reason.

The slice has no exception but its case analysis.

What has been checked
---------------------

- The sign-off command's early checks (``sdc``, ``constrained``,
  ``exceptions``) pass at both levels in all three modes, on the first
  synthesized netlists, on the first placed slice, and on the first placed
  top with the slice's slow and fast timing views.
- In that placement of the top, the gate from ``rst_core_n`` to
  ``in_tready`` took 411 ps of its 493 ps at the slow corner, with wires
  estimated from placement. Most of it is wire across the die, from the
  reset pin on the north edge to the host pins on the south edge.
- The crossings check on that placement finds the crossings listed above
  and one more. The top chain that ends at ``scan_out[71]`` ends on a ring
  node register, and ``scan_out`` is timed on ``clk_core`` outside
  ``shift``. The whole sign-off run of the routed top found the same path
  and two more in ``shift``, where the clocks are timed as one: the
  functional crossings from the ring node missed hold by up to 244 ps, the
  synchronizer registers' removal against the reset pins by 72 ps, and
  ``scan_out[71]`` its output hold by 152 ps. The exceptions above answer
  them.
- The reset scheme of the crossings check failed on an earlier netlist,
  where synthesis built the ``test_mode`` bypass of ``svb_reset_sync`` with
  a redundant term. The bypass is now written as an OR, and the crossings
  check passes at both levels in the whole runs.
- The whole sign-off runs of the routed levels judge slack, clocks, port
  budgets and the crossings in every mode at every corner
  (``runs/r11_signoff.rst``). Skew across the hierarchy is judged by flat
  timing of both levels' netlists and parasitics (``make flat_timing``).

The 870 ps grade
----------------

The 1.15 GHz grade has constraints of its own for the functional and BIST
modes (``constraints/svb_slice_1150.*.sdc``, ``svb_top_1150.*.sdc``,
``svb_top_1150.at_speed.sdc``). It keeps the released shift mode and the
common margins, derates, drivers and loads, which those files source.
Every figure that follows the period is scaled by 870/943. Every exception
above is kept, with the bounds below.

.. list-table::
   :header-rows: 1

   * - Item
     - 943 ps grade
     - 870 ps grade
   * - ``clk_core``, ``func`` and ``mbist``
     - 943 ps
     - 870 ps
   * - ``clk_ring``; ``shift``
     - 5.0 ns; 10 ns
     - the same
   * - Uncertainty, derates
     - 30 ps setup, 8 ps hold; 5%, 10% on the macros and slices
     - the same
   * - Host inputs, outside (hold 0)
     - 380 ps
     - 350 ps
   * - Host outputs, outside (hold 0)
     - 420 ps
     - 387 ps
   * - Ring ports, outside
     - 2,000 ps each way
     - the same
   * - Slice ports, the top's share (hold 0)
     - 550 ps each way
     - 507 ps each way, which leaves the slice 363 ps
   * - Setup kept at sign-off for a metal-only ECO
     - none asked
     - +10 ps at every corner

.. list-table::
   :header-rows: 1

   * - Exception at 870 ps
     - Modes
     - What answers it
   * - ``set_max_delay 870 -ignore_clock_latency`` between ``clk_core``
       and ``clk_ring``, both ways, and ``set_false_path -hold`` between
       them
     - ``func``, ``mbist``
     - The clocks are asynchronous. Sign-off's ``crossings`` check finds
       every crossing to be a two-flop synchronizer or a register that one
       qualifies, as the top's configuration lists them. That check passes
       in the grade's whole run.
   * - ``set_max_delay 870`` from ``rst_core_n`` and ``rst_ring_n``, and
       ``set_false_path -hold`` from them
     - ``func``, ``mbist``
     - Asynchronous assertion and synchronized release. The ``crossings``
       check proves the reset scheme in ``func`` and ``mbist``, and the
       four-state reset simulation of the routed netlists
       (``make GRADE=1150 reset_sim``) checks the release. Its broken copy,
       with the synchronizer cut, fails.
   * - ``set_max_delay 840`` from ``rst_core_n`` to ``in_tready``,
       ``vw_tvalid``, ``pl_tvalid``
     - ``func``, ``mbist``
     - The period less the setup uncertainty. With 387 ps outside, the gate
       has 453 ps, the budget of a registered output at 870 ps. The reset
       simulation asserts that the three outputs are low throughout the
       reset.
   * - ``set_max_delay 4970`` from ``rst_ring_n`` to ``ring_out_valid``
     - ``func``, ``mbist``
     - Unchanged, on the ring clock.
   * - The ``shift`` exceptions
     - ``shift``
     - Unchanged. The grade reads the released shift constraints.

None of these exceptions is a multicycle path or a false path inside one
clock. The grade adds none.
