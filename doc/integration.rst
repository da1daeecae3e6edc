Chip integration notes
======================

Cedar-TLSRX reaches the chip as one hard block, ``tlsrx_top``, which holds its four lanes (``tlsrx_lane``), its four
context SRAMs and the lanes' sixteen SRAMs. The chip places the block, feeds it from bumps over its whole area,
drives three asynchronous clocks and three resets into it, and connects its streams, its register ring node, its TAP
and its scan ports. These notes give what the chip needs for that. The ports and formats are specified in the
interface specification, and the clocking, budgets and floorplan are derived in the specification and plan. Every
figure below names the run that it comes from.

Release 1.2 is a second speed grade of the block, at 1 GHz, that drops into the same slot (section Release 1.2:
the 1 GHz grade). The sections after it describe the 850 MHz grade of releases 1.0 and 1.1.

These notes describe release 1.1, which changes release 1.0 by an ECO that holds the SRAMs in the scan modes
(section Release 1.1). The sign-off command's whole runs on the ECO's layouts ended in SIGNOFF PASS at the lane
and at the top, and every project check passed on them (run record SRAM hold ECO). The release run at release 1.1,
commit ff319a5, repeated them from a clean checkout under the release bars with the same figures and the same
layouts (run record Release 1.1). Release 1.0 was signed off at both levels: the clean run of ``make
signoff`` at commit a296040 and the release run at commit 35fbae0 ended in SIGNOFF PASS at the lane and at the top
(run records Clean sign-off run and Release 1.0). Figures below that name no release come from release 1.0's runs
and hold for release 1.1 as well, since the ECO moves no cell, pin or clock tree. The section Open items lists what
the chip team still has to settle.

Release 1.3: the tapeout base
------------------------------

Release 1.3 is release 1.2 with spare cells at both levels and with four identity fields that the chip team can set in
metal. Ports, modes, outlines and pins are release 1.2's, and so are the 1 GHz limits (specification and plan, section
Tapeout base and first metal revision). Its function is release 1.2's with three repairs: a stop begun during traffic
completes the records in flight, however the sender interleaves the lanes, the TAP takes an MBIST start on the falling
edge of TCK in Update-DR, and the mbist constraints time the BIST select, so the hand-off SDC of mbist holds no case
analysis on it. Releases 1.0 to 1.2 have these faults. Release 1.3 is not cut yet: its layouts, signed off at both
levels, are in run record Release 1.3 base: stop with interleaved lanes, and the chip should take release 1.2 until
release 1.3 has passed its release run. With release 1.2, software clears ``CONTROL`` bit 0 only once the sender has
stopped at a record boundary, since an open record's later segments are held, and the tester keeps TCK running after the
Update-DR of an MBIST start. Its mbist timing at speed leaves the BIST select untimed, so MBIST at the rated clock rests
on the flow's repair of that path, which printed its slack and could not fail.

Spare cells
~~~~~~~~~~~

Each level has spare clusters on a grid over its standard-cell area, every logic cell within 15 um of a cluster in
the lane and within 25 um at the top. A cluster holds two inverters, two buffers, a NAND2, a NOR2, an AOI22, an
OAI22, an XOR2, an OR4, a scan flop and a TIEHI and TIELO that hold the other cells' inputs. The table of every spare
cell (instance, master, place in um, orientation) is ``spares.txt`` in each level's build folder. A metal fix takes
spares from that table, leaves each tie cell at least one load, and ties the flop's clock to a ``clk`` leaf and its
scan enable to the ``scan_en`` tree before it joins a chain.

Identity in metal
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Release 1.3
     - Cells, at the top
   * - IDCODE version
     - ``[31:28]``
     - 0
     - ``u_idcode_version.g_bit[k].u_high`` and ``u_low`` for bit 28 + k
   * - IDCODE manufacturer
     - ``[11:1]``
     - 0
     - ``u_idcode_manufacturer.g_bit[k].u_high`` and ``u_low`` for bit 1 + k
   * - ring node number
     - ``[5:0]``
     - 5
     - ``u_node_number.g_bit[k].u_high`` and ``u_low`` for bit k
   * - ``ID`` revision
     - ``[7:0]``
     - 0x01
     - ``u_id_revision.g_bit[k].u_high`` and ``u_low`` for bit k

Each bit is a TIEHI (``u_high``) abutted to the west of a TIELO (``u_low``). The bit's net, ``<bit>.bit``, has an M2
bar over both output pins and one V1 via down to the pin of its value, and the other cell drives the stub net
``<bit>.stub``. To set a bit, the chip team moves that via to the other cell's pin and swaps the two cells' nets in
the netlist (``scripts/identity_flip.py`` does both on the DEF and the routed netlist). The V1 mask changes and no
other: the via's M1 landing lies inside the pin and its M2 landing inside the bar, and no cell is added, removed or
moved. For a manufacturer code, set
bit ``1 + k`` of the IDCODE for each one in the JEDEC code; for another node number, set the node bits to the
number that the chip's ring gives the block.

Release 1.2: the 1 GHz grade
-----------------------------

Release 1.2 is the block at a 1,000 ps core period in ``func`` and ``mbist``. Its function, ports, modes,
memories, resets, scan chains, MBIST and TAP are release 1.1's, and so are the scan, ring and TCK clocks. It is built
from the same RTL with its own constraints and settings (suffix ``_1g``), and both levels ended in SIGNOFF PASS on
their grade configurations, with every project check passing (run record 1 GHz grade). The release run at commit
c02ab71 repeated them from a clean checkout under the release bars with the same figures and layouts (run record
Release 1.2). For the chip team:

- The slot is release 1.1's. The outline, the fuse keep-out, the layers and every pin (name, side, position and
  layer) equal release 1.1's final layout, and the mean ``clk`` arrival at the top's registers is 385.7 ps at SS and
  233.8 ps at FF, against release 1.1's 385.7 and 228.8 ps. ``make slot-check`` compares all three with release
  1.1 and passed.
- The chip's ``clk`` must run at 1 GHz with the same 35 ps of setup and 8 ps of hold uncertainty. The external
  delays are unchanged, so the time inside the block after uncertainty falls to 435 ps on ``rx_``, 375 ps on
  ``tx_`` and 325 ps on ``cm_``.
- The block draws 261.2 mW at the sustained four-lane workload, each lane 49.0 mW of it (whole sign-off runs of the
  grade), 17.5% more than release 1.1's 222.3 mW and 373 mA on each rail at 0.7 V. The IR drops of both levels add
  up to 2.294% on VDD and 2.158% on VSS, 2.867% and 2.698% at 1.25 times the power, under the 2.4% and 3% limits.
  The top's own drop, 2.050% on VDD against its 2.14% share, leaves the least room, at context SRAM ``u_ctx1``.
  The bump plan and the pad size are release 1.1's (section Power).
- The views are written by ``make views GRADE=1g`` into ``build/1g/views``, with the same file and cell names as
  the 850 MHz grade's (section View files). The two grades' views must never be mixed in one chip database.
- The SRAMs' timing views are typical only, as in release 1.1, and the grade keeps their 10% derate. Flat timing
  at SS leaves +126.9 ps after the lane SRAMs' read data and +147.1 ps after the context SRAMs' (run record 1 GHz
  grade), the margin left for a read that is slower at SS than the derated view. In the SRAM stress case (``make
  flat-sram-stress GRADE=1g``), which takes every SRAM's late delays and setup checks a factor slower than the
  derated view, the grade met setup in every mode up to a factor of 1.52 (+2.2 ps) and missed at 1.53 (-0.2 ps) and
  at 1.58 (-12.2 ps), the largest TT to SS slow-down of the kit's own cells, on the tail unit's pad check after a
  plaintext SRAM's read (``u_lane3/u_plain_hi.u_ram`` to ``u_lane3/u_tail.pad_bad``). A chip that uses the grade
  needs the SRAMs' slow-corner clock-to-output within about 365 ps (the view's 218 ps with the 10% derate and a
  factor of 1.52) and their setup checks within 1.52 times the view's, or a timing run with the SRAMs' own slow
  views.

.. list-table:: Insertion delay of the grade in ps, min / mean / max (clock latency run of the grade)
   :header-rows: 1
   :widths: 12 34 27 27

   * - Clock
     - Sinks
     - SS
     - FF
   * - ``clk``
     - top registers (5,674)
     - 361.3 / 385.7 / 438.6
     - 217.9 / 233.8 / 260.6
   * - ``clk``
     - context SRAM clock pins
     - 321.1 / 329.9 / 338.1
     - 199.9 / 202.8 / 205.2
   * - ``clk``
     - lanes' clock pins
     - 174.2 / 182.2 / 190.0
     - 105.8 / 111.8 / 117.5
   * - ``clk``
     - lanes' registers, through each lane's own tree
     - 317.5 to 427.0
     - 197.4 to 265.1
   * - ``ring_clk``
     - top registers (212)
     - 181.1 / 185.1 / 189.1
     - 109.2 / 112.1 / 115.8
   * - ``jtag_tck``
     - top registers (75)
     - 161.4 / 164.5 / 176.0
     - 95.8 / 98.0 / 100.7

The grade's tree has one more buffer ahead of its root than release 1.1's, which keeps the mean at the registers in
the slot. Its sinks spread a little more widely than release 1.1's (361.3 to 438.6 ps at SS, against 362.4 to
432.8). The sign-off runs give setup +38.8 ps at SS and hold +12.9 ps at FF in the lane, and setup +20.1 ps and
hold +14.1 ps at the top; flat timing of the whole block gives setup +3.8 ps at SS, on a ``cm_rsp_data`` input.

.. list-table:: Static IR drop of the grade in percent of 0.7 V, bumps as ideal sources
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level
     - VDD, workload
     - VSS, workload
     - VDD, 1.25 times
     - VSS, 1.25 times
     - Limit
   * - Top
     - 2.050
     - 1.915
     - 2.563
     - 2.394
     - 2.14 at the workload
   * - Lane
     - 0.244
     - 0.243
     - 0.305
     - 0.304
     - 0.26 at the workload
   * - Both levels added
     - 2.294
     - 2.158
     - 2.867
     - 2.698
     - 2.4, and 3.0 at 1.25 times

Release 1.1
-----------

In release 1.1 ``test_mode`` holds the chip enable and write enable of all 20 SRAMs low while it is high. For the
chip team this changes the following.

- ``test_mode`` must change only while ``rst_n`` is low, and must stay low in functional and MBIST use. A rise in
  mid-traffic drops SRAM accesses in flight and can leave records with stale data and a good verdict, and cache
  rows marked valid that were never written (interface specification, section Resets).
- The SRAMs keep their contents through a scan test and are neither read nor written in either scan mode. The
  pattern generator still treats their read data as unknown. No pattern needs a particular value in the March select
  registers any more (Scan chains, section SRAMs).
- ``test_mode`` now has loads. At the top its pin drives an inverter (INVx3) as well as the buffer that feeds the
  lanes, and in each lane its pin drives one inverter. The outline, every pin, the placement of every release 1.0 cell and the clock
  trees are those of release 1.0. Each level gained nine cells (eight AND gates and the inverter), and the lane's
  abstract is the same file as release 1.0's.
- Every view is issued again from the ECO's layouts (section View files). The hand-off SDC of every mode now stands
  alone.
- The new gates have no production test: scan cannot observe the SRAM enables and MBIST runs with ``test_mode`` at
  0. A gate that fails so as to pass its enable leaves the SRAMs free in the scan modes, as in release 1.0.

The ECO's layouts time as release 1.0's to within 3 ps. Their sign-off runs (run record SRAM hold ECO) give setup
+78.9 ps at SS and hold +11.0 ps at FF in the lane, and setup +137.1 ps at SS and hold +15.5 ps at FF at the top,
against +139.8 ps before. Power at the workload is 41.66 mW for the lane and 222.28 mW for the block, and the static
IR drops add up to 1.953% (VDD) and 1.842% (VSS), 2.441% and 2.303% at 1.25 times the power. The sections below give
release 1.0's measurements where they name its runs; the clock insertion delays and pin positions hold unchanged.

Outline and layers
------------------

The block is a rectangle of 443.934 x 296.190 um (131,489 um2) with its origin at the south-west corner. Its core
is inset by 1.08 um on every side. The four lanes stand in one row along the south edge, from x = 39.98 um (lane 0)
to 437.80 um (lane 3), each 91.962 x 181.710 um with channels of 9.99 um between them. The strip above them holds the
dispatcher at the west end, the egress merger at the east end and the four context SRAMs in two pairs under the
north edge, with the context cache control, the TAP, the BIST control and the ring node between the pairs.

The block's signals use M1 to M7. M8 and M9 carry only its power mesh, which covers the whole outline, so the chip
routes no wire of its own over the block. The supply pins are the block's M9 straps.

Pins
----

Every signal pin lies on the die edge. The pins of the west and east edges are on M4, those of the north and south
edges on M5. The positions below were read by ``make pin-table`` from the final DEF of the routed top of the clean
sign-off run at commit a296040 (run record Release 1.0). The exact pin shapes are in the block's LEF view. The flow
places the pins in each run within the spans that the floorplan gives each group, so a new layout can move a pin
along its edge; the LEF view of the delivered layout is the reference.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 10 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - West
     - M4
     - ``rx_valid``, ``rx_ready``, ``rx_first``, ``rx_last``, ``rx_data[127:0]``
     - 132
     - y 194.70 to 207.28
   * - East
     - M4
     - ``tx_valid``, ``tx_ready``, ``tx_first``, ``tx_last``, ``tx_data[127:0]``
     - 132
     - y 184.24 to 205.16
   * - North
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - 33
     - x 57.90 to 103.88
   * - North
     - M5
     - ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - 5
     - x 103.98 to 104.36
   * - North
     - M5
     - ``test_mode``, ``rst_n``, ``clk``
     - 3
     - x 219.66, 221.20 and 226.96
   * - North
     - M5
     - ``cm_rsp_*``
     - 131
     - x 210.06 to 261.61
   * - North
     - M5
     - ``cm_req_*``
     - 101
     - x 228.11 to 267.76
   * - South
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
       ``ring_out_data[47:0]``
     - 100
     - x 233.96 to 243.85, in the channel between lanes 1 and 2
   * - Top
     - M9
     - ``VDD``, ``VSS``
     - 2
     - vertical straps over the whole height

The ring pins are the only ones on the south edge. They enter between lanes 1 and 2 because the ring's budget of
2.0 ns is the only one with room to cross the lane row.

Fuse keep-out
-------------

The square from (0, 0) to (25, 25) um at the south-west corner is kept free for the chip's fuse bank on every layer
from M1 to M7. The block has no cell, no row and no wire or via of its own there, and the final layout check found no
signal wire of the routed nets inside it (run record Clean sign-off run). The M8 and M9 straps of
the block's mesh pass over the square, and the block's south-west bump site is centred at (25, 25) um, at its
north-east corner. Lane 0 starts 15 um east of the keep-out.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Timing is closed at SS (0.63 V, 100 C) and FF (0.77 V,
0 C), and the IR drop is given in percent of the typical 0.7 V. The power document gives the grids of both levels.

The top's mesh is on M8 (horizontal) and M9 (vertical), 2.0 um straps with each net every 10 um and VDD and VSS 5 um
apart, laid out from the 50 um bump pitch so that the centre line of each bump site lies midway between a VDD and a
VSS strap. M7 straps take the current down to the top's M5 and M6 straps and to the lanes' M6 supply pins.

The bump sites stand on a 50 um grid that starts 25 um in from the south-west corner, nine columns by six rows.
VDD and VSS alternate along every row and every column, with VDD on the south-west site, so each net has 27 bumps.
The sign-off IR check feeds each bump as a 16 um square pad over the M9 straps of its net (the bump feed points,
``make bump-sources``). The chip must supply:

- bumps on that grid with that assignment of nets, or a new IR run on the chip's own bump plan,
- a pad of at least the size assumed, since a pad feeds only the straps under it (the grid-only estimate gave 1.22%
  on VDD with 6 um pads against 0.78% with 16 um pads, Power, section Where the top's drop lies),
- VDD at 0.7 V nominal, with the drop of its package and bumps on top of the block's own.

At the sustained four-lane AES-256/SHA-256 workload the block draws 222.3 mW, each lane 41.7 mW of it (whole
sign-off runs of the top and the lane in the clean sign-off run, power check). That is 318 mA on each rail at 0.7 V,
and 397 mA at the 1.25 times the workload power that the IR limit is set at. The figure is an estimate. Its activity comes from a
simulation without cell delays, and the SRAMs count with the 4 mW and 9 mW that the specification gives them.

.. list-table:: Static IR drop in percent of 0.7 V, bumps as ideal sources
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level
     - VDD, workload
     - VSS, workload
     - VDD, 1.25 times
     - VSS, 1.25 times
     - Run
   * - Top
     - 1.746
     - 1.633
     - 2.183
     - 2.041
     - whole sign-off run of the top (ir), clean sign-off run
   * - Lane
     - 0.205
     - 0.208
     - 0.256
     - 0.260
     - whole sign-off run of the lane (ir), clean sign-off run
   * - Both levels added
     - 1.951
     - 1.841
     - 2.439
     - 2.301
     - ``make ir-sum``, clean sign-off run
   * - Limit, both levels
     - 2.4
     - 2.4
     - 3.0
     - 3.0
     - plan

The sign-off command measures each level at the workload power. The drop of a resistive grid is linear in its
current, so the columns at 1.25 times are those figures scaled by 1.25, as ``make ir-sum`` scales the sum; no run
was made at 1.25 times the power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func``, ``mbist``
     - ``scan_shift``, ``scan_capture``
     - Note
   * - ``clk``
     - 850 MHz (1,176 ps)
     - 100 MHz (10 ns)
     - core of the top and the lanes
   * - ``ring_clk``
     - 200 MHz (5 ns)
     - 100 MHz (10 ns)
     - from the same tester source as ``clk`` in the scan modes
   * - ``jtag_tck``
     - 50 MHz at most (20 ns)
     - 50 MHz at most
     - the TAP, never scanned

The three clocks are asynchronous to each other in ``func`` and ``mbist``. The block's timing takes 35 ps of
uncertainty for setup and 8 ps for hold on every clock, which the chip's jitter and its skew to the block's ports must
stay within. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output with 5 fF of load.

The table gives the insertion delay from each clock port to the block's sinks, measured by ``make clock-latency`` on
the routed top of the clean sign-off run at commit a296040 with the parasitics that its whole sign-off run of the
top extracted (run record Release 1.0). The lanes'
own trees are taken from their Liberty views at the slew that each lane's clock pin sees. The figures are the
tree's own, without the 5% derate of on-chip variation. Min is the earliest early arrival and max the latest late
one, and the mean is the average over the sinks of each sink's arrival midway between its early and late one. The
four modes gave the same figures at both corners.

.. list-table:: Insertion delay in ps, min / mean / max (clock latency run)
   :header-rows: 1
   :widths: 12 30 10 24 24

   * - Clock
     - Sinks
     - Count
     - SS
     - FF
   * - ``clk``
     - top registers, lockup latches included
     - 5,674
     - 362.4 / 385.7 / 432.8
     - 213.8 / 228.8 / 257.8
   * - ``clk``
     - context SRAM clock pins
     - 4
     - 314.0 / 322.5 / 331.2
     - 188.0 / 192.5 / 195.7
   * - ``clk``
     - lanes' clock pins
     - 4
     - 155.7 / 160.3 / 164.1
     - 91.2 / 93.6 / 97.7
   * - ``clk``
     - lanes' registers, through each lane's own tree
     - 4 lanes
     - 324.5 to 419.1
     - 203.7 to 263.2
   * - ``clk``
     - every sink
     -
     - 314.0 to 432.8
     - 188.0 to 263.2
   * - ``ring_clk``
     - top registers, lockup latches included
     - 212
     - 184.5 / 188.3 / 193.5
     - 113.2 / 116.0 / 120.7
   * - ``jtag_tck``
     - top registers
     - 75
     - 139.4 / 142.8 / 151.3
     - 82.0 / 84.9 / 87.5

A lane's own tree adds 168 to 255 ps at SS and 112 to 166 ps at FF behind its clock pin. Its Liberty view gives only
that range, so the lanes' registers have no mean in the table. The context SRAMs' clock pins hang on the register
tree ahead of the registers' mean arrival, 63 ps at SS and 36 ps at FF, which gives their inputs the hold that they
need. The slew at the clock ports with the assumed driver is 55.4 ps on ``clk``, 108.6 ps on ``ring_clk`` and
50.1 ps on ``jtag_tck`` at SS, and 24.9, 38.8 and 23.7 ps at FF.

The port budgets count from the mean clock arrival at the registers of each port's domain. The chip therefore
treats each clock port as a sink whose insertion delay is that mean (385.7 ps on ``clk`` at SS), so that the
chip's registers that face the block's ports are clocked together with the block's own.

Resets
------

Each domain has its own reset. ``rst_n`` and ``ring_rst_n`` are synchronized in their own clock for assertion and
release, two flops deep. ``jtag_trst_n`` clears the TAP asynchronously. While a domain is in reset every valid and
ready output of its ports is low, so no transfer completes. The interface specification, section Resets, gives the
full rules.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Resets the dispatcher, the lanes, the merger, the core counters and the core side of the ring and TAP
       crossings. Every context cache entry is dropped without a write-back, so the context manager must take each
       connection's next sequence number from its own copy, and after the reset the cache sends a resync request
       before any other. A ring command in flight is dropped, and the ring's busy bits read 1 until at most 8 ring
       cycles after the core leaves reset. An MBIST run stops and its status reads not done. The ring node and the
       TAP go on running
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Resets the ring node's registers. The node passes no frame while it is in reset, so the chip's ring is open
       at this node for that time. A ring master sends its first frame no earlier than the third ``ring_clk`` edge
       after ``ring_rst_n`` rises. A command that the core has already taken runs to its end
   * - ``jtag_trst_n``
     - 10 ns
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and clears its requests and its copy of the status. A
       running MBIST goes on. The host gives at least two TCK edges after ``jtag_trst_n`` rises before it leaves
       Test-Logic-Reset

Port budgets by mode
--------------------

The external delays are the specification's, held in the block's constraints and in the top's sign-off limits.
The minimum delay is 0 on every input and output, so hold at the boundary is checked with no delay outside the
block. Every port
has its register next to its pin, and no output depends combinationally on an input.

.. list-table:: External delay of each port
   :header-rows: 1
   :widths: 30 12 22 22 14

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``scan_shift``, ``scan_capture``
     - Direction
   * - ``rx_*``
     - ``clk``
     - 530 ps
     - 530 ps
     - in and out
   * - ``tx_*``
     - ``clk``
     - 590 ps
     - 590 ps
     - in and out
   * - ``cm_*``
     - ``clk``
     - 640 ps
     - 640 ps
     - in and out
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - in and out
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - 10 ns
     - 10 ns
     - in, rising edge
   * - ``jtag_tdo``
     - ``jtag_tck``
     - 10 ns
     - 10 ns
     - out, falling edge
   * - ``scan_in[*]``, ``scan_out[*]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 588 ps
     - 5 ns
     - in and out

``jtag_tdo`` changes on the falling edge of TCK, and its budget counts from that edge, so the host must sample TDO
on the next falling edge, one full TCK period after it changes. ``scan_en`` and ``test_mode`` are static within each
mode, and the constraints set them by case analysis. The three resets are asynchronous, and each wire is bounded to one period of its own
domain's clock (half a TCK period for ``jtag_trst_n``).

Scan
----

The block has sixteen scan chains from ``scan_in[i]`` to ``scan_out[i]``, each of 2,087 or 2,088 flops, and each
runs through chain ``i % 4`` of lane ``i / 4``. Shift runs at 10 ns with ``test_mode`` and ``scan_en`` high, and
``clk`` and ``ring_clk`` from one tester clock. Capture runs with ``scan_en`` low and ``test_mode`` high. In release 1.1 ``test_mode`` holds every SRAM's enables low in
both modes, so the SRAMs keep their contents through a scan test, and it changes only while ``rst_n`` is low. Every
``scan_out`` is launched on the rising edge by a flop beside its pin. The kit's scan flop feeds the next from its
inverting output, so a chain inverts once for each flop in it and a chain of odd length delivers its input inverted.
The TAP's flops are not scanned. The shift check passed on the routed netlists of both levels against their chain
order files (run record Clean sign-off run). The scan chains document gives the order, the lockup latches and the chain order file.

MBIST and the TAP
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``0x1`` selects IDCODE (32 bits, 0x0C5A_1001),
``0x8`` ``MBIST_CTRL`` (1 bit), ``0x9`` ``MBIST_STATUS`` (24 bits), and every other code BYPASS. ``jtag_tdo`` has no
output enable and reads 0 outside Shift-IR and Shift-DR. MBIST runs March C- on all 20 SRAMs at once at ``clk``
speed and is started and read only through the TAP, after the traffic has stopped and the cache has been flushed
through the ring. The start takes effect on the falling edge of TCK in Update-DR, so a tester may stop TCK low
there and the run still starts and ends. On the routed netlists the status showed done 2,789 ``clk`` cycles after the start, with a
stuck-at bit in each of the 20 SRAMs in turn found and named by its fail map bit. The document Test access, memory
BIST and the register ring gives the sequence, the fail map's bit order, the cycle counts and the runs.

Register ring node
------------------

The block is node 5 of the chip's register ring. Frames of 48 bits move on ``ring_clk``, one a cycle at most and
with no back-pressure. The node passes every frame that is not addressed to it one ring cycle later, unchanged, and
replaces a request addressed to it by its response, also one ring cycle later. Its registers are ``ID``, ``CONTROL``, ``INVALIDATE``,
``STATUS``, ``SNAPSHOT`` and four event counters, specified in the interface specification, section Ring node.
Software uses ``CONTROL`` and ``INVALIDATE`` to stop traffic and flush the cache before a planned core reset and
before MBIST. With ``CONTROL`` bit 0 clear the block finishes the records it has started and starts no new record
once none is open. A first segment that reaches it while another record is open still passes, because the sender may
have offered it ahead of that record's remaining segments. The chip must therefore stop the sender from starting
records once it has cleared the bit, and let it deliver the remaining segments of the records it began. Core idle
(``STATUS`` bit 2) follows when those have ended.

Runs at each corner and mode
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 26 20

   * - Check
     - Corners
     - Modes
     - Result
     - Run
   * - Setup and hold of the top, with the lanes' views
     - SS, TT, FF
     - all four
     - met, worst setup +139.9 ps, hold +15.5 ps
     - whole sign-off run of the top (slack), run record Clean sign-off run
   * - Setup and hold of the lane
     - SS, TT, FF
     - all four
     - met, worst setup +78.9 ps, hold +11.0 ps
     - whole sign-off run of the lane (slack), run record Clean sign-off run
   * - Flat timing of the block, each lane's netlist and parasitics under its instance
     - SS, TT, FF
     - all four
     - met. At SS setup +74.0 ps (``func``, ``mbist``) and +4,549.5 ps (scan modes), hold +40.2 ps. At TT setup
       +232.3 ps, hold +23.7 ps. At FF setup +284.5 ps (``func``, ``mbist``), hold +11.0 ps
     - ``make flat-timing`` (run records Clean sign-off run and, for TT, Release 1.0)
   * - Slew, capacitance and fanout
     - SS, TT, FF
     - all four
     - met at both levels, worst slew 224 ps in the lane and 230 ps at the top
     - whole sign-off runs (electrical), run record Clean sign-off run
   * - Clock insertion delay
     - SS, FF
     - all four
     - the table under Clocks
     - ``make clock-latency``
   * - Static IR drop and power
     - 0.7 V
     - the workload
     - 1.951% and 1.841% for both levels added, 222.3 mW
     - whole sign-off runs (ir, power), ``make ir-sum``, run record Clean sign-off run
   * - MBIST, TAP and four-state reset simulations of the routed netlists
     - none, without delays
     - ``mbist``, ``func``
     - pass
     - ``make gate-mbist gate-mbist-each gate-tap gate-xcheck``
   * - Scan shift simulation of the routed netlists
     - none, without delays
     - ``scan_shift``
     - pass
     - ``make scan-shift SCAN_STAGE=final``

The gate-level simulations check function and connections only, since they run
without cell delays. Every figure that rests on the SRAMs' views is an estimate, because the kit gives them typical
timing only and their paths carry a 10% derate at every corner. The DRC of the top's sign-off ran on 270 of the
die's 1,350 windows; with two more seeds, 499 distinct windows were checked and clean (run record Release 1.0), and
the other 851 were not checked; at the lane 38 of 190 windows a run, 82 with the two seeds. The LVS traced the metal
to the cells' pins without extracting devices, since the kit has no LVS deck.

View files
----------

``make views`` writes the hand-off views of each level from its final database into ``build/views/LEVEL/``, where
LEVEL is ``tlsrx_lane`` or ``tlsrx_top``, or into the folder that ``VIEWS`` names. ``make signoff`` builds them after
its sign-off runs. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and what it leaves out
   * - ``LEVEL.gds``
     - The level's layout. The top's has the cells' and the lane's GDS merged in. The SRAM cells are empty, since
       the kit gives no SRAM layout.
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions and the supply pins on their layers (the lane's on M6, the top's on M9). The
       lane's is the one that the top was placed with, and the target fails if they differ.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing at the boundary at each corner, each written in a session of its own from the constraints without
       driving cells, with the router's extraction. Paths through the SRAMs rest on their typical-only views and
       are estimates.
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - The scan-inserted routed netlist, without and with the physical-only cells (taps, fill).
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout, extracted as the sign-off command extracts them. The kit has one set of
       extraction rules, so the two files hold the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``, ``LEVEL_scan_capture.sdc``, ``LEVEL_mbist.sdc``
     - The constraints of each mode on the final layout, one file each, written by the timer after it has read the
       mode's constraints on the layout with the parasitics above. Each port budget stands as a delay from the
       clock pin of the register nearest the mean clock arrival, which the sign-off command finds on the layout.
       The files hold SDC commands only, state their units (ps and fF) in their first command and source nothing.
   * - ``LEVEL_chain_order.txt``
     - Each scan chain's input and output ports, then every scan flop and lockup latch in shift order with its
       clock domain, traced from the final database (Scan chains, section Chain order file).

The SDC files stand alone. ``make views-sdc-check`` reads each of them in a fresh OpenSTA session for each mode at
SS and at FF, with nothing beside it but the level's netlist and parasitics from the views, the kit's Liberty files
of the corner, the SRAMs' typical views and, at the top, the lane's Liberty view of the corner. The check fails on a
command that is not SDC (a ``source`` or a Tcl variable, for example), on a warning or error while the file is
read, on a command of the file that the timer does not hold afterwards, on an unconstrained endpoint count other
than the one that the views stage counted with the mode's own constraints, and on a worst slack more than 2 ps away
from the figure in the level's sign-off report.

The views stage times the constraints with the router's timer, whose delay calculation puts the lane's worst setup
at SS 4.9 ps below the sign-off command's (74.0 ps against 78.9 ps), so the check compares the slacks with the
sign-off report. The sign-off command picks the register that the port budgets count from at each corner on its
own, while the file holds one register for both corners. On the lane the clock arrivals of the two registers at SS
differ by 0.9 ps early and 0.5 ps late, and the lane's port paths move by as much. A lost clock uncertainty would move
a figure by 35 ps at setup or 8 ps at hold, far beyond the tolerance.

On release 1.0's final layouts, with their views built by this flow, all 16 sessions passed without an
unconstrained endpoint. The table gives the worst slacks of the check in ps with the sign-off figures of the release
run in parentheses (run record Release 1.0). The two scan modes have the same figures, and so do ``func`` and
``mbist``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 15 15 15 15

   * - Level
     - Modes
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``tlsrx_lane``
     - ``func``, ``mbist``
     - 78.9 (78.9)
     - 29.8 (30.7)
     - 258.6 (258.6)
     - 11.0 (11.0)
   * - ``tlsrx_lane``
     - ``scan_shift``, ``scan_capture``
     - 1,822.5 (1,823.0)
     - 29.8 (30.7)
     - 1,887.6 (1,887.6)
     - 11.0 (11.0)
   * - ``tlsrx_top``
     - ``func``, ``mbist``
     - 139.9 (139.9)
     - 46.6 (46.6)
     - 290.7 (291.2)
     - 15.5 (15.5)
   * - ``tlsrx_top``
     - ``scan_shift``, ``scan_capture``
     - 4,551.9 (4,551.9)
     - 46.6 (46.6)
     - 4,759.5 (4,759.5)
     - 15.5 (15.5)

On release 1.1's final layouts, the ECO's, the same check passed all 16 sessions with no unconstrained endpoint,
every worst slack within 1.0 ps of the sign-off runs' (run record SRAM hold ECO).

Each file also holds the same commands with the same values as the constraints that the sign-off command timed the
release layouts with, the register of the port budgets aside. The check failed, as it should, on the lane's
functional SDC as the views stage wrote it before, which sources the sign-off command's procedures and uses 13 Tcl
commands beside that. It also failed on a copy of the new file without its clock uncertainty and one output's budget
and with one case analysis pin misnamed, with five failures at SS, among them the missing pin, one unconstrained
endpoint and setup 35.0 ps away from the sign-off figure.

The Liberty views are checked for their corner order. ``make views-corner-check`` reads the three views of each
level and fails unless every delay and output transition of every arc, and every minimum period and pulse width of
a clock pin, is smaller in the FF view than in the TT view and smaller there than in the SS view, at the ends and
the middle of the ranges that the three tables share; the views must also hold the same arcs. Setup and hold
figures at the ports are a data delay less a clock delay, come in either order and are counted, not judged. The
check guards against a view written with several corners loaded, which takes another corner's figures. On this
machine the router's timer, given both corners in one session and asked for the FF scene, wrote the lane's FF view
with the delays of the single-corner session and the minimum period of the SS corner (971.2 ps against 579.8 ps);
the check fails on that view (``make views-corner-probe``), and so it does on the slow view relabelled as the fast
one, on one clock-to-output table doubled, on a missing arc and on a view cut short. Its figures on the 1 GHz
grade's views are in run record 1 GHz grade, section Corner order of the views.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - IDCODE manufacturer field
     - Zero until the chip assigns one. Fixed in the RTL up to release 1.2; from release 1.3 it is set in metal
       (section Identity in metal).
   * - Ring node number
     - 5. Fixed in the RTL up to release 1.2, so the chip's ring must address the block as node 5; from release 1.3
       it is set in metal.
   * - Bumps and package
     - The IR figures assume 16 um pads on the block's own bump grid and no resistance in the bumps or the package.
       The chip's pad size and bump plan must replace them.
   * - SRAM views
     - Typical timing only, so the SRAM paths and their power are estimates.
   * - Lane clock tree mean
     - The lanes' Liberty views give the range of their internal latency, not its mean.
