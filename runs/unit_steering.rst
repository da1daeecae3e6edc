Units steered to the plan's floorplan
=====================================

The run was made from commit ac7faff, seed 1, and its pictures come from ``make pictures`` on it. Before it, the
placer put the units wherever timing led: the lane's AES core sat below the SRAM columns instead of between them,
and the top's dispatcher sat in the middle of the strip, with 31% of the band under the SRAMs taken by cells.

Each unit now gets a placement region sized from its cells' area, found by instance-name prefix. Synthesis keeps
names only on registers, so a gate joins a unit when every register that it reaches belongs to that unit, which
assigns 95% of the lane's cell area. Global placement runs without its routability mode, which spread the AES and
hash cells thin and cost the lane 35 to 55 ps, and repairs setup to 60 ps before the regions are removed for
detailed placement. Keeping the regions through legalization moved cells up to 42 um and lost 55 ps.

.. list-table:: Placement at SS, seed 1
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - setup WNS, func
     - +65.1 ps
     - +66.0 ps
     - +89.4 ps
     - +104.2 ps
   * - setup WNS, mbist
     - +65.1 ps
     - +66.0 ps
     - +89.4 ps
     - +80.3 ps
   * - utilization
     - 53.8%
     - 53.8%
     - 65.9%
     - 66.1%

Placement slack moves by about 20 ps between seeds (lane 61.8 to 75.7 ps, top 104 to 130 ps over four seeds), so a
single run decides little. Without the added repair the regions cost the lane about 24 ps over seven seeds. The
dispatcher and merger at the two ends of the strip raise the top's buffers from 3,272 to 5,415 and its global-route
wire from 441,000 to 854,000 um. Only the dispatcher's receive stage stands beside the ``rx_`` pins. With the whole
dispatcher at the west edge, the one-cycle lookup path through the cache's tag compare missed by 19 ps. The top's
mbist slack fell by 9 ps because the repair looks at func alone. The floorplan check now fails when a unit's
centroid leaves its planned area, and it failed on the unsteered placements (once on the lane, five times on the top).

The lane routed from this placement with no router violations and +44.4 ps of setup by the flow's own figures,
against +65.1 ps from the earlier placement in the first route of the lane. No sign-off run has read it yet.
