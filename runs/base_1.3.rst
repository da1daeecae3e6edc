Release 1.3 tapeout base
========================

The tapeout base is the 1 GHz grade with spare clusters at both levels and the top's identity fields built from tie
cells (specification and plan, section Tapeout base and first metal revision). Its layouts were built at eight
threads from the sources, constraints and flow of commit c184209, in a checkout of that commit with a build folder of
its own, and signed off there with ``make signoff RELEASE=1.3 THREADS=8 SIGNOFF_JOBS=8``: the lane and the top
to GDS, a whole run of the sign-off command on each level's base configuration (``--record``), the hand-off views and
every project check of release 1.3. The run ended in SIGNOFF PASS at the lane (28 checks) and at the top (29), and
every project check passed, in 58 minutes from a build that was already up to date. The commits after c184209 add a
picture target, a row of the tools' README and records, and change no source, constraint, setting or flow script.
Release 1.3 is not cut: the metal revision that is to be rehearsed on it, release 1.3.1, is not built yet.

Three candidates
----------------

The base took three layouts. The first had the spares stage as first written and the identity tie cells inside the
TAP and the ring node behind a switch on the synthesis macro. Its lane ended in SIGNOFF FAIL on one item of the IR
check, a run without ``--record`` aside::

    FAIL  ir           1 of 2 items passed, 1056 s
            fail drop/VDD: 0.27157 % (at most 0.26), 1.9 mV at input2702 (19.467, 180.09)

A spare cluster that the stage had added for cells out of reach stood in the column beside the staging SRAM and
pushed two port buffers against the SRAM clock buffer at the top of the die (release 1.2: 0.2436%, one port buffer
there). Its top passed every check but three: ``design``, on the four switches between synthesis and simulation,
``levels``, since the lane had failed, and ``record``. Its setup was +8.7 ps in the lane and +12.3 ps at the top.

The second layout moved the tie cells into a wrapper at the top (``rtl/tlsrx_id_field.sv``), gave the TAP and the
ring node the fields as ports, kept the spare clusters 3 um off every macro halo and placed clusters for cells out
of reach at the nearest clear point. The lane's setup rose to +48.7 ps at SS. The rehearsal of a flip of every
identity bit passed on this top (section Identity bits). The lane's activity run could not build the top's RTL
around the lane, since only the top's netlist holds the tie cells. The lane's configuration got them as macros with
the kit's views and a model of its own (``model/tlsrx_tie_cells.v``).

The third layout adds the SRAM repair of the ECO stage (section SRAM margin) and is the one signed off. Its lane's
layout is the second's up to detailed routing, and the two repaired gates changed its views slightly, so the top's
timing-driven global placement came out differently from the second's (section Open).

Sign-off figures
----------------

Release 1.2's figures are those of run record 1 GHz grade. Timing is the sign-off command's, on extracted wires with
5% on-chip variation and the SRAMs' typical-only views derated by 10%, so every figure that rests on those views is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3 base
   * - Lane setup at SS, hold at FF
     - +38.8 ps, +12.9 ps
     - +48.7 ps (``u_hash0.working[87]`` to ``working[159]``), +13.2 ps
   * - Top setup at SS, hold at FF
     - +20.1 ps, +14.1 ps
     - +25.2 ps (``cm_req_ready`` to ``u_ctx_cache.request_head[30]``), +6.9 ps (``cm_rsp_data[116]``)
   * - Flat timing at SS, TT and FF: setup, hold
     - +3.8 and +37.1 ps, +100.2 and +23.3 ps, +147.1 and +12.9 ps
     - +7.0 and +36.9 ps, +90.5 and +23.5 ps, +135.2 and +12.4 ps
   * - SRAM stress case at SS: lane SRAM read data, context SRAM read data
     - holds to 1.52; at 1.58 -12.2 ps and +8.0 ps
     - at 1.60 +12.5 ps and +40.9 ps; every mode met (worst +7.0 ps, the cache request register)
   * - Power at the workload: lane, block
     - 49.0 mW, 261.2 mW
     - 49.0 mW, 261.5 mW
   * - Static IR: lane VDD and VSS, top VDD and VSS
     - 0.244% and 0.243%, 2.050% and 1.915%
     - 0.253% and 0.231%, 2.050% and 1.916%
   * - IR sum at the workload and at 1.25 times, VDD
     - 2.294%, 2.867%
     - 2.303%, 2.879%
   * - Lane cell area, utilization
     - 5,936.7 um2, 54.6%
     - 5,993.7 um2, 55.0%
   * - Top cell area
     - 4,358.2 um2
     - 4,599.8 um2
   * - SLVT, lane and top
     - 2.57% and 2.31% of cells
     - 4.03% and 2.92% of cells (2.36% and 1.94% of area)
   * - Hold buffers, lane and top
     - 728 (0.96%), 1,869 (3.62%), none on an SRAM input
     - 596 (0.83%), 3,844 (6.84%), 796 of them on context SRAM inputs
   * - Mean ``clk`` arrival at the top's registers, SS and FF (release 1.1: 385.7 and 228.8 ps)
     - 385.7 and 233.8 ps
     - 381.6 and 226.0 ps
   * - Scan chains
     - lane 4 of 1,721; top 16 of 2,087 or 2,088
     - the same

The slot check passed: die area equal, 639 of 639 pins equal, and the eight ``clk`` lines within 10 ps at SS and FF.
The lane's worst drop stands where release 1.2's did, at the staging SRAM's clock buffer and the port buffers beside
it (19.4, 180.1), with 2.5% of the limit left.

Spares
------

The spare check on the final layouts, with the chain orders of the hand-off views:

.. code-block:: text

    Spare check tlsrx_lane: 42 clusters, 546 spare cells, 63.7 um2, 1.05 % of the 6057.0 um2 of standard cells
    Spare check tlsrx_lane: 40942 logic cells checked against a reach of 15 um, the worst 12.75 um (_67743_, from spare_c015)
    Spare check tlsrx_top: 58 clusters, 754 spare cells, 87.9 um2, 1.84 % of the 4772.7 um2 of standard cells
    Spare check tlsrx_top: 30559 logic cells checked against a reach of 25 um, the worst 22.18 um (rebuffer1443, from spare_c010)

The lane's grid is 5 by 10 at 18.0 um, of which 42 points fall in the standard-cell area, and no cell needed a
cluster of its own. The top's grid is 14 by 10 at 31.6 by 29.4 um, 56 points in the strip and 2 clusters for cells
out of reach. At the top the share is 1.84% rather than about 1%: the top's logic is sparse over a strip of about
440 by 110 um, and the reach, not the cell area, sets the count. A square grid cannot cover the strip within 25 um
with fewer than four rows of clusters. The pictures ``runs/pictures/lane_spares.png`` and ``top_spares.png`` show the
clusters in red and the identity tie pairs in green.

Identity bits
-------------

The identity check on the routed top read IDCODE version 0, manufacturer 0, node 5 and ``ID`` revision 0x01 from the
cells, with all 29 bits reaching their registers through one to four combinational cells and no other constant in
the IDCODE capture cones. The synthesized top holds all 58 tie cells. The proof of release 1.3's RTL against release
1.2's passed at both levels (``make base-equiv``), and against a copy of release 1.2's RTL with IDCODE bit 1 set it
failed at ``jtag_tdo`` (``make base-equiv-bad``).

The rehearsal (``make identity-rehearsal``) flipped every identity bit of the final top once, and the identity check
then read version 0xF, manufacturer 0x7FF, node 0x3A and revision 0xFE. The sign-off command's frozen check held
the flipped DEF to the base's with ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` kept and every layer but M1, V1 and M2 listed, and its routing check found no open or
short:

.. code-block:: text

    PASS  frozen       23 of 23 items passed, 128 s
    PASS  routing      6 of 6 items passed, 435 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

After the whole run the rehearsal target gained a simulation of the TAP on the flipped netlist (``make gate-tap``
with ``+idcode=FC5A1FFF``), which read the inverted IDCODE after TRST, after loading the IDCODE instruction and
after five TMS-high edges, and passed. With the base's expected IDCODE on the same netlist it failed on all three
reads (``IDCODE fc5a1fff after TRST, expected 0c5a1001``).

On the first rehearsal, with M1 and M2 listed as well, the frozen check failed on both: it counts a via on its cut
and on both its metals, so each flip shows on M1, V1 and M2 of the bit's net. In the drawn layout only the V1 cut
moves, since the via's M1 landing lies inside the tie cell's pin and its M2 landing inside the bar. The mask that a
flip changes is V1.

SRAM margin
-----------

In release 1.2 the stress case failed only on the tail unit's pad check after a plaintext SRAM's read. The
constraints' 10% derate leaves those paths 120 ps of slack, so no repair of the flow saw them, and the pad compare
kept single-strength RVT gates. The base's ECO stage now repairs setup once more with every SRAM's late delays taken
1.10 times 1.60 and its setup checks 1.60 times (``sram_repair_factor`` in the base lane's settings), then puts the
constraints' derates back. On the signed-off lane the stage's own figure at 1.60 went from -24.0 ps to +2.6 ps, and
flat timing's stress case at 1.60 gave +12.5 ps on the lane's SRAM read data. On the 1 GHz grade's lane the same
repair took two gates of the pad compare from RVT to LVT and moved no cell.

Project checks
--------------

Every project check of ``make signoff RELEASE=1.3`` passed: flat timing at SS, TT and FF, the lockup latches' hold
(37 of 37 latches timed), the hand-off constraints in a plain timer at both levels and corners, MBIST on the netlists
(2,789 TAP cycles, 2,561 SRAM cycles, lane and context SRAM faults found), the TAP and the four-state reset check on
the netlists, the layout check, the IR sum, the clock insertion delays, the slot check, the testbench with the SRAM
watch on the base's sources, the corner order of the timing views, the proof against release 1.2's RTL, the spare
check, the identity check, the rehearsal, the SRAM stress case at 1.60 and the scan shift check on the final
netlists, with no SRAM enabled while the chains shift.

DRC sampling
------------

The drc check ran with seeds 2, 3 and 4 on each level's final GDS beside the whole run's seed and passed each time:
at the lane 38 windows a run and 93 distinct windows over the four runs, at the top 270 a run and 588 distinct of
the 1,350 (``scripts/drc_windows.py``, ``runs/drc_windows_lane_base.txt`` and ``runs/drc_windows_top_base.txt``).
Each top run took 36 to 41 minutes at three jobs.

Release 1.2 after the base
--------------------------

Checkouts of commits de89b39 and 258d626 (the second after the identity wrapper, the spare margin and the SRAM repair)
rebuilt release 1.2's lane and top at eight threads from release 1.2's sources in ``build/release/1.2``, with
``make finish-lane abstract-lane finish-top GRADE=1g THREADS=8``, and both final DEFs equalled
``releases/1.2_layouts.sha256`` each time. Release 1.2's top synthesized from that tree equalled the released netlist
byte for byte.

Release 1.3.1, first patch
--------------------------

The revision's first change is in ``eco/1.3.1/01_revision_identity.patch``: the top's IDCODE version field becomes 1
and the ``ID`` revision field 0x02, and the testbench expects IDCODE 0x1C5A1001 and ``ID`` 0x7C5A0002. ``make
revision-bench`` applies it to a copy of the sources (``build/revision/src``) and runs the patched testbench with
the SRAM watch on the patched RTL, at 1.0 ns: every run passed. The patched testbench built on the base's RTL failed
its ring run (``ring read of ID gives 7c5a0001``) and its MBIST run (``IDCODE 0c5a1001 after reset, expected
1c5a1001``). The metal change that gives a layout this function, three identity bits flipped, is what the rehearsal
did for all 29 bits. The revision's second change, the SRAM enable observe flop, its ECO stage and its sign-off
configurations are not written yet.

Open
----

- The top's hold buffers rose from 1,869 (3.62%) to 3,844 (6.84%), 796 of them on context SRAM inputs, under the
  limit of 8% but twice release 1.2's. The global route stage of the signed-off top found -36.3 ps of hold at FF
  after its setup repair, against +0.1 ps on release 1.2's top, -1.1 ps on the first candidate's and -8.8 ps on
  release 1.2's top rebuilt with the repaired 1 GHz lane, and its hold repair padded 540 endpoints with 2,719
  buffers to the 10 ps margin. A timing run of the signed-off top's tree stage on global routes alone found 17
  endpoints below 0 at FF, the worst -19.4 ps on scan links in the dispatcher's lane port, and many more between 0
  and the margin, chiefly the receive stage's capture registers behind the ``rx_`` inputs. The placement that puts
  those paths so close to the margin came out of the top's timing-driven global placement after the lane's views
  changed by the two repaired gates, and is not mended. The top's hold at FF is +6.9 ps (release 1.2: +14.1).
- The lane's drop is 0.253% against 0.26%, at the same spot as release 1.2's.
- Release 1.3.1, the metal revision, is not built, and release 1.3 is not cut. Neither has a release run.
