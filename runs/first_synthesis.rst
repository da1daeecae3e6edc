First synthesis of each level
=============================

The first synthesis of the whole lane, with two hash engines and the slow-corner RVT and LVT libraries, gave 46,073
cells and 7,820 registers. It missed the clock by about 315 ps in synthesis and by 361 ps at placement. The worst
paths ran from the ``rst_n`` input port through the reset gating of ``rec_ready``, ``ctx_ready`` and ``out_valid`` to
the output ports, so both ends sat in the 60% port budget and nothing was left for the gate. The lane now gates those
outputs with its own registered copy of the reset, which is what resets the logic behind the ports, so the outputs
still fall while that logic is in reset and the path is gone.

The plan sets the number of hash engines to whichever brings the lane nearest its planned 26,000 cells. Synthesis of
the lane alone at the slow corner with both values gave these counts.

.. list-table::
   :header-rows: 1

   * - ``HASH_ENGINES``
     - Cells
     - Registers
     - 16 KB AES-256/SHA-256 record period (lane bench)
   * - 2
     - 43,844
     - 7,865
     - 16,430 cycles
   * - 1
     - 37,469
     - 6,771
     - 16,791 cycles

One engine is nearer 26,000, so the lane is built with one. Its period target becomes the specification's 17,200
cycles. The limits file still holds the two-engine figure of 16,700 as a goal, which one engine cannot reach, because
the bulk (251 blocks of 65 cycles) and the tail (473 cycles) then share the engine and already add up to 16,788. That
goal stands open in the pending list.

Both counts are well above the planned 26,000. The largest units, each synthesized alone, are the AES core (10,314
cells, with table S-boxes, which kept 28% of the period where composite-field S-boxes kept none), the record slots
(7,194), each hash engine (6,258) and the tail unit (4,837). The count is an estimate and no function was cut to meet
it. The top came to 20,055 cells and 5,671 registers at its first synthesis, against 14,000 planned, and includes the
TAP, the BIST control with its 256-bit March C- engine, and the ring node with 256 snapshot flops.

The latest synthesis, from commit 1aa4642, of the lane gives 37,631 cells and 6,884 registers, after the round and key-schedule paths were
shortened in the RTL. The top gives 20,494 cells.
