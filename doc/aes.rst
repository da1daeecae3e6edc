AES inverse cipher
==================

The lane decrypts its ciphertext blocks with ``tlsrx_aes_dec``, the AES-128/256 inverse cipher of FIPS-197 on one
block at a time. It takes one cycle to load a block and one cycle for each round, and the lane applies the CBC XOR
around it. The core never stores an expanded key. Once per key, a key preparation runs the forward key expansion and
returns the last round keys (256 bits), which the lane keeps in its record slot. For each block the lane gives those
256 bits back, and the core computes the round keys backwards from them, one step per round, in the same cycle as the
round that uses them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, of the control registers
   * - ``key_start``
     - in
     - 1
     - Starts a key preparation. One-cycle pulse while ``busy`` is low
   * - ``key_aes256``
     - in
     - 1
     - The key to prepare is an AES-256 key. Read with ``key_start``
   * - ``key``
     - in
     - 256
     - Cipher key, byte ``i`` at ``[8i+7:8i]``. AES-128 uses ``[127:0]``. Read with ``key_start``
   * - ``key_done``
     - out
     - 1
     - One-cycle pulse when ``key_last`` is valid
   * - ``key_last``
     - out
     - 256
     - Last round keys, laid out as in the table below. Held from ``key_done`` until the next ``key_start``
   * - ``start``
     - in
     - 1
     - Starts a block. One-cycle pulse while ``busy`` is low, which includes the cycles of ``done`` and ``key_done``
   * - ``aes256``
     - in
     - 1
     - The block uses AES-256. Read with ``start``
   * - ``round_key_last``
     - in
     - 256
     - A ``key_last`` value of an earlier preparation. Read with ``start``
   * - ``block_in``
     - in
     - 128
     - Ciphertext block, byte ``i`` at ``[8i+7:8i]``. Read with ``start``
   * - ``busy``
     - out
     - 1
     - A block or a key preparation is in progress
   * - ``done``
     - out
     - 1
     - One-cycle pulse when ``block_out`` is valid
   * - ``block_out``
     - out
     - 128
     - Decrypted block, the same byte order. Held from ``done`` until the next ``start``

Key preparation
---------------

A ``key_start`` in cycle 0 loads the cipher key, and from cycle 1 on the forward key expansion of FIPS-197 section 5.2
makes one round key a cycle (AES-256 begins with round keys 0 and 1 in hand). ``key_done`` is high in cycle 11 for
AES-128 and in cycle 14 for AES-256, and ``busy`` is high in the cycles between.

.. list-table:: Layout of ``key_last`` and ``round_key_last``
   :header-rows: 1

   * - Bits
     - AES-128
     - AES-256
   * - ``[127:0]``
     - Round key 10
     - Round key 13
   * - ``[255:128]``
     - ``key[255:128]`` as given at ``key_start``
     - Round key 14

Each round key is in the byte order of the cipher key, so for AES-256 the 256 bits are the last eight words of the
expanded key, word ``w[52]`` at ``[31:0]``. The lane's context row holds zeros above an AES-128 key, so the upper half
is then zero as well. The core never reads it for AES-128.

Block decryption
----------------

A ``start`` in cycle 0 loads ``block_in`` XOR the last round key. Cycles 1 to ``Nr`` run the rounds ``Nr-1`` down to
0, and ``done`` is high in cycle ``Nr+1`` with the plaintext on ``block_out``.

.. list-table::
   :header-rows: 1

   * - Cipher
     - Rounds ``Nr``
     - ``done`` after ``start``
     - ``busy`` high
     - Blocks back to back
   * - AES-128
     - 10
     - 11 cycles
     - cycles 1 to 10
     - one every 11 cycles
   * - AES-256
     - 14
     - 15 cycles
     - cycles 1 to 14
     - one every 15 cycles

A new ``start`` may come in the ``done`` cycle, so blocks follow each other without a gap. Each block names its own
key, so blocks of two record slots, AES-128 and AES-256 alike, may alternate freely without a new preparation.

Each round is the FIPS-197 inverse round in one cycle: InvShiftRows, InvSubBytes, AddRoundKey and, except in the
last round, InvMixColumns. In the same cycle the key logic computes the round key of the next round from the current
one. For AES-128 that is one backward step of the expansion, whose SubWord input is ``w[4r-1] = w[4r+3] xor w[4r+2]``.
For AES-256 the register holds two round keys, and the SubWord input of a backward step is a word already held, so
the step is shorter. The index of the round key decides RotWord and Rcon as in the forward expansion.

The start cycle already makes round key ``Nr-1`` from ``round_key_last``, so the first round finds its key in a
register. The key logic therefore reads ``round_key_last`` and ``aes256`` through its S-boxes whenever the core is
idle, and the lane must drive both from registers. ``start`` itself only enables registers, so it is not on that
path.

Sharing of the S-boxes
----------------------

The forward and backward key steps use the same four S-boxes. This is safe because the two never run at once, since
``start`` and ``key_start`` are accepted only while ``busy`` is low and never together. Two assertions in the RTL
check both rules in simulation. The lane issues ``key_start`` only when ``busy`` is low, and no ``start`` before
``key_done``.

In a busy cycle the S-box word comes from a register, ``sbox_word``, which the cycle before loads with the word that
the next step needs. During a preparation that is the top word of the round key being made, so the register takes
it from the same forward step that makes the key. During decryption the word of the next backward step is an XOR of
words of the current key, for AES-128 ``w[4r-5] = w[4r+3] xor w[4r+1]``, and needs no S-box. A ``key_start``
loads the top word of the new cipher key. In idle and start cycles the S-boxes read ``round_key_last`` and
``aes256`` as described above. A register that is high in exactly the busy cycles selects between the two, so
neither the wide select between ``round_key`` and ``round_key_last`` nor the preparation flag lies in front of the
S-boxes.

Reset
-----

``rst_n`` clears the control registers in one cycle. A block or a preparation in progress is dropped without
``done`` or ``key_done``, and ``busy`` is low in the first cycle after the reset edge. The datapath registers have no
reset, so ``block_out`` and ``key_last`` are undefined after a reset until the next ``done`` and ``key_done``. A
``start`` or ``key_start`` in the first cycle after ``rst_n`` rises is accepted.

Timing and size
---------------

The longest paths of one cycle are the round (state register, InvSubBytes, AddRoundKey, InvMixColumns, the register
enable) and the key step (the S-box word select, SubWord, Rcon and the XOR of the new word). Both are near 20 cell
levels. The core was synthesized alone against the ASAP7 SS libraries (0.63 V, 100 C) with the synthesis tool's own
clock of 1,176 ps, which puts every input and output at a fifth of the period. The speed builds seek their own period.
The figures rest on the synthesis estimate of wires and clock tree, without a layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Area (um2)
     - Result
   * - At 1,176 ps, area recovered, RVT and LVT
     - 10,504
     - 682
     - 1,204
     - met, worst path 4 ps inside the period
   * - For speed, RVT and LVT
     - 12,235
     - 682
     - 1,392
     - least period 607 ps
   * - For speed, RVT only
     - 11,738
     - 682
     - 1,354
     - least period 816 ps

Synthesis spends the spare time on area at the real clock, which is why the first build has almost no slack left.
The worst path of the speed builds is the key step from the S-box word select into the forward schedule. Before the
S-box word became a register, the same speed build of the core (RVT and LVT) reached 717 ps, with its worst path from
the decryption flag through the key source select and the S-boxes into the schedule. The ports ``aes256`` and
``round_key_last`` still lead through the start-cycle key step into the key registers, so the lane drives them from
registers.

The S-boxes are tables of 256 entries, written by a generator from the FIPS-197 S-box. A composite-field inverse
S-box over GF((2^4)^2) was compared with them. Alone between registers and built for speed, the table reached a
least period of 441 ps in 397 logic cells, and the composite form 826 ps in 168 cells. With composite inverse S-boxes the whole core met
1,176 ps with no margin left, in 8,374 cells and 1,112 um2. The tables cost 6% more area and keep the margin, so the
core uses them.

Verification
------------

The unit testbench runs in Verilator (``make -C tb/unit/aes sim``). It reads an operation list of key preparations and
blocks from the AES cases, written by a Python model of FIPS-197 that checks itself against Appendices A.1, A.3, C.1
and C.3 and whose blocks are decrypted a second time by the ``cryptography`` package. The list begins with the
Appendix C vectors and extreme keys and blocks, and continues with random keys, blocks, gaps and record slots.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Plaintext
     - ``block_out`` against the model in the ``done`` cycle and in every cycle until the next ``start``
   * - Last round keys
     - ``key_last`` against the model in the ``key_done`` cycle and until the next ``key_start``
   * - Latency
     - ``done`` and ``key_done`` high in exactly the cycle of the tables above and in no other
   * - ``busy``
     - high exactly between a start and its done
   * - Back to back
     - about half the operations start in the ``done`` or ``key_done`` cycle of the one before
   * - Key changes
     - two slots hold AES-128 and AES-256 keys, and blocks pick a slot at random
   * - Port sampling
     - inputs carry random values in every cycle without a start
   * - Reset
     - a reset during a block and during a preparation, each followed by a start in the first cycle after it

The last run passed 82 key preparations and 521 blocks. A run with one bit of an expected plaintext flipped in a copy
of the list failed at that block, and so did runs of altered RTL (``done`` one cycle late, Rcon on the wrong AES-256
steps, ``block_out`` not held, no start in the ``done`` cycle).
