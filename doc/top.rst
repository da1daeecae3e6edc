Block top
=========

The block top ``tlsrx_top`` holds everything outside the four lanes. The dispatcher takes the receive stream and
feeds the lanes, the context cache keeps the connections' context rows and talks to the context manager, and the
egress merger collects the lanes' output onto the DMA stream. The TAP, the BIST control and the register ring node
sit beside them. The ports and formats are given in the interface specification. This section describes the top as
built.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``tlsrx_reset_sync``
     - ``clk``, ``ring_clk``
     - synchronize ``rst_n`` and ``ring_rst_n`` for assertion and release
   * - ``u_dispatch``
     - ``tlsrx_dispatch``
     - ``clk``
     - parses descriptors, tracks each lane's open record, sends context rows and segments to the lanes
   * - ``u_ctx_cache``
     - ``tlsrx_ctx_cache``
     - ``clk``
     - 256 context rows in ``u_ctx0`` to ``u_ctx3``, refills, write-backs and invalidates
   * - ``u_lane0`` to ``u_lane3``
     - ``tlsrx_lane``
     - ``clk``
     - the hardened lanes
   * - ``u_merge``
     - ``tlsrx_merge``
     - ``clk``
     - round robin over the lanes' egress onto ``tx_``
   * - ``u_tap``
     - ``tlsrx_tap``
     - ``jtag_tck``
     - IEEE 1149.1 TAP
   * - ``u_bist_ctrl``
     - ``tlsrx_bist_ctrl``
     - ``clk``
     - starts March C- on all 20 SRAMs and collects the result
   * - ``u_ring_node``
     - ``tlsrx_ring_node``
     - ``ring_clk`` and ``clk``
     - ring registers, commands into the core, event counters

The lanes share one data register of the dispatcher for ``rec_data`` and ``ctx_data``, because the dispatcher sends
one beat at a time. Each lane has its own ``rec_valid`` and ``ctx_valid`` registers.

Port registers
--------------

Every top port has its register next to its pin, and no output depends combinationally on an input. Two small
modules do this for every valid/ready port of the core domain.

``tlsrx_top_port_in`` is the receiving end (``rx_``, ``cm_rsp_`` and each lane's ``out_``). The beat is caught in a
register at the port and then written into a queue of ``DEPTH`` entries. The ready output is a register. It is
computed from the queue's occupancy after the edge and counts the beat that may arrive in the same cycle, so a beat
is never lost and ready, once high, stays high until a beat arrives. The port input reaches only the capture register
and one gate of the ready logic.

``tlsrx_top_port_out`` is the sending end (``tx_``). The beat sits in a port register, and a second
register takes the beat in flight when the port stalls. The ready toward the logic is the second register's empty
flag. The second register takes every beat that is pushed, so the port's ready input drives only the load enable of
the port register and the valid flags. The framing flags ``tx_first`` and ``tx_last`` are reset and change only when
a beat is loaded, so they are known from reset on.

Every valid and ready output of these ports is the register ANDed with the synchronized core reset, so it falls in
the cycle in which that reset asserts and no transfer completes while the logic behind the port is in reset.

.. list-table:: Port stages
   :header-rows: 1

   * - Port
     - Stage
     - Queue depth
     - Owner
   * - ``rx_``
     - ``tlsrx_top_port_in``
     - 2
     - dispatcher
   * - each lane's ``out_``
     - ``tlsrx_top_port_in``
     - 4
     - merger
   * - ``tx_``
     - ``tlsrx_top_port_out``
     -
     - merger
   * - ``cm_req_``
     - request queue of the cache, the same two registers
     -
     - context cache
   * - ``cm_rsp_``
     - a register of the beat, ready high out of reset
     -
     - context cache
   * - ``rec_``, ``ctx_`` of the lanes
     - ``tlsrx_dispatch_lane_port``
     -
     - dispatcher

Dispatcher
----------

The dispatcher reads the receive queue one beat at a time. Its state machine handles one segment from descriptor to
last beat before it looks at the next descriptor, so the per-lane record state is read and written by one segment at
a time.

.. list-table:: Dispatcher states
   :header-rows: 1

   * - State
     - Action
   * - ``IDLE``
     - Drops beats with ``rx_first`` low. Takes a descriptor into the descriptor register while MBIST is not
       running, a first segment's only while dispatch is enabled or a record is open on some lane
   * - ``CHECK``
     - Registers the lane's state for the descriptor: its open record and connection, its dropped record, the blocks
       the record owes, and whether the record length is legal
   * - ``COMPARE``
     - Registers the ``blocks`` field against the blocks owed, and the counts of the segment that will be sent
   * - ``DECIDE``
     - Applies the rules below and sets up the segment toward the lane
   * - ``LOOKUP``, ``ROW``
     - Presents the connection to the cache and waits for its row (first segments only)
   * - ``CONTEXT``
     - Sends the row as sixteen ``ctx_`` beats, low word first
   * - ``BEAT``
     - Sends the descriptor in two halves, then each block in two halves, low half first
   * - ``FILL``
     - Sets up a filler segment for an aborted record

A record's context row always goes out completely before its first descriptor on ``rec_``. The row's sequence field
is the record's own number, as the cache hands it out. A block takes two cycles on ``rec_``, so within a segment the
dispatcher reads one receive beat every other cycle.

The dispatcher keeps four registers for each lane: open, the open record's connection, the blocks it still owes, and
the connection of a dropped record whose later segments are still to come.

Segments toward a lane
~~~~~~~~~~~~~~~~~~~~~~

The dispatcher writes its own descriptor for each segment it sends. It keeps the connection and the header fields,
sets ``first`` as received, sets ``last`` when the segment completes the record's ``n + 1`` blocks, sets ``fail`` on
an aborted record, and writes the number of blocks it sends. A record therefore ends on the lane when its blocks are
complete, whatever the ``last`` flag of the receive descriptor said.

Within a segment the dispatcher counts the blocks from the ``blocks`` field. A segment on the receive stream ends at
the beat with ``rx_last`` or at the next descriptor, whichever comes first. Beats that come after the dispatcher has
taken its count are dropped, and so are beats with ``rx_first`` low after a core reset, until the next descriptor.

Protocol errors
~~~~~~~~~~~~~~~

Each case below pulses ``protocol_error`` once. ``L`` is the record length and ``need`` the blocks that the record
still owes (``L/16`` on a first segment).

.. list-table::
   :header-rows: 1

   * - Case
     - Dispatcher action
   * - First segment on a lane with an open record
     - The open record is completed with filler segments of at most 64 zero blocks, ``fail`` set, ``last`` on the
       final one. The new descriptor is then checked again from ``CHECK``, now with the lane idle
   * - First segment with ``L`` not a multiple of 16, under 32 or over 18,432
     - The segment is dropped. If it is not the record's last, the lane remembers the connection and drops its later
       segments without counting them, up to the one marked ``last``
   * - Continuation whose connection is neither the lane's open record nor its dropped record
     - The segment is dropped
   * - ``blocks`` zero or over 64, or over ``need``
     - The record is aborted. The dispatcher sends ``min(blocks, 64, need)`` blocks from the segment and fills the
       segment up to ``min(64, need)`` blocks with zeros, under a descriptor with ``fail`` set. The rest of the record
       follows as filler segments. The segment's surplus beats are dropped
   * - ``last`` set with ``blocks`` under ``need``
     - Aborted in the same way
   * - A segment that ends (``rx_last`` or a new descriptor) before its counted blocks
     - The missing blocks are sent as zeros. The record is not aborted, so it fails its MAC check

A first segment whose ``blocks`` field is bad is handled by the fourth row: its record is opened, its context row is
fetched and sent, and the lane reports it as aborted. The last row is not one of the interface specification's cases.
It is counted because the lane must still receive the blocks that the descriptor announced.

Idle and MBIST
~~~~~~~~~~~~~~

The dispatcher counts, for each lane, the records that it has started and whose egress has not finished. A record
starts when its first segment is accepted in ``DECIDE``. It ends when the merger passes the last beat of a tail
segment, or the status beat of a bad or aborted record. The ``idle`` output is high when the state machine is in
``IDLE``, no lane has an open record and every lane's count is zero. It feeds the BIST control's refusal rule and the
ring's ``STATUS`` bit 2.

While ``bist_running`` is high every descriptor waits at the head of the receive queue. While ``CONTROL`` bit 0 is low,
continuation segments still pass, and a descriptor with ``first`` set waits there only while no lane has an open record.
A descriptor that waits holds back every beat behind it: beats already in the queue stay there, and ``rx_ready`` falls
once the queue is full. With lanes interleaved, the sender may already have put a first segment on the port ahead of the
remaining segments of a record in flight, and it must hold that beat until it transfers. Holding the first segment would
then hold those segments too, and the record would never end. Letting it pass while any record is open keeps the stream
moving. Once the sender starts no new record, the open records end and ``idle`` rises. For example, lane 0's record A
waits for staging space with its later segments still to come when the first segment of record B for lane 1 reaches the
head of the queue. B passes because A is open, and A's remaining segments follow it. No record is open while MBIST runs,
since a run starts only with ``idle`` high.

Context cache
-------------

The cache is built as the specification section Context cache gives it, with the stalls, grant order and outcomes
stated there. Its rows live in the four wrappers ``u_ctx0`` to ``u_ctx3``, whose BIST ports are driven together by
the BIST control, and their read data goes back to it as ``bist_rdata``. This section covers what that section
leaves to the RTL.

The set's valid flop is read when S0 grants a read and carried into S1 in ``s1_valid``. The value is the one the flop
has in S1, because S0 makes no refill write in a cycle in which it grants a read, and the stalls keep the operation
in S1 off the granted set, so nothing can clear or set the flop in between. Each source (retry, lookup, walker) has
its own 256-way select on a registered address, so the grant logic does not feed the select. The number plus one is
formed as eight byte increments, each carrying in when the bytes below it are all ones.

The request queue is two registers. The head is the ``cm_req`` port register and is reset to the resync request with
every other field zero. The second register takes the request of S1 in every cycle in which it is free, and its valid
flag is set only when S1 pushes, so the port's ready drives only the head's load enable.

A beat on ``cm_rsp`` is registered at the port and handled in the next cycle, so the cycles of the specification's
refill example count from that register. ``cm_rsp_ready`` is the synchronized core reset itself. The walker registers
a ring command when it takes it and offers its first step in the next cycle, and ``inv_done`` pulses in the cycle
after the last write-back of the walker has left the queue. A retry is handled in S1 exactly as a lookup. With a
manager that keeps to the protocol it always hits, and a row with another tag would miss and be fetched again
without a ``cache_miss`` count. ``any_valid`` and ``cache_miss`` are registers.

.. list-table:: A miss as seen at the pins, with the manager's beats taken at ``p0`` to ``p7``
   :header-rows: 1

   * - Cycle
     - Event
   * - ``t``
     - S0, the lookup reads the set (``lookup_ready`` high)
   * - ``t+1``
     - S1, miss, fetch pushed, valid cleared, set held, ``cache_miss`` loaded
   * - ``t+2``
     - ``cm_req_valid`` high with the fetch, if the queue was empty
   * - ``p1+2``, ``p3+2``, ``p5+2``
     - S0, refill writes of SRAMs 0, 1 and 2
   * - ``p7+2``
     - S0, refill write of SRAM 3, valid set
   * - ``p7+3``
     - S0, the retry reads the set
   * - ``p7+4``
     - S1, hit, ``row_valid`` high, hold released
   * - ``p7+5``
     - S0, sequence write

Egress merger
-------------

Each lane's ``out_`` port enters a ``tlsrx_top_port_in`` queue of four beats. The merger serves one segment at a time.
When it is free, it takes the next lane after the last one served, in the order 0 to 3, whose queue holds a beat,
which is then a header. The header leaves alone in ``tx_data[63:0]`` with ``tx_first`` high. The data beats of the
segment are paired, the first of each pair waiting in a 64-bit register, and leave as one 128-bit beat with the first
beat in the low half. ``tx_last`` follows the lane's ``out_last``. A segment moves one lane beat a cycle, so the
merger keeps up with a lane sending at full rate.

The merger reads every header that it passes. A status header pulses ``record_good`` (verdict 0) or ``record_bad``
(verdict 1 or 2) for the ring counters. The end of a tail segment, and a status header with verdict 1 or 2, pulse
``record_end`` for the lane.

The lane relies on its ``out_ready`` staying high from the cycle before its last ciphertext block leaves staging until
its status beat is sent. The queue gives this, since ready falls only after a beat has arrived.

Resets and integration
----------------------

``u_core_reset_sync`` gives the synchronized core reset to the dispatcher, the cache, the merger, the BIST control,
the core side of the ring node and the lanes' ``rst_n``. ``u_ring_reset_sync`` gives the ring reset to the ring node.
The TAP takes ``jtag_trst_n`` directly as its asynchronous clear. Every valid and ready output of the core domain's
ports (``rx_ready``, ``tx_valid``, ``cm_req_valid``, ``cm_rsp_ready``) is low while the synchronized core reset is
asserted.

The lanes are instantiated one by one as ``u_lane0`` to ``u_lane3``. Lane ``k`` takes ``scan_in[4k+3:4k]`` and
``scan_en``, which the lane's RTL does not read, and ``test_mode``, which holds its SRAMs in the scan modes in release
1.1. Its ``scan_out`` is left open. In release 1.1 ``test_mode`` also goes to the cache, whose four SRAM wrappers
hold the context SRAMs the same way. The top's ``scan_out`` is tied low, because the chains are stitched in the layout flow. The BIST control gets
the dispatcher's ``idle`` as ``core_idle`` and the inverse of the cache's ``any_valid`` as ``cache_empty``, and its
``bist_running`` holds the dispatcher. The ring node gets the same ``core_idle`` for ``STATUS`` bit 2, drives the
dispatch enable and the cache's invalidate port, and counts the merger's ``record_good`` and ``record_bad``, the
dispatcher's ``protocol_error`` and the cache's ``cache_miss``.

Unit benches
------------

Each unit of the top has a bench of its own in tb/unit/top, run by ``tb/unit/top/run.sh``. They are debugging aids.
The block's own testbench is written from the interface specification alone.

.. list-table::
   :header-rows: 1

   * - Bench
     - Stimulus
     - Checks
     - Seen to fail on
   * - ``merge_tb``
     - Four lanes sending random data, status and tail segments with gaps, a sink that stalls a third of the
       cycles, 16,000 lane beats
     - Every tx beat against the lane's own queue, segments never interleaved, the good, bad and end pulses, and
       that a lane's ready never falls without a beat
     - A ready that ignores the beat in flight
   * - ``dispatch_tb``
     - 3,000 random segments on four lanes, with every protocol error of the table above in 10 to 60% of them, a
       stub cache and lanes that stall a quarter of the cycles
     - Every ``ctx_`` and ``rec_`` beat against a model of the dispatch rules written in the bench, the number of
       protocol errors, and ``idle`` at the end
     - A ``blocks`` field of zero not treated as an error
   * - ``cache_tb``
     - 200,000 cycles of lookups of six connections on two sets, ring invalidates and flushes, a manager model that
       applies requests in order, with long stalls and core resets at random
     - The sequence number of every row handed out and of every write-back, the row contents, the manager's number
       after each invalidate and after a final flush, and no handshake in reset
     - No set stall in S1, no refill hold for the walker, the lookup ahead of the sequence write, and discarding
       ended by any sync beat (this one with manager stalls and resets every 20 cycles on average)
