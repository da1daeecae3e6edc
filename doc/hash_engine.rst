Hash engine
===========

``tlsrx_hash_core`` compresses one 512-bit block with SHA-1 or SHA-256 as FIPS 180-4 defines them, one round a
cycle. A block takes 65 cycles with SHA-256 and 81 with SHA-1, and blocks chain back to back, because the next block
may start in the done cycle with the result fed back as its chaining value. The lane has one or two engines, which
the bulk hash and the tail unit feed.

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
     - Core clock and synchronous reset, active low. The reset clears the control registers only
   * - ``start``
     - in
     - 1
     - One-cycle pulse that starts a block, allowed while ``busy`` is low (idle or the done cycle)
   * - ``sha256``
     - in
     - 1
     - 1 for SHA-256, 0 for SHA-1, sampled with ``start``
   * - ``state_in``
     - in
     - 256
     - Chaining value, word ``Hj`` at ``[32j+31:32j]``, sampled with ``start``. SHA-1 uses ``H0`` to ``H4``
   * - ``word``
     - in
     - 32
     - Message word ``t`` (bytes ``4t`` to ``4t+3``, big-endian) in cycle ``t`` after start, ``t`` = 0 to 15
   * - ``busy``
     - out
     - 1
     - High from the cycle after ``start`` to the cycle before ``done``
   * - ``done``
     - out
     - 1
     - One-cycle pulse exactly 65 (SHA-256) or 81 (SHA-1) cycles after ``start``
   * - ``state_out``
     - out
     - 256
     - Chaining value after the block, with the feed-forward added. Valid with ``done`` and held until the cycle
       after the next ``start``

There is no handshake on ``word``. The feeder presents word 0 together with ``start`` and word ``t`` exactly ``t``
cycles later, and the engine ignores ``word`` in every other cycle. In SHA-1 mode words 5 to 7 of ``state_out`` are
words 5 to 7 of ``state_in``, unchanged.

Timing
------

Cycle 0 is the cycle in which ``start`` is high, and ``B`` is 65 for SHA-256 and 81 for SHA-1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - The chaining value is loaded into the working and chain registers, and its ``h`` (SHA-1 ``e``) into the feed
       registers. The partial sum of round 0 is formed from ``K[0]`` and word 0 alone
   * - 1 to 15
     - Round ``t - 1`` runs and word ``t`` enters the partial sum of round ``t``. Round 0 takes ``h`` from the feed
       registers as one more term
   * - 16 to ``B - 1``
     - Round ``t - 1`` runs on words that the schedule expanded in the cycle before
   * - ``B - 1``
     - The last round also adds the chaining value
   * - ``B``
     - ``done`` is high, ``busy`` low and ``state_out`` valid. A new ``start`` may come in this cycle

Round structure
---------------

The round follows the two reference papers, "Fast hardware implementation of the MD5 algorithm" and "High-speed
hardware design of the SM3 algorithm based on dual-pipeline synchronous iteration". The first moves the additions
that do not depend on the round's own result into the cycle before, and the second expands the message one round
ahead of compression.

In SHA-256 the value of ``h`` in round ``t`` is the value of ``g`` in round ``t - 1``. The cycle that runs round
``t - 1`` therefore also computes

   ``p = g + K[t] + W[t]``

and registers it as ``partial``. Round ``t`` is then

   ``a' = p + Σ1(e) + Ch(e, f, g) + Σ0(a) + Maj(a, b, c) + x``

   ``e' = p + Σ1(e) + Ch(e, f, g) + d + y``

with the other words shifting as usual. The feed terms ``x`` and ``y`` are zero in every round but the first and the
last. In SHA-1 ``e`` of round ``t`` is ``d`` of round ``t - 1``, so ``p = d + K[t] + W[t]`` and
``a' = p + ROTL5(a) + f_t(b, c, d) + x``, where ``c' = ROTL30(b)``.

Each of ``a'`` and ``e'`` is built as a carry-save tree of 3:2 compressors, three levels deep, and one 32-bit
carry-propagate adder. The suites share the tree for ``a'``. In SHA-1 mode the ``Σ0`` and ``Maj`` terms are zero and
the places of ``Σ1`` and ``Ch`` carry ``ROTL5(a)`` and ``f_t``. A one-hot register, set with the round count, picks
``Ch`` of SHA-256 or the SHA-1 function of the quarter, so no encoded select lies in front of the tree. The ``e'``
tree is not switched off in SHA-1 mode. A SHA-1 round never reads ``e``, because the next ``e`` enters through
``p``, so the ``e`` register carries meaningless values through a SHA-1 block.

The start cycle has no ``g`` to add, since ``state_in`` only arrives in that cycle and would put the chaining value's
multiplexers in front of the adder. It registers ``p = K[0] + W[0]``, and round 0 takes ``h`` (SHA-1 ``e``) of the
chaining value as the feed terms ``x`` and ``y``. The last round takes ``H0`` and ``H4`` as ``x`` and ``y``. The feed
terms are registers, loaded a cycle ahead, so the trees stay three levels deep and no select reaches them.

The other words of the result are formed in the chain registers. In the last round each of them gets the matching
word of the chaining value added by its own 32-bit adder, which works from registers and is off the critical path.
SHA-1 also forms word 4 there, as ``d + H4``. ``state_out`` takes words 0 and 4 from the working registers (SHA-1
word 4 from the chain registers) and the rest from the chain registers, so it holds the result from the done cycle
on, and no cycle is spent on the feed-forward.

Message schedule
----------------

The schedule keeps a window of 15 words and one expanded word, 16 words in all. In the cycle that forms ``p`` for
round ``t``, ``window[k]`` holds ``W[t - 1 - k]``, and the schedule computes ``W[t + 1]`` into ``expanded``.

   SHA-256: ``W[t+1] = σ1(W[t-1]) + W[t-6] + σ0(W[t-14]) + W[t-15]``

   SHA-1: ``W[t+1] = ROTL1(W[t-2] xor W[t-7] xor W[t-13] xor W[t-15])``

The current word is ``word`` in cycles 0 to 15 and ``expanded`` from cycle 16 on, and it is shifted into the window
every cycle. The expansion adder ends in a register, so it never lies in series with the round or the precompute.
For SHA-256 the three terms that do not depend on ``W[t - 1]`` are added a cycle earlier still, into
``early_terms``, so the expansion itself is ``σ1`` and one adder.

The round constants are ROM logic, indexed by the round count plus one and registered, so ``p`` takes them from a
register. The round count is zero whenever the engine is not busy, so the same index serves a start cycle. There
``K[0]`` of the suite on ``sha256`` is used directly. The precompute picks its start terms with ``busy`` and not with
``start``, which is allowed because a start only comes while ``busy`` is low. ``start`` therefore only enables
registers.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Contents
   * - ``working``
     - 224
     - no
     - ``a`` to ``g`` (SHA-1 ``a`` to ``d``), then words 0 and 4 of the SHA-256 result and word 0 of SHA-1. No round
       reads ``h``, since the precompute takes it from ``g`` a cycle earlier
   * - ``chain``
     - 256
     - no
     - chaining value of the block, then the other words of the result
   * - ``feed_a``, ``feed_e``
     - 64
     - no
     - feed terms ``x`` and ``y`` of the running round
   * - ``partial``
     - 32
     - no
     - ``p`` of the next round
   * - ``constant_reg``
     - 32
     - no
     - ``K`` of the next partial sum
   * - ``window``, ``early_terms``, ``expanded``
     - 480, 32, 32
     - no
     - message schedule
   * - ``mode_256``, ``mode_copy``, ``round``, ``busy``, ``busy_copy``, ``done``, ``last``, ``expand``,
       ``logic_select``
     - 21
     - yes
     - suite and four copies of it for the round's and the precompute's selects, round count, status with a copy of
       ``busy`` for the precompute, and the logic function of the running round

Worked example
--------------

SHA-256 of the message "abc" is one block from the standard initial value. The feeder gives ``start`` with
``state_in`` = ``6a09e667 ... 5be0cd19`` (``H0`` in the low word) and word 0 = ``61626380``, then words 1 to 14 as
zero and word 15 as ``00000018``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``partial`` after the cycle
     - ``a`` and ``e`` after the cycle
   * - 0
     - ``428a2f98 + 61626380 = a3ec9318``, and ``5be0cd19`` in the feed registers
     - ``6a09e667`` and ``510e527f`` (loaded)
   * - 1
     - ``1f83d9ab + 71374491 + 0 = 90bb1e3c``
     - ``5d6aebcd`` and ``fa2a4622`` (round 0)
   * - 65
     -
     - ``done``, ``state_out`` = ``ba7816bf 8f01cfea 414140de 5dae2223 b00361a3 96177a9c b410ff61 f20015ad``
       from ``H0`` to ``H7``

The same message in SHA-1 gives ``a9993e36 4706816a ba3e2571 7850c26c 9cd0d89d`` in cycle 81.

Verification
------------

The unit test (``tb/unit/hash``) runs the engine in Verilator on the generated vectors in ``tests/cases/hash``. Each
vector is one block with its suite, its chaining value, its 16 words, the expected result and the number of idle
cycles before its start. Blocks of one message start in the done cycle of the block before, with ``state_out`` fed
back as ``state_in``, or after a few idle cycles. The generator hashes the FIPS 180-4 examples ("abc", the two 448
and 896-bit messages and the empty message) and 49 random messages of 0 to 400 bytes in both suites, and checks the
final state of each against Python's ``hashlib``. It adds 40 single blocks from random chaining values. The bench
drives noise on every input in the cycles where it must be ignored, and checks ``busy``, ``done`` in exactly cycle
65 or 81, the result, and that the result holds while idle.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - committed vectors
     - 208 passed, 0 failed
   * - one bit of one expected result changed
     - 206 passed, 2 failed (that block and the held-result check after it)
   * - an engine whose last SHA-256 round comes one cycle late
     - fails from the first vector on ``done``'s cycle and the result
   * - an engine whose SHA-1 first round takes ``H7`` in place of ``H4``
     - fails
   * - an engine whose SHA-1 word 4 adds ``c`` in place of ``d``
     - fails

Synthesis
---------

The engine was synthesized alone against the ASAP7 slow corner (SS, 0.63 V, 100 C) with the synthesis tool's own
clock of 1,176 ps, which puts every input and output at a fifth of the period. The speed builds seek their own period.
The figures rest on the synthesis estimate of wires and clock tree, before any layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Timing
   * - area for the clock, RVT and LVT
     - 6,088
     - 1,171
     - 1,176 ps met
   * - area for the clock, RVT only
     - 6,346
     - 1,171
     - 1,176 ps met
   * - speed, RVT and LVT
     - 7,947
     - 1,171
     - 599 ps reached
   * - speed, RVT only
     - 8,022
     - 1,171
     - 789 ps reached

The worst path of the speed builds is the round itself, from the suite select of the ``Σ1`` term through the tree
and the adder back to ``e``. The engine before its feed terms, logic select and start sums were moved into registers
reached 624 ps in the same speed build. In the lane the engine's paths are covered by the lane's synthesis, which the
lane document reports.
