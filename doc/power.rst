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

The die is 443.934 x 296.190 um from RTL freeze, so the block averages 1.9 W/mm2. A lane is 91.962 x 181.710 um and draws 2.9 W/mm2,
which makes the lane row the hard part of the grid. At 0.7 V the block takes 357 mA on each rail.

Drop limit and its split
------------------------

Static drop scales with current, so the 3% limit at 1.25 times the workload power is 2.4% at the workload's own
power. The drops of the two levels add. The top takes 2.0% (14 mV at 0.7 V) and each lane 0.4% (2.8 mV), because a
lane's grid is short and fed from above over its whole area. Every figure below is at the workload's own power and
in percent of the 0.7 V typical supply.

Grids
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row of the top's cells
   * - M5
     - 0.12 um straps, each net every 2.7 um
     - 0.12 um straps, each net every 5.4 um, where the top's cells stand
   * - M6
     - 0.288 um straps, each net every 5.4 um, the supply pins
     - as the lane, where the top's cells stand, and none over the context SRAMs
   * - M7
     - none
     - 0.544 um straps, each net every 5.4 um, and every 2.7 um over the lanes, landing on the lanes' M6 pins
   * - M8, M9
     - none
     - 2.0 um straps, each net every 10 um, VDD and VSS 5 um apart

The mesh is derived from the bump pitch. Each net has five M8 and five M9 straps per 50 um, at 2.0 um, the widest
M8 strap that the kit allows. Every bump site's centre line lies midway between a VDD and a VSS strap in both
directions, with VDD 2.5 um to its south and west. A 16 um pad then covers two M9 straps of its own net whichever
net the site has, one in full and one in part. M8 and M9 take 40% of their area and no signal routes on them.

M7 is a signal layer of the top, so its straps are kept to the kit's widest M7 width of 0.544 um (the kit's width
table has no wider M7 wire) and to a pitch that leaves three quarters of the tracks free. Over the lanes the top
puts a second strap of each net midway between the first. The lane row draws 2.9 W/mm2, and the top routes no
signal across it except the ring, which crosses in the channel between lanes 1 and 2, so the denser straps there
cost no routing that the top needs. The channels keep the 5.4 um pitch. A signal wire needs 0.072 um to a wide strap,
so each M7 strap takes the tracks of 0.72 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Region
     - Metal
     - Tracks taken
   * - M7
     - strip and channels
     - 20.1%
     - 26.3%
   * - M7
     - over each lane
     - 40.2%
     - 53.3%
   * - M8
     - whole die
     - 40.1%
     - 80.9% (no signals)
   * - M9
     - whole die
     - 40.1%
     - 80.9% (no signals)

The tracks taken count every track whose wire would come within the spacing rule of a strap, 0.072 um on M7 and
1.0 um beside the wide M8 and M9 straps.

Bump plan
---------

The bumps stand on a 50 um grid that starts 25 um in from the die's south-west corner, so the top has nine columns
of six sites. VDD and VSS alternate along every row and every column, like the squares of a chessboard, with VDD on
the south-west site, so each net has 27 bumps and at the workload a bump carries about 13 mA. The chip has not yet
given the pad size. We enter each bump as a 16 um square pad footprint, which feeds every M9 node of its net under
it. The estimate stops with an error when a pad covers no M9 strap of its net, as it does with a 1 um pad on this
mesh or with the checkerboard on the earlier mesh, which had each net's straps 100 um apart.

Grid-only estimate
------------------

The estimate that the design review asks for (DR-10) runs on the top after its power grid, with the lanes as placed
macros, and on the placed lane. Each lane instance at the top draws its 48.1 mW over its M6 pins, each context SRAM
draws 9 mW over its M4 pins, and the top's logic is spread over its taps, the only cells placed at that stage. In the
lane the logic is spread over the placed cells by area, and the lane is fed along its whole M6 pins, as the top's M7
straps will feed it. The layers have the kit's resistances, with M8 and M9 taken from its extraction rules because its
wire values leave them out. The script is ``scripts/ir_estimate.tcl``, and ``make ir-estimate`` runs it on both
levels. The run records Grid-only IR estimate of the first top floorplan and Dense top mesh give the inputs and
output of each grid.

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
     - 5.48
     - 0.78%
     - 2.0%
     - a tap in the logic channel of the west SRAM pair
   * - Top
     - VSS
     - 6.15
     - 0.88%
     - 2.0%
     - ``u_lane3``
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

Both levels meet their shares. The two levels together reach 1.16% against 2.4%, or 1.45% against 3% at 1.25 times
the power. The first top grid, with each net's M8 and M9 straps 100 um apart and single M7 straps over the lanes,
dropped 14.19% on VDD and 9.58% on VSS.

Where the top's drop lies
-------------------------

The same run was repeated with some layers given almost no resistance, and with other pad sizes.

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
   * - none (the grid as built, 16 um pads)
     - 0.78%
     - 0.88%
   * - M9 and its vias without resistance
     - 0.45%
     - 0.44%
   * - M8, M9 and their vias without resistance
     - 0.36%
     - 0.36%
   * - M7 and its vias without resistance
     - 0.44%
     - 0.41%
   * - M1 to M6 and their vias without resistance
     - 0.27%
     - 0.24%
   * - 6 um pads, one strap of the net under each
     - 1.22%
     - 1.36%
   * - 25 um pads
     - 0.62%
     - 0.64%

No single layer now carries most of the drop. The pad size counts, because a pad feeds only the straps under it, so
the chip's real pad size must replace the assumed 16 um. A pad of 6 um still meets the share. Without the second M7
strap over the lanes the same mesh gave 0.84% and 1.04%, and with it over the whole die 0.73% and 0.87%, so the
denser straps are kept where the current is and the strip keeps its tracks.

Limits of the estimate
----------------------

These figures are estimates. The power is the plan's upper estimate with no activity from a simulation, the SRAMs have
typical views only, and the logic's power follows cell area, so a lane's hash engines and AES core may draw more than
their area's share. The top's logic sits on its taps in lumps, and each lane is a uniform load on its M6 pins. The
bumps have no resistance of their own and the package is left out. The grid is the one built before placement, so
decaps and the top's final cell placement are not in it. The grid has not yet been routed around or checked for
design rules, although every strap width is one that the kit's width rules allow. The static IR check at both levels after routing, with the
workload's activity, replaces these figures.
