Kalimba-SVB interface
=====================

Kalimba-SVB turns a string column in offset-and-data form into 16-byte views
and drained payload buffers, and gathers views back into contiguous data and
offsets. This note gives everything that is seen at the ports and in the ring
registers, with enough detail to verify the block from its pins. The design
behind it is described in the specification.

All host ports are AXI4-Stream and follow its handshake: a transfer completes
on a rising edge of ``clk_core`` where ``tvalid`` and ``tready`` are both high.
The host must hold an offered beat unchanged until it is taken, because the
block may decide ``in_tready`` from the beat that is waiting.
Multi-byte fields are little-endian. Bytes are numbered from bit 0 of
``tdata``, so byte ``b`` is ``tdata[8*b+7:8*b]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 943 ps (1.06 GHz). Every host port is on this clock.
   * - ``rst_core_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk_core``.
   * - ``clk_ring``
     - in
     - Register ring clock, 5.0 ns, asynchronous to ``clk_core``.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk_ring``.

The two resets are independent. Either may be asserted alone, at any time,
for at least two cycles of its own clock.

Core reset alone
   The pipeline is emptied. Every column, gather batch, view and buffer in
   flight is lost, and the block waits for a new column start. The ring
   registers keep their values. After release the core fetches the whole
   configuration from the ring, starting 32 ``clk_core`` cycles after the
   release at the earliest, and ``in_tready`` stays low until that fetch has
   completed. Until then the status registers read the last snapshot taken
   before the reset, and from then the counts since the reset, which start
   at 0.

Ring reset alone
   The ring registers return to their reset values. The core keeps running.
   ``in_tready`` falls within 10 ns of ``rst_ring_n`` falling. After release
   the core fetches the configuration again, and ``in_tready`` is low until
   the fetch has completed, so a column can pause for some cycles but loses
   nothing. A column in flight keeps the configuration that it sampled at
   its start. A column whose start beat was taken before ``in_tready`` fell
   takes the configuration fetched before the reset.

No port completes a transfer while the logic behind it is in reset.
``in_tready``, ``vw_tvalid`` and ``pl_tvalid`` are forced low as soon as
``rst_core_n`` falls, without waiting for a clock edge, and stay low until
the configuration fetch after release has completed (``in_tready``) or until
there is new output (``vw_tvalid``, ``pl_tvalid``). The ring output
``ring_out_valid`` is forced low in the same way by ``rst_ring_n``.

Input stream ``in_``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_tvalid``
     - 1
     - Beat valid
   * - ``in_tready``
     - 1
     - Beat accepted
   * - ``in_tdata``
     - 256
     - Pack beat: payload bytes. Gather beat: two views.
   * - ``in_tkeep``
     - 32
     - Valid bytes. Always contiguous from byte 0.
   * - ``in_tlast``
     - 1
     - Pack beat: last beat of the column. Gather beat: last beat of the
       gather batch.
   * - ``in_tuser``
     - 70
     - Beat kind, column start and up to four string lengths

``in_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 0
     - ``kind``
     - 0 pack beat, 1 gather beat
   * - 1
     - ``column_start``
     - Pack beat only: first beat of a new column
   * - ``2 + 17*i`` (i = 0 to 3)
     - ``length_valid[i]``
     - Pack beat only: length field ``i`` holds a string length
   * - ``3 + 17*i`` to ``18 + 17*i``
     - ``length[i]``
     - Length in bytes, 0 to 65,535

Pack beats
~~~~~~~~~~

A column is a sequence of pack beats. The first has ``column_start`` set and
the last has ``in_tlast`` set (one beat may have both). The data bytes of the
column (the data array of the offset-and-data form) are sent back to back in
``in_tdata``, ``in_tkeep`` giving how many bytes a beat carries. Full beats
are expected in normal use, but any beat may carry fewer than 32 bytes, or
none.

The string lengths (the differences of the offsets array) are sent in
``in_tuser``. The valid fields of a beat are taken in order of ``i``, and the
lengths of a column are taken in the order of the strings. A beat may carry a
length without data and data without a length. The lengths must add up to
the column's bytes.

Pacing rule. The host must keep to these three conditions. The block does not
check them, and its behaviour is undefined when one is broken.

1. The length of a non-empty string arrives in the beat that holds the
   string's first byte, or in an earlier beat of the column.
2. The length of an empty string arrives no later than the beat that holds
   the first byte of the next non-empty string, and otherwise no later than
   the column's last beat.
3. At the end of each beat, at most Q = 16 strings are outstanding. A
   string is outstanding from the beat that holds its length until it is
   complete. A non-empty string is complete when its last byte has been
   received, and an empty string when every string before it in the column
   is complete.

A new column may start in the beat after a column's last beat. Its first
beat then waits at the input as `Column end`_ describes.

Gather beats
~~~~~~~~~~~~

A gather beat carries two views: view 0 in bytes 0 to 15 and view 1 in bytes
16 to 31. ``in_tkeep`` is either all ones or ``0x0000ffff`` (one view). Its
length fields and ``column_start`` must be zero. A gather batch is a sequence
of gather beats whose last has ``in_tlast`` set. The views of a batch are
gathered in order.

Gather beats may be sent at any time after a column's first beat, between pack
beats of that column or after its end. A batch's beats may be interleaved with
pack beats of the running column. A gather batch must end before the next
column's first beat is sent. Gather beats always refer to the column whose
first beat came last before them. Those sent after the next column's first
beat wait at the input (``in_tready`` low) until that column has started, so a
gather of the new column never waits on the ended column. Gathering a view
waits for its bytes if they are still being written.

String views
------------

A view is 16 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Short string (0 to 12 bytes)
     - Long string (13 bytes to the limit)
     - Rejected string (over the limit)
   * - 0 to 3
     - length
     - length
     - length
   * - 4 to 7
     - bytes 0 to 3, zero padded
     - bytes 0 to 3 (prefix)
     - zero
   * - 8 to 11
     - bytes 4 to 7, zero padded
     - buffer index
     - zero
   * - 12 to 15
     - bytes 8 to 11, zero padded
     - byte offset in the buffer
     - zero

The length limit is ``min(MAX_LENGTH, 1024)`` and never below 12, so short
strings are never rejected. A rejected string's bytes are discarded, and its
view is recognised by its length. Every view, of any kind, leaves the block
only after its string's last byte has been accepted. A long string is never split: all its bytes
are in one buffer at consecutive offsets.

Buffer indices are ``INDEX_BASE + n``, where ``n`` counts from 0 at each
column start, with 32-bit wrap. A column may use at most 262,144 buffers
(``n`` below 2^18). Every ``n`` from 0 to the last of the column
is delivered on ``pl_`` exactly once, as a payload buffer or as an empty
buffer. The order in which indices are given to buffers, and the order in
which buffers appear on ``pl_``, is free, and the host must take both from
``pl_tuser``. A buffer holds at most 1,024 bytes. It closes when a long
string does not fit in it, and a buffer with less than 256 bytes of room may
also close while its slice has no long string to append.

View output ``vw_``
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``vw_tvalid``
     - 1
     - Row valid
   * - ``vw_tready``
     - 1
     - Row accepted
   * - ``vw_tdata``
     - 512
     - Four views. View ``k`` of the column is in row ``k div 4``, at bits
       ``128*(k mod 4)`` upwards.
   * - ``vw_tuser``
     - 4
     - View-valid mask. All ones except in a column's last row, where the
       low ``m`` bits are set for ``m`` views. ``m`` is 0 for an empty
       column, and for the closing beat described below.
   * - ``vw_tlast``
     - 1
     - Last row of the column. Low after reset, and known at every cycle

Views come out in column order and complete, one row a beat. A row leaves as
soon as all its views are in, without waiting for later input. When the
column ends, its last row carries ``vw_tlast``. Where the views fill the last
row exactly, either that row carries ``vw_tlast`` or one extra beat of mask 0
with ``vw_tlast`` set follows it, and which one is free to the design. A row
counts as having left when it is first offered (``vw_tvalid`` high), whether
or not ``vw_tready`` is high. A column with no strings gives one beat with mask 0 and ``vw_tlast`` set. A long string's view leaves the block only
after the string's last byte has been accepted.

Payload output ``pl_``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pl_tvalid``
     - 1
     - Beat valid
   * - ``pl_tready``
     - 1
     - Beat accepted
   * - ``pl_tdata``
     - 256
     - Beat data, by kind
   * - ``pl_tkeep``
     - 32
     - Valid bytes, contiguous from byte 0
   * - ``pl_tlast``
     - 1
     - Last beat of a column (kind 3) or of a gather batch (kinds 1 and 2).
       Low while ``pl_tvalid`` is low, from the first ``clk_core`` edge of
       a reset on
   * - ``pl_tuser``
     - 124
     - Kind, buffer starts, gather flags

``pl_tdata``, ``pl_tkeep`` and ``pl_tuser`` hold the last beat while
``pl_tvalid`` is low, and a start slot whose valid bit is clear holds an
earlier value. Neither is part of a beat.

``pl_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 1:0
     - ``kind``
     - 0 payload, 1 gathered data, 2 gathered offsets, 3 buffer list
   * - 4:2
     - ``start_valid``
     - Kind 0: start ``j`` holds a buffer start
   * - ``9+5*j:5+5*j`` (j = 0 to 2)
     - ``start_byte[j]``
     - Kind 0: byte of the beat where buffer ``j`` starts
   * - ``51+32*j:20+32*j``
     - ``start_index[j]``
     - Kind 0: that buffer's index
   * - 123:116
     - ``flagged``
     - Kind 2: bit ``v`` is set when offset ``v`` belongs to a view that
       failed its checks

The four kinds share the port. Beats of one kind are in order. Kinds
interleave freely, except that a column's buffer list comes after all of that
column's payload beats, and the next column's payload comes after it.

Kind 0, payload. Closed buffers are drained back to back. Every payload beat
is full (``pl_tkeep`` all ones) except the last payload beat of a column,
which may be partial. Each buffer's bytes are contiguous. Where a buffer
starts inside a beat, a start slot gives the byte and the index, and the
slots of a beat are used from ``j = 0`` in increasing byte order. A buffer
holds at least 13 bytes, so a beat has at most three starts. A beat with no
start continues the buffer before it. A buffer's length is the distance to
the next start, or to the end of the column's payload.

Kind 3, buffer list. Exactly one beat per column, after its last payload
beat, with ``pl_tlast`` set. It lists the column's empty buffers (spare
indices never used), as 32-bit indices in bytes ``4v`` to ``4v+3``, with
``pl_tkeep`` set for the bytes used. There are at most eight.

Kind 1, gathered data. The bytes of the batch's views, in view order and
back to back: a short view gives its inline bytes, a long view the bytes read
from its buffer, and a rejected or flagged view none. Every beat is full but
the batch's last, which has ``pl_tlast`` set and may be partial or empty.
When the bytes fill whole beats, an empty beat with ``pl_tlast`` follows.

Kind 2, gathered offsets. For each view of the batch, in order, the 32-bit
end offset of its bytes in the batch's gathered data (the running total, so
the offsets array is 0 followed by these). Eight a beat, in bytes ``4v`` to
``4v+3`` with ``pl_tkeep`` set for the bytes used. The batch's last offsets
beat has ``pl_tlast`` set. A batch always ends with one kind 1 beat and one
kind 2 beat that have ``pl_tlast`` set.

A long view of a gather batch, or a view longer than the current column's
limit, is flagged, and gives no bytes, when any of these holds:

- its index ``n`` (index less ``INDEX_BASE``) was not given out in the
  current column, or is not among the 256 most recently given out,
- its buffer has been reused for another index since,
- its offset is 1,024 or more, or offset plus length exceeds the bytes
  written to the buffer (every byte of a string whose last byte was accepted
  on ``in_`` before the gather beat counts as written),
- its length is over the current column's limit.

Bytes of a string whose last byte had not been accepted before the gather
beat may be read or flagged, as the timing gives, but a view never waits
for input that follows its own gather beat. A short or empty view is never
flagged. A view whose index names a buffer of
the current column is read from it, so a stale view that happens to name a
live index cannot be told apart.

Column end
~~~~~~~~~~

After a column's last pack beat, every slice closes its open buffer, all
closed buffers drain, and the buffer list beat follows. ``in_tready`` stays
low from the beat after the column's last pack beat until its buffer list is
queued behind its payload and its last row has been offered on ``vw_``, so
gather beats of the ended column also wait for both. On ``pl_`` the buffer
list always comes before the next column's payload.

Only a column's first beat waits for ``CTRL.ENABLE``. While ``ENABLE`` is 0
between columns (after a column has ended and before the next column's first
beat is taken), gather beats of the ended column are taken and answered.
``in_tready`` is a register, so in that state it rises only in the cycle
after a gather beat has been offered (``in_tvalid`` high with ``in_tuser``
bit 0 set), and through the rest of that batch it follows the look-up as
with ``ENABLE`` at 1. The first beat of each batch then costs one extra
cycle. A column's first beat offered while
``ENABLE`` is 0 sees ``in_tready`` low until ``ENABLE`` is 1 and has been
fetched.

Sustained rates
---------------

With ``vw_tready`` and ``pl_tready`` held high, the block takes in each cycle
up to four strings and up to 32 payload bytes. It therefore accepts one full
pack beat a cycle when the strings average 8 bytes or more, and four views a
cycle when they average 8 bytes or less. These hold for any mix of lengths up
to 1,024 bytes, with these exceptions:

- a long string that does not fit the open buffer closes it, which can cost
  one bubble in the 943 ps grade, whose slices stage four beats, and none in
  the 870 ps grade, whose five absorb it,
- the first cycles of a column, until the spare indices arrive (under ten
  cycles),
- the column end, which waits for the drain,
- the payload output carries drained buffers and gathered data together at
  one beat a cycle, so heavy gathering slows packing once the buffers fill.

While ``pl_tready`` is held low, the block accepts at least 32 buffers of
1,024 bytes (four slices of eight slots) before ``in_tready`` stays low,
unless a gather batch is sent meanwhile: its views then fill the gather
queues, ``in_tready`` stays low on one of its beats, and the pack beats
behind it wait too.

With ``pl_tready`` held high and no pack beats in flight, the block takes
one gather view a cycle, and gathers a batch of long views at up to 32
bytes a cycle, one beat a cycle of each view's bytes with no gap between
views. The ``gather`` run measures 1.000 views a cycle on 16-byte long
views and 31.2 bytes a cycle on 1,000-byte views. Each view of a batch
waits until the pack data dealt ahead of it has left staging, and gathered
data shares the payload output with drained buffers beat by beat, so
gathering during packing runs slower. A gather read of a slice that is
writing a long string takes one bank cycle in five from it, which slows
both. Long views that all name one slice's buffers gather at up to four in
nine cycles, and a batch whose short views come more than eight to a long
view slows to the long views' pace. A view that fails its checks in its
slice takes as many cycles as its bytes would have.

Register ring ``ring_``
-----------------------

The ring carries one packet a ``clk_ring`` cycle from node to node.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_out_valid``
     - 1
     - Packet valid
   * - ``ring_in_write``, ``ring_out_write``
     - 1
     - 1 write, 0 read
   * - ``ring_in_done``, ``ring_out_done``
     - 1
     - Set by the node that served the packet
   * - ``ring_in_node``, ``ring_out_node``
     - 4
     - Addressed node
   * - ``ring_in_addr``, ``ring_out_addr``
     - 6
     - Register address
   * - ``ring_in_data``, ``ring_out_data``
     - 32
     - Write data, or read data on the way out

Every packet is forwarded to ``ring_out_*`` two ``clk_ring`` cycles after it
arrives. A packet that arrives in the first two ``clk_ring`` cycles after
``rst_ring_n`` rises may be lost, and is never changed. This node is node 2. A valid packet for node 2 that is not yet done
is served: a write updates the register and is forwarded unchanged but with
``done`` set, and a read is forwarded with ``done`` set and ``data`` holding
the register. Writes to read-only or unused addresses change nothing, and
reads of unused addresses return 0, as do the bits that the table below
does not name. Every other packet passes unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5356_4201 (revision 1), 0x5356_4202 (revision 2)
     - Block identity
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``ENABLE``: while 0, the block accepts no new column. Bit 1
       ``MBIST_START``: starts memory BIST while ``mbist_en`` is high.
   * - 0x02
     - ``MAX_LENGTH``
     - RW
     - 0x0000_0400
     - bits 15:0, longest accepted string
   * - 0x03
     - ``INDEX_BASE``
     - RW
     - 0
     - Added to every buffer index
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 columns completed, bits 31:16 strings rejected
   * - 0x05
     - ``GATHER_STATUS``
     - RO
     - 0
     - bits 15:0 views gathered (flagged ones included), bits 31:16 views
       flagged (saturating in revision 2)
   * - 0x06
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 done, bit 1 fail

``ENABLE``, ``MAX_LENGTH`` and ``INDEX_BASE`` take effect at the next column
start after the core has fetched them. The core fetches the configuration
over and over, and one fetch takes under 40 ``clk_core`` cycles and 10
``clk_ring`` cycles, so a write that completes on the ring 100 ns before a
column start applies to that column. A column already started keeps its
values. The status registers are snapshots of counters in the core, renewed
by each fetch, and count modulo 2^16, so the host takes differences between
reads. A count includes an event at the latest 20 ``clk_core`` cycles after
its last output was accepted (a column's buffer list and last row, a rejected
string's row, a gathered view's offsets beat), and never before the input
behind it was accepted. ``STATUS`` bits 31:16 count each rejected string
against the limit of its own column, even when its row leaves on ``vw_``
after the next column has started.

In revision 2 the views-flagged count is an error count. It stops at 0xFFFF
and holds there until a core reset, so a host that reads rarely never sees a
storm of failed views as a few. The other three counts still count modulo
2^16. ``ID`` tells the revisions apart. Nothing else differs between them.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``test_mode``
     - 1
     - Scan test. Bypasses the reset synchronizers so the reset pins reach
       the registers directly. Held low in functional use.
   * - ``scan_en``
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 72
     - Chain inputs: 0 to 63 are the slices' chains (16 each, slice 0 first),
       64 to 71 the top's
   * - ``scan_out``
     - 72
     - Chain outputs, numbered as ``scan_in``. Defined only while shifting
       (``test_mode`` and ``scan_en`` high). In functional use each carries
       its chain's last register.
   * - ``mbist_en``
     - 1
     - Static. Selects memory BIST mode, in which the macros belong to the
       BIST controllers. Changed only while the host ports are idle. From
       the third ``clk_core`` edge after it rises, the host ports accept
       nothing.
   * - ``mbist_done``
     - 1
     - BIST has finished on all 33 macros
   * - ``mbist_fail``
     - 1
     - BIST found a fault. Valid with ``mbist_done``.

Memory BIST runs once while ``mbist_en`` and ``CTRL.MBIST_START`` are both
1, and ``mbist_en`` falling ends it and clears the result. A run tests every
macro at once with March C- at speed and finishes within 4,000 ``clk_core``
cycles. ``mbist_done`` and ``mbist_fail`` then hold until ``mbist_en`` falls
or a core reset. ``MBIST_STATUS`` reads the same two bits. The macro
contents are lost. Functional use may follow a run once ``mbist_en`` is low,
without a core reset.

Where requests meet
-------------------

These resources are shared inside the block. What the host sees is stated
for each, and is what the bench holds the design to.

.. list-table::
   :header-rows: 1

   * - Resource
     - Who meets there
     - Outcome
   * - A slice's payload banks (single port)
     - Append writes, drain reads, gather reads
     - Append first. A drain read takes any bank the append leaves free. A
       gather read that has waited 4 cycles goes next, and drain and gather
       reads alternate. No gather read waits more than 4 cycles for a bank.
   * - Slices for the strings of one view row
     - Up to four new strings a cycle
     - The four strings of a row go to four different slices, the first to
       the least loaded. A string whose slice cannot take it waits. Views
       leave in column order whatever the order in which slices finish them.
   * - Descriptor table port
     - Index grants, buffer opens and closes, gather look-ups
     - Writes first, from the slice with the fullest write queue, equal
       queues in turn, then look-ups. A look-up always sees
       every write of a buffer whose view has left the block.
   * - Buffer-index allocator
     - Refill requests of the four slices in one cycle
     - All granted in the same cycle, numbered in round-robin order starting
       after the last slice served. The order of indices is free to the host.
   * - Output merger (``pl_``)
     - Payload, gathered data, gathered offsets, buffer list
     - Round robin by beat among kinds that have a beat ready, with the
       ordering rules of `Payload output pl_`_. Gathered offsets also wait
       while a gathered data beat is ready.
   * - A buffer slot
     - A new index, and a gather still reading the slot
     - Each slice reuses its eight slots in turn after the one it opened
       last, passing over a slot that is still draining or that a gather
       still reads. The slot is not given to a new index until every gather
       that has passed its owner and fill checks on it has read its last
       word.
       A view whose buffer was reused before its gather beat was accepted
       is flagged. One whose buffer is reused while the view is in flight
       gives either the old bytes or a flag, never another buffer's bytes,
       and which one is free to the design.
