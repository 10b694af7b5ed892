Whole sign-off of the scan chains stitched by clock tree
========================================================

``make signoff`` ran at commit bcec514 in the working build, with eight
threads, after the scan chains were stitched by clock tree with lock-up
latches (record `scan-1 <scan-1.rst>`_). The flow was redone from
placement, since the stitch script had changed.

Every check that applies passed but ``record``, whose figures were those
of the layout of `signoff-2 <signoff-2.rst>`_::

   FAIL  record       19 of 20 items passed
         fail excepted_endpoints: 438, recorded as 1090 (within 0.02)
   SIGNOFF FAIL phyllite_lru (not signed off): 28 passed; failed: record

The count of excepted endpoints fell because the scan links no longer
cross between the clocks 326 times: each crossing had been a bounded and
hold-cut path in ``func`` (record `timing-2 <timing-2.rst>`_). The figures
were recorded again with ``signoff run --record`` on the same layout, which
gave SIGNOFF PASS with 28 checks passed, ``record`` not applicable. Every
own check of ``make signoff`` passed, and each spoiled copy failed as it
must::

   timing-record: excepted endpoints at SS, both modes: 438
   LAYOUT PASS
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal or gated clock unknown after reset
   FIGURE ops_per_cycle 0.9637        (three-shard build)
   VDD end-fed: 58 sources, worst drop 61.59 mV, 8.80% of 0.70 V
   scan-shift: PASS, 11574 flops shift through 8 chains

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (939bc62)
     - signoff-3 (bcec514)
   * - setup at SS, func
     - +78.3 ps
     - +58.7 ps
   * - hold at FF, func / shift
     - +2.6 / +3.2 ps
     - +3.5 / +5.0 ps
   * - clock skew, port registers from the mean
     - 40 ps, 20.2 ps
     - 31 ps, 15.9 ps
   * - mean clock arrival at SS
     - 333 ps
     - 373 ps
   * - placed cells
     - 47,522
     - 47,868
   * - utilization
     - 56.01%
     - 56.03%
   * - excepted endpoints
     - 1,090
     - 438
   * - static drop fed along the straps
     - 0.62%
     - 0.69%
   * - power at TT
     - 129.2 mW
     - 129.3 mW
   * - end-fed drop, layout tool
     - 62.1 mV
     - 61.8 mV

Not run in this record: the hand-off views, which ``make handoff`` wrote
and read back afterwards on the same layout (all checks passed, largest
gap between the views and the block 13.6 ps at SS). The testbench changed
after this run (record `bench-reset-1 <bench-reset-1.rst>`_), so its
figures were recorded again with ``--only bench,power``.
