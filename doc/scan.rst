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

A lockup latch is a ``DLLx1``, which is transparent while its clock is low. It sits on the launching side of a
crossing, clocked by the launching flop's clock. It passes the launching flop's new value during the low phase and
holds it through the next rising edge, so the capturing side has half a period of hold margin whatever the skew
between the two trees. It adds no bit to the chain and does not invert.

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
   * - Top flops into a lane's ``scan_in``
     - ``clk`` or ``ring_clk``
     -
     - 16
   * - Core flops into ring-domain flops
     - ``clk``
     -
     - 3

A top chain that holds ring-domain flops runs them last before its lane, so the latch into the lane, clocked by
``ring_clk``, is also the latch of the change back to the core domain. The block holds 35 lockup latches, the only
latches in its netlists.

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

These figures come from the stitch of the current globally placed databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``tlsrx_lane``
     - ``tlsrx_top``
   * - Scan flops
     - 6,884
     - 5,611 (207 on ``ring_clk``, 11 synchronizers)
   * - Chain lengths
     - 4 x 1,721
     - 2,071 to 2,072 (0.05%)
   * - Lockup latches
     - 4
     - 19
   * - Wire between chain neighbours, per chain
     - 2,695 to 2,932 um
     - 899 to 1,385 um
   * - ``scan_en`` tree
     - 363 buffers in 2 levels
     - 296 buffers in 2 levels

Chain order file
----------------

The stitch writes ``scan_chains.txt`` beside the level's databases. It lists each chain in shift order, from
``scan_in`` to ``scan_out``, one element a line.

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

The top's stitch reads the lane's file to learn the lane chain lengths, and the shift check reads both.

Running
-------

The stitch is the layout stage between global placement and the rest of placement. It reads ``4_global.odb``,
writes ``4_stitched.odb`` and the chain order file, and ends with one line a chain and the spread of the lengths.
The top's stage needs the lane's chain order file in ``FLOW_BLOCK_CHAINS``.

``make scan-shift`` runs the shift check on the placed netlists of both levels, with the kit's cell models and no
timing, in the four-state simulator. The lane netlist stands alone, and the top netlist runs with the lane netlist
for its four lanes. The script ``scripts/scan_shift.tcl`` reads the chain order files, checks each header against
the lines below it, and gives the bench every chain's length and inversion parity (the number of ``QN`` outputs on
the way, modulo 2). It fails on a missing or unreadable input and on a chain order file that does not add up.

The bench holds ``test_mode`` and ``scan_en`` high and drives ``clk`` and ``ring_clk`` from one 10 ns clock. The
TAP is held in reset. Every chain shifts, in this order, a flush of zeros, a flush of ones, a walking one in zeros
and a walking zero in ones, one chain length of each. From one chain length on, every sample of ``scan_out`` must
equal the input of one length before, inverted for an odd parity. The flops start unknown, so a chain that is too
long shows an unknown sample and fails. The walking one gives the measured length and parity, which the bench prints
beside the expected ones.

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

The last two runs used copies of the placed netlists in which one flop took its scan input from two flops back, so
that the flop between them dropped out of its chain. The check sees each chain one flop short and with the wrong
parity, and the other chains still pass.

The cell models have no delays here, so the check proves the connections, lengths and parities, and not the shift
timing. Shift setup and hold, the lockup latches included, are timed in the ``scan_shift`` mode with the other
modes. A netlist with a clock tree puts buffers between the flops' clock pins, which a simulation without delays
orders arbitrarily, so the check runs on the placed netlist before the clock tree.
