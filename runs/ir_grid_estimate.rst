Grid-only IR estimate of the first top floorplan
================================================

This run checks the split of the static drop limit (2.0% for the top, 0.4% for each lane, at the workload's power)
on the grids as built, before any routing (design review, DR-10). It read the databases of the trial placement run
(commit 1aa4642): the top after its power grid, with the lanes as placed macros from the lane's abstract, and the
placed lane. Both levels' placed DEFs gave the standard-cell areas that split the logic power. The die is 443.7 x
284.0 um and the lane 91.9 x 181.7 um.

The script ``scripts/ir_estimate.tcl`` ran in the router once a level, with the typical libraries. It loads the
kit's wire resistances and gives M8 and M9 the values of the kit's extraction rules (8.4 and 8.9 ohm/um at 0.04 um
width), which the wire values leave out. The power is the plan's upper estimate of 250 mW. Each lane instance draws
its SRAMs and its area's share of the logic over its M6 pins, each context SRAM draws 9 mW, and the top's logic is
spread over its taps by area. The top is fed at 54 bumps, each a 16 um square on the M9 strap under it, written from
the M8 and M9 straps by query. The lane is fed along its M6 pins. The drop is the worst instance on each rail, in
percent of 0.7 V.

The top's run printed::

    Power: lane cells 5791 um2, top cells 3875 um2, lane 48.1 mW (logic 32.1), top logic 21.5 mW
    Power: 250.0 mW over 5140 placed cells and 8 macros
    Bumps: 24 on VDD, pad 16.0 um
    Bumps: 30 on VSS, pad 16.0 um
    Drop: VDD worst 99.35 mV, 14.19% of 0.70 V, at u_lane3, share 2.0% exceeded
    Drop: VSS worst 67.09 mV, 9.58% of 0.70 V, at u_lane1, share 2.0% exceeded

and the lane's::

    Power: 48.1 mW over 42001 placed cells and 4 macros
    Drop: VDD worst 2.11 mV, 0.30% of 0.70 V, at PHY_EDGE_ROW_652_2_Left_1316, share 0.4% met
    Drop: VSS worst 1.96 mV, 0.28% of 0.70 V, at PHY_EDGE_ROW_649_2_Left_1313, share 0.4% met

At the top, the four lanes sit at 0.601 to 0.611 V on VDD and the context SRAMs at 0.661 to 0.664 V. The lane's worst
point lies in the rows just east of the staging SRAMs, near the north edge. The same script on the lane before
placement, where only the 2,171 taps are placed and each takes a lump of the logic, gave 1.06% and 1.03%. Those lumps
put a whole stretch of a row's current into one point of the rails, so that figure is not the lane's.

The top's grid misses its share by seven times on VDD. Repeating the run with some layers made nearly ideal showed
that M7 and M8 carry nearly all of it, and the pad size made no difference (14.21% with 1 um sources, 14.19% with
25 um). Three changed grids, built from a copy of the top's grid script on the same floorplan and not part of the
flow, showed what brings it down. A checkerboard puts VDD and VSS bumps alternately along each row and each column,
which needs straps of both rails under every pad, and each pad then feeds only the straps of its own rail.

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps
     - Pad (um)
     - VDD
     - VSS
   * - M8 and M9 2.0 um wide, each net every 20 um
     - by column
     - 16
     - 4.80%
     - 3.23%
   * - M8 and M9 2.0 um wide, each net every 10 um
     - by column
     - 16
     - 2.65%
     - 2.32%
   * - M8 and M9 2.0 um wide, each net every 10 um
     - checkerboard
     - 1, 16, 25
     - 3.56%, 1.98%, 1.85%
     - 2.50%, 2.10%, 1.50%
   * - as above, with M7 straps 1.088 um wide
     - checkerboard
     - 1, 16, 25
     - 2.84%, 1.32%, 1.21%
     - 1.85%, 1.50%, 0.96%

With M8 and M9 straps 2.0 um wide every 10 um of each rail, M7 straps of 1.088 um and a checkerboard of 16 um bumps,
the top came to 1.32% on VDD and 1.50% on VSS.

.. list-table::
   :header-rows: 1

   * - Grid
     - Top VDD
     - Top VSS
     - Lane VDD
     - Lane VSS
   * - as built
     - 14.19%
     - 9.58%
     - 0.30%
     - 0.28%
   * - dense M8 and M9, wider M7, checkerboard bumps
     - 1.32%
     - 1.50%
     - 0.30% (its grid is unchanged)
     - 0.28%

The figures are estimates. No simulation gave activity, the SRAMs draw the stated power and have typical views
only, and each SRAM and lane is a uniform load on its supply pins. The bumps' and the package's resistance, decaps and
the top's final cell placement are left out, and the real pad size is not known. The flow's grid was not changed in
this run, and the static IR check at both levels after routing has not been run. The run record Dense top mesh gives
the grid that later replaced the first one.
