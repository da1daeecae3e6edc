1 GHz grade
===========

The grade's lane and top were built to GDS at eight threads from the sources, constraints and flow of the commit
that adds this record, the lane first and the top with the lane's abstract and Liberty views. Each level then took
whole runs of the sign-off command on its grade configuration (``signoff run signoff/tlsrx_lane_1g.toml -j 8
--record`` and the same for the top), and every project check ran on the grade's layouts with ``GRADE=1g``. The
trial that led here is in run record 1 GHz grade trial.

The top took three runs. Its first layout ended in SIGNOFF PASS (29 checks) but failed the slot check, because its
clock tree came out 25 ps faster than release 1.1's (section Slot). The fix to the clock tree stage made make rebuild
the lane from its tree stage as well. The lane's DEF came out the same, but its GDS was written anew with another
checksum, so the first sign-off run of the second top failed the levels check: no run of the lane had judged that
GDS, and the top's power and IR checks counted the lanes without their own run's power. The lane's run was
repeated on the new GDS, with the same figures, and the third run of the top ended in SIGNOFF PASS with 29 checks
passed.

Sign-off figures
----------------

Release 1.1's figures are those of its ECO sign-off runs (run record SRAM hold ECO). Timing is the sign-off
command's, on extracted wires with 5% on-chip variation, 35 ps of setup uncertainty and the SRAMs' typical-only
views derated by 10%, so every figure that rests on those views is an estimate.

.. list-table:: Lane
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1, 1,176 ps
     - Grade, 1,000 ps
     - Limit of the grade
   * - setup at SS, ``func`` and ``mbist``
     - +78.9 ps
     - +38.8 ps (``out_ready`` to ``u_egress.u_out.port_data[38]``)
     - 0
   * - hold at FF
     - +11.0 ps
     - +12.9 ps (``u_bulk.slot`` to a slot register's scan input)
     - 0
   * - setup at FF, hold at SS
     - +261.2 ps, +30.3 ps
     - +202.8 ps, +37.1 ps
     - 0
   * - worst slew at SS
     - 224 ps
     - 249.5 ps
     - 320 ps
   * - power at the workload (TT)
     - 41.66 mW
     - 48.97 mW
     -
   * - static IR drop, VDD and VSS
     - 0.206% and 0.210%
     - 0.244% and 0.243%
     - 0.26%
   * - SLVT share of cells
     - 3.11%
     - 2.57% (1,056 of 41,078)
     - 28%
   * - hold buffers
     - 814, 1.18% of cell area
     - 728, 0.96%
     - 8%
   * - cells at synthesis
     - 37,677
     - 38,032
     -
   * - cell area, utilization
     - 5,917 um2, 54.5%
     - 5,937 um2, 54.6%
     - 56% (layout check)
   * - outline
     - 91.962 x 181.710 um
     - the same
     - release 1.1's
   * - DRC windows drawn, clean
     - 38 of 190
     - 38 of 190
     - no class beyond a stock block's

.. list-table:: Top
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1, 1,176 ps
     - Grade, 1,000 ps
     - Limit of the grade
   * - setup at SS, ``func`` and ``mbist``
     - +137.1 ps
     - +20.1 ps (``cm_rsp_data[43]`` to ``u_ctx_cache.beat_data[43]``)
     - 0
   * - hold at FF
     - +15.5 ps
     - +14.1 ps (``u_ctx_cache.request_head[46]`` to a scan input)
     - 0
   * - setup at FF, hold at SS
     - +290.2 ps, +46.6 ps
     - +158.5 ps, +39.9 ps
     - 0
   * - setup in the scan modes at SS
     - +4.55 ns
     - +4.56 ns
     - 0
   * - worst slew at SS
     - 275.5 ps
     - 229.4 ps
     - 320 ps
   * - power of the block at the workload (TT)
     - 222.28 mW
     - 261.25 mW, each lane at its own run's 48.97 mW
     -
   * - static IR drop, VDD and VSS, fed at the bumps
     - 1.746% and 1.633%
     - 2.050% and 1.915%
     - 2.14%
   * - IR drop of both levels added, at the workload and at 1.25 times
     - 1.953% and 1.842%; 2.441% and 2.303%
     - 2.294% and 2.158%; 2.867% and 2.698%
     - 2.4%; 3%
   * - SLVT share of cells
     - 2.17%
     - 2.31% (661 of 28,605)
     - 28%
   * - hold buffers
     - 1,483, 2.94% of cell area
     - 1,869, 3.62%
     - 8%
   * - cells at synthesis
     - 22,075
     - 21,976
     -
   * - cell area
     - 4,297 um2
     - 4,358 um2
     -
   * - outline and pins
     - 443.934 x 296.190 um, 639 pins
     - the same, every pin at release 1.1's place
     - release 1.1's
   * - DRC windows drawn, clean
     - 270 of 1,350
     - 270 of 1,350
     - no class beyond a stock block's

The lane's worst setup path is a port path: ``out_ready`` arrives at 60% of the period and fans out to the egress
stage's output register. Inside the lane the AES round and the hash round hold about the same slack (section Paths
that the plan budgets). Power grows by 17.5% in the lane, as the clock does (17.6%).

Slot
----

``make clock-latency`` on the first sign-off layout of the top gave a mean ``clk`` arrival at the top's registers of
360.4 ps at SS and 218.3 ps at FF, 25.3 and 10.5 ps under release 1.1's 385.7 and 228.8 ps, and ``make slot-check``
failed on all eight lines (four modes at two corners). The outline and all 639 pins were equal. The grade's tree was
built by the same stage and settings as release 1.1's, on other cells and another placement. Which part of the tree
came out shorter was not traced.

The fix delays the whole ``clk`` tree at its root. The clock tree stage now takes a count of tree buffers to put
between the ``clk`` port and the root buffer, and the grade's top settings ask for one. Every sink of the port's tree
(top registers, context SRAMs and the lanes' clock pins) moves alike, so skew, hold and the port budgets, which count
from the mean arrival, do not change. At the tree stage the estimated mean rose from 395.6 to 417.9 ps at SS. The
second layout then gave:

.. list-table:: Mean ``clk`` arrival at the top's registers, ps (clock latency runs)
   :header-rows: 1

   * - Layout
     - SS
     - FF
   * - release 1.1
     - 385.7
     - 228.8
   * - grade, first layout
     - 360.4 (-25.3)
     - 218.3 (-10.5)
   * - grade, second layout
     - 385.7 (+0.0)
     - 233.8 (+5.0)

The slot check passed on the second layout: die area equal, 639 of 639 pins equal and 8 of 8 ``clk`` lines within
10 ps. The second top routed at +27.5 ps at SS and +14.3 ps hold at FF in the flow, against +24.6 and +14.3 ps for
the first.

Paths that the plan budgets
---------------------------

Flat timing now reports the worst setup of the groups that the plan and the grade's review name, in ``func`` at each
corner, with the lanes' netlists and parasitics in place, and fails where a group's pattern matches nothing. A copy
of the script with the tail unit's pattern mistyped failed so. At SS on the second layout:

.. list-table:: Worst setup at SS in ``func``, flat timing
   :header-rows: 1

   * - Group
     - Slack
     - Worst path
   * - AES round (``u_aes.state``)
     - +36.8 ps
     - ``u_lane1/u_aes.state[125]`` to ``u_lane1/u_aes.state[65]``
   * - hash round (``u_hash0.working``)
     - +40.3 ps
     - ``u_lane0/u_hash0.working[3]`` to ``u_lane0/u_hash0.working[23]``
   * - tail unit
     - +75.0 ps
     - ``u_lane2/u_hash0.mode_256`` to ``u_lane2/u_tail.ok``
   * - from lane SRAM read data
     - +126.9 ps
     - ``u_lane3/u_plain_hi.u_ram`` to ``u_lane3/u_tail.pad_bad``
   * - cache request register (``u_ctx_cache.request_head``)
     - +9.3 ps
     - ``cm_req_ready`` to ``u_ctx_cache.request_head[66]``
   * - from context SRAM read data
     - +147.1 ps
     - ``u_ctx_cache.u_ctx3.u_ram`` to ``u_dispatch.row_capture``

The AES round and the hash round close within 4 ps of each other, both one cycle as planned (DG-6). The worst path
from SRAM read data in a lane keeps +126.9 ps and from a context SRAM +147.1 ps. Against DG-5's estimate of
a read at SS that is 52 to 104 ps slower than the derated typical view, the lane's SRAM paths would still close and
the context SRAMs' would too; both figures are estimates, since the views are typical only.

DRC with further seeds
~~~~~~~~~~~~~~~~~~~~~~

After the runs, the drc check ran on the same final GDS of each level with ``--seed 2`` and ``--seed 3`` (``signoff
run signoff/NAME.toml --only drc --seed N -j 3``, each into a folder of its own, the GDS checksums equal to those
that the whole runs read). ``scripts/drc_windows.py`` listed the windows that each run drew and the markers that it
kept, in ``runs/drc_windows_lane_1g.txt`` and ``runs/drc_windows_top_1g.txt``. Every kept marker lies in a rule that
stock blocks break too, which the check counts but does not judge.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 16 30

   * - Level
     - Run
     - Verdict of drc
     - Windows
     - Kept markers
   * - Lane
     - whole sign-off run (default seed)
     - pass, 0 violations, 1,271 s
     - 38 of 190
     - 27,830 in 9 stock rules
   * - Lane
     - ``--seed 2``
     - pass, 0 violations, 822 s
     - 38 of 190
     - 27,780 in 10 stock rules
   * - Lane
     - ``--seed 3``
     - pass, 0 violations, 832 s
     - 38 of 190
     - 27,878 in 9 stock rules
   * - Top
     - whole sign-off run (default seed)
     - pass, 0 violations, 2,660 s
     - 270 of 1,350
     - 394,446 in 16 stock rules
   * - Top
     - ``--seed 2``
     - pass, 0 violations, 3,650 s
     - 270 of 1,350
     - 377,381 in 16 stock rules
   * - Top
     - ``--seed 3``
     - pass, 0 violations, 3,696 s
     - 270 of 1,350
     - 394,431 in 16 stock rules

Each run also found every wire, via and pin of the database in the GDS and no cell that differed from it. The
three lane runs drew 84 distinct windows of the 190 together, and the three top runs 507 of the 1,350 (38%), about
as many as release 1.0's three runs (82 and 499).

SRAM stress case
~~~~~~~~~~~~~~~~

After these runs, flat timing at SS got a stress case of the SRAM views (``make flat-sram-stress GRADE=1g
SRAM_STRESS_FACTOR=F``, on the same netlists and parasitics): every SRAM's late cell delays, clock-to-output among
them, are derated by 1.10 times F and its setup checks by F. The factor is an assumption standing in for a slow view
that the kit does not have; DG-5 puts the kit's own cells at 1.34 to 1.58 from TT to SS. Each run took under a
minute.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - F
     - Worst setup, func and mbist
     - Worst path from lane SRAM read data
     - Worst path from context SRAM read data
   * - 1.34
     - +3.8 ps, pass (the ``cm_rsp_data`` path above)
     - +45.3 ps, ``u_lane3/u_plain_hi.u_ram`` to ``u_lane3/u_tail.pad_bad``
     - +65.5 ps, ``u_ctx_cache.u_ctx3.u_ram`` to ``u_dispatch.row_capture``
   * - 1.52
     - +2.2 ps, pass
     - +2.2 ps, the same path
     - +22.4 ps, the same path
   * - 1.53
     - -0.2 ps, fail (TNS -1.0 ps)
     - -0.2 ps, the same path
     - +20.0 ps, the same path
   * - 1.58
     - -12.2 ps, fail (TNS -48.9 ps)
     - -12.2 ps, the same path
     - +8.0 ps, the same path

Hold, the scan modes and every other group kept their figures. The setup checks at the SRAMs' inputs are derated
as well: the worst path into a lane SRAM (``u_lane1/u_bulk.bulk_pointer[1]`` to ``u_lane1/u_plain_hi.u_ram``'s
address) went from +102.6 ps to +73.6 ps at 1.58 and the worst into a context SRAM from +128.2 ps to +99.2 ps, 29
ps less each, as 0.58 of the views' 50 ps setup gives; flat timing reports both as groups of their own since these
runs. So the grade holds for SRAMs up to about 1.52
times slower than the derated typical view at SS, and the tail unit's pad check after a plaintext SRAM's read is
the first path to fail beyond that. In the path report at 1.58 (``build/1g/flat_sram_stress/SS/func.rpt``), the
read word's bit 49 leaves the SRAM at 767.2 ps and crosses to the tail unit through two single-strength inverters
that repair placed, on 12.1 and 10.9 fF with slews of 153 and 124 ps, which take 150.5 ps; the pad compare after them
takes 444.4 ps in eight cells. The SRAM's clock arrives 17.4 ps after the capturing register's, since SRAM clock pins hang one
buffer deeper on the register tree. Stronger inverters there would buy back most of the miss, but the released
layout was not changed for a case beyond the specification. The stress case is not part of ``make signoff``: the specification times the
SRAMs with the 10% derate on their typical views, which the grade meets, and the factor has no view behind it.

Corner order of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.2, the corner order check of the timing views joined the grade's checks (``make
views-corner-check``, in ``make signoff``) and CI (``make abstract-corner-check``, on the lane's abstract views of
the 850 MHz build). It reads a level's SS, TT and FF Liberty views and fails unless every delay and output
transition of every arc, and every minimum period and pulse width of a clock pin, falls strictly from SS to TT to
FF at the ends and the middle of the ranges that the three tables share, and unless the three views hold the same
arcs. Setup and hold figures at the ports are counted, not judged, since each is a data delay less a clock delay:
in the grade's hand-off views 1,750 of the lane's 4,932 points of them and 4,174 of the top's 11,934 are not in that
order. On the grade's hand-off views:

.. list-table::
   :header-rows: 1

   * - Level
     - Tables compared
     - Largest FF/SS ratio, clock-to-output delay
     - Clock tree path
     - Output transition
     - Minimum period and pulse width
   * - lane
     - 624 (3,716 points)
     - 0.610 (``clk`` to ``scan_out[1]``, falling edge)
     - 0.668
     - 0.645
     - 0.666
   * - top
     - 2,420 (14,424 points)
     - 0.958 (``ring_clk`` to ``ring_out_data[16]`` at 1,474.56 fF, the table's largest load)
     - 0.677
     - 0.991 (the same arc and load)
     - 0.650

The smallest step between two corners was 1.09 ps at the lane and 0.63 ps at the top, both in output transitions
at the least load. The same run of the check made five bad FF views from the lane's and failed on each: the SS view
named and powered as FF, the FF view with the SS view's minimum period, one clock-to-output table doubled, one arc
left out, and the view cut short. The figures are those of the check in a whole run of ``make signoff`` after
release 1.2, in this build folder on release 1.2's layouts and views, begun at commit 2fa8584 and with the check as
committed in 6299065, which was in place before the run reached it. That run's other results were those of release
1.2's runs: SIGNOFF PASS at the lane (28 checks, setup +38.8 ps, hold +12.9 ps) and at the top (29 checks, setup
+20.1 ps, hold +14.1 ps) with the same 18 figures in ``runs/signoff.csv``, the final DEFs equal to
``releases/1.2_layouts.sha256``, and every other project check passing.

.. code-block:: text

    Views corner check tlsrx_lane: 624 delay and transition tables, 3716 points compared; 548 setup and hold tables counted, not judged, 1750 of their 4932 points out of the corners' order
    Views corner check tlsrx_lane: clock-to-output delay, largest FF/SS ratio 0.610 (falling_edge clk -> scan_out[1] cell_rise [sdf_cond 1'b1] at 318.48,0.1408: SS 352.39, FF 215.11 ps)
    Views corner check tlsrx_lane: PASS
    Views corner check tlsrx_top: 2420 delay and transition tables, 14424 points compared; 1326 setup and hold tables counted, not judged, 4174 of their 11934 points out of the corners' order
    Views corner check tlsrx_top: PASS
    Views corner check tlsrx_lane bad inputs: slow_as_fast fails (lines of failure: 11, the first: rising_edge clk -> bist_done cell_fall at 0,0.3545: SS 364.56, TT 263.50, FF 364.56 ps not in order)
    Views corner check tlsrx_lane bad inputs: period_from_slow fails (lines of failure: 2, the first: minimum_period clk -> clk fall_constraint at its scalar: SS 971.23, TT 686.17, FF 971.23 ps not in order)
    Views corner check tlsrx_lane bad inputs: PASS, each bad view failed

On release 1.1's layouts, the ECO's final databases in this build folder (both final DEFs equal to
``releases/1.1_layouts.sha256``), ``make views-corner-check VIEWS_LANE=build/eco/tlsrx_lane
VIEWS_TOP=build/eco/tlsrx_top`` built release 1.1's hand-off views and passed at both levels: largest FF/SS ratio of
a clock-to-output delay 0.630 at the lane and 0.926 at the top (``ring_clk`` to ``ring_out_data[11]`` at 737.28 fF),
smallest step 1.08 and 0.97 ps, and the five bad views failed. The check is not in ``make signoff RELEASE=1.1`` or
``RELEASE=1.0``, whose lists stay as released; release 1.0's views were not read by it.

The trap that the check guards against was probed on this machine (``make views-corner-probe GRADE=1g``): the
lane's FF view written by the router's timer in one session with the SS and FF scenes loaded, asked for the FF
scene, as the views stage must not write it. It differed from the views stage's FF view in two lines only, the
clock's minimum period, which carried the SS corner's 971.2 ps for 579.8 ps; every delay was the single-corner
session's. The check failed on it with those two lines. So on this machine the trap showed in the period, not in
the clock-to-output delays that would hide hold misses at the top; the views stage writes each corner in a session
of its own in any case (flow/views.tcl and flow/abstract.tcl).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the grade's layouts
   * - flat timing, every mode at SS, TT and FF (``make flat-timing``)
     - pass: setup +3.8 ps at SS (``cm_rsp_data[43]`` to ``u_ctx_cache.beat_data[43]``), hold +12.9 ps at FF inside
       the lanes; across the lanes' edges setup +71.5 ps and hold +102.2 ps at SS, hold +48.8 ps at FF
   * - lockup latches and March select links, hold in the scan modes (``make lockup-hold``)
     - pass: 37 of 37 latches timed, worst +100.1 ps at SS and +25.3 ps at FF; the select links +30.4 ps at FF
       (lanes) and +79.7 ps (top)
   * - hand-off SDC in a plain timer (``make views-sdc-check``)
     - pass: 16 of 16 sessions (both levels, four modes, SS and FF), each within 2 ps of its sign-off figure
   * - MBIST through the TAP on the routed netlists (``make gate-mbist``)
     - pass: 2,789 TAP cycles, 2,561 SRAM cycles; the stuck-at faults in ``u_lane1.u_stage_hi`` and
       ``u_ctx_cache.u_ctx3`` found and located
   * - TAP registers and four-state reset check on the routed netlists (``make gate-tap gate-xcheck``)
     - pass
   * - layout check (``make check-layout``)
     - all targets met at both levels: lane utilization 54.6%, channels of 9.99 um, SLVT and hold buffers as above
   * - IR sum at 1.25 times the workload power (``make ir-sum``)
     - pass: VDD 0.244% + 2.050% = 2.294% (2.867% at 1.25 times), VSS 0.243% + 1.915% = 2.158% (2.698%),
       against 2.4% and 3.0%
   * - scan shift on the routed netlists (``make scan-shift SCAN_STAGE=final``)
     - pass: 4 chains of 1,721 flops a lane (0%), 16 chains of 2,087 to 2,088 at the block (0.05%), every flop and
       lockup latch in its place, no SRAM enabled while shifting
   * - clock insertion delays (``make clock-latency``)
     - pass; ``clk`` at the top's registers 361.3 / 385.7 / 438.6 ps at SS and 217.9 / 233.8 / 260.6 ps at FF
   * - slot check (``make slot-check``)
     - pass: outline and 639 of 639 pins equal to release 1.1's, mean ``clk`` arrival within 10 ps at SS and FF
   * - corner order of the hand-off timing views (``make views-corner-check``), after release 1.2
     - pass at both levels, and failed on each of five bad FF views (section Corner order of the views)
   * - released layouts (``make release-layouts RELEASE=1.2``)
     - pass: both final DEFs equal ``releases/1.2_layouts.sha256``; the check failed on a copy of release 1.1's list
       with one digit changed, and releases 1.0 and 1.1, rebuilt after the clock tree stage's change, passed it

Report excerpts
---------------

The whole outputs of both sign-off runs are in ``runs/signoff_lane_1g.txt`` and ``runs/signoff_top_1g.txt``.

.. code-block:: text

    signoff 1.6d: tlsrx_lane_1g (block, asap7)
    PASS  slack        72 of 72 items passed, 833 s
    PASS  power        3 of 3 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 1328 s
            note: static, with ideal supplies: VDD over its 34 pin shapes on M6; VSS over its 34 pin shapes on M6
    SIGNOFF PASS tlsrx_lane_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff 1.6d: tlsrx_top_1g (block, asap7)
    PASS  power        5 of 5 items passed, 1164 s
            note: each tlsrx_lane counts with the 48.97 mW of its own run
    PASS  slack        84 of 84 items passed, 1320 s
    PASS  ir           2 of 2 items passed, 1950 s
            note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tlsrx_top_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS 0.020083 ns (at least 0), cm_rsp_data[43] to u_ctx_cache.beat_data[43]$_DFF_P_/D
    hold/func/FF 0.014117 ns (at least 0), u_ctx_cache.request_head[46]$_SDFFE_PP0P_/QN to u_ctx_cache.request_next[22]$_SDFFE_PP0P_/SI
    ir drop/VDD 2.05 % (at most 2.14), 14.3 mV at u_ctx_cache.u_ctx1.u_ram (192.233, 252.816)

    pass: VDD: lane 0.244% + top 2.050% = 2.294% at the workload's power (limit 2.4%), 2.867% at 1.25 times that power (limit 3.0%)
    pass: VSS: lane 0.243% + top 1.915% = 2.158% at the workload's power (limit 2.4%), 2.698% at 1.25 times that power (limit 3.0%)
    Slot check: PASS, 0 failed; die area equal; 639 of 639 pins equal, 0 differ, 0 missing, 0 extra; 8 of 8 clk lines within 10 ps at FF SS

Not run or not checked
----------------------

- The corner order check of the timing views came after release 1.2's release runs. It ran in one whole run of
  ``make signoff`` in this build folder and then in a release run of the grade on a clean checkout of commit
  e02b4c2 (run record Release runs after release 1.2). In CI it reads only the lane's
  abstract views of the 850 MHz build, since CI builds no top views. It judges the order of the corners, not the
  size of their steps: a view that mixed corners and still kept every figure in order would pass it. It leaves the
  setup and hold tables at the ports unjudged.

- The grade's sign-off runs and checks above ran in the working build folder. The release run of release 1.2
  repeated them from a clean checkout with the same figures (run record Release 1.2).
- The drc check drew 38 of the lane's 190 windows and 270 of 1,350 of the top's. After these runs it ran again on
  the same final GDS of each level with ``--seed 2`` and ``--seed 3`` (section DRC with further seeds), and passed;
  the two thirds of the top's windows that no run drew stay unchecked.
- DG-5 was not taken into the limits. The SRAM views are typical only, and the slack from SRAM read data above is the
  margin left for a slower macro, not a check of one. The SRAM stress case above measures that margin for an
  assumed slow-down: the grade meets setup at SS up to 1.52 times the derated view and misses by 12.2 ps at 1.58,
  the top of DG-5's range, in the lanes' tail unit.
- The grade's early checks (``make early``, the floorplan check and the placed scan shift check) are not in CI, which
  runs them on release 1.0's layouts only. Until after these runs ``make early`` ran release 1.0's configurations
  whatever the grade, into the whole runs' output folders; it now runs the grade's with ``GRADE=1g``, each into a
  folder of its own. On the placed lane and synthesized top of this build, ``make early GRADE=1g`` ended in SIGNOFF
  PARTIAL with every check it ran passing (lane: lock, placement, exceptions, constrained, sdc; top: the same, with
  placement N/A on a netlist), ``make check-floorplan GRADE=1g`` met every target of both levels, and ``make
  scan-shift GRADE=1g`` shifted the 4 and 16 placed chains in order with no SRAM enabled.
- The mutants that survive are release 1.1's, by file, line and change: five in the lane's run and five in the
  top's, which stay survivors in the sign-off figures. Two of them belong to release 1.1's SRAM hold, lane survivor
  10 (a wrapper's ``test_mode`` stuck at 0 in the chip enable) and top survivor 96 (a context SRAM's ``ram_ce``
  stuck at 1). At the time of these runs the verification document gave neither a unit bench check nor a reason,
  and the scan shift check, which asserts the SRAM hold on the netlists, does not run on mutants. After the runs
  the SRAM wrappers got a unit bench (``make unit-sram``, in ``make unit``) that fails on a copy of each wrapper
  with the survivor's change and passes on the RTL, and the testbench with the SRAM watch on the grade's sources
  (``make bench-watch``) joined CI and the grade's checks; it fails on both changes too (Verification, section
  Mutants). Both stay survivors in the sign-off figures, which judge the top's ports alone.
- The finishing stage writes a new GDS each time it runs, with another checksum for the same DEF, so a rebuild of a
  level's last stage needs a new sign-off run of that level before its parent's run can pass the levels check.
  The GDS writer puts the time of writing into the file. With its timestamps turned off, two streams of the
  grade's final lane DEF by a copy of the finishing stage's script gave the same bytes, and the same layout as the
  signed-off GDS by ``scripts/gds_same.py``. The stage was not changed, since that would give every level's GDS new
  bytes and need new sign-off runs of all of them.
