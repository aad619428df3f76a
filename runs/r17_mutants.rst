Surviving mutants of release 1.3
================================

The sign-off mutant check draws the same mutants at each run, because the
draw follows the RTL. On the RTL of release 1.3 it leaves eleven
survivors, seven at the top and four at the slice. We took the list and
each mutant's exact change from the check's own runs before any change
(``signoff run signoff/svb_top.toml --only mutants`` and the same for
``svb_slice``, each with ``-j 4`` and its own ``--out``), and then answered
each survivor with a bench test, a proof, or an argument from the
specification. The RTL and the draw settings are unchanged.

The list differs from the one of the release notes in one place.
``svb_gather_path.sv:86`` (``request_credit``) is drawn as an inversion
now, and the ``gather`` run catches it, so it is no longer a survivor.
``svb_append_packer.sv:705`` takes its place.

Survivors and answers
---------------------

Numbers are those of each level's ``mutants.csv``. Slice mutants sit in
``u_slice0`` alone, since the slice's bench runs the whole top around it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - Top 2, ``svb_append_packer.sv:705`` (all)
     - ``u_slice2.u_packer.store_committed[0]`` stuck at 1
     - Bench test ``partial_word``
   * - Top 14, ``svb_payload_packer.sv:283`` (all)
     - select of ``spare_number`` bit 48 stuck at 1 in slice 1's write
     - Bench test ``long_column``
   * - Top 8, ``svb_bank_arbiter.sv:83`` (all)
     - held ``gather_wait`` bit 2 stuck at 0, so 7 becomes 3
     - Proof by the equivalence checker
   * - Top 105, ``svb_view_former.sv:123`` (control)
     - ``assemble_valid`` stuck at 1 as the load of ``string_length``
     - Model check under the packer's piece order
   * - Top 107, ``svb_gather_packer.sv:388`` (control)
     - ``!flush_pending`` stuck at 1 in ``idle``
     - Model check by induction
   * - Slice 21, ``svb_append_packer.sv:112`` (all)
     - ``cfg_limit > 1024`` becomes ``cfg_limit > 1536``
     - Argument from the slice boundary's stated range
   * - Top 113, ``svb_append_packer.sv:395`` (control)
     - grant not stored in ``spare_index[1]`` when a take meets a grant
       with other than one spare
     - Argument from the stated spare count, proof undecided
   * - Slice 99, ``svb_mbist.sv:94`` (control)
     - ``drain_count`` counts in every state, so slice 0's RAM BIST ends a
       cycle early
     - Argument from the four slices' common start
   * - Slice 103, ``svb_slice.sv:620`` (control)
     - slice 0's ``mbist_done`` stuck at 1
     - Argument from the four slices' common start
   * - Top 91, ``svb_gather_path.sv:245`` (control)
     - ``!flush_asked`` stuck at 1, so a waiting gather asks for a flush
       every cycle
     - Stays
   * - Slice 97, ``svb_bank_arbiter.sv:86`` (control)
     - ``prefer_gather`` set after every cycle, so gathers win every
       conflict
     - Stays

Bench tests
-----------

The design bench already has twelve runs, the most that the sign-off
design check allows (it failed with a thirteenth, ``bench/runs: 13 runs
(at most 12)``). The two new tests therefore run as an extra bench of
``signoff/svb_top.toml`` with the same testbench and model. They count
for the mutant check but not at a release, where the top's figure stays
at the design bench's 27 of 30. The runs, lengths, seeds and checks of
release 1.3 are unchanged.

``partial_word`` first fills every slot of every slice with a column of
forty 1,024-byte strings. It then sends four columns of four long strings
of 17, 33, 49 and 65 bytes (and so on, 16 bytes longer each round), each
the first string of its buffer and each ending one byte into a 16-byte
word, and gathers their views while the input pauses. The last byte is
still in the packer's word buffer, so the gather path must ask for the
partial word before it reads. With bit 0 of the committed count stuck at
1 the slice believes that byte written and reads the stale word. The
model checks every gathered byte, and the test requires that no view is
flagged, since every byte of such a string counts as written (interface
note, Gather beats). The run takes 1,885 cycles.

``long_column`` packs one column of 511 groups of four 1,012-byte and four
13-byte strings and a last row of four 1,012-byte strings. Every string
opens a buffer, so the column carries 4,092 buffers and its eight unused
spares are ``n`` = 4,092 to 4,099, on both sides of 4,096. The mutant
writes bit 12 of the third list entry whenever slice 1 releases a spare,
and the model's column check finds an index missing from the payload and
the buffer list. The run takes 69,787 cycles, 2.4 s in Verilator.

Results on the signoff's own mutated netlist, built with the new
testbench, and on the patched copies of ``make mutant_checks``:

::

    mutant 2,  +test=partial_word: BENCH FAIL gather batch 0 (column 1): gathered byte 98 is 99, expected 6c
    mutant 14, +test=long_column:  BENCH FAIL column 0: index n=4094 missing from payload and buffer list (4100 indices)
    no mutant, both tests:         BENCH PASS
    PASS store_committed caught by partial_word: BENCH FAIL gather batch 0 (column 1): gathered byte 16 is a9, expected 18
    PASS spare_number caught by long_column: BENCH FAIL column 0: index n=4094 missing from payload and buffer list (4100 indices)

Proofs
------

Each proof compares the mutated unit with the original from one reset
cycle. Where the equivalence checker answers, it is used. It proved the
bank arbiter, and it found the view former and the append packer unequal
and gave no answer on the gather packer, in each case because the unit's
inputs were left free where the specification restricts them. There the
open model checker stands in with the stated input rules of
``tests/proofs/``. Each proof was also run on a mutant of the same unit
that the bench catches (``NAME.shown.patch``), and failed there. The
checker's lines are in ``tools/logs/mutant_equivalence.txt`` and the model
checks' summaries in ``runs/r17_proofs.txt``.

Top 8, bank arbiter. The held count of a waiting gather read changes only
at 7. A gather read becomes urgent at 4 and is granted then, or at 5 after
losing one conflict to an urgent drain, after which the preference turns
to gathers, so the count never reaches 7 in functional mode. In BIST mode
no read is granted and no output depends on the count. The equivalence
checker proved the mutated arbiter equal to the original with
``mbist_en`` held at 0 and, separately, at 1, since the interface states
that the pin is static. It found the drain-urgency inversion, a mutant that
the ``workload`` run catches, unequal.

Top 105, view former. An idle assembly cycle reloads ``string_length``
from the last piece. That piece has already been applied, and a start
piece sets the same length again, so the value is unchanged unless a
continuation piece follows a core reset with no start piece before it.
The packer shares the reset, so every string's first piece after a reset
carries ``piece_start`` and a continuation piece always follows one of its
own string (specification, Slice, View former). With that rule and
``scan_en`` low the model check (PDR) proved the two units equal in 2 s.
``string_seq`` never loading, which the ``ring`` run catches, failed the
same proof at step 4.

Top 107, gather packer. The copy changes only the assignment of ``idle``,
so its registers are the original's. The proof reads the copy's ``idle``
expression over the original's signals and shows it equal to the
original's ``idle`` in every reachable state, with the lemma that a
pending flush always leaves a last data or offsets beat waiting. Both
hold by k-induction of depth 4. A copy without ``!data_valid`` in
``idle`` failed at step 3. A full two-copy check of the unit gave no answer within 300 s
(PDR) and failed by plain induction, as did the equivalence checker.

Arguments
---------

Slice 21. The copy differs only for ``cfg_limit`` of 1,025 to 1,536. The
slice boundary table of the specification gives ``cfg_limit`` as 12 to
1,024, and the interface note (String views) gives the limit as
``min(MAX_LENGTH, 1024)`` and never below 12. The top clips the fetched
``MAX_LENGTH`` to that range at each column start and resets it to 1,024,
so no slice input reaches the difference.

Top 113. The dropped store happens only when a take and a grant meet
while the slice holds zero or two spares. A take needs a spare, and two
spares with a grant in flight would be three, while the specification
(Slice, Spares) gives two at a column start and one refill for each spare
taken, and the column end waits for every refill. The model check under
that rule, the column order and the limit range (``tests/proofs/
svb_append_packer.env.sv``) gave no answer within 300 s, and the
equivalence checker without the rule found the units unequal. This one
rests on the argument alone.

Slices 99 and 103. The top raises ``mbist_done`` only when all four slices
and its own controllers are done (interface note, Test ports: done on all
33 macros). Every slice takes ``mbist_en`` and its start from the same top
registers in the same cycle and runs the same controllers on the same
macros, so slices 1 to 3 finish in the cycle in which slice 0 would. A
slice 0 that reports done a cycle early, or always, is masked by the
other three. ``mbist_fail`` does not change. No proof was run, because
the masking needs the whole top.

Survivors left
--------------

Top 91, ``flush_asked``. A gather waiting for an open slot's partial word
asks for a flush in every cycle of its wait instead of once. Each extra
flush rewrites the same zero-padded word and takes one packer cycle from
the appends, so only the cycles of packing change while a gather waits on
an appending slice. The interface states no packing rate while gathering
into the same slice, so no stated bound rules the difference out and no
test at the ports can call it a fault.

Slice 97, ``prefer_gather``. Gather reads win every conflict with drain
reads in slice 0. A drain read still becomes urgent at 7 and is granted in
the next cycle, because a granted gather read restarts its own count, so
no read waits more than the stated eight cycles. Only the split of bank
cycles between drains and gathers changes, which the ports see as timing
within every stated rate.

Mutant counts
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (release 1.3)
     - After
   * - ``svb_top``
     - all
     - 27 of 30
     - 29 of 30
   * - ``svb_top``
     - control
     - 16 of 20
     - 16 of 20
   * - ``svb_slice``
     - all
     - 29 of 30
     - 29 of 30
   * - ``svb_slice``
     - control
     - 17 of 20
     - 17 of 20

The after column comes from ``signoff run signoff/svb_top.toml --only
mutants -j 4`` and the same for ``svb_slice``, on commit ``620b31a`` of
the bench. At the top, mutants 2 and 14 are caught by
``svb_tb.test=partial_word`` and ``svb_tb.test=long_column``, and the check
notes ``all: 90.0% by the design's own bench alone, which is what binds at
a release``. The check took 720 s at the top, against 734 s before, and
164 s at the slice. The proved mutants still count as survivors, because
the check's own proof has no input rules and gives up after about a
minute. The slice's counts do not move, since its four survivors are
answered by arguments and its configuration has no extra bench.

``make mutant_checks`` takes 14 to 16 s from an empty ``build/mutants`` on four
cores: two bench tests on their copies and on ``rtl/``, two equivalence
runs and one counter-example run of the bank arbiter, and four model
checks.

Not checked
-----------

- The model check of the append packer (top 113) gave no answer, and the
  arguments for slices 99 and 103 rest on the top's structure without a
  proof.
- The new tests run in the mutant check only. They are not part of the
  gate-level runs, and at a release the top's count is that of the design
  bench alone.
- The model checks start from zeros in every register that no reset
  sets, as the sign-off check's own proofs do. The equivalence checker
  lets such registers take any value after the reset.
