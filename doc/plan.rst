Cedar-TLSRX specification and plan
==================================

Cedar-TLSRX decrypts and verifies TLS 1.2 records of the CBC suites on the receive path of a SmartNIC. It takes a
128-bit stream of record segments, pins each connection to one of four lanes, decrypts with AES-128 or AES-256 in CBC
mode, checks HMAC-SHA-1 or HMAC-SHA-256 and the padding in constant time, and sends plaintext and a verdict to the
DMA. It is built in ASAP7 at 850 MHz as the block top ``tlsrx_top`` with four instances of the hardened lane
partition ``tlsrx_lane``. The planned size is 118,000 cells (top 14,000, each lane 26,000) and 20 SRAMs. Its path
carries a quarter of a 100 Gb/s port. The requirements ask for 27 Gb/s of 16 KB records over the four lanes with two
hash engines a lane, and accept about 17,200 cycles a record with one. The lane has one engine and takes 16,791
cycles a record, which is 26.5 Gb/s for the four lanes at 850 MHz.

What is seen at the ports and registers is specified in the interface specification. This document gives the
structure, the clocking, the budgets and the floorplan, and derives the main sizes and margins. The context cache
protocol has its own section, Context cache, and each unit has a short section of its own (hash engine, tail unit,
AES, lane, top, test and registers).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Block top
     - ``tlsrx_top``
     - one
     - 14,000
     - four ``fakeram7_256x256`` (context rows)
   * - Lane partition
     - ``tlsrx_lane``
     - ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - four ``fakeram_256x64`` each (two staging, two plaintext)

The lanes are instantiated one by one so that constraints, scan scripts and parasitics can name them plainly. The lane
is hardened once and placed four times.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func, mbist
     - scan_shift, scan_capture
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns
     - 10 ns
     - core, top and lanes
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns
     - 10 ns
     - register ring node
   * - ``jtag_tck``
     - ``jtag_tck``
     - 20 ns
     - 20 ns
     - TAP

The three clocks are asynchronous to each other in ``func`` and ``mbist``. In the scan modes the tester drives ``clk``
and ``ring_clk`` from one source, so they are timed together, and a chain may pass from one to the other through a
lockup latch. The TAP stays on ``jtag_tck`` in every mode and is not scanned. Uncertainty is 35 ps for setup and 8 ps
for hold on every clock. Every corner carries 5% on-chip variation on cells and nets, and the SRAMs carry 10% because
the kit gives them a typical view only.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST
   * - ``func``
     - 0
     - 0
     - idle
   * - ``scan_shift``
     - 1
     - 1
     - idle
   * - ``scan_capture``
     - 1
     - 0
     - idle
   * - ``mbist``
     - 0
     - 0
     - running

The constraints hold ``test_mode`` and ``scan_en`` at the mode's values by case analysis, and the BIST select of the
SRAM wrappers at 0 outside ``mbist``. The BIST select is the ``active`` register of the March C- engine,
``u_march.active`` in the lane and ``u_bist_ctrl.u_march.active`` at the top. In ``mbist`` it is left free. It rises
at the edge that issues the first operation, a write to address 0 whose chip enable is ``active`` itself, so every
SRAM's address, data and enable multiplexers must switch within that cycle. A late select would let the first write
reach the functional inputs, whose chip enable is low, and a good SRAM would then read as failing. Sign-off's
``mbist`` mode and flat timing time that switch, together with the functional paths through the multiplexers, which
``func`` times as well.

Top port budgets
~~~~~~~~~~~~~~~~

The external delays are the specification's. Each is counted from the mean clock arrival at the port registers, and
every port has its register next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - External delay
     - Left inside at 1,176 ps
   * - ``rx_*``
     - west
     - 530 ps in and out
     - 611 ps after uncertainty
   * - ``tx_*``
     - east
     - 590 ps in and out
     - 551 ps
   * - ``cm_*``
     - north
     - 640 ps in and out
     - 501 ps
   * - ``ring_*``
     - south
     - 2.0 ns against ``ring_clk``
     - 2,965 ps
   * - ``jtag_*``
     - north, west end
     - 10 ns against ``jtag_tck``
     - see below
   * - ``scan_*``
     - north, west end
     - 5 ns in the scan modes
     - 4,965 ps

``jtag_tdo`` changes on the falling edge of ``jtag_tck``. With a 10 ns output delay against a 20 ns clock, a
falling-edge launch leaves no room before the next rising edge, so the host samples TDO one full period after it
changes, on the next falling edge. The constraints apply the output delay against that falling edge, which leaves
10 ns for the path from the TDO register to the pin. The integration notes state the host requirement. ``jtag_tms``
and ``jtag_tdi`` are sampled on the rising edge with 10 ns of the 20 ns outside.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's own constraints give every lane port 60% of the period outside the lane, that is 706 ps of 1,176 ps, which
leaves 435 ps inside after the 35 ps uncertainty. Every lane port is registered inside the lane and on the top's side,
so each crossing path is one flop-to-flop path with a register at each end, and the 60% covers the top's register,
its wire to the lane edge and the skew between the two trees. Flat timing of the whole block checks the real paths.

Resets
------

Each domain has its own reset input. The core and ring resets are synchronized for assertion and release, two flops
deep in their own clock, so a domain enters and leaves reset on its own clock edge and a neighbour that is still
running never sees a port output change between edges. The TAP takes an asynchronous clear from ``jtag_trst_n``, as
IEEE 1149.1 requires, so it resets with ``jtag_tck`` stopped. Control registers reset synchronously from the
synchronized reset. Datapath registers have no reset, because the kit's scan flops have none.

While a domain's synchronized reset is asserted, every valid and ready output of its ports is low, so no port
accepts a transfer while the logic behind it is in reset. The interface specification, section Resets, gives what
each reset alone does.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for 16 ``clk`` cycles. The synchronizer takes two cycles to assert and the lane registers its
reset once more at its edge, so the last lane register is in reset three cycles after ``rst_n`` falls. Every control
register resets in one cycle of the synchronized reset. The rest of the 16 cycles is margin for the core side of the
ring and TAP crossings, whose synchronizers reset with the core. ``ring_rst_n`` must stay low for 4 ``ring_clk``
cycles, two for its synchronizer and two for the node's registers. ``jtag_trst_n`` clears asynchronously and must stay
low for 10 ns. The test and registers section derives how each crossing recovers when only one side is reset.

Record flow
-----------

A connection is pinned to lane ``conn_id[1:0]``. The sender keeps at most one record open per lane and sends the
records of one connection in order, so segments of up to four records interleave and every lane stays fed. A segment
holds at most 64 blocks, so that a lane with a quarter of its staging free takes a whole segment and the stream never
waits long on one lane.

The MAC covers the plaintext length, and only the pad byte in the last block gives that length, so the first inner
hash block cannot be hashed before the pad byte is known. A record's first segment therefore carries a copy of the
record's last two ciphertext blocks after its descriptor. The lane decrypts them first and knows the pad byte before
the bulk hash starts.

A lane holds two records at once, the one in its tail and the next one in its bulk. Each of its two record slots keeps
the context row and the values derived from the pad byte, selected by a slot bit that travels with the data.

Cycle budgets
-------------

Hash engines
~~~~~~~~~~~~

Each hash core computes one round a cycle. It precomputes ``h + K[t] + W[t]`` (SHA-1: ``e + K[t] + W[t]``) a cycle
ahead and expands the message one round ahead of compression, as in the reference papers on the fast MD5 round and the
dual-pipeline SM3 core. A 512-bit block takes 65 cycles for SHA-256 and 81 for SHA-1, the rounds and one cycle for the
feed-forward addition.

Lane period
~~~~~~~~~~~

A 16 KB record of AES-256 and HMAC-SHA-256 has 1,024 data blocks of plaintext, plus the MAC and padding of at least
33 bytes, so ``n`` is 1,027 blocks. The inner message is 13 + 16,384 bytes, 257 blocks with the length padding. The
last six are the tail's candidates, so the bulk engine hashes 251 blocks, 251 x 65 = 16,315 cycles. AES-256 takes 15
cycles a block, 1,027 x 15 = 15,405 cycles, under the hash. With two engines the tail of one record runs on the second
engine while the bulk of the next runs on the first, so the period is the bulk plus the time to start the next
record's bulk (its key preparation and pad-byte decryption, about 40 cycles, overlap the tail), which leaves 385 cycles
of margin against the 16,700 target. With one engine the tail's 473 cycles come on top, about 16,800 against 17,200.

The lane has one engine, because its first synthesis gave 37,469 cells with one and 43,844 with two, and the plan
takes whichever count lies nearer the planned 26,000. The workload run measures 16,791 cycles a record with one
engine.

Verdict
~~~~~~~

The verdict count is fixed for each MAC algorithm and is measured at the lane's ``out_`` port from the cycle in which
the record's last ciphertext block is read from staging.

.. list-table::
   :header-rows: 1

   * - Step
     - SHA-256
     - SHA-1
   * - decrypt the last block (AES-128 waits as long)
     - 15
     - 15
   * - six candidate blocks
     - 390
     - 486
   * - masked select
     - 1
     - 1
   * - outer hash
     - 65
     - 81
   * - compare
     - 2
     - 2
   * - total, plan
     - 473
     - 585
   * - as built
     - 475
     - 587
   * - limit
     - 480
     - 590

As built, the tail starts 15 cycles after the last block leaves staging, takes 459 cycles for SHA-256 and 571 for
SHA-1 (three cycles of read lead-in, seven blocks and one cycle of compare, with the select folded into the outer
hash's first word), and the status register adds one. The lane section gives the timeline.

Staging holds back a record's last ciphertext block until the bulk engine has finished every block ahead of the
candidate window, a hash engine is free for the candidates and every earlier beat of the lane has left its ``out_``
port. The count then never depends on the pad length, the tag, the record length, the record ahead or the egress
stream. A run of short records is paced at one per tail, about 480 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Size
     - Count
     - Use
   * - top
     - ``fakeram7_256x256``
     - 33.25 x 84.0 um
     - 4
     - context rows, 256 x 1,024 bits
   * - each lane
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 2
     - ciphertext staging, 256 blocks of 128 bits
   * - each lane
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 2
     - plaintext buffer, egress and the held tail

Every SRAM sits behind a wrapper that holds its BIST multiplexer. The kit gives these macros typical timing only, so
their paths carry a 10% derate and every figure that rests on them is an estimate. The macros' pins all lie on their
west edge on M4 and need about 50 ps of hold at every corner.

Floorplan
---------

Lane
~~~~

The lane's outline is set for 54% utilization, counted as standard cells (taps included, fill and decap excluded)
plus macros over the core, on the routed lane. The planned figure is this.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - four ``fakeram_256x64``
     - 4 x 702.2 = 2,809 um2
   * - 26,000 cells, about 5,000 of them scan flops at 0.36 um2 and the rest at 0.10 um2
     - about 3,900 um2
   * - total
     - about 6,700 um2
   * - core at 54%
     - about 12,400 um2, 80 x 158 um

The outline is fixed at RTL freeze from the synthesized and placed area. The trial placement, with 37,631 cells at
synthesis, gave a core of 89.7 x 179.6 um at 53.8%. At RTL freeze (commit 40ad2a9) the lane's outline is
91.962 x 181.710 um, a die area of 16,710 um2, with a core of 89.8 x 179.6 um. The routed lane of commit fe44cc3 has
37,788 cells at synthesis and fills that core to 54.4% as counted above (``make check-layout``), so this outline is
the one that 54% gives, and it can be locked as the lane's ``die_area_um2`` of 16,710 um2. All lane pins lie on the north edge, which
faces the shared logic. The ``rec_`` and ``ctx_`` pins lie over the staging SRAMs at the north-west corner (MY, pins
east), the ``out_`` pins over the plaintext SRAMs at the north-east corner (R0, pins west), and the AES core between
them. The hash engines and the tail unit take the south half. The lane routes signals on M1 to M6 and brings its
supplies out on M6.

Top
~~~

The top is a 3:2 rectangle of about 390 x 260 um, set at RTL freeze. The four lanes sit in one row along the south
edge, lane 0 at the west, with channels of at most 12 um between them. Four lanes of 80 um and three channels of
12 um take 356 um, and the 25 x 25 um fuse keep-out takes the south-west corner west of lane 0 on every layer through
M7, so the row needs 381 um plus a margin to the east edge. A shared strip takes the whole height above the lanes,
about 100 um, along the north edge. The dispatcher is at its west end beside the ``rx_`` pins and the merger at the
east end beside the ``tx_`` pins. The four context SRAMs stand under the ``cm_`` pins in two mirrored pairs, one each
side of the die's centre line, so that each pair's pins face one logic channel. The TAP, BIST control and ring node sit
between the pairs, above the channel between lanes 1 and 2, and the ``ring_`` pins enter at the south end of that
channel. A band of about 16 um below the SRAMs carries the east-west buses between the dispatcher, the lanes and the
merger.

The trial placement's lanes of 91.9 x 181.7 um do not fit that outline with the keep-out and the channels, so the
floorplan grows the die until the outline is fixed at RTL freeze. The lane row, the keep-out and two channels set the
width, and the height keeps 3:2. At RTL freeze (commit 40ad2a9) the top's outline is 443.934 x 296.190 um, a die
area of 131,489 um2 (3:2 within a row), from the floorplan of commit 327e7dd, and it can be locked as the top's
``die_area_um2``. The strip above the lanes is then 112 um high and the bus band under the SRAMs 28 um.

The first routes of the top changed three things in the strip (run record First routes of the top). The context
SRAM pairs stand 60 um apart with 28 um channels, and the ``cm_`` pins sit over the gap between the pairs. The cache
control, the TAP, the BIST control, the ring node and the dispatcher's lane port stand in that gap. The core's M6
straps keep one strap of each net in four over the context SRAMs.

Over an SRAM, which blocks M1 to M4, M6 is the only east-west layer. Each SRAM's pins face its pair's channel, so
whatever the channel and the gap exchange crosses the pair's inner SRAM. With the dispatcher's 1,024-bit context row
register and the BIST compare in the gap, every read bit of a pair crossed the inner SRAM, beside the write data.
On the routed top 1,069 nets crossed the east inner SRAM on M6, 85% of its 1,264 free tracks, and the router took
others round it: five pins on four nets, routed 212 to 320 um for spans of 42 to 62 um, stayed over the slew limit
(run record Strip channels, which gives the figures after the change too). The channels therefore hold the
registers that only their SRAMs' read data feed, with their logic, in a band down the middle, and leave 4 um along
each pin edge to the SRAM wrappers' multiplexers:

- the quarters of the context row that the pair's SRAMs fill. The row moves down one 64-bit word for each beat that
  the dispatcher sends, and the lane port takes the lowest word, so only the outgoing word and the word that enters
  the west pair's quarters from the east pair cross an SRAM;
- the pair's groups of the BIST compare, a mismatch bit for every 16 read bits, so 16 bits an SRAM cross to the fail
  map;
- in the east channel, the sequence word that the cache writes back to SRAM 3, which comes from SRAM 3's read data;
- the pair's copy of the 256-bit refill word. The cache keeps one copy for SRAMs 0 and 1 and one for SRAMs 2 and 3,
  both loaded from the 128-bit beat register under the ``cm_`` pins, so that the beat crosses instead of the word,
  and SRAM 3's write data (the refill word or the sequence word) comes from beside it.

What still crosses each inner SRAM is the 128-bit refill beat, the BIST write pattern, the addresses and strobes, the
tag and sequence number that the cache control reads from SRAM 3, the row's two 64-bit words and the compare groups,
the dispatcher's segment and descriptor data on the way to the lane port (west pair), and some of the lanes' buses
to the merger. On the routed top 425 nets cross the east inner SRAM on M6 and 546 the west one.

The lanes sit south because the three tight interfaces (530, 590 and 640 ps) then all land on the strip, and only the
ring, with 3 ns to spare, crosses the lane row. The keep-out then lies under the west end of the lane row, clear of the
receive pins and the TAP.

The top routes signals on M1 to M7. M8 and M9 form the power mesh from bumps on a 50 um pitch, with VDD and VSS
alternating, and M7 straps reach down to the lanes' M6 supply pins.

Power
-----

The static drop limit is 3% per rail at 1.25 times the power of the sustained four-lane AES-256/SHA-256 workload.
Static drop scales with current, so this is 2.4% at the workload's own power. The two levels' drops add, so the top
takes 2.0% and each lane 0.4%. The lane grid is short and fed from above over its whole area, so it takes the small
share. A first estimate of the workload power is 200 to 250 mW: the SRAMs take 16 x 4 + 4 x 9 = 100 mW and the logic
100 to 150 mW. That is about 2.5 W/mm2 over the die and nearer 3 W/mm2 over the lane row, so the M8 and M9 straps are
full width under every bump, with each bump entered as its pad footprint. A grid-only static IR run on the first top
floorplan checks the split.

That run found 14.2% of drop at the top with M8 and M9 straps under the bump rows alone, so the top's mesh is now
dense: 2.0 um M8 and M9 straps with each net every 10 um, bumps in a checkerboard on the 50 um sites, and a second M7
strap of each net over the lanes. The estimate then gives 0.78% (VDD) and 0.88% (VSS) at the top and 0.30% in a
lane. The power section gives the grid and the estimate in full.

Test
----

Flops become scan flops by a database script after the floorplan and are stitched by placement after global
placement. Each lane has four chains within 1% of each other, each ending in a lockup latch. The block has sixteen
chains within 2%. Chain ``i`` runs from ``scan_in[i]`` through the first part of the ``i``-th equal share of the top's
scan flops and a lockup latch, then lane ``i/4`` chain ``i%4``, then the rest of that share, and ends on a
rising-edge flop beside ``scan_out[i]``. A lockup latch sits on the launching side of a crossing and is clocked by the
launching clock. Ring-domain flops join top segments with a lockup latch at each domain change. No chain ends on a
synchronizer's first stage. ``scan_en`` is buffered as a tree. Clock gates are the kit's ICG cells behind a wrapper,
with their test enable driven by ``scan_en``.

With the planned 5,000 flops a lane, each lane chain holds about 1,250 flops, and with about 2,500 top flops each block
chain holds about 1,250 + 160 = 1,410. The 1% and 2% limits then allow 12 and 28 flops of difference. As built, the
lane has 6,884 scan flops in four chains of 1,721, and the routed top 5,865 (the 75 TAP flops are not scanned), so
each block chain holds 2,087 or 2,088 flops.

The SRAM inputs need about 50 ps of hold at every corner, and the top alone has 1,064 of them. Buffering each one
would break the 8% hold-buffer limit, so the SRAM clock pins are taken off the macro tree and hung on the register tree
a set amount early, and the hold-buffer area is budgeted per level.

MBIST runs March C- on all 20 SRAMs at once at 850 MHz, started and read through the TAP. March C- makes ten passes of
256 operations, 2,560 cycles for each macro with all engines in parallel, against the limit of 5,000.

Speed grade: 1 GHz
------------------

Release 1.2 is a faster grade of the same block. It has release 1.1's function, levels, modules, ports, modes,
memories and chains, and it drops into the chip's slot of the 850 MHz grade: the top's outline, keep-out and pins are
release 1.1's, and so are the lane's outline and the mean ``clk`` insertion delay at the top's registers, to within
10 ps at SS and FF. The grade is built from the same sources with its own design descriptions, constraints, settings
and sign-off configurations, all named with the suffix ``_1g``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz grade
     - 1 GHz grade
   * - ``clk`` in func and mbist
     - 1,176 ps
     - 1,000 ps
   * - ``clk`` and ``ring_clk`` in the scan modes, ``ring_clk`` and ``jtag_tck`` otherwise
     - 10, 5 and 20 ns
     - the same
   * - left inside the top after uncertainty, ``rx_``, ``tx_`` and ``cm_``
     - 611, 551 and 501 ps
     - 435, 375 and 325 ps
   * - lane ports, outside and inside after uncertainty
     - 706 and 435 ps
     - 600 and 365 ps
   * - scan ports in func and mbist, half the core period outside
     - 588 ps
     - 500 ps
   * - SRAM power a macro, 256x64 and 256x256
     - 4 and 9 mW
     - 4.7 and 10.6 mW
   * - static IR at the workload power, lane and top
     - 0.4% and 2.0%
     - 0.26% and 2.14%
   * - cycle goals
     - lane record 17,200, verdict 480 and 590, MBIST under 5,000
     - the same, in cycles of 1,000 ps

The external delays are the chip's, so each core port of the top loses the whole 176 ps. The tightest is ``cm_``,
whose 325 ps must hold the clock-to-output or setup of the port register, its pin buffer and the wire to the north
edge. Every port is registered beside its pin, as in release 1.1.

The lane ports keep 60% of the period outside the lane. Each lane port is registered on both sides, so a crossing path
is one flop-to-flop path, and the outside share must hold the top's register, its wire to the lane edge and the skew
between the two trees. In release 1.1's flat timing the crossing paths held +139.9 ps at 1,176 ps, and the same
wires at 1,000 ps would miss by about 36 ps (DG-2). The grade's top is synthesized and placed at 1,000 ps, and its
flat timing gives the crossing paths +71.5 ps of setup and +102.2 ps of hold at SS (run record 1 GHz grade), so
600 ps outside and 365 ps inside leave both sides' paths room.

The lane keeps release 1.1's outline, 91.962 x 181.710 um, so its cells may grow by about 240 um2 before the layout
check's 56% (DG-3). SLVT cells have the footprints of their RVT and LVT twins, so Vt choice comes first, then
placement and sizing. The grade's top takes every signal pin from release 1.1's final layout
(``releases/1.1_top_slot.txt``). Its clock tree, built by the same stage, came out 25 ps faster at SS than release
1.1's, so the grade's top puts one tree buffer between the ``clk`` port and the tree's root. That moves every sink of
the tree alike and brings the mean arrival at the registers to 385.7 ps at SS and 233.8 ps at FF (release 1.1: 385.7
and 228.8 ps).

The workload power grows with the clock, and the lanes draw about three quarters of it through the top's grid. The
lanes own M1 to M6 and M8 and M9 already have the widest straps, so the grade's top sets its M7 straps over the lane
row three times as dense as the core's, where release 1.1 had twice (DG-1). The leakage of the SLVT cells that the
grade adds counts in the same workload power.

Tapeout base and first metal revision
-------------------------------------

Release 1.3 makes the 1 GHz grade a base that a late change can mend in metal alone. It is release 1.2 with spare
cells at both levels and with the top's identity fields built from tie cells, in the same slot, with release 1.2's
function and the repairs of three of its faults: the stop of dispatch inside a record, the edge of the MBIST start's
update and the untimed MBIST select. Release 1.3.1 is its first metal revision, made on release 1.3's final databases with no cell added,
removed, resized or moved. The base is built from the checkout's sources with its own design descriptions, settings
and sign-off configurations, named with the suffix ``_base``, and it times with the 1 GHz grade's constraints and
limits. Release 1.2's sources are release 1.3's with ``releases/mend_1.3.patch`` (the repairs) and then
``releases/base_1.3.patch`` (the identity fields) taken back.

Spare cells
~~~~~~~~~~~

A late fix mostly needs an inverter or buffer, a two-input gate, a complex gate for a mux or a mask, a parity bit or
a wide OR, and now and then a register. Each spare cluster holds one cell of each kind below, 13 cells and 104 sites
(1.52 um2). The gates are LVT, so that a fix does not slow the path it joins, and the flop is the RVT scan flop of the
chains.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs tied to
   * - inverter, two strengths
     - ``INVx2``, ``INVx4``
     - TIELO
   * - buffer, two strengths
     - ``BUFx2``, ``BUFx4``
     - TIELO
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - TIEHI (NAND2), TIELO (NOR2)
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - TIELO
   * - XOR2
     - ``XOR2x1``
     - TIELO
   * - OR of four
     - ``OR4x1``
     - TIELO
   * - scan flop
     - ``SDFHx1``
     - ``SE`` to TIEHI, ``CLK``, ``D`` and ``SI`` to TIELO
   * - tie pair
     - ``TIEHIx1``, ``TIELOx1``
     -

The clusters go in after global placement and the scan stitch, in a stage of their own (``flow/spares.tcl``), so no
chain holds a spare. They stand on a grid over the core whose pitch is 0.9 times the reach times the square root of
2, so that every point of the core lies within nine tenths of the reach of a grid point. The reach is 15 um in the lane
and 25 um at the top. Clusters keep 3 um clear of every macro's halo, where the SRAM wrappers' multiplexers, the
port buffers and the SRAM clock buffers crowd. A grid point on a macro, in that band or where no row runs moves to
the nearest free point of its grid square, and goes if the square has none. Logic cells still out of reach then get
a cluster at the nearest free point. The tenth held back covers legalization and the cells that the clock tree and
repair add later. The spare check measures the reach on the final layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare area
   * - lane
     - 5 by 10 at 18.0 um, 42 points in the standard-cell area
     - 42
     - 63.7 um2, 1.05% of the standard-cell area
   * - top
     - 14 by 10 at 31.6 by 29.4 um, 56 points in the strip
     - 56
     - 84.9 um2, 1.84% of the standard-cell area

The figures are those of the base's signed-off layouts (run record Release 1.3 base: stop with interleaved lanes), where
no logic cell of the top lay out of the grid's reach. The base's earlier top layouts had 57 clusters and 86.4 um2 (the
first stop rule) and 58 clusters and 87.9 um2 (before the repairs), with one and two clusters for cells out of reach. At
the top only the strip has rows: the channels beside the lanes hold no cells, so the grid's points there go. The top's
logic is sparse over the strip, so the reach rather than the cell area sets its count, and its share is nearer 2% than
1%. The lane's spares take its utilization from 54.6% to 55.0%, inside the layout check's 54% plus or minus 2 and the
grade's 56% budget.

The spare gates and tie cells are ``dont_touch``, so repair neither sizes nor removes them. The flops are left free,
since the clock tree builder stops at a ``dont_touch`` flop. Each input is tied to its cluster's TIEHI or TIELO as the
table shows, and each output is left open. A tie cell whose every load a fix took would drop out of the netlist that
the sign-off command compares, so the ECO stage must leave each tie cell at least one load. The last stage of the flow
writes the spare table (``spares.txt`` in each level's folder: instance, master, place and orientation), which the
ECO stage reads. The chain order tracer leaves out spare flops whose clock pin is tied.

Identity bits
~~~~~~~~~~~~~

Four fields that a chip may need to change late are built from tie cells.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Release 1.3
     - RTL
   * - IDCODE version
     - ``[31:28]``
     - 0
     - ``u_idcode_version.g_bit[0..3]``
   * - IDCODE manufacturer
     - ``[11:1]``
     - 0
     - ``u_idcode_manufacturer.g_bit[0..10]``
   * - ring node number
     - ``ring_in_data[45:40]``
     - 5
     - ``u_node_number.g_bit[0..5]``
   * - ``ID`` register revision
     - ``[7:0]``
     - 0x01
     - ``u_id_revision.g_bit[0..7]``

Each bit is a ``TIEHIx1`` and a ``TIELOx1`` (``u_high`` and ``u_low``) in ``tlsrx_id_field``, which the top
instantiates once a field. The TAP and the ring node take the fields as input ports whose defaults are release 1.3's
values, so their unit benches, which leave the ports open, see the same IDCODE, node and ``ID``. The RTL puts the
bit's net on the cell of its value. Synthesis keeps both cells, since they are instantiated with ``dont_touch``, and
folds nothing into the logic behind them, since it does not take a library cell's output as a constant. The spares
stage renames the bit's net ``<bit>.bit``, gives the idle cell a stub net ``<bit>.stub`` of its own, and places the
pair abutted and fixed, TIEHI to the west, in the free sites nearest the centre of the bit's loads. Both cells thus
stay connected whatever the value, and a flip adds and removes no cell.

The output pin of either tie cell is a vertical M1 bar. Before global routing the flow draws, as fixed wiring of the
bit's net, one M2 bar on the track that crosses both pins and one via from it down to the pin of the bit's value
(``flow/identity_wires.tcl``). The bar reaches past both pins by the via's M2 enclosure, and the via's M1 enclosure
lies inside the pin. The router takes the bar as part of the net and connects the loads to it. The detailed route
and finish stages check that each bit's net still holds the bar and exactly one via inside the pair, on its own pin,
and that the stub net has no wire. A flip moves that via to the other pin and swaps the two cells' nets
(``scripts/identity_flip.py``). In the drawn layout only the V1 cut moves. The sign-off command's comparison counts a
via on its cut and on both its metals, so it sees the flip on V1, M1 and M2 of the bit's net and on no other net or
layer. A via at either pin keeps its spacing to any other via, since the bar fills its track over the pair and the
neighbouring tracks are 36 nm away.

SRAM margin
~~~~~~~~~~~

The grade's SRAM stress case held setup at SS to 1.52 times the derated SRAM views and missed by 12.2 ps at 1.58 in a
lane's tail unit, after the plaintext SRAM's read data crossed two single-strength inverters. The base is re-laid, so
its read paths are repaired at their cause until the stress case holds at 1.60 at both levels. The specification's
limits and derates stay as they are. Release 1.3's sign-off runs the stress case at 1.60.

Release 1.3.1
~~~~~~~~~~~~~

The revision makes two changes, each a patch in ``eco/`` applied to a copy of the sources, and each made on release
1.3's final databases with spare and tie cells only.

1. The IDCODE version becomes 1 and the ``ID`` register's revision field 0x02, by moving the vias of three identity
   bits (IDCODE bit 28 and revision bits 0 and 1).
2. The SRAM enable gates of release 1.1 become testable. In the scan modes ``test_mode`` holds every gated chip
   enable and write enable low, so a stuck-at-1 on one, or a stuck-at-0 on ``test_mode`` at one gate, is seen neither
   by scan, to which the SRAMs are black boxes, nor by MBIST, which runs with ``test_mode`` low. At each level the
   eight gated enables are ORed through spare gates into a spare scan flop on ``clk`` beside them. The revision ties
   its clock pin to the nearest ``clk`` leaf and its scan enable to the ``scan_en`` tree, and stitches it between two
   ``clk`` flops of a chain by moving one scan-in link. In capture the flop reads 0, and any such fault makes it read
   1. The lane's chain then holds 1,722 flops against 1,721.

The revision's sign-off configurations take release 1.3's final DEFs as the ``[frozen]`` start and keep
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with goals of 0
on cells added, removed, resized and moved. The observe flop, which joins the clock tree, is each level's one
exception. Tests on the revision's routed netlists are the scan shift check with the new chain lengths, a capture
with each enable stuck at 1 and ``test_mode`` stuck at 0 at each gate that reads 1 at the observe flop and at
``scan_out``, IDCODE and ``ID`` read through the TAP and the ring, and a proof against the patched RTL. The revision
is rehearsed on the candidate base with every identity bit flipped once before release 1.3 is cut.
