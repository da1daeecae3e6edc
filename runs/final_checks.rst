Project checks on the final layouts
===================================

These runs take the final layouts of commit 0de7304: the lane of commit fe44cc3's grid and the top after its ECO
stage. Each is a target of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make flat-timing``), every mode at SS and FF, each lane's parasitics read under its instance
     - pass. Worst setup +42.3 ps at SS inside ``u_lane2``, hold +39.8 ps at SS and +14.2 ps at FF in the top's
       dispatcher; paths across a lane's edge +139.6 ps setup and +105.9 ps hold at SS; hold inside the lanes the
       same as in the lane's own sign-off (+44.1 ps at SS, +15.7 ps at FF). Both corners took 2 minutes 19 seconds.
       The lines are in ``runs/flat_timing.txt``.
   * - MBIST through the TAP on the routed netlists (``make gate-mbist``)
     - pass. All 20 SRAMs start within one cycle and run 2,561 cycles; 2,789 cycles from the start's Update-DR to
       the status read that shows done. A stuck-at bit in ``u_lane1.u_stage_hi.u_ram`` and one in
       ``u_ctx_cache.u_ctx3.u_ram`` each read fail with the fail map naming that SRAM.
   * - TAP on the routed netlists (``make gate-tap``)
     - pass: IDCODE, BYPASS, the instruction register and the MBIST control and status registers
   * - Four-state reset check on the routed netlists (``make gate-xcheck``)
     - pass: no control output unknown after reset, with the SRAM models starting at X
   * - Scan shift on the routed netlists (``make scan-shift SCAN_STAGE=final``)
     - pass: 4 chains of 1,721 flops in the lane and 16 of 2,071 to 2,072 in the block, a flush and a walking
       pattern through each
   * - Final layout check (``make check-layout``)
     - pass at both levels. Lane: SLVT 1.29% of cells (0.63% of area), 953 hold buffers (1.32% of cell area, none
       on an SRAM input), 54.4% utilization of its 89.8 x 179.6 um core. Top: SLVT 1.94% (1.32%), 1,884 hold buffers
       (3.63%), 4 of them on SRAM input nets (0.29 um2); channels of 9.99 um between the lanes; halos, pin sides,
       keep-out and macro orientation as the plan gives them.

The four hold buffers on context SRAM inputs are the only ones at either level. The hold repair at global routing
added them, with the SRAM clock pins 35 to 50 ps ahead of the registers' mean arrival; which inputs they serve and
why those four fell short was not looked into.
