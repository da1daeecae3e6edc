Tail unit
=========

``tlsrx_tail`` finishes the HMAC check of a record once its pad byte is known. It hashes the last six candidate
blocks of the inner message on one hash engine, with the HMAC length padding masked into each word as it is fed, and
keeps the state after the inner message's final block by masked select. It then runs the outer hash, compares the
tag with the received MAC and checks every padding byte. Every step runs on a fixed schedule, so ``done`` comes
``TAIL_CYCLES`` after ``start`` for every record of a suite, whatever its length, pad byte, tag or padding.

.. list-table::
   :header-rows: 1

   * - Suite
     - ``TAIL_CYCLES``
   * - HMAC-SHA-256
     - 459
   * - HMAC-SHA-1
     - 571

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronous reset, active low
   * - ``start``
     - in
     - 1
     - One-cycle pulse, allowed while the unit is idle or in its done cycle
   * - ``sha256``
     - in
     - 1
     - 1 for HMAC-SHA-256, 0 for HMAC-SHA-1
   * - ``blocks``
     - in
     - 11
     - ``n``, plaintext blocks of the record, 1 to 1,151
   * - ``data_length``
     - in
     - 16
     - ``d``, 0 when the pad is out of range
   * - ``range_ok``
     - in
     - 1
     - The pad fits the record
   * - ``pad_byte``
     - in
     - 8
     - ``pb``, the record's last plaintext byte
   * - ``seq``
     - in
     - 64
     - Sequence number
   * - ``type_version``
     - in
     - 24
     - TLS type ``[7:0]``, version bytes ``[15:8]`` and ``[23:16]`` in wire order
   * - ``inner_state``, ``outer_state``
     - in
     - 256, 256
     - HMAC chaining values after the key blocks, from the context row
   * - ``bulk_state``
     - in
     - 256
     - State after inner blocks 0 to ``c0 - 1``, sampled in the start cycle only
   * - ``first_candidate``
     - in
     - 12, signed
     - ``c0``
   * - ``read_request``, ``read_block``
     - out
     - 1, 11
     - Plaintext buffer read of a block of the record (0 is the first block after the IV), at most one a cycle
   * - ``read_data``
     - in
     - 128
     - The block, exactly two cycles after its request, byte ``i`` at ``[8i+7:8i]``
   * - ``hash_start``, ``hash_sha256``, ``hash_state_in``, ``hash_word``
     - out
     - 1, 1, 256, 32
     - To the hash engine's ``start``, ``sha256``, ``state_in`` and ``word``
   * - ``hash_done``, ``hash_state_out``
     - in
     - 1, 256
     - From the hash engine's ``done`` and ``state_out``
   * - ``done``
     - out
     - 1
     - One-cycle pulse ``TAIL_CYCLES`` after ``start``
   * - ``ok``
     - out
     - 1
     - Verdict, valid with ``done`` and held until the next ``done``. 1 for a good record

Every input except ``bulk_state`` must hold its value from ``start`` to ``done``.

Record quantities
-----------------

With ``maclen`` 32 (SHA-256) or 20 (SHA-1) and ``P = 16n`` plaintext bytes, the inner message after the key block is
``m = 13 + d`` bytes: the sequence number (bytes 0 to 7), type, version and ``d`` (bytes 8 to 12, ``d`` big-endian),
then plaintext byte ``j - 13`` at inner byte ``j``. Its SHA padding puts ``0x80`` at byte ``m`` and the bit length
``(64 + m) x 8`` in the last eight bytes of the final block ``f = floor((m + 8) / 64)``. Block ``b`` covers inner
bytes ``64b`` to ``64b + 63``.

The largest message is ``m_max = 13 + P - maclen - 1`` (pad 0), its final block is ``f_max = floor((m_max + 8) /
64)``, and the candidates are the blocks ``c0 = f_max - 5`` to ``f_max``. A pad byte of up to 255 moves ``m`` back by
at most 255 bytes, so ``f`` is at least ``f_max - 4`` and every block before ``c0`` holds message bytes only, which is
why the lane can hash those blocks before the pad byte is used. A candidate with ``b < 0`` is a dummy. A pad out of
range gives ``d = 0`` and ``f = 0``, which need not be a candidate, and the record fails on ``range_ok`` in any case.

Schedule
--------

Cycle 0 is the start cycle and ``B`` is the engine's block time, 65 or 81. Candidate ``k`` (block ``b = c0 + k``, ``k``
= 0 to 5) starts on the engine in cycle ``s_k = 3 + kB``, so the candidates run back to back, each starting in the
done cycle of the one before.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Inputs taken, ``bulk_state`` saved, read of block ``4c0 - 1``
   * - ``s_k - 1 + t``
     - Word ``t`` of candidate ``k`` is built into the word register, ``t`` = 0 to 15
   * - ``s_k + t``
     - Word ``t`` is on ``hash_word``
   * - ``s_k``
     - Candidate ``k`` starts. From ``k`` = 1 on, candidate ``k - 1`` is done and its state is taken if it was the
       final block
   * - 19 to 21
     - Reads of the MAC blocks ``floor(d / 16)`` to ``floor(d / 16) + 2``
   * - 22 to 37
     - Reads of the padding blocks ``n - 16`` to ``n - 1``
   * - 24 to 38
     - The MAC window shifts down one byte a cycle in the first ``d mod 16`` of these 15 cycles
   * - ``3 + 6B``
     - Candidate 5 is done, the outer hash starts
   * - ``3 + 7B``
     - The outer hash is done and the tag is compared
   * - ``4 + 7B``
     - ``done`` and ``ok``

So ``TAIL_CYCLES = 4 + 7B``, 459 and 571. The lane adds 16 cycles (lane partition, section Hold-back rule and
verdict count), which gives verdict counts of 475 and 587 against the limits of 480 and 590.

Candidate ``k`` reads block ``4b - 1`` in cycle ``s_k - 3``, ``4b`` in ``s_k``, ``4b + 1`` in ``s_k + 4``, ``4b + 2`` in
``s_k + 8`` and ``4b + 3`` in ``s_k + 12``. A read of a block below 0 or above ``n - 1`` is not requested, and the bytes
that it would have given are never used. All reads lie in the blocks from ``max(0, 4c0 - 1)`` to ``n - 1``, the read
in the start cycle depends combinationally on ``start``, and block ``n - 1`` is never read before cycle 19.

Candidate words
---------------

Inner word ``t`` of block ``b`` holds inner bytes ``64b + 4t`` to ``64b + 4t + 3``, which are plaintext bytes
``64b + 4t - 13`` onwards. The offset of 13 is fixed, so word ``t`` takes bytes 3 to 6, 7 to 10 or 11 to 14 of one
plaintext block when ``t mod 4`` is 0, 1 or 2, and byte 15 of one block and bytes 0 to 2 of the next when it is 3.
The unit keeps one block register. Word 0 takes the block that arrives in its build cycle, words 1 and 2 take the
register, and word ``4i + 3`` takes byte 15 of the register and bytes 0 to 2 of the block arriving then.

The length padding comes from one register, ``remaining``, the number of inner message bytes from the word being
built onwards.

   ``remaining = m - 64b - 4t``

It is loaded with ``13 + d - 64 c0`` at start and counts down by 4 for every candidate word. Byte ``q`` of the word
(``q`` = 0 is bits ``[31:24]``) is

* a header byte, if ``b = 0`` and ``4t + q < 13``,
* the plaintext byte, if ``remaining > q``,
* ``0x80``, if ``remaining = q``,
* zero otherwise.

Block ``b`` is final when ``64b - 8 <= m <= 64b + 55``, which at word 15 is ``-68 <= remaining <= -5``. Word 15 of
the final block then carries ``(64 + m) x 8 = (77 + d) x 8``. So the pad byte reaches the candidate words only
through ``remaining``, one 32-bit word a cycle.

Chaining and masked select
--------------------------

A candidate starts from ``inner_state`` when ``b <= 0``, from the saved bulk state when it is the first candidate
and ``b > 0``, and from the previous candidate's result otherwise. In the done cycle of each candidate the unit loads
the engine's result into the saved-state register if that candidate was the final block, and keeps the register
otherwise. All six candidates run whatever the pad, so the choice changes only which value the register holds.

The outer block is the inner digest (8 words with SHA-256, 5 with SHA-1), then ``0x80000000``, zeros, and word 15
``(64 + maclen) x 8``, 768 or 672. It starts from ``outer_state`` in the done cycle of candidate 5. Its word 0 and the
build of its word 1 take the engine's result directly in that cycle when candidate 5 was final, since the saved
register only holds it from the next cycle.

Everything the unit gives the engine at a start comes from registers or through one AND-OR level whose selects are
registers. The cycle before a slot's first beat decides ``hash_start``, the select and compare events, the select of
the outer block's word 0, and the four one-hot selects of ``hash_state_in`` (``outer_state``, ``inner_state``, the
saved state or the engine's result). The candidate's block index cannot change in that cycle, so the selects match
the ones of the start cycle.

MAC and padding
---------------

The received MAC is plaintext ``[d, d + maclen)``. The unit reads the three blocks from ``floor(d / 16)`` into a
window of 47 bytes and shifts it down by ``d mod 16`` bytes, so MAC byte ``i`` lands in window byte ``i``. The shift
enable is a register decided on the beat before, so ``d`` never reaches the window's 376 load enables in the same
cycle. The
computed tag byte ``i`` is byte ``3 - i mod 4`` of result word ``floor(i / 4)``. The compare is the OR of the XORs of
the ``maclen`` byte pairs, taken in the outer hash's done cycle.

The padding bytes ``[P - pb - 1, P)`` lie in the last 16 blocks. The unit reads blocks ``n - 16`` to ``n - 1`` and
checks byte ``q`` of block ``n - 1 - r`` against ``pb`` when ``16r + 15 - q <= pb``. A block below 0 is not read,
and no pad in range reaches it.

   ``ok = range_ok and (every padding byte equals pb) and (the MAC equals the tag)``

A bad MAC, a bad padding byte and an out-of-range pad give the same ``ok = 0`` in the same cycle.

Worked example
--------------

Take an HMAC-SHA-256 record of five blocks (``P = 80``) with pad byte 0. Then ``d = 47``, ``m = 60``, ``f = 1``,
``f_max = 1`` and ``c0 = -4``.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Block
     - Start cycle
     - Content
   * - 0 to 3
     - -4 to -1
     - 3, 68, 133, 198
     - dummies from ``inner_state``, results dropped
   * - 4
     - 0
     - 263
     - words 0 to 3 header and plaintext 0 to 2, words 4 to 14 plaintext 3 to 46, word 15 ``80000000``
       (``remaining`` = 0)
   * - 5
     - 1
     - 328
     - zeros, word 15 ``000003e0`` (``remaining`` = -64, final)

Candidate 4 reads blocks 0 to 3 and candidate 5 reads blocks 3 and 4. The state after candidate 5 is the inner
digest and the outer hash runs from cycle 393 to 458. The MAC reads take blocks 2 to 4, the window shifts 15 bytes
and holds plaintext bytes 47 to 78, and the padding check looks at byte 79 only. ``done`` comes in cycle 459.

Verification
------------

The unit test (``tb/unit/tail``) runs the tail unit with a real hash engine and a model of the plaintext buffer in
Verilator, on the records of ``tests/cases/tail``. The buffer model answers two cycles after each request, drives
noise on ``read_data`` in every other cycle, and counts reads outside ``max(0, 4c0 - 1)`` to ``n - 1`` and reads of
block ``n - 1`` before cycle 19. ``bulk_state`` carries noise after the start cycle.

The generator builds each record from a random key, sequence number, type and version, with Python's ``hmac`` for
the tag, and finds the expected verdict from the plaintext alone by the TLS 1.2 rules. It computes ``c0`` and the
bulk state as the lane does. There are 577 records, in each suite:

* for every ``n`` from 1 to 30 and four random lengths, pads 0, 15, the largest that fits and 255 where they fit, a
  bad tag, a bad padding byte and a pad out of range,
* a pad for every position of ``0x80`` within a block,
* a wrong bit in each tag byte, and in the first padding byte,
* an out-of-range record whose MAC at ``d = 0`` and padding both match, so that only ``range_ok`` fails it,
* a 16 KB record and two records of the longest length, 1,151 blocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - committed records
     - 577 passed, 0 failed, ``done`` in cycle 459 (SHA-256) and 571 (SHA-1) for every record
   * - one plaintext byte of a good record changed
     - that record fails (``ok`` 0, expected 1)
   * - 19 single changes to the unit (marker, length word and value, both ends of the final-block window, header
       bytes, sequence word, masked select, state choice, MAC shift, padding check, threshold and pointer, tag mask,
       range flag, read bound, outer length)
     - each fails between 2 and 455 records

Synthesis
---------

The figures come from synthesis at the ASAP7 slow corner (SS, 0.63 V, 100 C) with the synthesis tool's own clock of
1,176 ps, which puts every input and output at a fifth of the period, before any layout. The speed builds seek their
own period. For the builds with an engine, a wrapper outside the repository joins the unit to one
``tlsrx_hash_core``.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Timing
   * - tail unit alone, area for the clock, RVT and LVT
     - 4,862
     - 851
     - 1,176 ps met
   * - tail unit with one engine, area for the clock, RVT and LVT
     - 10,745
     - 2,021
     - 1,176 ps met
   * - tail unit with one engine, speed, RVT and LVT
     - 13,190
     - 2,021
     - 594 ps reached
   * - tail unit with one engine, speed, RVT only
     - 12,942
     - 2,021
     - 793 ps reached

Most of the unit's logic is wide multiplexing: the engine's chaining input (256 bits from four sources), the saved
state, the 47-byte MAC window and the tag compare. Before its engine selects and MAC shift enable became registers,
the unit with one engine reached 604 ps and 802 ps in the same two speed builds.

Integration
-----------

* The engine given to the tail must be idle, or in its done cycle, in cycle 3 after ``start``, and stay with the tail
  until ``done``.
* ``hash_state_in`` and ``hash_word`` depend combinationally on ``hash_state_out`` in the done cycles of the
  candidates, so the lane's path from the engine's result through its engine multiplexer back to the engine's input
  carries one AND-OR level of the tail, with registered selects. ``hash_start`` is a register.
* ``read_request`` and ``read_block`` depend combinationally on ``start`` in the start cycle.
