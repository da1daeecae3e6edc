Release 1.1
===========

Release 1.1 is commit ff319a5, whose message is "Release 1.1". This record holds its release run.

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit ff319a5 with an
empty build folder and an empty HOME. It rebuilt release 1.0's lane and top from the RTL to GDS, applied the SRAM hold
ECO to each level, ran the sign-off command with the release bars on ``signoff/tlsrx_lane_eco.toml`` and
``signoff/tlsrx_top_eco.toml``, built the hand-off views of the ECO's layouts and ran every project check on them.
It took 122 minutes (about 19 for the builds and the ECO, 29 for the lane's sign-off, 49 for the top's and 25 for the
views and checks) and ended with exit status 0::

    SIGNOFF PASS tlsrx_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tlsrx_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels, 19 and 20 figures within their bounds of ``runs/signoff.csv``, and every
figure of both runs came out equal to the sign-off runs of run record SRAM hold ECO, the simulator's wall time
aside. Release 1.0's final DEF of each level came out equal to its release run's (commit 35fbae0), and each ECO
level's final DEF equal to the one of run record SRAM hold ECO, line for line with the header's date aside, so the
target table of the README stands for the release. The sign-off command's output is in
``runs/release_signoff_lane_eco.txt`` and ``runs/release_signoff_top_eco.txt``.

.. list-table:: Project checks of the release run
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing, SS, TT and FF, every mode
     - pass: setup +74.0 ps at SS inside lane 2, hold +11.0 ps at FF inside lane 0, TT setup +228.6 ps and hold +23.7 ps
   * - Lockup latch and March select link hold
     - pass: 37 of 37 latches timed at each corner in both scan modes; the five select links timed with the case
       analysis lifted
   * - Hand-off constraints in a plain timer
     - 16 of 16 sessions pass
   * - MBIST through the TAP on the routed netlists
     - pass in 2,789 TAP cycles, faults in ``u_lane1.u_stage_hi`` and ``u_ctx_cache.u_ctx3`` found and located
   * - TAP and four-state reset check on the routed netlists
     - pass
   * - Layout check
     - all targets met at both levels (lane utilization 54.5%, SLVT 3.11% and 2.17% of cells, hold buffers 1.18% and
       2.94% of cell area, none on an SRAM input)
   * - IR sum
     - pass: VDD 1.953%, VSS 1.842% at the workload, 2.441% and 2.303% at 1.25 times
   * - Proof of the patched RTL against release 1.0's
     - both levels equivalent with ``test_mode`` held at 0 (lane 14.6 s, top 5.8 s)
   * - Patched testbench with the SRAM watch
     - every run passes, 0 SRAM accesses with ``test_mode`` high
   * - Scan shift on the routed netlists
     - pass: 4 and 16 chains in order, 0 SRAM enabled, written or unknown while shifting at either level
