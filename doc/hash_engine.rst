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
     - The chaining value is loaded into the working and chain registers. The partial sum of round 0 is formed from
       ``state_in``, ``K[0]`` and word 0
   * - 1 to 15
     - Round ``t - 1`` runs and word ``t`` enters the partial sum of round ``t``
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

   ``a' = p + Σ1(e) + Ch(e, f, g) + Σ0(a) + Maj(a, b, c)``

   ``e' = p + Σ1(e) + Ch(e, f, g) + d``

with the other words shifting as usual. In SHA-1 ``e`` of round ``t`` is ``d`` of round ``t - 1``, so
``p = d + K[t] + W[t]`` and ``a' = p + ROTL5(a) + f_t(b, c, d)``, where ``e' = d`` and ``c' = ROTL30(b)``.

Each of ``a'`` and ``e'`` is built as a carry-save tree of 3:2 compressors, three levels deep, and one 32-bit
carry-propagate adder. The suites share the tree for ``a'``. In SHA-1 mode the ``Σ0`` and ``Maj`` terms are zero and
the places of ``Σ1`` and ``Ch`` carry ``ROTL5(a)`` and ``f_t``. The ``e'`` tree takes the first compressor's outputs
in SHA-256 mode and zeros in SHA-1 mode, so it gives ``d`` alone there.

The last round adds the chaining value. ``H0`` and ``H4`` enter the two trees as one more term, which keeps them at
three levels. The other words get a 32-bit adder each, which only works in the last round and is off the critical
path. The working registers thus hold the result from the done cycle on, and no cycle is spent on the feed-forward
beyond the precompute cycle at the start.

Message schedule
----------------

The schedule keeps a window of 15 words and one expanded word, 16 words in all. In the cycle that forms ``p`` for
round ``t``, ``window[k]`` holds ``W[t - 1 - k]``, and the schedule computes ``W[t + 1]`` into ``expanded``.

   SHA-256: ``W[t+1] = σ1(W[t-1]) + W[t-6] + σ0(W[t-14]) + W[t-15]``

   SHA-1: ``W[t+1] = ROTL1(W[t-2] xor W[t-7] xor W[t-13] xor W[t-15])``

The current word is ``word`` in cycles 0 to 15 and ``expanded`` from cycle 16 on, and it is shifted into the window
every cycle. The expansion adder ends in a register, so it never lies in series with the round or the precompute.

The round constants are ROM logic, indexed by the next cycle's round count and registered, so ``p`` takes them
from a register. In the start cycle ``K[0]`` of the suite on ``sha256`` is used directly.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Contents
   * - ``working``
     - 256
     - no
     - ``a`` to ``h`` (SHA-1 ``a`` to ``e``), then the result
   * - ``chain``
     - 256
     - no
     - chaining value of the block, for the feed-forward
   * - ``partial``
     - 32
     - no
     - ``p`` of the next round
   * - ``constant_reg``
     - 32
     - no
     - ``K`` of the next partial sum
   * - ``window``, ``expanded``
     - 480, 32
     - no
     - message schedule
   * - ``mode_256``, ``round``, ``busy``, ``done``, ``last``, ``expand``, ``quarter``
     - 14
     - yes
     - suite, round count, status and the SHA-1 function of the running round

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
     - ``5be0cd19 + 428a2f98 + 61626380 = ffcd6031``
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

Synthesis
---------

The engine was synthesized alone against the ASAP7 slow corner (SS, 0.63 V, 100 C) at 1,176 ps with 35 ps of
uncertainty, 300 ps of input delay on ``state_in``, ``word`` and ``sha256`` and 200 ps on the rest. The figures rest
on the synthesis estimate of wires and clock tree, before any layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Timing
   * - area for the clock, RVT and LVT
     - 6,275
     - 1,102
     - 1,176 ps met
   * - area for the clock, RVT only
     - 6,523
     - 1,102
     - 1,176 ps met
   * - speed, RVT and LVT
     - 8,307
     - 1,102
     - 614 ps reached
   * - speed, RVT only
     - 8,586
     - 1,102
     - 816 ps reached

The worst path of the speed builds is the round itself, from ``e`` through ``Σ1``, the tree and the adder back to
``e``. It is 18 cells deep, inside the budget of 25 to 30 levels a cycle. With one engine and the tail unit together
the worst path runs from the tail's counters through its word multiplexer into ``partial``, and the pair reaches
635 ps (RVT and LVT).
