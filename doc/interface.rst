Cedar-TLSRX interface specification
===================================

Cedar-TLSRX decrypts and verifies TLS 1.2 records of the four CBC suites AES-128-CBC and AES-256-CBC with HMAC-SHA-1
or HMAC-SHA-256. Records arrive in segments on the receive stream, each connection is pinned to one of four lanes, and
every record leaves on the egress stream as released plaintext, a status beat at a fixed cycle, and the held tail.
This document gives everything that is seen at the ports and registers of ``tlsrx_top`` and of the lane partition
``tlsrx_lane``. A testbench is expected to be written from it alone.

Conventions
-----------

Every stream is valid/ready: a beat transfers in a cycle of ``clk`` where both are high. Once valid is high, the
source holds the beat unchanged until it transfers. Ready may change freely. A multi-byte data field carries byte
``i`` of the wire at bits ``[8i+7:8i]`` (byte 0 is the first byte on the wire). A numeric field (length, sequence
number, count) is an ordinary binary number in the bits given, except the descriptor's ``length``, which keeps the
header's wire order (Descriptor beat). Reserved bits are sent as zero and ignored on receipt.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional and MBIST use, 1 in the scan modes, where it holds every SRAM's enables low (release 1.1).
       It changes only while ``rst_n`` is low.
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1, 1
     - clk
     - Receive stream handshake
   * - ``rx_first``
     - in
     - 1
     - clk
     - High on a descriptor beat (the first beat of a segment) and only there
   * - ``rx_last``
     - in
     - 1
     - clk
     - High on the last beat of a segment
   * - ``rx_data``
     - in
     - 128
     - clk
     - Descriptor or ciphertext block
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 1, 1
     - clk
     - Egress stream handshake
   * - ``tx_first``, ``tx_last``
     - out
     - 1, 1
     - clk
     - First (header) and last beat of an egress segment
   * - ``tx_data``
     - out
     - 128
     - clk
     - Egress header or data
   * - ``cm_req_valid``, ``cm_req_ready``
     - out, in
     - 1, 1
     - clk
     - Context request handshake
   * - ``cm_req_kind``
     - out
     - 2
     - clk
     - 0 fetch, 1 write-back only, 2 resync
   * - ``cm_req_conn``
     - out
     - 16
     - clk
     - Connection to fetch (kind 0)
   * - ``cm_req_wb_valid``
     - out
     - 1
     - clk
     - The request carries a write-back
   * - ``cm_req_wb_conn``, ``cm_req_wb_seq``
     - out
     - 16, 64
     - clk
     - Written-back connection and its next sequence number
   * - ``cm_rsp_valid``, ``cm_rsp_ready``
     - in, out
     - 1, 1
     - clk
     - Refill handshake
   * - ``cm_rsp_sync``
     - in
     - 1
     - clk
     - Marks the one-beat reply to a resync request
   * - ``cm_rsp_data``
     - in
     - 128
     - clk
     - Context row beat
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - Register ring clock (200 MHz) and reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring_clk
     - Ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring_clk
     - Ring frame to the next node
   * - ``jtag_tck``, ``jtag_trst_n``
     - in
     - 1, 1
     -
     - TAP clock (50 MHz at most) and asynchronous TAP reset
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1, 1
     - tck rise
     - TAP mode select and data in
   * - ``jtag_tdo``
     - out
     - 1
     - tck fall
     - TAP data out
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - Scan chain ends

The three clocks are asynchronous to each other. No output depends combinationally on an input. The external timing
budgets are given in the plan, section Clocks and port budgets.

Receive stream
--------------

The sender delivers each TLS record as one or more segments. A segment is one descriptor beat, with ``rx_first`` high,
followed by whole 16-byte blocks, one a beat. ``rx_last`` is high on the segment's last beat.

Descriptor beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - ``conn_id``
     - Connection. The lane is ``conn_id[1:0]``, the cache set ``conn_id[7:0]``
   * - ``[16]``
     - ``first``
     - The record's first segment
   * - ``[17]``
     - ``last``
     - The record's last segment
   * - ``[18]``
     - ``fail``
     - Reserved on the receive stream (zero). Set by the dispatcher on the ``rec_`` port only
   * - ``[30:24]``
     - ``blocks``
     - Record blocks in this segment, 1 to 64. The two copy blocks are not counted
   * - ``[39:32]``
     - ``type``
     - TLS content type (first segment only)
   * - ``[55:40]``
     - ``version``
     - TLS version, wire bytes 1 and 2 (first segment only)
   * - ``[71:56]``
     - ``length``
     - TLS record length as the header's two wire bytes 3 and 4 (bits ``[63:56]`` the high byte)
   * - ``[127:72]``
     - reserved
     -

The header fields are the record's five header bytes in wire order, so ``[71:32]`` holds them as bytes 4 to 8 of the
beat. ``type``, ``version`` and ``length`` are read from a record's first segment and ignored on later segments. The record length counts the explicit IV and the ciphertext. It must be a multiple of 16, at least 32 and at
most 18,432.

A record of length ``L`` has ``n = L/16 - 1`` ciphertext blocks ``C1`` to ``Cn`` after its explicit IV ``C0``.
Its first segment carries, right after the descriptor, a copy of ``C(n-1)`` and then a copy of ``Cn`` (for ``n = 1``
the first copy is the IV). These two beats let the lane find the pad byte before it hashes the first block. Then
follow the record's blocks ``C0, C1, ...`` in order. Later segments carry no copies. The ``blocks`` fields of a
record's segments add up to ``n + 1``.

Sender rules
~~~~~~~~~~~~

1. A segment holds at most 64 record blocks (1 KB).
2. A lane has at most one open record. A record is open from its first segment to its last. Records of one
   connection are sent in order.
3. Segments of records on different lanes may interleave freely.
4. ``rx_first`` is high exactly on descriptor beats.

A record that breaks rules 2 or the length and block count rules is a protocol error, handled as described under
Protocol errors. The receive stream never deadlocks on a protocol error.

Throughput
~~~~~~~~~~

The dispatcher passes one 128-bit beat to a lane as two 64-bit ``rec_`` beats, so within a segment ``rx_ready`` is high
about every other cycle. Its receive register and two-beat queue can take up to three beats ahead of the dispatcher,
after which ``rx_ready`` stays low while a descriptor waits for its context lookup, for the addressed lane to have a
whole segment of staging free, for dispatch to be enabled (a first segment while no record is open) or for MBIST to end.
A descriptor taken into the queue in such a wait is looked up only when the wait ends. The requirements ask for 27 Gb/s
of 16 KB records with two hash engines a lane and accept a lane period of about 17,200 cycles with one. With its one
engine a lane takes 16,791 cycles a record (testbench workload run), so four lanes carry 26.5 Gb/s of 16 KB records at
850 MHz and 31.2 Gb/s at 1 GHz.

Egress stream
-------------

Every record leaves as zero or more data segments of released plaintext, then one status segment, then, if the
record passed, one tail segment with the rest of its data. A segment is one header beat with ``tx_first`` high and
then its data beats. ``tx_last`` is high on the last beat. Data beats carry 16 plaintext bytes each. The last beat of
a segment carries zeros past the byte count. The header uses ``tx_data[63:0]``, and ``tx_data[127:64]`` is zero.

.. list-table:: Egress header
   :header-rows: 1

   * - Bits
     - Data and tail segment
     - Status segment
   * - ``[15:0]``
     - ``conn_id``
     - ``conn_id``
   * - ``[19:16]``
     - kind: 0 data, 2 tail
     - kind: 1 status
   * - ``[23:20]``
     - reserved
     - verdict: 0 good, 1 bad record, 2 aborted
   * - ``[24]``
     - reserved
     - suite uses SHA-256
   * - ``[25]``
     - reserved
     - suite uses AES-256
   * - ``[31:26]``
     - reserved
     - reserved
   * - ``[47:32]``
     - byte count of the data beats
     - data length ``d`` of the record in bytes
   * - ``[63:48]``
     - reserved
     - verdict latency in ``clk`` cycles

A status segment is the header beat alone. A bad MAC, bad padding and an out-of-range pad all give the one verdict
"bad record". The status's ``d`` is free for an aborted record and for a record whose copy blocks differ from
``C(n-1)`` and ``Cn``. A data segment holds 1 to 64 whole blocks of released plaintext. The tail segment holds the record's
data bytes that were not released, possibly none (its byte count is then zero and it has only the header beat).
After a bad or aborted record no tail segment follows, and the DMA must discard the record's released data.

Segments of different lanes interleave at segment boundaries only. The order between lanes is free: the merger takes
the lanes in round robin at segment boundaries.

Record semantics
----------------

Decryption is AES in CBC mode: ``Pi = AES-1(Ci) xor C(i-1)`` for ``i = 1 .. n``, with ``C0`` the IV. The plaintext is
``P = P1 .. Pn``, ``16n`` bytes. Its last byte ``pb`` is the pad byte. With MAC length ``maclen`` (20 for SHA-1, 32 for
SHA-256) the record is well formed when ``16n >= maclen + 1 + pb``. Then the data length is
``d = 16n - maclen - 1 - pb``, the received MAC is ``P[d .. d+maclen-1]`` and the ``pb + 1`` bytes from ``P[16n-pb-1]``
on must all equal ``pb``. Otherwise the pad is out of range, ``d`` is taken as 0 and the record is bad.

The MAC is ``HMAC(mac_key, seq || type || version || d || P[0 .. d-1])`` with ``seq`` the 64-bit sequence number and
``d`` two bytes, all big-endian (TLS 1.2, RFC 5246, section 6.2.3.1). The context row gives the HMAC inner and outer
chaining states after the key blocks, so the key itself never enters the block. The record is good when it is well
formed, every padding byte equals ``pb`` and the MAC matches. The comparison takes the same time whatever the data.

Released and held data
~~~~~~~~~~~~~~~~~~~~~~

The last 18 plaintext blocks (288 bytes, the most that MAC and padding can take) are held until the verdict. All
blocks before them are released as data segments as soon as they are decrypted. A record of 18 blocks or fewer
releases nothing before its status.

Fixed verdict time
~~~~~~~~~~~~~~~~~~

The status beat leaves the lane's ``out_`` port exactly ``V`` cycles after the record's last ciphertext block is read
from staging, where ``V`` depends only on the MAC algorithm: at most 480 for SHA-256 and 590 for SHA-1. The status
header reports the count that the lane measured. It is the same for every pad length, tag result and record length,
and it does not depend on the records before it or on ``tx_ready``. The lane holds back a record's last ciphertext
block until (a) its bulk hash is done, (b) a hash engine is free for the candidates and (c) every earlier beat of the
lane has been accepted at ``out_``, with ``out_ready`` high. The merger keeps a buffer for each lane whose ready, once
high, stays high until that lane sends a beat, so the status beat is always accepted on time. An aborted record's
status also leaves ``V`` cycles after its last block, filler included, is read from staging.

Context rows
------------

A context row is 1,024 bits. The manager returns it as eight 128-bit beats, beat ``k`` carrying bits
``[128k+127:128k]``. The dispatcher gives it to a lane as sixteen 64-bit beats, beat ``k`` carrying
``[64k+63:64k]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[255:0]``
     - AES key, key byte ``i`` at ``[8i+7:8i]``. AES-128 uses ``[127:0]``
   * - ``[511:256]``
     - HMAC inner chaining state, word ``Hj`` at ``[256+32j+31 : 256+32j]``. SHA-1 uses ``H0`` to ``H4``
   * - ``[767:512]``
     - HMAC outer chaining state, the same layout
   * - ``[831:768]``
     - Sequence number. In the manager's and the cache's copy it is the next number to use. On ``ctx_`` it is the
       record's own number
   * - ``[832]``
     - Suite uses AES-256
   * - ``[833]``
     - Suite uses SHA-256
   * - ``[847:840]``
     - Cache tag, ``conn_id[15:8]``. The manager fills it in
   * - other
     - Reserved, zero

Context manager port
--------------------

The cache holds 256 rows, direct mapped on ``conn_id[7:0]``. On a miss it sends one request and the manager answers
with the row in eight beats. Requests are applied and answered in order.

.. list-table:: Request kinds
   :header-rows: 1

   * - ``cm_req_kind``
     - Meaning
     - Answer
   * - 0 fetch
     - Send the row of ``cm_req_conn``. If ``cm_req_wb_valid``, first store ``cm_req_wb_seq`` as the next sequence
       number of ``cm_req_wb_conn`` (the evicted connection)
     - Eight beats, ``cm_rsp_sync`` low
   * - 1 write-back
     - Store ``cm_req_wb_seq`` for ``cm_req_wb_conn`` (an invalidated entry). ``cm_req_wb_valid`` is high
     - None
   * - 2 resync
     - No data. Answer after every earlier answer
     - One beat with ``cm_rsp_sync`` high, data ignored

After a core reset the cache sends one resync request before any other, and discards every response beat until it
takes a beat with ``cm_rsp_sync`` high after its resync request was accepted on ``cm_req``. Later ``cm_rsp_sync``
beats are ignored. When the manager accepts a resync request, it still applies the write-backs of every earlier
request, but it sends no further beat of a row that was requested before the resync, apart from a beat already
waiting on ``cm_rsp``. Rows that were requested before the reset are therefore never taken as a later row, however
close together core resets come. Without the manager's rule, three core resets within one resync round trip could
misalign a refill (section Context cache). A core reset drops every cached entry without a write-back, so after an
unplanned core reset the manager must take each connection's next sequence number from its own copy. Numbers handed
out since the last write-back are lost, and software must renegotiate those connections. Software avoids this
before a planned reset by flushing the cache through the ring.

The manager's row for a connection carries the next sequence number. The cache hands that number to the record and
keeps the number plus one, so back-to-back records of one connection never reuse a number.

Operations on one set
~~~~~~~~~~~~~~~~~~~~~

Lookups, refills, write-backs and ring invalidates pass through one pipeline, and an operation waits while another
is in flight on the same set. The outcomes where they meet are these.

- A lookup that misses holds its set until the refill has been written. An invalidate of that set waits for it and
  then writes the refilled entry back.
- An invalidate that finds the set idle and the tag equal writes the entry back (kind 1) and clears it. An invalidate
  that finds another tag or an invalid set does nothing.
- A lookup that hits hands out the number and writes the number plus one in the same pass, so an invalidate that
  follows writes back the incremented number.

The full rules and their proof by model checking are in the specification section Context cache.

Ring node
---------

The ring carries 48-bit frames on ``ring_clk``, one a cycle at most, with no back-pressure. The node passes every
frame that is not addressed to it one cycle later, unchanged. A request addressed to it is replaced by its response
one cycle later. A frame is this.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - Data: write data in a request, read data or the write data in a response
   * - ``[39:32]``
     - Register address (byte address, multiple of 4)
   * - ``[45:40]``
     - Node number. This node is 5
   * - ``[46]``
     - Write (1) or read (0)
   * - ``[47]``
     - Response (1) or request (0). A response is never taken by a node

Registers
~~~~~~~~~

Bits that the table does not name read 0 (``CONTROL`` bits 31 to 1, ``STATUS`` bits 31 to 4).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x7C5A_0001. Bits 7 to 0 are the revision field (0x01), set in metal with the node number
   * - 0x04
     - ``CONTROL``
     - RW
     - Bit 0: dispatch enable, reset value 1. When 0, later segments of records already started still pass, so
       those records complete. A descriptor with ``first`` set still passes while a record is open on any lane,
       and waits at the head of the receive queue once none is. The receive stream then stops within three beats.
       Once it has cleared the bit, software must keep the sender from starting new records until core idle
   * - 0x08
     - ``INVALIDATE``
     - WO
     - Writing starts an invalidate. Bits ``[15:0]`` the connection, bit 31 all entries (a flush). Ignored while
       busy
   * - 0x0C
     - ``STATUS``
     - RO
     - Bit 0 invalidate busy, bit 1 snapshot busy, bit 2 core idle (no open record, no lane busy), bit 3 core in reset
   * - 0x10
     - ``SNAPSHOT``
     - WO
     - Writing any value copies the core counters into the snapshot registers
   * - 0x20
     - ``RECORDS_GOOD``
     - RO
     - Snapshot, 32 bits
   * - 0x24
     - ``RECORDS_BAD``
     - RO
     - Snapshot, bad and aborted records
   * - 0x28
     - ``PROTOCOL_ERRORS``
     - RO
     - Snapshot
   * - 0x2C
     - ``CACHE_MISSES``
     - RO
     - Snapshot

A read of an unlisted address returns zero. ``INVALIDATE`` and ``SNAPSHOT`` reach the core through a handshake that
takes a few ring cycles, and their busy bits stay high until the core has finished. The dispatch enable of ``CONTROL``
is a level that reaches the core two to three core cycles after the write and has no busy bit. While the core is in
reset both busy bits read 1.
``RECORDS_GOOD`` to ``CACHE_MISSES`` count in the core domain from its reset and wrap. The snapshot holds their
values from the last ``SNAPSHOT`` command.

Resets
------

Each reset input is synchronized in its own domain for both assertion and release, two flops deep, so the logic of a
domain enters and leaves reset on a clock edge of that domain. ``jtag_trst_n`` clears the TAP asynchronously, as
IEEE 1149.1 requires. A domain counts as in reset while its synchronized reset is asserted. In that time every valid
and ready output of its ports is low, so no transfer completes while the logic behind a port is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Dispatcher, cache valid bits, lanes, merger, core counters, core side of the ring and TAP crossings
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ring node registers and its side of the crossing. The ring passes no frames while in reset
   * - ``jtag_trst_n``
     - 10 ns
     - TAP controller (to Test-Logic-Reset), instruction (IDCODE), the requests and status copy on the TCK side of
       the BIST crossing

The two acknowledge synchronizers on the TCK side of the BIST crossing have no reset and take their value from the
core within two TCK edges. A host clocks TCK for at least two edges after ``jtag_trst_n`` rises before it moves the
TAP out of Test-Logic-Reset; the five TMS-high edges of a TAP reset give this. In a four-state simulation that holds
TCK still through the reset, the synchronizers stay unknown and the status handshake with them.

A reset of one domain alone leaves the other domains running. A ring command in flight when the core is reset is
dropped, and the ring's busy bits fall within 8 ring cycles after the core leaves reset. A dropped ``SNAPSHOT``
leaves the snapshot registers as they were. A core reset while MBIST
runs stops it, and the status reads not done.

A core or ring reset ends when its synchronizer releases it, on the second edge of its clock after the pin rises. Until
then the domain is in reset, its valid and ready outputs are low, and the ring passes no frames, so a ring master
sends its first frame no earlier than the third ``ring_clk`` edge after ``ring_rst_n`` rises. The first access in the
first cycle after a reset ends is served normally.

``test_mode`` changes only while ``rst_n`` is low, and stays low through the whole of functional and MBIST use. In
release 1.1 it holds the chip enable and write enable of all 20 SRAMs low while it is high, and nothing else in the
block reads it. A rise in mid-traffic therefore drops SRAM reads and writes in flight: a record can leave with stale
data and a good verdict, the cache can mark a half-written row valid and write back a wrong sequence number, and a
March run can report fault-free SRAMs as failing or miss a fault. A core reset after ``test_mode`` falls clears every
record and cache entry. The testbench's ``resets`` run raises ``test_mode`` in mid-traffic, lowers it, resets the core
and checks that traffic passes again. Release 1.0 did not read ``test_mode``.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures ``0001``.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE`` (reset value)
     - 32 bits, see below
   * - 0x8
     - ``MBIST_CTRL``
     - 1 bit. Update-DR with 1 requests a start, on the falling edge of TCK in Update-DR
   * - 0x9
     - ``MBIST_STATUS``
     - 24 bits, captured at Capture-DR
   * - 0xF
     - ``BYPASS``
     - 1 bit
   * - other
     -
     - ``BYPASS``

The IDCODE is 0x0C5A_1001: version 0, part number 0xC5A1, and bit 0 one. The manufacturer field is zero until chip
integration assigns one. From release 1.3 the version and manufacturer fields, the ring node number and the ``ID``
register's revision field can be changed in metal alone (integration notes, section Identity in metal).

.. list-table:: MBIST_STATUS, bit 0 shifted out first
   :header-rows: 1

   * - Bits
     - Field
   * - ``[19:0]``
     - Fail map: bit ``4k+j`` lane ``k`` SRAM ``j`` (0, 1 staging, 2, 3 plaintext), bits 16 to 19 context SRAMs 0 to 3
   * - ``[20]``
     - Done
   * - ``[21]``
     - Pass (done and no fail)
   * - ``[22]``
     - Start refused
   * - ``[23]``
     - Running

The status register is a copy that the TAP refreshes from the core through a handshake, so it can lag the core by up
to 12 ``jtag_tck`` cycles. A host waits that long after a start request, or after done could have risen, before it
trusts a read. An Update-DR of ``MBIST_CTRL`` while the core is in reset is ignored.

A start is refused unless the dispatcher and every lane are idle and no cache entry is valid. Software stops traffic
and flushes the cache through the ring first, because March C- overwrites every row. A refused start sets bit 22
until the next start request. An accepted start runs March C- on all 20 SRAMs together at ``clk`` speed and ends in
under 5,000 cycles. While it runs, the dispatcher starts no segment. After it, the SRAM contents are unknown and
every cache entry stays invalid.

Lane ports
----------

All lane pins lie on the north edge. Every lane port is registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and the top's synchronized core reset (synchronous, active low)
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - in, out, in
     - 1, 1, 64
     - Record segments from the dispatcher
   * - ``ctx_valid``, ``ctx_ready``, ``ctx_data``
     - in, out, in
     - 1, 1, 64
     - Context rows, sixteen beats a row
   * - ``out_valid``, ``out_ready``, ``out_last``, ``out_data``
     - out, in, out, out
     - 1, 1, 1, 64
     - Egress segments to the merger
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts March C- on the lane's four SRAMs
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 4
     - Done (held until the next start) and the fail map
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - 4, 4, 1, 1
     - Scan

A segment on ``rec_`` is the receive segment with each 128-bit beat split into two 64-bit beats, low half first. The
lane counts a segment's beats from its descriptor, so no end marker crosses the partition's edge. The dispatcher sets the descriptor's ``fail`` bit on filler it sends for an aborted
record. A record's context row arrives on ``ctx_`` before its first segment. The lane holds two record slots, so it
takes the next record's row while the current record is in its tail. ``ctx_ready`` is high when a slot is free.
``rec_ready`` is high on a descriptor only when staging can take the whole segment.

An egress segment on ``out_`` is the tx segment in 64-bit beats: the header beat alone, then two beats for each data
beat of ``tx_``, low half first. The merger packs them back into 128-bit beats.

Protocol errors
---------------

The dispatcher checks each descriptor. Each of the following is a protocol error and counts once in
``PROTOCOL_ERRORS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A first segment for a lane that has an open record
     - The open record is aborted. The dispatcher completes it to the lane with filler blocks marked ``fail``, the
       lane reports it as aborted, and the new record is then accepted
   * - A continuation segment whose connection has no open record on its lane
     - The segment is discarded
   * - A record length that is not a multiple of 16, under 32 or over 18,432
     - The record is discarded with its later segments, before its lookup, so it sends no fetch and takes no sequence
       number
   * - ``blocks`` zero or over 64, or more blocks than the record has left
     - The open record is aborted as above, and the segment's surplus beats are discarded
   * - A last segment that leaves the record short of ``n + 1`` blocks
     - The open record is aborted as above
   * - A segment that ends (``rx_last``, or a new descriptor) before the blocks its descriptor counts
     - The missing blocks reach the lane as zero blocks. The record is not aborted, so it fails its MAC check

Beats after a segment's counted blocks, up to ``rx_last``, are discarded and not counted. A first segment whose
``blocks`` field is bad still opens its record, which is then aborted as above. A record ends
on its lane when its ``n + 1`` blocks have arrived, whatever the ``last`` flag says, so a later segment of that record
is a continuation with no open record. A non-descriptor beat after a core reset (``rx_first`` low) is discarded until
the next descriptor.
