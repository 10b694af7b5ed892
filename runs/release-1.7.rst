Release 1.7
===========

Release 1.7 is commit 4c0278f. It lays out the RTL with opcode 3 as a peek
and with the reset mend of the transfers between the clock domains (record
`resets <resets-1.rst>`_) in a new run of the whole flow, with the pins at
release 1.5's places. A clean checkout of 7701f87 was cloned into an empty
folder with an empty build folder and built at eight threads. The commits
from 7701f87 to 4c0278f change the Murphi model, documents, records and
``runs/signoff.csv`` only, none of which the flow reads, so the build serves
4c0278f; the checkout was moved to 4c0278f before the release run and the
models. These runs were made on it:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off and the own
   checks, then the routed DEF's checksum.
2. ``signoff run signoff/phyllite_lru.toml --record``, which wrote
   ``runs/signoff.csv`` (commit 4c0278f).
3. ``make handoff`` (four threads) and ``make model`` (two threads).
4. ``signoff run signoff/phyllite_lru.toml --release`` at 4c0278f.

The checkout had no lock folder beside it during ``make signoff``, so that
run's lock check was not applicable; the record and release runs compared
the lock and passed it. The routed DEF has MD5
1a915ed77eb27bbb4e64222f6e8ab43f, the same as the trial of the same inputs
at six threads in a copy of the working build.

Verdicts
--------

``make signoff`` exited 2 after 121 minutes, with the record run, the hand-off and
the models beside it for its last hour::

   FAIL  record       17 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_peek_latency_cycles, bench_peek_two_pass_latency_cycles
           fail excepted_endpoints: 12024, recorded as 12008 (within 0.02)
           fail synth_cells: 37172, recorded as 36419 (within 728)
   SIGNOFF FAIL phyllite_lru (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   timing-record: hold func FF: +8.0 ps u_config_cdc.u_acknowledge_sync.meta$_SDFF_PP0_/QN -> u_config_cdc.u_acknowledge_sync.q$_SDFF_PP0_/D (ring_clk to ring_clk)
   timing-record: scan_en hold fall capture FF: +39.5 ps scan_en -> g_shard[1].u_shard.wb_bucket_row[186]$_SDFF_PP0_/SE (clk to clk), depth 2
   Hold buffers at FF by class of path (1407 in the netlist)
   LAYOUT PASS
   FLOORPLAN PASS
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal or gated clock unknown after reset
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 62.95 mV, 8.99% of 0.70 V
   scan-shift: PASS, 11578 flops shift through 8 chains, 64 spare flops apart

Every own check passed, and each spoiled copy failed as it must. The record
check failed because the new layout moved recorded figures and the peek's
latencies had no row yet. ``signoff run --record`` (45 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make handoff`` (9.6 minutes) passed every view check and the read-back in
all three modes at SS, TT and FF, with a largest gap of 14.2 ps (hold of
``ring_in_data[8]`` at SS; 10.0 ps at TT, 7.2 ps at FF, 3.0 ps at
``scan_en``), and every spoiled copy failed. The abstract equals release
1.5's byte for byte, written from a build of 014ecc5 in the same way.

``make model`` (6.4 minutes) passed::

   model: failed as expected, 63 times: core started on a transfer that the ring loaded before its reset
   model: ring_handshake before the mend failed as expected
   	641930 states, 1590744 rules fired in 15s.
   model: ring_handshake passed
   	9772246 states, 26589360 rules fired in 313s.
   model: shard_pipeline passed

``signoff run signoff/phyllite_lru.toml --release`` at 4c0278f (39
minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release: true with nothing unrun.

Release 1.6 against release 1.7
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off unless named)
     - release 1.6
     - release 1.7
   * - setup at SS, func
     - +127.0 ps
     - +137.4 ps
   * - hold at FF, func / shift and capture
     - +6.58 / +6.79 ps
     - +7.95 / +5.65 ps
   * - ``scan_en`` hold at FF
     - +26.2 ps
     - +39.5 ps
   * - port registers from the mean
     - 15.5 ps
     - 18.6 ps
   * - hold buffers (``clk``, memory, ``ring_clk``)
     - 1,368 (1, 0, 372)
     - 1,407 (17, 0, 362)
   * - synthesis cells / placed cells
     - 36,419 / 44,531
     - 37,172 / 45,984
   * - standard-cell area
     - 7,535.6 um2
     - 7,614.4 um2
   * - spare cells
     - 1,066, 49 gates in use
     - 1,060, none in use
   * - wire
     - 711,867 um
     - 711,993 um
   * - power at TT (clock tree)
     - 129.27 mW (3.75 mW)
     - 129.28 mW (3.72 mW)
   * - mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 (a new draw)
   * - hand-off largest gap
     - 14.0 ps
     - 14.2 ps

Release 1.6's placed-cell count is release 1.5's (44,531 with the spares).
The setup repair margin rose from 90 to 120 ps (record `resets
<resets-1.rst>`_), which added 305 cells at the flow's last stage (layout 2
against layout 3 there).

Not run or not compared
-----------------------

The GDS was not compared shape by shape with release 1.5's or 1.6's; the
pins, macros and supply straps of the routed DEF were compared with release
1.5's rebuilt DEF and are the same, but for the pins' FIXED status. CI ran
on 7701f87 (7 of 7 passed in 27.6 minutes at four threads, beside the
release build) and on 598cca9, the records' commit (7 of 7 passed in
18.0 minutes at four threads); the commits after it change the README and
this record only.
