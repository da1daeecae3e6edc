Dense top mesh
==============

The grid-only estimate of the first top floorplan (run record Grid-only IR estimate of the first top floorplan)
found the top's grid at 14.19% on VDD and 9.58% on VSS against its 2.0% share, because each net's M8 and M9 straps
were 100 um apart and the current ran on M7 and M8 between them. This run replaces that grid in the flow and checks
the result on the same floorplan, with the same power and the same estimate.

The new grid has 2.0 um M8 and M9 straps with each net every 10 um, laid out from the 50 um bump pitch so that
every bump site's centre line lies midway between a VDD and a VSS strap. The bumps stand in a checkerboard, VDD and
VSS alternating along rows and columns, and each is a 16 um pad over two M9 straps of its net. The M7 straps stay
at 0.544 um every 5.4 um over the strip and the channels, and get a second strap of each net midway over the lanes.
The power plan (section Grids) gives the layout and the tracks that it takes.

An earlier trial had reached 1.32% and 1.50% with M7 straps 1.088 um wide over the whole die. That width is not in
the kit's M7 width table, and it takes about half of the M7 tracks in the strip, where the top routes. Two straps
of 0.544 um put the same metal on M7 where it is needed. The trial's bumps also sat on one VDD strap but two VSS
straps, and centring the sites between the nets' straps gave each pad two straps of its own net.

The run built the lane and the top from commit c37f885's scripts with the new ``flow/tlsrx_top/power.tcl`` and
``scripts/ir_estimate.tcl``, in a build folder of its own, through ``make place-top ir-estimate``. The top's
estimate printed::

    Power: 250.0 mW over 5140 placed cells and 8 macros
    Bumps: 27 on VDD, pad 16.0 um, at least 2 M9 straps of the net under each
    Bumps: 27 on VSS, pad 16.0 um, at least 2 M9 straps of the net under each
    Drop: VDD worst 5.48 mV, 0.78% of 0.70 V, at PHY_EDGE_ROW_852_2_Right_1388, share 2.0% met
    Drop: VSS worst 6.15 mV, 0.88% of 0.70 V, at u_lane3, share 2.0% met

The placed top passed its stage checks::

    Check: every endpoint is constrained
    Check: 8 macros fixed inside the core and apart
    Check: every supply pin is on its net and both grids are connected

and ``make check-floorplan`` met every target, the keep-out among them (blocked on M1 to M7 and empty).

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - Dense mesh
   * - Top drop, VDD
     - 14.19%
     - 0.78%
   * - Top drop, VSS
     - 9.58%
     - 0.88%
   * - Lane drop, VDD and VSS (its grid is unchanged)
     - 0.30%, 0.28%
     - 0.30%, 0.28%
   * - Top and lane together, worst rail
     - 14.49%
     - 1.16%
   * - Bumps, VDD and VSS
     - 24, 30, by column
     - 27, 27, checkerboard
   * - M7 tracks taken, strip and over the lanes
     - 26.3%, 26.5%
     - 26.3%, 53.3%
   * - M8 and M9 metal
     - 3.2% (M9), 3.4% (M8)
     - 40.1%
   * - Setup WNS at placement, ``func`` and ``mbist``
     - +89.4 ps
     - +91.6 ps
   * - Setup TNS at placement
     - 0
     - 0
   * - Top cell area at placement
     - 4,025.2 um2
     - 4,024.3 um2

The variants below ran on the same floorplan with the same estimate and 16 um pads. They are not in the flow.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
   * - 0.544 um every 5.4 um over the whole die
     - 0.84%
     - 1.04%
   * - as above, and every 2.7 um over the lanes (the flow's grid)
     - 0.78%
     - 0.88%
   * - 0.544 um every 2.7 um over the whole die
     - 0.73%
     - 0.87%

On the flow's grid, 6 um pads gave 1.22% and 1.36%, and 25 um pads 0.62% and 0.64%. With 1 um pads the estimate
stopped, as it should, with ``no VDD M9 strap under the bump at 25.00 25.00``, and it stopped with the same error on
the first grid, whose straps cannot take a checkerboard.

The grid has not been routed, so the router's design rule check and the cut rules of the wide M8 straps are
unchecked, and the top's signal routing on M7 has not been tried against the denser lane straps. The sign-off
configuration's feed points were not changed in this run. The figures remain grid-only estimates with the limits
listed in the power plan.
