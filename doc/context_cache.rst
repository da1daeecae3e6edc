Context cache
=============

The context cache keeps the context rows of up to 256 connections for the dispatcher. Each row carries the
connection's next TLS sequence number, and that number is the block's replay protection. A number handed out twice
lets a replayed record pass, and a skipped number fails every later record of the connection. The cache therefore
keeps exactly one live copy of each number, in its own row while the entry is valid and in the context manager
otherwise. This section is what the RTL of ``tlsrx_ctx_cache`` is written from. Its rules were model-checked in
Murphi before the RTL, and the last part of the section says what the models cover and what they found. The ports
toward the manager and the ring are specified in the interface specification, sections Context rows, Context
manager port and Ring node.

Organisation
------------

The cache has 256 sets, direct mapped on ``conn_id[7:0]``. The row of a set lives in four ``fakeram7_256x256``
macros at address ``conn_id[7:0]``, SRAM ``j`` holding row bits ``[256j+255:256j]``. Refill beats ``2j`` and
``2j+1`` therefore fill SRAM ``j``, the low beat in the word's bits ``[127:0]``. SRAM 3 holds the control word, so a
lookup's sequence update and an invalidate's read touch that macro alone.

.. list-table:: SRAM 3 word
   :header-rows: 1

   * - Bits
     - Row bits
     - Field
   * - ``[63:0]``
     - ``[831:768]``
     - Next sequence number
   * - ``[64]``, ``[65]``
     - ``[832]``, ``[833]``
     - Suite uses AES-256, suite uses SHA-256
   * - ``[79:72]``
     - ``[847:840]``
     - Tag, ``conn_id[15:8]``, as the manager fills it in
   * - other
     -
     - Reserved

The 256 valid bits are flops, cleared by the core reset. Nothing in an SRAM is trusted unless its valid flop is set,
so the macros may hold anything after power-up, after MBIST or after a reset in the middle of a refill.

.. list-table:: Control registers (all reset by the core reset)
   :header-rows: 1

   * - Register
     - Meaning
   * - ``valid[255:0]``
     - Entry holds a whole row
   * - S1 stage
     - Operation in S1 with its kind (lookup, retry, invalidate step), set and connection
   * - sequence write
     - Pending write of SRAM 3, with its set and the word holding the number plus one
   * - hold
     - Set and connection of the lookup that missed, from its miss to its retry
   * - retry
     - The refill is written and the lookup must be retried
   * - beat count
     - Refill beats taken, 0 to 8
   * - refill write
     - A pair of beats is ready for SRAM ``beat count / 2 - 1``
   * - request FIFO
     - Two entries toward ``cm_req``, each with a bit that marks the walker's write-backs
   * - discarding, resync accepted
     - Resync state after a core reset
   * - walker
     - Idle, one connection, flush (with the set counter), or draining

The data registers (the low beat of a pair, the sequence write's word and the fields of the FIFO entries) have no
reset.

Ports
-----

The cache's ports inside the top are these. The ``cm_`` ports are the top's ports of the same name.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lookup_valid``, ``lookup_ready``, ``lookup_conn``
     - in, out, in
     - 1, 1, 16
     - Lookup from the dispatcher. ``lookup_ready`` is high in the cycle the lookup is granted in S0
   * - ``row_valid``, ``row_data``
     - out
     - 1, 1,024
     - The hit, one cycle, in S1. ``row_data`` is the row from the SRAM outputs, its sequence field the record's own
       number. The dispatcher registers it in that cycle
   * - ``inv_valid``, ``inv_ready``, ``inv_conn``, ``inv_all``
     - in, out, in, in
     - 1, 1, 16, 1
     - Invalidate or flush command from the ring crossing. ``inv_ready`` is high while the walker is idle
   * - ``inv_done``
     - out
     - 1
     - One-cycle pulse when the command has finished (see Invalidate and flush)
   * - ``any_valid``
     - out
     - 1
     - Some valid bit is set, for the BIST control's refusal rule
   * - ``cache_miss``
     - out
     - 1
     - One-cycle pulse for each lookup that misses. A retry is not counted
   * - ``bist_*``
     - in, out
     -
     - The BIST engine's port to the four SRAM wrappers

While MBIST runs, the wrappers give the SRAM ports to the BIST engine. The dispatcher takes no descriptor then, and
the BIST control starts only with every valid bit clear, so an invalidate step that runs meanwhile finds nothing and
the cache needs no rule of its own for MBIST.

One lookup is outstanding at a time, because the dispatcher waits for its row before it looks at the next
descriptor. Only one refill can therefore be in flight, and it never competes with another lookup.

Pipeline
--------

Every operation goes through one pipeline of two stages. In S0 one operation is granted and makes its one SRAM
access (a read of all four macros, or a write of one). In S1 the SRAM outputs of a read are valid and the operation
takes its decision. There are five operations.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - S0
     - S1
   * - Sequence write
     - A hit in S1 in the cycle before
     - Write SRAM 3 at the set with the word read by the hit, its number plus one
     - None
   * - Refill write
     - The second beat of a pair, taken in the cycle before
     - Write SRAM ``j`` at the held set. The write of SRAM 3 also sets the valid bit and the retry register
     - None
   * - Retry
     - The retry register
     - Read all four macros at the held set
     - As a lookup. It always hits, and it releases the hold
   * - Lookup
     - The dispatcher
     - Read all four macros at ``lookup_conn[7:0]``
     - Hit or miss, below
   * - Invalidate step
     - The walker
     - Read all four macros at the walker's set
     - Write-back or nothing, below

A lookup hits in S1 when the set's valid flop, read in S1, is set and the tag from SRAM 3 equals ``conn_id[15:8]``.
On a hit the cache raises ``row_valid`` with the row, and loads the sequence write with the SRAM 3 word and the
number plus one. On a miss it pushes a fetch request into the request FIFO, with the evicted entry's connection and
number when the valid flop is set, clears the valid flop, holds the set for the connection, clears the beat count and
pulses ``cache_miss``. An invalidate step matches when the valid flop is set and, for a single connection, the tag is
equal. On a match it pushes a write-back request (kind 1) with the entry's connection and number and clears the
valid flop. A valid flop cleared in S1 reads clear from the next cycle on.

The examples below count cycles from the lookup's grant at ``t``.

.. list-table:: A hit
   :header-rows: 1

   * - Cycle
     - S0
     - S1
   * - ``t``
     - Lookup reads the set (``lookup_ready`` high)
     -
   * - ``t+1``
     - Free for an operation on another set
     - Hit, ``row_valid`` high, sequence write loaded
   * - ``t+2``
     - Sequence write
     -

.. list-table:: A miss, with the manager's beats taken at ``b0`` to ``b7``
   :header-rows: 1

   * - Cycle
     - Event
   * - ``t``
     - S0, the lookup reads the set
   * - ``t+1``
     - S1, miss, fetch pushed, valid cleared, set held
   * - ``t+2``
     - ``cm_req_valid`` high with the fetch, if the FIFO was empty
   * - ``b1+1``, ``b3+1``, ``b5+1``
     - S0, refill writes of SRAMs 0, 1 and 2
   * - ``b7+1``
     - S0, refill write of SRAM 3, valid set
   * - ``b7+2``
     - S0, the retry reads the set
   * - ``b7+3``
     - S1, hit, ``row_valid`` high, hold released
   * - ``b7+4``
     - S0, sequence write

Grants and stalls
~~~~~~~~~~~~~~~~~

S0 grants one operation a cycle, in the order sequence write, refill write, retry, lookup, invalidate step. A lookup
or an invalidate step is not granted while any of these holds:

1. S1 holds an operation on the same set.
2. The set is held by a lookup that missed. The hold lasts from the miss's S1 to the S1 of its retry, and the retry
   itself is not held back by it.
3. The cache is discarding after a core reset.

The walker also offers its next step only when its previous step has left S1 and the previous step's write-back, if
there was one, has left the FIFO. These are all the stalls. There is no bypass.

The rules give these guarantees, each checked by the models:

- Between a hit and its sequence write no other operation reads the set. In ``t+1`` rule 1 stops it, and in ``t+2``
  the sequence write has S0. A lookup or invalidate of the set reads the incremented number from ``t+3`` on.
- A refill is never invalidated or looked up while it is in flight, and its retry always hits.
- A sequence write and a refill write never want S0 in the same cycle, since the only lookup is the one waiting for
  the refill.
- The request FIFO never holds more than one request from the lookups and one from the walker, so its two entries
  never overflow and no operation waits for FIFO space.

The plan mentions a bypass for back-to-back records of one connection. It is not built. The sequence write goes
ahead of any lookup in S0, so a lookup granted after a hit reads the new number from the SRAM, and the dispatcher
cannot present its next lookup before ``t+2`` in any case. The pipeline model shows a reused number when the lookup
is put ahead of the sequence write instead.

Requests to the manager
-----------------------

S1 pushes requests into a two-entry FIFO, and ``cm_req`` presents its head. The FIFO keeps the order in which S1
made them. This matters when an invalidate writes back a connection and a lookup of the same connection misses right
after it, because the manager must store the write-back before it answers the fetch, and it applies requests in
order.
``cm_req_valid`` is high when the FIFO holds a request and the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Made by
     - ``cm_req_kind``
     - ``cm_req_conn``
     - ``cm_req_wb_valid``
     - ``cm_req_wb_conn``, ``cm_req_wb_seq``
   * - Lookup miss
     - 0 fetch
     - the lookup's connection
     - the set's valid flop
     - ``{tag, set}`` and the number from SRAM 3
   * - Invalidate step that matches
     - 1 write-back
     - zero
     - 1
     - ``{tag, set}`` and the number from SRAM 3
   * - Core reset
     - 2 resync
     - zero
     - 0
     - zero

A field that a kind does not use is zero, and so are ``cm_req_wb_conn`` and ``cm_req_wb_seq`` of a fetch that evicts
nothing, which would otherwise copy an SRAM word that may be unknown. The FIFO's fields are reset to zero along with
its control bits, although they are data, because they drive ``cm_req_*`` and these must be known after a reset.

Refill
------

``cm_rsp_ready`` is high whenever the core is out of reset, so the manager is never held up by the cache. A beat
that is taken goes one of four ways.

.. list-table::
   :header-rows: 1

   * - State when the beat is taken
     - Beat
     - Action
   * - Discarding
     - any
     - Dropped. A sync beat taken after the resync request was accepted ends discarding
   * - Not discarding
     - sync
     - Ignored. It answers a resync from before a later reset
   * - Not discarding, a refill outstanding (hold set, beat count below 8)
     - data
     - An even beat waits in the low-beat register. An odd beat ``2j+1`` loads the refill write of SRAM ``j`` for
       the next cycle. The beat count goes up by one
   * - Not discarding, no refill outstanding
     - data
     - Dropped. With a manager that keeps to the protocol this never happens

The low-beat register and the register that the odd beat loads have two copies, one read by SRAMs 0 and 1 and one
by SRAMs 2 and 3, so that each copy stands beside its pair of SRAMs (Plan, section Floorplan). Both copies load in
the same cycle from the beat register.

The tag written with SRAM 3 is the one in the manager's beat 6. The cache does not compare it with the requested
connection. The valid flop is set in the cycle that SRAM 3 is written, and the retry follows in the next cycle.

Invalidate and flush
--------------------

A ring command reaches the cache on ``inv_valid`` and is taken when the walker is idle. A single invalidate makes one
step on the connection's set. A flush makes one step on each set from 0 to 255, each step matching any valid entry.
A step takes at least two cycles (S0 and S1), and one that writes back also waits for the manager to accept the
write-back, so a flush of an empty cache takes about 512 cycles. A command that arrives while the cache is
discarding waits until discarding ends.

``inv_done`` pulses when the walker has made its last step and the write-back of that step, if any, has been
accepted on ``cm_req``. The ring's busy bit covers the command up to that pulse. We end the command at the handshake
and not at the last step because the manager is not reset. Once it has accepted a write-back it will apply it, but a
write-back still in the FIFO is lost if the core is reset. Software that flushes before a planned reset relies on
this.

After ``inv_done`` for connection ``c``, the cache holds no row of ``c`` and has no refill of ``c`` in flight, and the
manager has ``c``'s number, unless a lookup of ``c`` has started since the step. After a flush, every entry that was
valid when the walker passed its set has been written back.

Operations that meet on one set
-------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Invalidate of ``c`` while a hit of ``c`` is in S1 or its sequence write is pending
     - The step waits until ``t+3`` and writes back the incremented number
   * - Lookup of ``c`` while an invalidate step of its set is in S1
     - The lookup waits one cycle, then misses. Its fetch follows the write-back in the FIFO, so the manager returns
       the number it has just stored
   * - Invalidate of ``c`` while ``c`` is being refilled
     - The step waits for the hold. The retried lookup hands out the refilled number ``n`` and the invalidate then
       writes back ``n + 1``
   * - Invalidate of the evicted connection while the new one is being refilled
     - The step waits for the hold, then finds the new tag and does nothing. The evicted number left with the fetch
   * - Invalidate of a connection that is not cached
     - One step and no request
   * - Flush during traffic
     - Each set is written back when the walker passes it. A later lookup may fill a set again after that
   * - Lookup of ``c`` right after a hit of ``c``
     - The sequence write goes first and the lookup reads ``n + 1``
   * - Lookups of two connections of one set in turn
     - Each miss evicts the other with its number in the fetch, and the manager stores the write-back before it reads
       the row it sends
   * - Write-back waiting at ``cm_req`` when a lookup misses
     - The fetch takes the second FIFO entry and leaves after the write-back

Core reset
----------

A core reset clears every control register above. In particular it clears every valid bit without a write-back,
empties the S1 stage, the sequence write, the hold and the refill, drops a ring command in flight (the ring crossing
acknowledges it without carrying it out) and loads the request FIFO with one resync request. The cache starts
discarding. While it discards it grants no lookup and no invalidate step, so the dispatcher's first lookup waits in
``LOOKUP``.

The cache discards every beat until it takes a sync beat after its resync request has been accepted on ``cm_req``.
Rows that were requested before the reset are dropped this way, including one that was half delivered. Sync beats
taken later are ignored.

A core reset loses the numbers that the cache owned. For each connection that was valid in the cache, or whose
write-back was still in the request FIFO, the numbers handed out since the manager last accepted a write-back of it
are lost. The manager, which is not reset, still holds every write-back it has accepted, and after an unplanned reset
it must take its own copy as the next number. Software renegotiates those connections. Before a planned reset software
clears ``CONTROL`` bit 0, waits for ``STATUS`` bit 2 (core idle), flushes, waits for ``STATUS`` bit 0 to clear and
then resets the core. Nothing is lost then. The dispatcher counts a record from the moment its first segment is
accepted, before the lookup, so core idle also means that no lookup is outstanding. With ``CONTROL`` bit 0 low the
dispatcher still passes the later segments of records that have started, and a first segment while any record is
open, so core idle follows once the sender has sent the remaining segments of the records it began. The procedure
needs only that the sender starts no new record once it has begun (interface specification, section Registers).

Resync across repeated resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification, section Context manager port, has the manager answer a resync after every earlier
answer and the cache discard until the first sync beat. The message model shows that this fails when core resets
come close together. The cache keeps nothing across a reset and every sync beat looks the same, so after a reset the
first sync beat can answer the resync of an earlier reset. The cache then starts lookups while its own resync is still
unanswered. If the core is reset again before that resync is answered, a fetch that went out in between is answered
after the next sync beat, and its beats land in a refill that they do not belong to. The case needs three resets,
counting the one at power-up, each within one resync round trip of the manager.

No rule in the cache alone can tell one sync beat from another, so the fix needs the manager. We propose this change
to the interface specification. When the manager accepts a resync, it still stores the write-backs of every earlier
request, but it sends no further beat of any earlier row except the beat already on the port, and then it answers
the resync. The cache's side is the rule above, to discard until a sync beat that is taken after the resync was
accepted. Both models pass with the two rules together and fail with either one alone. Until the interface
specification takes the change, a manager that keeps to its present text can misalign a refill when three resets
come within a resync round trip.

Model checking
--------------

Two Murphi models check the protocol at the smallest size at which requests collide. Connections 0 and 1 share set
0, and connection 2 has set 1, so two lanes carry traffic. Sequence numbers are kept as their offset from the
sender's next number for each connection, so a correct copy reads 0 and a reused or skipped number shows as a
negative or positive offset. ``make model`` runs them outside CI.

The message model has the dispatcher, the cache with each operation as one atomic step, the manager with its request
queue and row beats, the two lanes with two record slots each, the ring commands, software's flush before a planned
reset, and core resets at any step, planned or not. A message that its receiver's state does not expect is an error.
The pipeline model has the cache cycle by cycle with every register of this section, the grant order and exactly the
stalls above, the manager's handshakes and beats at any cycle, and core resets between any two cycles. It has eight
beats to a row.

Both models check these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - No number is both in a valid entry and in a write-back still on its way to the manager
   * - Data
     - The number that the cache hands out, and the number at its owner at any time, equal the sender's next
       number. An unplanned reset loses numbers only of connections in the cache or in the FIFO, and a flush before
       a planned reset loses none
   * - Rows
     - A row made valid holds the requested connection's eight beats, in order, from one answer
   * - Invalidates
     - When a step ends, its connection or set is neither valid nor being refilled. When the command ends, the
       manager has the number
   * - Order and messages
     - No refill beat arrives without a refill outstanding, no reply reaches a dispatcher that did not ask, and the
       request FIFO does not overflow
   * - Deadlock
     - From every state, every lookup, every invalidate and every manager request can still finish

.. list-table:: Runs of the design (two threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Message
     - 3 connections, 2 sets, 2 lanes, 2 beats a row, manager queue 2, 3 resets
     - 1,027,044
     - about 20 s
     - no error
   * - Pipeline
     - 3 connections, 2 sets, 8 beats a row, manager queue 2, FIFO 2, 3 resets
     - 19,564
     - 1 s
     - no error

Each protection was then taken away in turn, and each variant gave the counterexample below. Each has a directed
testbench case in tests/cases/cache, named in the last column.

.. list-table::
   :header-rows: 1

   * - Protection removed
     - Model
     - What the counterexample does
     - Case
   * - Set stall only behind a miss, not behind a hit
     - Pipeline
     - An invalidate reads the set in ``t+1``, between the hit and its sequence write, and writes back the number the
       record has just been given. The next fetch hands it out again (finding DR-9 of the design review)
     - ``invalidate_in_lookup``
   * - No set stall
     - Pipeline
     - An invalidate of ``c`` reads the set while the miss of ``c`` is in S1, finds nothing, and ends while ``c`` is
       being refilled
     - ``invalidate_in_lookup``
   * - No hold for the refill
     - Both
     - An invalidate during an outstanding refill finds nothing and the refill lands afterwards (finding DR-9)
     - ``invalidate_in_refill``
   * - Lookup ahead of the sequence write
     - Pipeline
     - A lookup in ``t+2`` reads the old number, which is handed out twice
     - ``back_to_back``
   * - Busy ends at the last step
     - Both
     - The flush ends while its last write-back waits at ``cm_req``, and a planned reset loses it
     - ``flush_before_reset``
   * - One-entry request FIFO
     - Pipeline
     - A write-back waits at ``cm_req`` when a lookup misses, and the fetch has no room
     - ``request_queue``
   * - No resync
     - Both
     - The rest of a row cut by a reset is taken as the start of the next refill
     - ``reset_in_refill``
   * - Resync as in the interface specification
     - Both
     - Three close resets, as described above. The old row arrives with no refill outstanding or inside the next one
     - ``resets_before_sync``
   * - Manager drops rows, cache ends discarding at any sync beat
     - Both
     - A sync beat of an earlier resync arrives before the new resync is accepted, so the cache stops discarding too
       early, and the rest of an old row arrives after that
     - ``sync_before_resync``
   * - Cache waits for acceptance, manager answers every row
     - Both
     - A sync beat of an earlier resync arrives after the new resync is accepted, and the old row queued behind it
       is taken as live
     - ``resets_before_sync``

The models leave out the AES key and HMAC states of a row (each row is followed as a whole by its connection and
beat index), MBIST, the ring crossing's timing (a command simply arrives in some cycle or not), the records' data and
the dispatcher's protocol errors. The message model has two beats to a row and a one-entry request register, and the
pipeline model has the eight beats and the two-entry FIFO. Sequence numbers saturate at two away from the sender's,
which is enough because the first wrong use is an error.
