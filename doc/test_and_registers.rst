Test access, memory BIST and the register ring
==============================================

The block top holds three small units that sit between the lanes' SRAMs, the tester and the chip's register ring.
The TAP (``tlsrx_tap``) runs on ``jtag_tck`` and gives the tester IDCODE, BYPASS and two MBIST instructions. The BIST
control (``tlsrx_bist_ctrl``) runs on ``clk``, decides whether a requested run may start, starts the five March C-
engines together and collects their result. The ring node (``tlsrx_ring_node``) answers register frames on
``ring_clk`` and hands commands to the core through ``tlsrx_ring_core``. The three clocks are asynchronous, so every
signal between these units crosses through a two-flop synchronizer (``tlsrx_sync2``), and every multi-bit value is
held stable while the level that qualifies it is synchronized.

The registers, instructions and frame formats seen at the top's ports are specified in the interface specification,
sections Ring node, Resets and TAP and MBIST. This document describes how the units implement them and what the rest
of the top must provide.

Unit ports
----------

All three units take the synchronized reset of each of their domains, and use it synchronously. The TAP alone takes
the raw ``jtag_trst_n`` as an asynchronous clear.

.. list-table:: ``tlsrx_tap`` (instance ``u_tap``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``jtag_tck``, ``jtag_trst_n``
     - in
     - 1, 1
     - TAP clock and the raw asynchronous TAP reset
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1, 1
     - Sampled on the rising edge of ``jtag_tck``
   * - ``jtag_tdo``
     - out
     - 1
     - Register output, changes on the falling edge of ``jtag_tck``
   * - ``start_req``
     - out
     - 1
     - Start request level, to ``tlsrx_bist_ctrl``
   * - ``start_ack``
     - in
     - 1
     - Its acknowledge from the core domain
   * - ``status_req``
     - out
     - 1
     - Status request level, to ``tlsrx_bist_ctrl``
   * - ``status_ack``
     - in
     - 1
     - Its acknowledge from the core domain
   * - ``status_data``
     - in
     - 24
     - MBIST status, held by the core domain while the handshake runs

.. list-table:: ``tlsrx_bist_ctrl`` (instance ``u_bist_ctrl``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``core_rst_n``
     - in
     - 1, 1
     - Core clock and the synchronized core reset
   * - ``start_req``, ``start_ack``
     - in, out
     - 1, 1
     - Start handshake with the TAP
   * - ``status_req``, ``status_ack``, ``status_data``
     - in, out, out
     - 1, 1, 24
     - Status handshake with the TAP
   * - ``core_idle``
     - in
     - 1
     - The dispatcher has no open record and no lane is busy
   * - ``cache_empty``
     - in
     - 1
     - No context cache entry is valid
   * - ``bist_running``
     - out
     - 1
     - Register. The dispatcher takes no descriptor while it is high
   * - ``lane_bist_start``
     - out
     - 4
     - Register, one bit to each lane's ``bist_start``
   * - ``lane_bist_done``
     - in
     - 4
     - Each lane's ``bist_done``
   * - ``lane_bist_fail``
     - in
     - 16
     - Lane ``k``'s ``bist_fail`` at bits ``[4k+3:4k]``
   * - ``cache_bist_active``
     - out
     - 1
     - Register output of the cache engine, to ``bist_active`` of the four context SRAM wrappers
   * - ``cache_bist_ce``, ``cache_bist_we``, ``cache_bist_addr``, ``cache_bist_wdata``
     - out
     - 1, 1, 8, 256
     - BIST port of the four context SRAM wrappers, common to all four
   * - ``cache_bist_rdata``
     - in
     - 1,024
     - Read data of context SRAM ``k`` at bits ``[256k+255:256k]``

.. list-table:: ``tlsrx_ring_node`` (instance ``u_ring_node``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - Ring clock and the synchronized ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - Frame from the previous node, straight from the pins
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - Frame to the next node. Data is a register, valid is a register ANDed with ``ring_rst_n``
   * - ``clk``, ``core_rst_n``
     - in
     - 1, 1
     - Core clock and the synchronized core reset
   * - ``core_idle``
     - in
     - 1
     - The same signal as the BIST control's, for ``STATUS`` bit 2
   * - ``dispatch_enable``
     - out
     - 1
     - ``CONTROL`` bit 0 after its synchronizer in the core domain
   * - ``inv_valid``, ``inv_ready``
     - out, in
     - 1, 1
     - Invalidate command handshake with the context cache
   * - ``inv_conn``, ``inv_all``
     - out
     - 16, 1
     - Connection to invalidate, or every entry. Held while ``inv_valid`` is high
   * - ``inv_done``
     - in
     - 1
     - One-cycle pulse from the cache when the accepted command has finished, in the accepting cycle or later
   * - ``count_record_good``, ``count_record_bad``, ``count_protocol_error``, ``count_cache_miss``
     - in
     - 1 each
     - Event pulses, one count for each cycle in which the input is high

TAP
---

The TAP controller is the sixteen-state machine of IEEE 1149.1, moved by ``jtag_tms`` on the rising edge of
``jtag_tck``. Five rising edges with ``jtag_tms`` high bring it to Test-Logic-Reset from any state, and
``jtag_trst_n`` does the same at once. The instruction register is four bits wide and captures ``0001``. Every TAP
flop has an asynchronous clear from ``jtag_trst_n``, so a TRST pulse with TCK stopped leaves the state,
the instruction and both handshake requests known. The TAP is not on a scan chain.

.. list-table:: Data registers
   :header-rows: 1
   :widths: 12 18 8 30 32

   * - IR
     - Instruction
     - Length
     - Capture-DR
     - Update-DR
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x0C5A_1001
     - nothing
   * - 0x8
     - ``MBIST_CTRL``
     - 1
     - 1 while a start request is still in its handshake
     - a 1 requests a start
   * - 0x9
     - ``MBIST_STATUS``
     - 24
     - the TAP's copy of the status
     - nothing
   * - 0xF and others
     - ``BYPASS``
     - 1
     - 0
     - nothing

The instruction takes effect at the rising edge that leaves Update-IR, half a cycle after the falling edge named by
the standard. No data register can be captured in between, so the tester sees no difference. Test-Logic-Reset loads
IDCODE at every rising edge spent there. ``jtag_tdo`` is a falling-edge register that shows bit 0 of the instruction
or data register in Shift-IR and Shift-DR and is 0 in every other state. The top has no output enable for it.

An Update-DR of ``MBIST_CTRL`` with 1 raises ``start_req`` on the falling edge of TCK in Update-DR, where IEEE 1149.1
places the update, unless the previous request is still in its handshake. The request acts in the core, so the run
starts even if the host stops TCK low in Update-DR, and it ends while TCK stands still. The unit bench
``tests/unit/tlsrx_tap_update_tb.sv`` (``make unit-tap-update``) stops TCK there for 6,000 ``clk`` cycles and reads
``0x300000`` once TCK runs again.
A request is in its handshake for at most 6 TCK cycles, and the shortest path from one Update-DR to the next is 5
cycles, so a tester that spaces its requests by 8 cycles in Run-Test/Idle never loses one. ``MBIST_CTRL`` captures 1
in that time.

The TAP keeps a copy of the 24-bit status and refreshes it for as long as TCK runs, by repeating the status
handshake described under Crossings. A change of the status in the core reaches the copy within 12 TCK cycles (10
was the most seen in the unit bench). The tester therefore waits in Run-Test/Idle for 12 cycles after a start
request before it reads ``MBIST_STATUS``, and after the run has had time to end.

BIST control
------------

A start request from the TAP raises ``bist_running`` as soon as it has passed the synchronizer and ``start_req_late``,
three ``clk`` edges after the falling edge of TCK in Update-DR. That leaves a descriptor offered in the two cycles
after that edge time to be taken ahead of the hold, so its start is refused. ``bist_running`` holds off the
dispatcher, and the decision follows eight cycles later. The check samples registered copies of ``core_idle`` and ``cache_empty`` in that eighth cycle.
The dispatcher may take a descriptor in the cycle before it sees ``bist_running``, so it must lower ``core_idle`` by
the seventh cycle after taking one.

.. list-table:: Outcome of a start request
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Outcome
   * - ``core_idle`` and ``cache_empty`` high, no run in progress
     - All four ``lane_bist_start`` bits and the cache engine's start pulse in the same cycle. Done, pass, refused and
       the fail map clear. ``bist_running`` stays high until the run ends
   * - ``core_idle`` or ``cache_empty`` low
     - Refused. Bit 22 is set and ``bist_running`` falls. Done, pass and the fail map keep their earlier values
   * - A run in progress
     - Refused. Bit 22 is set and the run goes on
   * - The core is in reset
     - The TAP sees the acknowledge high and sends no request, so the Update-DR is ignored

A run ends when all five engines report done. A lane lowers ``bist_done`` a few cycles after its start pulse, so an
engine counts as finished only once its done has been seen low since the start. The fail map is then taken from the
engines, bit ``4k+j`` from lane ``k`` SRAM ``j`` and bits 16 to 19 from the cache engine, and done and pass are set.
A core reset during a run stops every engine, since the lanes share the core reset, and the status then reads not
done.

The status word is bit 23 running, bit 22 refused, bit 21 pass, bit 20 done and bits 19 to 0 the fail map, as in the
interface specification.

March C- engine
---------------

``tlsrx_march`` runs March C- on ``COUNT`` memories of 256 words side by side, one operation a cycle, with a solid
background of all zeros or all ones. The elements are w0 in any order, then r0 w1 and r1 w0 going up, then r0 w1
and r1 w0 going down, then r0, so a run is 10 x 256 = 2,560 operations. Every read is checked in two registered
steps. The first step compares each 16-bit group with the expected value, and the second sets the memory's sticky
fail bit from its groups. From the start pulse to done takes 2,563 cycles. The lanes register ``bist_start`` and
``bist_done`` at their edge and the BIST control registers the lanes' done, so a block run measures 2,567 cycles
from the start pulse to the status reading done, well under the 5,000-cycle limit.

``active`` is a register and is high while operations are issued. It drives ``bist_active`` of the engine's SRAM
wrappers, which then take the BIST port. It rises at the edge that issues the first operation, so the switch of the
wrappers' multiplexers is a single-cycle path at speed, and the constraints of the ``mbist`` mode leave it free to be
timed. The other modes hold it at 0 by case analysis. Its register is ``u_bist_ctrl.u_march.active`` in the RTL.
Synthesis names the flop ``u_march.active$_SDFFE_PP0P_`` inside ``tlsrx_bist_ctrl``, an ASAP7 flop with a QN output
and an inverter to the ``cache_bist_active`` port, so the case analysis sets that flop's QN to 1.

Running MBIST through the TAP
-----------------------------

MBIST runs with ``clk`` at speed, the core and the ring out of reset, no traffic and no valid cache entry. Software
therefore first clears ``CONTROL`` bit 0 through the ring, waits for ``STATUS`` bit 2 (core idle), writes bit 31 of
``INVALIDATE`` to flush the cache and waits for ``STATUS`` bit 0 to fall. A start without these steps is refused.
Records that have started when bit 0 is cleared still complete, and so does a record whose first segment reaches the
dispatcher while another is open, so core idle follows once the sender has sent the remaining segments of the records it
began. The sender must start no new record from then on. The tester then uses the TAP as follows. Every register is
shifted bit 0 first, and the instruction register captures ``0001`` at each instruction scan.

#. Reset the TAP with a ``jtag_trst_n`` pulse or five TCK cycles with TMS high, and go to Run-Test/Idle. After a
   TRST pulse the TAP stays in Test-Logic-Reset for at least two TCK edges.
#. Shift ``0x8`` (``MBIST_CTRL``) into the instruction register.
#. Shift one 1 into ``MBIST_CTRL`` and pass through Update-DR. This Update-DR is the start request.
#. Shift ``0x9`` (``MBIST_STATUS``) into the instruction register and wait 12 TCK cycles in Run-Test/Idle, so that
   the TAP's copy of the status has caught up with the core.
#. Read the 24 status bits. A run that started reads running (bit 23) set and refused (bit 22) clear, that is
   ``0x800000``. A refused start reads bit 22 set and bit 23 clear.
#. Read the status again until done (bit 20) is set. Pass (bit 21) then gives the verdict, and bits 19 to 0 name
   every SRAM that failed. A run that passed reads ``0x300000``, and a run with one failing SRAM reads ``0x1`` in
   bits 23 to 20 and that SRAM's bit in the fail map.
#. Set ``CONTROL`` bit 0 again through the ring. The SRAM contents are unknown after the run and every cache entry
   is invalid, so the first records refill the cache.

The run itself ends about 2,600 ``clk`` cycles (3.1 us) after the Update-DR of step 3, and the TAP's copy follows
within 12 TCK cycles. A tester that reads only once can therefore wait that long and read, and one that polls sees
done at the first read after that time.

.. list-table:: Fail map, ``MBIST_STATUS`` bits 19 to 0
   :header-rows: 1
   :widths: 16 44 40

   * - Bit
     - SRAM instance
     - Use
   * - ``4k``
     - ``u_lane<k>.u_stage_lo.u_ram``
     - lane ``k``, ciphertext staging, low 64 bits of each block
   * - ``4k+1``
     - ``u_lane<k>.u_stage_hi.u_ram``
     - lane ``k``, ciphertext staging, high 64 bits
   * - ``4k+2``
     - ``u_lane<k>.u_plain_lo.u_ram``
     - lane ``k``, plaintext buffer, low 64 bits
   * - ``4k+3``
     - ``u_lane<k>.u_plain_hi.u_ram``
     - lane ``k``, plaintext buffer, high 64 bits
   * - ``16+k``
     - ``u_ctx_cache.u_ctx<k>.u_ram``
     - context SRAM ``k``, bits ``[256k+255:256k]`` of each row

Here ``k`` runs from 0 to 3, so bit 5 is lane 1's ``u_stage_hi`` and bit 18 is context SRAM 2. The instance names are
those of the RTL. The routed netlists keep them as escaped names under each lane instance and at the top, for
example ``u_lane1.\u_stage_hi.u_ram`` and ``\u_ctx_cache.u_ctx2.u_ram``.

Cycle counts
~~~~~~~~~~~~

The figures below were measured on the routed netlists by the gate-level bench, which starts and reads MBIST only
through the TAP, with TCK at 20 ns, and on the RTL by the block testbench and the unit bench.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Figure
     - Value
     - Run
   * - Operations at each SRAM, of which writes
     - 2,560 and 1,280
     - ``make gate-mbist``, every SRAM
   * - Update-DR of the start to the first SRAM operation
     - 29 ``clk`` cycles
     - ``make gate-mbist``
   * - Spread of the first operation over the 20 SRAMs
     - 1 cycle
     - ``make gate-mbist``
   * - First to last SRAM operation
     - 2,561 cycles
     - ``make gate-mbist``
   * - Start pulse to done in the core
     - 2,567 cycles
     - unit bench ``tb_tap``
   * - Update-DR of the start to the Capture-DR of the first status read that shows done
     - 2,789 ``clk`` cycles (3.28 us, 164 TCK cycles)
     - ``make gate-mbist``
   * - Update-DR of the start to the first lookup after the run
     - 2,592 cycles
     - testbench ``+test=mbist``

The 2,789 cycles depend on how often the tester reads. The gate-level bench reads the status 408 ``clk`` cycles after
the Update-DR and then every 28 TCK cycles (476 ``clk`` cycles), so done shows at its sixth read. The limit of the
specification is 5,000 cycles, and the bench fails a run whose done shows later than that.

Reproducing the runs
~~~~~~~~~~~~~~~~~~~~

The gate-level targets read the routed netlists of the build folder. ``GATE_TOP_NETLIST`` and ``GATE_LANE_NETLIST``
point them at other netlists, ``GATE_FOLDER`` sets their output folder, and ``GATE_SEED`` and ``GATE_PLUSARGS`` are
handed to the simulator. A gate-level run passes only when the bench prints its pass line and no failure, every
figure is printed, and exactly the named SRAM model took the injected fault (or none did).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Run
   * - ``make gate-mbist``
     - MBIST through the TAP on the routed netlists, once without a fault, once with bit 37 of word 201 of
       ``u_lane1.u_stage_hi.u_ram`` stuck at 0 and once with bit 250 of word 254 of ``u_ctx_cache.u_ctx3.u_ram``
       stuck at 1
   * - ``make gate-mbist-each``
     - One MBIST run for each of the 20 SRAMs with a stuck-at bit in that SRAM alone. The SRAM of fail map bit ``i``
       gets word ``(97i + 13) mod 256``, bit ``(29i + 5) mod 64``, stuck at ``i mod 2``
   * - ``make gate-tap``
     - The TAP's registers on the routed netlists: IDCODE after TRST and after its instruction, the instruction
       register's capture and length, BYPASS under each of the 13 codes that name no other register, reset by TMS,
       the lengths and captures of ``MBIST_STATUS`` and ``MBIST_CTRL``, a second start refused during a run, and a
       new start that clears done, pass and the refusal
   * - ``make bench BENCH_RUNS="mbist mbist_fault"``
     - The block testbench on the RTL, section Runs of the verification document
   * - ``make`` in the testbench tree's ``unit/infra``
     - The unit benches below

SRAM models and fault injection
-------------------------------

The behavioural models ``fakeram_256x64`` and ``fakeram7_256x256`` in the testbench tree have the ports of the kit's
models. They write whole words, keep their read data while ``ce_in`` is low, and turn the whole array to X when
``ce_in`` is 1 with an unknown write enable or address, or when ``ce_in`` itself is unknown. One stuck-at bit can be
placed in one macro instance with these plusargs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Plusarg
     - Meaning
   * - ``+sram_fault=PATH``
     - The end of the macro instance's hierarchical name, for example ``u_lane2.u_plain_hi.u_ram``. Backslashes and
       spaces of escaped names are ignored and ``/`` counts as ``.``, so flattened netlist names also match
   * - ``+sram_fault_addr=N``
     - Word address, default 0
   * - ``+sram_fault_bit=B``
     - Bit within the word, default 0
   * - ``+sram_fault_value=V``
     - 0 or 1, the value the bit reads as

The model that matches prints one line naming the fault at time zero. Reads of that word return the bit at the stuck
value.

Ring node
---------

A frame on ``ring_in_`` passes one register stage and leaves on ``ring_out_`` in the next ``ring_clk`` cycle.
A request addressed to node 5 (bit 47 low, bits 45 to 40 equal to 5) leaves the same stage as its response. Bit 47
is set, bits 46 to 32 are kept, and the data field carries the read data or the write data. The register address must
match exactly, so an address that is not a multiple of 4 reads as an unlisted one. Reads of ``INVALIDATE`` and
``SNAPSHOT`` return zero. Writes to read-only registers are answered and change nothing. The decode and read
multiplexer sit between the pins and the output register, which the 2.0 ns port budget at 5 ns allows.

.. list-table:: Timing of the register effects
   :header-rows: 1
   :widths: 40 60

   * - Effect
     - Delay
   * - ``CONTROL`` write to ``dispatch_enable``
     - 2 to 3 ``clk`` cycles after the ring edge that takes the frame
   * - ``INVALIDATE`` write to ``STATUS`` bit 0
     - set for a read in the next ring cycle
   * - ``INVALIDATE`` to ``inv_valid``
     - 3 to 4 ``clk`` cycles
   * - ``inv_done`` to bit 0 falling
     - 2 ``clk`` cycles and then 2 to 3 ring cycles. The unit bench saw bit 0 high for 6 ring cycles in all with the
       cache ready after 7 and done after 11 ``clk`` cycles
   * - ``SNAPSHOT`` write to the counter values it holds
     - the counts 3 to 4 ``clk`` cycles after the frame, each event counted 2 cycles after its pulse
   * - ``core_idle`` to ``STATUS`` bit 2, core reset to bit 3
     - 2 to 3 ring cycles, plus one ``clk`` cycle for bit 2

``INVALIDATE`` and ``SNAPSHOT`` are each ignored while their own busy bit is high, and the two can run at the same
time. During a core reset both busy bits read 1, so a command is ignored while the logic that would carry it out is
in reset.

The four event counters count in the core domain from the core reset and wrap at 32 bits. The snapshot hold in the
core follows the counters whenever no snapshot handshake is in progress and freezes when a request arrives. The ring
copies the hold into its four snapshot registers when the acknowledge arrives. The ring's snapshot registers read 0
after a ring reset.

Crossings
---------

Every crossing is a level through ``tlsrx_sync2``, and the launching side of every level is a register. There are
four-phase handshakes between TCK and the core for the start request and the status, and between the ring and the
core for invalidate and snapshot. Two levels cross alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Launched by
     - Direction
     - Synchronizer
     - Use
   * - ``u_tap.start_req``
     - TCK to core
     - ``u_bist_ctrl.u_start_sync``
     - start request, a run begins at its rising edge. A third register, ``start_req_late``, follows the
       synchronizer
   * - ``u_bist_ctrl.start_ack``
     - core to TCK
     - ``u_tap.u_start_ack_sync``
     - follows ``start_req_late``
   * - ``u_tap.status_req``
     - TCK to core
     - ``u_bist_ctrl.u_status_sync``
     - asks for the status
   * - ``u_bist_ctrl.status_ack``
     - core to TCK
     - ``u_tap.u_status_ack_sync``
     - qualifies ``u_bist_ctrl.status_data`` into ``u_tap.status_copy``
   * - ``u_ring_node.enable_level``
     - ring to core
     - ``u_core.u_enable_sync``
     - ``dispatch_enable`` level
   * - ``u_ring_node.inv_req``
     - ring to core
     - ``u_core.u_inv_sync``
     - qualifies ``inv_req_conn`` and ``inv_req_all`` into ``inv_conn`` and ``inv_all``
   * - ``u_core.inv_ack``
     - core to ring
     - ``u_ring_node.u_inv_ack_sync``
     - invalidate busy
   * - ``u_ring_node.snapshot_req``
     - ring to core
     - ``u_core.u_snapshot_sync``
     - freezes the snapshot hold
   * - ``u_core.snapshot_ack``
     - core to ring
     - ``u_ring_node.u_snapshot_ack_sync``
     - qualifies ``u_core.snapshot_hold`` into the ring's snapshot registers
   * - ``u_core.core_idle_level``, the core reset synchronizer
     - core to ring
     - ``u_ring_node.u_core_status_sync``
     - ``STATUS`` bits 2 and 3

In each handshake the requester raises its request when both request and synchronized acknowledge are low, and drops
it when it sees the acknowledge high. The responder's acknowledge follows its synchronized request. The exception is
the invalidate, whose acknowledge rises when the core takes the command and falls only when the cache has finished it
and the request is low, so the ring's busy bit (request or synchronized acknowledge) covers the whole command. Data
that crosses is held by its launching side from before the qualifying edge until the other side's request or
acknowledge has gone low again. The status and snapshot holds follow their source only while their handshake is idle.

On the core side every synchronizer of a request resets to 1 and every acknowledge resets to 1. A core reset
therefore looks like an acknowledge to the other side, and a request that is still high when the core leaves reset
is taken as already answered. A command in flight across a core reset is dropped. The synchronizers on the TCK side
have no reset. They settle within two TCK edges after TCK starts, well before the TAP can reach an Update-DR, and
their requesters are cleared by ``jtag_trst_n``.

Resets
------

A reset of one domain alone leaves the other two running and consistent. The table gives what each reset does to
these units.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Its own domain
     - The other side
   * - ``rst_n``
     - BIST control to idle, not done and not refused, with every engine stopped. Counters to 0. ``inv_valid`` low
       and the command dropped. The acknowledges read 1
     - The TAP's pending start is acknowledged without a run, and its status copy keeps the status from before the
       reset until the first handshake after it. The ring's busy bits read 1 and fall within the interface
       specification's bound after the core leaves reset (4 ring cycles was the most seen)
   * - ``ring_rst_n``
     - Node registers to their reset values, snapshot registers to 0, requests low. No frame passes and
       ``ring_out_valid`` is low from the first edge of the synchronized reset
     - A command the core has taken runs to its end. The ring's busy bit stays high after the reset until the core
       has finished it, so a new command cannot overtake it
   * - ``jtag_trst_n``
     - TAP to Test-Logic-Reset with IDCODE, requests low, status copy 0
     - A run already started goes on. The next status handshake brings the copy up to date

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The reset synchronizer is two plain flops, so a raw reset that is low across ``N`` rising edges gives a synchronized
reset that is low for ``N`` cycles, or ``N - 1`` when the first stage goes metastable at either end. Every control
register of these units takes its reset value at the first edge of the synchronized reset, including both stages of
each synchronizer, and no handshake needs the other side to see the reset. The units here therefore need one
synchronized cycle, which ``N = 2`` guarantees. The interface specification's 16 ``clk`` cycles and 4 ``ring_clk``
cycles cover that with room, and its 16 cycles come from the lanes and the dispatcher. The handshakes stay consistent
for a core reset of any length. If the ring has not seen the reset's acknowledge by the time the core leaves reset,
the core keeps the acknowledge high because the request is still high, and the ring then drops the request. That
longest case is 2 to 3 ring cycles to see the acknowledge, 3 ``clk`` cycles to see the request fall, and 2 to 3 ring
cycles to see the acknowledge fall, inside the bound of the interface specification, section Resets. ``jtag_trst_n`` clears the TAP through the flops'
asynchronous clear, which needs only the cell's minimum pulse width, far below the 10 ns of the specification.

Unit benches
------------

The benches are in the testbench tree under ``unit/infra`` and their makefile builds and runs them in Verilator with
two threads. They were also run in the four-state simulator, where the TAP bench's checks that the TAP state, the
instruction, the handshake lines and ``jtag_tdo`` are known after a TRST with TCK held low passed, and so did the ring
bench.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Bench
     - What it checks
     - Result
   * - ``tb_sync``
     - two-edge latency and reset values of ``tlsrx_sync2``, assertion and release of ``tlsrx_reset_sync``
     - passes
   * - ``tb_leaf``
     - clock gate edges with enable and test enable, writes and reads through both wrapper ports, read data held with
       ``ce`` low
     - passes, and fails on the kit's models, which merge a write into the old word
   * - ``tb_march``
     - every operation against a written-out March C- sequence, run length, fail bit of each of eight memories with a
       stuck-at bit in one of them, restart, reset in mid-run
     - 2,563 cycles, the right memory flagged in every fault run
   * - ``tb_tap``
     - IDCODE, IR capture, BYPASS and an unlisted code, refused and accepted starts, the status through the TAP, a
       start during a run, a core reset in a run, TRST in mid-request, a core reset on a request in flight, TDO
       changing only while TCK is low
     - 2,567 cycles to done, status latency 10 TCK cycles, a 256x64 fault in lane 2 reads fail map 0x00200 and a
       256x256 fault in context SRAM 3 reads 0x80000
   * - ``tb_ring``
     - ID, control, status and snapshot reads, pass-through of 200 random frames, back-to-back requests, invalidate
       with the cache ready at once and with done in the accepting cycle, snapshots quiet and while counting, the
       first access after each reset, core, ring and both resets at the minimum lengths at every cycle of an
       invalidate (90 ``clk`` offsets, 24 ring offsets), a snapshot across a core reset
     - passes, busy fell within 4 ring cycles of the core leaving reset

The ``random`` target runs the TAP and ring benches from five random start states, and the ``faults`` target runs
the fault cases. Each bench was seen to fail on a wrong expectation or a changed copy of the RTL. The TAP bench failed
for an expected fail map that named the wrong lane, for TDO on the rising edge and for a refusal rule without
``cache_empty``. The ring bench failed for a core-side acknowledge that reset low and for an acknowledge raised only
at the end of the command. The march bench failed for element 3 run upwards. The TAP bench also checks the status
crossing: the core raises the acknowledge only with the request high and lowers it only with the request low, holds
the status while the acknowledge is high, and the TAP copies it only then. A status hold that is not frozen during its
handshake, and an inverted request synchronizer, each fail it.

Runs on the routed netlists
---------------------------

These runs took a copy of the routed netlists of both levels, the same files as the final layouts of the whole
sign-off runs, with seed 1. ``make gate-tap`` passed. ``make gate-mbist`` passed its three runs: without a fault
the status read ``0x300000`` at done, and each fault run read done, no pass and the fail map bit of its SRAM alone
(``0x100020`` and ``0x180000``).

``make gate-mbist-each`` passed for all 20 SRAMs. In every run the status read done with pass clear and exactly the
bit of the faulty SRAM set in the fail map, every SRAM took 2,560 operations with 1,280 writes and no unknown enable,
the 20 SRAMs started within one cycle of each other and ran 2,561 cycles, and done showed 2,789 ``clk`` cycles after
the start's Update-DR. Each run took 3 to 5 s of simulation. The table lists the runs in the order of the fail map.

.. list-table:: ``make gate-mbist-each``, one stuck-at bit in one SRAM a run
   :header-rows: 1
   :widths: 8 34 10 8 10 14 16

   * - Bit
     - SRAM with the fault
     - Word
     - Bit
     - Stuck at
     - Status at done
     - Cycles to done
   * - 0
     - ``u_lane0.u_stage_lo.u_ram``
     - 13
     - 5
     - 0
     - ``0x100001``
     - 2,789
   * - 1
     - ``u_lane0.u_stage_hi.u_ram``
     - 110
     - 34
     - 1
     - ``0x100002``
     - 2,789
   * - 2
     - ``u_lane0.u_plain_lo.u_ram``
     - 207
     - 63
     - 0
     - ``0x100004``
     - 2,789
   * - 3
     - ``u_lane0.u_plain_hi.u_ram``
     - 48
     - 28
     - 1
     - ``0x100008``
     - 2,789
   * - 4
     - ``u_lane1.u_stage_lo.u_ram``
     - 145
     - 57
     - 0
     - ``0x100010``
     - 2,789
   * - 5
     - ``u_lane1.u_stage_hi.u_ram``
     - 242
     - 22
     - 1
     - ``0x100020``
     - 2,789
   * - 6
     - ``u_lane1.u_plain_lo.u_ram``
     - 83
     - 51
     - 0
     - ``0x100040``
     - 2,789
   * - 7
     - ``u_lane1.u_plain_hi.u_ram``
     - 180
     - 16
     - 1
     - ``0x100080``
     - 2,789
   * - 8
     - ``u_lane2.u_stage_lo.u_ram``
     - 21
     - 45
     - 0
     - ``0x100100``
     - 2,789
   * - 9
     - ``u_lane2.u_stage_hi.u_ram``
     - 118
     - 10
     - 1
     - ``0x100200``
     - 2,789
   * - 10
     - ``u_lane2.u_plain_lo.u_ram``
     - 215
     - 39
     - 0
     - ``0x100400``
     - 2,789
   * - 11
     - ``u_lane2.u_plain_hi.u_ram``
     - 56
     - 4
     - 1
     - ``0x100800``
     - 2,789
   * - 12
     - ``u_lane3.u_stage_lo.u_ram``
     - 153
     - 33
     - 0
     - ``0x101000``
     - 2,789
   * - 13
     - ``u_lane3.u_stage_hi.u_ram``
     - 250
     - 62
     - 1
     - ``0x102000``
     - 2,789
   * - 14
     - ``u_lane3.u_plain_lo.u_ram``
     - 91
     - 27
     - 0
     - ``0x104000``
     - 2,789
   * - 15
     - ``u_lane3.u_plain_hi.u_ram``
     - 188
     - 56
     - 1
     - ``0x108000``
     - 2,789
   * - 16
     - ``u_ctx_cache.u_ctx0.u_ram``
     - 29
     - 21
     - 0
     - ``0x110000``
     - 2,789
   * - 17
     - ``u_ctx_cache.u_ctx1.u_ram``
     - 126
     - 50
     - 1
     - ``0x120000``
     - 2,789
   * - 18
     - ``u_ctx_cache.u_ctx2.u_ram``
     - 223
     - 15
     - 0
     - ``0x140000``
     - 2,789
   * - 19
     - ``u_ctx_cache.u_ctx3.u_ram``
     - 64
     - 44
     - 1
     - ``0x180000``
     - 2,789

The faults of this target lie in the low 64 bits of every word, so in a context SRAM they reach only its first
quarter of bits. The context SRAM fault of ``make gate-mbist`` sits at bit 250. The check was also seen to fail. A run
with the fault in ``u_lane2.u_plain_lo.u_ram`` and the bench told to expect it in ``u_lane2.u_plain_hi.u_ram``
(``GATE_PLUSARGS=+fault_expect=u_lane2.u_plain_hi.u_ram``) failed on the fail map, ``00400`` against ``00800``.
