Power
=====

The block draws its supply from bumps on a 50 um pitch over the whole top. The bumps land on an M8 and M9 mesh, M7
straps take the current down to the top's own M5 and M6 straps and to the M6 supply pins of the four lanes, and each
lane spreads it over its own M5 and M6 straps and its M1 and M2 rails. Static IR drop is limited to 3% per rail at
1.25 times the power of the sustained four-lane AES-256/SHA-256 workload.

Workload power
--------------

The plan (section Power) estimates the workload at 200 to 250 mW. The SRAMs take 100 mW, at 4 mW for each of the 16
``fakeram_256x64`` and 9 mW for each of the four ``fakeram7_256x256``, and the logic takes 100 to 150 mW. We take the
upper end. The logic's share is split between the lanes and the top by their standard-cell area on the placed
levels (taps left out), which is 5,791 um2 a lane and 3,875 um2 at the top.

.. list-table::
   :header-rows: 1

   * - Part
     - SRAMs (mW)
     - Logic (mW)
     - Total (mW)
   * - Each lane
     - 16.0
     - 32.1
     - 48.1
   * - Four lanes
     - 64.0
     - 128.5
     - 192.5
   * - Top
     - 36.0
     - 21.5
     - 57.5
   * - Block
     - 100.0
     - 150.0
     - 250.0

The die is now 443.7 x 284.0 um, so the block averages 2.0 W/mm2. A lane is 91.9 x 181.7 um and draws 2.9 W/mm2,
which makes the lane row the hard part of the grid. At 0.7 V the block takes 357 mA on each rail.

Drop limit and its split
------------------------

Static drop scales with current, so the 3% limit at 1.25 times the workload power is 2.4% at the workload's own
power. The drops of the two levels add. The top takes 2.0% (14 mV at 0.7 V) and each lane 0.4% (2.8 mV), because a
lane's grid is short and fed from above over its whole area. Every figure below is at the workload's own power and
in percent of the 0.7 V typical supply.

Grids as built
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row of the top's cells
   * - M5
     - 0.12 um straps, each net every 5.4 um
     - as the lane, where the top's cells stand
   * - M6
     - 0.288 um straps, each net every 5.4 um, the supply pins
     - as the lane, where the top's cells stand
   * - M7
     - none
     - 0.544 um straps, each net every 5.4 um, over the whole die and down to the lanes' M6 pins
   * - M8, M9
     - none
     - 1.6 um straps under the bump rows and columns, each net every 100 um

Bump plan
---------

The bumps stand on a 50 um grid that starts 25.3 um in from the die's south-west corner, so the top has nine columns
of six bumps. Each bump lands on the M9 strap under it, and the M9 straps alternate between VDD and VSS from one
column to the next. VDD then has 24 bumps in four columns and VSS 30 in five, and at the workload a VDD bump carries
about 15 mA. The M8 straps run along the bump rows and alternate in the same way. The chip has not yet given the pad
size. We enter each bump as a 16 um square pad footprint, which feeds every M9 node under it.

Grid-only estimate
------------------

The estimate that the design review asks for (DR-10) ran on the top after its power grid, with the lanes as placed
macros, and on the placed lane. Each lane instance at the top draws its 48.1 mW over its M6 pins, each context SRAM
draws 9 mW over its M4 pins, and the top's logic is spread over its taps, the only cells placed at that stage. In the
lane the logic is spread over the placed cells by area, and the lane is fed along its whole M6 pins, as the top's M7
straps will feed it. The layers have the kit's resistances, with M8 and M9 taken from its extraction rules because its
wire values leave them out. The script is ``scripts/ir_estimate.tcl``, and the run record Grid-only IR estimate of the
first top floorplan gives its inputs and output.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop (mV)
     - Worst drop
     - Share
     - Worst at
   * - Top
     - VDD
     - 99.4
     - 14.19%
     - 2.0%
     - ``u_lane3``
   * - Top
     - VSS
     - 67.1
     - 9.58%
     - 2.0%
     - ``u_lane1``
   * - Lane
     - VDD
     - 2.1
     - 0.30%
     - 0.4%
     - rows beside the staging SRAMs, near the north edge
   * - Lane
     - VSS
     - 2.0
     - 0.28%
     - 0.4%
     - the same rows

The lane's grid meets its share with 0.7 mV to spare. The top's grid misses its share seven times over on VDD and
almost five times on VSS, and the two levels together reach 14.5% against 2.4%, or 18.1% against 3% at 1.25 times the
power. Even the taps in the top's own rows see up to 6.6% on VDD.

Where the top's drop lies
-------------------------

Each rail's M8 and M9 straps are 100 um apart, so a point in the lane row can lie more than 50 um across and 75 um
along from the nearest crossing of its rail's straps. In between, the current runs on the M7 straps and the lanes' M6
pins. To find which layers carry the drop, the same run was repeated with some layers given almost no resistance.

.. list-table::
   :header-rows: 1

   * - Layers without resistance
     - VDD
     - VSS
   * - none (the grid as built)
     - 14.19%
     - 9.58%
   * - M9 and its vias
     - 13.94%
     - 9.39%
   * - M8, M9 and their vias
     - 6.66%
     - 3.23%
   * - M7 and its vias
     - 4.21%
     - 3.80%
   * - M7, M8 and their vias
     - 0.48%
     - 0.45%
   * - M1 to M6 and their vias
     - 9.48%
     - 5.41%

M7 and M8 carry nearly all of the drop. The pad size makes no difference on this grid (14.21% with a 1 um source,
14.19% with 16 um or 25 um), because an M9 strap meets its own rail's M8 only at every other bump.

What the top's grid needs
-------------------------

Three changed grids were built on the same top floorplan from a copy of the top's grid script, and estimated in the
same way. They are not the flow's grid. A checkerboard puts VDD and VSS bumps alternately along each row and each
column, which needs straps of both rails under every pad. Each pad then feeds only the straps of its own rail.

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

The dense mesh and the checkerboard together bring the top to about its share. M8 and M9 then cover 40% of their area,
and 2.0 um is the widest M8 strap that the kit allows. With 16 um pads the share is met with margin only when the M7
straps are widened as well. Without that, a 25 um pad gives 1.85% and 1.50%. Wider M7 straps take signal tracks from
the top, whose highest routing layer is M7. Few of the top's signals cross the lane row, so the wider straps could be
kept to the lane row, which has not been tried. The pad size now counts, so the chip's real pad size must replace the
assumed 16 um.

Limits of the estimate
----------------------

These figures are estimates. The power is the plan's upper estimate with no activity from a simulation, the SRAMs have
typical views only, and the logic's power follows cell area, so a lane's hash engines and AES core may draw more than
their area's share. The top's logic sits on its taps in lumps, and each lane is a uniform load on its M6 pins. The
bumps have no resistance of their own and the package is left out. The grid is the one built before placement, so
decaps and the top's final cell placement are not in it. The static IR check at both levels after routing, with the
workload's activity, replaces these figures.
