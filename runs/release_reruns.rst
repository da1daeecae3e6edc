Release runs after release 1.2
==============================

Release 1.2 changed the clock tree stage (a tree buffer option that only the 1 GHz top sets), the way the released
sources are rebuilt from ``rtl/`` and ``tb/``, and the makefiles. Its own record checked only that the final DEFs of
releases 1.0 and 1.1 still rebuild to their lists. This record holds the whole release runs of both releases on a
clean checkout of commit e46a5e4, which is release 1.2 with the SRAM wrappers' unit bench and the testbench with
the SRAM watch added, so that ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` are seen to sign off as they did at
their own release commits, and the release run of the 1 GHz grade again on clean checkouts of commits 2ec9c84 and
e02b4c2, so that ``make signoff`` is seen to pass with the checks added after release 1.2.

Release 1.1
-----------

``make signoff RELEASE=1.1 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit e46a5e4
with an empty build folder. It rebuilt release 1.0's sources from the current ones (checked against
``releases/1.0.sha256``, 76 files) and the patched sources (``releases/1.1.sha256``, 77 files), rebuilt release 1.0's
lane and top to GDS, applied the SRAM hold ECO to both levels, ran the sign-off command with the release bars on the
ECO's configurations, built the views and ran every project check of release 1.1. It took 95 minutes and ended with
exit status 0::

    SIGNOFF PASS tlsrx_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlsrx_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed at both levels (19 and 20 figures within their bounds of ``runs/signoff.csv``), and the
figures line of each level equals that of release 1.1's release run (``runs/release_signoff_lane_eco.txt`` and
``runs/release_signoff_top_eco.txt``) character for character. Both ECO final DEFs equal
``releases/1.1_layouts.sha256``. The project checks all passed: flat timing at SS, TT and FF (setup +74.0 ps at SS,
hold +11.0 ps at FF inside lane 0), the lockup latch and March select link hold at the three corners, 16 of 16
sessions of the hand-off constraints in a plain timer, MBIST with the lane and context SRAM faults, the TAP and the
four-state reset check on the routed netlists, the layout check and the IR sum (all targets met), the proof of the
patched RTL against release 1.0's, the patched testbench with the SRAM watch, and the scan shift check with no SRAM
enabled, written or unknown while the 4 and 16 chains shift. The lock check was not applicable in the clone, which
has no copy of the lock beside it.

Release 1.0
-----------

``make signoff RELEASE=1.0 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran after it on another clean clone
of commit e46a5e4, with an empty build folder and an empty HOME. It rebuilt release 1.0's sources and both levels to
GDS, ran the sign-off command with the release bars on release 1.0's configurations, built the views and ran every
project check of release 1.0. It took 75 minutes and ended with exit status 0::

    SIGNOFF PASS tlsrx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlsrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0's own release run passed one check more at each level, the lock check, in a checkout that had the lock
beside it; the clone has none. The record check passed at both levels, the figures line of each level equals that
of release 1.0's release run (``runs/release_signoff_lane.txt`` and ``runs/release_signoff_top.txt``), and both
final DEFs equal ``releases/1.0_layouts.sha256``. The project checks all passed: flat timing at SS, TT and FF (setup
+74.0 ps at SS, hold +11.0 ps at FF inside lane 0), the lockup latch and March select link hold, 16 of 16 sessions
of the hand-off constraints, MBIST in 2,789 TAP cycles with the faults in ``u_lane1.u_stage_hi`` and
``u_ctx_cache.u_ctx3`` found and located, the TAP and four-state reset check, the layout check and the IR sum, and
the scan shift check, which counts release 1.0's SRAM accesses while shifting (26,152 and 133,431 enables, as
release 1.0's SRAMs are not held) without asserting them.

Release 1.2
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 2ec9c84 with an
empty build folder and an empty HOME. That commit has release 1.2's RTL, constraints, layout scripts and limits, and
adds the testbench with the SRAM watch to the grade's project checks. It built the grade's lane and top to GDS, ran
the sign-off command with the release bars on the grade's configurations, built the views and ran every project
check. It took 84 minutes and ended with exit status 0::

    SIGNOFF PASS tlsrx_lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlsrx_top_1g: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels, the figures line of each level equals that of release 1.2's release run
(``runs/release_signoff_lane_1g.txt`` and ``runs/release_signoff_top_1g.txt``), and both final DEFs equal
``releases/1.2_layouts.sha256``. Every project check passed: flat timing at SS, TT and FF (setup +3.8 ps at SS on
``u_ctx_cache.beat_data[43]``), the lockup latch and March select link hold, 16 of 16 sessions of the hand-off
constraints, MBIST with both faults found and located, the TAP and four-state reset check, the layout check, the IR
sum, the clock insertion delays at SS and FF, the slot check (die area and 639 of 639 pins equal, 8 of 8 ``clk``
lines within 10 ps), the testbench with the SRAM watch on the grade's sources (every run passed, 20 of 20 SRAM models
sampled with ``test_mode`` high and none enabled), and the scan shift check with no SRAM enabled, written or unknown.

Release 1.2 with the corner order check
---------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran again on a clean clone of commit e02b4c2 with
an empty build folder and an empty HOME. That commit adds the corner order check of the timing views (``make
views-corner-check``) to the grade's project checks; the RTL, constraints, layout scripts and limits are release
1.2's. It took 84 minutes and ended with exit status 0::

    SIGNOFF PASS tlsrx_lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlsrx_top_1g: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels (19 and 20 items), the figures line of each level equals that of release
1.2's release run (``runs/release_signoff_lane_1g.txt`` and ``runs/release_signoff_top_1g.txt``), and both final
DEFs equal ``releases/1.2_layouts.sha256``. Every project check passed, with the same figures as the run at commit
2ec9c84 where this record gives them, and the corner order check gave, line for line, the output of its first whole
run in the working build folder (run record 1 GHz grade, section Corner order of the views): both levels pass, and
each of the five bad FF views made from the lane's fails::

    Views corner check tlsrx_lane: 624 delay and transition tables, 3716 points compared; 548 setup and hold tables counted, not judged, 1750 of their 4932 points out of the corners' order
    Views corner check tlsrx_lane: PASS
    Views corner check tlsrx_top: 2420 delay and transition tables, 14424 points compared; 1326 setup and hold tables counted, not judged, 4174 of their 11934 points out of the corners' order
    Views corner check tlsrx_top: PASS
    Views corner check tlsrx_lane bad inputs: PASS, each bad view failed
