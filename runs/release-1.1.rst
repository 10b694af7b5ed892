Release 1.1
===========

Release 1.1 is commit 4b9c98a. It was cloned into an empty folder with an
empty build folder, and four runs were made on that checkout, one after the
other, with eight threads:

1. ``make signoff``: the flow from the RTL to GDS, the sign-off command,
   then the project's own checks.
2. ``signoff run signoff/phyllite_lru.toml --release``: the release bars,
   with nothing open.
3. ``make handoff``: the views for the top level and their read-back.
4. ``make model``: the two Murphi models.

Release 1.0 (a18c3bd) is unchanged and builds from its own commit.

Verdicts
--------

``make signoff`` exited 0::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   timing-record: proof func SS: set_false_path -hold covers 11564 endpoints inside one clock, each a scan flop's SI with SE held at 0, which this mode never samples
   timing-record: excepted endpoints at SS, both modes: 12004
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

Each own check's spoiled copy failed as it must, the timing record's copy
with ``scan_en`` free among them. ``make hold-buffers`` had no spoiled copy
at this commit; one was added after it (1dd2a55) and fails as it must. The
classes of the hold buffers are those of the layout of hold-5 in the record
`hold-1 <hold-1.rst>`_, line for line.

The release run::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives ``release: true`` with no check left unrun, and took
11 minutes.

``make handoff`` exited 0::

   readback: ok every signal pin stands on its edge of the specification, on M2 to M7
   readback: ok VDD is a POWER pin of 29 M7 straps, north to south over the block
   readback: ok the top's router reaches 447 block pins with 0 violations
   readback: ok the view's figures at all 441 timed ports are within 15 ps of the block's own
   handoff-check: every spoiled copy failed as it must

These lines held in both modes at each corner. The largest gap between a
view and the block's own timing at a port was 13.1 ps at slow
(``ring_in_data[5]``, input hold), 8.8 ps at typical and 6.1 ps at fast.
The shift views now come from the flow's libraries with the clock gates'
edited arc, so the registers behind the gates are timed in them too.

``make model`` exited 0::

   model: ring_handshake passed      (451808 states)
   model: shard_pipeline passed      (5166122 states)

``rumur`` was installed from the distribution's package for this run.

1.0 against 1.1
---------------

Both columns are whole sign-offs of clean checkouts at eight threads:
release 1.0's release run and this one. Power is sign-off's, at TT, under
the activity of the sustained workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (a18c3bd)
     - release 1.1 (4b9c98a)
   * - placed cells
     - 47,868
     - 44,857
   * - hold buffers in the routed netlist
     - 5,167
     - 2,049
   * - standard-cell area, without taps
     - 7,815.0 um2
     - 7,550.8 um2
   * - utilization (cells, taps, macros)
     - 56.03%
     - 55.68%
   * - routed wire length
     - 702,684 um
     - 710,808 um
   * - power, total
     - 129.36 mW
     - 129.26 mW
   * - power without the SRAM estimate
     - 16.64 mW
     - 16.53 mW
   * - leakage
     - 3.105 mW
     - 3.105 mW
   * - setup at SS, func / shift
     - +58.7 ps / +889 ps
     - +86.2 ps / +889 ps
   * - hold at SS, func / shift
     - +20.4 ps / +20.4 ps
     - +23.9 ps / +21.9 ps
   * - hold at FF, func / shift
     - +3.5 ps / +5.0 ps
     - +3.9 ps / +6.0 ps
   * - clock skew, port registers from the mean
     - 31 ps, 15.9 ps
     - 31 ps, 15.3 ps
   * - mean clock arrival at SS / TT / FF (clk, func)
     - 373 / 267 / 206 ps
     - 370 / 265 / 205 ps
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - static drop fed along the straps
     - 0.69% (4.8 mV)
     - 0.68% (4.7 mV)
   * - excepted endpoints, exceptions
     - 438, 12
     - 12,004, 13; 11,564 inside one clock, all unselected SI pins
   * - lookup latency, throughput (workload, one shard disabled)
     - 10 cycles, 0.9917, 0.9765
     - 10 cycles, 0.9917, 0.9765
   * - coverage, mutants
     - 100%, 29 of 30 and 20 of 20
     - 100%, 29 of 30 and 20 of 20

Leakage moved from 3.1047 to 3.1049 mW, within the table's precision. The
bench, the testbench and the reference
model are unchanged, so the workload's activity is the same in both, and
the power without the SRAM estimate fell by 0.11 mW. The routed wire grew
by 1.2% while the chains, by their flops' places, shortened from 36.9 to
33.4 mm; the cause was not traced.

Every figure of the sign-off equals the one recorded in
``runs/signoff.csv``, which was recorded on the same layout built in a
second working folder at six threads (record `hold-1 <hold-1.rst>`_); the
routed DEF of the working build at eight threads was byte for byte that of
six threads.

CI (``.ci/run`` with an empty HOME, THREADS=4) passed 6 of 6 steps on a
clean clone of 4b9c98a.

Not run
-------

The views were not read by the NIC's own top-level flow, only by the
project's read-back in OpenROAD, whose top was routed but not extracted.
