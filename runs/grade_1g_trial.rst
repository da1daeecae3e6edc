1 GHz grade trial
=================

The trial took release 1.1's RTL and flow to a 1,000 ps core period. Both levels were synthesized at 1,000 ps from
the current sources (release 1.1's function), placed on release 1.1's floorplans with scan flops, stitched chains,
5% on-chip variation, 35 ps of setup uncertainty and the SRAMs' 10% derate, and then taken through the clock tree and
routing by the same stages as release 1.1. Slacks below are the flow's own, at the slow corner, with placement
parasitics up to placement and extracted wires after routing. The sign-off figures of the result are in run record
1 GHz grade.

Starting point
--------------

At 1,176 ps release 1.1's lane held +78.9 ps at sign-off, on the hash round from ``u_hash0.logic_select[1]`` to
``u_hash0.working[159]``. The same netlist and layout at 1,000 ps would lose the 176 ps of period and miss by about
97 ps. That path starts on an RVT scan flop whose inverted output drives 47 loads through an inverter and a buffer,
then runs through five full adders and a carry chain of LVT AO and OA cells (1,026 ps from the clock pin). The top
held +137.1 ps at 1,176 ps and would miss by about 39 ps, at the cache's request register behind ``cm_req``.

First run: synthesis at 1,000 ps
--------------------------------

Synthesis at 1,000 ps gave 38,036 lane cells (release 1.1: 37,681) and 21,984 top cells (22,083), with nearly the
same area (lane 7,894 against 7,854 um2 with its SRAMs). The synthesis estimate met 1,000 ps in the lane and missed it
by 43 ps at the top, on the path from the core reset synchronizer through the reset gate of ``cm_req_valid``, which
the placed design then met.

.. list-table:: The first run of each level
   :header-rows: 1

   * - Stage
     - Lane
     - Top (release 1.1's lane views)
   * - placed, setup WNS in func and mbist
     - +69.3 ps (``u_aes.state[37]``, the AES round)
     - +29.1 ps (the lanes' ``scan_in`` ports in func), +64.9 ps at ``u_ctx_cache.request_head[90]``
   * - SLVT share at placement
     - 4.7% of cells
     - 4.0%
   * - routed, setup at SS and hold at FF
     - +43.0 ps, +11.9 ps
     - +16.1 ps, +13.2 ps (with the first run's lane)
   * - outline
     - 92.178 x 182.250 um
     - 444.798 x 296.730 um

Placement repair, which may use all three Vts, left the lane's worst paths on the AES round and the hash round
within 8 ps of each other, and the cache's request register 65 ps clear. Each level met 1,000 ps at routing in its
first run, so the lane's Vt mix, placement and sizing stayed those of release 1.1's flow, and no RTL change was made:
the report shows no path over an SRAM that the plan's register in the channel would shorten (DG-2).

The first run broke the slot. The lane's floorplan sizes its core from its cells at 54%, and the 40 um2 of new cells
grew the outline by 0.216 x 0.540 um. The top's outline follows from the lane row, so it grew too, and its pin placer
put 638 of the 639 pins elsewhere. The slot check found it.

Second run: release 1.1's outline and pins
------------------------------------------

The grade's lane settings now fix the outline at release 1.1's 91.962 x 181.710 um, and the grade's top places every
signal pin from the reference of release 1.1's final top (``releases/1.1_top_slot.txt``). The top's outline came out
at release 1.1's 443.934 x 296.190 um and all 639 pins equal release 1.1's on the placed top. The grade's top also
takes M7 straps three times as dense as the core's over the lane row (DG-1). Both levels were built with eight
threads.

.. list-table:: Second run
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - clock tree, setup at SS and hold at FF
     - +34.4 ps, +10.1 ps
     - +18.5 ps, hold not kept
   * - routed, setup at SS and hold at FF
     - +28.8 ps, +13.0 ps
     - +24.6 ps, +14.3 ps
   * - hold buffers
     - 727, 0.96% of cell area, none on an SRAM input
     - 1,853, 3.58%, none on an SRAM input
   * - cells by Vt on the routed lane (RVT, LVT, SLVT)
     - 34,708, 5,314, 1,056 (release 1.1: 37,092, 2,529, 1,273)
     -

The grade's lane closes with twice release 1.1's LVT cells and fewer SLVT cells than release 1.1, so the SLVT cap
and the lane's area budget (DG-3) keep nearly all their room.

Not run
-------

No second Vt recipe, placement of the engines or sizing change was tried, since the first run met the period at
both levels. The trial did not run the sign-off command; the whole runs of both levels follow in run record 1 GHz
grade.
