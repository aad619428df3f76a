Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases R1 to R5. Each row gives the failing case, its severity, the fix in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A slot kept in one 128-bit bank takes 16 bytes a cycle, and lengths
       repeating 256, 0, 0, 0 put every long string on one slice under
       round-robin dealing.
     - high
     - A slot's words alternate between the two banks. The first string of
       each view row goes to the slice with the least load and the row's
       other three to the following slices. Views are put back in order by
       sequence number.
     - ``workload``: ``payload_bytes_per_cycle`` on 1,024-byte strings and on
       the 256, 0, 0, 0 pattern
   * - DR2
     - Each drained buffer ends in a partial beat, so 200-byte strings drain at
       31.25 bytes a cycle.
     - medium
     - Buffers drain back to back, with up to three starts a beat in
       ``pl_tuser``.
     - ``workload`` phase with 173- and 200-byte strings
   * - DR3
     - Gathering 16-byte long strings needs two table look-ups a beat, and a
       one-bank slot reads 16 bytes a cycle.
     - high
     - Striped slots read 32 bytes a cycle, and each slice has a gather FIFO
       so that slices read ahead. No descriptor cache was built: the merger
       takes one view a cycle, so a second look-up a cycle would not raise
       the rate. The interface note states the gather rate that the
       block gives (0.37 views and 17.6 bytes a cycle on the bench's mix).
     - ``gather``: gather rate printed as a FIGURE
   * - DR4
     - A reused slot, an index past 256, a view of an earlier column or a view
       beyond the fill returns another buffer's bytes with no flag.
     - high
     - Table entries carry ``n`` bits 17:8 and the column number, look-ups
       are bounded by the count given out, every slot has an owner, and every
       gather checks owner and fill.
     - ``gather_checks``: each case flagged with no bytes
   * - DR5
     - A gather right behind the pack beat of its string reads words still in
       staging.
     - high
     - A gather of an open slot waits until everything up to its end is
       written, and the partial word is written padded on demand.
     - ``gather``: gather one cycle after the last pack beat of 20- and
       256-byte strings
   * - DR6
     - A configuration crossing by toggle depends on history, so the two
       sides disagree after a reset of one domain.
     - high
     - After each reset release the core fetches the whole configuration by
       request and acknowledge, with ``in_tready`` low until it arrives.
     - ``resets``: core reset alone after one and two writes, ring reset
       alone, mid-traffic, with an access right after each release
   * - DR7
     - A transfer completes at the first edge after ``rst_core_n`` falls.
     - medium
     - ``in_tready`` and every output ``tvalid`` are gated after their pin
       registers by the asynchronously asserted reset, bounded by a
       ``set_max_delay``.
     - ``resets``: no handshake while a reset is asserted, the reset falling
       mid-cycle
   * - DR8
     - Four rollovers in one cycle through a single-port table wait up to 8
       cycles, and two rollovers can fall within one round trip.
     - medium
     - The allocator grants every request of a cycle at once, and each slice
       holds two spares.
     - ``rollover`` with all slices at once and the 13 then 1,012-byte
       sequence, under the slice's latency assertion (at most six cycles)
   * - DR9
     - Lengths running ahead of their data fill the length queue and the
       input hangs.
     - medium
     - The pacing rule bounds the lead at Q = 16 strings.
     - ``pacing`` at the largest lead and at none, with the bench checking
       its own stimulus against the rule
   * - DR10
     - Four 900-signal slice buses through a 50 um spine foot need more
       tracks than it has.
     - high
     - The hub sits in the spine level with the channels, and only the host
       buses cross the foot.
     - Top global route with no overflow and its congestion picture
   * - DR11
     - Eight reorder-buffer macros in a row under the spine leave too few
       horizontal tracks.
     - high
     - The reorder buffer is split in two groups of four either side of the
       foot.
     - Top global route, and the floorplan check of macro positions
   * - DR12
     - Bumps of one rail every 5,000 um2 and one source a bump drop 2 to 4%
       at the top, and the slice's M6 drop between landings is counted
       nowhere.
     - high
     - The limit is split 0.4% slice and 2.0% top, top sources cover each
       bump's pad, slice sources sit at the M7 landings, and the M8 and M9
       straps are sized from an IR run on the placed top.
     - IR estimate on the placed top, then sign-off ``ir`` at both levels
       (slice 0.365% VDD, 0.277% VSS after the M5 pitch was halved; top in
       ``runs/r11_signoff.rst``)
   * - DR13
     - The kit's macro Liberty adds its own power to the stated SRAM power.
     - medium
     - The macro views are built from the kit's with their power tables
       removed.
     - Sign-off ``power``, whose notes state that the macros count with
       their stated power only (slice 27.6 mW on the power-virus run)
   * - DR14
     - The top's fixed content nears 12,000 instances before its logic.
     - medium
     - No spine register stage, tied write masks, and the count taken at the
       first synthesis and placement.
     - Cell counts in the run table
   * - R1
     - Gathering the newest string of an open slot hangs when nothing more is
       packed, because its partial word never leaves staging.
     - high
     - The partial word is written zero padded when a gather needs it, kept
       in staging and written again as it grows.
     - ``gather``: short tail gathered with no packing after it
   * - R2
     - A slot is reused while a gather still reads it, so the gather returns
       the new index's bytes unflagged.
     - high
     - Each slot counts its accepted gathers until their last read, and is
       not given a new index until the count is zero.
     - ``gather_checks``: slot reuse under a stalled gather
   * - R3
     - A refill request of one column is numbered in the next, and drains of
       two columns mix on ``pl_``.
     - medium
     - A column starts only after the previous one has finished (its
       buffer list queued behind its payload and its last row offered on
       ``vw_``) and its requests have been granted. Its end is marked on
       ``pl_`` by the buffer-list beat.
     - ``columns``: a rollover at the end of one column, the next right
       behind it
   * - R4
     - A long string's view leaves before its payload is complete, and a
       gather then reads old words.
     - high
     - A long string's view is held in the slice until its last byte has
       entered staging.
     - ``gather``: view order against payload acceptance
   * - R5
     - ``pl_tuser`` can mark only one buffer start a beat and cannot name empty
       buffers.
     - medium
     - Three start slots a beat, and a buffer-list beat per column with up to
       eight empty indices.
     - ``workload`` and ``columns``: beats with two and three starts, and the
       buffer list

Release 1.2 gather pipeline
---------------------------

The changed specification of the gather pipeline was reviewed by an
engineer who had no part in the change, from the requirements, the
specification and the interface note, working the cases of the change
through them cycle by cycle. Every finding was then checked against the
RTL. None found a fault in the RTL: each was a gap or an error in the text,
or a cost of the design that the text did not state, and the fix is in the
specification or the interface note. The bench is locked for this release,
so three cases that it does not reach are run by a directed testbench
written from the interface note (``tests/cases/gather_stress_tb.sv``,
``make stress_sim``), and where neither reaches a case the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The fence was described as waiting for pack data already dealt, so a
       string still in the byte buffer behind a full staging seemed to
       escape it.
     - medium
     - The fence counts the pack bytes accepted before the view, then the
       pieces dealt from them (specification, gather fence).
     - ``gather_timing``: gathers one cycle behind the last pack beat of a
       20-byte and of a 256-byte string
   * - G2
     - If an open slot's fill were its cursor, a stale view into a string
       still arriving would wait for bytes behind its own batch, and a long
       batch would fill the queues and hang ``in_``.
     - high
     - The fill counts bytes of long strings out of staging, so a view
       waits only for bytes already in the packer. The interface states
       that such a view is read or flagged and never waits for later input.
     - ``gather_timing``: a view gathered from a guessed index while its
       string is still arriving
   * - G3
     - A check on a free slot and a rollover taking that slot in the same
       cycle seemed able to pass a view onto the new index's bytes.
     - high
     - A slot opened in the check's cycle, or while the checked request
       waits, fails the check, and the allocator skips a slot under a
       passed check.
     - ``slots`` (reuse under gathers) and ``gather_timing`` (a slot reused
       while a gather still reads it)
   * - G4
     - The pins did not say what a view gives when its buffer is reused
       while the view is in flight.
     - medium
     - The interface's table of shared resources gives it: a flag or the
       old bytes, never another buffer's, and which is free.
     - ``slots`` and ``gather_timing``, whose model takes either outcome
   * - G5
     - The beat count and the announcing read of a view that is not
       aligned to 16 bytes were undefined.
     - high
     - A view gives ``ceil(length / 32)`` beats, the first of several reads
       gives none, a tail beat may follow, and a beat is announced at the
       read that supplies its last byte.
     - ``gather`` and ``random`` (seeds 1 and 2): views at every offset of
       back-to-back strings
   * - G6
     - Aged gather reads take bank cycles from a slice writing a long
       string, which the pins did not list.
     - medium
     - The cost (one bank cycle in five) is stated in the specification
       and among the interface's rate exceptions.
     - ``power_virus``: gathers between pack beats, payload checked; the
       rate cost is not measured
   * - G7
     - The promise of 32 buffers taken while ``pl_tready`` is low fails
       once a gather batch waits on ``in_``.
     - low
     - The interface qualifies the promise.
     - ``make stress_sim``: ``pl_tready`` low for 2,000 cycles under a
       64-view batch with pack beats behind it, then held high and
       toggling
   * - G8
     - The reset text left out state: gather counts, the issue stage, the
       top's announced-beat counts, the accumulator and the port
       registers.
     - medium
     - The text lists every state that the core reset clears and says that
       both sides of every slice port reset in the same cycles. The RTL's
       reset terms were read to confirm it.
     - ``make stress_sim``: a core reset with 28 views taken and 10 gather
       beats waiting, then a column gathered exactly; ``resets`` covers
       core resets during packing
   * - G9
     - The text disagreed on when the configuration is fetched after a ring
       reset.
     - low
     - A fresh fetch starts when the ring reset ends, and gather beats wait
       for it.
     - ``resets``: a ring reset in the middle of a column
   * - G10
     - "Straight to the order queue" let a short view's record overtake the
       long view ahead of it.
     - medium
     - Every view passes the same three look-up stages, so records enter
       in batch order.
     - ``gather`` and ``random`` (seeds 1 and 2): batches of short and long
       views
   * - G11
     - ``gq_offset`` has 10 bits, so an offset of 1,024 or more seemed to
       reach the slice wrapped.
     - high
     - The distributor checks all 32 bits of the offset and of ``n`` and
       flags the view without a request.
     - ``gather``: a view at offset 1,024
   * - G12
     - A failed 1,000-byte view costs 32 empty beats of issue, pull and
       landing slots.
     - medium
     - Kept, and stated in the specification and the interface: to skip
       the beats the merger would need the failure before it pulls, the
       round trip that the change removed.
     - ``gather``: flagged views among good ones, flags and bytes checked;
       ``make stress_sim``: 45 failed 1,000-byte views in one batch
   * - G13
     - Eight inline places are fewer than a record's fourteen cycles, so a
       batch with many short views behind each long one cannot keep one
       view a cycle.
     - low
     - The bound is stated (eight short views per long view's latency). A
       deeper inline queue does not fit the top's cell limit.
     - Not measured
   * - G14
     - The column-start condition seemed to miss views still in the view
       queue or the look-up stages.
     - high
     - The start also waits for the view queue and the three look-up
       stages, as the RTL does.
     - ``gather_timing``: rollovers of a new column right behind a slow
       gather
   * - G15
     - The request-credit loop is held from cycle 0, not 2, so six credits
       would not keep one view a cycle to one slice, and the landing
       queue's reuse rule was unstated.
     - medium
     - The loop is given as cycle 0 to 9 with the credit counted as it
       arrives, the one-slice rate (four in nine) is stated, and so is the
       same-cycle reuse of a landing place.
     - ``gather``: ``gather_views_per_cycle`` 0.933
   * - G16
     - The specification did not say that a view over the limit is
       recorded flagged.
     - low
     - It says so.
     - ``ring``: a gather at ``MAX_LENGTH`` 40

870 ps grade
------------

The cases that the 1.15 GHz grade adds, each with the check or run that
covers it (``runs/r24_grade_1150.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Built by the released flow, the grade's top places its north pins
       anew: 194 of the 243 stood elsewhere than in release 1.5, so the
       block no longer fits the chip's slot.
     - high
     - The grade places those pins from a list written from release 1.5's
       abstract (``pins/svb_top_north_1_5.txt``).
     - ``make GRADE=1150 lef_pins``, and ``lef_pins_broken``, which fails
       on one pin moved by a track
   * - S2
     - The grade's cells need 0.2% more area, which widens the slice by
       0.108 um and the top, built from two slices and the spine, by
       0.216 um.
     - high
     - The grade's slice keeps the released core.
     - ``check_final`` die size; the outline in ``lef_pins``
   * - S3
     - Rows that end beside a memory group leave the rail bare up to the
       first stack inside the rows, and two memory clock buffers on one
       stub gave release 1.5's worst drop.
     - medium
     - Rail ends run on to the next strap of their net, with the grid's
       stack, in the grid stage of both grades' tops and the 870 ps slice.
     - ``make rail_stubs_top``, ``make GRADE=1150 rail_stubs``, and
       ``rail_stubs_broken`` on the top's grid built without the ties;
       sign-off ``ir`` of both grades
   * - S4
     - The reset gate drives ``in_tready``, ``vw_tvalid`` and
       ``pl_tvalid`` from the north reset pin to the south host pins. Its
       slew buffer stood among the loads, so the gate drove 190 um of wire
       (0.432 ns at the slow corner, limit 0.32).
     - high
     - Long nets get a chain of strong buffers at most 60 um apart.
     - sign-off ``electrical`` of the grade's top
   * - S5
     - The scaled port budgets leave the slice 363 ps of a port path and
       the top 507 ps. A split that suits one level may not suit the two
       joined.
     - medium
     - Both shares are scaled from the 943 ps split. Flat timing judges the
       joined paths.
     - sign-off ``slack`` at both levels; ``make GRADE=1150 flat_timing``
   * - S6
     - The grade's top must keep +10 ps at every corner for a metal-only
       ECO. The flow's slack of the top spread from +4 to +25 ps between
       runs.
     - high
     - The top's repairs aim at 20 ps.
     - sign-off ``goals`` (``setup_slack_ns`` at least 0.010)
   * - S7
     - The released bench must pass unchanged at 870 ps. Its cycle limits
       and rate figures count cycles, and its clock follows the period.
     - medium
     - None needed; the bench is locked and run at the grade's period.
     - sign-off ``bench`` and ``design`` of both grade configurations
   * - S8
     - A change made for the grade could move the 943 ps grade's netlists
       or layouts.
     - high
     - Every grade setting is read only where a grade's settings give it,
       and the released settings are unchanged.
     - ``make released_compare`` against release 1.5's checksums
   * - S9
     - The setup margin that the grade needs costs hold cells: 2,597 at the
       top, against 1,944 with the released margin, and 2,564 at 943 ps.
     - low
     - Hold repair keeps 15 ps of setup in hand (S11), and the top has
       1,654. The slice's 872, against 805 at 943 ps, is stated with its
       cause, the pins of the level.
     - ``make GRADE=1150 closure_reports`` (hold cells by cause)
   * - S10
     - At 870 ps the locked bench's draw puts a rollover of slice 3 inside
       the counted window of the 173 to 200 byte phase. Its close cycle
       withholds a lane credit, and with four entries, as many as the
       cycles of the credit loop, the input loses a cycle: 31.983 bytes a
       cycle against at least 32.
     - high
     - The grade has five staging entries and five lane credits a slice
       (define ``SVB_STAGE_ENTRIES=5`` in its design descriptions).
     - sign-off ``bench`` and ``goals`` of ``svb_top_1150``
       (``bench_payload_bytes_per_cycle``); ``make released_compare`` for
       the 943 ps grade's netlists
   * - S11
     - Hold repair after routing may put a hold buffer on a path that setup
       repair has just closed: the top's path to ``data_bytes[135]`` fell
       to +5.0 ps.
     - medium
     - The grade's top keeps 15 ps of setup in hand through hold repair.
     - sign-off ``slack`` and ``goals`` (``setup_slack_ns``) of
       ``svb_top_1150``
