Release 1.2
===========

Release 1.2, the 1 GHz grade, is commit c02ab71, whose message is "Release 1.2". This record holds its release run.

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit c02ab71 with an
empty build folder and an empty HOME. It built the grade's lane from the RTL to GDS with its abstract and Liberty
views, then the grade's top with them, ran the sign-off command with the release bars on
``signoff/tlsrx_lane_1g.toml`` and ``signoff/tlsrx_top_1g.toml``, built the grade's hand-off views and ran every
project check on the grade's layouts. It took 93 minutes, of which the lane's sign-off run took about 23 and the top's
about 43, and ended with exit status 0::

    SIGNOFF PASS tlsrx_lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlsrx_top_1g: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels, 19 and 20 figures within their bounds of ``runs/signoff.csv``, and every
figure of both runs came out equal to those of the sign-off runs in run record 1 GHz grade. Both final DEFs equal
``releases/1.2_layouts.sha256`` (``make release-layouts``), so the release 1.2 column of the README's target table
stands for the release. The lock check was not applicable in the clone, which has no copy of the lock beside it; in
the working checkout it passed in the runs of run record 1 GHz grade. The sign-off command's output is in
``runs/release_signoff_lane_1g.txt`` and ``runs/release_signoff_top_1g.txt``.

.. list-table:: Project checks of the release run
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Released layouts
     - both final DEFs equal the release's list
   * - Flat timing, SS, TT and FF, every mode
     - pass: setup +3.8 ps at SS on ``cm_rsp_data[43]``, hold +12.9 ps at FF inside lane 0
   * - Lockup latch and March select link hold
     - pass: 37 of 37 latches timed at each corner in both scan modes, the five select links timed with the case
       analysis lifted
   * - Hand-off constraints in a plain timer
     - 16 of 16 sessions pass
   * - MBIST through the TAP on the routed netlists
     - pass in 2,789 TAP cycles, faults in ``u_lane1.u_stage_hi`` and ``u_ctx_cache.u_ctx3`` found and located
   * - TAP and four-state reset check on the routed netlists
     - pass
   * - Layout check
     - all targets met at both levels
   * - IR sum
     - pass: VDD 2.294%, VSS 2.158% at the workload, 2.867% and 2.698% at 1.25 times
   * - Clock insertion delays and slot check
     - pass: outline and 639 of 639 pins equal to release 1.1's, 8 of 8 ``clk`` lines within 10 ps at SS and FF
   * - Scan shift on the routed netlists
     - pass: 4 and 16 chains in order, 0 SRAM enabled, written or unknown while shifting at either level

Not run: the drc check with other seeds, and the release runs of releases 1.0 and 1.1 at this commit. Their final
DEFs were rebuilt in the working checkout after the clock tree stage's change and equal their lists
(``make release-layouts RELEASE=1.0`` and ``RELEASE=1.1``). Both ran later: the drc check with two more seeds on the
grade's final GDS (run record 1 GHz grade, section DRC with further seeds), and the release runs of releases 1.1 and
1.0 on a clean checkout of commit e46a5e4, which passed with their release runs' figures and layouts (run record
Release runs after release 1.2).
