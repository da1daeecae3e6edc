Release 1.3 base: stop with interleaved lanes
=============================================

The first repair of the stop procedure (run record Release 1.3 base: three repairs) let the later segments of open
records pass while ``CONTROL`` bit 0 was low, but still held every first segment at the head of the receive queue.
A sender that interleaves lanes can have put a first segment on the port ahead of an open record's remaining
segments, and it must hold that beat until it transfers. The waiting descriptor then held those segments back, the
open record never ended and core idle never came. The dispatcher now takes a first segment while dispatch is
disabled as long as any lane has an open record (``take_descriptor`` in ``rtl/tlsrx_dispatch.sv``), so once the
sender starts no new record the open records end and ``idle`` rises. The lane's RTL did not change. The top was laid
out again from the repaired sources, and its ECO stage gained a setup margin for flat timing (section Layout).

Test
----

``tests/unit/tlsrx_stop_interleave_tb.sv`` (``make unit-stop-interleave``, in ``make unit`` and CI) runs the block
top's RTL in four states. Record A (lane 0, 601 blocks) is sent in segments of 64, 64, 64, 64, 1, 64, 64, 64, 64, 64
and 24 blocks and record B (lane 1, 60 blocks) in two of 30, in the order A1 to A5, B1, A6 to A11, B2. The bench
clears ``CONTROL`` bit 0 as soon as B's first descriptor is taken and fails unless no later beat was taken before the
write's response. On the repaired RTL::

    tlsrx_stop_interleave_tb: B's first descriptor taken at cycle 580, CONTROL write answered at cycle 592
    tlsrx_stop_interleave_tb: the beat after B's first descriptor taken at cycle 1090
    tlsrx_stop_interleave_tb: core idle at cycle 10012 after 628 STATUS reads, statuses at cycles 9989 and 7016
    UNIT PASS stop with interleaved lanes: core idle at cycle 10012, 678 beats taken, 628 STATUS reads

On the dispatcher of commit 7cd184c, before this repair (run by hand with that file in place of the RTL's), and on
release 1.2's RTL (``make unit-stop-interleave STOP_RTL=1.2``, part of ``make mend-tests-1.2``)::

    STOP UNIT FAIL: beats never taken: 412 of 678 left after 3000 STATUS reads, STATUS bits 3 to 0 0000

The sign-off command's bench on the repaired RTL passed 17 of 17 items, the dispatch-disabled case of the locked
testbench among them, which starts with no record open and still sees at most three beats taken.

Layout
------

Synthesis gave the top 22,113 cells (22,061 before). The lane's final DEF came out byte for byte the same as that of
the run that signed off the three repairs. The first new layout of the top met setup by only 2.2 ps at the end of
its flow and by 1.2 ps at sign-off (``signoff run --only parasitics,slack``), and flat timing missed::

    Flat SS: func: setup -16.0 ps (TNS -157.0) at u_ctx_cache.request_head[13]$_SDFFE_PP0P_/D
    Flat SS: func: group cache request register setup -16.0 ps, cm_req_ready -> u_ctx_cache.request_head[13]$_SDFFE_PP0P_/D

Two causes added up. Flat timing counts the port budgets from the mean clock arrival over every register, the
lanes' included, and its reference arrived at 428.6 ps against 411.6 ps at the top alone, so each input path reads
17 ps worse there. And the path from ``cm_req_ready`` carried three hold buffers (``hold6633``, ``hold4439``,
``hold4410``, about 98 ps at SS) that the tree and global-route stages had added for hold misses of their estimated
wires. On the extracted wires the hold slack through them at FF was 37 to 59 ps, and 96 hold buffers in all sat on
paths with under 25 ps of setup slack, nearly all with 35 to 60 ps of hold slack. The ECO stage repaired setup only
to zero, so nothing held a margin for flat timing.

The ECO stage now takes two settings that only the base top sets, ``eco_setup_margin`` (30 ps) and
``eco_hold_room`` (30 ps). With the BIST select free it removes each listed hold buffer whose output has less setup
slack than the margin and more hold slack than the hold margin plus the room, repairs setup to the margin and
repairs hold where it is short, then routes the touched nets again. Every other configuration leaves the step out,
so their layouts do not change. On the rebuilt top it removed 203 hold buffers, added none back, and left::

    ECO: setup 30.4 ps at SS, hold 10.2 ps at FF and 34.8 ps at SS, after the margin repair
    ECO: setup 2.6 ps at SS with the SRAMs 1.60 times slower, after repair

.. list-table::
   :header-rows: 1

   * - Top, release 1.3 base
     - Three repairs (commit c27a6d6)
     - First layout of the stop rule
     - With the ECO margin
   * - Flow setup at SS, end of the ECO stage
     - +42.9 ps
     - +2.2 ps
     - +30.4 ps
   * - Sign-off setup at SS
     - +49.4 ps
     - +1.2 ps
     - +30.0 ps
   * - Sign-off hold (FF)
     - +7.5 ps
     - +9.9 ps
     - +9.9 ps
   * - Flat timing, setup at SS
     - +30.0 ps
     - -16.0 ps
     - +12.8 ps
   * - Flat timing, hold at FF
     - +10.5 ps
     - not run
     - +10.0 ps
   * - SRAM stress case at 1.60
     - +12.5 ps
     - -16.0 ps
     - +12.5 ps
   * - Hold buffers, share of cell area
     - 2.92%
     - 3.68%
     - 3.33%

The last column's sign-off and flat figures come from a sign-off parasitics and slack run on the rebuilt top and
from flat timing on its parasitics, ahead of the whole run below.

Sign-off
--------

``make signoff RELEASE=1.3 THREADS=8 SIGNOFF_JOBS=8`` at commit 615efca ran both levels and every project check in
7,160 s and ended with exit status 0. The sign-off command's lines (excerpts in ``runs/signoff_lane_base.txt`` and
``runs/signoff_top_base.txt``)::

    SIGNOFF PASS tlsrx_lane_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlsrx_top_base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=22105 ... cell_area_um2=4441.9 wire_length_um=4.2962e+05 power_mw=261.48 period_ns=1 setup_slack_ns=0.029984 hold_slack_ns=0.009926 ...

The lane's figures equal those of the three repairs' run (setup +48.7 ps, hold +13.2 ps, 38 of 190 drc windows). The
top's drc ran on 270 of 1,350 windows. The top's mutant check left survivors 8, 27, 90, 96 and 108, the lane's 5, 10,
11, 19 and 92, the same mutants as in the three repairs' run; each has a check or a reason in Verification, section
Mutants. The project checks of the same run::

    Flat SS: func: setup +12.8 ps (TNS +0.0) at u_ctx_cache.beat_data[104]$_DFF_P_/D
    Flat SS: func: group cache request register setup +13.7 ps, cm_req_ready -> u_ctx_cache.request_head[20]$_SDFFE_PP0P_/D
    Flat TT: func: setup +99.1 ps (TNS +0.0) at u_ctx_cache.request_head[20]$_SDFFE_PP0P_/D
    Flat FF: func: hold +10.0 ps (TNS +0.0) at u_dispatch.row[629]$_DFFE_PP_/SI
    Flat SS SRAM x1.60: func: setup +12.5 ps (TNS +0.0) at u_lane0/u_tail.pad_bad$_DFFE_PP_/D
    Lockup hold FF: scan_shift: +28.0 ps u_lane0/scan_lockup_1_1 (u_lane0 to top), ...
    pass: hold buffers: 0 on SRAM input nets (0.00 um2), 1889 elsewhere (152.97 um2), 3.44% of the logic cell area, under 8.00%
    pass: SLVT: 679 of 29407 logic cells (2.31%), 65.6 of 4441.9 um2 (1.48%), at most 28.00%
    pass: VDD: lane 0.253% + top 2.051% = 2.304% at the workload's power (limit 2.4%), 2.880% at 1.25 times that power (limit 3.0%)
    Slot check: PASS, 0 failed; die area equal; 639 of 639 pins equal, 0 differ, 0 missing, 0 extra; 8 of 8 clk lines within 10 ps at FF SS
    Spare check tlsrx_top: 56 clusters, 728 spare cells, 84.9 um2, 1.84 % of the 4614.8 um2 of standard cells
    Identity check tlsrx_top: PASS, 29 identity bits
    SCAN ORDER PASS 16 chains
    views-sdc-check: 16 of 16 sessions pass

The rehearsal flipped all 29 identity bits, and the identity check and the TAP gate-level run passed on the flipped
layout, whose frozen and routing checks passed. The three gate-level MBIST runs passed at cycle 4,440 (2,789 TAP
cycles, 2,561 SRAM cycles), and the gate-level TAP and four-state netlist runs passed. The hold buffer figure of the
table above (3.33%, 1,831 buffers over the cell area) is the flow's count of the buffers in the list that it keeps
from stage to stage; the layout check counts every cell that hold repair named as a hold buffer, 1,889 of them at
3.44% of the logic cell area.

The sign-off reports give each mode's worst paths, not the BIST select's own, so the select was timed as in run record
Release 1.3 base: three repairs, in a session of the project's own on the top's final layout with the sign-off
command's SS parasitics and the mbist constraints (``report_checks -from`` the select register's ``QN``): +180.2 ps at
``u_ctx_cache.u_ctx3.u_ram/wd_in[47]``. The lane's layout did not change, so its figure stays +162.1 ps.

``runs/pictures/top_routed_base.png`` shows the routed top and ``runs/pictures/top_spares.png`` its spare clusters
(red) and identity tie pairs (green), both drawn from the signed-off DEF by the commands of ``make pictures-final``
and ``make pictures-spares`` with ``GRADE=base``.

Not run or not met
------------------

The top's drc ran on the sign-off run's windows only; no further seeds were run on this layout. The earlier
releases' sign-off runs were not repeated, since their RTL has the fault and their benches fail the stop case.
