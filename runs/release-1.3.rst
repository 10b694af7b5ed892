Release 1.3
===========

Release 1.3 is commit fe065ad. It clocks the ring domain's held registers
through clock gates, so that none feeds its own D, and pads the ring reset
once at its synchronizer (record `clock gates on the ring domain's held
registers <ring-gates-1.rst>`_, review rows G1 to G4). It was cloned into
an empty folder with an empty build folder, and four runs were made on
that checkout, one after the other, with eight threads:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off command in
   ``func``, ``shift`` and ``capture``, then the project's own checks.
2. ``signoff run signoff/phyllite_lru.toml --release``: the release bars.
3. ``make handoff``: the views of the three modes and their read-back.
4. ``make model``: the two Murphi models.

The routed DEF (MD5 1dfc0eec...) equals that of an earlier clean build of
22f3080, the commit before, whose only change in fe065ad is the list of
stamp inputs. Releases 1.0 (a18c3bd), 1.1 (4b9c98a) and 1.2 (61c30dd) are
unchanged and build from their commits.

Verdicts
--------

``make signoff`` exited 0 after 40 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: scan_en tree capture SS: 11632 SE pins at depth 2 to 12, 0 other loads, 0 SE pins not reached
   timing-record: scan_en setup rise capture SS: +5530.6 ps scan_en -> g_shard[1].u_shard.u_wb_gate.u_icg/SE (clk to clk), depth 11
   timing-record: scan_en hold fall capture FF: +29.6 ps scan_en -> g_shard[3].u_shard.wb_bucket_row[188]$_SDFF_PP0_/SE (clk to clk), depth 2
   timing-record: hold func FF: +0.3 ps g_shard[1].u_shard.wb_bucket_row[40]$_SDFF_PP0_/QN -> g_shard[1].u_shard.u_bucket_hi.u_ram/wd_in[40] (clk to clk)
   timing-record: the copy with one test enable held failed as it must
   timing-record: excepted endpoints at SS, every mode: 12008
   Hold buffers at FF by class of path (1702 in the netlist)
   hold-buffers: the spoiled copy failed as it must
   LAYOUT PASS
   FLOORPLAN PASS                     (routed design)
   GDS PASS: phyllite_lru has no shape above M7
   power-up: watching the gated clocks of 58 clock gates, 4 of them on the ring reset
   power-up: PASS, no control signal or gated clock unknown after reset
   power-up: gated clock of power_up_tb.dut.u_ring_node.u_seed_gate is unknown at 8.3 ns
   xcheck: the ring-domain gates armed on the core reset failed as they must
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 62.47 mV, 8.92% of 0.70 V
   VSS end-fed: 58 sources, worst drop 62.04 mV, 8.86% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains

Every own check's spoiled copy failed as it must: the timing record's
three, the hold-buffer count's, the layout, GDS and end-fed checks', the
scan shift's three broken netlists, and the four-state check's three
copies (shut clock gates, an unknown gate enable, and the ring-domain gates
armed on the core reset, review row G1).

The release run exited 0 after 17 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives ``release: true`` with no check left unrun. The two rows
of ``signoff/pending``, hold-buffer bounds that the release set itself and
that no sign-off check judges, stay open (below).

``make handoff`` exited 0 after 3 minutes::

   65 passed, 0 failed                             (the views and their SDC)
   readback: ok the top's router reaches 447 block pins with 0 violations
   readback: ok the block's own capture timing has figures for all 17 budgeted ports
   readback: ok scan_en port at fast: setup slack 6266.1 ps (scan_en; 6248.9 in the block), hold slack 41.3 ps (scan_en; 30.1 in the block)
   readback: fast scan_en input hold: 131.8 to 131.8 ps through the view, 129.1 to 129.1 ps in the block, largest gap +2.69 ps (scan_en)
   readback: ok the view's figures at all 442 timed ports are within 15 ps of the block's own
   readback: capture fast: 0 failed
   handoff-check: every spoiled copy failed as it must

Each mode passed at each corner, with 441 timed ports in ``func`` and
``shift`` and 442 in ``capture``. The largest gap between a view and the
block's own timing was 12.5 ps at slow (``ring_in_data[4]``, input hold,
in ``func``; 10.5 ps in ``shift`` and ``capture``), 8.5 ps at typical and
6.3 ps at fast. At ``scan_en`` the views agreed with the block within
4.4 ps at every corner (1.2 ps in release 1.2).

``make model`` first stopped at its first step, since this machine had no
``rumur``; after ``apt-get install rumur`` (Debian's package, 2025.02.02)
it exited 0::

   model: ring_handshake passed      (451808 states)
   model: shard_pipeline passed      (5166122 states)

A fifth run on the same checkout, ``signoff run
signoff/phyllite_lru.toml --record``, gave SIGNOFF PASS (28 passed, the
record check not applicable while it writes) and wrote the 18 figures of
``runs/signoff.csv``, which is committed from it.

1.2 against 1.3
---------------

Both columns are whole sign-offs of clean checkouts at eight threads.
Power is sign-off's, at TT, under the activity of the sustained workload;
its clock-tree and register shares are sign-off's ``clock_power_mw`` and
``sequential_power_mw``. Release 1.2's shares and leakage come from
``signoff run --only power`` on a clean build of 61c30dd at eight threads,
made for this record, whose routed DEF equals release 1.2's (MD5
1e65da74...) and whose total is release 1.2's 129.26 mW. Hold buffers are classed by ``make hold-buffers``
(release 1.2: record hold-1, layout hold-5, the same netlist).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (61c30dd)
     - release 1.3 (fe065ad)
   * - placed cells
     - 44,857
     - 43,884
   * - clock gates
     - 52
     - 58
   * - hold buffers in the routed netlist
     - 2,049
     - 1,702
   * - register to register, ``ring_clk``
     - 1,075
     - 371
   * - ring port input / output
     - 327 / 198
     - 330 / 183
   * - scan links into the core tree / from ``scan_in``
     - 294 / 4
     - 265 / 5
   * - request port input
     - 150
     - 203
   * - register to register, ``clk``
     - 1
     - 267
   * - memory input pin
     - 0
     - 78
   * - standard-cell area, without taps
     - 7,550.8 um2
     - 7,434.7 um2
   * - utilization (cells, taps, macros)
     - 55.68%
     - 55.53%
   * - routed wire length
     - 710,808 um
     - 709,567 um
   * - setup at SS, func / shift / capture
     - +86.2 / +889.2 / +889.2 ps
     - +124.9 / +853.4 / +853.4 ps
   * - setup at TT, func / shift / capture
     - +203.5 / +925.6 / +925.6 ps
     - +229.9 / +902.1 / +902.1 ps
   * - setup at FF, func / shift / capture
     - +263.0 / +942.9 / +942.9 ps
     - +282.5 / +927.6 / +927.6 ps
   * - hold at SS, func / shift / capture
     - +23.9 / +21.9 / +21.9 ps
     - +15.4 / +17.5 / +17.5 ps
   * - hold at TT, func / shift / capture
     - +14.8 / +13.6 / +13.6 ps
     - +12.3 / +12.1 / +12.1 ps
   * - hold at FF, func / shift / capture
     - +3.9 / +6.0 / +6.0 ps
     - +0.35 / +0.35 / +0.35 ps
   * - ``scan_en`` setup at SS, rise / fall
     - +5,505.6 ps (depth 13) / +5,627.8 ps
     - +5,530.6 / +5,641.6 ps (depth 11)
   * - ``scan_en`` hold at FF, fall / rise
     - +30.1 / +39.7 ps (depth 2)
     - +29.6 / +36.8 ps (depth 2)
   * - port registers from the mean arrival, worst mode
     - 15.7 ps (capture)
     - 14.9 ps (shift and capture; 8.7 ps in func, ring ports 6.6 ps)
   * - power at TT, total
     - 129.26 mW
     - 128.92 mW
   * - clock tree, registers
     - 3.62 mW, 6.52 mW
     - 3.51 mW, 6.29 mW
   * - leakage
     - 3.11 mW
     - 3.11 mW
   * - static IR drop, fed along the straps / at their ends
     - 0.68% / 61.45 mV
     - 0.62% / 62.47 mV
   * - excepted endpoints, exceptions
     - 12,008, 16
     - 12,008, 16
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Setup gained 38.7 ps at SS in ``func``: the repairs from the floorplan on
work to a margin of 90 ps (record ring-gates-1, layout 3). Hold at FF is
0.35 ps in every mode, on one write-data input of shard 1's ``u_bucket_hi``,
whose clock the feed search left 21 ps after its target, after swinging
between two tree levels 31 ps apart until its rounds ran out (record
ring-gates-1, What each layout showed); in ``func`` that
is within 5 ps of release 1.2, and in ``shift`` and ``capture`` it is 5.65
ps under release 1.2, 0.65 ps beyond the 5 ps that the release allows
(record ring-gates-1, Margins). The ring ports' registers, the seed among
them, lie within 6.6 ps of the ring clock's mean arrival in ``func``.

The flow's logs put the 1,702 hold buffers in its stages: 1,035 and the
ring reset's 3 delay cells in the tree step, 490 in the shift-mode step
after it, none in the capture-mode step, 92 at global route, 45 after
routing (from -4.9 ps to +7.8 ps on the flow's extraction) and 37 in the
routed-design stage under the capture constraints (from 4.1 ps to 8.1
ps). The 29 that the setup repair added at placement, under ideal clocks,
were taken out again.

Targets of the release
----------------------

Met: SIGNOFF PASS in all three modes from one clean checkout, a passing
release run, the read-back in all three modes, the models, utilization
(55.53% against 56 +/- 1%), setup at SS and hold at FF in ``func`` and
``scan_en`` hold within 5 ps of release 1.2, and review rows G1 to G4 in
the design review with their runs.

Missed, and in ``signoff/pending``:

- Hold buffers between ``ring_clk`` registers: 371 against at most 300.
  184 pad the 36 bits from the seed and shard enables into the
  configuration holding register and 135 the 29 bits behind the read
  multiplexer into ``ring_out_data``; each such path covers 200 ps of hold
  uncertainty at FF, about five HB4xp67 cells a bit.
- Hold buffers in all: 1,702 against at most 1,350. The ring classes (884),
  the scan links (270) and the request inputs (203) alone come to 1,357.

Missed, and named here: hold at FF in ``shift`` and ``capture`` moved 5.65
ps from release 1.2, on the path above.
