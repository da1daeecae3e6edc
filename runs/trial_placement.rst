Trial placement of both levels
==============================

The run was made from commit 1aa4642. Both levels were synthesized, floorplanned, given their power grids, swapped to scan flops, globally placed, stitched
into scan chains by placement and legalized, with the clock at 1,176 ps from the first run. The top places the lane's
abstract from the lane's own placed database. Timing is at the slow corner with ideal clocks, the placer's parasitics,
5% on-chip variation, 35 ps of uncertainty and the SRAMs' 10% derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - cells (taps apart)
     - 39,830
     - 23,768
   * - scan flops
     - 6,884
     - 5,611 (the 75 TAP flops are not scanned)
   * - SLVT share of cells
     - 2.4%
     - 3.2%
   * - utilization
     - 53.8%
     - 65.9% with the lanes
   * - outline
     - core 89.7 x 179.6 um
     - die 443.7 x 284.0 um
   * - setup WNS, func and mbist
     - +65.1 ps
     - +89.4 ps
   * - scan chains
     - 4 of 1,721 flops
     - 16 of 2,071 to 2,072 flops
   * - lockup latches
     - 4
     - 19

Before the chains were stitched, the lane's worst paths were the hash round (``u_hash0.partial``) and the AES round
(``u_aes.state``), at +72.7 and +77.0 ps. Stitching took the top from +46.4 to +30.4 ps on one run, with the worst
path in the top's March C- engine (``u_bist_ctrl.u_march.group_mismatch``). The run in the table is after the lane's
RTL path fixes, with the stitch in the flow.

The lane came out at 92 x 182 um, so the planned 390 x 260 um top cannot hold the lane row with its channels and the
keep-out. The floorplan grows the die to 443.7 x 284.0 um until the outline is fixed at RTL freeze. Its aspect is 1.56
rather than 1.5, because the width follows the lane row.

The equivalence check proved the placed lane equal to its RTL in two steps, the RTL against the synthesized netlist
and that netlist against the placed one register by register, with ``scan_en`` held low and the scan outputs taken
off both netlists. A direct proof of the placed netlist against the RTL gave no answer after 15 minutes. The shift
check passed every chain of both levels with a flush and a walking pattern.

Not run yet: clock trees, routing, hold, the placement of units at the plan's positions (the dispatcher and the AES
core are not yet steered to them), and the SRAM clock pins' early hang-up for hold.
