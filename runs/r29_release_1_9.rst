Release 1.9: rail ends of the 943 ps top, and the release runs
==============================================================

Release 1.9 changes no RTL. It ties the 943 ps top's bare rail ends to the
next strap of their net, as the 870 ps top has done since release 1.6,
lays out the 943 ps tops again (``svb_top``, its IR ECO and revision 2),
and runs the release bars of every configuration.

Rail ends
---------

Release 1.8's 943 ps top missed the top's VDD share at the two memory clock
buffers of one reorder group, which share a row end at (146.0, 50.5) um on
rail that runs past the last stacked M5 strap:

::

    FAIL  ir           1 of 2 items passed, 998 s
            fail drop/VDD: 2.1364 % (at most 2), 15 mV at clkbuf_memory_0 (146.016, 50.49)

The IR ECO's band strap there would displace 107 routed nets, so the ECO
could not reach it. The grid stage's rail-end ties (``flow/rail_ends.tcl``)
and the extra M5 pair at the east core edge move from the 870 ps top's
settings into the released top settings, which every top configuration
sources. The grid stage of the 943 ps top now reports:

::

    RAIL TIES 158 at the west 145.422 um end
    RAIL TIES 158 at the east 209.358 um end
    RAIL ENDS 553 rail ends run on to a strap, 7 straps run on to a rail, 0 left bare past the stub limit of 3.096 um

The 870 ps top's settings lost the two lines and kept their values by the
released file. Its layout was built again from the floorplan on and came
out byte-equal: ``9_final.def``, ``9_final.gds`` and the abstract have the
checksums of release 1.8's closing build.

The bare rail stub check (``scripts/rail_stubs.tcl``) now runs on the
943 ps top as one of that grade's own checks (``rail_stubs_top``). Its
case that must fail was release 1.8's 943 ps top. It now builds the level's
grid again on its floorplan without the ties
(``tests/cases/rail_ends_untied.tcl``):

::

    PASS rail stubs: the longest bare stub is 2.988 um, at most 3.150 um
    FAIL rail stubs: 395 rail ends more than 3.150 um from a stack, the longest 5.238 um
    PASS the check fails on the grid of the top without rail-end ties

The 943 ps slice keeps its grid, whose longest stub is 2.670 um against the
slice limit of 1.656 um. Its drop is 0.264% against its 0.4% share, and
tying its rails would have meant a new slice layout, so the check runs on
that grade's top alone.

.. list-table::
   :header-rows: 1

   * - 943 ps top, sign-off ``ir``
     - Release 1.8 (VDD, VSS)
     - Release 1.9 (VDD, VSS)
   * - Routed
     - 2.136% at ``clkbuf_memory_0``, 1.404%
     - 1.418% at ``u_slice2``'s pins, 1.405%
   * - After the IR ECO
     - 2.135%, 1.345%
     - 1.067%, 1.066% at ``clkbuf_memory_7``
   * - Whole design, 1.25 times power-virus power
     - 2.671%, 2.042%
     - routed 2.102%, 2.042%; after the ECO 1.470%, 1.390%

The worst VDD point of the routed top is now over a slice's supply pins,
which the ECO's M7 strap pairs serve, as in every release since 1.1.

Revision 2
----------

Revision 2 is laid out from its own synthesis by the same stages. Its
first whole run on the new grid missed one slew:

::

    FAIL  electrical   16 of 19 items passed, 675 s
            fail slew/func/SS: 1 pins over; worst rebuffer8990/A 0.3218 ns (at most 0.32)

``rebuffer8987``, a BUFx3 at the foot of the spine (146.2, 11.1) um, drives
150 um of wire to ``rebuffer8990`` alone. Revision 2's ``eco_upsize`` list
now names it with a BUFx12f beside the ``scan_en`` port buffer, and its
frozen netlist names both. The ECO stage's stamp did not include the
level's own settings file, so the first build after the change left
``10_eco`` as it was. The stamp now takes it (``eco/eco.mk``), and the
943 ps top's own ECO stamp is unchanged.

Revision 2's whole run then passed, with the worst slew at
0.2145 ns on the scan-enable tree:

::

    PASS  frozen       9 of 9 items passed, 206 s
            note: netlist: frozen.except allows 2 changes
            note: placement: frozen.except allows 1 changes
    SIGNOFF PASS svb_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

Revision 2's own checks (final, flat timing, skew, scan and reset
simulations, whole drop, views with their broken case, and its bench
against revision 1's RTL) all passed. Its whole design sees at most
1.470% VDD and 2.021% VSS at 1.25 times power-virus power.

Runs
----

Everything ran in one clone with the locked limits beside it, on the
build of release 1.8's closing run. Make rebuilt what the changes touched:
the 943 ps top and its ECO from the floorplan on, revision 2 from the
floorplan on, and the 870 ps top, byte-equal. The slices and every macro
view were left as they were. Each whole run of the 943 ps tops with
``--record`` came first, and a run with ``--release`` followed, each in a
folder of its own. Two runs were killed by the machine's memory when four
sign-off runs and a simulation build were under way together (revision 2's
record run, and its release run that started behind it). Both ran again
alone.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Record run
     - Release run
     - Setup, hold
     - Drop (VDD, VSS)
     - Power
   * - ``svb_slice``
     - release 1.8
     - SIGNOFF PASS, 29 checks
     - +84.5 ps, +4.4 ps
     - 0.264%, 0.229%
     - 22.530 mW
   * - ``svb_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +17.2 ps, +7.5 ps
     - 1.418%, 1.405%
     - 137.502 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +17.2 ps, +7.5 ps
     - 1.067%, 1.066%
     - 137.502 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +30.2 ps, +7.7 ps
     - 1.024%, 1.616%
     - 138.381 mW
   * - ``svb_slice_1150``
     - release 1.8
     - SIGNOFF PASS, 29 checks
     - +59.6 ps, +5.7 ps
     - 0.289%, 0.241%
     - 24.492 mW
   * - ``svb_top_1150``
     - release 1.8
     - SIGNOFF PASS, 30 checks
     - +21.2 ps, +6.1 ps
     - 1.541%, 1.528%
     - 149.145 mW

At a release only the design's own bench counts for the mutant check. The
slices caught 29 of 30 and 17 of 20 control mutants, and both grades' tops
26 of 30 (86.7%, bar 85%) and 16 of 20. The record check found every
figure within 2% of ``runs/signoff.csv``. The output of the record runs is
in ``runs/signoff_1_9_943.txt`` and that of the release runs in
``runs/signoff_release.txt`` (943 ps) and ``runs/signoff_release_1150.txt``.

Own checks of the 943 ps grade on the new tops, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.8
     - Release 1.9
   * - Flat register-to-register slack, setup (slow), hold (fast)
     - +19.3 ps, +8.1 ps
     - +13.6 ps, +8.1 ps
   * - Register skew (slow), memory lead on the registers
     - 45.6 ps, 59.8 ps
     - 46.3 ps, 73.2 ps
   * - Top hold cells
     - 1,770
     - 1,844 (568 slice-to-top skew, 916 pins, 242 scan, 118 other)
   * - Top SLVT share, farthest cell from a spare cluster
     - 10.6%, 30.8 um
     - 9.2%, 30.5 um

``make handoff`` gathered the 943 ps grade's views from the new tops. Its
checksum list ``build/handoff/SHA256SUMS`` has the sha256 prefix
4e515f9fa778a699, the top's GDS after the IR ECO is
``f26ed4467d040ca957ef85667156768d5b9a1871bac1cc637de87a44334a4fdc`` and
revision 2's begins 234d5d80d0081248. The 870 ps grade's list is release
1.8's (76a39103f1c0774e).

The 40-byte cut
---------------

The cut of ``runs/r28_forty_byte_cut.patch`` was traced again in
simulation. ``long_column`` at 870 ps does not hang: with the wait raised
in a scratch copy of the bench it ends at 82,864 cycles with every buffer
and view out, against 71,006 without the cut and a limit of 80,000. From
cycle 9,153 on, one pattern repeats every 166 cycles: the payload choice
starts a drain on a slice with six closed buffers just before the dealer
gives that slice a 1,012-byte string, the pull waits 34 cycles behind the
string's appends, and meanwhile another slice reaches eight closed buffers
and stops the input for 39 cycles. Over the run after cycle 2,000, pulls
waited 12,011 cycles on an appending slice against 2,446 without the cut.
About twenty changes to the payload choice moved the miss elsewhere
(``mixed_8_64`` or ``mixed_13_1024`` past their bounds on some seeds) or
left ``long_column`` within 829 cycles of its limit. A choice that knows
which slice the dealer gives the next long string to was not tried. The
cut stays out of the release.

Not run or not met
------------------

- The known misses of the directed rate cases stand as in release 1.8
  (``tests/cases/known_misses.txt``).
- The 943 ps slice's rails were not tied. Its longest bare stub is
  2.670 um against the slice limit of 1.656 um, with its drop inside its
  share.
- The slices and the 870 ps grade were not laid out again. Their release
  runs judged release 1.8's closing layouts, which this release's changes
  leave byte-equal.
