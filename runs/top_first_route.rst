First routes of the top
=======================

These runs take the placed top, with the routed lane's abstract and its timing views, through the clock tree,
global and detailed routing (``make finish-top``). Each stage times the top at the slow corner (SS) and the fast
corner (FF) in one session. The figures are the flow's own: estimated wires up to global routing, extracted wires
after detailed routing. The floorplan that came out of them is in commit 327e7dd.

Clock tree
----------

The lane's timing views carry its clock insertion (140 to 240 ps at SS), and the tree builder balances the top's
registers against the lanes' registers through it: the top's registers arrive at about 405 ps at SS and the lanes'
clock pins at about 165 ps. The context SRAMs hang on buffers of their own 35 to 45 ps ahead of the registers' mean,
as in the lane, and none of their inputs needed a hold buffer.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Global route
     - Detailed route
   * - A
     - as placed at the start: pairs 40 um apart, 20 um pair channels, the dispatcher's row register west of the
       west pair, the ``cm_`` pins over both pairs, die 443.7 x 284.0 um
     - first routes 79,119 tracks short on 31,795 edges, none left after 21 rounds; setup -483.4 ps (TNS
       -30,406) before repair and -58.7 ps after
     - stopped at 3,301 faults after four rounds
   * - B
     - pairs 60 um apart, ``cm_`` pins over the gap between them
     - setup -10.2 ps before repair, +34.0 ps after; 5.3% of the die over 100% at the inner SRAMs
     - 8,839 faults after ten rounds, 3,638 of them M6 shorts; the router named the wires over
       ``u_ctx_cache.u_ctx2.u_ram``
   * - C
     - as B, with the row register and the dispatcher's lane port between the pairs and a 3:2 die of 443.9 x
       296.2 um
     - setup -214.5 ps before repair, -20.2 ps after, 107 nets over the slew limit; tightest at the pin edge of the
       west pair's channel
     - not run
   * - D
     - as C, with no M6 straps over the context SRAMs and 28 um pair channels
     - first routes 27,180 tracks short on 12,824 edges, none left; setup +60.1 ps before repair; 2.0% of the die
       over 100%
     - no fault; setup +38.6 ps at SS, hold +14.2 ps at FF; 42 nets over the slew limit

Run A's worst paths ran from the far ``cm_rsp_data`` pins to the cache's ``beat_data`` register, 200 ps of wire
with the pins spread over both pairs, and this moved the pins over the gap. The faults of run B lay over the inner
SRAMs, which block M1 to M4, so that M6 is the only east-west layer over them. Each pair's read data then crossed the
inner SRAMs twice: west to the row register beside the west pair, and east or west to the BIST compare between the
pairs. With the row register between the pairs as well, each read bit crosses one SRAM. The M6 straps of the core
grid took about a sixth of M6's tracks over the SRAMs. The SRAMs keep their M5 straps, which reach M6 straps beside
them.

In run D the setup repair at global routing left one miss of 70.9 ps, from ``scan_in[15]`` to the first flop of its
chain at the east end of the strip, which only the scan shift takes. It came back positive on the extracted wires.

ECO of the slew misses
----------------------

The 42 nets over the 320 ps slew limit of run D cross an SRAM, where no buffer can stand, and the global route's
estimate had placed them under the limit. The ECO stage (``flow/eco.tcl``) repairs them on the extracted wires and
routes the touched nets again. Four forms were tried on the same routed database.

.. list-table::
   :header-rows: 1

   * - ECO
     - Slew misses left
     - Setup at SS
     - Hold at FF
   * - general repair of design, setup and hold
     - 13
     - -32.9 ps
     - +14.2 ps
   * - the same with 25% slew and capacitance margins
     - 11
     - -14.6 ps
     - +14.2 ps
   * - strongest drive of the driver's cell, general repair where none is left
     - 0
     - -36.4 ps
     - +13.8 ps
   * - strongest drive of the driver's cell, or a strong buffer beside a driver that has it
     - 0
     - +73.6 ps
     - +14.2 ps

The general repair put ``BUFx2`` buffers at the near end of each long net, which left the wire across the SRAM to a
weak driver again. In the third form a chain of four such buffers on an address of ``u_ctx_cache.u_ctx3.u_ram``
cost 70 ps, with the SRAM's clock 51 ps ahead of the registers' mean by design. The last form gave 22 drivers their
cell's strongest drive and put a ``BUFx16f`` beside 5 gates whose cells stop at ``x2``, then one more driver in a
second round. The router left no fault.
