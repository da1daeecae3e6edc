Strip channels
==============

The top's whole sign-off run at commit 080babc (``runs/signoff_top.txt``) failed its electrical check on 5 pins
over the 320 ps slew limit in every mode, worst ``_22786_/A`` at 489 ps at SS. This record gives the cause, the
change to the strip and the runs that judged it. The figures after the change come from the routed top of the runs
named in each table. The clean run of ``make signoff`` gives the signed figures (Sign-off runs, README).

Cause
-----

The five pins sat on four nets. Each ran from the gap between the SRAM pairs to the east pair's channel and was
routed 212 to 320 um for a span of 42 to 62 um. Four were selects of the SRAM wrappers' write-data multiplexers, at
fanout trees in the channel. One was lane 0's output bit to the merger's queue at the east edge.

An SRAM blocks M1 to M4, so over it M6 is the only east-west layer. Each SRAM's pins face its pair's channel, and
the registers that read or wrote the SRAMs stood in the gap: the dispatcher's 1,024-bit context row register, the
BIST compare, the sequence word written back to SRAM 3 and the refill word. Every read bit of a pair and its write
data therefore crossed the pair's inner SRAM. Counted on the routed database, 1,331 nets had pins on both sides of
the east inner SRAM and 1,126 on both sides of the west one. 1,069 of them crossed the east inner SRAM on M6, whose
free tracks number 1,264 (84 um at a 64 nm pitch, less the kept straps), and the router took others round the SRAM.

Change
------

The plan's strip (Plan, section Floorplan) now puts in the middle of each pair's channel the registers that only
its SRAMs' read data feed, with their logic, and the pair's own copy of the refill word:

- the row's quarters of the pair's SRAMs. The row register shifts down one 64-bit word for each beat sent, and the
  lane port takes the lowest word (RTL, dispatcher), so only that word and the word entering the west pair from the
  east pair cross an SRAM;
- the BIST compare's mismatch groups of the pair's SRAMs;
- in the east channel, the sequence word written back to SRAM 3;
- a copy of the refill word for each pair (RTL, context cache), loaded from the 128-bit beat register under the
  ``cm_`` pins, so that the beat crosses instead of the word.

A band of 4 um along each pin edge stays free for the wrappers' multiplexers. The floorplan check holds each of
these units' centroid in its channel's middle band.

Runs
----

Each run placed and routed the top from synthesis with eight threads. Counts of nets over an SRAM are nets with
pins on both sides of it, from the routed database (from the global route's for the two runs that stopped there).
Buffers are the repair buffers that the placement and routing stages add, by name. A global route with overflow
left stops the stage, so each run that went on ended with none.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Before (080babc)
     - Row and compare in the channels
     - With refill copies
     - Routed (edf1a94)
     - Routed (70a2d43)
   * - Nets over the west inner SRAM
     - 1,126
     - 828
     - not counted
     - 723
     - 713
   * - Nets over the east inner SRAM
     - 1,331
     - 912
     - not counted
     - 507
     - 488
   * - Global route, first-pass overflow (tracks)
     - 30,550
     - 27,842
     - 23,164
     - 22,102
     - 23,671
   * - Global route, final overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Routed wire length (um)
     - 565,213
     - not routed
     - not routed
     - 420,317
     - 424,334
   * - Length and slew buffers (max_length, load_slew)
     - 1,414 and 1,746
     - not routed
     - not routed
     - 20 and 760
     - 15 and 928
   * - Hold buffers of the flow's list (on SRAM inputs)
     - 1,869 (4)
     - 1,539 (0), global route
     - 2,412 (257), global route
     - 1,209 (0)
     - 2,055 (0)
   * - Router's setup at SS, func, routed
     - not kept
     - +34.4 ps, global route
     - +115.8 ps, global route
     - +108.3 ps
     - +98.5 ps
   * - Sign-off slew, pins over 320 ps (worst)
     - 5 (489 ps)
     - not run
     - not run
     - 12 (397 ps)
     - 0 (319.1 ps)
   * - Sign-off setup at SS, hold at FF
     - +86.7 ps, +14.2 ps
     - not run
     - not run
     - not judged
     - +77.7 ps, +11.9 ps

In the first run synthesis shared one write-data multiplexer among SRAMs 0 to 2 and the placer put it at SRAM 2's
pins, so the refill word crossed the east inner SRAM twice, to SRAM 2's multiplexer and to SRAM 3's: 554 of the 912
nets over it were write data. The second run added a copy of the refill word for each pair. Its global route put 257
hold buffers on SRAM inputs: the refill copies and the sequence word now stand beside the SRAMs, and their short
paths met the SRAMs' 50 ps hold time with the SRAMs' clocks only 17 to 33 ps early at FF. The tree stage now also
aims each SRAM's clock at 45 ps before the registers' mean at FF, weighed against the 50 ps at SS (flow/cts.tcl),
and the routed runs have no hold buffer on an SRAM input.

The run at edf1a94 had no slew miss on the router's extraction, but the sign-off command found 12 pins over the
limit on one net, a branch of the BIST select, which case analysis holds constant in ``func``, the mode that the flow
times. Its slack check was not judged: the top's constraints were being narrowed in the working tree at the time.
From commit 353692b the flow judges slew, capacitance and (from 70a2d43) setup with the BIST select free, after the
clock tree, at global route and in the ECO. Two routed runs between edf1a94 and 70a2d43 judged the SRAM clock aim
and the select. As a hard bound at FF the aim clocked SRAM 0 44 ps early at SS and still left 122 hold buffers on
SRAM inputs after global route; weighed against the SS aim (0a49c45) it left 26. With setup repaired with the
select free only in the ECO, the select's buffer tree to SRAM 3's write data missed ``mbist`` setup by 73 and 77 ps
before the ECO and by 0.1 ps after it. The routed run at 70a2d43, checked by ``signoff run --only
slack,electrical``, passes both: no pin over the limit in any mode or corner (worst 319.1 ps at SS) and every slack
item met. Since the worst pin stood within 1 ps of the limit, the ECO stage now repairs slew to 304 ps, 5% under the
cells' limit (commit 0a832fa).

Hold buffers on SRAM inputs
---------------------------

The routed top at 080babc had four hold buffers (BUFx2) on context SRAM inputs, all on the west pair's address pins,
between the address repair buffer and the pin, from the repair after the clock tree. Timed on that layout with its
sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Pin
     - Worst hold path starts at
     - Slack SS / FF with the buffer
   * - hold9057
     - u_ctx0 addr_in[4]
     - u_ctx_cache.seq_set[4]
     - +164.6 / +56.9 ps
   * - hold8750
     - u_ctx1 addr_in[4]
     - u_ctx_cache.seq_set[4]
     - +162.5 / +55.0 ps
   * - hold9048
     - u_ctx1 addr_in[5]
     - u_ctx_cache.seq_set[5]
     - +166.5 / +58.8 ps
   * - hold9009
     - u_ctx1 addr_in[7]
     - u_ctx_cache.seq_set[7]
     - +194.7 / +67.3 ps

Each path starts at a core register on ``clk``, the sequence write-back set, which has the highest priority in the
address multiplexer: an inverter, an AO332 and the AO221 that the two west wrappers share, then a repair buffer,
about 50 ps after clock-to-output at FF. No path starts at a ring or TAP register or a port, and the launching
flops clock at the registers' mean arrival. The shortfall is on the capture side (arrivals midway between early and
late):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - FF
   * - Top registers, mean
     - 398.2 ps
     - 237.7 ps
   * - seq_set flops
     - 398.3 to 399.6 ps
     - 240.6 to 242.1 ps
   * - u_ctx0 / u_ctx1
     - 366.0 / 367.0 ps (32 / 31 early)
     - 220.1 / 221.1 ps (18 / 17 early)
   * - u_ctx2 / u_ctx3
     - 330.0 / 334.2 ps (68 / 64 early)
     - 201.7 / 204.5 ps (36 / 33 early)

The west pair's clocks came only 17 ps ahead at FF, where 50 ps was meant. The tree stage chose each SRAM's tree net
by its SS arrival alone, on placement estimates, and at FF the wire from that net to the SRAM's clock buffer weighs
more against the tree's gates. Against a 50 ps hold time and 8 ps of uncertainty the shortest address bits were
left with tens of picoseconds, under the repair's 10 ps margin. The tree stage now also aims the SRAM clocks at 45
ps before the registers' mean at FF, weighed against the SS aim (flow/cts.tcl), and the routed runs above have no
hold buffer on an SRAM input. No constraint change removes the cause, since the SRAMs' hold time is real. The aim
still rests on placement estimates, and the advance is not read back on the extracted layout.

Left alone
----------

The west inner SRAM's south 20 um stays crowded: the dispatcher's receive queue, segment and descriptor data cross
it to the lane port in the gap, about 190 nets. Selecting the 64-bit beat before the crossing would leave about 64.
The global route's tightest spot is 121% of what detailed routing can fill at the west inner SRAM's east edge, and
detailed routing ends with no fault.
