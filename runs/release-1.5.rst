Release 1.5
===========

Release 1.5 is commit 47a1769. It adds 64 clusters of spare cells on a 16
by 4 grid over the band, 1,066 cells with every input tied and every
output open, clocks the spare flops from the tree like any register, keeps
them out of the chains, and fixes them once legalized (record `spare cells
<spares-1.rst>`_, review rows S1 to S5). The routed stages' hold margins
were set again from the release 1.4 layout, and the capture-mode repair of
the routed design takes margins of its own from the capture mode's
differences. It was cloned into an empty folder with an empty build
folder, and these runs were made on that checkout, one after the other,
with eight threads:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off command in
   ``func``, ``shift`` and ``capture``, then the project's own checks.
2. ``signoff run signoff/phyllite_lru.toml --release``: the release bars.
3. ``make handoff``: the views of the three modes and their read-back.
4. ``make model``: the two Murphi models.
5. ``signoff run signoff/phyllite_lru.toml --record``, which wrote
   ``runs/signoff.csv``.

The routed layout is that of layout 2 in the working build: all 106
figures of the two sign-off reports agree but for the RTL simulation's run
time. ``make groute`` (four threads) and ``make pictures`` were run on the
working build of the same layout. Releases 1.0 (a18c3bd), 1.1 (4b9c98a),
1.2 (61c30dd), 1.3 (fe065ad) and 1.4 (d08e7b8) are unchanged and build
from their commits.

Verdicts
--------

``make signoff`` ran 87 minutes, with other runs on the machine, and no
step failed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: scan_en tree capture SS: 11632 SE pins at depth 2 to 12, 0 other loads, 0 SE pins not reached, 64 SE pins of unused spare flops apart
   timing-record: scan_en setup rise capture SS: +5549.7 ps scan_en -> g_shard[1].u_shard.u_wb_gate.u_icg/SE (clk to clk), depth 11
   timing-record: scan_en hold fall capture FF: +27.2 ps scan_en -> g_shard[3].u_shard.wb_bucket_row[188]$_SDFF_PP0_/SE (clk to clk), depth 2
   timing-record: hold func FF: +7.2 ps req_key[50] -> u_req_stage.head_key[50]$_DFFE_PP_/D (clk to clk)
   timing-record: excepted endpoints at SS, every mode: 12008
   Hold buffers at FF by class of path (1368 in the netlist)
   LAYOUT PASS
   FLOORPLAN PASS
   spare-inventory: 64 clusters, 1066 cells; offsets from the grid points -0.488 to +0.883 um in x, -0.318 to +0.483 um in y
   spare-inventory: 7 ring clusters, 2647.0 ps in all at FF
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal or gated clock unknown after reset
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 62.93 mV, 8.99% of 0.70 V
   VSS end-fed: 58 sources, worst drop 62.58 mV, 8.94% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains, 64 spare flops apart

The layout check gave ``1066 spare cells beside 43465 functional cells,
2.45% (1.5 to 2.5%)`` and ``1066 spares compared with 3_5_spares.txt:
same names, cells and places``, and the floorplan check of the routed
design ``largest distance of the band's 42491 cells to their nearest whole
cluster 8.51 um in x ..., 9.86 um in y``. Every own check's spoiled copy
failed as it must: the timing record's four (a spoiled exception,
``scan_en`` left free, one test enable held, a used spare flop off the
``scan_en`` tree), the hold-buffer count's two, the layout check's two (SLVT
cells with ten columns of clusters gone, and one spare moved), the GDS and
end-fed checks', the scan shift's four broken netlists, and the four-state
check's three copies.

The release run exited 0 after 37 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives ``release: true`` with no check left unrun.

``make handoff`` exited 0 after 6.5 minutes::

   65 passed, 0 failed                             (the views and their SDC)
   readback: ok the top's router reaches 447 block pins with 0 violations
   readback: ok scan_en port at fast: setup slack 6269.2 ps (scan_en; 6252.1 in the block), hold slack 40.5 ps (scan_en; 27.9 in the block)
   readback: fast scan_en input hold: 141.0 to 141.0 ps through the view, 138.9 to 138.9 ps in the block, largest gap +2.10 ps (scan_en)
   readback: ok the view's figures at all 442 timed ports are within 15 ps of the block's own
   readback: capture fast: 0 failed
   handoff-check: every spoiled copy failed as it must

Each mode passed at each corner, with 441 timed ports in ``func`` and
``shift`` and 442 in ``capture``. The largest gap between a view and the
block's own timing was 14.0 ps at slow (``ring_in_data[6]``, input hold,
in ``func``; 13.1 ps in ``shift`` and ``capture``), 9.4 ps at typical and
6.8 ps at fast (release 1.4: 12.9, 8.9 and 6.7 ps). The check allows 15 ps,
and the slow gap came 1.1 ps nearer to it.

Debian's ``rumur`` (2025.02.02) was installed with ``apt-get install
rumur`` before the run. ``make model`` exited 0 after 2 minutes::

   model: ring_handshake passed      (451808 states)
   model: shard_pipeline passed      (5166122 states)

1.4 against 1.5
---------------

Both columns are whole sign-offs of clean checkouts at eight threads. The
table of release 1.4 against layout 2 in the record `spare cells
<spares-1.rst>`_ (cells without and with the spares, spare count and area,
standard-cell area, utilization, routed wire, clock buffers and insertion
delay, setup and hold by mode and corner, the ``scan_en`` paths, port
registers, hold buffers by class, and power at TT with the clock tree's and
the registers' shares) holds for this release unchanged, since its layout
is layout 2's. The main lines:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (d08e7b8)
     - release 1.5 (47a1769)
   * - placed cells without spares, spare cells
     - 43,480, none
     - 43,465, 1,066 (2.45%, 115.3 um2)
   * - utilization (cells, taps, macros)
     - 55.45%
     - 55.66%
   * - setup at SS, func
     - +133.0 ps
     - +130.7 ps
   * - hold at FF, func / shift / capture
     - +6.87 / +7.85 / +7.85 ps
     - +7.20 / +6.79 / +6.79 ps
   * - hold at SS, func / shift / capture
     - +14.4 / +14.9 / +14.9 ps
     - +18.0 / +15.1 / +15.1 ps
   * - ``scan_en`` hold at FF
     - +29.2 ps
     - +27.2 ps
   * - port registers from the mean, worst
     - 18.6 ps
     - 15.5 ps
   * - hold buffers, in all / ``clk`` / memory inputs / ``ring_clk``
     - 1,328 / 3 / 0 / 360
     - 1,368 / 1 / 0 / 372
   * - clock tree at TT, total power
     - 3.41 mW, 128.75 mW
     - 3.75 mW, 129.26 mW
   * - mean ``clk`` arrival at SS / TT / FF, skew
     - 349 / 247 / 191 ps, 34 ps
     - 350 / 249 / 192 ps, 30 ps
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Targets of the release
----------------------

Met: SIGNOFF PASS in all three modes from one clean checkout, a passing
release run, the read-back in all three modes, the models; hold at FF at
least +5.0 ps in every mode (+6.79 ps) and at SS at least +10 ps (+15.1
ps); ``scan_en`` hold at FF at least +25 ps (+27.2 ps); setup at SS in
``func`` at least +120 ps (+130.7 ps); port registers within 30 ps of the
mean at every corner and in every mode (15.5 ps); hold buffers between
``clk`` registers at most 50 (1), at memory inputs none (0), between
``ring_clk`` registers at most 380 (372) and in all at most 1,420 (1,368),
none of them a spare; spares between 1.5% and 2.5% of the functional cells
(2.45%); clock-tree power at TT at most 3.9 mW (3.75 mW); utilization 56
+/- 1% (55.66%); the early run on a placed database with the spares
(record spares-1); review rows S1 to S5 in the design review with their
runs. Nothing stands in ``signoff/pending``.

Open, and named here: the class of hold buffers between ``ring_clk``
registers holds 8 that pad the counter transfer's paths in ``shift`` and
``capture``; the memory inputs' flow-to-sign-off difference grew from
+10.10 to +11.93 ps on this layout, and the margins were not set again
from it; the scan links into the core tree took 42 more buffers than in
release 1.4, for a cause not looked into (record spares-1, What failed or
went unchecked); the hand-off views' largest gap at slow is 14.0 of the
15 ps that the read-back allows.

Recorded figures
----------------

The fifth run, ``signoff run signoff/phyllite_lru.toml --record``, exited
0 after 32 minutes with SIGNOFF PASS (28 passed, the record check not
applicable while it writes) and wrote the 18 figures of
``runs/signoff.csv``, which is committed from it. Against release 1.4 the
standard-cell area (7,535.64 um2, the spares included), hold slack
(0.006791 ns), power (129.259 mW), setup slack (0.1307 ns) and wire length
(710,970 um) changed; the other 13 figures did not. The commit that the
release was built from holds the cell area of layout 1 (7,536.46 um2),
recorded from its placement check, within 2% of the release's.
