Verification scripts
====================

Sign-off runs the self-checking testbench on the RTL and the netlists. The project adds short simulations of its own
for the checks that sign-off does not make. Each one runs in the four-state simulator from a make target, and it
passes only when the simulator exits without an error and the bench prints its pass line with no failure line.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Script
     - Target
     - What it checks
   * - Four-state reset check
     - ``make xcheck``
     - From an unknown start, no control output of ``tlsrx_top`` or of the lane ports is unknown after the resets or
       while one record per lane runs (DR-6, DR-7)
   * - Layout check
     - ``check-layout``
     - On the final layout of each level, the floorplan targets again, then the SLVT share, the hold-buffer area,
       the macro halos, the channels at the core edges, the pin groups and, at the top, no signal wire in the fuse
       keep-out
   * - IR sum
     - ``ir-sum``
     - The lane's and the top's worst static drop added per rail against the block's limit, and a full-width M8 and
       M9 strap of the right net under every bump site (DR-10)
   * - MBIST on the netlists
     - ``gate-mbist``, ``gate-mbist-each``
     - March C- runs on all 20 SRAMs at once, started and read through the TAP alone, passes in under 5,000 cycles,
       and fails with the right macro named when one SRAM model carries a stuck-at bit
   * - TAP on the netlists
     - ``gate-tap``
     - IDCODE, the instruction register, BYPASS under every unlisted code, and the lengths, captures and effects of
       ``MBIST_CTRL`` and ``MBIST_STATUS``
   * - Reset check on the netlists
     - ``gate-xcheck``
     - The four-state reset check with the layout netlists in place of the RTL
   * - Release 1.1 proof
     - ``eco-equiv``
     - The patched RTL of each level, synthesized as the flow does, equals release 1.0's RTL with ``test_mode`` held
       at 0; the SRAMs are compared at their pins and the top's lanes as black boxes. Held at 1 it fails
   * - Release 1.1 testbench
     - ``eco-bench``
     - The patched testbench with an SRAM watch bound to every SRAM model: in the ``resets`` run no SRAM is enabled
       while ``test_mode`` is high, and all 20 models are sampled. On release 1.0's RTL (``ECO_BENCH_RTL=release``)
       it fails with 701 accesses

   * - Corner order of the timing views
     - ``views-corner-check``, ``abstract-corner-check``
     - Every delay, output transition, minimum period and pulse width of a level's FF Liberty view below its TT
       view's, and those below the SS view's, with the same arcs in all three; five bad FF views made from the
       lane's must each fail it
   * - Spare check
     - ``spare-check``, ``spare-check-bad``
     - On the tapeout base's final layouts, every cluster holds each kind once, the spare table matches the DEF,
       every logic cell lies within the level's reach of a cluster, every unused spare's inputs are on its
       cluster's tie cells and its outputs open, every tie cell has a load, and no spare is in a chain
   * - Identity check
     - ``identity-check``, ``identity-check-bad``
     - On the base's routed top netlist, each of the 29 identity bits is driven by its tie cell of the expected
       value, the idle cell drives a stub with no load, and the bit's net reaches its register through
       combinational cells with no other constant in the register's cone
   * - Release 1.3 proof
     - ``base-equiv``, ``base-equiv-bad``
     - The base's RTL of each level, synthesized by the flow, equals release 1.2's RTL with every identity bit at
       its tie cell's value, the top's with release 1.3's repairs of the dispatcher, the TAP and the BIST control
       applied to it (``releases/mend_1.3.patch``); against a copy of that reference with IDCODE bit 1 set the top's
       proof fails
   * - Tests of the repairs on release 1.2
     - ``mend-tests-1.2``
     - The TAP update bench, the stop bench with interleaved lanes and the top testbench's cache case
       ``stop_in_record`` each fail on release 1.2's RTL, which has the faults, with their own failure lines

The last three are targets of a make fragment that is read after the main makefile, for example
``make -f Makefile -f make/gate.mk gate-mbist``. The MBIST and TAP bench was written from the interface
specification, section TAP and MBIST, and from Test access, memory BIST and the register ring, sections TAP and BIST
control.

The release 1.1 proof is an equivalence check, and the release 1.1 testbench runs in Verilator, as the sign-off
command's bench does. Both are targets of ``make/eco_checks.mk``, which the main makefile reads.

The layout check and the IR sum are not simulations. They are an OpenROAD script and a Python script that judge
the final layouts and the sign-off reports, and they are targets of their own fragment, for example
``make -f Makefile -f make/phys.mk check-layout``. Neither builds a layout, so a missing final DEF or report fails
them.

Four-state reset check
----------------------

The bench ``tlsrx_xcheck_tb`` drives ``tlsrx_top`` alone. Every register and every SRAM word starts unknown, since
the SRAM models leave their arrays uninitialized. The bench first confirms that some top control outputs are
unknown before any reset, so a run that started from known values cannot pass. It then goes through these steps.

#. ``jtag_trst_n`` is pulsed low for 10 ns while ``jtag_tck`` is held low. Right after the pulse ``jtag_tdo`` must be
   known, and in the RTL the TAP state must be Test-Logic-Reset, the instruction IDCODE and both requests to the core
   known.
#. ``rst_n`` is held low for 16 ``clk`` cycles and ``ring_rst_n`` for 4 ``ring_clk`` cycles, together. These are
   the minimum lengths of the interface specification, section Resets.
#. From the release of each reset to the end of the run, the signals below are sampled once a cycle in their own
   clock domain and must be known.
#. One record of 48 bytes is sent to each lane (connections 0x1230 to 0x1233, the four suites). A small context
   manager model answers the resync request and each fetch with a row of random keys. At the same time the TAP reads
   IDCODE and then ``MBIST_STATUS``, and the ring reads ``ID`` and ``STATUS``. The run ends when every lane has sent
   its status segment and both reads are done.

.. list-table:: Checked signals
   :header-rows: 1
   :widths: 38 62

   * - Signal
     - Must be known
   * - ``rx_ready``, ``tx_valid``, ``tx_first``, ``tx_last``, ``cm_req_valid``, ``cm_rsp_ready``
     - every ``clk`` cycle
   * - ``tx_data``
     - while ``tx_valid`` is high
   * - ``cm_req_kind``, ``cm_req_wb_valid``
     - while ``cm_req_valid`` is high
   * - ``cm_req_conn``
     - in a fetch request
   * - ``cm_req_wb_conn``, ``cm_req_wb_seq``
     - while ``cm_req_wb_valid`` is high
   * - ``rec_valid``, ``rec_ready``, ``ctx_valid``, ``ctx_ready``, ``out_valid``, ``out_ready``, ``bist_start``,
       ``bist_done`` of ``u_lane0`` to ``u_lane3``
     - every ``clk`` cycle
   * - ``rec_data``, ``ctx_data``, ``out_last`` and ``out_data``
     - while the port's valid is high
   * - ``ring_out_valid``, and ``ring_out_data`` while it is high
     - every ``ring_clk`` cycle
   * - ``jtag_tdo``
     - at every rising edge of ``jtag_tck``
   * - IDCODE, all 24 bits of ``MBIST_STATUS``, the ring's ``STATUS``
     - when read. IDCODE must read 0x0C5A_1001 and the status must show the BIST control idle, not done and not
       refused
   * - In the RTL only: ``bist_running``, ``lane_bist_start``, ``cache_bist_active``, both acknowledges of the BIST
       control, ``dispatch_enable``, ``inv_valid``, the dispatcher's ``idle`` and ``cache_empty``. TAP state,
       instruction and both requests
     - every cycle of their clock

The record data are random and their verdicts are not checked here, since the testbench does that. The bench only
requires that each lane gives a status within 40,000 cycles, so that the traffic really ran.

Running it
~~~~~~~~~~

``make xcheck`` runs the RTL in ``build/xcheck/rtl``, where the log and the file list are kept. A netlist replaces
the RTL through ``XCHECK_NETLIST``. For the routed block, the top's netlist and the lane's netlist are given
together, because the lanes are instances of the lane module in the top's netlist.

.. code-block:: sh

   make xcheck XCHECK_NETLIST="build/tlsrx_top/placed.v build/tlsrx_lane/placed.v" XCHECK_FOLDER=build/xcheck/placed

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Variable
     - Meaning
   * - ``XCHECK_NETLIST``
     - Netlist files in place of the RTL. The kit's cell models are then added and the inside probes are left out
   * - ``XCHECK_FOLDER``
     - Folder of the run under ``build/``, ``build/xcheck/rtl`` by default
   * - ``XCHECK_SEED``
     - Seed of the record and row data, 1 by default
   * - ``XCHECK_PLUSARGS``
     - Extra plusargs, for example ``+omit_reset=core``
   * - ``XCHECK_DESIGN``
     - The whole design file list, if neither default fits

A netlist runs without specify paths or timing checks. The kit has models of its regular threshold cells only, so
the driver writes copies renamed for the low and super-low threshold cells into the run folder, and the kit's empty
modules stand in for tap, fill and decap cells. The SRAMs use the behavioural models of the testbench tree in both
cases. A flattened top netlist no longer names the TAP state or the BIST control's ports. There the IDCODE read
through the TAP shows that state and instruction came out of the TRST pulse right.

Showing that it fails
~~~~~~~~~~~~~~~~~~~~~

``+omit_reset=core``, ``+omit_reset=ring`` or ``+omit_reset=trst`` leaves that reset unapplied, and the run must
fail. Without the core reset every lane's valid and ready, ``rx_ready``, ``tx_valid`` and the BIST control's outputs
are reported unknown from the first checked cycle. Without the ring reset ``dispatch_enable`` stays unknown in the
core, so ``rx_ready`` does too and no record is taken. Without TRST the TAP state, its instruction and ``jtag_tdo``
stay unknown. On the placed netlists the same run also turns every lane port and the top's valid and ready outputs
unknown, because the TAP's unknown start request reaches the BIST control, whose RTL takes an unknown condition as
false.

Runs so far
~~~~~~~~~~~

The check was run on the first RTL of the block top and on its synthesized and placed netlists, with the lane's
netlist of the same stage. All three gave the same result. Every checked signal was known except ``tx_last``, which
was unknown in every cycle from the end of the core reset on (1,668 samples), so the check fails. The merger's port
register loads its first and last bits without a reset, and while the port is idle it keeps loading the last bit of
an empty lane buffer. With ``tx_last`` gated by ``tx_valid`` in a copy of the merger, the RTL passed with seeds 1, 2
and 3. Each lane's status left 475 cycles (SHA-256) or 587 cycles (SHA-1) after its last block, and the TAP and ring
reads returned known values. A run takes about one second on the RTL and two on the placed netlists. The runs on
the layout netlists are given under Simulations of the layout netlists below.

Simulations of the layout netlists
----------------------------------

The three gate-level checks read the top's netlist and the lane's netlist, which the top instantiates four times.
``GATE_TOP_NETLIST`` and ``GATE_LANE_NETLIST`` name them, and they default to the final netlists of both levels.
The kit's cell models come with renamed copies for the low and super-low threshold cells, as in the reset check,
and the SRAMs use the behavioural models of the testbench tree, whose arrays start unknown. Every register starts
unknown too.

A driver script writes the file list and runs the simulator. It fails before the run when an input is missing,
unreadable or empty, when a netlist does not define its module exactly once or leaves a module without its end, or
when the top netlist lacks its four lane instances or four context SRAMs or the lane netlist its four SRAMs. After
the run it fails unless the simulator exited 0, the bench printed its pass line exactly once and no failure line,
every figure that the target names was printed as a whole number, and the SRAM models reported the injected fault
in exactly the macro that was asked for (or no fault in a run without one). Each run keeps its file list and log
in its own folder under ``build/gate``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Variable
     - Meaning
   * - ``GATE_TOP_NETLIST``, ``GATE_LANE_NETLIST``
     - The two netlists, ``build/tlsrx_top/final.v`` and ``build/tlsrx_lane/final.v`` by default
   * - ``GATE_FOLDER``
     - Folder of the runs, ``build/gate`` by default
   * - ``GATE_MBIST_RUNS``
     - Runs of ``gate-mbist``, ``pass lane_fault top_fault`` by default
   * - ``GATE_LANE_FAULT``, ``GATE_TOP_FAULT``
     - Macro of each fault run, ``u_lane1.u_stage_hi.u_ram`` and ``u_ctx_cache.u_ctx3.u_ram`` by default
   * - ``GATE_LANE_FAULT_AT``, ``GATE_TOP_FAULT_AT``
     - Word, bit and stuck value of each fault run, as SRAM model plusargs
   * - ``GATE_PLUSARGS``
     - Extra plusargs for every run

The bench ``tlsrx_gate_tb`` drives the TAP as a host does. TMS and TDI change while TCK is low at 50 MHz, and TDO
is read just before the rising edge, where it has been stable since the falling edge. In every TCK cycle outside
Shift-IR and Shift-DR, TDO must read 0, and it must never be unknown. The receive, egress and ring ports stay idle,
and a small context manager answers the resync request that follows the core reset.

TRST is held low while the core and ring resets go by and for three TCK cycles after them, with TMS high. The TAP's
synchronizers of the start and status acknowledges have no reset, so they must sample a known acknowledge before
TRST releases the requesters. With TCK stopped during TRST (``GATE_PLUSARGS=+trst=tck_stopped``) the first TCK
edges read them unknown, and the status handshake carries that unknown from then on. In the netlists the status
copy then reads ``X00000`` after a start, since running, done and pass go unknown, and it never recovers. The RTL
does not show this, because an unknown condition counts as false there, and in silicon the synchronizers settle to
0 or 1, either of which the handshake survives. The reset check does not show it either, because the status it
reads never changes. A host that reads ``MBIST_STATUS`` in a four-state simulation of the netlists must therefore
clock TCK during TRST.

MBIST on the netlists
~~~~~~~~~~~~~~~~~~~~~

``gate-mbist`` makes three runs. Each reads ``MBIST_STATUS`` after the resets, which must show the BIST control idle,
not refused and not done. It then writes 1 into ``MBIST_CTRL``, waits 12 TCK cycles and reads the status, which must
show running and neither done nor refused. It polls ``MBIST_STATUS`` until done, at most 40 times. At done the status
must show neither running nor refused. A run without a fault must read pass with a zero fail map, and a fault run must
read no pass with the fault's fail map bit alone. The bench takes the expected bit from the macro's name, with the
order of the interface specification, section TAP and MBIST, and of Lane partition, section MBIST. The
``+fault_expect`` plusarg names another macro for the bench to expect.

While the run is watched, the bench also counts the operations at the chip enable of each of the 20 macros in the
netlists. Every macro must take exactly 2,560 operations, 1,280 of them writes, with its enable and write enable
never unknown, and the first operations of all 20 must lie within 8 cycles of each other. This shows that every
SRAM takes one whole March C- run and that the runs go side by side.

.. list-table:: Figures of the MBIST runs
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Meaning
   * - ``mbist_tap_cycles``
     - ``clk`` cycles from the TCK edge that enters Update-DR of the start to the TCK edge of the Capture-DR that
       first reads done. It must be under 5,000. It includes the status copy's lag and the polling interval, so it
       is an upper bound of what a host sees
   * - ``mbist_sram_cycles``
     - ``clk`` cycles from the first SRAM operation of the run to the last, over all 20 macros
   * - ``mbist_start_spread``
     - Cycles between the first operation of the earliest and the latest macro

``gate-mbist-each`` puts a stuck-at bit into each of the 20 macros in turn, at word ``(97 i + 13) mod 256``, bit
``(29 i + 5) mod 64`` and value ``i mod 2`` for macro ``i`` of the fail map, and each run must name exactly that
macro.

TAP on the netlists
~~~~~~~~~~~~~~~~~~~

``gate-tap`` checks the TAP in this order. A register's length is shown by shifting a pattern 16 bits longer than
the register and finding it again delayed by exactly the register's length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Must hold
   * - Data scan right after TRST
     - 0x0C5A_1001, 32 bits long (``+idcode=HEX`` sets another expected value)
   * - Instruction scan of 8 bits
     - 0001 captured, then the first four bits shifted in, so the instruction register is 4 bits long
   * - ``IDCODE`` (0x1)
     - 0x0C5A_1001, 32 bits long
   * - 0x0, 0x2 to 0x7, 0xA to 0xF
     - Each is ``BYPASS``, captures 0 and is 1 bit long
   * - Five TMS-high edges from Shift-DR
     - Test-Logic-Reset, after which a data scan reads IDCODE again
   * - ``MBIST_STATUS`` (0x9)
     - 24 bits long, known, and idle, not refused and not done after the resets
   * - ``MBIST_CTRL`` (0x8) updated with 0
     - 1 bit long, captures 0, and no run starts
   * - ``MBIST_CTRL`` updated with 1
     - Captures 1 on the shortest path to the next Capture-DR, and 0 again 8 cycles later
   * - A second start 8 cycles later, during the run
     - Running and refused, and the run goes on to done and pass with the refusal kept
   * - A start after done
     - Running, with done, pass and refused clear

Runs
~~~~

The runs below used the final netlists of both levels (``build/tlsrx_top/final.v`` and ``build/tlsrx_lane/final.v``),
both built from the same RTL. The top's placed netlist with the lane's final netlist gave the same results and
figures. The times are wall clock on the shared machine with two simulator threads, compile included.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Target
     - Result
     - Time
   * - ``gate-mbist``, no fault
     - Status 0x300000 (done and pass), ``mbist_tap_cycles`` 2,789, ``mbist_sram_cycles`` 2,561,
       ``mbist_start_spread`` 1, 2,560 operations at each of the 20 macros
     - 4 s
   * - ``gate-mbist``, lane fault
     - Bit 37 of word 201 of ``u_lane1.u_stage_hi.u_ram`` stuck at 0. Status 0x100020, fail map bit 5 names that
       macro
     - 4 s
   * - ``gate-mbist``, top fault
     - Bit 250 of word 254 of ``u_ctx_cache.u_ctx3.u_ram`` stuck at 1. Status 0x180000, fail map bit 19 names that
       macro
     - 5 s
   * - ``gate-mbist-each``
     - Each of the 20 macros named by its own fault, every run with the same three figures
     - 3 to 5 s each
   * - ``gate-tap``
     - Every step passes. After the refused second start the status reads 0xC00000, at done 0x700000, after a new
       start 0x800000
     - 8 s
   * - ``gate-xcheck``
     - Pass. No unknown sample in 1,672 core, 393 ring and 94 TCK samples, and each lane gave its status (latency
       475 or 587 cycles)
     - 4 s

The MBIST figures match Test access, memory BIST and the register ring, section March C- engine. The engines start
within one cycle of each other and take 2,560 cycles, and a host that polls through the TAP sees done 2,789 cycles
after its start, well under the limit of 5,000.

Showing that they fail
~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input, made from the final netlists where the input is a netlist, and failed as
listed.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Bad input
     - Result
   * - ``GATE_TOP_NETLIST`` naming a file that does not exist
     - The driver stops before the run with ``missing, unreadable or empty input``
   * - Top netlist without its last ``endmodule``
     - The driver stops with ``has a module without its endmodule``
   * - Top netlist with a stray word in one line
     - The simulator rejects the netlist and exits 1, and no pass line is printed
   * - Lane netlist with the chip enable of ``u_plain_lo.u_ram`` tied low
     - ``u_laneK.u_plain_lo.u_ram took 0 operations`` for each lane, and the fail map reads ``0XXXX``
   * - Top netlist with bits 0 and 1 of lane 1's ``bist_fail`` swapped, lane fault run
     - ``fail map 00010, expected 00020``, so the fault is located in the wrong macro
   * - ``GATE_PLUSARGS=+fault_expect=u_lane1.u_stage_lo.u_ram``, lane fault run
     - ``fail map 00020, expected 00010``
   * - ``GATE_LANE_FAULT=u_lane1.u_stage_high.u_ram``, which names no macro
     - The bench reports that the path names none of the 20 macros, the run reads pass, and the driver reports that
       no SRAM model took the fault
   * - ``GATE_PLUSARGS=+idcode=0C5A1002`` with ``gate-tap``
     - ``IDCODE 0c5a1001 after TRST, expected 0c5a1002``, and the same after the instruction scan and the TMS reset
   * - ``XCHECK_PLUSARGS=+omit_reset=core`` or ``+omit_reset=trst`` with ``gate-xcheck``
     - Without the core reset the top's valid and ready outputs and the lane ports read unknown (120 failure
       lines), and without TRST ``jtag_tdo`` and each lane's ``bist_start`` do (123 failure lines)
   * - ``GATE_PLUSARGS=+trst=tck_stopped`` with ``gate-mbist``
     - ``MBIST_STATUS X00000 has unknown bits`` from the first read after the start, and done is never seen

Flat timing of the block
------------------------

Sign-off times each level alone, and the top sees each lane only through the lane's timing views. Flat timing
reads the top's netlist with the lane's netlist linked under each of ``u_lane0`` to ``u_lane3`` and times the
block as one design. The paths across the lane edges then see the real cells and wires on both sides, and each
lane's clock tree hangs on the top's tree. ``make -f Makefile -f make/flat.mk flat-timing`` runs
``scripts/flat_timing.tcl`` in the router's Tcl shell, on four threads, once for SS and once for FF, each corner in
a session of its own. Both corners run even when the first fails, and the target fails if either does.

The script reads the kit's Liberty files of the corner for the regular, low and super-low threshold cells and the
views of both SRAMs. The top's parasitics are read as they are, and the lane's once for each lane with
``read_spef -path``. Each mode starts from a fresh link and reads the top's constraints of that mode
(``tlsrx_top_func.sdc`` and so on) as sign-off reads them on a finished layout. The clock tree counts as built, so
the port budgets count from the mean register arrival, clocks are propagated, on-chip variation and the recovery,
removal and clock gating checks are on, and the parasitics are read again after the constraints.

For each corner and mode it prints these lines, each starting with ``Flat`` and the corner, and writes the worst
paths of every group and the worst path through each lane's pins to ``build/flat/CORNER/MODE.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``setup``, ``hold``
     - Worst slack and total negative slack over the whole block, with the endpoint of the worst path
   * - ``crossing setup``, ``crossing hold``
     - The worst paths through the pins of any lane, with start and end points (``FLAT_PATHS`` on each side)
   * - ``hold inside the lanes``
     - The worst hold from a lane's register to a register of the same lane, set against the lane's own sign-off
       figure of that mode and corner when ``FLAT_LANE_REPORT`` names the lane's sign-off report

The run fails on any negative slack, on a missing input, on a parasitics file that is not of its level, on a lane
instance that does not hold the lane's netlist, on a lane input that the top leaves open, on a cell with pins but no
timing view, on more loaded nets without parasitics than ``FLAT_UNANNOTATED_LIMIT`` (0), on a lane report without
the hold figure of a mode, and on a figure or an annotation report that cannot be read. Cells without a timing view
and without pins, the taps, are counted and allowed. Nets that drive nothing, such as unused carry outputs, need no
parasitics.

Until the top is routed and signed off, ``FLAT_TOP_PARASITICS=estimated`` times the top without parasitics. The
top's clock port then drives every top register directly, which no tree will do, so each lane's tree is timed from
its root with a slew of ``FLAT_LANE_CLOCK_SLEW`` (50 ps), as a clock derived from ``clk`` that the constraints'
path exceptions on ``clk`` also cover. The top's registers and ports wait at the lanes' mean register latency, as
a balanced top tree would make them. Every line then says ``estimated``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``
     - The netlists, ``build/tlsrx_top/final.v`` and ``build/tlsrx_lane/final.v`` by default
   * - ``FLAT_TOP_PARASITICS``, ``FLAT_LANE_PARASITICS``
     - Folders with one SPEF a corner as sign-off writes them, ``build/signoff/tlsrx_top/parasitics`` and
       ``build/signoff/tlsrx_lane/parasitics`` by default, or ``estimated`` for the top
   * - ``FLAT_LANE_REPORT``
     - The lane's sign-off report, ``build/signoff/tlsrx_lane/report.json`` when it exists
   * - ``FLAT_CORNERS``, ``FLAT_FOLDER``
     - ``SS FF`` and ``build/flat`` by default
   * - ``FLAT_UNANNOTATED_LIMIT``, ``FLAT_PATHS``, ``FLAT_LANE_CLOCK_SLEW``
     - 0 nets, 3 paths and 50 ps by default

``make -f Makefile -f make/flat.mk lockup-hold`` reads the same layouts with ``scripts/lockup_hold.tcl`` and times
the hold of the shift path through every lockup latch in both scan modes at each corner. In ``scan_shift`` it also
times setup and hold from the BIST select register of the top and of each lane to the next flop of its chain, which it
finds by name in the chain order file. The constraints hold that register's ``QN`` pin by case analysis, which leaves
the link with no timed path, so the script lifts the case analysis on those five pins alone and fails on a register
that it cannot find, on a link without a timed path and on a negative slack.

Runs
~~~~

The estimated run took the top's placed netlist, and the lane's final netlist with the parasitics and the
sign-off report of the same lane layout. A second run took a routed top whose layout still had 2,479 shorts, with
parasitics that we extracted ourselves with the kit's rules, so its top figures are only a first look. All figures
are in ps and hold for every lane, since the four lanes are equal. A corner took 48 to 73 s.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run, corner
     - Setup
     - Hold
     - Crossing setup
     - Crossing hold
     - Hold in lanes
     - Result
   * - Estimated, SS
     - +45.2
     - +3.7
     - +190.9
     - +109.9
     - +43.7
     - Pass
   * - Estimated, FF
     - +346.6
     - -3.4
     - +393.0
     - +55.8
     - +15.0
     - Fail
   * - Routed top, SS
     - -65.9
     - -193.5
     - +145.4
     - +119.2
     - +43.7
     - Fail
   * - Routed top, FF
     - +303.0
     - -135.2
     - +348.7
     - +64.2
     - +15.0
     - Fail

The lane's own sign-off of the same layout gave setup +45.2 ps at SS and hold +42.3 ps at SS and +15.0 ps at FF.
Flat timing found the same worst setup path with the same slack, in the hash engine's chaining register, and hold
inside the lanes of +43.7 ps and +15.0 ps, so the block costs the lanes nothing here. The lane's worst hold at SS
alone starts at the ``ctx_data`` input, whose path in the block starts at a top register and has over 100 ps.

The worst crossing setup is a scan path from a top lockup latch into a lane scan input. The worst crossing hold
runs from a lane's ``bist_fail`` register into the BIST control in the estimated run, and from a lane's egress port
register into the merger on the routed top. The estimated hold misses at FF are scan inputs of the top's own
registers, which have neither wires nor a tree yet. On the routed top, hold fails in the scan modes at the ring
node's enable synchronizer, where the scan modes time ``ring_clk`` and ``clk`` together, and setup fails in mbist
at the write data of the context SRAMs. Both lie inside the top.

Two gaps of the top's constraints show in flat timing. They derate only the context SRAMs by 10%, so the lane
SRAMs' paths are timed without their derate, which left the paths out of them 10.9 ps better at SS and FF than with
it. Outside ``mbist`` they also hold no lane's BIST select by case analysis, which only adds the other selection's
paths. The port budgets count from the mean arrival of all registers, lanes included, which on the routed top lay 5.8 ps (SS) and
1.0 ps (FF) before the mean of the top's own registers.

Showing that it fails
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Bad input
     - Result
   * - The default inputs before the top has sign-off parasitics
     - ``FAIL missing input build/signoff/tlsrx_top/parasitics/SS.spef``, before any timing
   * - The lane's netlist of an older build, which still has ``rec_last``
     - ``FAIL u_lane0/rec_last is an input of the lane's netlist that the top leaves open``, and the same for the
       other three lanes
   * - The lane's parasitics of an older build with the current lane netlist
     - ``FAIL 45544 loaded nets have no parasitics``, and setup at SS falls to -564.8 ps at a lane SRAM
   * - The lane's parasitics in place of the top's
     - ``FAIL ... holds no parasitics of tlsrx_top``, before any timing
   * - The testbench's sign-off report as ``FLAT_LANE_REPORT``
     - ``FAIL ... gives no hold figure of mode func at SS``, and the same for the other modes
   * - The base lane's final netlist with the BIST select register's first inverter and buffer swapped for INVxp33
       and HB1xp67 (``make flat-select-bad GRADE=base``)
     - ``FAIL`` in mbist at SS, setup -408.9 ps at ``u_lane1/u_stage_hi.u_ram/wd_in[4]``. func meets setup
       (+30.0 ps), since case analysis holds the select there

Layout check
------------

``scripts/check_layout.tcl`` holds the final layout of one level against the physical targets of the plan. It reads
the kit's LEFs and the level's final DEF (and at the top the lane's abstract) and first runs the whole floorplan check
on it, so utilization, macro orientation, pin edges and spans, unit areas, the lane channels, the keep-out and the
routing layers are judged again on the routed level. It then adds the targets below. A fault, an input that is
missing or cannot be read, or a cell whose threshold voltage cannot be told from its name fails the run, which ends
with ``check_layout LEVEL: all targets met`` only when nothing failed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - How it is judged
   * - Routed level
     - The DEF must hold routed signal nets, so that a placed DEF given by mistake fails.
   * - SLVT, at most 28% of cells
     - The logic cells are every standard cell except fill, decap and taps. SLVT cells (masters ending in ``_SL``) are
       counted by number and by area, and both shares must be 28% or less.
   * - Hold buffers, under 8% of cell area
     - Hold repair names each buffer that it adds ``hold`` and a number, and the check finds them by that name in
       the DEF. Their area over the logic cell area must be under 8%. A hold buffer that drives an SRAM input,
       directly or through further hold buffers, is counted apart, since the SRAM inputs have a hold budget of
       their own (DR-11).
   * - Lane utilization, 54%
     - From the floorplan check, counted as the plan counts it: standard cells with taps, without fill and decap,
       plus the macros, over the core. The plan gives no tolerance, so the floorplan check's 2 percentage points are
       kept. The standard cells alone over the core less the macros are printed beside it.
   * - Halo
     - No cell, fill included, lies within the flow's halo of 1.08 um around an SRAM or a lane.
   * - Channels at the core edges
     - In the lane, each SRAM stands against its side of the core and each column's upper SRAM within one row of
       the north edge, so no strip too narrow for a row is left beside them. At the top no cell lies in the lane
       row's band, up to the halo above the lanes, which covers the channels between the lanes and at both ends of
       the row, and the widths of the end channels are printed. The plan gives the pair channels, the bus band and
       the strip as approximate sizes only, so they are printed and not judged.
   * - Pin sides
     - The flow's pin groups keep the edges of the plan's table of top port budgets: ``rx_`` west, ``tx_`` east,
       ``cm_``, ``jtag_`` and ``scan_`` north, ``ring_`` south. Every top signal pin falls in a group, and the
       floorplan check holds each pin to its group's edge and span. Every lane pin lies on the north edge, as the
       interface specification states.
   * - Fuse keep-out
     - No signal wire or via of the top on M1 to M7 lies in the south-west 25 x 25 um.

``make -f Makefile -f make/phys.mk check-layout`` runs both levels on ``build/tlsrx_lane/final.def`` and
``build/tlsrx_top/final.def``, and fails if either fails. ``LAYOUT_LANE_DEF`` and ``LAYOUT_TOP_DEF`` name other
layouts. A run takes about 30 s on the lane and 2.5 minutes on the top.

Showing that it fails
~~~~~~~~~~~~~~~~~~~~~

Each bad input below is a copy of a final DEF with one change, and each run failed as listed. The floorplan check's
own faults are shown with that check.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Bad input
     - Result
   * - Lane with every logic cell's master changed to its SLVT twin
     - ``SLVT: 40948 of 40948 logic cells (100.00%)``
   * - Lane with every unnamed gate renamed ``hold`` and a number
     - Hold buffers take 53.59% of the cell area, 617 of them on SRAM input nets
   * - Lane with one fill cell moved to 0.1 um from a staging SRAM
     - ``halo: 1 cells within 1.08 um of a macro``
   * - Lane with the upper staging SRAM moved 2.16 um east
     - ``2.16 um from the west edge``, and 2,281 cells in its halo
   * - Lane DEF cut off after 30 MB
     - ``cannot read`` the DEF
   * - The placed top in place of the routed one
     - ``holds no routed signal net``
   * - Top with one M3 segment added to a net inside the keep-out
     - ``keep-out: 1 signal wires inside, first {_00003_ on M3}``

In one more copy of the lane, the gate that drives a data input of a staging SRAM and the gate ahead of it were
renamed as hold buffers. The run passed and counted exactly those two on SRAM input nets, which shows the walk back
through a chain of hold buffers.

Runs so far
~~~~~~~~~~~

Both levels met every target on their final layouts, the lane as routed with 41,991 signal nets and the top with
its row register between the SRAM pairs and 30,375 signal nets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Lane
     - Top
   * - SLVT cells
     - 529 of 40,938 (1.29%)
     - 369 of 28,691 (1.29%)
   * - SLVT area
     - 37.0 of 5,905.8 um2 (0.63%)
     - 36.8 of 4,384.9 um2 (0.84%)
   * - Hold buffers
     - 953, 78.2 um2 (1.32%), none on SRAM inputs
     - 1,587, 140.9 um2 (3.21%), none on SRAM inputs
   * - Utilization
     - 54.4% of an 89.8 x 179.6 um core (standard cells alone over the core less the macros 44.8%)
     - not a target
   * - Channels
     - SRAM columns flush with the west and east edges and 0.10 um below the north edge, AES channel 56.4 um
     - lane channels 9.99 um, row 38.90 um from the west edge (14.98 um from the keep-out) and 5.05 um from the
       east edge, pair channels 27.99 um, bus band 28.1 um, strip 112.3 um

The bus band and the strip are wider than the plan's 16 and 100 um because the top is now 443.9 x 296.2 um.

IR sum
------

``scripts/ir_sum.py`` adds the static IR drops of the two levels. A lane's drop adds to the top's drop at the lane's
supply pins, so the block's drop on a rail is at most the lane's worst plus the top's worst. The script reads the
``ir`` section of each level's sign-off report, takes each rail's worst drop in percent of the supply, and judges the
sum against 2.4% at the workload's power and 1.25 times the sum against 3% (the plan, section Power). A report must
be of the right level and must list the level's final DEF among its inputs with the hash that the DEF has now, so a
report left from an earlier layout fails. A rail without a figure, such as one where the check stopped on an error,
fails too.

It then checks the bump feed that DR-10 asks for on the top's DEF. It reads the VDD and VSS straps on M8 and M9 from
the special nets, and every one must be 2.0 um wide, the full width of the power plan. The bump sites are placed as
the power plan places them, on a 50 um grid from 25 um in at the south-west corner with VDD on that site and the
nets alternating along every row and column. Each site's pad, a 16 um square until the chip gives its pad size
(``--pad-size``), must cover at least one strap of its own net on M8 and one on M9 across the strap's whole width,
running under the site's centre. A line of the special nets that the script cannot parse fails the run.

``make -f Makefile -f make/phys.mk ir-sum`` reads ``build/signoff/tlsrx_lane/report.json`` and
``build/signoff/tlsrx_top/report.json``, which a whole sign-off run or ``signoff run ... --only ir`` writes.
``IR_LANE_REPORT`` and ``IR_TOP_REPORT`` name other reports. The script takes a second.

Showing that it fails
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Bad input
     - Result
   * - The lane's report with the lane's DEF rebuilt since
     - ``was not made on build/tlsrx_lane/final.def as it stands``
   * - The top's report given as the lane's
     - ``is a report of tlsrx_top, not of tlsrx_lane``
   * - A top report whose VSS item is an error of the check
     - ``cannot read the ir item drop/VSS`` and ``no drop of VSS``, while VDD is still added
   * - A copy of the top's report with its VDD drop raised to 2.1%
     - ``VDD: lane 0.415% + top 2.100% = 2.515%``, over 2.4%, and 3.143% over 3%
   * - Top DEF with the VSS straps on M9 narrowed to 1.0 um
     - ``44 M8 or M9 straps under 2.0 um``
   * - Top DEF without the two VDD straps on M9 near x = 25 um
     - ``3 pads cover no full strap of their net``, the VDD sites of the first column
   * - Top DEF with one M8 strap's point misspelt
     - ``cannot parse`` with the line number

Runs so far
~~~~~~~~~~~

The drops below come from ``signoff run ... --only ir`` on the routed lane of the build before the current one (963
hold buffers, the same core and SRAMs) and on two routed tops, the earlier one of 443.9 x 284.0 um and the current
one of 443.9 x 296.2 um, whose core M6 straps are cut over the context SRAMs. All rest on the workload's simulated
activity and on the SRAMs' stated power, and the SRAMs' typical views make them estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 20 20

   * - Top
     - Rail
     - Lane
     - Top
     - Sum (limit 2.4%)
     - At 1.25 times (limit 3%)
   * - earlier
     - VDD
     - 0.415%
     - 1.334%
     - 1.749%
     - 2.186%
   * - earlier
     - VSS
     - 0.423%
     - 1.230%
     - 1.653%
     - 2.066%
   * - current
     - VDD
     - 0.415%
     - 13.970%
     - 14.385% (fails)
     - 17.981% (fails)
   * - current
     - VSS
     - 0.423%
     - 13.303%
     - 13.726% (fails)
     - 17.157% (fails)

With the earlier top the sum meets the block's limit on both rails, although the lane alone is over its 0.4% share,
at a cell beside its north edge. The current top fails by far. Its worst drops, 98 mV on VDD and 93 mV on VSS, lie at
the four context SRAMs, which now draw their current over the 0.12 um M5 straps from the M6 straps beside them. The
earlier top, with M6 straps over the SRAMs, was worst at ``u_lane3``.

The lane drew 41.6 mW in its own run, and both top runs took each lane instance at that power, about 221 mW over the
whole block. Without the lane's own whole sign-off run the top's check gives the lane instances no power, and the
earlier top then dropped only 0.894% on VDD. On the earlier top the bump feed points of the committed configuration
put the VSS sites of the top row at y = 283.0 um, beyond the end of the VSS straps on M9 at 282.969 um, so its VSS drop
stopped on an error, and that run used the points moved onto the straps. On the current top the straps reach
295.1 um. Every bump site of the plan's checkerboard (27 VDD and 27 VSS) had at least one full-width strap of its net
on M8 and on M9 under its pad, on both tops.

Corner order of the timing views
--------------------------------

A timing view written in a session with several corners loaded can carry another corner's figures, and a fast view
with slow clock-to-output delays hides hold misses at the parent. ``scripts/views_corner_check.py`` reads a level's
SS, TT and FF Liberty views with a reader of its own, which fails on a statement that it cannot parse and on an arc
type or table kind in a pin's timing that it does not know, and judges
every table of every delay arc (clock-to-output, combinational, clock tree path) and output transition, and each
minimum period and pulse width of a clock pin. Each table is interpolated at the ends and the middle of the ranges
that the three views' tables share on each axis, and every value must fall strictly from SS to TT to FF. The three
views must hold the same arcs, under the same related pin, sense and condition, and their nominal voltages must rise
from SS to FF. Setup and hold figures at the ports are counted, with how many of their points are out of order, but
not judged, since each is a data delay less a clock delay. A missing file, a table whose variables differ between
the views or a point outside a table's range fails the check.

``make views-corner-check`` runs it on the hand-off views of both levels in ``make signoff`` of the 1 GHz grade, and
``make abstract-corner-check`` on the lane's abstract views that the top's stages read, in CI.

Showing that it fails
~~~~~~~~~~~~~~~~~~~~~

Each run of either target also writes five bad FF views from the lane's and fails unless the check fails on each and
passes on the given views: the SS view named and powered as FF, the FF view with the SS view's minimum periods, the
FF view with its first clock-to-output table doubled, the FF view without its first clock-to-output arc, and the FF
view cut in half. ``make views-corner-probe`` writes the lane's FF view with both corners loaded in one session of
the router's timer, and the check fails on it as well (run record 1 GHz grade, section Corner order of the views).

Spare and identity checks
-------------------------

``scripts/spare_check.py`` reads a level's final DEF, its spare table, the chain order of the hand-off views and
the reach of the level's settings (15 um in the lane, 25 um at the top), and fails on any of these: a cluster that
lacks a kind or holds one twice, a table row whose master, place or orientation differs from the DEF, a spare in the
DEF that the table lacks, a logic cell whose centre lies beyond the reach of the nearest cluster's centre, an input
of an unused spare that is not on its own cluster's tie cell with the flow's polarity, an output with a load, a tie
cell with no load, and a spare in the chain order. It prints the clusters, cells and spare area, its share of the
standard-cell area, the worst distance and its cell. Spares that a metal change takes are listed with ``--taken``
and are then exempt from the tie and open-output rules only. ``make spare-check-bad`` writes seven bad copies of each
level's inputs (a cluster without its NAND2, a spare input on a logic net, a spare output with a load, a tie cell
with its loads taken, a logic cell moved out of reach, a spare flop in the chain order, a table row with a wrong
place) and passes only if each fails with its miss and the given inputs pass.

``scripts/identity_check.py`` reads the top's routed netlist, with the lanes and SRAMs as black boxes, and the
expected IDCODE, node number and ``ID`` value. For each identity bit the net ``<bit>.bit`` must be driven by the
pair's cell of the expected value alone and have a load, the other cell must drive a stub with no load, a path
through combinational cells must reach the D pin of the bit's register (``u_tap.dr_shift[k]`` for IDCODE bit k,
``u_ring_node.ring_out_data[k]`` for revision bit k, some ``u_ring_node.ring_out_data`` flop for each node bit),
and the register's cone, traced back, must reach the bit's net. An IDCODE bit's capture cone must hold no other tie
cell, literal or undriven net. ``make identity-check-bad`` writes six bad netlists (a bit's loads moved to a new
TIELO, to a literal 0 and to a new TIEHI, a bit on the wrong cell, the idle cell with a load, a register fed past
the bit) and passes only if each fails with its miss and the given netlist passes.
