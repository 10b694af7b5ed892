Release 1.4
===========

Release 1.4 is commit d08e7b8. It builds the top of the core clock tree by
shard, hangs each SRAM clock once at a level of its shard's clock path that
reaches it ahead of its target, and pads each class of hold end on the
routed design to a margin measured against sign-off (record `core clock
tree by shard <clock-tree-1.rst>`_, review rows T1 to T4). It was cloned
into an empty folder with an empty build folder, and these runs were made
on that checkout, one after the other, with eight threads:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off command in
   ``func``, ``shift`` and ``capture``, then the project's own checks.
2. ``signoff run signoff/phyllite_lru.toml --release``: the release bars.
3. ``make handoff``: the views of the three modes and their read-back.
4. ``make model``: the two Murphi models.
5. ``signoff run signoff/phyllite_lru.toml --record``, which wrote
   ``runs/signoff.csv``.

``make groute`` (four threads) and ``make pictures`` were run on the same
build for the congestion figure and the pictures. The routed layout is the
one of layout 8 in the working build: all 106 figures of the two sign-off
reports agree but for the RTL simulation's run time. Releases 1.0
(a18c3bd), 1.1 (4b9c98a), 1.2 (61c30dd) and 1.3 (fe065ad) are unchanged
and build from their commits.

Verdicts
--------

``make signoff`` ran 55 minutes and no step failed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: scan_en tree capture SS: 11632 SE pins at depth 2 to 12, 0 other loads, 0 SE pins not reached
   timing-record: scan_en setup rise capture SS: +5534.6 ps scan_en -> g_shard[1].u_shard.u_wb_gate.u_icg/SE (clk to clk), depth 11
   timing-record: scan_en hold fall capture FF: +29.2 ps scan_en -> g_shard[3].u_shard.wb_bucket_row[188]$_SDFF_PP0_/SE (clk to clk), depth 2
   timing-record: hold func FF: +6.9 ps ring_in_addr[8] -> u_ring_node.ring_out_addr[8]$_DFF_P_/D (ring_clk to ring_clk)
   timing-record: the copy with one test enable held failed as it must
   timing-record: excepted endpoints at SS, every mode: 12008
   Hold buffers at FF by class of path (1328 in the netlist)
   hold-buffers: the spoiled copy failed as it must
   LAYOUT PASS
   FLOORPLAN PASS
   GDS PASS: phyllite_lru has no shape above M7
   power-up: watching the gated clocks of 58 clock gates, 4 of them on the ring reset
   power-up: PASS, no control signal or gated clock unknown after reset
   xcheck: the ring-domain gates armed on the core reset failed as they must
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 61.59 mV, 8.80% of 0.70 V
   VSS end-fed: 58 sources, worst drop 61.42 mV, 8.77% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains

Every own check's spoiled copy failed as it must: the timing record's
three (a spoiled exception, ``scan_en`` left free, one test enable held),
the hold-buffer count's two (one buffer more, and a list without the units
of its paths), the layout, GDS and end-fed checks', the scan shift's three
broken netlists, and the four-state check's three copies (shut clock gates,
an unknown gate enable, and the ring-domain gates armed on the core reset).

The release run exited 0 after 24 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives ``release: true`` with no check left unrun.

``make handoff`` exited 0 after 4.5 minutes::

   65 passed, 0 failed                             (the views and their SDC)
   readback: ok the top's router reaches 447 block pins with 0 violations
   readback: ok scan_en port at fast: setup slack 6270.7 ps (scan_en; 6253.0 in the block), hold slack 41.7 ps (scan_en; 28.4 in the block)
   readback: fast scan_en input hold: 139.8 to 139.8 ps through the view, 137.8 to 137.8 ps in the block, largest gap +2.01 ps (scan_en)
   readback: ok the view's figures at all 442 timed ports are within 15 ps of the block's own
   readback: capture fast: 0 failed
   handoff-check: every spoiled copy failed as it must

Each mode passed at each corner, with 441 timed ports in ``func`` and
``shift`` and 442 in ``capture``. The largest gap between a view and the
block's own timing was 12.9 ps at slow (``ring_in_data[9]``, input hold,
in ``func``; 12.0 ps in ``shift`` and ``capture``), 8.9 ps at typical and
6.7 ps at fast (release 1.3: 12.5, 8.5 and 6.3 ps).

This machine had no ``rumur``, so Debian's package (2025.02.02) was
installed with ``apt-get install rumur`` before the run. ``make model``
exited 0 after 2 minutes::

   model: ring_handshake passed      (451808 states)
   model: shard_pipeline passed      (5166122 states)

The run with ``--record`` is described at the end of this record.

1.3 against 1.4
---------------

Both columns are whole sign-offs of clean checkouts at eight threads.
Power is sign-off's, at TT, under the activity of the sustained workload,
with its clock-tree and register shares. Hold buffers are classed by
``make hold-buffers``. The tree figures come from the tree report (``make
tree-report``, release 1.3's on its tree step's database rebuilt from
fe065ad).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (fe065ad)
     - release 1.4 (d08e7b8)
   * - placed cells
     - 43,884
     - 43,480
   * - clock gates
     - 58
     - 58
   * - clock buffers on ``clk``
     - 781 from the tree builder, 48 at the SRAMs
     - 634 from the tree builder, 4 in the trunk, 6 heads, 6 branch
       pads, 48 at the SRAMs
   * - tree levels, deepest
     - 9
     - 9 below the branch heads, under the port buffer, root, half and
       head (and one pad on the west logic, five on the east logic)
   * - insertion delay at SS, shards / west logic / east logic (mean)
     - 358.2 to 359.9 / 358.6 / 359.9 ps
     - 373.5 to 377.2 / 386.8 / 370.0 ps
   * - insertion delay at FF, shards / west logic / east logic (mean)
     - 196.3 to 199.5 / 200.9 / 201.0 ps
     - 204.5 to 207.1 / 206.6 / 204.3 ps
   * - skew of ``clk`` registers at SS / FF (tree report)
     - 16.1 / 18.4 ps
     - 29.5 / 21.8 ps
   * - skew of ``clk`` (sign-off)
     - 24 ps
     - 34 ps
   * - SRAM lead ahead of the mean at FF
     - 1.9 to 43.9 ps
     - 23.0 to 46.3 ps
   * - hold buffers in the routed netlist
     - 1,702
     - 1,328
   * - register to register, ``clk``
     - 267
     - 3
   * - memory input pin
     - 78
     - 0
   * - register to register, ``ring_clk``
     - 371
     - 360
   * - ring port input / output
     - 330 / 183
     - 342 / 180
   * - scan links into the core tree / from ``scan_in`` / into the ring
       tree
     - 265 / 5 / 0
     - 203 / 6 / 1
   * - request port input / response port input
     - 203 / 0
     - 232 / 1
   * - standard-cell area, without taps
     - 7,434.7 um2
     - 7,372.6 um2
   * - utilization (cells, taps, macros)
     - 55.53%
     - 55.45%
   * - routed wire length
     - 709,567 um
     - 709,514 um
   * - setup at SS, func / shift / capture
     - +124.9 / +853.4 / +853.4 ps
     - +133.0 / +850.5 / +850.5 ps
   * - setup at TT, func / shift / capture
     - +229.9 / +902.1 / +902.1 ps
     - +230.1 / +900.2 / +900.2 ps
   * - setup at FF, func / shift / capture
     - +282.5 / +927.6 / +927.6 ps
     - +280.5 / +926.1 / +926.1 ps
   * - hold at SS, func / shift / capture
     - +15.4 / +17.5 / +17.5 ps
     - +14.4 / +14.9 / +14.9 ps
   * - hold at TT, func / shift / capture
     - +12.3 / +12.1 / +12.1 ps
     - +10.0 / +10.3 / +10.3 ps
   * - hold at FF, func / shift / capture
     - +0.35 / +0.35 / +0.35 ps
     - +6.87 / +7.85 / +7.85 ps
   * - ``scan_en`` setup at SS, rise / fall
     - +5,530.6 / +5,641.6 ps (depth 11)
     - +5,534.6 (depth 11) / +5,631.4 ps (depth 12)
   * - ``scan_en`` hold at FF, fall / rise
     - +29.6 / +36.8 ps (depth 2)
     - +29.2 / +36.1 ps (depth 2)
   * - port registers from the mean arrival, worst (sign-off)
     - 14.9 ps (shift and capture; 8.7 ps in func)
     - 18.6 ps (shift and capture, SS); func 18.5 / 9.5 / 6.9 ps at SS /
       TT / FF; ring ports 9.8 ps
   * - power at TT, total
     - 128.92 mW
     - 128.75 mW
   * - clock tree, registers
     - 3.51 mW, 6.29 mW
     - 3.41 mW, 6.28 mW
   * - leakage
     - 3.11 mW
     - 3.10 mW
   * - static IR drop, fed along the straps / at their ends
     - 0.62% / 62.47 mV
     - 0.64% / 61.59 mV
   * - excepted endpoints, exceptions
     - 12,008, 16
     - 12,008, 16
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Hold at FF rose from +0.35 to +6.87 ps in ``func`` (on ``ring_in_addr[8]``)
and to +7.85 ps in ``shift`` and ``capture``. The ``clk`` tree is 8 to
17 ps later at the fast and slow corners, for the four trunk levels above
the heads, and its skew at SS grew from 16 to 30 ps: the west logic branch,
balanced at FF with one pad, ends 10 ps later than the shards at SS, as
review row T4 expected. The port registers lie within 18.6 ps of the mean
at every corner in every mode. The clock tree's power fell from 3.51 to
3.41 mW, with 131 fewer clock buffers (147 fewer from the tree builder,
16 more in the trunk, heads and pads).

The trial global route (``make groute``) of the release placement has no
congested edge (0 in every layer of its final report), and the routing
stage's global route ended with one edge one track over the adjusted
capacity and none short of tracks.

Targets of the release
----------------------

Met: SIGNOFF PASS in all three modes from one clean checkout, a passing
release run, the read-back in all three modes, the models; hold at FF at
least +5.0 ps in every mode (+6.87 ps) and at SS at least +10 ps (+14.4
ps); ``scan_en`` hold at FF at least +25 ps (+29.2 ps); setup at SS in
``func`` at least +120 ps (+133.0 ps); port registers within 30 ps of the
mean at every corner and in every mode (18.6 ps); hold buffers between
``clk`` registers at most 50 (3), at memory inputs none (0), between
``ring_clk`` registers at most 380 (360) and in all at most 1,420 (1,328);
clock-tree power at TT at most 3.9 mW (3.41 mW); utilization 56 +/- 1%
(55.45%); review rows T1 to T4 in the design review with their runs.

Nothing stands in ``signoff/pending``. The two rows that release 1.3 left
there, hold-buffer bounds of 300 between ``ring_clk`` registers and 1,350
in all, are replaced by the specification's budgets of 380 and 1,420,
which count the 43 delay cells of the ring synchronizer and handshake
stages and five delay cells on each bit behind the read multiplexer. Release
1.3 missed its bounds (371 and 1,702), as its record says.

Not met as the plan had it, and named here: the counter transfer's holding
gate is not hung one level ahead of the counters' gates (record
clock-tree-1, What failed or went unchecked), and the routed stages'
margins were set from the release 1.3 layout only; on this layout the ring
inputs' flow-to-sign-off difference is +9.35 ps against the +5.52 ps that
set their margin.

Recorded figures
----------------

The fifth run, ``signoff run signoff/phyllite_lru.toml --record``, exited
0 after 24 minutes with SIGNOFF PASS (28 passed, the record check not
applicable while it writes) and wrote the 18 figures of
``runs/signoff.csv``, which is committed from it. Against release 1.3 the
standard-cell area (7,372.64 um2), hold slack (0.006869 ns), power
(128.745 mW), setup slack (0.133047 ns) and wire length (709,514 um)
changed; the other 13 figures did not.

The commit that the release was built from still lists release 1.3's two
rows in ``signoff/pending``; no sign-off check judges them, and the commit
after it empties the list.
