Closing run of release 1.7
==========================

Release 1.7 was signed off level by level on a working build
(``runs/r25_repairs.rst``). This record covers its closing run from an
empty build folder, which is also its release run, the hand-off, and the
trace of the top's hold cells, which rose in this release.

Closing run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder
at ``4f9eb72``, in a clone of its own with the locked limits beside it, so
every whole run is also a release run and includes the ``lock`` and
``record`` checks. The two grades ran side by side, seven cores a side, and
the whole target took 2 h 14 min. It ended with status 0: every sign-off
run and every own check of both grades passed, and each check that must
fail on a bad input failed there.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Drop (worst rail)
     - Power
   * - ``svb_slice``
     - SIGNOFF PASS, 29 checks
     - +84.5 ps, +4.4 ps
     - 0.264%
     - 22.675 mW
   * - ``svb_top``
     - SIGNOFF PASS, 30 checks
     - +35.0 ps, +9.0 ps
     - 1.835%
     - 138.644 mW
   * - ``svb_top_eco``
     - SIGNOFF PASS, 31 checks
     - +35.0 ps, +9.0 ps
     - 1.835%
     - 138.644 mW
   * - ``svb_top_rev2``
     - SIGNOFF PASS, 31 checks
     - +30.6 ps, +6.8 ps
     - 1.428%
     - 140.108 mW
   * - ``svb_slice_1150``
     - SIGNOFF PASS, 29 checks
     - +59.6 ps, +5.7 ps
     - 0.289%
     - 24.356 mW
   * - ``svb_top_1150``
     - SIGNOFF PASS, 30 checks
     - +13.9 ps, +7.4 ps
     - 1.653%
     - 149.471 mW

Not applicable were ``frozen`` (slices and routed tops), ``antenna`` (the
kit has no antenna rules), ``rebuilt``, ``levels`` (slices) and
``faults``. The ``record`` check found every main figure within 2% of
``runs/signoff.csv``, which holds the working build's figures. The output
is in ``runs/signoff_release.txt`` and ``runs/signoff_release_1150.txt``.

The layouts came out equal to those of the working build that
``runs/r25_repairs.rst`` signed off: the same DEF, netlists, SPEF and
timing views by SHA-256, and the same GDS by ``scripts/gds_digest.py``,
which leaves out the stream's dates:

.. code-block:: text

   1c511d64d0da508b352c9e0112de2b377eb60961aa89169c425573e1065cb88b  slice/9_final.gds
   131eac51aecb76bb86929df379a7da0e64f60fa3c082a5349293f311301642ab  top/10_eco.gds
   b2b8083cabc84282fd21ba764e12a73842ff68412be62c0214ea632d1e867287  rev2/top/10_eco.gds
   ddded703819fd9bce736b7161d042e31c98c3da06946bee25ea3a18df3fea35d  1150/slice/9_final.gds
   de577f858227d48bc4ec8a49cf2861a6aca15ed6f4b6381c31b4fd8f907a9e0a  1150/top/9_final.gds

Hand-off
--------

``make handoff`` and ``make GRADE=1150 handoff`` then gathered both
grades' views, with revision 2's under ``rev2/``. The GDS checksums below
include the stream's dates, so they change with every write. The 943 ps
grade:

.. code-block:: text

   2f034e59bc91e0332cc85ecddf28d35f6fd5b281b31d56190ba24cf52b3c4245  ./constraints/svb_slice.common.sdc
   643acb3d08e8c10382d58b49fd2747bc9e5c3b6eedb7a0a826cd91402af9ac80  ./constraints/svb_slice.func.sdc
   a022d604f8cfb267f5f517e935d3ece964589892190b20ec47e2965c72a24649  ./constraints/svb_slice.mbist.sdc
   5b7fdcf01b3ebde90d379c3fd9c882fc8f98a209c337d484df93add1717af582  ./constraints/svb_slice.shift.sdc
   b33d6e9a9785301d206274cafe544a92f194337215a906c1ba98de3319a243ec  ./constraints/svb_top.at_speed.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  ./constraints/svb_top.common.sdc
   9837104534e7ad0c34ff4bf5881f40279c607f244fdc3b2f3c687fe42e208a84  ./constraints/svb_top.func.sdc
   772884d9db524c49d61170459ba9710d3fe641a367ff24ff1d5304c4a20bf0c9  ./constraints/svb_top.mbist.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  ./constraints/svb_top.shift.sdc
   b33d6e9a9785301d206274cafe544a92f194337215a906c1ba98de3319a243ec  ./rev2/constraints/svb_top.at_speed.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  ./rev2/constraints/svb_top.common.sdc
   9837104534e7ad0c34ff4bf5881f40279c607f244fdc3b2f3c687fe42e208a84  ./rev2/constraints/svb_top.func.sdc
   772884d9db524c49d61170459ba9710d3fe641a367ff24ff1d5304c4a20bf0c9  ./rev2/constraints/svb_top.mbist.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  ./rev2/constraints/svb_top.shift.sdc
   2e29dff03cd8b6a5c329d74ec7d663d2f5d5a4cc3b96edc3d91b070e32387baa  ./rev2/svb_top.gds
   4b8ecbf56dc169b15b3a9033d84aa68b2b1241cb0b0abfbf14be55cfaf1e3866  ./rev2/svb_top.lef
   bd7be45680a4388a6300475f9e21afdb0f75af7e817e5fb6d4623b5cb7afbe83  ./rev2/svb_top.spef
   4bca733f7edeaed1ec50aca5c230cc97f485e1f477525b604de944555fa0d13d  ./rev2/svb_top.v
   36e1d8e94182caef1110c235a4c4145badfc5c675ec296825b095ae123d9caf3  ./rev2/svb_top_fast.lib
   8158decce6edd855d8107febd36471ab4336259e1414a96bf2a16af07ef7d4b4  ./rev2/svb_top_slow.lib
   a83fff8f37ee12bee17abd3eb2621fe84fc2d1bb673cd5dd7a67dd354951c3dc  ./rev2/svb_top_spares.txt
   382881d7c15e940d8e10a9dc8dadac07a1f85d99577b6d92f549fdfe8f8f6dfd  ./rev2/svb_top_typical.lib
   0e5bf73326321de1d5ede6ca2472918bd67f9eb5e84b95ac6917d0d16f055be7  ./svb_slice.gds
   a714a572ddda95ed8c29419adfc561c7fc1ac04a6960fa68fd527f63812d0ce1  ./svb_slice.lef
   f547abcb43c5b8e358871c67786dd37d9bfb5a38aa08ca0e29ed6b828977554d  ./svb_slice.spef
   92b88d86b5b46308def0660681367e0d984648a0545eeab7799ecf1b85338a6b  ./svb_slice.v
   b482bedc091c8232624dd497b5931602ff7e9e66805ab2c9feb8f50a91edd67e  ./svb_slice_fast.lib
   88a755ad8028fef50da53402f122ba7d040ea8941d6a65ed5b34fd51ba0677cb  ./svb_slice_slow.lib
   8cb478c2dd35bd5f6ecdd1db2bb334a7d2b7ffa06f1dcaa1e278d11e54c3c54a  ./svb_slice_spares.txt
   5e0aab35e2b45cb00c167825c47d44b372295be3a4e67ea36225a53206b6fbc6  ./svb_slice_typical.lib
   e1557e29a0b3cc30acfcf82a20436cd42b97d93441399ee8b8d99587de8cb26d  ./svb_top.gds
   4b8ecbf56dc169b15b3a9033d84aa68b2b1241cb0b0abfbf14be55cfaf1e3866  ./svb_top.lef
   03a790b519a38cbecf8e8477da042e1f58010f41920dc5875a36fe359fea7e79  ./svb_top.spef
   86f5ed2891f5a6acea265b3cbb1ee4f38a2d717ea395195e74dc1c4050e69220  ./svb_top.v
   4afa08f9b442fcaca9d97dd64c322773f986301723609147d01117f9db71c822  ./svb_top_fast.lib
   46ead9e6eb3479fa92b6c10de0f05d97beaf81c6b5a7168786efe35d995cbc8b  ./svb_top_slow.lib
   a83fff8f37ee12bee17abd3eb2621fe84fc2d1bb673cd5dd7a67dd354951c3dc  ./svb_top_spares.txt
   8b0fd38eb7521beef2029fef94c566b3ac47b0f247e96ba918522a6e56a54607  ./svb_top_typical.lib

The 870 ps grade:

.. code-block:: text

   2f034e59bc91e0332cc85ecddf28d35f6fd5b281b31d56190ba24cf52b3c4245  ./constraints/svb_slice.common.sdc
   5b7fdcf01b3ebde90d379c3fd9c882fc8f98a209c337d484df93add1717af582  ./constraints/svb_slice.shift.sdc
   4cd9640bf8ca3c4e865e26209c5f49ffe06d8e380aa8c23b9b006a4a114913db  ./constraints/svb_slice_1150.func.sdc
   eabcdb6d38c8d2e486d30ec7749140119f2a90d58fb52ab0922eea6578b62333  ./constraints/svb_slice_1150.mbist.sdc
   c2523e373629e96b29fa51794abe3687bcb2daeb2699e1e2493821e0d2f21744  ./constraints/svb_top.common.sdc
   40ab8c5fba846106f24a341157d8c7f05e2a8c89082cf8ea8a70dc2a360e45bc  ./constraints/svb_top.shift.sdc
   aa0664425b60b28216db064641f84f78f96c561e4f057fb8b57ee33878a41027  ./constraints/svb_top_1150.at_speed.sdc
   670adf0ce62cd5ef2d9ebc3accddd464d78cca328f0aa82ced6d6a2d24c41fae  ./constraints/svb_top_1150.func.sdc
   26f731702313279fb488519f12e6feb647c9574ccf99a46253563750bd7011b4  ./constraints/svb_top_1150.mbist.sdc
   60299a2dfa4761178f3f6c2be1a633d471176173cce4dbe4d1b242158fe0eac1  ./svb_slice.gds
   16b477b712c080f7be738a107695265e8d33c77f5c72663a5f2c99487dbbbf01  ./svb_slice.lef
   0d93605c4b52866f9778f1cab8dc2778b9e4debbc5a5da707b9109946b086865  ./svb_slice.spef
   621846adbc03a0091e9b2d3c869783a7fd5adc57c876540044d1a7c5857e8367  ./svb_slice.v
   a601423e331fc6158af7c28bb61dd772a00628334b26aeb2af78706081d31b48  ./svb_slice_fast.lib
   8a981ec40a943e4d56d91d16520e3735bdfd68930bf33fd4b4f228d1d2b2cb8d  ./svb_slice_slow.lib
   8cb478c2dd35bd5f6ecdd1db2bb334a7d2b7ffa06f1dcaa1e278d11e54c3c54a  ./svb_slice_spares.txt
   1a732bad8d6c70efc68bc0c08c8679eddbc8a651ca539f193e21a7f62ae64496  ./svb_slice_typical.lib
   76567663e7fe0719de6aca8e72717c857a9c462a5ba12b12a3b45fc983370444  ./svb_top.gds
   4b8ecbf56dc169b15b3a9033d84aa68b2b1241cb0b0abfbf14be55cfaf1e3866  ./svb_top.lef
   785438aaff4d40f4619141f80e21942837f91da2cdcb7403491ce670f873d085  ./svb_top.spef
   7040896b0cdc8e681accb52c4b85bda098bcdce8f0e04bf574ade4e83cd7fc8c  ./svb_top.v
   3cf7e19ce78744f1932190eb7503d27c1a2dc8b6049169bcb83c1062b51bf04d  ./svb_top_fast.lib
   f44db99e680c61f323292cffa790e46a45b9cc26a92e960f144b792ad3e82107  ./svb_top_slow.lib
   a83fff8f37ee12bee17abd3eb2621fe84fc2d1bb673cd5dd7a67dd354951c3dc  ./svb_top_spares.txt
   0c6bd83e957ca7e9f33a088237d28122e97eaa6e6bcc383d02e309795b502617  ./svb_top_typical.lib

Hold cells
----------

The 943 ps top has 3,218 hold cells against release 1.5's 2,564, and the
870 ps top 2,126 against 1,654. We built the 943 ps top three ways, each
from an empty build folder, and classed every hold cell by the worst hold
path through it at the fast corner (``scripts/hold_breakdown.tcl``, which
now also counts the slice-to-top cells by the slice pin and the unit at
the other end):

- release 1.6 (``4b0ad60``), whose 943 ps layout equals release 1.5's,
- the flow of this release with the RTL of ``4b0ad60``,
- this release (the closing run).

.. list-table::
   :header-rows: 1

   * - Hold cells by cause
     - ``4b0ad60``
     - This flow, RTL of ``4b0ad60``
     - Release 1.7
   * - Slice to top
     - 1,458
     - 982
     - 1,841
   * - of which slice ``view_data`` to ``u_reorder``
     - 1,049
     - 717
     - 1,176
   * - of which slice ``load_bytes`` to ``u_dealer``
     - 84
     - 52
     - 153
   * - Pins of the level
     - 781
     - 772
     - 864
   * - Scan paths
     - 265
     - 247
     - 266
   * - Other register pairs
     - 55
     - 34
     - 247
   * - Into a memory
     - 5
     - 0
     - 0
   * - Total
     - 2,564
     - 2,035
     - 3,218

The release's layout changes (the finer M8 and M9 mesh, the north pins,
the slew chains) took 529 cells off. The RTL of the release added 1,183 on
the same flow:

- 213 more between the top's own registers, nearly all in the gather
  look-up and the output merger, whose data beat now goes ahead of the
  offsets (``u_gather_lookup`` to ``u_merger`` 86 against none, within
  ``u_merger`` 84 against 3, within ``u_gather_lookup`` 76 against 24).
- 92 more at the level's pins and 19 more on scan paths.
- 859 more from the slices, nearly all on the view outputs into the
  reorder buffer. These paths have little logic, so their count follows
  the skew between the slices' registers and the top's. At the fast
  corner the slices' clock pins arrive at 71.7 to 76.0 ps in release 1.7
  and at 82.0 to 85.7 ps in the flow-only build, while the reorder
  buffer's registers average 184.7 and 184.8 ps in both. The slices'
  views give the same internal insertion in both (51 to 63 ps at the fast
  corner), so the slices' registers are clocked about 10 ps earlier
  against the top's in this release, and every view bit needs more delay.

The clock arrivals above were timed on each top's extracted parasitics
with the fast corner alone loaded. The tree meets its 50 ps skew limit
with the slices' clock pins at different places inside it from one
placement to the next, and nothing in the flow asks for a place. We tried
two ``BUFx6f`` buffers ahead of each slice's clock pin, inserted after the
tree (a trial build of this release, not in the flow):

.. list-table::
   :header-rows: 1

   * - Top
     - Hold cells
     - Slice to top
     - Flow setup, hold
     - Slice pins, fast corner
   * - 943 ps, release 1.7
     - 3,218
     - 1,841
     - +28.5 ps, +10.0 ps
     - 71.7 to 76.0 ps
   * - 943 ps, two lag buffers
     - 1,878
     - 636
     - +30.2 ps, +10.0 ps
     - 88.5 to 93.2 ps
   * - 870 ps, release 1.7
     - 2,126
     - 1,019
     - +6.3 ps, +10.0 ps
     - 59.8 to 73.8 ps
   * - 870 ps, two lag buffers
     - 1,646
     - 550
     - +14.7 ps, +10.0 ps
     - 75.5 to 83.7 ps

Sign-off's ``slack``, ``clocks`` and ``electrical`` checks passed on the
943 ps trial top (``--only``, so no sign-off): +53.8 ps setup and +8.1 ps
hold, against +35.0 ps and +9.0 ps for the released top. The trial put
the buffers in at the tree stage through an environment setting of a
scratch copy of ``flow/clock_tree.tcl``, and no other check was run on it.
The 870 ps grade was not rebuilt at ``4b0ad60``, so its rise is not split
between flow and RTL. In this release's 870 ps top, 1,019 of the 2,126
hold cells are slice to top, 678 of them on the view outputs.

The lag is left for the next layout change, since it changes every top's
tree and needs all six sign-off runs again.
