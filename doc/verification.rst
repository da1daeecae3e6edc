Verification
============

The block is verified at its ports by one self-checking testbench, ``tlsrx_tb``, which instantiates ``tlsrx_top`` as
``dut`` and never looks inside it. It was written from the interface specification, the plan and the design review,
and it takes every expected value from the reference model in ``model/``. The lanes are tested where they stand,
inside the top. The unit testbenches of the AES core, the hash engine and the tail unit are described with those
units.

Reference model and vectors
---------------------------

The reference model builds TLS 1.2 CBC records of the four suites as a sender would: MAC over the sequence number,
header and data, then padding, then CBC encryption under a random explicit IV. It cuts each record into receive
segments of at most 64 blocks, with the copy of the last two ciphertext blocks in the first one, and decides the
record as a lane must. It also builds bad records (a wrong tag, a wrong padding byte, a pad byte out of range) and
the broken segment sequences of the protocol error cases. Every record is decided again by the model's own lane
function before it is written, so each vector carries a verdict that the model has checked.

``make vectors`` writes one vector set per run into tests/cases/records. A set holds the context row of each
connection, and for each record a header word (connection, data length, verdict, suite, the sequence number it must
take, the protocol errors it causes) followed by the receive beats that the sender sends. Record data is a byte
pattern that the bench recomputes, so the expected plaintext is not stored. The committed sets take about 1.3 MB, and
the workload's twelve 16 KB records take 440 kB of it.

Testbench
---------

The bench plays every party at the ports. Each part runs on its own clock and changes its outputs just after the
edge of that clock, the JTAG host after the falling edge of ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - Part
     - Role
     - Checks
   * - Sender
     - Sends each lane's records in order and interleaves lanes at segment boundaries, in round robin or at random,
       with random gaps in some runs
     - Counts the records and protocol errors that it caused
   * - DMA
     - Takes the egress stream, with random ``tx_ready`` stalls in some runs and forced stalls of 1,000 cycles
     - Every header, data byte, byte count, zero fill, ``tx_first`` and ``tx_last`` of every segment, the order of
       each lane's records, the verdict, suite bits and data length of each status, and the latency field
   * - Context manager
     - Answers requests in order with the row and the connection's next sequence number, applies write-backs,
       answers resync with one ``cm_rsp_sync`` beat, with random stalls and gaps in some runs
     - Resync first after every core reset, no fetch of a connection that the cache holds, no eviction without a
       write-back, write-backs only of held connections and within the bounds below
   * - Ring master
     - Sends frames one a cycle at most
     - Every frame leaves one ring cycle later, as a response for node 5 and unchanged otherwise. ID and unlisted
       addresses read their fixed values
   * - JTAG host
     - Drives TMS and TDI after the falling edge and samples TDO at the next falling edge
     - Instruction capture ``xx01``, IDCODE, BYPASS, MBIST status
   * - Monitor
     - Mirrors each domain's two-flop reset synchronizer
     - No transfer on a core port while the core is in reset, no ring frame while the ring node is in reset, no
       unknown control output after the first reset

The latency field of every status must equal one fixed count for its MAC algorithm, across both AES key sizes, every
pad length, tag result, record length and stall. The first good or bad record of each algorithm sets the count, and
the count may not exceed 480 for SHA-256 or 590 for SHA-1.

The bench cannot see when the cache hands out a sequence number, because a descriptor can wait in the receive queue
before its lookup. A write-back of a connection must therefore lie between the number after the last of its records
that has reached its status and the number after the last of its records offered on the receive stream, and never
below the number the manager holds. A reused number shows as a write-back below that floor or as a bad MAC on a later
record, whose vectors use the next number.

The sender does not see a core reset, so the beat it offers stays on the port through the reset and is dropped only
when ``rst_n`` rises, or in one case sent on with the rest of its segment. After a core reset the bench forgets every
record in flight and sends the next records on new connections, because the numbers handed out since the last
write-back are lost. Only a record whose refill the reset cut, or a record of a cache case, is sent again with the
number that the manager still holds. The counters are compared with the bench's own counts
since the last core reset, after a ``SNAPSHOT``.

Runs
----

A run is selected with ``+test=NAME`` and ``+seed=N``, and ``+period_ns`` sets the ``clk`` period (1.176 by default).
``ring_clk`` runs at 5 ns and ``jtag_tck`` at 20 ns, with phases drawn from the seed. Every run has a watchdog and
prints ``BENCH PASS`` as its last line when it passes, and ``BENCH FAIL`` with the reason and the cycle of the first
fault otherwise. ``+verbose`` traces requests, records and egress headers. ``make bench`` builds the bench in
Verilator and runs all twelve with their times.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Design review
     - Figures
   * - ``workload``
     - Three back-to-back 16 KB AES-256/SHA-256 records per lane in 1 KB segments, all four lanes fed together.
       Each record has 16,384 bytes of data and the smallest pad, as a sender would choose
     - DR-3, DR-12
     - ``lane_record_cycles`` (the gap between a lane's second and third status, the largest of the four lanes),
       ``rx_wait_cycles`` (cycles with a beat offered and ``rx_ready`` low), ``verdict_sha256_cycles``
   * - ``suites``
     - Every suite with pads 0, 15 and 255 at equal record length, each with a good and a bad tag. Bad padding bytes,
       pads out of range by one and by far, empty data, and records of 18 and 19 blocks around the release boundary
     - DR-2, DR-4
     - ``verdict_sha1_cycles``, ``verdict_sha256_cycles``
   * - ``short``
     - On one connection of each suite, a 16 KB record, a 100-byte record, a close_notify alert and 20 minimum
       records with varying pads. Two connections of different suites alternate on one lane
     - DR-1, DR-3
     -
   * - ``stall``
     - Random ``tx_ready``, receive and manager stalls, and ``tx_ready`` low for 1,000 cycles from the end of a
       record's released data, four times. Each window must lie between some record's last receive beat and its
       status, so the lane holds back that record's last block, and the latency field keeps its fixed count
     - DR-2
     -
   * - ``cache``
     - Misses and evictions on one set, an invalidate swept over 64 cycle offsets of a lookup that misses and its
       refill and of a lookup that hits, an invalidate of another tag, a flush, and misses after it
     - DR-9
     -
   * - ``protocol``
     - A second first segment on a lane with an open record (from another connection and from the same one), a
       segment of 65 blocks, a segment with more blocks than the record has left, a short last segment, a segment
       of zero blocks, a continuation with no open record, and record lengths out of range. Each is followed by a
       good record on the lane, and the counters are checked. Then four records whose first segment is cut short by
       ``rx_last`` or by the next descriptor, each of which must come back bad with its data length, at the fixed
       latency and with one protocol error, and a record of a length off the 16-byte grid in three segments, which
       is dropped with one error
     - DR-12
     -
   * - ``resets``
     - Each reset alone in mid-traffic at its minimum length, with an access in the first cycle after it. A core
       reset in mid-segment with the rest of the segment sent after it, which the dispatcher must discard. A long
       core reset with the ring and TAP in use and ``STATUS`` bit 3 read. All resets together with a snapshot in
       flight. Five random resets of random set, length and phase from random traffic
     - DR-6, DR-7
     -
   * - ``reset_sweep``
     - A core reset after each of the eight refill beats in turn, once with the manager holding the rest of the row
       and once with it offering beats into the reset, then a record on the same set and the first connection
       again. Core resets landing while beats stream on the receive and egress ports. A core reset at each of 48
       cycle offsets of a ring command's crossing, with the busy bits falling within 8 ring cycles after the core
       leaves reset. A ring reset at each of 10 ring cycles of a crossing
     - DR-6, DR-7
     -
   * - ``ring``
     - Every register read and written, unlisted addresses, frames for other nodes and responses passing, the
       snapshot holding until the next ``SNAPSHOT``, ``STATUS`` idle and busy, dispatch disabled and enabled
     -
     -
   * - ``mbist``
     - IDCODE, BYPASS and an unused instruction, shifts through Pause and Exit2, a start refused during a 16 KB
       record, a start refused with the core idle but entries still cached, then a flush and a start that runs to
       pass in 2,560 to 4,999 cycles. A descriptor waits during the run and its lookup marks the end. Then a
       descriptor at each of 16 cycles after a start request, where either the start is refused and the record goes
       through, or the run passes and the record waits. The first descriptor that a run holds must be looked up at
       least 2,574 cycles later, counted from its offer, than the last one taken ahead of the hold. After its
       figure the run checks that a second start during a run is refused while the run still passes at its own
       time, that an instruction scan with no shift loads IDCODE, and that a data scan paused before its first shift
       still reads the whole IDCODE
     - DR-8
     - ``mbist_cycles`` (from the start's Update-DR to that lookup, so a few cycles over the run itself)
   * - ``mbist_fault``
     - MBIST with a stuck-at bit in one SRAM model. Pass must be 0 and the fail map must name exactly that macro,
       given to the bench as ``+fault_map_bit``
     - DR-8
     -
   * - ``cache_cases``
     - The directed cases of the context cache specification, each counterexample of its models, every sweep value
       run from a fresh start (102 case runs)
     - DR-6, DR-9
     -

The fault run takes ``+sram_fault=u_ctx_cache.u_ctx2.u_ram +sram_fault_addr=200 +sram_fault_bit=100
+sram_fault_value=1 +fault_map_bit=18`` in ``make bench``, context SRAM 2 at a high address, so a March element that
ends early misses it. With the fault in lane 2's fourth SRAM (``u_lane2.u_plain_hi.u_ram`` and bit 11) it passes as
well.

Every run ends by reading ``STATUS`` once all its records have left, which must show an idle core out of reset with
no command busy.

The directed cache cases are written by hand in a small language of timed port events, described at the top of each
file. ``make vectors`` compiles them with the model into step words, expanding the sweeps, and gives each connection
one short record for every number it may need, unless a ``segments`` line gives the connection's records their
segment sizes. The bench carries out the steps and keeps the log of port events that they wait on. The case
``stop_in_record`` sends a record of 121 blocks in segments of 40, 40 and 41 and clears ``CONTROL`` bit 0 while the
first passes, then flushes and resets the core as a planned reset does. The record must end with dispatch disabled.
On release 1.2's RTL, whose dispatcher held every descriptor then, the case fails with the record still open after
20,000 cycles (``make mend-tests-1.2``).

Results
-------

The cycle counts and figures are those of one pass with seed 1 at 1.176 ns in Verilator, on release 1.3's RTL with
its repairs of the dispatcher's stop and the MBIST start. The times are wall clock on the shared machine, including
the start of the simulator, from an earlier pass on the RTL before those repairs, when ``protocol``, ``resets``,
``mbist`` and ``cache_cases`` ran 11,300, 35,300, 70,400 and 246,600 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Verilator, s
     - Four-state simulator, s
     - Figures
   * - ``workload``
     - 51,342
     - 0.7
     - 1.7
     - ``lane_record_cycles`` 16,791, ``verdict_sha256_cycles`` 475
   * - ``suites``
     - 9,841
     - 0.1
     - 0.7
     - ``verdict_sha1_cycles`` 587, ``verdict_sha256_cycles`` 475
   * - ``short``
     - 40,386
     - 0.5
     - 1.2
     -
   * - ``stall``
     - 14,761
     - 0.2
     - 0.8
     -
   * - ``cache``
     - 41,155
     - 0.5
     - 1.1
     -
   * - ``protocol``
     - 14,178
     - 0.2
     - 0.6
     -
   * - ``resets``
     - 37,728
     - 0.4
     - 1.1
     -
   * - ``reset_sweep``
     - 35,934
     - 0.4
     - 1.0
     -
   * - ``ring``
     - 5,794
     - 0.1
     - 0.5
     -
   * - ``mbist``
     - 96,636
     - 0.7
     - 1.3
     - ``mbist_cycles`` 2,585
   * - ``mbist_fault``
     - 3,949
     - 0.1
     - 0.4
     -
   * - ``cache_cases``
     - 252,456
     - 2.1
     - 2.4
     -

All twelve runs pass in both simulators, and in Verilator also on seeds 2 and 3 and with random initial values. The
whole set takes about 6 s in Verilator. The lane period of 16,791 cycles is that of one hash engine, which is what
the RTL's ``HASH_ENGINES`` is set to, and it is over the 16,700 of the two-engine target that the sign-off limits
hold. With pads drawn at random up to 255, which lengthen a record by up to 14 blocks, the period was 16,986. In the
start race of the ``mbist`` run, 2 of the 16 starts were refused and 14 ran.

The start race also times the hold. A descriptor offered one cycle later than the last one taken ahead of a start
reaches the dispatcher with ``bist_running`` already high. The BIST control decides eight cycles after the hold begins
and the run then takes 2,567 cycles to done (Test access, memory BIST and the register ring, sections BIST control and
March C- engine). That descriptor's lookup must therefore come at least 8 + 2,567 cycles later, counted from its
offer, than the lookup of the descriptor before it. One cycle is allowed for the two descriptors' different crossing
phases. On seeds 1 to 5 the held descriptor waited 2,584 cycles and the one before 9, one cycle over the bound.

Each check was seen to fail on a bad input. A copy of the RTL with the sequence number no longer incremented failed
``cache`` and ``short``, one with the padding check taken out of the verdict failed ``suites``, one without the reset
gate on ``rx_ready`` or on ``tx_valid`` failed ``reset_sweep``, one that let MBIST start with entries cached failed
``mbist``, one whose BIST decision came in the fourth cycle of the hold instead of the eighth failed ``mbist`` by
3 cycles, and one with a wrong IDCODE failed ``mbist`` and ``resets``. A vector set with one good record marked bad
failed ``suites``, a fault run told the wrong macro failed, and cache cases with an altered expected number, request,
busy bit, manager number or quiet window failed ``cache_cases``. For the cut segments, expectations of a cut
record marked good or of one error fewer failed ``protocol``, and so did copies of the RTL that cleared the dropped
record's flag on a middle segment, did not count the cut as an error, or missed the cut (by the watchdog). Copies
that did not set the refusal of a second MBIST start, or that turned two TAP state transitions wrong, failed
``mbist``.

The port monitor judges the core's ports only from the third clock edge on. Before that the core's own reset
synchronizer holds its power-up state, which the gate-level runs of the sign-off command start at random or at all
ones, and a transfer in those two cycles says nothing of the design.

Mutants
-------

The sign-off mutant check runs all twelve runs, with the fault plusargs above, against mutants drawn in the lane's RTL
(the lane configuration, which the bench meets in all four lanes) and in the whole block (the top configuration). The
counts of the tapeout base's sign-off runs at commit 615efca are in the table below. The timed hold of the ``mbist`` run
catches two former survivors. One took the BIST decision in the fourth cycle of the hold instead of the eighth. The
other let a lane's March engine raise done again two cycles into a second run, so that run ended with the cache engine,
3 cycles before the lanes had finished. The inverted BIST status synchronizer is now caught as well, by ``mbist_fault``
from the start of all ones.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Bar
   * - Lane
     - 26 of 30
     - 19 of 20, one other proved equivalent
     - 26 of 30, 14 of 20
   * - Top
     - 28 of 30
     - 17 of 20, one other proved equivalent
     - 26 of 30, 14 of 20

The check judges only what this testbench sees, which is the top's ports. It simulates each mutant in a flat copy of
the design whose inner nets have lost their names, and the sign-off design check refuses a testbench that names
anything inside ``dut`` or binds a module to one of the design's modules. A trial bench with one hierarchical
reference and one with a ``bind`` both failed that check. A check of a lane port, a crossing or an inner register
therefore cannot count in the figures above. Where a survivor's change shows at such a place, we check it in the unit
bench of that part, where the part is the design under test. The checks and the mutants that fail them are below.
Each mutant was written by hand into a copy of the RTL, and each check passes on the RTL itself.

.. list-table:: Checks for the survivors in the unit benches
   :header-rows: 1
   :widths: 42 24 34

   * - Check
     - Stated in
     - Seen to fail on
   * - ``rec_ready`` is high in the next cycle while two or more beats of the segment are due, or one is due and
       ``rec_ready`` is low now
     - Lane partition, Ingress
     - lane ingress ``rec_ready`` mutant, in the run of 16 KB records (cycle 4,112)
   * - ``ctx_ready`` stays high while every row finds both slots free
     - Lane partition, Ingress
     - lane 3's ``ctx_ready`` mutant, in the drain run (cycle 36)
   * - Key preparation starts no earlier than two cycles after the row's last beat is taken, when the row is in its
       slot
     - Lane partition, Ports and resets, Cipher sequencing
     - ``ctx_done`` of slot 1 set on row beat 14, in the plain, stall and drain runs
   * - The last block leaves staging only with ``out_valid`` low in that cycle and the one before, and ``out_ready``
       high in the one before
     - Lane partition, Hold-back rule and verdict count
     - the output stage's ``empty`` without its port register, in the plain and stall runs
   * - The cipher's count of the AES core's cycles is not zero exactly while the core is busy with a block
     - AES inverse cipher, Block decryption, and Lane partition, Cipher sequencing
     - the count running on below zero, in every run (cycle 20)
   * - The egress pointer never passes the written pointer
     - Lane partition, Plaintext buffer
     - a copy in which egress moves to the record's end when it starts to wait for the status, in every run
   * - No tail read lies behind the free pointer
     - Lane partition, Plaintext buffer
     - lane 2's free pointer mutant, in the plain, stall and drain runs
   * - The core raises ``status_ack`` only with ``status_req`` high and lowers it only with ``status_req`` low, holds
       ``status_data`` while ``status_ack`` is high, and the TAP copies only while ``status_ack`` is high
     - Test access, memory BIST and the register ring, Crossings
     - the inverted status synchronizer, from zero and random starts, and a status hold that follows the live status
       in every cycle
   * - An SRAM wrapper's read data changes only after a request of the port that serves (BIST while
       ``bist_active`` is high, functional otherwise) and never while ``test_mode`` is high, and every word written
       before ``test_mode`` rose reads back after it fell
     - Memories, and Scan and test, section SRAMs
     - the staging wrapper's chip enable without its ``test_mode`` term (lane survivor 10 of release 1.1 and of the
       1 GHz grade) and the context wrapper's chip enable stuck at 1 (top survivor 96), each written into a copy of
       its wrapper

The first seven checks are in the lane unit bench (tb/unit/lane), whose ``rules`` target runs four settings: random
gaps and stalls, a merger stall of up to 600 cycles before each record's last released beat (``+end_stall``), rows
held until every earlier record has left ``out_`` (``+drain``), and four 16 KB records that fill staging. All of them
pass with one and with two hash engines on seeds 1 to 5, and so do runs with a reset in mid-traffic, with no gaps and
with gaps in half the cycles. The lane unit bench as it was before these checks passed with each of the seven lane
mutants. The eighth check is in the TAP unit bench (``tb_tap``), which passed with the inverted synchronizer before
it from zero and random starts. The last check is in the SRAM wrappers' unit bench (``tests/unit``), which runs both
wrappers on the project's SRAM models against a reference of each wrapper, comparing the read data after every
clock edge: through a fill, random functional and BIST traffic with noise on the other port, phases with
``test_mode`` high in which both ports ask for random accesses (about 2,100 requests a wrapper), read-backs of
every word, and idle cycles with the address moving. ``make unit-sram`` writes each of the two survivors into a
copy of its wrapper and runs the bench on the RTL and on both copies every time: the RTL must pass, and each copy
must fail with the bench's own failure lines. The staging wrapper's copy fails in the first ``test_mode`` phase,
the context wrapper's in the first cycles of random functional traffic after the fill.

The TAP update bench (``tests/unit/tlsrx_tap_update_tb.sv``, ``make unit-tap-update``) runs the block top's RTL in
four states with no traffic. It starts MBIST through the TAP, stops TCK low for 6,000 ``clk`` cycles after the
falling edge in Update-DR, then lets TCK run and reads the status, which must be ``0x300000`` (done and pass). On
release 1.2's RTL, whose TAP raised the request on the rising edge that leaves Update-DR, the run starts only when TCK
runs again and the read gives ``0x800000`` (``make unit-tap-update TAP_UPDATE_RTL=1.2``).

The stop bench (``tests/unit/tlsrx_stop_interleave_tb.sv``, ``make unit-stop-interleave``) runs the block top's RTL in
four states with a sender that interleaves two lanes. Record A (601 blocks, lane 0) goes in segments of 64, 64, 64, 64,
1, 64, 64, 64, 64, 64 and 24 blocks, and record B (60 blocks, lane 1) in two of 30. The first four segments of A fill
lane 0's staging, so its one-block segment waits, and the descriptor of B's first segment is taken behind it. The bench
then clears ``CONTROL`` bit 0 through the ring, fails unless no further beat was taken before the write's response, and
sends the rest of both records. Every beat must be taken, both records must leave one status segment, and a ``STATUS``
read within 3,000 must show core idle. The bench then flushes, checks the write-backs, resets the core and reads the
registers again. The RTL reaches core idle at cycle 10,012 after 628 reads. A dispatcher that holds every first segment
while dispatch is disabled, as release 1.2's does, leaves 412 of the 678 beats untaken with ``STATUS`` bits 3 to 0 at
0000 (``make unit-stop-interleave STOP_RTL=1.2``; run record Release 1.3 base: stop with interleaved lanes).

.. list-table:: Survivors of the earlier runs and what covers them
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Cover
   * - Lane egress, the output stage's ``empty`` ignores its port register
     - The hold-back check fails. In the block the last block may then leave staging one cycle after the last data
       beat leaves ``out_`` instead of two. The latency field still reads the fixed count, and the status beat reaches
       ``tx_`` when the merger and ``tx_ready`` let it, so the one-cycle shift has no fixed relation to any block port.
   * - Lane ingress, ``rec_ready`` loses its term for one beat due with ready low
     - The ``rec_ready`` check fails. The mutant holds ``rec_ready`` low before a segment's last beat until staging has
       room for a whole segment, which needs a pause on ``rec_`` after the low half of the segment's last block. The
       dispatcher sends the two halves of a block in consecutive cycles, so the block never meets this case.
   * - Lane cipher, the AES core's cycle count runs on below zero
     - The count check fails. In the block the count wraps, so a key start or a block read can wait up to 15 cycles.
       The verdict count is counted from the last block's read and stays fixed. The workload's period went from 16,791
       to 16,793 cycles, inside the one-engine target of 17,200.
   * - Lane egress, a segment starts without the sign bit of the written count
     - Kept on its reason. Egress moves its pointer to the record's end only at the status, and the status follows the
       write of the record's last block, aborted records included. The written count is therefore never negative. The
       pointer check stands behind this reading and failed on a copy that breaks it.
   * - Top, ``ctx_done`` of lane 0's second slot set on row beat 14
     - The key preparation check fails. Beat 15 carries row bits 1023 to 960, which are reserved and zero. The
       dispatcher offers a row's sixteen beats back to back, so in the block the mutant only starts key preparation a
       cycle early.
   * - Top, lane 2's free pointer compared with the tail pointer's bit 6 inverted
     - The free pointer check fails. The reason given here before was wrong. The tail reads from its first candidate
       block, which lies several blocks before the first held block where egress waits (four in the failing run), so
       only the tail pointer keeps those blocks, and the mutant frees them. A freed block is overwritten only when the
       cipher writes 256 blocks further on, over 230 blocks past the record's end. The cipher reaches the next record
       only after this record's last block, and until the tail ends it writes at most one block every 11 cycles, about
       50 in all, so no data changes in the block.
   * - Top, the first stage of the invalidate synchronizer resets to 0
     - Kept on its reason. The command would run after a core reset only if the ring's request were still high two
       cycles after the core left reset. The ring lowers it within three ring cycles of the acknowledge, which is high
       from the start of the reset, so this needs a core reset shorter than its 16-cycle minimum. The ring unit bench,
       which resets the core at its minimum length at every cycle of an invalidate, passes with the mutant. With the
       core reset cut to 4 cycles the mutant carried out commands in flight across the reset (12 times), which the RTL
       did not, though the RTL then fails other checks of that bench.
   * - Top, the BIST status synchronizer's output inverted
     - Caught by ``mbist_fault``, since from the start of all ones the status handshake locks and MBIST never reads
       done. From zero and random starts the handshake runs as an oscillation that still copies the status, and there
       the crossing check of the TAP unit bench fails (the acknowledge falls with the request high, and the TAP copies
       with the acknowledge low).
   * - Lane, a staging wrapper's chip enable without its ``test_mode`` term (survivor 10 of release 1.1 and of the
       1 GHz grade)
     - The SRAM check fails. The sign-off runs' bench raises ``test_mode`` only in the ``resets`` run, with a core
       reset after it, so the reads that the mutant lets through while ``test_mode`` is high change nothing that the
       top's ports show; writes stay held by the write enable's own ``test_mode`` term. The testbench with the SRAM
       watch (``make bench-watch``), which the sign-off command's mutant check cannot run because the watch reaches
       into the design, fails on a copy of the sources with the same change: 388 accesses at 12 of the 20 SRAM models
       with ``test_mode`` high.
   * - Top, the context wrapper ``u_ctx1``'s chip enable stuck at 1 (survivor 96 of release 1.1 and of the 1 GHz
       grade)
     - The SRAM check fails. The cache reads the four context SRAMs together and uses their read data only in the
       cycle after a read: the dispatcher takes the row while its capture flag is set, last in the cycle of the hit,
       and the BIST compares in the cycle after its read. Extra reads of ``u_ctx1`` therefore change no row, and its
       write enable still holds the contents while ``test_mode`` is high. The testbench with the SRAM watch fails on a
       copy of the sources with the change in the context wrapper: 1,200 accesses at the 4 context SRAM models with
       ``test_mode`` high.
   * - Top, lane 3's ``ctx_ready`` term for the row's last beat reads the other slot inverted
     - The ``ctx_ready`` check fails. In the block, with the other slot free, the mutant only delays a row's last beat
       by a cycle. With the other slot taken it would let a beat of the next row follow the row's last beat at once,
       but the dispatcher sends a record's descriptor and first segment between any two rows for one lane.

Reading of the specification
----------------------------

Two points of the interface specification were read as follows. The receive port holds a small queue, so with dispatch
disabled or MBIST running up to three beats may still be taken, and the checks ask instead that no record is looked
up or finishes. The verdict count is fixed per MAC algorithm, so records of both AES key sizes must give the same
count.

Not covered
-----------

The bench cannot set ``HASH_ENGINES``, so DR-1 runs at the parameter's value in the RTL only. The four-state check of
the reset with TCK stopped and the SRAM models at X belongs to the project's own four-state script. Scan is not
exercised here. The unit bench checks of the survivors are not part of sign-off, so its mutant figures still count
those mutants as survivors. They run in CI: ``make unit`` runs every unit bench (the lane's rules with one and with
two hash engines, the TAP, BIST control, ring node and leaf cells, the tail unit, the hash engine, the top's merger,
dispatcher and cache, the AES core, and the SRAM wrappers with their two mutant copies), four side by side in about
90 s, and fails if any bench fails. Until then
the lane unit bench ended a failing run with exit status 0 and only printed its failure, so a script or make could
not see it; it now stops with a non-zero status, and a lane run passes only if it also prints its pass line. With
lane 2's free pointer survivor written into the plain buffer, ``make unit`` failed on the lane's rules and passed
the other benches.
