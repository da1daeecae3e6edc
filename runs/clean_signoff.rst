Clean sign-off run
==================

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran on a fresh clone of commit a296040, with ``build/`` a link to an empty
folder, an empty HOME and only PATH, PDK_ROOT and FLOW_HOME in the environment. It started at 08:59 UTC on
2026-12-26 and exited 0 after 127 minutes 59 seconds (641 minutes of CPU). It rebuilt both levels from the RTL to
GDS, ran the whole ``signoff run`` on the lane and then on the top, each with ``--record``, ran the project's checks
on the final layouts and built the hand-off views.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Level
     - Verdict
     - Main figures
   * - Lane
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - setup +78.9 ps (func, SS), hold +11.0 ps (FF), worst slew 224 ps, IR drop 0.205% (VDD) and 0.208% (VSS)
       against 0.4%, 41.7 mW at the workload, DRC clean on 38 of 190 windows, line and branch coverage 99.9%,
       mutants 27 of 30 and 19 of 20
   * - Top
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - setup +139.9 ps (func and mbist, SS), hold +15.5 ps (FF, every mode), worst slew 230 ps, IR drop 1.746%
       (VDD) and 1.633% (VSS) against 2.0%, 222.3 mW at the workload, DRC clean on 270 of 1,350 windows, line and
       branch coverage 99.7%, mutants 28 of 30 and 18 of 20, the goals met (lane period 16,791 cycles against
       17,200, die area 131,489 um2 against 131,490)

The whole output of each sign-off run is in ``runs/signoff_lane.txt`` and ``runs/signoff_top.txt``, and their
figures in ``runs/signoff.csv``. Excerpts of the top's run::

    PASS  electrical   25 of 25 items passed, 1247 s
    PASS  slack        84 of 84 items passed, 1249 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  crossings    15 of 15 items passed, 1053 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tlsrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``record`` check reads "figures were written to runs/signoff.csv, not compared" in a run with ``--record``, so it
is not applicable in this run. ``signoff/pending`` holds no row.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing, every mode at SS and FF (``make flat-timing``)
     - pass: worst setup +74.0 ps at SS inside lane 0, hold +11.0 ps at FF; across the lanes' edges setup +137.5 ps
       and hold +105.6 ps at SS, hold +52.1 ps at FF
   * - MBIST through the TAP on the routed netlists (``make gate-mbist``)
     - pass: 2,789 cycles from the start request to done, 2,561 cycles of March on each SRAM, all 20 started within
       1 cycle; a stuck-at fault in u_lane1.u_stage_hi.u_ram and one in u_ctx_cache.u_ctx3.u_ram found and located
   * - TAP and four-state reset check on the routed netlists (``make gate-tap gate-xcheck``)
     - pass
   * - Final layout check (``make check-layout``)
     - all targets met: lane utilization 54.5%, SLVT 3.11% of cells (1.89% of area) in the lane and 2.17% (1.47%) at
       the top, hold buffers 1.18% and 2.94% of cell area with none on an SRAM input, channels, keep-out, pin sides,
       orientation and the units' places
   * - IR sum of both levels (``make ir-sum``)
     - pass: VDD 1.951% and VSS 1.841% against 2.4%, 2.439% and 2.301% at 1.25 times the power against 3%, with
       the plan's bumps
   * - Scan shift through every chain of the routed netlists (``make scan-shift SCAN_STAGE=final``)
     - pass: lane 4 chains of 1,721 flops, top 16 chains of 2,087 to 2,088 flops (0.05%), every cell in the order of
       the chain order files
   * - Hand-off views (``make views``)
     - built for both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode, chain order)

The shift check made make run both levels' ECO stages again, since an ECO stage that changes nothing copied the
routed database with its time. Each found nothing to repair and copied it again, and the final databases and files
kept their times and content. Commit 397e15f gives the copy its own time.

Lockup latches
--------------

``make lockup-hold`` came in after this run's commit (commit 275e372) and ran afterwards on this run's layouts,
parasitics and chain order files. All 37 lockup latches (21 in the top, 4 in each lane) are timed for hold in
``scan_shift`` and ``scan_capture``, 10 of them between ``clk`` and ``ring_clk``. The worst is +72.7 ps at SS and
+28.8 ps at FF (``scan_lockup_0_0``, the path into the latch from the top to lane 0); of the ring and core latches
+31.2 ps at FF (``scan_lockup_4_4``). The path out of a latch, which opens on the falling edge, has about 5 ns. One
such path at FF in ``scan_shift``::

    Startpoint: scan_lockup_4_4 (negative level-sensitive latch clocked by clk)
    Endpoint: u_ring_node.snapshot[35]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                  5000.0 5000.0   clock clk (fall edge)
              ... nine clock tree buffers ...
              7.4    0.2 5230.9 v scan_lockup_4_4/CLK (DLLx1_ASAP7_75t_R)
       1.8   13.7   31.6 5262.5 v scan_lockup_4_4/Q (DLLx1_ASAP7_75t_R)
             13.8    0.4 5262.9 v u_ring_node.snapshot[35]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                     0.0    0.0   clock ring_clk (rise edge)
              ... three clock tree buffers ...
             15.2    2.1  123.9 ^ u_ring_node.snapshot[35]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                     8.0  131.9   clock uncertainty
                     6.8  138.7   library hold time
                         5124.2   slack (MET)

Pictures
--------

``make pictures pictures-final`` drew the pictures in ``runs/pictures`` from this run's databases:
``top_routed.png`` and ``lane_routed.png`` (routed levels), ``top_units.png`` and ``lane_units.png`` (units of the
placed levels), ``top_placed.png``.
