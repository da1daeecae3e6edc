Scan chains
===========

Every flop of the lane and of the block top is a scan flop, apart from the TAP. The flops are swapped for their scan
twins after the floorplan, and the chains are stitched by location after the first global placement, so that each
chain follows the flops as they were placed. The lane has four chains and the block top sixteen, and every top chain
runs through one lane chain. A lockup latch sits at every partition crossing and at every change of clock domain.

The kit's scan flop ``SDFHx*`` has only an inverting output, and each flop takes its scan input from the ``QN`` of the
one before it. A chain therefore inverts once for every flop in it, and a chain of odd length delivers its input
inverted at ``scan_out``.

Chains
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Chains
     - Path of chain ``i``
   * - ``tlsrx_lane``
     - 4
     - ``scan_in[i]``, one quarter of the lane's flops, a lockup latch that drives ``scan_out[i]``
   * - ``tlsrx_top``
     - 16
     - ``scan_in[i]``, the first part of the ``i``-th share of the top's flops, a lockup latch, chain ``i % 4`` of
       ``u_lane(i / 4)``, the rest of the share, and a top flop beside ``scan_out[i]``

The chains of a level differ by a few flops at most, and by one on the current design. The plan asks for 1% at the
lane and 2% at the top (section Test).

Order
-----

The lane's flops are sorted by x and cut into four quarters of equal flop count. The quarters go to the chains by
the mean x of each chain's two pins, west to east. Within a quarter the chain runs down the half that is nearer its
``scan_in`` pin and back up the other half to ``scan_out``, so both ends lie near the north edge where the pins are.
Each half is ordered as a serpentine. Its flops are cut into horizontal bands and each band is walked in the
opposite direction to the one before. A band is sqrt(2A/N) high for N flops over an area A, which holds the hop
between neighbours near the mean flop spacing.

At the top, the chain length is set first. The total of the top's flops and the sixteen lane chains is divided
equally, and each chain's share of top flops makes up its lane chain to that length. The shares are cut from the top
flops sorted by x, west to east, so that chains 0 to 3 take the flops above lane 0 and so on. Within a share the core
flops run down the half nearer the lane's ``scan_in`` pin, then through any ring-domain flops of the share, then
through the lane chain, and back up the other half.

Each top chain ends on a rising-edge core flop beside its ``scan_out`` pin, so that the port is launched on the
rising edge and keeps its whole 5 ns budget (DR-5). The pins sit at the north edge where no flop is placed, so the
stitch moves one flop of each chain into the top row under its pin. It takes the sixteen flops whose own nets grow
least by the move. On the current placement these are receive-stream capture registers of the dispatcher, which move
by 81 to 127 um and lengthen their own nets by 97 to 120 um each.

The two stages of every synchronizer (instances of ``tlsrx_sync2`` and ``tlsrx_reset_sync``, found by the names of
their first stages, ``*_sync.meta*``) are stitched as one unit, first stage then second. A first stage then feeds
only its own second stage, and no chain can end on it. The TAP flops are left out of the swap by name and are not
in any chain.

Lockup latches
--------------

A lockup latch is a ``DLLx1`` (repair may size it up to ``DLLx2``), which is transparent while its clock is low. It
sits on the launching side of a crossing, clocked by the launching flop's clock. It passes the launching flop's new
value during the low phase and holds it through the next rising edge, so the capturing side has half a period of hold
margin whatever the skew between the two trees. It adds no bit to the chain and does not invert.

The counts below are those of the chain order files of the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Where
     - Clock
     - Each lane
     - Top
   * - End of each lane chain, driving the lane's ``scan_out``
     - ``clk``
     - 4
     -
   * - Core flops into a lane's ``scan_in``
     - ``clk``
     -
     - 8
   * - Ring-domain flops into a lane's ``scan_in``
     - ``ring_clk``
     -
     - 8
   * - Core flops into ring-domain flops
     - ``clk``
     -
     - 8

A top chain that holds ring-domain flops runs them last before its lane, so the latch into the lane, clocked by
``ring_clk``, is also the latch of the change back to the core domain. The routed block holds 40 lockup latches, 24
at the top and 4 in each lane, and they are the only latches in its netlists.

The lane's lockup latches launch ``scan_out`` on the falling edge of ``clk``. In the scan modes the path from the
latch to the capturing top flop therefore has half a shift period, and the lane's ``scan_out`` budget must count
from that edge. With 60% of the half period outside the lane, that is 3 ns of the 10 ns shift clock. In ``func`` and
``mbist`` the chains do not shift and ``scan_out`` carries nothing, so it needs no budget there. A budget of 60% of
the whole period, as the other lane ports have, fails this path by about 1.2 ns in ``scan_shift`` and 0.29 ns in
``func`` at placement.

scan_en
-------

The stitch removes the buffers that synthesis and placement put on ``scan_en`` and builds a tree of its own. The
sinks (every ``SE`` pin, and at the top each lane's ``scan_en`` pin) are cut into clusters of at most 20 across the
longer side of their spread, and each cluster gets a ``BUFx4`` at the sink nearest its centre. The buffers are
clustered in turn until 20 or fewer are left, which the port drives. Placement repair then fixes any slew or load
that the tree misses. ``scan_en`` is static in every mode, so the tree has no timing target.

Results
-------

These figures come from an earlier stitch of the globally placed databases of both levels. The chain order files of
the routed layouts (section Test protocol) give the counts of the layouts as they stand.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``tlsrx_lane``
     - ``tlsrx_top``
   * - Scan flops
     - 6,884
     - 5,865 (207 on ``ring_clk``, 11 synchronizers)
   * - Chain lengths
     - 4 x 1,721
     - 2,087 to 2,088 (0.05%)
   * - Lockup latches
     - 4
     - 21
   * - Wire between chain neighbours, per chain
     - 2,695 to 2,932 um
     - 899 to 1,385 um
   * - ``scan_en`` tree
     - 363 buffers in 2 levels
     - 296 buffers in 2 levels

Stitch list
-----------

The stitch writes ``scan_chains.txt`` beside the level's databases. It lists each chain in shift order, from
``scan_in`` to ``scan_out``, one element a line, as the stitch built it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Line
     - Meaning
   * - ``chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS``
     - Start of a chain, with its length in flops (lane chains included) and its lockup latches
   * - ``flop INSTANCE MASTER CLOCK QN``
     - A scan flop, its clock port and its inverting output
   * - ``lockup INSTANCE MASTER CLOCK Q``
     - A lockup latch and the clock port it is clocked from
   * - ``partition INSTANCE CHAIN FLOPS``
     - The lane chain that the top chain passes through, and its length

The top's stitch reads the lane's list to learn the lane chain lengths. Nothing else reads the list, since later
stages add buffers to the chain links and may resize the flops. The hand-off and the shift check take the chain order
files, which are traced from the layout itself.

Test protocol
-------------

A pattern generator works on the block, ``tlsrx_top`` with its four lanes, or on a lane alone. It needs the routed
netlist and the chain order file of that level, which ``make views`` writes beside the other hand-off views. This
section gives the pins, the clocks, the order of the chains and the cells that need care. The figures come from the
routed layouts that the views were last built from.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Pin
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     - The constraints of both scan modes hold it at 1. In release 1.1 it holds every SRAM's enables low.
   * - ``scan_en``
     - 1
     - 0
     - Selects the scan input of every scan flop. It changes only in a cycle without clock pulses.
   * - ``clk``, ``ring_clk``
     - Shift pulses
     - Capture pulses
     - From one tester source, with the waveform below
   * - ``jtag_trst_n``
     - 0
     - 0
     - Holds the TAP in Test-Logic-Reset
   * - ``jtag_tck``
     - 0
     - 0
     - Stopped
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - 1
     - The first stages of the reset synchronizers capture them
   * - Other inputs
     - Any
     - From the pattern
     - Each is taken by a port register

A lane alone has only ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports of this list, and takes the same
values.

Clocks
~~~~~~

Both scan modes run ``clk`` and ``ring_clk`` at 100 MHz from one tester source, with the waveform of the constraints,
which rises at 0 and falls at 5 ns. Every scan port of the block has half the period outside it. An input may
therefore change up to 5 ns after a rising edge and is taken at the next one, and ``scan_out`` is valid from 5 ns
after a rising edge until the next. The budgets count from the mean clock arrival at the registers, which on the
routed top lies 398 ps (``clk``) and 193 ps (``ring_clk``) after the clock pins at SS, so the tester keeps to the
middle of each window.

.. list-table:: One tester cycle of 10 ns
   :header-rows: 1
   :widths: 56 22 22

   * - Event
     - Time
     - Window
   * - ``clk`` and ``ring_clk`` rise
     - 0 ns
     -
   * - ``scan_in``, ``scan_en`` and the other inputs change
     - 2.5 ns
     - 0 to 5 ns
   * - ``clk`` and ``ring_clk`` fall
     - 5 ns
     -
   * - ``scan_out`` is strobed
     - 8 ns
     - 5 to 10 ns

A lane's chains end on lockup latches, so a lane's ``scan_out`` changes after the falling edge. Its constraints give
it 30% of the period outside, which makes it valid from 7 ns, and the strobe at 8 ns serves the lane alone as well.

A pattern runs in four steps.

1. Shift, with ``scan_en`` at 1 and both clocks pulsing every cycle, for as many cycles as the longest chain. The
   tester applies the next pattern's bits at ``scan_in`` and strobes the last pattern's results at ``scan_out``.
2. One cycle without clock pulses, in which ``scan_en`` falls.
3. Capture, with ``scan_en`` at 0, in one or more cycles that pulse ``clk``, ``ring_clk`` or both.
4. One cycle without clock pulses, in which ``scan_en`` rises.

The constraints hold ``scan_en`` at a constant in each scan mode, so no path through its buffer tree is timed. The
cycles without pulses give the tree a whole period to settle before the next edge.

In the scan modes the paths between ``clk`` and ``ring_clk`` are timed for setup only, because the two trees are built
apart and the core's reaches its registers about 200 ps after the ring's at SS. A capture cycle that pulses both clocks
can therefore break hold on these paths, and the pattern generator must take every flop that captures from the other
domain in such a cycle as unknown. A capture cycle that pulses one clock alone needs no such mask, since the other
domain's flops hold still. Every ``ring_clk`` flop is in the ring node (``u_ring_node``) or the ring's reset
synchronizer, so each of these paths starts or ends there.

Chain order file
~~~~~~~~~~~~~~~~

``make views`` writes one chain order file a level, ``tlsrx_lane_chain_order.txt`` and
``tlsrx_top_chain_order.txt``. The script ``flow/chain_order.tcl`` traces every chain through the level's final
database, from its ``scan_in`` port over the buffers and inverters of each link to its ``scan_out`` port, so the file
gives the chains as they were routed, with the hold buffers that the later stages put on some links. The trace fails
on a chain that forks, stops or ends at another port, and on a scan flop or lockup latch that no chain holds. The
top's trace reads the lane's file and writes the lane's cells into each top chain where it passes through a lane.

A line that starts with ``#`` is a comment. Every other line is one of these.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Line
     - Meaning
   * - ``chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS INVERSION``
     - Start of a chain, with its two ports, its length in flops and its lockup latches. ``INVERSION`` is 1 when a bit
       applied at ``scan_in`` leaves ``scan_out`` inverted.
   * - ``flop POSITION INSTANCE DOMAIN INVERSION``
     - A scan flop, counted from 1 at ``scan_in``, and its clock domain. ``INVERSION`` is 1 when the flop holds the
       complement of the bit that entered at ``scan_in``.
   * - ``lockup INSTANCE DOMAIN INVERSION``
     - A lockup latch, on the line after the flop whose value it passes, with the clock that it is clocked by and its
       inversion in the same sense

Instance names are those of the netlist, without the backslash of an escaped name. At the top, a lane's cells are
named by the lane instance, a slash and the lane's own name, and their domain is the lane's clock pin, which the top's
``clk`` drives. These lines open chain 0 of the routed top and show where it enters lane 0.

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] 2072 2 0
   flop 1 u_dispatch.u_rx.entry[0][2]$_DFFE_PP_ clk 0
   flop 2 u_dispatch.u_rx.entry[1][2]$_DFFE_PP_ clk 1
   ...
   flop 175 u_dispatch.u_rx.entry[0][31]$_DFFE_PP_ clk 0
   lockup scan_lockup_0_0 clk 1
   flop 176 u_lane0/u_egress.u_out.skid_data[24]$_DFFE_PP_ u_lane0/clk 1

For a chain of N flops, the bit applied at ``scan_in`` in the k-th of N shift cycles ends in flop N - k + 1, inverted
when that flop's inversion is 1. After a capture, ``scan_out`` shows the last flop of the chain in the capture cycle,
and each shift cycle brings the next one, so the value that flop P captured is strobed N - P cycles after the capture
cycle. It leaves inverted when the flop's inversion differs from the chain's. Every flop inverts, as said above, so
the inversion alternates along a chain, and an inverting hold buffer on a link would show in the file as a break in
that pattern. A lockup latch holds no bit of the pattern.

.. list-table:: Chain order of the routed layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tlsrx_lane``
     - ``tlsrx_top``
   * - Chains
     - 4
     - 16
   * - Flops a chain
     - 1,721
     - 2,088 (chains 0 to 8) and 2,087 (9 to 15)
   * - Scan flops of the level
     - 6,884
     - 5,865, of them 207 on ``ring_clk``
   * - Lockup latches a chain, the lane's included
     - 1
     - 2 (chains 0 to 3 and 9 to 15) or 3 (4 to 8)
   * - Chain inversion
     - 1 on every chain
     - 0 on chains 0 to 8, 1 on 9 to 15

Cells outside the test
~~~~~~~~~~~~~~~~~~~~~~

The 75 flops of the TAP (``u_tap``) are not scan flops and lie in no chain. The TAP runs on ``jtag_tck``, its flops
clear asynchronously from ``jtag_trst_n`` as IEEE 1149.1 requires, and it is the tester's way into the MBIST, so the
scan swap leaves it out by name. The tester holds it in Test-Logic-Reset through the whole scan test, which keeps its
outputs at their reset values. Its two requests to the BIST control are then 0.

The first stages of the synchronizers are scan flops and shift like every other. Each is stitched straight into its
own second stage, so that no chain ends on one. What a first stage captures depends on its source.

.. list-table::
   :header-rows: 1
   :widths: 42 12 20 26

   * - First stage
     - Clock
     - Source
     - Captured value
   * - ``u_core_reset_sync.meta``
     - ``clk``
     - ``rst_n``
     - 1, the pin held high
   * - ``u_ring_reset_sync.meta``
     - ``ring_clk``
     - ``ring_rst_n``
     - 1, the pin held high
   * - ``u_bist_ctrl.u_start_sync.meta``, ``u_bist_ctrl.u_status_sync.meta``
     - ``clk``
     - TAP requests
     - 0, the TAP held in reset
   * - ``u_enable_sync``, ``u_snapshot_sync`` and ``u_inv_sync`` in ``u_ring_node.u_core``
     - ``clk``
     - ``ring_clk`` registers
     - Unknown when both clocks pulse
   * - ``u_inv_ack_sync``, ``u_snapshot_ack_sync`` and ``u_core_status_sync`` (2 bits) in ``u_ring_node``
     - ``ring_clk``
     - ``clk`` registers
     - Unknown when both clocks pulse

The lanes have no synchronizer.

SRAMs
~~~~~

In release 1.1 every SRAM is held in both scan modes. Each SRAM wrapper gates its chip enable and write enable with
``test_mode``, so while ``test_mode`` is high neither reaches the SRAM, whatever the flops behind them hold. Address
and write data still follow those flops, and a disabled SRAM ignores them. The SRAMs are neither read nor written
during shift or capture, so their contents survive a scan test and their read data stays at the last value read
before ``test_mode`` rose. The pattern generator still takes each SRAM as a black box whose read data is unknown,
because that last value depends on what ran before the test. The shift check asserts the hold on the routed netlists
(section Running).

``test_mode`` may change only while ``rst_n`` is held low, as the interface specification states. A rise in mid-traffic
drops the SRAM accesses in flight, so records can leave with stale data and a good verdict, and the cache can hold
rows that were never written. A core reset after ``test_mode`` falls clears every record and cache entry, and the
testbench's ``resets`` run checks that traffic then passes.

Release 1.0 had no such gate. Its ``test_mode`` had no load, the SRAMs were read and written at random on every shift
clock, and every pattern had to load 0 into the March engine's active register to keep the SRAM inputs on the
functional registers that the constraints time. With the gate that rule is gone. The register still selects the BIST
multiplexers, ``u_march.active`` in each lane and ``u_bist_ctrl.u_march.active`` at the top, and the constraints of
both scan modes still hold its ``QN`` at 1, as in release 1.0. A pattern may load either value, since the SRAMs
ignore their inputs in both scan modes. In the top's chain order file of the routed layouts the top's register is flop
2,020 of chain 6, and the lanes' copies are flops 191, 235, 190 and 190 of chains 2, 6, 10 and 14. In the lane's own
file it is flop 8 of chain 2.

The case analysis on ``QN`` also holds the register's own scan output constant, so the sign-off command does not time
the shift link from it to the next flop of its chain. ``make lockup-hold`` times those five links with the case
analysis lifted, beside the links through the lockup latches.

Running
-------

The stitch is the layout stage between global placement and the rest of placement. It reads ``4_global.odb``,
writes ``4_stitched.odb`` and the stitch list, and ends with one line a chain and the spread of the lengths. The top's
stage needs the lane's stitch list in ``FLOW_BLOCK_CHAINS``.

``make scan-shift`` runs the shift check on the placed netlists of both levels, with the kit's cell models and no
timing, in the four-state simulator. The lane netlist stands alone, and the top netlist runs with the lane netlist
for its four lanes. The placed netlists are checked against chain order files that ``flow/chain_order.tcl`` traces
from ``5_placed.odb``, so that CI runs the tracer and reads the file format of the hand-off on every landing.
``make scan-shift SCAN_STAGE=final`` takes the routed netlists and the chain order files of ``make views``, from the
folders that ``VIEWS_LANE`` and ``VIEWS_TOP`` name.

The script ``scripts/scan_shift.tcl`` reads the chain order files and checks each header against the lines below it.
At the top it also checks that every chain passes through one whole lane chain of the lane's file, in the same order
and with the same inversions up to one constant. It gives the bench every chain's length and inversion, and writes the
order check, a module that holds the bench and is the simulation's top. It fails on a missing or unreadable input and
on a chain order file that does not add up.

The bench holds ``test_mode`` and ``scan_en`` high and drives ``clk`` and ``ring_clk`` from one 10 ns clock. The
TAP is held in reset. Every chain shifts, in this order, a flush of zeros, a flush of ones, a walking one in zeros
and a walking zero in ones, one chain length of each. From one chain length on, every sample of ``scan_out`` must
equal the input of one length before, inverted for an odd parity. The flops start unknown, so a chain that is too
long shows an unknown sample and fails. The walking one gives the measured length and parity, which the bench prints
beside the expected ones.

The order check keeps the bits that entered each chain. Once a chain is full, it compares the ``QN`` of every flop and
the ``Q`` of every lockup latch with the bit that the file's order puts there, inverted as the file says, once a cycle
late in the low phase. The flushes and the walking bits make any two places of a chain differ in some cycle, so a
file with two flops swapped fails, and the script names the cells of the first mismatches. The check passes only if
every chain has no mismatch over at least three chain lengths of cycles.

An SRAM monitor is bound to every SRAM model of the netlist, 4 in the lane's run and 20 in the top's. On each SRAM
clock edge it counts the edges with ``ce_in`` high, with ``we_in`` high and with either unknown, and the script prints
the totals of each level. Any access fails the check, as does a count of models other than the level's. CI shifts the
placed netlists of release 1.0, whose SRAMs are free in the scan modes, so there the totals are printed with a note
that they are not asserted. ``make scan-shift SCAN_STAGE=final`` asserts them, and ``make eco-scan-shift`` runs it on
the netlists of the release 1.1 ECO.

The counts below come from the routed netlists of release 1.0's release run and of the release 1.1 ECO (run record
SRAM hold ECO).

.. list-table:: SRAM accesses while shifting, routed netlists
   :header-rows: 1
   :widths: 34 33 33

   * - Netlists
     - Lane (4 SRAMs, 8,609 cycles)
     - Top (20 SRAMs, 10,444 cycles)
   * - Release 1.0
     - 26,152 enabled, 66 written, 64 unknown: fails
     - 133,431 enabled, 26,593 written, 23,612 unknown: fails
   * - Release 1.1 ECO
     - 0: passes
     - 0: passes

.. list-table:: Shift check runs
   :header-rows: 1
   :widths: 34 22 16 28

   * - Netlist
     - Cycles
     - Run time
     - Result
   * - Lane, after the stitch
     - 8,609
     - 1 to 3 s
     - 4 chains pass
   * - Top with four lanes, after the stitch
     - 10,364
     - 4 to 7 s
     - 16 chains pass
   * - Lane and top, after port buffers, repair and legalization
     - 8,609 and 10,364
     - 1 s and 5 s
     - all chains pass
   * - Lane, one flop of chain 2 bypassed
     - 8,609
     - 1 s
     - chain 2 fails, measured length 1,720 and parity 0 against 1,721 and 1
   * - Top, one flop of chain 7 bypassed
     - 10,364
     - 4 s
     - chain 7 fails, measured length 2,071 and parity 1 against 2,072 and 0
   * - Lane and top, routed, with the order check
     - 8,609 and 10,364
     - 5 to 8 s and 28 to 34 s
     - all chains pass, every cell in its place
   * - Lane and top, placed, with the order check
     - 8,609 and 10,444
     - 5 s and 21 s
     - all chains pass, every cell in its place
   * - Lane, routed, flops 100 and 102 of chain 2 swapped in the file
     - 8,609
     - 6 s
     - chain 2 fails the order check with 24 mismatches, the bench passes
   * - Top, routed, flops 40 and 42 of chain 5 swapped in the file
     - 10,364
     - 39 s
     - chain 5 fails the order check with 24 mismatches, the bench passes

The first bad runs used copies of the placed netlists in which one flop took its scan input from two flops back, so
that the flop between them dropped out of its chain. The check sees each chain one flop short and with the wrong
parity, and the other chains still pass. The last two used copies of the chain order files in which two flops of
the same inversion changed places. Length and parity stay right, so only the order check sees them, in the cycles
where the flush of ones has reached one of the two places and not the other. The placed run with the order check was
on a later placement of the top, whose chains hold 2,087 and 2,088 flops.

The cell models have no delays here, so the check proves the connections, lengths, parities and order, and not the
shift timing. Shift setup and hold, the lockup latches included, are timed in the ``scan_shift`` mode with the other
modes. A netlist with a clock tree puts buffers between the flops' clock pins, which a simulation without delays
could order arbitrarily, so CI runs the check on the placed netlists before the clock tree. The routed netlists pass
it as well, and ``make signoff`` runs it on them.
