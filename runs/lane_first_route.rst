First route of the lane
=======================

The run was made from commit 32e3dc3, on the lane placed from commit cf39465, and commit 6abe634 rebuilds the same
DEF. It takes the placed lane through the
clock tree, timing repair, global and detailed routing, fill and the final DEF, netlist and GDS (``make finish-lane``).
Each stage times the lane at the slow corner (SS) and the fast corner (FF) in one session, with the SRAMs' typical
view at both. The stages before detailed routing use estimated wires, the detailed route extracted wires.

Clock tree
----------

The tree is built on ``clk`` alone, from ``BUFx12`` LVT buffers with its wires estimated on M5 and a skew limit of
30 ps. The four SRAM clock pins are taken off the clock net before the tree is built, so that the tree builder gives
them no macro tree of their own. Each SRAM then gets a clock buffer beside its clock pin, fed from the tree's net on
which the SRAM's clock arrives closest to 50 ps ahead of the registers' mean arrival. ``scan_en`` keeps the buffer
tree that placement and repair gave it. In the final layout the port drives 4 buffers, and more than 370 buffers in 8
or more levels reach the 6,884 scan enable pins.

The first tries hung the SRAM clock pins straight onto the nearest nets of the tree. Near the SRAMs these are leaf
nets, which arrive with the registers, so the SRAM inputs still needed hold buffers.

.. list-table:: SRAM clock pins after the tree, slow corner
   :header-rows: 1

   * - SRAM clock pins
     - Ahead of the registers' mean
     - Hold buffers on SRAM input nets
   * - on the nearest net of the tree
     - up to 33 ps
     - 20
   * - on the best of six nearby nets
     - 0 to 68 ps, one pin near the target
     - 13
   * - on a buffer of their own
     - 44 to 78 ps
     - 0

The tree has 186 buffers in 4 levels, 170 of them at the leaves. The builder reports a latency of 224 to 233 ps and
8 ps of skew at the registers, and the timer finds them 40 ps apart with the derates.

Results
-------

The run time is the stage's wall time up to each row, on 4 threads.

.. list-table:: Lane by stage (slack in ps, hold with 8 ps of uncertainty)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells
     - Hold buffers
     - Run time
   * - clock tree, before repair
     - +18.2
     - -35.4
     - -24.5
     - 39,968
     - 0
     - 20 s
   * - clock tree, repaired
     - +22.6
     - +35.6
     - +10.0
     - 40,229
     - 266
     - 35 s
   * - global route, repaired
     - +53.9
     - +35.7
     - +12.0
     - 40,351
     - 405
     - 17 s
   * - detailed route, extracted
     - +65.2
     - +23.5
     - +6.0
     - 40,351
     - 405
     - 18 s
   * - hold round on extracted wires
     - +65.1
     - +40.0
     - +14.6
     - 40,502
     - 556
     - 29 s

Hold is repaired to 10 ps past the uncertainty at both corners. Extraction took 6 ps of hold from the global
route's estimate at FF, so the detailed route stage repairs hold once more on extracted wires and routes the touched
nets again. That round added 151 buffers and left 8 violations after its first pass, which the router cleared. The
556 hold buffers take 47.6 um2, 0.81% of the lane's cell area of 5,854 um2 against the 8% limit, and none of them sits
on an SRAM input net. SLVT cells are 2.7% of all cells. Fill and the stream to GDS took another 96 s, most of it in
KLayout.

A try with a hold margin of 15 ps before detailed routing gave +7.7 ps at FF after routing, and setup fell to
+28.1 ps at SS, because the setup repair on the global routes resized far fewer cells in that run.

The first global routes overflowed 874 tracks, and after two extra rounds no gcell edge overflowed. The tightest
area is full to 117% of what detailed routing can fill, on 1.6% of the die. Detailed routing on M2 to M6 ended
with no violations after 8 rounds and 288,441 um of wire. Global routing uses 19.8% of the tracks.

.. code-block:: text

   Clock 8_route ss: register arrival 213.0 to 226.7 ps, mean 219.2 ps, SRAMs u_plain_hi.u_ram 171.9,
       u_plain_lo.u_ram 175.4, u_stage_hi.u_ram 143.9, u_stage_lo.u_ram 140.2
   Clock 8_route ff: register arrival 121.7 to 130.0 ps, mean 126.8 ps
   Clock 8_route: clock pin slew up to 39.4 ps

On extracted wires the registers' clocks arrive within 13.7 ps of each other at SS and 8.3 ps at FF. The staging
SRAMs end up 75 and 79 ps ahead of the mean rather than 50. They were 73 and 78 ps ahead after the tree already,
because none of the eight nets tried near them brought the pin closer to the target.

Sign-off checks
---------------

The sign-off command's slack and electrical checks read the final DEF and GDS of this run and passed, with every
item in all four modes at SS, TT and FF. They took 11 minutes on 4 threads.

.. list-table:: Sign-off slack of the routed lane (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func and mbist
     - +0.075
     - +0.040
     - +0.025
     - +0.014
   * - scan_shift and scan_capture
     - +1.838
     - +0.040
     - +0.025
     - +0.014

The worst setup path is in the hash schedule (``u_hash0.u_schedule.window[387]`` to ``early_terms[24]``), 10 ps
better than the flow's own figure. The worst hold path at every corner is a scan shift step in the hash engine
(``u_hash0.chain[192]`` to the scan input of ``chain[185]``), which is timed in every mode. The worst slew is 213 ps
against 320 ps and the worst load 7.3 fF against 23 fF. Paths through the SRAMs rest on their typical view and are
estimates.

Before the hold round on extracted wires, the same checks gave +3.7 ps of hold at FF, on the input ``ctx_data[54]``
to ``ctx_word[54]``, and the same setup slack.

Not run or weak
---------------

Hold at FF is +14.4 ps at sign-off, only a few ps over the margin, and flat timing at the top can read hold inside
a block a few ps worse. The clock, routing, antenna, DRC and LVS checks were not run on this layout. The SRAMs have
no GDS in the kit and stream as empty cells. The staging SRAMs' clocks are further ahead than the 50 ps aimed for.
