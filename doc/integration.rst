Phyllite-LRU integration notes
==============================

Phyllite-LRU is delivered as a hard block for the top level of the NIC. It
is one level, ``phyllite_lru``, 315.198 by 252.18 um, built on the
seven-layer stack (M1 to M7) that ends where the NIC's back end ends. This
page says what you receive, how you place, connect, clock and test it, and
what it draws. The ports and their behaviour are in *Phyllite-LRU
interface*.

Views
-----

``make handoff`` runs the flow through its final stage, writes the views
into ``build/handoff/`` from the routed database and checks them. Each view
is written again when the content of its inputs changes (the routed
database, its scripts or the constraints), as the flow's stages are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``phyllite_lru.gds``
     - routed layout of the final stage, M1 to M7, with filler and spare
       cells. The 24 SRAM macros are empty cells in it, because the kit's
       memories have no layout.
   * - ``phyllite_lru.lef``
     - abstract of the block, 315.198 by 252.18 um, with the signal pins,
       the VDD and VSS straps on M7, and obstructions on M1 to M7
   * - ``phyllite_lru_func_slow.lib``, ``phyllite_lru_func_typical.lib``,
       ``phyllite_lru_func_fast.lib``
     - timing views in mode ``func``, each written in a session of its own
       corner from the routed design and its extracted parasitics, with the
       clocks propagated
   * - ``phyllite_lru_shift_slow.lib``, ``phyllite_lru_shift_typical.lib``,
       ``phyllite_lru_shift_fast.lib``
     - timing views in mode ``shift``, written the same way. They hold the
       setup and hold checks of ``scan_in`` and the clock-to-output arcs of
       ``scan_out``, all on ``clk``, and no arc on ``ring_clk``.
   * - ``phyllite_lru_capture_slow.lib``, ``phyllite_lru_capture_typical.lib``,
       ``phyllite_lru_capture_fast.lib``
     - timing views in mode ``capture``, written the same way. They hold the
       arcs of the shift views and the setup and hold checks of ``scan_en``
       on ``clk``.
   * - ``phyllite_lru.v``
     - final netlist with the scan chains, their two lock-up latches and the
       spare cells, without filler and tap cells
   * - ``phyllite_lru.spef``
     - extracted parasitics. The kit has a single set of RC rules, so this
       one file serves every corner.
   * - ``phyllite_lru_func.sdc``, ``phyllite_lru_shift.sdc``,
       ``phyllite_lru_capture.sdc``
     - the block's constraints by mode, resolved on the routed clock tree.
       The port budgets count from a register nearest the mean clock
       arrival at all three corners, named by ``-reference_pin``, so the
       files can be read on their own.

The corners are those of the kit's cell libraries. The SRAM macros have a
typical view only, which is used at every corner, so every figure that
involves their timing or power is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - corner
     - cell libraries
     - voltage
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The timing views are written from the block's constraints without their
input drivers, so that your own drivers set the slews at the ports. They
already hold the block's on-chip variation derates, so you must not derate
the ``phyllite_lru`` cell again at the top. The layout tool writes the
clock-to-output arcs without those derates, so ``make handoff`` scales them
by the constraints' late and early derates (1.05 and 0.95) after each view
is written.

``make handoff`` also reads the views back as a top level would, in
OpenROAD. A small top instantiates ``phyllite_lru`` in a die 17.28 um
larger on every side, with each of the 447 port bits on a top port. The
check reads the seven-layer technology LEF, the abstract and the timing
views, routes the 447 nets to the block's pins, and fails unless every
pin stands on its edge on a layer from M2 to M7, the obstructions cover
M1 to M7, VDD and VSS are M7 pins over the straps, and the abstract, the
views and the netlist have the same ports and directions. It then times
the top in all three modes at each corner with the specification's port
budgets (400 ps on the request port, 500 ps on the response and eviction
ports, 4.5 ns on the ring, 3.0 ns on the scan ports in ``shift`` and on
``scan_en`` and the scan ports in ``capture``) and compares the
input setup and hold and the clock-to-output at every port with the
block's own timing. A spoiled copy of each kind of view must fail it.
In release 1.7 the check passed in all three modes at all three corners.
Every port met its budget at the top, and the views' input setup and hold
and clock-to-output agreed with the block's own timing within 14.2 ps at
the slow corner, 10.0 ps at typical and 7.2 ps at fast, each at the hold of
``ring_in_data[8]`` (the check allows 15 ps; release 1.5 gave 14.0, 9.4 and
6.8 ps, release 1.0 13.6, 9.0 and 6.1 ps). At ``scan_en`` the capture
views agreed within 3.0 ps. Most of the gap comes from the clock port's driver, which sees the
port's whole wire capacitance at the top. The top was routed but not
extracted, so its figures have no top-level wire between the ports and
the block (run record *Hand-off views read back at a top level*).

Release 1.7
-----------

Release 1.7 is a new layout of the whole block. It answers opcode 3 as a
peek, as release 1.6 does, and its transfers between the clock domains take
nothing from a domain that its reset has not yet reached (*Phyllite-LRU
interface*, section "Resets"). The outline, the pins, the macros' places and
the supply straps are those of releases 1.5 and 1.6, so your floorplan and
your wiring to the block stay as they are. The cells, the clock tree and
every mask are new, so you must take every view again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - release 1.7 against release 1.6
   * - ``phyllite_lru.gds``
     - new on every layer. The pins, the outline and the straps on M6 and
       M7 lie where they were.
   * - ``phyllite_lru.lef``
     - the same file as release 1.5's, line for line: the same pins,
       outline, supplies and obstructions. Release 1.6's held the same
       lines with VDD and VSS first.
   * - ``phyllite_lru.v``, ``phyllite_lru.spef``
     - new, with the same ports
   * - timing views and SDC
     - written again from the new layout, with the same constraints in every
       mode. The insertion delays are in the table below.

``ring_rst_n`` must now stay low for at least four ``ring_clk`` cycles with
the clock running, at power-up too (section "Clocks and resets" below).
On the clean checkout of release 1.7 the read-back passed in all three modes
at SS, TT and FF, with a largest gap of 14.2 ps against the 15 ps
allowed (run record *Release 1.7*). Release 1.6's views come from commit
014ecc5 (``make peek-handoff`` there).

Placement and routing
---------------------

The block uses every layer from M1 to M7, and the abstract obstructs all
seven over its whole area apart from the pin openings. Because the NIC's
stack also ends at M7, no top-level wire can cross the block. Nets between
blocks to its west and east must go round its north or south edge, so plan
your channels for them. Keep top-level cells and wires outside the block's
outline. The block's cells stand 2.592 um inside it on every side, so no
further keep-out is needed, and the pins stand on the outline itself, so
your wires reach them on their own layer from outside. The read-back check
above left 17.28 um between the block and the die edge on every side and
routed all 447 signal nets to the pins in that channel.

The netlist and the layout hold clusters of spare cells on a grid over the
band of standard cells, so that a later change of function can be made in
metal and vias alone (*Phyllite-LRU specification*, section "Spare cells").
Each spare is named ``spare_xNN_yN_TYPE_INDEX`` (``spare_x03_y1_nand2_0``),
and its inputs are tied to its cluster's nets ``spare_xNN_yN_high`` and
``spare_xNN_yN_low``. Every output other than the ties' is left unconnected.
Because the spares' outputs drive nothing, no arc of the timing views passes
through them. Keep them in any netlist that you derive from the block's, and
waive their unconnected outputs in your netlist checks.

Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep, on the outline.
The pin groups are placed near the middle of their edges, facing the units
that the floorplan puts behind them.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 22 48

   * - edge
     - layer
     - pins
     - span (um)
     - ports
   * - west
     - M4
     - 148
     - y 121.06 to 138.07
     - ``req_valid``, ``req_ready``, ``req_key``, ``req_op``, ``req_tag``
   * - east
     - M4
     - 175
     - y 116.54 to 133.27
     - ``rsp_*``, ``evict_*``
   * - north
     - M5
     - 104
     - x 112.61 to 137.50
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
   * - south
     - M5
     - 20
     - x 127.68 to 187.61
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``

VDD and VSS are not on the outline: they are the block's M7 straps, 29 of
each, 0.544 um wide and 247.88 um long, which run north to south over the
whole core on a 10.8 um pitch.

Supplies
--------

Connect VDD and VSS from your bump layer above the block along the length
of its M7 straps. The block's static drop is judged with the straps fed
that way, and its share of the specification's 3% is its own drop from
those pins. Sign-off's analysis under the sustained workload, fed along the
straps, gives 4.7 mV (0.68%) on VSS and 4.5 mV (0.64%) on VDD (release
1.1).

Feeding the straps only where they meet the block's north and south edges
is not enough. ``make ir-end-fed`` solves the grid both ways at the
typical corner under the sustained workload, with the SRAMs at the power
that the specification gives them:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - both ends of each strap (58 sources a rail)
     - 61.5 mV, 8.8%
     - 61.4 mV, 8.8%
   * - along each strap every 10.8 um (696 sources a rail)
     - 5.9 mV, 0.84%
     - 6.2 mV, 0.89%

The worst point of the end-fed grid (release 1.1) lies in the logic band
about 58 um from the west edge, where the straps are longest from both ends. The
figures come from the layout tool's grid solver, with the activity that
``make ir-activity`` measures on the RTL workload, and the SRAMs drawing
the specification's power (40.5 mW for the 20 that are active).

OpenROAD's grid solver, run with the same script, layer resistances,
sources and activity, gave 39.0 mV for the end-fed case and agreed within
6% on the other. With the M5 straps made a hundred times more resistive,
both solvers gave 112 to 132 mV end-fed, so they treat the M7 straps alike
and differ in how much current the M5 straps and the rails and macro pins
below them carry. The cause within the solvers was not found (run record
*End-fed drop from two grid solvers*), so budget with the higher figure.

Clocks and resets
-----------------

``clk`` enters at the south edge and ``ring_clk`` at the north edge. The
port budgets count from the mean clock arrival at the block's registers,
which the SDC names with ``-reference_pin`` (a register nearest that mean).
Balance your tree to the arrival at the block's registers, not to its clock
pin: the insertion delay from the pin to the registers is

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``, mean arrival at the registers
     - 347 ps
     - 246 ps
     - 190 ps
   * - ``ring_clk``, mean arrival at the registers
     - 248 ps
     - 177 ps
     - 135 ps

The core tree is built by shard: a buffer above the ``clk`` pin, a root in
the middle of the band, a west and an east half, and a branch for each
shard and for each half's other logic (*Phyllite-LRU specification*,
section "Clocks and modes"). The skew at the core registers is 36.5 ps, and
every port register, which in ``shift`` and ``capture`` means every
register of the chains, lies within 18.6 ps of the mean at each corner
(sign-off of release 1.7). The SRAM clocks arrive 22 to 45 ps ahead of the
mean at the fast corner. The 64 spare flops are clocked like the registers
around them.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and both
must be low at power-up. ``rst_n`` must stay low for at least four ``clk``
cycles and ``ring_rst_n`` for at least four ``ring_clk`` cycles, each
with its clock running. Either clock can start after the other. Until a
domain's registers have been reset, the other domain takes nothing from
it, because each transfer captures only while it samples the other
domain's reset pin high. ``ring_clk`` must run and ``ring_rst_n`` must be
high for the core to leave its reset, because the core takes the seed and
shard enables from the ring node when it starts. ``ring_clk`` may stop
while the core runs, and the core keeps answering. The counters then catch
up when the clock returns, since a snapshot's age counts ``ring_clk``
cycles. The ring clock must stay at most a tenth of the core clock.

The start-up window after both resets is derived in *Phyllite-LRU
interface*, section "Start-up". In short, with ``clk`` at 1 ns and
``ring_clk`` at 10 ns:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - release order
     - first request accepted
   * - ``ring_rst_n`` last, 240 ns or more after ``rst_n``
     - 25 to 36 ns after ``ring_rst_n`` rises (47 ns if a synchronizer
       resolves late)
   * - ``rst_n`` last, or ``ring_rst_n`` less than 240 ns after it
     - at ``clk`` edge 261 to 330 after ``rst_n`` is sampled high (350 if a
       synchronizer resolves late)

``req_ready`` is low until then, so a request that you hold at the port is
accepted at the first edge with ``req_ready`` high.

Test
----

The scan test is stuck-at, with every step at the 10 ns test clock. Hold
``scan_mode`` at 1 and both resets inactive for the whole test. Shift with
``scan_en`` at 1, lower it, give one capture edge of ``clk``, raise it and
shift out. ``scan_mode`` puts the ring domain on ``clk`` through the
block's clock mux, so ``ring_clk`` is not used. In mode ``func`` hold
``scan_mode`` and ``scan_en`` at 0. At-speed capture is not supported.

The scan ports' budget is 3.0 ns in and out of the 10 ns period, in
``shift`` and in ``capture``. Mode ``capture`` times ``scan_en`` as one of
these inputs, on ``clk`` and from the mean clock arrival at the block's
registers. Change ``scan_en`` no earlier than that arrival of the edge that
ends the last shift and no later than 3.0 ns after it, and raise it again
in the same window after the capture edge. The block then meets setup and
hold at the SE pin of all 11,574 scan flops and the test enable of all 58
clock gates, on both edges of ``scan_en``. In release 1.3 the least hold
slack is 29.6 ps at the fast corner, at a flop two buffers from the port,
and the least setup slack 5.5 ns at the slow corner, at a clock gate's
test enable 11 buffers deep.

No capture pattern has been simulated. With both resets inactive no
memory row is ever known, and the macros' enables follow the shifting
flops, so at the capture edge the flops loaded from the SRAMs (S1's bucket
row, the write-back key registers and the free-list flops) take read data
that no flop state decides. The kit's memory model even returns X after a
cycle without a read. Treat the SRAMs' read data as unknown at the capture
edge when you generate and simulate patterns.

Eight chains hold all 11,574 flops. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``, and both ends of every chain are at the south edge. The
``SDFH`` scan flops of the kit have only an inverted output, so a chain may
invert the bits that it shifts.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lock-up latches
   * - 0, 1, 3, 4, 5
     - 1,447
     - none
   * - 2
     - 1,447, with the ring domain's 308 flops as one segment
     - two
   * - 6, 7
     - 1,446
     - none

The spare flops (``spare_xNN_yN_flop_0``, ``SDFHx1``) stand in no chain and
are not counted in the table. Each is clocked from ``clk`` on the branch of
the register nearest to it, and its D, SI and SE are tied low, so
``scan_en`` does not reach it. A later change that uses a spare flop
stitches it into the shortest chain, which then grows by one flop.

Within each chain, consecutive flops hang on one clock leaf wherever the
wire allows. In ``func`` the block times no hold check on the scan inputs
of its flops from registers, since none samples its scan input there, and
the views carry the scan ports' budgets in both modes.

The ring domain's tree hangs below the clock mux, so in ``shift`` it
clocks later than the core tree. Chain 2 enters and leaves it once, and a
lock-up latch (``scan_lockup_2_0`` and ``scan_lockup_2_1``,
``DLLx1_ASAP7_75t_R``, transparent while its clock is low) stands at each
change of tree, clocked from the launching side. The bit therefore crosses
half a shift period after it is launched. ``make scan-shift`` shifts a
pattern through every chain of the routed netlist and checks that each
latch changes only while its clock is low.

Time the scan ports at the top with the shift views, and ``scan_en`` with
the capture views, whose arcs are all on ``clk``.

Power
-----

Sign-off's power analysis of the routed block at the typical corner, with
the activity of the sustained workload (``+test=workload`` of the
testbench, 0.9917 operations a cycle), gives 129.3 mW in release 1.7:

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - SRAM macros (estimate)
     - 112.7 mW
   * - clock tree
     - 3.7 mW
   * - registers
     - 6.4 mW
   * - logic
     - 6.4 mW
   * - leakage, included above
     - 3.1 mW

The SRAM figure is an estimate. It rests on the macros' typical Liberty
and the specification's power of an active macro (3 mW for a 256x256,
2 mW for a 256x128, 1 mW for the smaller ones), since the kit's memories
have no characterized power. The static drop above uses the
specification's figures alone, 40.5 mW for the 20 macros that the workload
keeps active. Leakage at the slow corner is several times that at
typical.
