Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults they could show. The plan was then fixed. A
second reading of the plan and the requirements added the cases R2-1 to R2-5. Each row names the testbench run
(``+test=NAME``) or the flow run that covers it. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 16 KB record followed by minimum-length records on one lane. The short record's last block left staging at
       once but its tail waited about 470 cycles for a hash engine, so its verdict came about 870 cycles late.
     - high
     - Staging releases a record's last ciphertext block only when its bulk is done and a hash engine is free.
     - ``short`` run, with ``HASH_ENGINES`` 2. Every latency equals the suite's fixed count.
   * - DR-2
     - The status beat queued after the held tail, whose length depends on the pad, so the verdict time showed the
       pad and pad 15 broke 480 cycles.
     - high
     - Egress sends released plaintext, then the status beat at the fixed cycle, then the held tail.
     - ``suites`` run, pads 0, 15 and 255 with good and bad tags at equal length.
   * - DR-3
     - Back-to-back records on one lane. The next record's pad values and context arrived while the current tail still
       needed its own, so one register set either broke the MAC check or stalled the bulk by 400 to 575 cycles.
     - medium
     - Two record slots per lane, selected by a slot bit that travels with the data.
     - ``short`` run (different pads, two suites on one lane) and ``workload`` (``lane_record_cycles``).
   * - DR-4
     - A pad-255 record with one altered padding byte passed, and a 48-byte record with pad byte 200 had no data
       length.
     - medium
     - The tail unit checks every padding byte and clamps an out-of-range pad to a data length of zero. Both fail at
       the fixed count with the one verdict code.
     - ``suites`` run (bad padding byte, out-of-range pad) and the tail unit's own bench.
   * - DR-5
     - TDO launched on the falling edge against a 10 ns output delay, and ``scan_out`` launched by an end-of-chain
       latch against 5 ns, each missed at SS.
     - high
     - The host samples TDO on the next falling edge and the output delay is set against that edge. Each block chain
       ends on a rising-edge flop beside its ``scan_out`` pin.
     - Timing in ``scan_shift`` and ``func`` at SS, from the early sign-off run on the synthesized netlist on.
   * - DR-6
     - Valid and tag bits in the cache SRAM read X after power-up, and a reset during a refill left a half-written
       row valid.
     - high
     - 256 valid flops, cleared by the core reset and set after the last refill beat. A core reset drops every entry
       without write-back, and the interface specification says what the manager assumes.
     - Four-state reset check (``make xcheck``) with SRAM models at X. ``resets`` run, reset after each refill beat.
   * - DR-7
     - With TCK stopped, TRST left the TAP unknown, and a core reset left ``rx_ready`` high for one more edge while
       the dispatcher dropped the beat.
     - high
     - TAP flops clear asynchronously from ``jtag_trst_n``. Every port's valid and ready outputs are low while the
       domain's synchronized reset is asserted, and assertion is synchronized too (R2-3).
     - ``resets`` run with the port monitor. Four-state reset check (``make xcheck``) with TCK held low through TRST.
   * - DR-8
     - MBIST started during traffic overwrote cache rows and corrupted a lane's record.
     - medium
     - BIST control refuses a start unless the dispatcher and lanes are idle and no entry is valid, and reports the
       refusal in the TAP status.
     - ``mbist`` run: start refused mid-record, accepted after stop and flush.
   * - DR-9
     - A ring invalidate between the dispatcher's sequence read and write wrote back the old number, and an
       invalidate during an outstanding refill found nothing.
     - medium
     - One pipeline for lookups, refills, write-backs and invalidates, and an operation waits while another is in
       flight on its set.
     - Murphi pipeline model with both races. ``cache`` run sweeping the invalidate over every cycle of a lookup and a
       refill.
   * - DR-10
     - An IR split of 1.8% top and 0.6% lane could not be met at the estimated power density.
     - high
     - 2.0% top and 0.4% lane, full-width M8 and M9 straps under every bump, bumps entered as pad footprints.
     - Grid-only static IR estimate (``make ir-estimate``, run record IR grid estimate). The first top grid dropped
       14.2% against the top's 2.0% and the lane 0.30% against 0.4%, so the top's M8 and M9 mesh is made denser.
       Then the sign-off IR check at both levels.
   * - DR-11
     - 1,064 context SRAM inputs needing 50 ps of hold took 11 to 23% of the top's cell area in buffers.
     - medium
     - SRAM clock pins off the macro tree and hung early on the register tree, hold buffers budgeted per level.
     - Hold repair on the routed top at FF and SS with the hold-buffer count: 1,483 hold buffers, 2.94% of the top's
       cell area, none on an SRAM input at either level, since the tree stage also aims the SRAM clocks at the fast
       corner (run records Strip channels and Clean sign-off run).
   * - DR-12
     - Each 16 KB record sent as one segment held the stream on one lane for about 12,500 cycles, so the block gave
       8.6 Gb/s.
     - medium
     - A segment holds at most 64 blocks, a sender rule.
     - ``workload`` run with 64-block segments, and ``protocol`` run (oversized segment).
   * - DR-13
     - TAP, BIST control and ring node squeezed into a 6 um band under the SRAMs where the buses also run.
     - low
     - The strip takes the full 100 um and the SRAM pairs stand either side of the centre line with the three units
       between them.
     - The floorplan check and global-route overflow in that band.
   * - R2-1
     - After a core reset, refill beats still in flight for the old request were stored as the next connection's row,
       and every later refill was shifted.
     - high
     - After each core reset the cache sends a resync request and discards every response beat until the first
       marked reply, and ignores later marked replies. Lookups start only after it.
     - Murphi message model (misalignment shown without the resync). ``resets`` run, reset after each refill beat.
   * - R2-2
     - After a core reset in mid-segment, the next ciphertext beat was parsed as a descriptor and opened a false
       record.
     - high
     - The receive stream marks descriptor beats with ``rx_first``. After reset the dispatcher discards beats until
       one, and discards continuation segments with no open record. Egress marks headers with ``tx_first``.
     - ``resets`` run, core reset in mid-segment.
   * - R2-3
     - A reset that asserted asynchronously dropped ``tx_valid`` inside the DMA's setup window.
     - medium
     - Core and ring resets are synchronized for assertion as well as release, so port outputs change on clock edges
       only.
     - ``resets`` run, and the structure of the reset synchronizer in the crossing check.
   * - R2-4
     - One unfinished record made a lane drop every later first segment until a core reset.
     - high
     - A first segment for a lane with an open record aborts that record: the dispatcher completes it with filler
       blocks marked ``fail``, the lane reports it aborted, and the new record is accepted.
     - ``protocol`` run.
   * - R2-5
     - With ``tx_ready`` low, the status beat waited behind released data and missed its fixed cycle.
     - high
     - The last ciphertext block is also held back until every earlier beat has left the lane, and the merger's
       per-lane buffer keeps ready high until the lane sends.
     - ``stall`` run, ``tx_ready`` low for 1,000 cycles around a record's end.

Strip review
------------

The replanned strip of the top (Plan, section Floorplan, and run record Strip channels) was reviewed before its
sign-off run by a reader with no part in it, who had the requirements, the plan, the RTL change and the trial
layouts. The reader worked six cases through it with figures of their own, from the router's timing on the trial
layouts and a count of the wires over the SRAMs: slack across the strip, routing over the SRAMs, pin access at the
SRAM edges, the 640 ps ``cm_`` budget, the row's path to the four lanes, and the function of the changed RTL, which
the reader simulated beside the old RTL on the same random inputs (four runs of 500,000 cycles for the dispatcher,
two of 300,000 for the cache, no mismatch, and a mismatch within 200 cycles for a copy broken on purpose). The cases
held on the routed trial except for the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Without a copy of the refill word for each pair, synthesis shared one write-data multiplexer among SRAMs 0 to
       2 and it stood at SRAM 2's pins. Each refill bit crossed the east inner SRAM twice, 801 to 814 nets crossed it
       at global route, and BIST setup into SRAMs 0 and 1 missed by 182 and 132 ps.
     - high
     - The cache keeps a refill word for SRAMs 0 and 1 and one for SRAMs 2 and 3, each in its pair's channel.
     - Run record Strip channels (425 nets over the east inner SRAM, BIST setup met) and the sign-off command's
       slack check in ``mbist``.
   * - SR-2
     - The 1,024 row flops shifted on the dispatcher's general push term, 12 gate levels and 4 buffer levels deep,
       against the RTL's own rule that so wide an enable comes from a register: +68 ps at global route.
     - low
     - The shift is enabled by ``state == CONTEXT`` and the lane port's ready, the same function, since a beat is
       always offered in that state.
     - Testbench, every run (``make bench``), and the sign-off command's slack check.
   * - SR-3
     - The floorplan check passed the trial without naming the refill copies, and held each channel unit only
       within its whole pair, so cells in the pin bands would not show.
     - low
     - The check holds every channel unit of the settings, the refill copies included, in its channel's middle
       band.
     - ``make check-floorplan``, seen failing with the band narrowed.
   * - SR-4
     - The west inner SRAM's south 20 um stays 80 to 95% full: about 190 nets of the dispatcher's receive queue,
       segment and descriptor data cross it to the lane port in the gap, as before the change.
     - low
     - Left as it is, since detailed routing ends with no fault. Selecting the 64-bit beat before the crossing
       would leave about 64 nets.
     - Run record Strip channels, section Left alone.
   * - SR-5
     - The plan gave round figures for the nets over the east inner SRAM and its free tracks that no run had
       measured.
     - low
     - The plan gives the measured counts of the routed tops and names the run record.
     - Plan, section Floorplan, and run record Strip channels.

Release 1.1 review
------------------

The change of release 1.1, which holds every SRAM's chip enable and write enable low while ``test_mode`` is high, was
reviewed before the ECO stage was written, by a reader with no part in it, who had the requirements, the
specification's scan, MBIST and SRAM sections, the constraints and the intended change. The reader applied the change
to a copy of the RTL, added a ``test_mode`` pulse to a copy of the testbench, and swept one pulse of 1, 8 or 64 cycles
over the ``suites`` run (111 runs), ran ``suites``, ``mbist`` and ``mbist_fault`` with ``test_mode`` at 0, and read
release 1.0's sign-off timing reports with a timer of its own on release 1.0's routed views. Resets alone with
``test_mode`` high, the March select loaded to 1 by a pattern, the read data captured in ``scan_capture`` and the
timing of the new gate in ``func`` held with no fault beyond those below. With ``test_mode`` at 0 the patched RTL
passed all three runs with release 1.0's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR11-1
     - A one-cycle ``test_mode`` pulse in mid-traffic drops the SRAM reads and writes of that cycle. At cycle 2,000 of
       ``suites`` the tail of record 17 was read from the plaintext SRAM in the pulse, and stale data left with a good
       verdict (byte 64 read 0x77 for 0x27). 58 of the 111 sweep runs failed, 10 of them with a good verdict on wrong
       data. ``test_mode`` held high through power-up and the first refill made the cache write back connection 0
       with sequence number 0.
     - medium
     - The interface specification (section Resets) states that ``test_mode`` changes only while ``rst_n`` is low,
       and what a rise in mid-traffic does. The path from ``test_mode`` to the SRAM pins stays untimed, as a static
       pin's.
     - Testbench ``resets`` run, last phase: ``test_mode`` raised in mid-traffic, lowered, core reset, traffic passes;
       ``make eco-bench`` asserts that no SRAM is enabled while it is high and fails on release 1.0's RTL.
   * - SR11-2
     - A ``test_mode`` pulse during March C- drops reads that the engine cannot see, since the model keeps its last
       read data. One pulse reported all four context SRAMs failing where one had a fault, and three pulses hid the
       fault and named all sixteen lane SRAMs.
     - low
     - The specification keeps ``test_mode`` at 0 through functional and MBIST use (same rule as SR11-1).
     - Specification only. No run pulses ``test_mode`` during MBIST.
   * - SR11-3
     - The case analysis that holds the March select's ``QN`` at 1 in both scan modes also holds its scan output, so
       the shift link to the next flop of its chain is timed in no mode (lane chain 2, flop 8 to 9; top chain 6, flop
       2,020 to 2,021). With the case analysis lifted the reader measured hold at FF in ``scan_shift`` of +54.1 ps in
       the lane and +37.3 ps at the top.
     - medium
     - The constraints stay release 1.0's, as the ECO requires. ``make lockup-hold`` times the five links with the
       case analysis lifted, and fails on a missing path or negative slack.
     - ``make lockup-hold`` in ``make signoff``.
   * - SR11-4
     - The scan chains document placed the March select at flop 76 of top chain 5, which holds
       ``u_ctx_cache.beat_data[64]``. The select is flop 2,020 of chain 6, the top's chains hold 2,087 and 2,088
       flops, and the lanes' copies differ in inversion.
     - medium
     - With the SRAMs held, no pattern needs a 0 there. The scan chains document, section SRAMs, drops the rule and
       gives the positions of the routed layouts' chain order files, and its tables give the current chain lengths.
     - Scan chains document against the chain order files of ``make views``.
   * - SR11-5
     - The scan chains document, the lane's description and release 1.0's sign-off configuration still said that
       ``test_mode`` has no load.
     - low
     - The documents describe both releases, and the ECO's configuration of the lane drops the unread-input entry.
     - The sign-off command's structure check on the lane ECO.
   * - SR11-6
     - The project's SRAM models keep their read data while ``ce_in`` is low, where the kit's model drives unknown.
       SR11-2's hidden fault depends on that.
     - low
     - None needed. The pattern generator keeps taking SRAM read data as unknown.
     - None.
   * - SR11-7
     - The new gates have no production test: scan cannot observe the SRAM enables, and MBIST runs with
       ``test_mode`` at 0. A gate stuck so that it passes its enable goes unseen, and shift is then back to release
       1.0's random SRAM accesses.
     - low
     - None needed for function. The integration notes say so.
     - The shift check on the netlists covers the design, not the silicon.

1 GHz grade review
------------------

The plan of the 1 GHz speed grade (release 1.2) was read against the requirements, the plan and the grade's limits
by one reader, who worked the grade's budgets at 1,000 ps and found four faults, DG-1 to DG-4. The plan and the
limits were fixed before any work on the grade. A second reader with no part in the grade's plan then got the
requirements, the plan and the limits, worked the hash and AES rounds, the tail unit's select, the SRAM paths with
their derate, the top's port paths against their fixed external delays, the lane port budgets, MBIST at speed, hold
at FF, IR at the grade's power, the SLVT cap and the hold-buffer area, and could show two more faults, DG-5 and DG-6.
The rest held by that reader's arithmetic, as listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DG-1
     - The first IR split (lane 0.3%, top 2.1%) left the top 2% of headroom. Scaled by the clock, release 1.1's
       drops become 0.25% and 2.05%, and the lanes' power flows through the top's grid, so a 3% rise in lane power
       failed the top's share while the block met 2.4% in all.
     - high
     - Limits of 0.26% a lane and 2.14% at the top. The grade's top sets the M7 straps over the lane row three
       times as dense as the core's (release 1.1: twice), since the lanes own M1 to M6 and M8 and M9 are at full
       width.
     - Sign-off IR at both levels of the grade and ``make ir-sum`` at 1.25 times the grade's power, with the SLVT
       cells' leakage in the workload power.
   * - DG-2
     - The plan budgeted only the lane. The top held +137.1 ps at 1,176 ps and the lane-edge crossings +139.9 ps,
       both about 38 ps short at 1,000 ps. The worst endpoint is the cache's request register behind ``cm_req``,
       fed from a context SRAM's read word over the inner SRAM.
     - high
     - The top is synthesized and placed at 1,000 ps on release 1.1's floorplan. The plan allows a register in the
       SRAM pair's channel and a select register per pair where a report shows the wire over an SRAM to be the
       cause. The grade's trial placed the request register at +65 ps and routed the top with positive slack, so
       no RTL change was made (run record 1 GHz grade trial).
     - Placed and sign-off timing of the grade's top, and flat timing across the lanes' edges at SS. The top signs
       off at +20.1 ps, and flat timing gives the request register +9.3 ps and the crossings +71.5 ps (run record
       1 GHz grade).
   * - DG-3
     - The lane keeps its outline at 54.5%, so about 240 um2 of new cell area reaches the layout check's 56%. A speed
       synthesis of the AES core and hash engine alone adds about 390 um2.
     - medium
     - Vt choice first, since SLVT cells keep their footprints. The grade's lane keeps release 1.1's outline by
       setting it in the grade's settings, whatever its cells take.
     - ``make check-layout`` on the grade's routed lane (utilization and SLVT share): 54.6% and 2.57% (run record
       1 GHz grade).
   * - DG-4
     - "Drop-in" ignored the mean ``clk`` insertion delay (385.7 ps at SS) that the chip balances its registers to.
       A 40 ps shift in the grade's tree is 12% of the ``cm_`` ports' remaining 325 ps, and the sign-off command
       counts budgets from the block's own mean, so it cannot see it.
     - medium
     - The mean insertion delay stays within 10 ps of release 1.1's at SS and FF, and the grade's top takes its
       outline and every signal pin from release 1.1's final layout.
     - ``make clock-latency`` and ``make slot-check`` on the grade's routed top. The slot check was seen to fail on
       a pin moved by one track, on a pin removed and on a mean shifted by 11 ps. It failed on the grade's first
       sign-off layout, whose mean was 25.3 ps short at SS, and passed once a tree buffer ahead of the clock root
       brought it to 385.7 ps at SS and 233.8 ps at FF (run record 1 GHz grade).
   * - DG-5
     - The SRAM views are typical only (0.7 V, 25 C): 218 ps clock to output and 50 ps setup and hold, which the
       10% derate times as 240 and 55 ps at SS. The kit's own cells slow 1.34 to 1.58 times from TT to SS, so
       scaled the same way (an estimate) a read takes 292 to 344 ps and its setup 67 to 79 ps, 52 to 104 ps and 12
       to 24 ps more than the plan carries. A path fed from SRAM read data with less than about 230 ps of slack at
       1,176 ps would then fail at 1,000 ps.
     - high
     - Not taken into the limits: the specification (section Memories) sets the 10% derate on the typical-only
       views and the grade keeps it, with every figure that rests on them marked as an estimate. The top already
       registers each SRAM pair's read word in the channel that its pins face. The run record gives the slack of
       the endpoints fed from SRAM read data, so the margin left for a slower macro is known.
     - Sign-off timing of both levels of the grade at SS; run record 1 GHz grade, where flat timing gives the
       paths from SRAM read data +126.9 ps in the lanes and +147.1 ps from the context SRAMs at SS. Its SRAM stress
       case (``make flat-sram-stress``) takes the SRAMs' late delays and setup checks a factor slower than the
       derated view: setup holds up to 1.52 and misses by 12.2 ps at 1.58, the top of the estimate's range, on the
       tail unit's pad check after a plaintext SRAM's read. That miss stays open as a risk of the grade, beyond the
       specification's derate.
   * - DG-6
     - The plan closes only the hash round and gives the AES round no budget, though both draw on the lane's SLVT
       room. Counted in LVT cells without wire (an estimate), the inverse AES round is 672 to 874 ps against the
       hash round's 655 ps. A second cycle per AES round adds 14 cycles to the verdict, 489 against 480 (SHA-256)
       and 601 against 590 (SHA-1).
     - high
     - Both rounds stay one cycle. The grade's lane is synthesized at 1,000 ps and placement repair may take SLVT
       cells on either round, within the 28% cap. The verdict counts stay 475 and 587.
     - Sign-off timing of the grade's lane at SS, with the worst AES and hash paths in run record 1 GHz grade
       (+36.8 and +40.3 ps in flat timing); the testbench's verdict and lane record figures at 1.0 ns (475, 587
       and 16,791 cycles).

Checked and found to hold by the second reader, by estimate: the ``rx_``, ``tx_`` and ``cm_`` ports leave 290 to 416
ps for a register beside the pin; the lane ports keep about 365 ps inside the lane under the 60% outside share; the
tail unit's select takes about 410 ps before wire; lane SRAM paths that start at the macro pins fit with a 344 ps
read; the MBIST read compare takes about 710 ps; hold at FF and at the SRAM inputs is met with the SRAM clock about
25 ps early; one hold buffer on each of the top's 1,064 SRAM inputs would be about 1.8% of its cell area; the SLVT cap
leaves room for about 9,400 more SLVT cells a lane; IR at the grade's power holds with nothing to spare at the top
(power grows by 2.4 to 3.9%, against 3.9% of headroom at the top and 5.3% in a lane); and the Liberty views give
about 4.4 and 3.2 mW for the two SRAMs, under the grade's 10.6 and 4.7 mW.

Tapeout base review
-------------------

The plan's section Tapeout base and first metal revision was read against the sign-off command's ``[frozen]``
comparison, the 1 GHz grade's limits and the project's scan, ECO and identity sources. The reading gave four faults,
DM-1 to DM-4, all taken into the plan before the base was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DM-1
     - An identity bit as a TIEHI and a TIELO with the bit's net on one of them leaves the other cell with no net,
       and the netlist that the sign-off command compares lists only connected cells. Flipping IDCODE bit 28 then
       shows one cell added and one removed although nothing moved, and the revision's goals of 0 fail. A spare
       cluster's tie cell whose every load a fix takes drops out in the same way.
     - high
     - The idle cell of each pair drives a stub net of its own (``<bit>.stub``, ``dont_touch``), which the spares
       stage creates. The ECO stage leaves each cluster tie cell at least one load, and the spare check fails a tie
       cell with none.
     - The rehearsal on the candidate base with every identity bit flipped: cells added, removed, resized and moved
       all 0, 29 nets rerouted. The spare check on each level's final layout.
   * - DM-2
     - The revision's ``frozen.except`` named the new clock leaf while ``clock_tree`` was not kept, so the exception
       matched no compared change and failed, and the one new sink was checked by nothing.
     - high
     - Keep ``clock_tree`` and ``placement`` as well, and name each level's observe flop in ``frozen.except`` with
       its reason.
     - The revision's sign-off runs, with exactly one ``clock_tree`` change a level, the observe flop.
   * - DM-3
     - "One lower-metal edit flips a bit" is false as first planned: an unconnected partner is placed anywhere, cell
       pins are on M1 and signals start on M2, and another net's M2 over the idle pin makes a flip touch more layers.
     - medium
     - Each pair stands abutted and fixed beside its loads, and the flow draws the bit's M2 bar over both output pins
       with one via to the pin of its value, as fixed wiring ahead of the router. The bar fills its track over the
       pair, so a flip moves one via and changes the V1 mask alone.
     - The identity wire check of the detailed route and finish stages; the rehearsal with every bit flipped, in
       which the sign-off command's frozen check passed with every layer but V1 and the via's two metals, M1 and M2,
       listed in ``frozen.layers`` (run record Release 1.3 tapeout base). The comparison counts a via on its cut and
       both metals, and in the drawn layout only the V1 cut moves.
   * - DM-4
     - Moving only the scan-in link leaves the observe flop's scan enable tied. Tied low, the chain loses everything
       upstream on every shift; tied high, capture never loads the fault.
     - medium
     - The revision also connects the scan enable to the ``scan_en`` tree and the clock pin to a ``clk`` leaf, between
       two ``clk`` flops of the chain.
     - The scan shift check on the revision's routed netlists, and a capture with a stuck-at-1 on a gated enable that
       reads 1 at the observe flop and at ``scan_out``.

Found sound by the same reading: chain balance (lane 1,722 against 1,721), ``base_layers`` with fill unchanged, the
spare area, spares against the structure and equivalence checks, the detection logic, a false path to the observe flop
in func and mbist (its output reaches only the next scan input while ``scan_en`` is low), the top's OR route, the SRAM
margin (about 17 ps needed at 1.60, in the failing path's two single-strength inverters), and the mean clock
insertion delay. Two points were left to the build. Synthesis keeps instantiated tie cells under ``dont_touch`` and
folds no constant into the logic behind them: the base's top netlist holds all 58 cells of the 29 bits, and the
identity check follows each bit's net to its register. Whether a false-pathed register input is listed as
unconstrained is a point for the revision's sign-off.

Coverage at the current names
-----------------------------

The table below gives, for each finding, the tests and runs that cover it now under the names they have in the
testbench, the makefiles and the run records, where each was checked to exist. Testbench runs are selected with
``+test=NAME`` and run together by ``make bench``. The last column gives the result of ``make bench``, ``make
xcheck``, ``make model`` and the tail unit's bench on the RTL and testbench of commit 0de7304, of the gate-level
targets on the routed netlists of the final layouts, and otherwise that of the recorded run named. Three rows of the table above name older runs or settings. The core reset after each refill
beat (DR-6 and R2-1) is now in ``reset_sweep``, not ``resets``, and DR-1 runs with ``HASH_ENGINES`` at 1, the value in
the RTL, since the bench cannot set it. The strip review's and the release 1.1 review's findings give their covering
runs in their own tables above.

.. list-table::
   :header-rows: 1
   :widths: 7 53 40

   * - ID
     - Covered now by
     - Last result
   * - DR-1
     - Testbench ``short``, in which the bench fails any status whose latency field differs from its suite's fixed
       count
     - ``make bench`` passes, 475 and 587 cycles. ``HASH_ENGINES`` at 2 is not run
   * - DR-2
     - Testbench ``suites`` (pads 0, 15 and 255 at equal length, good and bad tags) and ``stall``
     - ``make bench`` passes, every latency 475 (SHA-256) or 587 (SHA-1)
   * - DR-3
     - Testbench ``short`` (two suites alternating on one lane, varying pads) and ``workload``
       (``lane_record_cycles``)
     - ``make bench`` passes, 16,791 cycles a record
   * - DR-4
     - Testbench ``suites`` (a bad padding byte, pads out of range by one and by far) and the tail unit's bench
       (``run.sh`` in the testbench tree's ``unit/tail``)
     - ``make bench`` passes. The tail bench passes its 577 cases
   * - DR-5
     - Setup in ``scan_shift`` and ``func`` at SS in the sign-off command's slack check (``make early`` on the
       placed lane and the synthesized top, and the whole sign-off runs), and ``make flat-timing`` in every mode
     - Met in the whole sign-off runs of both levels and in flat timing, scan setup +4,549.5 ps at SS in flat timing
       (run record Clean sign-off run)
   * - DR-6
     - ``make xcheck`` on the RTL and ``make gate-xcheck`` on the routed netlists, with the SRAM models at X and one
       record a lane. Testbench ``reset_sweep`` (a core reset after each of the eight refill beats) and
       ``cache_cases``
     - ``make xcheck`` passes on the RTL and ``make gate-xcheck`` on the routed netlists. ``make bench`` passes
   * - DR-7
     - ``make xcheck`` and ``make gate-xcheck``, with TCK held low through the TRST pulse. Testbench ``resets`` and
       ``reset_sweep``, whose port monitor fails any handshake while a domain is in reset
     - As DR-6
   * - DR-8
     - Testbench ``mbist`` (starts refused during a record and with entries cached, a start after the flush that
       passes) and ``mbist_fault``. ``make gate-tap`` (a second start refused during a run, on the routed netlists)
     - ``make bench`` passes, ``mbist_cycles`` 2,592. ``make gate-tap`` passes on the routed netlists
   * - DR-9
     - ``make model``, the Murphi pipeline model ``cache_pipeline`` and its variants without the set stall or the
       refill hold, each of which must give a counterexample. Testbench ``cache`` (an invalidate swept over 64
       cycle offsets of a lookup that misses, its refill and a lookup that hits) and ``cache_cases``
     - ``make model`` passes both models, and each of its 16 variants gives its counterexample. ``make bench`` passes
   * - DR-10
     - ``make ir-estimate`` (run records Grid-only IR estimate of the first top floorplan and Dense top mesh), the
       sign-off command's IR check at both levels and ``make ir-sum``
     - Top 1.746% and 1.633%, lane 0.205% and 0.208%, together 1.951% and 1.841% against 2.4% (whole sign-off runs
       and ``make ir-sum``, run record Clean sign-off run)
   * - DR-11
     - ``make check-layout``, which counts the hold buffers on SRAM input nets apart from the rest, and hold in the
       sign-off command's slack check at SS and FF
     - Top 1,483 hold buffers, 2.94% of cell area, lane 814, 1.18%, none on an SRAM input at either level (run
       record Clean sign-off run)
   * - DR-12
     - Testbench ``workload`` (1 KB segments, ``lane_record_cycles`` and ``rx_wait_cycles``) and ``protocol`` (a
       segment of 65 blocks)
     - ``make bench`` passes, ``rx_wait_cycles`` 33,835
   * - DR-13
     - ``make check-floorplan`` on the placed top and ``make check-layout`` on the final one (the gap between the
       SRAM pairs over the channel between lanes 1 and 2, the units between the pairs, the cells in the bus band),
       and the overflow of the top's global route (run record First routes of the top)
     - ``make check-layout`` met them on the final layouts (run record Clean sign-off run). No
       overflow was left after global routing in run D of the first routes
   * - R2-1
     - ``make model``, the Murphi message model ``cache_messages`` and its variants without the resync. Testbench
       ``reset_sweep`` and ``cache_cases`` (the cases ``resets_before_sync``, ``sync_before_resync`` and
       ``reset_in_refill``)
     - As DR-9
   * - R2-2
     - Testbench ``resets`` (a core reset in mid-segment with the rest of the segment sent after it)
     - ``make bench`` passes
   * - R2-3
     - Testbench ``resets`` and ``reset_sweep`` with the port monitor, and the reset entries of the sign-off
       command's crossing check
     - ``make bench`` passes. Crossings 15 of 15 in the top's whole sign-off run
   * - R2-4
     - Testbench ``protocol`` (a second first segment on a lane with an open record, from another connection and
       from the same one)
     - ``make bench`` passes
   * - R2-5
     - Testbench ``stall`` (``tx_ready`` low for 1,000 cycles after a record's released data, four times)
     - ``make bench`` passes
