Lane partition
==============

The lane ``tlsrx_lane`` takes the segments and context rows of one quarter of the connections, decrypts each record
with AES in CBC mode, hashes the bulk of its inner HMAC message, hands the last six candidate blocks to the tail unit
and sends released plaintext, the status beat and the held tail on its ``out_`` port. It is hardened once and placed
four times. Its ports and the formats on ``rec_``, ``ctx_`` and ``out_`` are given in the interface specification,
section Lane ports. This section describes the lane as built: its units, the two record slots, the schedules of the
AES core and the hash engines, how the two buffers are managed, and the exact verdict count.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_ingress``
     - ``tlsrx_lane_ingress``
     - parses ``rec_`` segments, writes ciphertext into staging, loads context rows into the slots
   * - ``u_slots``
     - ``tlsrx_lane_slots``
     - the two record slots and their flags
   * - ``u_cipher``
     - ``tlsrx_lane_cipher``
     - reads staging in order, runs key preparation, the pad-byte decryption and the CBC chain, applies the hold-back
       rule
   * - ``u_aes``
     - ``tlsrx_aes_dec``
     - AES-128/256 inverse cipher, one round a cycle
   * - ``u_bulk``
     - ``tlsrx_lane_bulk``
     - builds the inner message words and feeds the bulk hash engine
   * - ``u_hash0``, ``u_hash1``
     - ``tlsrx_hash_core``
     - SHA-1/SHA-256 compression, ``u_hash1`` only when ``HASH_ENGINES`` is 2
   * - ``u_verdict``
     - ``tlsrx_lane_verdict``
     - starts the tail unit at its fixed cycle, counts the verdict latency, forms the status beat
   * - ``u_tail``
     - ``tlsrx_tail``
     - candidate blocks, masked select, outer hash, padding check and tag compare
   * - ``u_plain``
     - ``tlsrx_lane_plain``
     - arbitrates the plaintext buffer and keeps its free pointer
   * - ``u_egress``
     - ``tlsrx_lane_egress``
     - data segments, status beat and tail segment, with the ``out_`` port registers (``tlsrx_lane_out_stage``)
   * - ``u_stage_lo``, ``u_stage_hi``
     - ``tlsrx_sram_256x64``
     - ciphertext staging, bytes 0 to 7 and 8 to 15 of each block
   * - ``u_plain_lo``, ``u_plain_hi``
     - ``tlsrx_sram_256x64``
     - plaintext buffer, bytes 0 to 7 and 8 to 15 of each block
   * - ``u_march``
     - ``tlsrx_march``
     - March C- on the four SRAMs

Every unit works on the records in arrival order and keeps a one-bit pointer to the slot of the record it is on. A
pointer moves on when its unit is finished with a record, so no slot number travels with the data. The parameter
``HASH_ENGINES`` (1 or 2, default 2) sets the number of hash cores. With two, ``u_hash0`` hashes the bulk and
``u_hash1`` runs the tail. With one, the tail takes ``u_hash0`` from the release of a record's last block until its
verdict, and the hold-back rule makes sure that the bulk has finished by then.

Ports and resets
----------------

Every input port is caught in a register at the lane edge, and every output comes from a register. ``rec_ready`` and
``ctx_ready`` count the beat that may arrive in the same cycle, so no beat is lost. ``out_ready`` drives only the load
enables of the ``out_`` port register, as in the top's port stages, and a second register takes the beat in flight
when it falls. ``out_ready`` is also registered for the hold-back rule.

``rst_n`` is the top's synchronized core reset. The lane registers it once more at its edge and resets its control
registers synchronously from that copy. ``rec_ready``, ``ctx_ready`` and ``out_valid`` are gated by the same copy,
so they are low whenever the lane's logic is in reset. They fall one cycle after ``rst_n``, because gating them by the
port itself would make a path from ``rst_n`` to three outputs, which the lane's port budgets (60% of the period
outside on each side) cannot meet. In that one cycle the top's port stages, which ``rst_n`` resets, take no beat.
``bist_done`` and ``bist_fail`` come from registers. ``scan_out`` is tied low, since the chains are stitched in the
layout flow, and ``scan_in`` and ``scan_en`` have no load in the RTL. In release 1.1 ``test_mode`` goes to the four
SRAM wrappers, which hold each SRAM's chip enable and write enable low while it is high. In release 1.0 it had no
load, since the lane has no clock gate and no asynchronous reset for it to bypass, and release 1.0's sign-off
configuration lists it as an unread input.

Record slots
------------

A record owns a slot from its context row until its verdict. The slot holds what the record's later steps need.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written by
     - Read by
   * - cipher key
     - 256
     - context beats 0 to 3
     - key preparation
   * - inner state
     - 256
     - context beats 4 to 7
     - bulk, tail
   * - outer state
     - 256
     - context beats 8 to 11
     - tail
   * - sequence number
     - 64
     - context beat 12
     - bulk, tail
   * - suite (AES-256, SHA-256)
     - 2
     - context beat 13
     - every unit
   * - connection
     - 16
     - first descriptor
     - verdict, egress
   * - type and version
     - 24
     - first descriptor
     - bulk, tail
   * - ``n``
     - 11
     - first descriptor, ``length / 16 - 1``
     - every unit
   * - base
     - 12
     - first descriptor
     - bulk, egress
   * - fail
     - 1
     - any descriptor with ``fail`` set
     - verdict
   * - pad byte, ``d``, range flag
     - 8, 16, 1
     - pad-byte decryption
     - bulk, tail, status
   * - first candidate ``c0``, tail start block
     - 12, 11
     - pad-byte decryption
     - bulk, tail, buffer pointers

The flags are allocated (first context beat), context loaded (sixteenth beat), descriptor seen, pad known and bulk
done. The verdict frees the slot and clears them all. The AES core keeps the last round keys (``key_last``) in its own
register until the next key preparation, which starts only after the record's last block has gone into the core, so
the lane hands that register back to the core for every block and the slot keeps the cipher key alone.

Rows are taken in order, and a record's first segment is bound to the slot that took its row, since the dispatcher
sends the row before the segment. A unit can reach a slot while the slot still holds the record before last. The bulk
feeder, for one, moves on when a record's bulk is done, often while the record before is still in its tail. A unit
therefore waits on a flag that only the new record can have set. The bulk waits for pad known with bulk done clear,
and the cipher, verdict and egress reach a slot only after its earlier record's verdict.

Ingress
-------

A segment arrives as a descriptor (two beats), on a first segment two copy blocks (four beats), then its record blocks
(two beats each). The ingress counts the beats still to come from the descriptor's ``blocks`` field. The low half of
every block waits in a 64-bit register, and the block is written to both staging SRAMs in the cycle its high half
arrives. The descriptor's low half waits in the same register.

``rec_ready`` is decided a cycle ahead. It stays high while two or more beats of the segment are due, or one is due
and ``rec_ready`` is low now, since the next beat then surely belongs to the segment. Otherwise the next beat may be a
descriptor, and ``rec_ready`` is high only when staging has room for the largest segment (64 blocks and two copies)
and the block that may be completing in the same cycle, that is at most 189 of 256 entries in use. ``ctx_ready``
follows the same rule over the sixteen beats of a row. A row's first beat needs a free slot, and with fifteen beats in
the next beat needs the other slot free as well, unless ``ctx_ready`` is low now.

Staging
-------

Staging is a ring of 256 entries of 128 bits with a write and a read pointer. Each record takes ``n + 3`` entries in
this order: the copy of ``C(n-1)``, the copy of ``Cn``, then ``C0``, ``C1`` to ``Cn``. The cipher reads them in the same
order, so every entry is read once and freed at once, and records never overtake each other. A write takes the port
before a read, and since a block needs two beats, a read waits at most one cycle.

Cipher sequencing
-----------------

The cipher works on one record at a time, in these steps.

#. Key preparation, once the record's row is loaded and the AES core is idle. It takes 14 cycles for AES-256 and 11
   for AES-128, from ``key_start`` to ``key_done``.
#. Pad-byte decryption. The copy of ``C(n-1)`` is read as chaining value and the copy of ``Cn`` is decrypted. One
   cycle after the core's done the pad byte ``pb`` is in a register, and one cycle later ``pb``, ``d``, the range
   flag, ``c0`` and the tail start block are written into the slot. The pad byte drives only this one subtraction.
#. ``C0`` is read as chaining value, then ``C1`` to ``C(n-1)`` are decrypted one after the other. Each plaintext block
   goes to a write register and from there into the plaintext buffer at the record's base plus its index.
#. The last block ``Cn`` waits in staging for the hold-back rule.

Two registers hold the chain, the block now in the core and the one before it. A staging read goes out only when its
data arrives in a cycle where the core is idle or gives its result, since that data moves the chain registers. The
next block is read one cycle before the core's done and starts in the done cycle, so AES-256 takes 15 cycles a block
and AES-128 11. A block also needs room for its plaintext and an empty write register. The core's start and its suite
bit come from registers.

The values derived from the pad byte follow the record semantics of the interface specification.

.. list-table::
   :header-rows: 1

   * - Value
     - SHA-256 (``maclen`` 32)
     - SHA-1 (``maclen`` 20)
   * - range flag
     - ``16n >= maclen + 1 + pb``
     - the same
   * - ``d``
     - ``16n - maclen - 1 - pb``, or 0 out of range
     - the same
   * - last inner block ``f_max``
     - ``floor((4n - 3) / 16)``
     - ``floor(n / 4)``
   * - first candidate ``c0``
     - ``f_max - 5``
     - ``f_max - 5``
   * - tail start block
     - ``4 c0 - 1`` if ``c0 > 0``, else 0
     - the same

For a 16 KB record with SHA-256, ``n = 1027`` gives ``f_max = 256`` and ``c0 = 251``.

Bulk hash
---------

The inner message is the sequence number, the type, the version, ``d`` (two bytes) and then the plaintext, so the
plaintext sits 13 bytes into it. Inner word ``g`` (big-endian) for ``g >= 4`` holds plaintext bytes ``4g - 13`` to
``4g - 10``. Each plaintext block ``q`` therefore gives four whole words, ``4q + 3`` to ``4q + 6``, if the last byte
of block ``q - 1`` is kept. The first three words come from the header, and the header's last byte, the low byte of
``d``, takes the place of that kept byte for block 0.

The feeder keeps a ring of 20 words, five groups of four. A plaintext read fills one group, and the header fills the
first group of a record, with an unused word in front so that word ``g`` always sits at ring position
``(g + 1) mod 20``. A read goes out while the ring has room for it and for the read in flight. A block starts when 16
words are in the ring and the engine is free, and its words then leave one a cycle from a register in front of the
engine, as the engine requires. The next block starts in the done cycle of the one before, so the engine runs back to
back whenever the plaintext is there. Block ``b`` needs plaintext blocks up to ``4b + 3``, so the bulk reads blocks 0
to ``4 c0 - 1``. A record with ``c0 <= 0`` has no bulk.

The first block starts from the slot's inner state and every later one from the engine's own result. Each 32-bit word
of that choice has its own select register, so that no select drives the whole 256-bit input. The result of
block ``c0 - 1`` stays on the engine's output until the tail unit takes it at its start. The bulk does not start a
block while a released record waits for its tail to start, and with one engine not before the verdict.

Plaintext buffer
----------------

The plaintext buffer is a ring of 256 blocks. Blocks are counted by 12-bit pointers that run over the records, and a
record's plaintext block ``i`` (from 0) lies at its base plus ``i``.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Kept by
     - Meaning
   * - ``W``
     - cipher
     - blocks reserved for the core's results
   * - written
     - plaintext port
     - blocks written into the SRAMs
   * - ``E``
     - egress
     - next block egress will read, or the record's end once its egress is over
   * - ``B``
     - bulk
     - next block the bulk will read, or the record's end once its bulk is done
   * - ``T``
     - verdict
     - tail start block of the oldest record whose verdict is still to come (its base until the pad byte is known)
   * - ``F``
     - plaintext port
     - oldest block still in use

``F`` moves on by one block a cycle while it differs from the written pointer, ``E``, ``B`` and ``T``. Each of these
only moves forward and never passes a block that its reader still needs, so a block is overwritten only when egress
has read it, the bulk has read it and the tail has finished with it. Equal values are enough to compare, because none
of them is ever behind ``F``. The cipher starts a block only while ``W - F`` is under 256. A tail segment reads held
blocks after the verdict, and a bad or aborted record's held blocks are dropped at the status beat, when ``E`` jumps
to the record's end.

Every cycle the plaintext port serves one access to both SRAMs at once, in this order of priority.

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
     - Notes
   * - 1
     - tail read
     - requested in cycle ``q``, registered, sent to the SRAMs in ``q + 1`` at the record's base plus the block, data on
       ``read_data`` in ``q + 2``, never refused
   * - 2
     - plaintext write
     - from the cipher's write register
   * - 3
     - bulk read
     - one block into the word ring
   * - 4
     - egress read
     - one block into the egress queue

The tail's read of block ``n - 1`` is served from a register that the cipher loads with ``Pn`` in the core's done
cycle, so the tail can start before ``Pn`` reaches the SRAMs.

Hold-back rule and verdict count
--------------------------------

The cipher reads ``Cn`` from staging (this is the cycle ``r`` in which it leaves staging) only when all of these hold:

* the bulk of the record is done (its slot flag),
* no tail is pending or running, which with one engine also means the engine is idle,
* egress has finished the record's data segments and waits for its status, with its queue and both port registers
  empty in this cycle and the one before, and the registered ``out_ready`` high,
* the AES core is free in ``r + 1``, the write register is empty and the plaintext buffer has room,
* no staging write takes the port in cycle ``r``.

Then the schedule is fixed. The core starts on ``Cn`` in ``r + 1`` and gives ``Pn`` in ``r + 16`` with AES-256, or in
``r + 12`` with AES-128, which waits the same. The tail unit starts in ``r + 15``, so that a read of block ``n - 1`` in
its first cycle finds ``Pn`` in the bypass register in ``r + 17``. The tail's done comes ``TAIL_CYCLES`` later, the
status beat enters the ``out_`` port register in that cycle and transfers in the next.

.. list-table:: Verdict count ``V``
   :header-rows: 1

   * - Step
     - SHA-256
     - SHA-1
   * - ``Cn`` read from staging to tail start
     - 15
     - 15
   * - tail unit, start to done (``TAIL_CYCLES``)
     - 459
     - 571
   * - status beat in the port register
     - 1
     - 1
   * - ``V``
     - 475
     - 587
   * - limit
     - 480
     - 590

Nothing can hold the status beat back. ``out_ready`` was high in ``r - 1`` with nothing sent, the merger's queue keeps
it high until the lane sends a beat, and egress sends nothing between ``r`` and the status beat. The verdict unit
counts the cycles from ``r`` and puts the count in the status header's latency field. An aborted record runs the same
schedule and reports verdict 2 at the same count.

Egress
------

Egress handles one record at a time in this order.

#. Data segments of released plaintext, blocks 0 to ``n - 19``. A segment starts when 64 released blocks are written
   or when every remaining released block of the record is written. It has a header beat and two beats a block. The
   decision uses the written count of the cycle before, which is safe because that count only grows and the egress
   pointer never moves in the cycle before a segment can start.
#. The status beat alone, pushed in the tail unit's done cycle: verdict (0 good, 1 bad, 2 aborted when the slot's fail
   flag is set), suite flags, ``d`` and the measured count.
#. For a good record, the tail segment with the held data bytes, ``d - 16 max(0, n - 18)`` of them, from block
   ``max(0, n - 18)`` on. Bytes past the count are zero. A count of zero gives the header beat alone. The count, the
   number of blocks and the byte mask of the last block are computed from ``d`` while egress waits for the status.

Reads go through the plaintext port into a queue of two blocks, and the queue feeds the ``out_`` port register one
beat a cycle. The port serves the tail unit's read, the cipher's write and the bulk read ahead of an egress read, and
the queue needs a read every second cycle, so a segment pauses for a cycle whenever a plaintext write or a bulk read
takes the port ahead of egress, even with ``out_ready`` high.

Throughput
----------

A 16 KB AES-256/SHA-256 record has ``n = 1027`` and ``c0 = 251``. The bulk engine is the slowest part at
251 x 65 = 16,315 cycles, against 1,027 x 15 = 15,405 for the AES core. Both start a record together, so the core runs
only about 80 blocks ahead of the bulk by its end, which leaves egress ample time to send the released blocks before
the release. Between two records the bulk engine waits for the release of the last block, then for the next record's
key preparation, its pad-byte decryption and its first four plaintext blocks, 114 cycles in all. With one engine the
tail's ``V`` cycles come on top. A run of short records is paced by the tail, since the next release waits for the
verdict and the tail segment, about ``V`` plus the tail segment's beats.

MBIST
-----

``u_march`` (``WIDTH`` 64, ``COUNT`` 4) drives the BIST ports of the four SRAM wrappers and compares their read data.
Memory 0 is ``u_stage_lo``, 1 ``u_stage_hi``, 2 ``u_plain_lo`` and 3 ``u_plain_hi``, which is the order of
``bist_fail``. ``bist_start`` is registered before it reaches the engine, and ``bist_done`` and ``bist_fail`` are
registered after it. The top starts MBIST only when the lane is idle.

Worked timeline
---------------

Take a 16 KB AES-256/SHA-256 record ``R`` in slot 0 with ``R + 1`` behind it in slot 1, and two hash engines. The
cycles are counted from the release ``r`` of ``C1027`` and were read from the unit testbench.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - before ``r``
     - egress has sent blocks 0 to 1,008 and waits, ``P1`` to ``P1026`` are written
   * - ``r``
     - ``u_hash0`` gives the result of block 250, ``C1027`` is read from staging
   * - ``r + 1``
     - AES starts on ``C1027``
   * - ``r + 15``
     - tail unit starts and takes the bulk state from ``u_hash0``
   * - ``r + 16``
     - ``P1027`` in the write register and the bypass register, key preparation of ``R + 1`` starts
   * - ``r + 33`` to ``r + 48``
     - pad block of ``R + 1`` decrypted, its pad-derived values written in ``r + 49``
   * - ``r + 114``
     - ``u_hash0`` starts block 0 of ``R + 1``
   * - ``r + 474``
     - tail done, status beat into the port register, slot 0 freed
   * - ``r + 475``
     - status beat transfers with latency 475, then the tail segment (240 bytes in blocks 1,009 to 1,023)

Measured figures
----------------

The unit testbench drives the lane alone with generated records and checks every egress beat, the latency field and
its own count of the cycles from each release to the status beat. Its records cover every suite with pads 0, 15 and
255, good and bad tags, a long record followed by short ones, one-block records, a bad padding byte, pads out of
range, an aborted record, and segments of 1 to 64 blocks. A second set sends on one connection a 16 KB record, a
100-byte record, a close_notify alert and 20 of the shortest records of each suite, and a third four 16 KB
AES-256/SHA-256 records back to back. It runs with random gaps on ``rec_`` and ``ctx_``, with
``out_ready`` falling after beats as the merger may let it, and with a reset of 16 cycles in mid-traffic, in Verilator
and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two engines
     - One engine
     - Target
   * - verdict count, SHA-256
     - 475
     - 475
     - 480
   * - verdict count, SHA-1
     - 587
     - 587
     - 590
   * - period of back-to-back 16 KB AES-256/SHA-256 records
     - 16,430
     - 16,791
     - 16,700 (two), 17,200 (one)
   * - period of the shortest good records, SHA-256 and SHA-1
     - 482, 594
     - 482, 594
     -
   * - cells, synthesis estimate at SS
     - 43,800
     - 37,600
     - 52,000 ceiling
   * - registers, synthesis estimate
     - 8,049
     - 6,884
     -

The cell counts rest on the synthesis tool's layout estimate with the SRAMs as black boxes, and both variants meet
the 1,176 ps clock by that estimate. Synthesized alone, the AES core takes about 10,500 cells, a hash engine 6,100
and the tail unit 4,900. Layout has not been run on the lane.

Timing at synthesis
-------------------

The synthesis report times the lane's netlist at SS with wires by fan-out, before any buffering, and with the
constraints' 5% OCV derate, which the synthesis estimate leaves out. Synthesis trades time for area on every path
until its own estimate just meets the clock, so a path that it can make smaller ends about the derate, some 55 ps,
below the period in the report, and further below where it drives a wide net. The RTL therefore keeps wide selects
and adders of the start cycles off the long paths: the hash engine takes its start terms, feed terms and logic
function from registers, the tail unit decides the engine's start and selects a cycle ahead, and the AES key
S-boxes take a registered word in busy cycles. The table gives the worst paths of the last runs, with the estimate
aimed at the period as the flow's synthesis does, and with it told the derate and aimed at less than the period.

.. list-table::
   :header-rows: 1

   * - Synthesis aimed at
     - One engine
     - Two engines
   * - 1,176 ps, no derate
     - -54 ps, AES key S-box select into the key schedule
     - -33 ps, message schedule of the second engine
   * - 93% of 1,176 ps, 5% derate
     - +54 ps, the same AES path, then +72 ps in the hash round
     - -16 ps, ``out_ready`` into the port register, then +84 ps
   * - 90% of 1,176 ps, 5% derate
     - +61 ps, the bulk feeder's record start
     - +70 ps, the hash round

The paths under +80 ps in the aimed runs drive wide nets that the report leaves unbuffered. ``out_ready`` reaches the
65 load enables of the port register, and each input bit of the key S-boxes drives over 100 gates, so their figures
move by some 60 ps from one run to the next of nearly the same RTL. The aimed runs cost under 1% in cells.
