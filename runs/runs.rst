Runs
====

Each row is one run of the flow that decided something. Slack is setup slack at the slow corner (SS, 0.63 V,
100 C) in ``func``, with 5% on-chip variation, 35 ps of uncertainty and the SRAMs' 10% derate. At placement the
clocks are ideal and the parasitics are the placer's estimate. Hold, overflow and DRC figures need a clock tree and
routing. The records beside this table give the paths and the reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - lane
     - placement
     - -361
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - First synthesis of each level
   * - first synthesis
     - top
     - synthesis
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - First synthesis of each level
   * - trial placement, chains stitched
     - lane
     - detailed placement
     - +65.1
     - 0
     - not run
     - not run
     - not run
     - 5,855 plus 2,809 of SRAM
     - Trial placement of both levels
   * - trial placement, chains stitched
     - top
     - detailed placement
     - +89.4
     - 0
     - not run
     - not run
     - not run
     - 4,025 plus 77,974 of SRAM and lanes
     - Trial placement of both levels
   * - grid-only IR estimate, first top grid
     - both
     - power grid
     - not timed
     -
     -
     -
     -
     -
     - IR grid estimate (top 14.2%, lane 0.30%)
   * - grid-only IR estimate, dense top mesh
     - top
     - detailed placement
     - +91.6
     - 0
     - not run
     - not run
     - not run
     - as the trial placement
     - IR estimate with the dense mesh (top 0.78% and 0.88%)
   * - first route
     - lane
     - GDS
     - +75.4 (sign-off)
     - 0
     - +14.4 at FF
     - 0
     - 0 (router)
     - 5,843 plus 2,809 of SRAM
     - First route of the lane
   * - units steered
     - lane and top
     - detailed placement
     - +66.0 and +104.2
     - 0
     - not run
     - 0 (global route)
     - not run
     - top 4,300
     - Units steered to the plan's floorplan
   * - first routes, runs A to D
     - top
     - detailed route
     - -58.7 (A, global route) to +38.6 (D)
     - -192.8 (A) to 0 (D)
     - +14.2 at FF (D)
     - 0 after rounds
     - 8,839 (B) to 0 (D)
     - 4,354 (D, global route)
     - First routes of the top
   * - ECO of the slew misses
     - top
     - GDS
     - +73.6
     - 0
     - +14.2 at FF
     - 0
     - 0 (router)
     - as run D with 5 buffers and 23 larger drivers
     - First routes of the top
   * - whole sign-off run
     - lane
     - GDS
     - +42.3 (sign-off)
     - 0
     - +15.7 at FF
     - 0
     - 0 (sign-off)
     - 5,906 plus 2,809 of SRAM
     - ``runs/signoff_lane.txt``, SIGNOFF PASS
   * - project checks on the final layouts
     - both
     - GDS
     - +42.3 (flat)
     - 0
     - +14.2 at FF (flat)
     -
     -
     -
     - Project checks on the final layouts
   * - whole sign-off run
     - top
     - GDS
     - +86.7 (sign-off)
     - 0
     - +14.2 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,470 plus SRAMs and lanes
     - ``runs/signoff_top.txt``, SIGNOFF OPEN: five slew misses and the lane period goal
   * - strip channels, routed
     - top
     - GDS
     - +77.7 (sign-off)
     - 0
     - +11.9 at FF (sign-off)
     - 0
     - 0 (router)
     - 4,389 plus SRAMs and lanes
     - Strip channels: no slew miss in any mode, 424,334 um of wire against 565,213
   * - clean make signoff
     - lane
     - GDS
     - +78.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,916 plus 2,809 of SRAM
     - Clean sign-off run, SIGNOFF PASS
   * - clean make signoff
     - top
     - GDS
     - +139.9 (sign-off)
     - 0
     - +15.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,297 plus SRAMs and lanes
     - Clean sign-off run, SIGNOFF PASS
   * - release make signoff (``--release``)
     - lane
     - GDS
     - +78.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 (sign-off, 38 windows; 82 with seeds 2 and 3)
     - 5,916 plus 2,809 of SRAM
     - Release 1.0, SIGNOFF PASS with the release bars
   * - release make signoff (``--release``)
     - top
     - GDS
     - +139.9 (sign-off)
     - 0
     - +15.5 at FF
     - 0
     - 0 (sign-off, 270 windows; 499 with seeds 2 and 3)
     - 4,297 plus SRAMs and lanes
     - Release 1.0, SIGNOFF PASS with the release bars
   * - SRAM hold ECO (release 1.1), sign-off
     - lane
     - GDS, ECO on release 1.0's final lane
     - +78.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,917 plus 2,809 of SRAM; 9 cells added, 15 nets rerouted
     - SRAM hold ECO, SIGNOFF PASS
   * - SRAM hold ECO (release 1.1), sign-off
     - top
     - GDS, ECO on release 1.0's final top
     - +137.1 (sign-off)
     - 0
     - +15.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,297 plus SRAMs and lanes; 9 cells added, 18 nets rerouted
     - SRAM hold ECO, SIGNOFF PASS
   * - release 1.1 make signoff (``--release``)
     - lane
     - GDS, release 1.0 rebuilt and the ECO applied
     - +78.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,917 plus 2,809 of SRAM
     - Release 1.1, SIGNOFF PASS with the release bars
   * - release 1.1 make signoff (``--release``)
     - top
     - GDS, release 1.0 rebuilt and the ECO applied
     - +137.1 (sign-off)
     - 0
     - +15.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,297 plus SRAMs and lanes
     - Release 1.1, SIGNOFF PASS with the release bars
   * - 1 GHz grade trial, first run
     - lane
     - GDS
     - +43.0
     - 0
     - +11.9 at FF
     - 0
     - not kept
     - not kept
     - 1 GHz grade trial, outline grown by 0.216 x 0.540 um
   * - 1 GHz grade trial, first run
     - top
     - GDS
     - +16.1
     - 0
     - +13.2 at FF
     - 0
     - not kept
     - not kept
     - 1 GHz grade trial, 638 of 639 pins moved
   * - 1 GHz grade trial, second run (release 1.1's outline and pins)
     - lane
     - GDS
     - +28.8
     - 0
     - +13.0 at FF
     - 0
     - 0 (router)
     - 5,937 plus 2,809 of SRAM
     - 1 GHz grade trial
   * - 1 GHz grade trial, second run (release 1.1's outline and pins)
     - top
     - GDS
     - +24.6
     - 0
     - +14.3 at FF
     - 0
     - 0 (router)
     - 4,359 plus SRAMs and lanes
     - 1 GHz grade trial
   * - 1 GHz grade, sign-off
     - lane
     - GDS
     - +38.8 (sign-off)
     - 0
     - +12.9 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,937 plus 2,809 of SRAM
     - 1 GHz grade, SIGNOFF PASS
   * - 1 GHz grade, sign-off, first top layout
     - top
     - GDS
     - +18.6 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,359 plus SRAMs and lanes
     - 1 GHz grade, SIGNOFF PASS; slot check failed, mean ``clk`` arrival 25.3 ps early at SS
   * - 1 GHz grade, sign-off, second top layout (clock root buffer)
     - top
     - GDS
     - +20.1 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,358 plus SRAMs and lanes
     - 1 GHz grade, SIGNOFF FAIL on the levels check in its first run (the lane's GDS written anew), SIGNOFF
       PASS in its second
   * - release 1.2 make signoff (``--release``)
     - lane
     - GDS, the 1 GHz grade
     - +38.8 (sign-off)
     - 0
     - +12.9 at FF
     - 0
     - 0 (sign-off, 38 windows; 84 with seeds 2 and 3 on the same GDS)
     - 5,937 plus 2,809 of SRAM
     - Release 1.2, SIGNOFF PASS with the release bars
   * - release 1.2 make signoff (``--release``)
     - top
     - GDS, the 1 GHz grade
     - +20.1 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 (sign-off, 270 windows; 507 with seeds 2 and 3 on the same GDS)
     - 4,358 plus SRAMs and lanes
     - Release 1.2, SIGNOFF PASS with the release bars
   * - release 1.1 make signoff (``--release``) at commit e46a5e4
     - lane
     - GDS, release 1.0 rebuilt and the ECO applied
     - +78.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,917 plus 2,809 of SRAM
     - Release runs after release 1.2, SIGNOFF PASS with the release bars, figures equal
       to the release's own run
   * - release 1.1 make signoff (``--release``) at commit e46a5e4
     - top
     - GDS, release 1.0 rebuilt and the ECO applied
     - +137.1 (sign-off)
     - 0
     - +15.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,297 plus SRAMs and lanes
     - Release runs after release 1.2, SIGNOFF PASS with the release bars, figures equal
       to the release's own run
   * - release 1.0 make signoff (``--release``) at commit e46a5e4
     - lane
     - GDS
     - +78.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,916 plus 2,809 of SRAM
     - Release runs after release 1.2, SIGNOFF PASS with the release bars, figures equal
       to the release's own run
   * - release 1.0 make signoff (``--release``) at commit e46a5e4
     - top
     - GDS
     - +139.9 (sign-off)
     - 0
     - +15.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,297 plus SRAMs and lanes
     - Release runs after release 1.2, SIGNOFF PASS with the release bars, figures equal
       to the release's own run
   * - release 1.2 make signoff (``--release``) at commit 2ec9c84
     - lane
     - GDS, the 1 GHz grade
     - +38.8 (sign-off)
     - 0
     - +12.9 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,937 plus 2,809 of SRAM
     - Release runs after release 1.2, SIGNOFF PASS with the release bars, figures equal to the release's own run
   * - release 1.2 make signoff (``--release``) at commit 2ec9c84
     - top
     - GDS, the 1 GHz grade
     - +20.1 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,358 plus SRAMs and lanes
     - Release runs after release 1.2, SIGNOFF PASS with the release bars, figures equal to the release's own run
   * - tapeout base, first candidate (sign-off)
     - lane
     - GDS
     - +8.7 (sign-off)
     - 0
     - +10.7 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 6,018 plus 2,809 of SRAM
     - Release 1.3 tapeout base, SIGNOFF FAIL on the IR check (0.272% against 0.26%)
   * - tapeout base, signed-off layout (``make signoff RELEASE=1.3``)
     - lane
     - GDS
     - +48.7 (sign-off)
     - 0
     - +13.2 at FF
     - 0
     - 0 (sign-off, 38 windows; 93 with seeds 2 to 4 on the same GDS)
     - 5,994 plus 2,809 of SRAM
     - Release 1.3 tapeout base, SIGNOFF PASS
   * - tapeout base, signed-off layout (``make signoff RELEASE=1.3``)
     - top
     - GDS
     - +25.2 (sign-off)
     - 0
     - +6.9 at FF
     - 0
     - 0 (sign-off, 270 windows; 588 with seeds 2 to 4 on the same GDS)
     - 4,600 plus SRAMs and lanes
     - Release 1.3 tapeout base, SIGNOFF PASS
   * - tapeout base with the repairs, first top (``make signoff RELEASE=1.3``)
     - top
     - GDS
     - +49.4 (sign-off)
     - 0
     - +7.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,398 plus SRAMs and lanes
     - Release 1.3 base: three repairs, SIGNOFF PASS; flat timing's SRAM stress case at 1.60 failed (-19.7 ps)
   * - tapeout base with the repairs, signed-off layout (``make signoff RELEASE=1.3``)
     - lane
     - GDS
     - +48.7 (sign-off)
     - 0
     - +13.2 at FF
     - 0
     - 0 (sign-off, 38 windows; 93 with seeds 2 to 4 on the same GDS)
     - 5,994 plus 2,809 of SRAM
     - Release 1.3 base: three repairs, SIGNOFF PASS
   * - tapeout base with the repairs, signed-off layout (``make signoff RELEASE=1.3``)
     - top
     - GDS
     - +49.4 (sign-off)
     - 0
     - +7.5 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,398 plus SRAMs and lanes
     - Release 1.3 base: three repairs, SIGNOFF PASS, every project check passed
   * - stop with interleaved lanes, first top (``signoff run --only parasitics,slack``)
     - top
     - GDS
     - +1.2 (sign-off)
     - 0
     - +9.9 at FF
     - 0
     - not run
     - 4,448 plus SRAMs and lanes
     - Release 1.3 base: stop with interleaved lanes; flat timing missed setup at SS (-16.0 ps)
   * - stop with interleaved lanes, lane unchanged (``make signoff RELEASE=1.3``)
     - lane
     - GDS
     - +48.7 (sign-off)
     - 0
     - +13.2 at FF
     - 0
     - 0 (sign-off, 38 windows)
     - 5,994 plus 2,809 of SRAM
     - Release 1.3 base: stop with interleaved lanes, SIGNOFF PASS
   * - stop with interleaved lanes, ECO margin of 30 ps (``make signoff RELEASE=1.3``)
     - top
     - GDS
     - +30.0 (sign-off)
     - 0
     - +9.9 at FF
     - 0
     - 0 (sign-off, 270 windows)
     - 4,442 plus SRAMs and lanes
     - Release 1.3 base: stop with interleaved lanes, SIGNOFF PASS, every project check passed
