Release 1.6
===========

Release 1.6 is commit 014ecc5. It answers opcode 3 as a peek, a lookup
that leaves recency alone, by a change in metal and vias on release 1.5's
routed database (record `opcode 3 as peek <peek-1.rst>`_, review rows P1
to P5). The RTL, bench and model changes are patches in ``eco/peek/``; the
frozen sources and flow are release 1.5's. It was cloned into an empty
folder with an empty build folder, and these runs were made on that
checkout with eight threads, but for the hand-off and the models, which
ran with four beside the release run:

1. ``make signoff``: release 1.5's flow from the RTL to GDS, its sign-off
   and own checks (``make signoff-base``), the routed DEF's checksum, then
   the change (``make eco``), the patched copy's synthesis, the change's
   sign-off and its own checks (``make signoff-peek``).
2. ``signoff run signoff/phyllite_lru_peek.toml --release``: the release
   bars on the changed layout.
3. ``make peek-handoff``: the views of the changed layout in the three
   modes and their read-back; then ``make model``: release 1.5's two Murphi
   models and the patched pipeline model.
4. ``signoff run signoff/phyllite_lru_peek.toml --record``, which rewrote
   the change's rows of ``runs/signoff.csv``.

The changed layout is that of attempt 4 in the working build: the changed
routed DEF of both builds has MD5 3539e3d4f91eb39326f03c8fce8b968e, and
every item and figure of the sign-off reports of each configuration in
the two builds agrees, but for the RTL simulation's run time, the build
folder's path, and two things that the working build's runs had before
the last records: their record check read older rows of
``runs/signoff.csv``, and release 1.5's run counted three locked files
before the change's limits joined the lock.
The two builds' GDS files of the change have different checksums, and
were not compared shape by shape with each other; in this checkout ``make
mask-compare`` compared the merged shapes of each layer against release
1.5's GDS. Releases 1.0 (a18c3bd), 1.1 (4b9c98a), 1.2 (61c30dd),
1.3 (fe065ad), 1.4 (d08e7b8) and 1.5 (47a1769) are unchanged and build from
their commits.

Verdicts
--------

``make signoff`` exited 0 after 212 minutes. Release 1.5's part::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: hold func FF: +7.2 ps req_key[50] -> u_req_stage.head_key[50]$_DFFE_PP_/D (clk to clk)
   timing-record: scan_en hold fall capture FF: +27.2 ps scan_en -> g_shard[3].u_shard.wb_bucket_row[188]$_SDFF_PP0_/SE (clk to clk), depth 2
   Hold buffers at FF by class of path (1368 in the netlist)
   LAYOUT PASS
   FLOORPLAN PASS
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal or gated clock unknown after reset
   FIGURE ops_per_cycle 0.9690        (three-shard build)
   VDD end-fed: 58 sources, worst drop 62.93 mV, 8.99% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains, 64 spare flops apart
   4466806fc7c246dde0243f2890c2c624  build/flow/results/asap7/phyllite_lru/base/6_final.def

The routed DEF has release 1.5's checksum, so this checkout rebuilds
release 1.5 bit for bit. The change's part::

   OPEN  frozen       10 of 11 items passed, 471 s
           fail layer/M1: 110 changes: _10293_ (VIA12 new at 109.215 136.503), ...
           [open: tool: the layer compare counts each new VIA12 as a change of M1, ...]
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 732 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN phyllite_lru_peek (not signed off): 30 passed; open: frozen;
   not applicable: antenna, rebuilt, levels
   mask-compare: the held layers M1, V5, M6, V6, M7 are unchanged
   mask-compare: holding M2, which the change rewires, failed as it must
   peek-rerouted: the change's list holds 114 nets, the goal 114
   peek-slack: worst after the change: setup +127.0 ps at SS, hold +66.1 ps at FF
   timing-record: hold func FF: +6.6 ps req_key[50] -> u_req_stage.head_key[50]$_DFFE_PP_/D (clk to clk)
   timing-record: scan_en hold fall capture FF: +26.2 ps scan_en -> g_shard[3].u_shard.wb_bucket_row[188]$_SDFF_PP0_/SE (clk to clk), depth 2
   hold-buffers: func FF: 0 spare delay cells in use, listed apart
   Hold buffers at FF by class of path (1368 in the netlist)
   spare-inventory: 49 spares in use in 17 clusters, marked used, 1017 unused
   scan-shift: PASS, 11574 flops shift through 8 chains, 64 spare flops apart
   peek-checks: 9 passed, 0 failed

The change's configuration passed every check but the frozen check's M1
item, which stands in ``signoff/pending`` with a reason starting
``tool:``: the command counts each of the 110 new VIA12s as a change of
M1, though the merged M1 shapes of the changed GDS equal release 1.5's
(``make mask-compare``: M1 unchanged, 0 polygons of difference; V1 to V4
and M2 to M5 changed). The item was tried again with the command of this
machine (signoff 1.6d) on the working build before the run, with the same
110 changes. Every own check's spoiled copy failed as it must, the
mask comparison's copy that holds M2 and the spare checks' copy with a
used spare's output open among them.

The change's release run, ``signoff run signoff/phyllite_lru_peek.toml
--release``, ran 47 minutes beside the hand-off and the models and failed
on the frozen check's M1 item alone, since the release bars fail an open
item::

   FAIL  frozen       10 of 11 items passed, 423 s
           fail layer/M1: 110 changes: _10293_ (VIA12 new at 109.215 136.503), ...
   PASS  faults       4 of 4 items passed, 607 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL phyllite_lru_peek (not signed off): 30 passed; failed:
   frozen; not applicable: antenna, rebuilt, levels

Its report gives ``release: true`` with no check left unrun; its figures
equal those of the change's run in ``make signoff``.

``make peek-handoff`` exited 0 after 9 minutes: 65 of 65 view checks
passed, the read-back passed in each of the three modes at SS, TT and FF,
and every spoiled copy failed as it must. The largest gap between a view
and the block's own timing was 14.0 ps at slow (``ring_in_data[6]``,
input hold), 9.4 ps at typical and 6.8 ps at fast, as in release 1.5; the
check allows 15 ps.

``make model`` exited 0 after 5.5 minutes (``rumur`` 2025.02.02 from
Debian, installed earlier on this machine)::

   model: shard_pipeline with the peek passed      (9772246 states, 188 s)
   model: ring_handshake passed                    (451808 states)
   model: shard_pipeline passed                    (5166122 states)

Recorded figures
----------------

The record run exited 0 after 47 minutes with ``SIGNOFF OPEN
phyllite_lru_peek (not signed off): 29 passed; open: frozen`` (the record
check not applicable while it writes). The file it wrote equals the
committed ``runs/signoff.csv`` byte for byte: the change's rows had been
recorded on the working build of the same DEF. Release 1.5's
configuration was not recorded again. Its rows come from release 1.5's
clean build of the same routed DEF, and its record check in this run's
``make signoff`` passed 20 of 20 items with the recorded values equal to
the run's.

1.5 against 1.6
---------------

Both columns are from this checkout's ``make signoff``: release 1.5's
sign-off (``build/signoff/full``) and the change's
(``build/signoff/peek``). Both agree item for item with the working build's
runs, so the table of the record `opcode 3 as peek <peek-1.rst>`_ (setup
and hold by mode and corner, port registers, wire and vias, power, cells,
hold buffers, ``scan_en``) holds for this release unchanged. The main
lines:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (47a1769)
     - release 1.6 (014ecc5)
   * - setup at SS, func / shift / capture
     - +130.7 / +854.9 / +854.9 ps
     - +127.0 / +854.7 / +854.7 ps
   * - hold at FF, func / shift / capture
     - +7.20 / +6.79 / +6.79 ps
     - +6.58 / +6.79 / +6.79 ps
   * - hold at SS, func / shift / capture
     - +18.0 / +15.1 / +15.1 ps
     - +16.1 / +17.2 / +17.2 ps
   * - ``scan_en`` hold at FF / SS
     - +27.2 / +39.1 ps
     - +26.2 / +41.2 ps
   * - port registers from the mean, worst
     - 15.5 ps
     - 15.5 ps
   * - hold buffers, in all / ``clk`` / memory inputs / ``ring_clk``
     - 1,368 / 1 / 0 / 372
     - 1,368 / 1 / 0 / 372, no spare delay cell
   * - spare gates in use
     - none
     - 49 of 896 (5.5%) in 17 clusters, no flop
   * - routed wire, vias
     - 710,970 um, 509,585
     - 711,867 um, 510,138
   * - power at TT under the workload, clock tree
     - 129.26 mW, 3.75 mW
     - 129.27 mW, 3.75 mW
   * - placed cells, cell area
     - 44,531, 7,535.6 um2
     - 44,531, 7,535.6 um2
   * - lookup latency, peek latency, two-pass peek
     - 10, none (``ERROR``), none
     - 10, 10, 14 cycles
   * - coverage, mutants
     - 100% lines and branches, 29 of 30, 20 of 20
     - 100% lines (558) and branches (222) of the patched RTL, 29 of 30, 20 of 20
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Hold at FF in ``func`` and the ``scan_en`` hold moved by 0.6 and 1.0 ps on
paths that the change does not touch, because the register nearest the
mean clock arrival, from which the constraints count the port budgets, is
another register on the changed layout (record `opcode 3 as peek
<peek-1.rst>`_).

Targets of the release
----------------------

Met: SIGNOFF PASS of ``phyllite_lru`` in all three modes and every own
check in the same ``make signoff``; equivalence of the changed netlist
with the resynthesized patched copy; the patched bench on the patched RTL,
its synthesis and the changed netlist, coverage and mutants of the patched
RTL at the command's bars; setup at SS in ``func`` at least +120 ps
(+127.0); hold at least +5 ps at FF (+6.58) and +10 ps at SS (+16.1) in
every mode; ``scan_en`` hold at FF at least +25 ps (+26.2); port registers
within 30 ps of the mean (15.5); hold buffers by class as in release 1.5,
with no spare delay cell used; at most 10% of the spare gates (5.5%) and no
spare flop; the goal of 114 rerouted nets; both faults of the change
caught by ``equiv`` and the gate-level directed run; every own check's
spoiled copies failing; ``make model``; the hand-off read-back in all three
modes.

Not met: SIGNOFF PASS of ``phyllite_lru_peek``. Its frozen check's M1 item
is open as a fault of the command (above), so the change's sign-off ends
SIGNOFF OPEN and its release run fails on that item alone. ``make
mask-compare`` stands in for it.

Open, and named here: the change's worst setup path keeps 7 ps over the
+120 ps target (shard 0's hit1 select, whose AO22 stands 18.6 um from its
OR); the hand-off views' largest gap at slow is 14.0 of the 15 ps that the
read-back allows; the ``ID`` register is release 1.5's, so software tells
the releases apart only by a peek; mutant 31 survives as before.
