Kalimba-SVB specification
=========================

Kalimba-SVB is the string-view column builder of an analytics offload chip.
It converts string columns from offset-and-data arrays into 16-byte views and
payload buffers, and gathers views back into contiguous data and offsets. The
chip carries four builders, one per query pipeline, and this block is one of
them. It runs at 1.06 GHz (943 ps) in ASAP7 and is built as four identical
hardened slices (``svb_slice``, instances ``u_slice0`` to ``u_slice3``) and a
top level (``svb_top``) that holds the shared logic and the host interfaces.

What is seen at the pins is given in the interface note (Kalimba-SVB
interface). This document describes how the block works inside, its
memories, clocks, test, floorplan and power grid, and derives its main sizes
and margins.

Data flow
---------

Packing:

#. The stream distributor registers each input beat at the pins, pairs the
   lengths with the data bytes and numbers the strings of the column.
#. Each cycle it cuts up to four strings, and up to 40 bytes, from the byte
   stream and deals each to a slice over that slice's lane.
#. The slice's view former builds short views at once. Its append packer
   writes long strings' bytes into the open 1 KB buffer slot and gives the
   view its buffer index and offset.
#. Views wait in the slice's view FIFO and then enter the view reorder buffer
   at the top, which sends them to ``vw_`` in column order.
#. A full slot closes, drains from the banks through the top's output merger
   onto ``pl_``, and the slice continues in a new slot under a spare index.

Gathering:

#. The distributor checks each long view's index against the buffer-index
   allocator and the descriptor table, and sends it to the slice that holds
   the buffer.
#. The slice checks the slot's owner and fill, waits for bytes still being
   written, reads the banks, rotates the bytes to lane 0 and queues them in its
   gather FIFO.
#. The output merger takes each view's bytes in batch order (short views
   carry theirs), packs them into beats and emits one offset per view.

Stream distributor
------------------

Input beats are registered at the pins and enter a four-beat byte buffer. The
cutter works on a 40-byte chunk taken from the three oldest beats at the
current byte pointer, so a string piece can cross a beat boundary without
costing a cycle. The lengths enter a 32-entry length queue. The cutter keeps the next eight lengths in a head window, topped up from the
queue each cycle, with each length also saturated to 6 bits so that the
piece ends can be found with three 6-bit additions. The input's ready
register is set from the byte count after this cycle's cut and the length
count after this cycle's refill, so a cycle that cuts a full beat leaves
room for the next.

Each cycle the cutter takes pieces in string order: the rest of the current
string first, then whole new strings, up to four pieces. A piece is the part
of one string inside the chunk, and may have 0 bytes (an empty string, or a
rejected string whose bytes have run out). A piece that begins before byte
8 ends by byte 32. One that begins at byte 8 or later may run to byte 40,
unless it belongs to a string of 63 bytes or more that does not end there.
So no piece is longer than 32 bytes, and a 32-byte stretch of 9-byte
strings, which holds five pieces, is cut in one cycle whenever the chunk
holds four whole strings. Long strings keep the 32-byte cut, because
moving their starts moved the slices' drains onto their appends in long
columns.

The four lanes share one 40-byte chunk register. A slice reads its piece
modulo 32, so each lane's descriptor carries a wide bit with which the
slice takes chunk bytes 32 to 39 in place of bytes 0 to 7, and the piece's
first byte is given modulo 32.

Dealing. A piece that continues a string goes to the slice that has the
string. The four strings of a view row go to four different slices, because
each slice owns one register-file pair of the reorder buffer. A slice that
has no staging credit, or already takes a piece this cycle, is not free.
The dealer ranks the slices by their closed buffers, as the payload packer
counts them, and then by load, where the load is the bytes a slice still
has to write or drain, as the slice last reported it plus the bytes dealt
to it since, ties to the lower slice number. The slice whose buffer
``pl_`` is draining ranks after the others, because a long string dealt to
it takes both of its banks and stops the drain halfway through a buffer.
A slice with no free slot ranks last of all, because a long string that
does not fit its open buffer would stop the input until a whole buffer
has drained. Each slice takes one string of every view row, so the order
sets when in the row a slice takes its string: the slices with the most
closed buffers take theirs last, which gives the drain, which serves them
first, time to free a slot.

The cycle's first new string takes a slice that its row has not used, a
free one if the row leaves one. A string of up to 63 bytes takes the next
such slice after the slice of the string before it, which spreads short
views' gathers over the slices. A longer string takes the first such slice
in the dealer's order that took no piece in the cycle before, if there is
one: a slice straight behind another string has its staging full, and the
extra packer cycle of a rollover would stop the input even at 870 ps.
Each of the cycle's later new strings takes the next slice after the slice
of the string before it that its row has not used and no string of the
cycle has taken, and waits for the next cycle if that slice is not free.
If the next piece cannot be dealt, it and the pieces after it wait, so
strings keep their order on every lane. The later strings' slices depend
only on registers and the first string's slice, so they are formed for
each first slice and then selected. A choice made string by string within
the cycle would put a chain of four choices ahead of the take decision,
which missed the 870 ps clock.

Sequence numbers. Each string of the column gets the next sequence number
``k``. The distributor holds a string back while ``k`` would overrun the
reorder buffer, that is while ``k`` minus the rows already read times four
reaches 512.

Pacing. Under the rule of the interface note, the length queue never holds
more than Q = 16 lengths of outstanding strings, plus the four of the beat
in the input register, so ``in_tready`` never waits on the lengths' own
data. The rule counts an empty string as outstanding until the strings
before it are complete, because its length leaves the queue only behind
theirs.

Gather beats pass the same input register, and their views wait in a
four-entry view queue. Every view then passes the same three look-up stages
in batch order, so its record reaches the merger's order queue in order.
Short and empty views are recorded without their bytes, which go to the
merger's inline queue, in the same order, as the view leaves the look-up
register. A view longer than the column's limit is recorded flagged. For a
long view the distributor subtracts ``INDEX_BASE`` and checks all 32 bits of
``n`` and of the offset:
``n`` must be below the count the allocator has given out and not older
than the last 256, and the offset below 1,024. It then reads the
descriptor table. The entry's tag (``n`` bits 17:8 and the column number)
must match. It sends the request to the slice named by the entry and a
record of it to the merger's order queue. A view that fails any check is
recorded flagged and sends no request. The distributor takes one gather
view a cycle. A view enters the look-up only when the order queue has room
for it and for every view ahead of it, a short view only when the inline
queue also has room for its bytes, and a long view only when every slice has
a request credit left for it, since its slice is known only after the table
read (see Gather pipeline).

Gather fence. A long view may name a buffer that pack beats accepted ahead
of it are still filling or opening. Unless packing has been settled for
four cycles (every accepted pack byte dealt, and every dealt piece out of
staging), its look-up waits until every pack byte accepted before it has
been dealt, every piece dealt by then has left the slices' staging, and four
more cycles have passed for a buffer opened by those pieces to reach the
table. The byte count is taken as the view enters the look-up register, so
it covers every byte accepted before its gather beat and perhaps a few
after, and the slices' piece counts are taken once those bytes have been
dealt. While the next column's start is pending, the ended column has
finished and all its bytes have been dealt, so the byte step passes, and
gather beats behind a pending start wait in the input register until the
column has started. So a gather never waits on bytes that are dealt only
after a start that itself waits for the look-up.

Column start and end. The input register takes a column's start beat
only once the configuration has been fetched with ``ENABLE`` at 1. As the
beat is accepted at the pins, the fetched ``MAX_LENGTH`` and ``INDEX_BASE``
are copied into a start pair, so a write that is fetched later does not
reach the column. Between columns with ``ENABLE`` at 0 the input register
takes gather beats only: its ready register rises for a gather beat already
offered at the pins, and stays up inside an open batch. The ready register
loads from the admission terms that the next cycle will see, that is the
configuration as this cycle's fetch leaves it and a column that is no
longer busy once it finishes in this cycle. A fetch that clears ``ENABLE``
therefore holds back the very next beat, and a start beat offered behind a
column's finish waits for ``ENABLE``.

The column then starts when the previous column has finished (its buffer
list queued behind its payload and its last row offered on ``vw_``), every
gather batch has ended and the look-up is idle. ``ENABLE`` is not looked at
again, so a column whose start beat has been taken always starts. At the
start the distributor moves the start pair into the column's limit and
base, which the ended column's gathers used until then, resets the sequence
count and pulses ``col_start`` to every slice and to the allocator. After
the column's last piece it pulses ``col_end``.

Slice
-----

Each slice holds:

- the length classifier and view former,
- the append packer with ``STAGE_ENTRIES`` staging entries,
- eight 1 KB slots in two 4 KB banks, with an owner, fill and gather count for
  each slot,
- the drain reader,
- the gather path with its request queue and gather FIFO,
- the view FIFO,
- a March C- BIST controller for its six macros.

View former. A piece with ``lane_start`` begins a string. A string of at most
12 bytes collects its bytes (from one or two pieces) and its view leaves when
the last arrives. A rejected string (over ``cfg_limit``) leaves its view at
once and its bytes are discarded. A long string takes its buffer index and
offset from the append cursor when its first piece is packed, collects its
4-byte prefix, and its view leaves only when its last piece has entered the
staging, so a view never reaches the host ahead of its payload. Short and
rejected strings' views also leave at their last piece.

Append packer. Pieces enter a FIFO of ``STAGE_ENTRIES`` entries, each one
chunk with its descriptor. The packer takes one entry a cycle. For a long
string's first piece it performs the cursor update in one cycle: add the
length to the cursor, compare with the slot end (1,024), and select either the
current slot or a rollover. On a rollover the open slot closes, its partial
word is written, a spare index and a free slot are taken, the cursor restarts
at 0, and a refill request is sent. The packer rotates each piece's bytes to
the cursor's position in a 48-byte word buffer and writes every complete
16-byte word, up to two a cycle. Slot ``s`` occupies rows ``32*s`` to ``32*s+31`` of
both banks, and its word ``w`` lies in bank ``w mod 2`` at row ``32*s + w div
2``, so one string is written and read at 32 bytes a cycle. A
partial word stays in the word buffer until it is completed or the slot
closes. A slot with less than 256 bytes of room closes in the packer's first
idle cycle after its last long string, so that the next long string rarely
has to wait for a rollover. When a gather needs bytes of the partial word, the packer writes it
zero padded and keeps it, and writes it again once it grows.

Staging bubble. A rollover takes the packer one extra cycle, which the
staging absorbs if it has a free entry. With two entries the input loses one
cycle at a rollover. With four, as many as the cycles of the lane credit
loop, no entry is free while the dealer keeps the slice's credits in use,
and the input can lose one cycle at a rollover; five absorb it (Grades).

Spares. A slice holds two spare indices. Both arrive from the allocator at a
column start. A rollover uses one and requests another. If none is left the
packer waits. Every refill is granted within six cycles of the request
(checked by an assertion in the slice).

Slots. A slot is free, open or closed. Opening a slot sends a table write
(open) with the index, slot and fill 0. Closing it sends a table write
(close) with the fill and queues the slot for draining. A closed slot becomes
free when its drain has been read out and its gather count is zero, and it
keeps its owner and contents until it is reused. Free slots are taken in
turn, starting after the slot opened last, so that a drained buffer stays
readable by gathers for as long as possible. At a column start every owner
is cleared.

Drain reader. The oldest closed slot is read into a four-beat drain FIFO,
each bank on its own whenever the append leaves that bank free, so up to
two words a cycle. A beat's bank 0 word is read first and its bank 1 word
in the same cycle or later. Each beat is reported to the top when the read of its bank 1 word is
granted, with a flag on the buffer's last beat, and the top pulls the
beats in order. A pulled beat
returns two cycles later with its buffer's index.

Gather path. Requests wait in a four-entry queue. The head is checked: the
slot's owner must equal ``n``, and offset plus length must not exceed the
slot's fill, which counts the bytes of long strings that have left staging
into the packer. A slot opened in the cycle of its check, or while the
checked request waits for the issue stage, fails the check, and a slot that
has passed a check is not given to a new index until its gather count is
back to zero. A failed request gives as many flagged beats with no bytes as
its length would fill (one for each 32 bytes or part), so that every
request returns the number of beats that the merger expects from its
length. Otherwise the slot's gather count rises, and if the
slot is open, the path waits until the packer has written everything up to
offset plus length (asking for the partial word when needed). It then reads
the needed words two a cycle, registers them, rotates them so the first byte
is at lane 0, and writes up to 32 bytes a beat into a four-beat gather FIFO.
The last read lowers the gather count. Because the bytes are rotated from
the current and the previous read, a view whose bytes span ``r`` reads of
32 bytes gives ``ceil(length / 32)`` beats, which is ``r`` or ``r - 1``: the
first read of a view that spans more than one gives no beat, and a last
tail beat from the previous read alone follows when the count is ``r``. The
fill bounds the wait for an open slot to bytes already past staging. Each
beat is announced to the top when its operation issues (the bank read that
supplies its last byte is granted, or its flagged or tail beat leaves the
issue stage), two cycles before it enters the FIFO. The
FIFO's credits count free entries less the beats issued toward them; a pull
returns a credit in the cycle it arrives, and an operation may take that
credit at once.

Bank arbitration. Appends have priority. A drain read takes any bank that
the append leaves free and never stalls the append. Its wait is bounded by
the slice's free slots, because the slot being drained is not free and the
appends stop when no slot is free. A gather read needs both banks, and one
that has waited four cycles takes the next cycle from the append. Drain and
gather reads alternate between themselves when both can go.

View FIFO. 64 entries of 128 bits in two 64x64 register files, with the
sequence numbers in flip-flops beside them. Views leave toward the top one a
cycle, with no credit, because the top writes each one into the slice's own
reorder-buffer pair in the cycle after it arrives.

Top
---

Buffer-index allocator. At a column start it grants two indices to every
slice (``n`` 0 to 7). Each cycle it grants all refill requests at once,
numbering them in round-robin order from the slice after the last one served,
and queues one table write per grant (granted, not open). It keeps the count
of indices given out, which bounds gather look-ups.

Descriptor table. 256 entries of 34 bits in one 256x34 macro, addressed by
``n`` bits 7:0. An entry holds open, slice, slot, fill, the tag ``n`` bits
17:8 and the column number modulo 128. Writes come from a 16-entry queue and
have priority over look-ups.

View reorder buffer. 128 rows of four views in eight 128x64 register files,
a pair for each slice. Because a row's four strings go to four different
slices, view ``k`` is written into its slice's pair at row ``(k div 4) mod
128``, with its column ``k mod 4`` kept in bits 17:16 of the stored view,
which the length field never uses. A row count for each slice records
arrival. The reader sends a row as soon as all four views are in, and the
column's last row once the column has ended and all its views are in. The
stored column bits steer each pair's view to its place in the row and are
cleared before the pins. When the column's views fill its last row exactly
and that row has left before the reader learns of the column's end, an
empty beat carries ``vw_tlast``. The rejected count compares the views of
each accepted row with the limit held beside the output register, which
loads with the row, so a row that waits on ``vw_tready`` while the next
column starts is still judged by its own column's limit.

Output merger. Four sources compete for ``pl_`` beat by beat: payload, gathered
data, gathered offsets and the buffer list. Payload is pulled from the slices
one buffer at a time and packed back to back in a 64-byte accumulator,
recording up to three starts a beat. At each buffer's end the next buffer
comes from a slice that is not taking appends, so drains do not compete with
the long string in flight. A slice that takes pieces, or holds the string
that the cutter has not finished, is busy. A slice with seven closed
buffers or more that takes no piece, which has no free slot, goes first.
Then come slices with six closed buffers or more that are not busy: those
that the current view row has already used, and then the others. Then
come those with beats that have not taken a piece in both this cycle and
the last, then the quiet slices with beats that the row has used, since
they get no new string until the next row, the other quiet ones, and last
any slice with beats. The first three groups count a slice by its closed
buffers rather than by announced beats, so a slice whose buffer has just
drained is not passed over while the beats of its next buffer are read.
The row's last unused slice takes the very next string, so outside the
first group it counts as busy and is served only when no other slice has
beats. Within each group the choice takes the slice with the most closed
buffers, then the one that took a piece most recently, then the lower
slice number: the dealer gives the slice with the most closed buffers the
row's last string, and a slice that has just finished its string takes
its next one furthest ahead. Gathered bytes come from
short views' own bytes and from the slices' gather FIFOs, one view a cycle in
batch order, packed in a second accumulator. The gather packer's order queue
holds 24 records of mode, flag, slice, length and batch end, and a short
view's 12 bytes wait beside them in an inline queue of eight, read in the
same order. Pulls follow the order queue ahead of the packing: each pulled
view gets exactly the beats that its length fills, back to back, and the
next view's pulls follow at once, from whichever slice holds it. A slice's
beat may be pulled in the cycle that its announcement arrives. Offsets are summed as views pass and sent eight a beat, and a ready data
beat goes to ``pl_`` ahead of them. While an offsets beat waits, the first
view of the next may still pack, its end offset held in the running total
until the waiting beat leaves.

Ring node and configuration. The ring node runs on ``clk_ring``. The core
fetches the configuration with a four-phase request and acknowledge: the
core raises a request, the ring node sees it through a two-flop
synchronizer, captures the configuration into a holding register and raises
its acknowledge, and the core, seeing that through its own synchronizer,
takes the held configuration and lowers the request. The status counters
travel the other way in the same handshake. The core loads the status words
only as it raises the request and holds them until the next rise, and the
words have no reset. A core reset lowers the request without an
acknowledge while the node may still be taking the words, so after a reset
the first request waits 32 core cycles, longer than the node's synchronizer
and sampling edge (three ring cycles). A ``ring_ready`` level from the ring node, low in ring
reset, tells the core to start a fresh fetch after a ring reset ends.

Gather pipeline
---------------

A long view passes these registered stages, one cycle each, at one view a
cycle when nothing waits. Cycle 0 is the cycle in which it leaves the
distributor's view queue for the look-up register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - What waits there
   * - 0
     - Look-up register; the table is read if the view may enter (order
       queue, inline queue and request credits, above)
     - the gather fence, and table writes, which have priority
   * - 1, 2
     - Table read, tag and range check on the registered entry
     - nothing
   * - 3
     - Request to its slice and record to the merger's order queue
     - nothing: room was taken at cycle 0
   * - 4, 5
     - Slice input register, request queue (four entries)
     - the check stage
   * - 6
     - Owner, fill and offset check
     - the issue stage, busy with the request ahead
   * - 7
     - Bank read granted and the beat announced
     - appends (priority), drain reads (they alternate), a free FIFO credit,
       bytes of an open slot not yet written
   * - 8, 9
     - Registered bank data, rotation, gather FIFO (four beats)
     - nothing
   * - 9, 10
     - Announcement at the top, pull issued
     - the pull arbiter (payload and gather alternate when both want a
       pull) and the landing queue's four places, where a place freed by
       packing in a cycle may be taken by a pull in the same cycle
   * - 11, 12
     - Pull at the slice, FIFO pop, returned beat
     - nothing
   * - 13
     - Landing head, packed into the gather accumulator
     - the order of the batch, and ``pl_tready``

The stages bound the rates. A slice's gather FIFO credit goes round in four
cycles (issue at 7, pull at the slice at 11, where the credit is taken again
at once), so four beats sustain one beat a cycle from one slice. A view's
record lives from cycle 0 to cycle 13, about fourteen cycles, and 24
records keep one view a cycle with room for bursts. A request credit is held
from cycle 0, where every slice must have one left beyond the views still
in the table read, to cycle 9, where its return is counted as it arrives.
Four credits a slice therefore keep one view a cycle while a batch's long
views spread over the slices, as the views of consecutive strings do, and
views that all name buffers of one slice gather at up to four in nine
cycles. The inline queue holds eight short views, so a batch keeps one view
a cycle while no more than eight short views follow a long one within its
fourteen cycles. A view whose bytes span ``b`` beats costs ``b`` cycles of
pulls, and pulls of consecutive views follow without a gap, so long views
gather at up to 32 bytes a cycle while no drain competes for the pull slot.
A failed view costs the same cycles as one that passed, without bytes.
Packing shares ``pl_`` and the pull slot with gathering beat by beat, and
banks with appends and drains: a gather read that has waited four cycles
takes one bank cycle from a slice that is writing a long string, so a gather
from an appending slice runs at about one beat in five and slows that
string's appends by as much.

Column end. A gather batch may follow its column's end. The next column
starts only once the last gather beat of every batch has been accepted, the
view queue and the three look-up stages are empty, the order queue and the
inline queue are empty, and no pulled beat is still to be packed, so no
view, record or beat crosses a column start.

Reset. The core reset reaches the top and the slices from one
synchronizer, so both sides of every slice port are reset in the same
cycles and no pulse crosses it. It empties every
queue of the pipeline: the view queue, the look-up stages and the fence,
both order queues, the slices' request queues, check and issue stages and
gather FIFOs, the top's counts of announced beats and of pulls in flight,
the landing queue and the gather accumulator with its running offset. It
clears every slot's gather count and sets the credits back to four requests
and four beats for each slice. A ring reset touches none of it. The core
starts a fresh configuration fetch when the ring reset ends, as for any
fetch, and gather beats wait at ``in_`` until it completes.

Backpressure. With ``pl_tready`` low the output stage keeps its beat, the
accumulator stops and beats wait in the landing queue, which stops the
pulls. The slices' gather FIFOs fill and their reads stop for want of
credit, then their request queues fill and the look-up stops for want of
request credit, then the order queue fills and the view queue, and
``in_tready`` falls for gather beats. Nothing is dropped or reordered, and
the pipeline restarts at full rate when ``pl_tready`` rises.

Slice boundary
--------------

Every slice port is driven and captured by a register on both sides, so a
slice port path is register to register across at most about 100 um. Pulses
last one cycle. A data field is read only while its valid is set, and both
sides load data registers only with their valid, so a field holds its last
value in other cycles. The return ports are the exception: they read zero
between beats, because the top combines the four slices' returns by OR.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, already synchronized, used as a synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan
   * - ``mbist_en``, ``mbist_start``
     - in
     - 1, 1
     - BIST mode and start (core domain level)
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - BIST result for the slice's six macros
   * - ``cfg_limit``
     - in
     - 11
     - Longest accepted string, 12 to 1,024, stable during a column
   * - ``cfg_index_base``
     - in
     - 32
     - ``INDEX_BASE``, stable during a column
   * - ``col_start``, ``col_end``
     - in
     - 1, 1
     - Pulses. ``col_start`` comes before the column's first piece and
       grants. ``col_end`` comes after its last piece.
   * - ``col_done``
     - out
     - 1
     - Pulse: every close and unused-spare message of the column has been sent
   * - ``lane_valid``
     - in
     - 1
     - A piece for this slice
   * - ``lane_data``
     - in
     - 320
     - The chunk, shared by all lanes
   * - ``lane_wide``
     - in
     - 1
     - The piece begins at chunk byte 8 or later, and the slice takes bytes
       32 to 39 in place of bytes 0 to 7
   * - ``lane_first``, ``lane_count``
     - in
     - 5, 6
     - The piece's first byte in the chunk, modulo 32, and its byte count
       (0 to 32)
   * - ``lane_start``, ``lane_end``
     - in
     - 1, 1
     - The piece begins, or ends, a string
   * - ``lane_length``
     - in
     - 16
     - String length, with ``lane_start``
   * - ``lane_seq``
     - in
     - 9
     - Sequence number modulo 512, with ``lane_start``
   * - ``lane_credit``
     - out
     - 1
     - Pulse: one staging entry freed. The top starts with
       ``STAGE_ENTRIES`` credits.
   * - ``load_bytes``
     - out
     - 14
     - Bytes still to write or drain
   * - ``grant_valid``, ``grant_index``
     - in
     - 1, 18
     - A spare index ``n``
   * - ``refill_req``
     - out
     - 1
     - Pulse: a spare was taken
   * - ``tbl_valid``
     - out
     - 1
     - A table message
   * - ``tbl_op``
     - out
     - 2
     - 0 open, 1 close, 2 unused spare at the column end
   * - ``tbl_index``, ``tbl_slot``, ``tbl_fill``
     - out
     - 18, 3, 11
     - Index ``n``, slot and fill
   * - ``view_valid``, ``view_data``, ``view_seq``
     - out
     - 1, 128, 9
     - A view and its sequence number
   * - ``gq_valid``
     - in
     - 1
     - A gather request
   * - ``gq_slot``, ``gq_index``, ``gq_offset``, ``gq_length``
     - in
     - 3, 18, 10, 11
     - Slot, index ``n``, offset and length
   * - ``gq_credit``
     - out
     - 1
     - Pulse: one request entry freed. The top starts with four.
   * - ``rt_pull``, ``rt_pull_kind``
     - in
     - 1, 1
     - Pop one beat from the drain FIFO (0) or the gather FIFO (1)
   * - ``rt_valid``, ``rt_kind``
     - out
     - 1, 1
     - Returned beat, two cycles after its pull. Every return port is zero
       between beats.
   * - ``rt_data``, ``rt_count``
     - out
     - 256, 6
     - Bytes from byte 0 and their count
   * - ``rt_last``, ``rt_flag``
     - out
     - 1, 1
     - Last beat of the buffer or view, and a beat of a failed gather
   * - ``rt_index``
     - out
     - 18
     - Buffer index ``n`` of a drain beat
   * - ``rt_drain_avail``, ``rt_drain_last``
     - out
     - 1, 1
     - Pulse: one drain beat granted the read of its bank 1 word, and whether it is its buffer's last
   * - ``rt_gather_avail``
     - out
     - 1
     - Pulse: one gather beat issued, two cycles before it enters the
       gather FIFO

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per
     - Count
     - Footprint (um)
   * - Payload banks, two banks of two macros side by side
     - ``fakeram_256x64``
     - slice
     - 16
     - 16.72 x 42.0
   * - View FIFO, two macros side by side
     - ``fakeregfile_64x64``
     - slice
     - 8
     - 8.36 x 28.0
   * - View reorder buffer, a pair for each view column
     - ``fakeregfile_128x64``
     - top
     - 8
     - 8.36 x 33.6
   * - Descriptor table
     - ``fakeram7_256x34``
     - top
     - 1
     - 8.93 x 42.0

Every macro sits behind a wrapper (``svb_ram_256x64``, ``svb_ram_256x34``,
``svb_rf_64x64``, ``svb_rf_128x64``) that also holds its BIST multiplexers.
Both clock pins of a register file are on ``clk_core`` and its write mask is
tied to all ones. Reads take one cycle, and every macro output is registered
before any logic, so the bank read into the gather rotator and the
reorder-buffer read are plain macro-to-register paths. The kit ships a
register-file model with the wrong ports, so the project keeps its own
models of all four macros.

The macros have a typical view only. They are timed with a 10% derate, which
takes the 218 ps clock-to-output to about 240 ps. Their Liberty views are
built from the kit's at build time with the power tables removed, so the
SRAM power used for IR analysis comes only from the stated figures: 3.0 mW
for each 256x64, 2.0 mW for each 64x64, 2.4 mW for each 128x64 and 1.8 mW for
the 256x34, 85.0 mW in all at 1.06 GHz with an access every cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``mbist``
     - ``shift``
     - Drives
   * - ``clk_core``
     - 943 ps
     - 943 ps
     - 10 ns
     - Everything but the ring node
   * - ``clk_ring``
     - 5.0 ns
     - 5.0 ns
     - 10 ns
     - The ring node (top only)

The two clocks are asynchronous. Only three signals cross between them, each
through a two-flop synchronizer (``svb_sync2``): the configuration request,
its acknowledge, and the BIST start. The configuration and status words that
travel with the handshake are held stable while they are sampled, so they
cross as qualified data.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain (``svb_reset_sync``). These are the only
flip-flops with an asynchronous reset, because the kit's scan flip-flops have
none. Every other register has a synchronous reset or none. In scan test
(``test_mode`` high) the synchronizers are bypassed so the reset pins reach
the registers directly.

``in_tready``, ``vw_tvalid`` and ``pl_tvalid`` are gated after their pin
registers by the synchronized core reset, and ``ring_out_valid`` by the
synchronized ring reset. Because the synchronizer asserts its output
asynchronously, these outputs fall as soon as the reset pin does, and no
transfer completes at the edge where a reset begins. The gate is a plain
path from the reset pin to the output, bounded by a ``set_max_delay``.

Test
----

Scan is full, with clock gating. Every flip-flop but the reset
synchronizers becomes a scan flip-flop after synthesis, and every clock gate
is an ``svb_clock_gate`` whose test enable is ``scan_en``. A slice has 16
balanced chains and the top 8, 72 in all. A chain that changes clock domain
gets a lockup latch, and no chain ends on a synchronizer's first stage. The
scan ports stand in the RTL with their outputs tied low, and the chains are
stitched by the flow.

Memory BIST is RTL. A March C- controller (``svb_mbist``) drives each group
of identical macros in parallel and compares every macro's read data: one
for the slice's four RAMs, one for its two register files, one for the
top's eight register files and one for the descriptor table. In ``mbist``
mode (``mbist_en`` high, a static pin) the wrappers give the macros to the
controllers, and the test starts from the ring register ``CTRL``. A run
takes 2,564 cycles on the 256-word macros.

Size
----

The parameter that moves size most is ``STAGE_ENTRIES``, the slice's staging
depth (2 to 8, planned 4). Each entry holds one 32-byte chunk with its
descriptor, about 290 flip-flops and their multiplexers. It was to be set after
the first synthesis so that a slice comes nearest 22,000 placed instances,
which is 2. It is 4, because the lane credit loop from the dealer to the
staging and back is four cycles, so fewer entries cannot take a piece every
cycle and the payload rate falls. The 870 ps grade takes 5 (Grades, below). The
top's own logic was first planned at 14,000 instances and synthesizes to
about 41,000 cells, most of them the registers and multiplexers of the
merger, the reorder buffer and the distributor.

The planned size is now the one measured on the layout of release 1.11
(``runs/r31_drain_rate.rst``), with the spare cells apart:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Of them
   * - ``svb_slice``
     - 26,625, 195 spare cells and 6 memories
     - 23,024 synthesized cells, 754 hold cells
   * - ``svb_top``, its own logic
     - 59,930, 455 spare cells and 9 memories
     - 43,400 synthesized cells, 1,335 hold cells, one lockup latch
   * - Whole block
     - 166,430, 1,235 spare cells and 33 memories
     - four slices and the top

The figures are those of the 943 ps grade. The top's synthesized cells
stay under the size check's 45,000, at 43,315 at 943 ps and 41,834 at
870 ps, where the top is synthesized at high effort. The dealing and drain
choice of release 1.11 added about 760 cells to the top. The 40-byte cut, the
dealing by the row's unused slices and the drain choice of release 1.10
added about 1,200 cells to the top and 120 to the slice. Release
1.2 added 513 registers to the gather packer (its order and inline
queues), and the top synthesizes to 1,090 cells more than release 1.1.
The data enables of release 1.3 added 42 cells to the slice and 72 to the
top, counted by the size check. In release 1.4 the top synthesizes to 55
cells more with the same RTL, because its synthesis reads the slice's new
timing view.

Placed cells are standard cells without taps, fill and decap.

RTL freeze
----------

The RTL is frozen. The whole sign-off runs of both levels and the project's
own gate-level checks called for three last changes: ``vw_tlast`` is cleared
by reset, ``pl_tlast`` is held low while ``pl_tvalid`` is low, and the slice
grid and top floorplan moved (``runs/r11_signoff.rst``). From here on an RTL
change needs a reason from a report, a review or a failing test, and the
outlines below join the limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Die area
   * - ``svb_slice``
     - 146.934 x 90.990 um
     - 145.854 x 89.910 um
     - 13,369.5 um2
   * - ``svb_top``
     - 355.158 x 254.880 um
     - 351.918 x 251.640 um
     - 90,522.7 um2

Revisions
---------

Revision 1 is the RTL of ``rtl/`` and the layouts of release 1.4. Revision 2
differs from it in two registers and nothing else:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1
     - Revision 2
   * - ``ID``
     - 0x5356_4201
     - 0x5356_4202
   * - Views-flagged count, ``GATHER_STATUS`` bits 31:16
     - counts modulo 2^16
     - stops at 0xFFFF until a core reset

The slices are the same in both revisions. Revision 2's RTL, model and
testbench are the patches of ``eco/rev2``, which the build applies to
copies in the build folder, and its top is laid out from that RTL by
revision 1's stages and IR ECO, with revision 1's outline and pins. Release
1.5 made it on release 1.4's top in spare cells and metal alone, by the
change list ``eco/changes/rev2.txt`` (``runs/r21_revision_2.rst``), which
names that top's cells and runs at commit ``1893339``.

Grades
------

The block comes in two speed grades for the same chip slot. The 943 ps
grade (1.06 GHz) is the released one, revisions 1 and 2 above. The 870 ps
grade (1.15 GHz) is a second implementation of the same RTL files, with
one more staging entry a slice, for the chip's fast bin
(``runs/r24_grade_1150.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - 943 ps grade
     - 870 ps grade
   * - ``clk_core`` in ``func`` and ``mbist``
     - 943 ps
     - 870 ps
   * - ``clk_ring``, ``shift``
     - 5.0 ns, 10 ns
     - the same
   * - Host port budgets outside the block
     - 380 ps in, 420 ps out
     - 350 ps in, 387 ps out, the 943 ps budgets scaled to the period
   * - The top's share of each slice port path
     - 550 ps
     - 507 ps, scaled the same way
   * - Power goals, power-virus run
     - 23.0 mW a slice, 141.0 mW the block
     - 25.0 mW a slice, 153.0 mW the block, scaled by frequency
   * - Memory power for IR analysis
     - 85.0 mW in all
     - scaled by frequency
   * - RTL and testbench
     - ``rtl/``, ``tb/``
     - the same files
   * - ``STAGE_ENTRIES``, the slices' staging depth and the dealer's lane
       credits
     - 4
     - 5, from the define ``SVB_STAGE_ENTRIES=5`` in the grade's design
       descriptions
   * - Latencies in cycles
     - as above
     - the same
   * - Outline, pins, pin order and pin layers of the top
     - release 1.5
     - the same
   * - Slice outline
     - 146.772 x 90.720 um
     - the same
   * - Power grid
     - rails end where the rows end
     - rails run on to the last strap, and one more M5 pair at the top's
       east core edge

No path class of the 870 ps grade needed a retimed stage, a register in
the spine or a duplicated register. Its one RTL difference is a fifth
staging entry in each slice, with a fifth lane credit at the dealer. It is
there for the payload rate, not for timing. The lane credit loop is four
cycles, so four entries leave no entry free for a rollover's extra packer
cycle (staging bubble, above). At 870 ps the locked bench's random draw
gives the 173 to 200 byte phase a mix of lengths in which one such rollover
falls inside the counted window, and the input then loses a cycle. The
fifth entry absorbs it: the workload run gives 32.000 bytes a cycle against
31.983 with four entries (``runs/r24_grade_1150.rst``). A piece that finds
the staging empty still passes it in the same cycle, so the depth adds no
latency. Every latency in cycles is the same in both grades: the append
cursor updates in one cycle, and a rollover's request, grant and return
take at most six. In time, each latency is 870/943 of the released one.
The 943 ps grade's design descriptions leave the define out, so its RTL keeps four entries. The grade
keeps the slice outline so that the top keeps its outline and pins.
