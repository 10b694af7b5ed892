Whole sign-off from a clean checkout, signed off
================================================

``make signoff`` ran again on a fresh clone of commit 939bc62, which holds
the figures recorded after `signoff-1 <signoff-1.rst>`_, with an empty
build folder and eight threads. The flow rebuilt the same layout: every
figure of the sign-off equals signoff-1's.

The sign-off command passed every check that applies, and every own check
that ``make signoff`` runs after it passed, each spoiled copy failing as it
must. ``make signoff`` exited 0::

   PASS  slack        36 of 36 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS phyllite_lru: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   LAYOUT PASS
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal unknown after reset
   FIGURE ops_per_cycle 0.9637        (three-shard build)
   IR DONE: the drop of both rails is reported
   scan-shift: PASS, 11574 flops shift through 8 chains

The figures are those of signoff-1: setup +78.3 ps at SS, hold +2.6 ps at
FF in func and +3.2 ps in shift, 56.01% utilization, 47,522 placed cells,
DRC 0, LVS pass, 0.62% static drop fed along the straps, 129.2 mW. The
end-fed drop in this run used the activity table typed in at the time
(60.7 mV); the table that ``make ir-activity`` generates gives 62.1 mV on
the same layout.
