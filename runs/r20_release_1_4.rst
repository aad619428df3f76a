Release 1.4
===========

Release 1.4 makes the layout ready for metal-only ECOs. Both levels carry
spare-cell clusters (``doc/physical.rst``, section Spare cells), the top's
hold repair works on extracted wires alone (``runs/r18_hold_cells.rst``),
the surviving mutants are answered (``runs/r17_mutants.rst``), and a metal
ECO stage was tried on the released top (``runs/r19_metal_eco.rst``). The
function, the rates and the RTL are those of release 1.3.

Spare cells
-----------

The trial builds on the way showed three faults, each mended before the
closing run:

- The first insertion left the registers' ``CLK`` pins unconnected, since
  the script tied signal pins alone and ``CLK`` is a clock pin. Sign-off's
  ``structure`` check failed the slice on 30 undriven clock pins. Every
  input but the supplies is now tied.
- The top's keep-out rings kept fill out, and 54 cluster n-wells reached no
  tap. Sign-off's ``lvs`` check failed the top of ``920c67c`` on its
  ``wells`` item (the metal ECO's dry run found it first). The rings are now
  removed before fill, and the top's ``lvs`` passed on a rebuilt top before
  the closing run.
- A slice with spares read +2.0 ps of hold in sign-off against +5.1 ps in
  the flow. The slice's repair after detailed routing now keeps 8 ps.

A cover pass that held every stretch of row to 28 um of a cluster gave 27
clusters a slice and 54 at the top, against 15 and 35 from the grid, so it
was not kept. The floorplan checks hold every logic cell to the 31 um reach
of the derivation instead. The closing build's farthest cells lie
29.7 um (slice) and 30.7 um (top) from a cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svb_slice``
     - ``svb_top``
   * - Clusters, spare cells
     - 15, 195
     - 35, 455
   * - Spare cell area
     - 24.1 um2
     - 56.1 um2
   * - Utilization at first placement, with and without spares
     - 0.543 and 0.540 (``4_gplace``)
     - 0.328 without them (``5_place``)
   * - Spare cells' power on the power-virus run (leakage)
     - 0.2 uW
     - 0.5 uW
   * - Least free share of tracks within 2 um of a cluster, M2 to M5
     - 0%, 2%, 3%, 29%
     - 0%, 1%, 0%, 4%

The spares' own power is leakage alone, 0.2 uW a slice and 0.5 uW at the
top, from the power tables of the closing run. The block's figures below
moved for other reasons: the new hold repair and the slices' and top's
placement around the clusters.

Hold cells
----------

The top's hold cells rose in release 1.3 through the global-route hold
repair, which padded slice paths on estimates that read the top's
registers 30 ps late, and through the data enables' clock gates
(``runs/r18_hold_cells.rst``). The top now repairs hold after detailed
routing only, with a 10 ps margin, which took release 1.3's top from 2,501
to 1,950 hold cells in that record's trial.

The closing build of release 1.4 has 2,564 hold cells at the top and 805 a
slice (release 1.3: 2,501 and 624), from ``make power_breakdown`` and the
hold breakdown of the run. The tree stage put in 1,471 at the top and the
repair after detailed routing 292. The slice's 181 more came with its new
8 ps margin, the only change to its hold repair. At the top, 777 serve registers fed from ports and 265
scan inputs, and the 10 ps margin pads both. The slices' new timing views
and the top's new placement around its clusters changed the tree stage's
figure as well, and these causes were not separated, so the finding of the
hold cells stays open with a cause that the flow now avoids at global
route but a count no lower than release 1.3's.

Closing run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder
at ``da59303``, in a clone of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Not applicable
   * - ``svb_slice``
     - SIGNOFF PASS, 27 checks
     - lock, frozen, antenna, rebuilt, levels, faults, record
   * - ``svb_top``
     - SIGNOFF PASS, 28 checks
     - lock, frozen, antenna, rebuilt, faults, record
   * - ``svb_top_eco``
     - SIGNOFF PASS, 30 checks
     - antenna, rebuilt, faults, record

The ``lock`` check was not applicable in the slice's and the frozen top's
runs, because the clone of the run had no copy of the lock folder beside it
when they started. ``signoff lock`` passed on the same clone, and the
release runs below include the check. ``record`` is not applicable in a run
that writes the record.

Two things happened to the build folder while the ECO configuration's run
was going. To build the metal ECO's output in the same folder, the clone
was moved to ``fc4ad00`` for the ``metal_eco`` targets and back to
``da59303``. ``fc4ad00`` adds only those targets, their change list and
sign-off configuration, and documents, none of which ``make signoff``
reads. Then a ``make metal_dry_run`` started from another checkout that
pointed at the same folder rebuilt the slice's stages and views and began
the top's synthesis before it was stopped, because the stage stamps hold
absolute paths. The rebuilt slice DEFs, slow timing view and top netlist are
byte for byte those of another build of the same flow (``cmp``), so the
signed-off files kept their content. The stamps were written again from
the run's clone afterwards, and the remaining targets did not rebuild.

Every own check of the run passed but two. ``scan_sim`` and
``scan_sim_broken`` stopped before simulating, because the chain tracer
(``scripts/scan_chains.py``) counted the slice's 30 spare registers as scan
flops on no chain. The tracer now accepts a spare register off the chains
only with its scan input on its cluster's tie-low net and its output open
(``c983373``). Both targets were run again on the same build with that
tracer alone changed, and passed: 16 slice chains and 72 top chains shifted
a random pattern, and the broken copy failed on ``scan_out[3]`` and
``scan_out[4]``. The rest passed in the run itself: flat timing, the final
floorplan checks with the spare checks and the run on targets that must
fail, the reset
simulation, the whole-design drop, the closure reports, the power
breakdown with its must-fail cases, the ECO maps and ``mutant_checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svb_slice``
     - ``svb_top``
     - Release 1.3
   * - Power on the power-virus run (goal)
     - 22.618 mW (23.0)
     - 139.168 mW (141.0)
     - 22.635 and 139.303 mW
   * - Setup, every mode and corner (goal +10 ps)
     - +86.9 ps
     - +35.1 ps, +35.1 ps after the ECO
     - +78.2 and +24.7 ps
   * - Hold
     - +4.6 ps
     - +5.4 ps, +5.4 ps after the ECO
     - +4.8 and +4.3 ps
   * - Synthesized cells
     - 22,883
     - 41,759 against 42,000
     - 22,883 and 41,704
   * - Placed cells, spares apart
     - 26,376 and 195 spares
     - 59,131 and 455 spares
     - 26,116 and 58,797
   * - Outline
     - 13,315 um2
     - 90,344 um2
     - the same
   * - Static drop, worst rail
     - 0.277%
     - 1.876% (VSS), the same after the ECO
     - 0.260% and 1.363% (VSS)
   * - Drop the design sees, 1.25 times power-virus power
     -
     - frozen 1.661% VDD, 2.345% VSS; after the ECO 1.644% and 2.345%
     - frozen 1.640% VDD, 1.744% VSS; after the ECO 1.602% and 1.704%

The top's synthesized count rose by 55 cells. The RTL is that of release
1.3, but the top's synthesis reads the slice's timing view, which the
spares and the slice's new hold margin changed.

The top's worst drop rose from 1.363% to 1.876% of VSS, within the 2.0%
limit. It lies at ``clkbuf_memory_0`` (146.016, 50.76 um), the clock
buffer of the west reorder buffer memories at the band's row end beside
the spine, 3.5 um above spare cluster 15 and its keep-out ring. The cause
was not traced in this release.

Mutants
-------

The closing run caught 29 of 30 and 17 of 20 control mutants at the slice,
and 29 of 30 and 16 of 20 at the top with the extra bench of
``partial_word`` and ``long_column``, which release runs do not count (27
of 30 at the top without it). ``make mutant_checks`` passed among the own
checks. ``runs/r17_mutants.rst`` gives each survivor's answer.

Metal ECO dry run
-----------------

The metal ECO stage ran on the closing build's ``10_eco`` with the change
list ``eco/changes/inverter_pair.txt``, and
``signoff run signoff/svb_top_metal.toml --only frozen,equiv,rtl,routing,drc,lvs,slack,electrical``
ran on its output with its own ``--out``. The change put ``eco_spare_34_inv0`` and
``inv1`` into net ``_19654_`` ahead of the ``D`` pin of
``u_ring_node.ring_out_data[13]``, as in ``runs/r19_metal_eco.rst``, and
the stage reported the same result on this build: four nets routed again,
1.629 um of wire added (M2 +1.656, M3 -0.303, M4 +0.276 um), no other net
rewired, and the path's setup slack from +4,457.0 to +4,438.6 ps and hold
from +28.2 to +35.8 ps.

All eight checks passed, ``frozen`` with ``base_layers``, ``placement``,
``pins`` and ``outline`` kept against the released top and no exception,
``drc`` on 193 of the die's 962 windows. The verdict is SIGNOFF PARTIAL, as
``--only`` gives (``runs/signoff_metal_dry_run.txt``). The stage could not
use a spare register, whose clock would have to join a leaf of the tree, and
the change was not a functional one, so ``files.synth`` and the RTL stayed
as they are.

Release runs and hand-off
-------------------------

On the closing build of ``da59303``, each level's configuration was run
again with ``signoff run --release``, each with its own ``--out``. The
output is in ``runs/signoff_release.txt``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Not applicable
   * - ``svb_slice``
     - SIGNOFF PASS, 29 checks
     - frozen, antenna, rebuilt, levels, faults
   * - ``svb_top``
     - SIGNOFF PASS, 30 checks
     - frozen, antenna, rebuilt, faults
   * - ``svb_top_eco``
     - SIGNOFF PASS, 31 checks
     - antenna, rebuilt, faults

``make handoff`` then wrote the top's three timing views, one corner a
session, and gathered both levels' views and spare lists. The first entry
of the first ``cell_rise`` table of the top's views reads 199.8 ps slow,
154.9 ps typical and 129.7 ps fast, so each view holds its own corner's
delays. The checksums, as ``make handoff`` wrote them in
its ``SHA256SUMS``:

.. code-block:: text

   2f034e59bc91e0332cc85ecddf28d35f6fd5b281b31d56190ba24cf52b3c4245  ./constraints/svb_slice.common.sdc
   643acb3d08e8c10382d58b49fd2747bc9e5c3b6eedb7a0a826cd91402af9ac80  ./constraints/svb_slice.func.sdc
   a022d604f8cfb267f5f517e935d3ece964589892190b20ec47e2965c72a24649  ./constraints/svb_slice.mbist.sdc
   5b7fdcf01b3ebde90d379c3fd9c882fc8f98a209c337d484df93add1717af582  ./constraints/svb_slice.shift.sdc
   b35cfac03150381b9773c32cfa428fe706f9c0ab7c7efdef1b7cdfcd081f4eb8  ./constraints/svb_top.at_speed.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  ./constraints/svb_top.common.sdc
   9837104534e7ad0c34ff4bf5881f40279c607f244fdc3b2f3c687fe42e208a84  ./constraints/svb_top.func.sdc
   772884d9db524c49d61170459ba9710d3fe641a367ff24ff1d5304c4a20bf0c9  ./constraints/svb_top.mbist.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  ./constraints/svb_top.shift.sdc
   0851fd9cf41b57f9c1486d387c59fee795dfd0e3a6b0a90d64e202e087089903  ./svb_slice.gds
   6358ba51edeaff4c6053958795364535eb566aeb86929582c244c85d8480cfee  ./svb_slice.lef
   13c56198bf9b8440297ad3250d226ab57bcab2fcbd25de2680f89788b63a1b35  ./svb_slice.spef
   49d424d645afcf7b31e0deb7c77b156f01ab26a94387444db0a06b74ecd13028  ./svb_slice.v
   4207876b270c83551b878b1902f6bd76186613ebe9a19f477947bfd37ff4012e  ./svb_slice_fast.lib
   67eeab6b538dbed210090dfe323b3f4122cfaad0ef173b37ec734fb35e08540b  ./svb_slice_slow.lib
   aad18b42d49d1a166f113841571bf0e3ca847689139f99f562363b5d80a4837f  ./svb_slice_spares.txt
   48928d578a65d22f68478e349fdccb5762d04a9b021c4280d108fd705e2ce1c9  ./svb_slice_typical.lib
   aaf4afbd12843e1133a4546b9da741840d57733200ce4aa05bee91fdd4151146  ./svb_top.gds
   06d46abcfff822de4f1446a436aa3e68c3e89810f76777d4e0911066215c28b1  ./svb_top.lef
   a6d11736c28ba661200db482790afa09e290f548d0c1a7c2cee71f34cd2f6a42  ./svb_top.spef
   80fe7ac08e23b2c5e3203a4aaab78c9a16e8878f24b7668b5358c7a090a5e6ca  ./svb_top.v
   69274728234b3ba771a58cbf2ce46494e7e0862f6dcdcf1bd045638c15930652  ./svb_top_fast.lib
   01fbaa91ef6eb3472a5862a180106b57b77bf11fd4204500d638d7e01859e2dd  ./svb_top_slow.lib
   c6fca20a7fbf2107378843bd3fbe147cddd0622ea4d0b1ddc03b27137c3ce9e4  ./svb_top_spares.txt
   6d3e937ef81aedb38252c502c3a1527f54170de9757b3991ff36b2da2e275eee  ./svb_top_typical.lib


What was not done
-----------------

- The top's new worst drop beside ``clkbuf_memory_0`` was not traced.
- The spare registers were not tried in an ECO, since their clocks must
  join a leaf of the tree.
- The spine's clusters keep few free M3 to M5 tracks, so an ECO wire there
  may need a neighbour moved. No ECO in the spine was tried.
- The gather packer's idle input and data-flow placement of the top's
  units, left from release 1.3, were not taken up.
