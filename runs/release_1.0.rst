Release 1.0
===========

This record holds the runs of the hand-off and release: the clock insertion delays and the pin positions of the
layout of the clean sign-off run, the DRC runs with further seeds, and the release run.

Clock insertion delays and pins
-------------------------------

``make clock-latency THREADS=2`` ran on the routed top of the clean sign-off run at commit a296040 (run record Clean
sign-off run), with the parasitics that its whole sign-off run of the top extracted and the lanes' Liberty views of
that run, at SS and FF in each of the four modes. Both corners passed, in 13 and 14 s. The four modes gave the same
figures. The integration notes, section Clocks, give the table. At SS in ``func``::

    clock     sinks                          count       min      mean       max
    clk       top registers                   5674     362.4     385.7     432.8
    clk       context SRAM clock pins            4     314.0     322.5     331.2
    clk       lane clock pins                    4     155.7     160.3     164.1
    clk       lane registers (Liberty)           4     324.5         -     419.1
    ring_clk  top registers                    212     184.5     188.3     193.5
    jtag_tck  top registers                     75     139.4     142.8     151.3

At FF the same rows read 213.8/228.8/257.8, 188.0/192.5/195.7, 91.2/93.6/97.7, 203.7 to 263.2, 113.2/116.0/120.7
and 82.0/84.9/87.5 ps.

``make pin-table`` on the final DEF of the same top::

    group      edge   layer  pins  span along the edge (um)
    tx         east   M4      132  y 184.24 to 205.16
    scan       north  M5       33  x 57.90 to 103.88
    jtag       north  M5        5  x 103.98 to 104.36
    cm_rsp     north  M5      131  x 210.06 to 261.61
    test_mode  north  M5        1  x 219.66 to 219.66
    rst_n      north  M5        1  x 221.20 to 221.20
    clk        north  M5        1  x 226.96 to 226.96
    cm_req     north  M5      101  x 228.11 to 267.76
    ring       south  M5      100  x 233.96 to 243.85
    rx         west   M4      132  y 194.70 to 207.28

The integration notes gave pin spans from the layout of commit 080babc until this run. The strip's replanning had
moved the ``rx`` pins 26 um south on the west edge, the ``tx`` pins' north end 4 um south, and the north edge's
``test_mode``, ``rst_n``, ``clk`` and ``cm_*`` pins by up to 16 um; the notes had said that no pin group moved,
which was wrong.

DRC with further seeds
----------------------

The drc check draws a sample of the die's 10 um windows: 38 of 190 at the lane and 270 of 1,350 at the top. On the
final GDS of each level of the clean sign-off run it ran again with ``--seed 2`` and ``--seed 3`` (``signoff run
signoff/NAME.toml --only drc --seed N -j 6``, each into a folder of its own). ``scripts/drc_windows.py`` lists the
windows that each run drew, read from the clipped GDS of each window, and the markers that each run kept; every
kept marker lies in a rule that stock blocks break too, which the check counts but does not judge.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 46

   * - Level
     - Run
     - Verdict of drc
     - Windows
     - Kept markers (stock rules)
   * - Lane
     - clean sign-off run (default seed)
     - pass, 0 violations, 2,003 s
     - 38 of 190
     - 26,770: V4.M5.AUX.2 8,984, V5.M6.AUX.2 6,233, V2.M3.AUX.2 4,492, M1.S.2 2,500, LIG.S.4-5 2,497, M4.S.5 1,694,
       M5.S.5 290, M4.S.3 42, M4.S.4 38
   * - Lane
     - ``--seed 2``
     - pass, 0 violations, 1,368 s
     - 38 of 190
     - 26,316: V4.M5.AUX.2 8,942, V5.M6.AUX.2 6,672, V2.M3.AUX.2 4,471, LIG.S.4-5 2,066, M1.S.2 2,065, M4.S.5 1,722,
       M5.S.5 294, M4.S.3 37, M4.S.4 25, GATE.S.1 22
   * - Lane
     - ``--seed 3``
     - pass, 0 violations, 1,410 s
     - 38 of 190
     - 27,408: V4.M5.AUX.2 9,016, V5.M6.AUX.2 7,260, V2.M3.AUX.2 4,431, LIG.S.4-5 2,240, M1.S.2 2,235, M4.S.5 1,769,
       M5.S.5 401, M4.S.3 30, M4.S.4 26

   * - Top
     - clean sign-off run (default seed)
     - pass, 0 violations, 3,779 s
     - 270 of 1,350
     - 336,020: V7.M8.AUX.2 227,242, V4.M5.AUX.2 39,883, V5.M6.AUX.2 19,637, V2.M3.AUX.2 16,400, V6.M7.AUX.2
       12,661, LIG.S.4-5 8,065, M1.S.2 8,052, M4.S.5 2,667, M5.S.5 722, GATE.S.1 286, V1.S.4 136, V0.S.1 74,
       LIG.SDT.S.8 67, M4.S.3 56, M4.S.4 40, LIG.LISD.S.7 32
   * - Top
     - ``--seed 2``
     - pass, 0 violations, 3,009 s
     - 270 of 1,350
     - 327,546: V7.M8.AUX.2 220,401, V4.M5.AUX.2 39,068, V5.M6.AUX.2 18,861, V2.M3.AUX.2 16,753, V6.M7.AUX.2
       12,067, LIG.S.4-5 8,301, M1.S.2 8,302, M4.S.5 2,199, M5.S.5 610, GATE.S.1 517, V1.S.4 146, V0.S.1 80,
       LIG.SDT.S.8 71, M4.S.3 80, M4.S.4 54, LIG.LISD.S.7 36
   * - Top
     - ``--seed 3``
     - pass, 0 violations, 3,074 s
     - 270 of 1,350
     - 339,217: V7.M8.AUX.2 226,745, V4.M5.AUX.2 40,428, V5.M6.AUX.2 20,044, V2.M3.AUX.2 17,503, V6.M7.AUX.2
       12,642, LIG.S.4-5 8,792, M1.S.2 8,774, M4.S.5 2,780, M5.S.5 728, GATE.S.1 407, V1.S.4 117, V0.S.1 62,
       LIG.SDT.S.8 57, M4.S.3 68, M4.S.4 42, LIG.LISD.S.7 28

Every run also found every wire, via and pin of the database in the GDS and no cell that differed from it. The
three lane runs drew 82 distinct windows of the 190 together, and the three top runs 499 of the 1,350 (37%). The
draws overlap more than independent samples would: the top's runs shared 139 to 149 windows pair by pair, where
about 54 would be expected, so further seeds add fewer new windows than their count. The window lists are in
``runs/drc_windows_lane.txt`` and ``runs/drc_windows_top.txt``. A window is known there by the centre of its cut
box. Boxes at the edge of an SRAM reach up to 40 um across, for a cause not looked into, so a box marks the
window's place and not its exact size. Two thirds of the top's windows were not checked by any run.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` ran on a fresh clone of the release commit
35fbae0, with ``build/`` a link to an empty folder, an empty HOME and only PATH, PDK_ROOT and FLOW_HOME in the
environment. It started at 12:26 UTC on 2026-12-26 and exited 0 after 119 minutes 59 seconds (604 minutes of CPU),
while the top's DRC runs with further seeds and a trial of CI shared the machine for its first hour. It rebuilt both
levels from the RTL to GDS, ran the whole ``signoff run`` with ``--release`` on the lane and then on the top, built
the hand-off views and ran every project check on the final layouts. Without ``--record``, each sign-off run's
record check compared its figures with ``runs/signoff.csv`` as committed from the clean run.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Level
     - Verdict
     - Figures
   * - Lane
     - SIGNOFF PASS with the release bars, 29 checks passed, 5 not applicable
     - record 19 of 19 items passed; setup +78.9 ps (SS), hold +11.0 ps (FF), power 41.65 mW, wire 294,192 um,
       37,788 cells at synthesis, 56,558 timed endpoints
   * - Top
     - SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable
     - record 20 of 20 items passed; setup +139.9 ps (SS), hold +15.5 ps (FF), power 222.26 mW, IR drop 1.746% on
       VDD, wire 418,086 um, 22,034 cells at synthesis, 55,218 timed endpoints, DRC 0 violations on 270 windows, the
       goals met

Every figure of ``runs/signoff.csv`` came out equal to the clean run's at the file's precision, at both levels. The
final DEF of the top is the same file as the clean run's, and ``scripts/gds_same.py`` found the final GDS of each
level the same layout as the clean run's, shape by shape, so the DRC runs with further seeds above ran on the
release's GDS. The sign-off command's output is in ``runs/release_signoff_lane.txt`` and
``runs/release_signoff_top.txt``. Excerpt of the top's run::

    PASS  slack        84 of 84 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1895 s
    PASS  drc          3 of 3 items passed, 3569 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tlsrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks in the same run printed the same lines as in the clean run, but for their times and paths
(``make lockup-hold``, which the clean run did not include, gave the figures that it gave on the clean run's
layouts):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Views (``make views``)
     - built for both levels; the views' own timing of each mode reads top setup +135.4 ps at SS, hold +15.5 ps at
       FF, lane +74.0 ps and +11.0 ps
   * - Flat timing (``make flat-timing``)
     - pass: setup +74.0 ps at SS inside lane 0, hold +11.0 ps at FF; scan modes +4,549.5 ps at SS
   * - Lockup latches (``make lockup-hold``)
     - pass: 37 of 37 timed, 10 between ``clk`` and ``ring_clk``, worst +72.7 ps at SS and +28.8 ps at FF
   * - MBIST, TAP, four-state reset (``make gate-mbist gate-tap gate-xcheck``)
     - pass: 2,789 cycles, faults in ``u_lane1.u_stage_hi.u_ram`` and ``u_ctx_cache.u_ctx3.u_ram`` found and located
   * - Final layout check (``make check-layout``)
     - pass: lane utilization 54.5%, SLVT 2.17% of the top's cells, hold buffers 2.94% at the top with none on an
       SRAM input
   * - IR sum (``make ir-sum``)
     - pass: 1.951% (VDD) and 1.841% (VSS), 2.439% and 2.301% at 1.25 times the power
   * - Scan shift (``make scan-shift SCAN_STAGE=final``)
     - pass: 4 lane chains and 16 top chains, every cell in the order of the chain order files

Flat timing at TT
-----------------

Flat timing had run at SS and FF only. ``make flat-timing FLAT_CORNERS=TT`` ran afterwards on the release run's
layouts and the TT parasitics that its sign-off runs extracted, in 90 s, and passed in every mode: setup +232.3 ps
(``func`` and ``mbist``, at ``u_ctx_cache.request_head[11]``) and +4,687.4 ps (scan modes), hold +23.7 ps (inside
lane 1, 3.2 ps better than the lane's own sign-off at TT); across the lanes' edges setup +275.4 ps and hold +73.1 ps.
``make flat-timing`` now runs SS, TT and FF.
