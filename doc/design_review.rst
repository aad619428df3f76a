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
     - A column starts only after the previous one has drained and its
       requests have been granted. Its end is marked on ``pl_`` by the
       buffer-list beat.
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
