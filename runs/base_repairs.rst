Release 1.3 base: three repairs
===============================

Three faults were found in the tapeout base as first signed off (run record Release 1.3 tapeout base): a planned
reset or an MBIST start begun during traffic never reached core idle, an Update-DR of ``MBIST_CTRL`` started the run
only on the rising edge that leaves Update-DR, and no mode timed the switch of the MBIST select. Two are RTL faults
of the top and one a fault of both levels' constraints, and the repairs change the top's netlist, so both levels were
laid out again from the repaired sources by the base's flow, not mended by an ECO. The lane's RTL did not change and
its layout was rebuilt unchanged in content. The run that signs the result off is ``make signoff RELEASE=1.3
THREADS=8 SIGNOFF_JOBS=8`` at commit c27a6d6, whose later commits change CI, defaults and documents only
(section Sign-off).

Stop inside a record
--------------------

The dispatcher took a descriptor in ``IDLE`` only while ``dispatch_enable`` was high, and popped the receive queue
there under the same condition, so with ``CONTROL`` bit 0 clear the continuation segment of an open record waited at
the head of the queue like a new record. The record never received its remaining blocks, its lane stayed busy and
``STATUS`` bit 2 never rose, so the stop procedure of a planned reset, and the same steps before MBIST, waited for
ever. The dispatcher now holds only descriptors with ``first`` set while dispatch is disabled, and every descriptor
while MBIST runs, when no record can be open. The register's description, the top's dispatcher and idle sections and
both stop procedures state the rule, including that a first segment waiting at the head of the receive queue holds
back every beat behind it, so the sender must send the open records' remaining segments first.

The test is a context cache case of the top testbench, ``tests/cases/cache/stop_in_record.txt``. The model's case
language got a ``segments`` line, so the case's connection 0107 has records of 121 blocks in segments of 40, 40 and
41. The case clears ``CONTROL`` bit 0 at the last refill beat of the record's row, while the first segment passes,
waits for the record's status, flushes, waits for the flush, resets the core and sends a second record. On the
repaired RTL all 103 case runs pass. On release 1.2's RTL, which has the fault (``make mend-tests-1.2``)::

    BENCH FAIL case stop_in_record: records still open after 20000 cycles (cycle 266376, 266376.500 ns)

The update edge of MBIST_CTRL
-----------------------------

The TAP raised ``start_req`` in its rising-edge process while in Update-DR, so the request came with the edge that
leaves the state, half a TCK cycle after the falling edge where IEEE 1149.1 places an update. A host that stops TCK
low in Update-DR got no run until TCK rose again. ``start_req`` is now a register on the falling edge, and the
test and registers section says when the update acts. The instruction register keeps its update on the rising
edge, which no data register can observe.

The test is a unit bench of the block top's RTL in four states, ``tests/unit/tlsrx_tap_update_tb.sv`` (``make
unit-tap-update``, in ``make unit`` and CI). After reset, with no traffic and nothing cached, it shifts a 1 into
``MBIST_CTRL``, stops TCK low after the falling edge in Update-DR for 6,000 ``clk`` cycles, then goes to
Run-Test/Idle, selects ``MBIST_STATUS``, waits 12 TCK cycles and reads the status. The repaired RTL reads
``0x300000``, done and pass. Release 1.2's RTL (``make unit-tap-update TAP_UPDATE_RTL=1.2``)::

    tlsrx_tap_update_tb: MBIST_STATUS 800000 after TCK stood low for 6000 clk cycles in Update-DR
    TAP UNIT FAIL: MBIST_STATUS 800000, expected 300000 (done and pass): the start did not take effect on the falling edge in Update-DR

The first sign-off run after this change stopped in the lane's coverage and mutant checks on the top testbench's
``mbist`` run, which offers a descriptor 0 to 15 cycles after the falling edge of each of 16 start requests and
expects the starts to go from refused (descriptor taken first) to run (descriptor held)::

    BENCH FAIL the starts 0 to 15 cycles ahead of a descriptor did not go from refused to run (cycle 97722, 97722.400 ns), after: tlsrx_tb: starts with a descriptor 0 to 15 cycles behind: 0 refused, 16 ran

With the request half a TCK cycle earlier, the BIST control's hold reached the dispatcher before any of those
descriptors. Before the repair the boundary lay at offset 11 (11 refused, 5 ran). The start request now passes a
third register, ``start_req_late``, after its two-flop synchronizer before it raises ``bist_running``. The boundary is
then at offset 2 (2 refused, 14 ran) on seeds 0 to 7 at 1.0 ns, and at 1.176 ns on seed 1, and the held descriptor
waits 2,584 cycles for its lookup against 9 for the one before, one cycle over the run's bound as before. The whole
testbench with the SRAM watch passes on the repaired RTL (``make bench-watch RELEASE=1.3``), and so do the TAP, BIST
control and March unit benches.

The MBIST select
----------------

Both levels' constraints held the March engines' ``active`` register by case analysis in every mode, at the
functional side in func and the scan modes and at the BIST side in mbist, and flat timing did the same for the
lanes' engines. ``active`` rises at the edge that issues the first operation, a write to address 0 whose chip enable
is ``active`` itself, so the select's switch through every SRAM wrapper's multiplexers is a single-cycle path that
no mode timed. The mbist constraints now leave the register free, and so does flat timing in mbist. Sign-off's mbist
mode then times the switch together with the functional paths through the multiplexers, which func times as well.
The hand-off constraints of mbist follow, since the views are written from the same files.

The sign-off reports give each mode's worst paths, not the select's own, so the select was timed in a session of
the project's own on each level's final layout with the sign-off command's SS parasitics and the mbist constraints
(``report_checks -from`` the register's ``QN``). Its worst paths end at SRAM write data pins: +162.1 ps in the lane (``u_stage_hi.u_ram/wd_in[4]``) and +147.9 ps at the top
(``u_ctx_cache.u_ctx0.u_ram/wd_in[172]``).

To see the check fail where the path misses, ``make flat-select-bad GRADE=base`` builds a bad input with
``scripts/select_bad_netlist.py``: a copy of the lane's final netlist in which the two cells on the select register's
``QN`` net, an INVx4 and a BUFx3, are the kit's weakest inverter and buffer (INVxp33, HB1xp67), on the same
parasitics. Flat timing at SS then fails in mbist at a lane SRAM pin and meets setup in func, where the select is
held::

    flat-select-bad: Flat SS: mbist: setup -408.9 ps (TNS -401025.6) at u_lane1/u_stage_hi.u_ram/wd_in[4]
    flat-select-bad: Flat SS: func: setup +30.0 ps (TNS +0.0) at tx_valid

Layout
------

The repaired top's netlist placed differently, and the setup repair after global placement replaced six of the
manufacturer field's TIELO cells, whose load in the TAP lay far off, with new tie cells beside the load and removed
the originals (22 tie cells added, 6 removed). The spare stage then stopped on its own check that every identity bit
has both cells, at ``u_idcode_manufacturer.g_bit[0]``: no TIELO.

The synthesized netlist carries no ``dont_touch``, so global placement now sets it on every identity tie cell and its
loaded net, and the spare stage clears it while it places and rewires each pair. The lane has no identity cells.

The lane's RTL, constraints for the flow and layout are unchanged, and its rebuilt layout gave the same sign-off
figures as the first base's. The top was laid out twice. The first layout of the repaired top met every sign-off
check, but flat timing's SRAM stress case failed at 1.60 on a context SRAM's read data::

    Flat SS SRAM x1.60: func: group context SRAM read data setup -19.7 ps, u_ctx_cache.u_ctx3.u_ram/rd_out[78] -> u_dispatch.state[0]$_SDFFE_PP0P_/D

The top's settings had no stressed repair of their own; the first base's top had met the case by +40.9 ps without
one, on another placement. The top's ECO stage now repairs its context SRAMs' paths at the factor 1.60 as the lane's
does: -15.9 ps before and +21.6 ps after the repair on the router's extraction, with setup in func unchanged at
+42.9 ps and hold at FF +10.4 ps.

Sign-off
--------

``make signoff RELEASE=1.3 THREADS=8 SIGNOFF_JOBS=8`` ran at commit c27a6d6 in the main checkout, from a build
that held the re-laid layouts. It ended in SIGNOFF PASS at the lane and at the top, and every project check of
release 1.3 passed, in 120 minutes::

    SIGNOFF PASS tlsrx_lane_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlsrx_top_base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        84 of 84 items passed, 1298 s
    setup/func/SS 0.049409 ns (at least 0), cm_rsp_data[43] to u_ctx_cache.beat_data[43]$_DFF_P_/D
    hold/func/FF 0.00749 ns (at least 0), rx_data[29] to u_dispatch.u_rx.capture_data[29]$_DFF_P_/D

An earlier run of the same command, on the first re-laid top, had passed both levels' sign-off and every project
check but the SRAM stress case (section Layout). The figures below are the sign-off command's and the project
checks', with the SRAMs' typical-only views derated by 10%, so every figure that rests on those views is an
estimate. The first base is the layout signed off at commit c184209 (run record Release 1.3 tapeout base).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First base
     - Base with the repairs
   * - Lane setup at SS, hold at FF
     - +48.7 ps, +13.2 ps
     - +48.7 ps, +13.2 ps
   * - Top setup at SS, hold at FF
     - +25.2 ps, +6.9 ps
     - +49.4 ps (``cm_rsp_data[43]``), +7.5 ps (``rx_data[29]``)
   * - BIST select to the SRAMs in mbist at SS, lane and top
     - not timed
     - +162.1 ps, +147.9 ps
   * - Flat timing: setup at SS, hold at FF; TT
     - +7.0 ps, +12.4 ps; +90.5 ps, +23.5 ps
     - +30.0 ps (``tx_valid``), +10.5 ps; +108.9 ps, +19.4 ps
   * - SRAM stress case at 1.60, lane SRAM read data and context SRAM read data
     - +12.5 ps, +40.9 ps
     - +12.5 ps, +20.8 ps
   * - Top hold buffers
     - 3,844, 6.84%, 796 on context SRAM inputs
     - 1,443, 2.92%, none on an SRAM input
   * - Top SLVT share of cells
     - 2.92%
     - 2.02%
   * - IR at the workload, lane and top (VDD)
     - 0.253%, 2.050%
     - 0.253%, 2.050%
   * - Block power at the workload
     - 261.5 mW
     - 261.5 mW
   * - Top spares
     - 58 clusters, 87.9 um2, 1.84%
     - 57 clusters, 86.4 um2, 1.89%, worst reach 23.03 um
   * - Mean ``clk`` insertion at the top's registers, SS and FF
     - 381.6 ps, 226.0 ps
     - 382.1 ps, 226.6 ps (release 1.1: 385.7 ps, 228.8 ps)
   * - Top cells at synthesis
     - 21,981
     - 22,061
   * - Mutants caught, top, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - MBIST cycles on RTL, through the TAP on the routed netlists
     - 2,594, 2,789
     - 2,585, 2,789

The drc check also ran with seeds 2, 3 and 4 on the lane's final GDS and passed. The lane's layout drew the same 93
distinct windows of 190 over the four runs, with the same kept markers, as the first base's lane
(``runs/drc_windows_lane_base.txt``). The top's runs with further seeds were stopped when the top was laid out again and were not repeated.

What was not run
----------------

- Releases 1.0, 1.1 and 1.2 have the three faults. Their sources and layouts are unchanged, but their sign-off
  configurations read the same constraint files, so their mbist mode now times the select too, and the same
  testbench cases, whose stop case their RTL fails, so their benches fail on this checkout. CI now runs only their
  lock and design checks, and the base's bench, coverage and mutants. Their whole sign-off runs were not repeated.
- The drc check ran with further seeds on the lane's GDS only, not on the top's.
- Release 1.3.1's identity patch (``eco/1.3.1``) applies to the repaired sources (``make revision-sources``), but
  its testbench run (``make revision-bench``) was not repeated on them. No ECO of the metal revision was built on the
  new base.
