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
reads returned known values. A run takes about one second on the RTL and two on the placed netlists. The routed
netlists have not been run yet.
