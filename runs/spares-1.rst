Spare cells
===========

Release 1.4 had no spare cells, so any change of function after its base
layers would have needed new base layers. This record covers the spare
clusters that release 1.5 adds (``flow/spares.tcl``, ``flow/spare_grid.tcl``,
``flow/spares_fix.tcl``), the clocking of the spare flops by the tree step
(``flow/clock_top.tcl``, ``flow/cts_repair.tcl``), the checks that hold them
(``scripts/check_floorplan.tcl``, ``scripts/check_layout.tcl``,
``make spare-inventory``, the scan shift, timing record and hold-buffer
counts), and the routed stages' hold margins, set again from the release
1.4 layout. RTL, constraints, floorplan, outline, grid, the clock tree's
structure and the chains did not change.

The spares
----------

After global placement the insertion script finds the band between the
macro rows by query and lays a grid of 16 columns by 4 rows over it, each
point in the middle of its grid cell: the band runs from (2.592, 86.376) to
(312.606, 165.792) um, so the pitch is 19.376 by 19.854 um. Each point gets
two NAND2x1, two NOR2x1, two INVx1, an AOI22x1, an OAI21x1, an XOR2x1, an
AO22x1, a BUFx2, an SDFHx1, two HB4xp67, a TIEHIx1 and a TIELOx1. The
script counts the placed logic cells by threshold flavour (22,969 RVT, 6,522
LVT) and takes RVT. The seven points within 20 um of a register of the ring
node on ``ring_clk`` get six more HB4xp67, so the band holds
64 x 16 + 7 x 6 = 1,066 spare cells. Every input is tied to its cluster's
TIEHI or TIELO, every output but the ties' is open, and the flop's clock
joins ``clk``. The gates, ties and tie nets are dont_touch from insertion.
Detailed placement legalizes the spares with the rest, and a hook then fixes
them (FIRM) and writes their places. The tree step hangs each spare flop on
the branch of its nearest register and sets it dont_touch once the tree is
built.

Layouts tried
-------------

Every layout was built in the working build with eight threads.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - layout
     - change
     - what it showed
   * - placement 1
     - The clusters near the ring take every register on the ring clock as
       a ring register.
     - 13 clusters were within 20 um of one, because the counter
       transfer's ring-side holding registers spread over 78 um of the
       band. That made 1,102 spare cells, 2.53% of the functional cells,
       over the 2.5% bound. The rule now takes the registers of the ring
       node (``u_ring_node``) alone, which gives 7 clusters and 1,066 cells.
   * - placement 2
     - Ring node registers only.
     - All 64 clusters legalized within 0.62 um of their grid points, none
       was skipped. The tree step then reported ``gave 0 spare flops the
       branch of the nearest register``: the insertion had left every spare
       flop's CLK open, since it tied only pins of signal type and CLK is
       of clock type. The floorplan check fails such a flop too. Fixed in
       4399194 before any routing.
   * - 1
     - The spare flops clocked; routed and signed off.
     - SIGNOFF FAIL on ``record`` alone, where the cell area of 7,536.5
       um2 stood 2.2% above the recorded 7,372.6 um2 (re-recorded with the
       placement check). ``make hold-buffers`` counted 386 buffers between
       ``ring_clk`` registers, over the bound of 380.
   * - 2
     - The capture-mode repair of the routed design pads to margins of its
       own, taken from the capture mode's differences.
     - SIGNOFF PASS in all three modes with 29 checks passed, and every own
       check passed. This layout is the release candidate.

On layout 1 the class of ``ring_clk`` registers held 22 buffers in front of
``u_counter_cdc.dst_data``. In ``func`` the only path through them is the
ring reset's, with 122 to 160 ps of hold slack, so the class rule (the
first mode that times a path through a buffer) put them among the ring
registers. In ``shift`` and ``capture`` they pad the counter transfer's
holding registers into ``dst_data`` on ``clk``, which the capture-mode
repair of the routed design had found at 7.3 to 9 ps against its margin
of 9 ps::

   Hold before the capture repair: clk_registers: 11200 ends, 18 under the margin of 9 ps, worst 7.32 ps at u_counter_cdc.dst_data[70]$_DFF_P_/D
   Hold capture repair: 21 hold buffers added: clk_registers 21

That margin came from the functional mode's difference of +4.00 ps between
the flow's slack and sign-off's, while the capture mode's own difference on
the release 1.4 layout was +2.92 ps. The capture repair now takes the
capture mode's differences class by class (``CAPTURE_HOLD_MARGIN_*`` in
``flow/route.mk``), 8 ps between registers. On layout 2 it added 7 buffers
instead of 21::

   Hold before the capture repair: clk_registers: 11200 ends, 6 under the margin of 8 ps, worst 7.32 ps at u_counter_cdc.dst_data[70]$_DFF_P_/D
   Hold capture repair: 7 hold buffers added: clk_registers 7

and the ``ring_clk`` class fell to 372. Release 1.4's record does not
break its buffers down by end, so whether the spares made these paths
tighter is not known.

The early run
-------------

``signoff run signoff/phyllite_lru.toml --early build/checks/placed.def``
ran once on the placed database of placement 2 with the spares clocked
(commit 4399194), before any layout was closed, and passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 353 s
   PASS  constrained  26 of 26 items passed, 354 s
   PASS  sdc          33 of 33 items passed, 355 s
   SIGNOFF PARTIAL phyllite_lru (not signed off): 5 passed

``make equiv`` on the same placement gave EQUIVALENT, with the spare flops
free registers whose outputs drive nothing. CI's early run and equivalence
hold the spares from here on.

The spare inventory
-------------------

``make spare-inventory`` on layout 2::

   spare-inventory: 64 clusters, 1066 cells; offsets from the grid points -0.488 to +0.883 um in x, -0.318 to +0.483 um in y
   spare-inventory: 7 clusters within 20.0 um of a ring-node register, with 8 delay cells: spare_x04_y1, spare_x04_y2, spare_x04_y3, spare_x05_y1, spare_x05_y2, spare_x05_y3, spare_x06_y2
   spare-inventory: spare_x04_y1 378.1 ps (8 cells) at FF
   spare-inventory: 7 ring clusters, 2647.0 ps in all at FF

Each ring cluster's eight delay cells in series give 378.1 ps at FF (the
falling edge, with a 15 ps input transition and one delay cell's load, on
ideal wires), so one cluster covers the 200 ps that a new ring register
bit needs with room for its logic. The floorplan check on the routed
design::

   ok   64 clusters on the 16 by 4 grid, each whole: 57 with 2 delay cells, 7 within 20 um of a ring-node register with 8 (1066 cells)
   ok   every spare input on its cluster's tie net of its polarity, every output but the ties' unconnected
   ok   64 spare flops clocked from clk through 8 to 9 buffers or inverters
   ok   spare gates, ties and tie nets dont_touch; 64 of 64 spare flops dont_touch
   ok   largest distance of the band's 42491 cells to their nearest whole cluster 8.51 um in x (g_shard\[0\].u_shard.s1_key\[17\]$_DFF_P_), 9.86 um in y (_53200_), at most 13

The layout check compares every spare with the list that detailed
placement wrote (``ok   1066 spares compared with 3_5_spares.txt: same
names, cells and places``). The tree report places the spare flops on
their branches: 6 on shard 0, 5 on shard 1, 8 on shard 2, 10 on shard 3,
18 on the west logic and 17 on the east logic.

Checks seen failing
-------------------

Each new check failed once on a spoiled input, and its make recipe greps
the line:

* floorplan check, one spare flop driving a net while on no chain:
  ``FAIL spare flop spare_x03_y1_flop_0 drives spare_x03_y1_used from QN
  but stands in no chain (review row S2)``
* floorplan check, one cluster removed: ``FAIL cluster spare_x10_y2 is
  missing``, and the distance then rises to 17.66 um in x and 17.41 um in y
* layout check, one spare moved two sites: ``FAIL spare
  spare_x07_y2_nor2_1 stands at (147474, 136350) MX, listed at (147366,
  136350) MX``
* layout check, the clusters of ten columns removed: ``FAIL 384 spare
  cells beside 43479 functional cells, 0.88% (1.5 to 2.5%)``
* scan shift, one spare flop driving its cluster's buffer: ``scan-shift: 1
  scan flops are on no chain, such as spare_x00_y0_flop_0``
* timing record, the same netlist in ``capture``: ``timing-record:
  scan_en does not reach spare_x00_y0_flop_0/SE``

Release 1.4 against layout 2
----------------------------

Both columns are whole sign-offs at eight threads, release 1.4's from its
clean checkout (record `release 1.4 <release-1.4.rst>`_), layout 2's in the
working build. Power is sign-off's at TT under the sustained workload.
Hold buffers are classed by ``make hold-buffers``, and the tree figures
come from the tree step's report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (d08e7b8)
     - layout 2
   * - placed cells without spares, with spares
     - 43,480, none
     - 43,465, 44,531
   * - spare cells, their area
     - none
     - 1,066 (2.45% of the functional cells), 115.3 um2
   * - standard-cell area, without taps
     - 7,372.6 um2
     - 7,535.6 um2 (7,420.3 um2 without the spares)
   * - utilization (cells, taps, macros)
     - 55.45%
     - 55.66%
   * - routed wire length
     - 709,514 um
     - 710,970 um
   * - clock buffers on ``clk``
     - 634 from the tree builder, 4 in the trunk, 6 heads, 6 branch
       pads, 48 at the SRAMs
     - 684 from the tree builder (both trees), 4 in the trunk, 6 heads, 3
       branch pads on the east logic, 48 at the SRAMs
   * - insertion delay at SS, mean (tree report)
     - 373.5 to 377.2 (shards) / 386.8 / 370.0 ps
     - 373.9 to 377.5 (shards) / 388.8 (west logic) / 382.9 ps (east logic)
   * - insertion delay at FF, mean (tree report)
     - 204.5 to 207.1 / 206.6 / 204.3 ps
     - 205.7 to 207.3 / 207.9 / 207.3 ps
   * - skew of ``clk`` registers at SS / FF (tree report)
     - 29.5 / 21.8 ps
     - 35.6 / 21.5 ps
   * - setup at SS, func / shift / capture
     - +133.0 / +850.5 / +850.5 ps
     - +130.7 / +854.9 / +854.9 ps
   * - setup at TT, func / shift / capture
     - +230.1 / +900.2 / +900.2 ps
     - +227.3 / +903.0 / +903.0 ps
   * - setup at FF, func / shift / capture
     - +280.5 / +926.1 / +926.1 ps
     - +278.9 / +928.1 / +928.1 ps
   * - hold at SS, func / shift / capture
     - +14.4 / +14.9 / +14.9 ps
     - +18.0 / +15.1 / +15.1 ps
   * - hold at TT, func / shift / capture
     - +10.0 / +10.3 / +10.3 ps
     - +12.3 / +12.5 / +12.5 ps
   * - hold at FF, func / shift / capture
     - +6.87 / +7.85 / +7.85 ps
     - +7.20 / +6.79 / +6.79 ps
   * - ``scan_en`` setup at SS, rise / fall
     - +5,534.6 (depth 11) / +5,631.4 ps (depth 12)
     - +5,549.7 (depth 11) / +5,622.7 ps (depth 12)
   * - ``scan_en`` hold at FF, fall / rise
     - +29.2 / +36.1 ps (depth 2)
     - +27.2 / +33.8 ps (depth 2)
   * - ``scan_en`` SE pins
     - 11,632
     - 11,632, and 64 tied SE pins of spare flops apart
   * - port registers from the mean arrival, worst (sign-off)
     - 18.6 ps
     - 15.5 ps in every mode, at SS
   * - hold buffers in the routed netlist
     - 1,328
     - 1,368
   * - register to register, ``clk`` / ``ring_clk``
     - 3 / 360
     - 1 / 372
   * - memory input pins
     - 0
     - 0
   * - ring port input / output
     - 342 / 180
     - 335 / 193
   * - scan links into the core tree (``shift`` / from ``scan_in``)
     - 203 / 6
     - 245 / 5
   * - request port input
     - 232
     - 217
   * - power at TT, total
     - 128.75 mW
     - 129.26 mW
   * - clock tree, registers
     - 3.41 mW, 6.28 mW
     - 3.75 mW, 6.36 mW
   * - leakage
     - 3.10 mW
     - 3.11 mW

Hold at FF is +7.20 ps in ``func`` (``req_key[50]``) and +6.79 ps in
``shift`` and ``capture``, on a scan link in shard 0's eviction FIFO. The
clock tree's power rose by 0.34 mW with the 64 spare flops on it, and
stays under the 3.9 mW bound. The clock buffers of the tree builder are
counted here as the cells named ``clkbuf_*`` in the netlist; release 1.4's
count is its record's. The scan links into the core tree took 42 more
buffers than in release 1.4, though their routed margin fell from 8.5 to
7.5 ps. Their cause was not looked into.

The routed stages' margins
--------------------------

The margins in ``flow/route.mk`` were set again from the release 1.4
layout's table (``runs/clock-tree-1/correlation-1.4.txt``): 5 ps plus the
worst difference at each class's 20 worst ends, in any mode, rounded up to
0.5 ps. The ring inputs rose from 11 to 14.5 ps, the ring outputs from 5
to 8.5 ps and register to register on ``clk`` from 8.5 to 9 ps; the others
fell by 0.5 to 3 ps. The capture-mode repair takes the same rule on the
capture mode's differences alone. ``make hold-correlation`` on layout 2
wrote ``runs/spares-1/correlation-1.5.txt``:

.. list-table::
   :header-rows: 1

   * - class
     - worst at sign-off (ps)
     - worst difference (ps)
     - margin in use, routed / capture (ps)
   * - register to register, ``clk``
     - +9.97 (``shift``)
     - +2.73 (``func``)
     - 9 / 8
   * - register to register, ``ring_clk``
     - +7.97
     - +5.50
     - 11.5 / none
   * - scan links
     - +6.79
     - +3.28
     - 7.5 / 7.5
   * - memory inputs
     - +10.40
     - +11.93
     - 15.5 / 15.5
   * - ring inputs
     - +11.52 (``func``)
     - +6.04 (``func``)
     - 14.5 / 13.5
   * - request inputs
     - +7.20 (``func``)
     - +1.06 (``func``)
     - 8 / 6
   * - response, eviction and scan inputs
     - +12.10 (``func``)
     - +5.28 (``func``)
     - 8.5 / 6.5
   * - ring outputs
     - +9.95 (``func``)
     - +0.92 (``func``)
     - 8.5 / 0

Every class kept at least 5 ps at sign-off. The memory inputs' difference
grew from +10.10 to +11.93 ps, so their margin of 15.5 ps would keep 3.57
ps at sign-off on an end that the flow puts at the margin; the worst such
end stood at +21.77 ps in the flow and +10.40 ps at sign-off, well clear of
it. The margins were not set again from this layout.

What failed or went unchecked
-----------------------------

The class of ``ring_clk`` registers keeps the counter transfer's shift-mode
padding whenever a buffer also carries the ring reset, as on layout 1, and
layout 2 keeps 8 of them in front of ``dst_data``. The counter transfer's
paths into ``dst_data`` came out at 7.3 ps before the capture repair, and
their cause was not traced. The spare
flops' branch follows the nearest register alone, without a look at the
branch's arrival, and the tree report shows them within the branch's
spread. A used spare's delay cells are timed in series on ideal wires, so
the inventory's figures are estimates of what a change will see.
