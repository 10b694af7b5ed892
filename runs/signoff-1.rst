Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 2172490 with an empty
build folder and eight threads. It built the design from the RTL to GDS,
ran ``signoff run`` with every group, and then the project's own checks.
The layout is the one of the last row of `route-2 <route-2.rst>`_.

Verdict
-------

The sign-off command failed one check, ``record``, and passed the other 28
that apply::

   FAIL  record       17 of 20 items passed
         fail excepted_endpoints: 1090, recorded as 1162 (within 0.02)
         fail setup_slack_ns: 0.078343, recorded as 0.057501 (within 0.02)
         fail wire_length_um: 7.0611e+05, recorded as 7.403e+05 (within 1.48e+04)
   SIGNOFF FAIL phyllite_lru (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The record still held the figures of route-1. The new layout's figures
were recorded with ``signoff run --record`` on the same build and
committed in ``runs/signoff.csv``. Five checks had nothing to judge:
antenna (the kit has no antenna rules), faults, frozen, levels and
rebuilt (no planted fault, frozen table, hardened macro or committed view
is listed).

Every own check that ``make signoff`` runs after the command passed, and
each spoiled copy failed as it must::

   LAYOUT PASS  (cells, taps and macros fill 56.01% of the 76840.1 um2 core;
                 0 of 47522 cells are SLVT; M6 straps 14.3%, M7 straps 11.7%)
   GDS PASS: phyllite_lru has no shape above M7
   power-up: PASS, no control signal unknown after reset
   FIGURE ops_per_cycle 0.9637        (three-shard build)
   scan-shift: PASS, 11574 flops shift through 8 chains

The end-fed drop (``make ir-end-fed``) was added to ``make signoff`` after
this run. It was run on its own on the same layout: 60.7 mV (8.7%) on
each rail with the straps fed at their ends, 5.9 mV (0.84%) fed along
them, with an activity table typed in from one measurement. With the
table that ``make ir-activity`` now generates, the end-fed drop is
62.1 mV (8.9%) on VDD and 62.0 mV on VSS, and the drop fed along the straps
is unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +78.3 / +201.0 / +260.1 ps
   * - hold slack, func, SS / TT / FF
     - +20.2 / +13.0 / +2.6 ps
   * - hold slack, shift, FF
     - +3.2 ps
   * - clock insertion delay of clk at SS / TT / FF
     - 333 / 241 / 188 ps
   * - clock skew, port register spread, clock slew
     - 40.0 ps, 20.2 ps, 26.5 ps
   * - DRC, router violations, LVS
     - 0, 0, pass
   * - placed cells, cell area
     - 47,522, 7,799 um2
   * - utilization
     - 56.01%
   * - wire length, vias
     - 706,114 um, 523,211
   * - power at TT, workload
     - 129.2 mW, of which SRAMs 112.7 mW
   * - static drop, straps fed along their length
     - 0.62% (4.4 mV)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants killed, all and control
     - 29 of 30, 19 of 20
   * - synthesized cells, registers
     - 37,168, 11,574

SRAM timing and power rest on the macros' typical-only views and are
estimates.
