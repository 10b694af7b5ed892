Release 1.2
===========

Release 1.2 is commit 61c30dd. It adds the mode ``capture``, which times
``scan_en`` from its port to every scan flop's SE pin and every clock
gate's test enable (record `capture mode <capture-1.rst>`_). It was cloned
into an empty folder with an empty build folder, and four runs were made on
that checkout, one after the other, with eight threads:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off command in
   ``func``, ``shift`` and ``capture``, then the project's own checks.
2. ``signoff run signoff/phyllite_lru.toml --release``: the release bars,
   with nothing open.
3. ``make handoff``: the views of the three modes and their read-back.
4. ``make model``: the two Murphi models.

The capture-mode hold step after the tree added no cell, and the routed
DEF is identical to that of release 1.1 (MD5 1e65da74...). Releases 1.0
(a18c3bd) and 1.1 (4b9c98a) are unchanged and build from their commits.

Verdicts
--------

``make signoff`` exited 0 after 47 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: scan_en setup rise capture SS: +5505.6 ps scan_en -> g_shard[2].u_shard.u_queue.g_entry[3].u_gate.u_icg/SE (clk to clk), depth 13
   timing-record: scan_en hold fall capture FF: +30.1 ps scan_en -> g_shard[1].u_shard.wb_key_row[151]$_DFF_P_/SE (clk to clk), depth 2
   timing-record: the copy with one test enable held failed as it must
   timing-record: excepted endpoints at SS, every mode: 12008
   Hold buffers at FF by class of path (2049 in the netlist)
   hold-buffers: done
   LAYOUT PASS
   FLOORPLAN PASS                     (routed design)
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal or gated clock unknown after reset
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 61.45 mV, 8.78% of 0.70 V
   VSS end-fed: 58 sources, worst drop 61.39 mV, 8.77% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains

Every own check's spoiled copy failed as it must. The hold buffers fall in
the classes of release 1.1, and none is timed only in ``capture``.

The release run exited 0 after 20 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives ``release: true`` with no check left unrun.

``make handoff`` exited 0 after 4 minutes::

   65 passed, 0 failed                             (the views and their SDC)
   readback: ok the top's router reaches 447 block pins with 0 violations
   readback: ok the block's own capture timing has figures for all 17 budgeted ports
   readback: ok scan_en port at fast: setup slack 6267.4 ps (scan_en; 6252.4 in the block), hold slack 49.2 ps (scan_en; 33.6 in the block)
   readback: fast scan_en input hold: 145.9 to 145.9 ps through the view, 146.6 to 146.6 ps in the block, largest gap -0.75 ps (scan_en)
   readback: ok the view's figures at all 442 timed ports are within 15 ps of the block's own
   readback: capture fast: 0 failed
   handoff-check: every spoiled copy failed as it must

Each mode passed at each corner, with 441 timed ports in ``func`` and
``shift`` and 442 in ``capture``. The largest gap between a view and the
block's own timing was 13.1 ps at slow (``ring_in_data[5]``, input hold,
in ``shift`` and ``capture``; 13.0 ps in ``func``), 8.8 ps at typical and
6.1 ps at fast. At ``scan_en`` the views agreed with the block within
1.2 ps at every corner. The block's own figure for ``scan_en`` here
(33.6 ps of hold at fast) comes from the hand-off's extraction, where the
timing record reads sign-off's parasitics (30.1 ps).

``make model`` exited 0::

   model: ring_handshake passed      (451808 states)
   model: shard_pipeline passed      (5166122 states)

1.1 against 1.2
---------------

Both columns are whole sign-offs of clean checkouts at eight threads. Power
is sign-off's, at TT, under the activity of the sustained workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (4b9c98a)
     - release 1.2 (61c30dd)
   * - placed cells
     - 44,857
     - 44,857
   * - hold buffers in the routed netlist
     - 2,049
     - 2,049
   * - standard-cell area, without taps
     - 7,550.8 um2
     - 7,550.8 um2
   * - utilization (cells, taps, macros)
     - 55.68%
     - 55.68%
   * - routed wire length
     - 710,808 um
     - 710,808 um
   * - power, total (without the SRAM estimate)
     - 129.26 mW (16.53 mW)
     - 129.26 mW (16.53 mW)
   * - setup at SS, func / shift / capture
     - +86.2 ps / +889 ps / not timed
     - +86.2 ps / +889 ps / +889 ps
   * - setup at TT, func / shift / capture
     - +203.5 ps / +925.6 ps / not timed
     - +203.5 ps / +925.6 ps / +925.6 ps
   * - setup at FF, func / shift / capture
     - +263.0 ps / +942.9 ps / not timed
     - +263.0 ps / +942.9 ps / +942.9 ps
   * - hold at SS, func / shift / capture
     - +23.9 ps / +21.9 ps / not timed
     - +23.9 ps / +21.9 ps / +21.9 ps
   * - hold at TT, func / shift / capture
     - +14.8 ps / +13.6 ps / not timed
     - +14.8 ps / +13.6 ps / +13.6 ps
   * - hold at FF, func / shift / capture
     - +3.9 ps / +6.0 ps / not timed
     - +3.9 ps / +6.0 ps / +6.0 ps
   * - ``scan_en`` setup at SS, hold at FF
     - not timed
     - +5,505.6 ps (depth 13), +30.1 ps (depth 2)
   * - port registers from the mean arrival
     - 15.3 ps
     - 15.7 ps (capture; 15.3 ps in shift)
   * - excepted endpoints, exceptions
     - 12,004, 13
     - 12,008, 16
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The margins of ``func`` and ``shift`` are those of release 1.1 to the
tenth of a picosecond, because the layout is the same. Capture's worst
setup and hold are paths that ``shift`` times too (``rst_n`` to its
synchronizer for setup, a scan link for hold); ``scan_en``'s own paths keep
5.5 ns and 30.1 ps.
