Release 1.0
===========

Release 1.0 is commit a18c3bd. It was cloned into an empty folder with an
empty build folder, and three runs were made on that checkout, one after
the other, with eight threads:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off command,
   then the project's own checks.
2. ``signoff run signoff/phyllite_lru.toml --release``: the release bars,
   with nothing open.
3. ``make handoff``: the views for the top level and their read-back.

Verdicts
--------

``make signoff`` exited 0::

   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: excepted endpoints at SS, both modes: 438
   LAYOUT PASS
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal or gated clock unknown after reset
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 61.59 mV, 8.80% of 0.70 V
   VSS end-fed: 58 sources, worst drop 61.77 mV, 8.82% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains

Each own check's spoiled copy failed as it must.

The release run::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives ``release: true`` with no check left unrun.

``make handoff`` exited 0::

   readback: ok every signal pin stands on its edge of the specification, on M2 to M7
   readback: ok VDD is a POWER pin of 29 M7 straps, north to south over the block
   readback: ok the top's router reaches 447 block pins with 0 violations
   readback: ok the view's figures at all 441 timed ports are within 15 ps of the block's own
   handoff-check: every spoiled copy failed as it must

These lines held in both modes at each corner. The largest gap between a
view and the block's own timing at a port was 13.6 ps at slow (shift,
``ring_in_data[10]``), 9.0 ps at typical and 6.1 ps at fast.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func / shift
     - +58.7 ps / +889 ps
   * - hold at SS, both modes
     - +20.4 ps
   * - hold at FF, func / shift
     - +3.5 ps / +5.0 ps
   * - clock skew, port registers from the mean (func, SS)
     - 31 ps, 10.6 ps
   * - mean clock arrival at SS / TT / FF
     - 373 / 267 / 206 ps
   * - placed cells, utilization
     - 47,868, 56.03%
   * - die
     - 315.198 x 252.18 um, 79,487 um2
   * - SLVT cells, straps on M6 / M7
     - 0%, 14.3% / 11.7%
   * - DRC, LVS, router violations
     - 0, pass, 0
   * - static drop fed along the straps
     - 0.69% (4.8 mV)
   * - end-fed drop, layout tool
     - 61.6 mV VDD, 61.8 mV VSS
   * - power at TT, sustained workload
     - 129.4 mW, of which 112.7 mW SRAM estimate
   * - excepted endpoints
     - 438, none inside one clock
   * - shift-mode hold stage
     - 8 buffers, worst shift hold 7.1 ps before and 8.1 ps after in the flow
   * - lookup latency, throughput (workload, one shard disabled, three-shard build)
     - 10 cycles, 0.9917, 0.9765, 0.9690
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 20 of 20 caught

Every figure of the sign-off equals the one recorded in
``runs/signoff.csv``, which was recorded on the same layout built in the
working folder (record `signoff-3 <signoff-3.rst>`_).

CI (``.ci/run`` with an empty HOME) passed 6 of 6 steps on a clean clone
of b94d9c3, the commit that adds this record, which differs from the
release only in documents.

Candidate before this one
-------------------------

The first candidate, commit 2ba8898, passed ``make signoff`` and the
release run on a clean checkout with the same figures. CI's supply check of
the placed design then failed on it::

   fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_lockup_2_0/VDD, scan_lockup_2_0/VSS, scan_lockup_2_1/VDD, scan_lockup_2_1/VSS

The stitch script created the two lock-up latches after the floorplan's
global connection, so their supply pins stayed open until the clock-tree
stage connected them. The routed layout was therefore whole, but the placed
database that CI checks was not. The stitch script now ties them at once.
The placed design's cells and signal nets are unchanged by it.

Not run
-------

``make model`` (the Murphi models, outside CI) was not run for the
release. The views were not read by the NIC's own top-level flow, only by
the project's read-back in OpenROAD, whose top was routed but not
extracted.
