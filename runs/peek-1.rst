Opcode 3 as peek
================

Release 1.5 answered opcode 3 with ``ERROR``. This record covers the
metal-only change that makes it a peek on release 1.5's routed database:
the patches (``eco/peek/rtl.patch``, ``bench.patch``, ``murphi.patch``), the
change script (``eco/peek/change.tcl``), the held-wire route
(``eco/peek/route.tcl``, ``splice.py``, ``assemble.tcl``), the change's
sign-off configuration (``signoff/phyllite_lru_peek.toml``) and the checks
that judge the changed layout. Every run below used the working build at
eight threads, on release 1.5's routed database (DEF checksum
4466806fc7c246dde0243f2890c2c624, the same as release 1.5's clean build).

What the change touches
-----------------------

.. image:: ../doc/images/peek.png

The picture (``make peek-picture``) shows the band between x = 90 and
225 um and y = 80 and 172 um on the changed layout, with the 114 rerouted
nets in yellow on M2 to M5, one group for each shard's recency multiplexer,
status decode and opcode register.


The script finds each shard's logic from the register names:

* the status decode, as the gates that serve ``wb_status`` alone, and its
  inputs from ``s1_op``'s QN outputs and the inverters on them (10 or 11
  pins a shard);
* the recency multiplexer, as the OA gate and inverter of each bit of
  ``wb_recency_row``, with the select of each OR group: ``hit0``, ``hit1``
  and ``miss`` by the data input that the group holds;
* the opcode term of the signature match, the OR2 of ``s0_op``'s QN outputs,
  with its eight loads.

The four shards were synthesized apart, and their selects differ. Shard 0's
selects drive the multiplexer alone from OR2 gates whose inputs run on M6
and M7. Shard 1's ``hit1`` select and both of shard 3's come from OR2 gates
with an input below V5, so the peek enters there. Shard 2's ``hit0`` select
reaches 14 bits through a buffer that also drives one other gate, and one
bit straight from its OR, so the multiplexer's 24 pins move to the gate.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - attempt
     - change
     - what it showed
   * - 1
     - 36 gates: the status decode fed with op' = op with 3 taken as 0,
       AO22 gates on the three selects, the peek decode near the
       multiplexer, the reset for the miss select from the core reset's
       buffer tree
     - The script refused shard 1's ``hit1`` select, which had shapes on
       M6 and V5 and would have lost 21 pins (review row P3). Gating at an
       input of the OR that forms a select, and climbing only into buffer
       inputs below V5, took every changed net below V5. Sign-off's
       equivalence then failed on all 60 ``wb_recency_row`` registers: the
       walk of the reset tree had started from the register's QN as true
       polarity. With that fixed, equivalence passed in 99 s.
   * - 2
     - the same, routed
     - 94 nets routed on M2 to M5 with every other net held, no violation
       after five passes, 8 s. Sign-off: setup at SS in ``func`` fell to
       +25.0 ps, and 10 pins broke the slew limit at SS, worst 0.654 ns
       against 0.32 on ``spare_x07_y0_nand2_0/A``. The inverters that synthesis put on
       ``s1_op``'s QN are INVxp33 in shards 1 and 3, and the change had
       hung long wires on them. The frozen check found 93 new VIA12 on M1.
   * - 3
     - 44 gates: two spare inverters beside each ``s1_op`` give the true
       opcode, and the peek decode stands there too
     - Slew and every other check passed (29 passed). Setup at SS in
       ``func`` fell to +111.5 ps on shard 0's ``hit1`` select, under the
       +120 ps target: the AO22x1 drove 17 multiplexer pins with 154 ps of
       slew, 111 ps of delay, and 37 um of detour to the cluster at
       x = 146.6 um. Shard 0's ``hit0`` (+116.6) and shard 1's (+117.7) were
       short too.
   * - 4
     - 49 gates: a spare BUFx2 after each select gate that takes over the
       multiplexer's own pins
     - 114 nets routed with no violation. Setup at SS in ``func`` +127.0 ps,
       on the same path, and every other check as in attempt 3. This is the
       candidate for release 1.6.

The frozen M1 item
------------------

Sign-off's frozen check reports every new VIA12 as a change of M1 (101 in
attempt 3, for example ``_10293_ (VIA12 new at 109.215 136.503)``). Each new
connection to a cell pin needs a VIA12, and the spare gates' outputs had
none. The VIA12's M1 enclosure lies inside the pin. ``make mask-compare``
merges each layer of both GDS files and finds M1, V5, M6, V6 and M7 equal,
so the M1 mask is unchanged:

.. code-block:: text

   mask-compare: M1: unchanged, 0 polygons, 0.0000 um2 of difference
   mask-compare: V1: changes, 453 polygons, 0.1468 um2 of difference
   mask-compare: M5: changes, 95 polygons, 6.1195 um2 of difference
   mask-compare: V5: unchanged, 0 polygons, 0.0000 um2 of difference
   mask-compare: the held layers M1, V5, M6, V6, M7 are unchanged

The item stands in ``signoff/pending`` as a fault of the command.

Changed pins
------------

``make peek-slack`` times every moved pin through the worst path at SS
(setup) and FF (hold) in ``func``, on release 1.5's sign-off before the
change and on the change's sign-off after it. The worst pin of each group,
in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 8 15 15 14 14

   * - new net of the pins
     - pins
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``peek_s0_hit0_select``
     - 16
     - +212.6
     - +129.1
     - +155.0
     - +150.3
   * - ``peek_s0_hit1_select``
     - 17
     - +235.3
     - +127.0
     - +156.3
     - +153.8
   * - ``peek_s0_miss_select``
     - 1
     - +243.7
     - +195.8
     - +151.4
     - +161.4
   * - ``peek_s0_status_op0_high``
     - 3
     - +647.6
     - +517.4
     - +65.0
     - +82.3
   * - ``peek_s0_status_op0_low``
     - 3
     - +658.5
     - +490.5
     - +54.2
     - +81.6
   * - ``peek_s0_status_op1_high``
     - 1
     - +675.4
     - +546.8
     - +60.4
     - +74.4
   * - ``peek_s0_status_op1_low``
     - 4
     - +656.2
     - +494.3
     - +55.9
     - +87.2
   * - ``peek_s1_hit0_select``
     - 20
     - +225.2
     - +132.1
     - +151.7
     - +134.4
   * - ``peek_s1_hit1_select``
     - 1
     - +219.0
     - +167.4
     - +134.6
     - +136.0
   * - ``peek_s1_miss_select``
     - 1
     - +225.9
     - +142.6
     - +146.1
     - +169.9
   * - ``peek_s1_status_op0_high``
     - 3
     - +566.8
     - +481.7
     - +90.5
     - +91.4
   * - ``peek_s1_status_op0_low``
     - 2
     - +647.7
     - +498.2
     - +58.3
     - +87.4
   * - ``peek_s1_status_op1_high``
     - 1
     - +638.2
     - +533.2
     - +75.2
     - +89.7
   * - ``peek_s1_status_op1_low``
     - 4
     - +631.4
     - +468.4
     - +55.9
     - +87.7
   * - ``peek_s2_hit0_select``
     - 24
     - +260.8
     - +173.0
     - +131.2
     - +160.4
   * - ``peek_s2_hit1_select``
     - 1
     - +238.1
     - +177.1
     - +151.3
     - +164.0
   * - ``peek_s2_miss_select``
     - 1
     - +261.3
     - +177.0
     - +157.5
     - +175.4
   * - ``peek_s2_status_op0_high``
     - 3
     - +616.0
     - +518.4
     - +75.2
     - +81.9
   * - ``peek_s2_status_op0_low``
     - 2
     - +674.6
     - +508.1
     - +49.0
     - +74.3
   * - ``peek_s2_status_op1_high``
     - 1
     - +664.1
     - +530.4
     - +62.5
     - +75.8
   * - ``peek_s2_status_op1_low``
     - 4
     - +682.1
     - +511.8
     - +47.5
     - +84.8
   * - ``peek_s3_hit0_select``
     - 1
     - +400.1
     - +325.0
     - +159.5
     - +127.2
   * - ``peek_s3_hit1_select``
     - 1
     - +392.0
     - +298.3
     - +163.1
     - +137.2
   * - ``peek_s3_miss_select``
     - 15
     - +270.0
     - +176.0
     - +139.1
     - +150.3
   * - ``peek_s3_status_op0_high``
     - 3
     - +622.8
     - +536.3
     - +70.6
     - +75.8
   * - ``peek_s3_status_op0_low``
     - 2
     - +685.9
     - +520.4
     - +41.5
     - +66.1
   * - ``peek_s3_status_op1_high``
     - 1
     - +675.5
     - +544.3
     - +54.8
     - +68.5
   * - ``peek_s3_status_op1_low``
     - 4
     - +687.3
     - +531.7
     - +42.9
     - +79.3

The pins tied off from the signature match (32 in all) are constant after
the change. Every hit select had at least +212.6 ps before the change,
over the 160 ps that the change script requires.

The changed nets
----------------

Of the 114 rerouted nets, 49 are new (the spare gates' outputs) and 65
existed in release 1.5: 13 of those had used M1 to M5 (with V1 to V4), 22 M1
to M4, 29 M1 to M3 and one M1 and M2. None had a shape on V5 or above. The
list with each net's layers is ``build/eco/peek/change/nets.tsv``.

The spares used
---------------

49 of the 896 spare gates (5.5%), from 17 clusters (columns 5 to 10, rows 0
to 3): 12 AO22x1, 12 NAND2x1, 12 NOR2x1, 8 INVx1 and 5 BUFx2. No spare flop
and no delay cell is used. ``make spare-inventory`` marks each of them with
its gate.

Release 1.5 against the change
------------------------------

Both sign-off runs are of the working build: release 1.5's
(``build/signoff/full``) and the change's (``build/signoff/peek``). Slack in
ps, with the worst path of each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - with the change
   * - setup / hold, func, SS
     - +130.7 / +18.03
     - +127.0 / +16.13
   * - setup / hold, func, TT
     - +227.3 / +12.32
     - +225.3 / +10.29
   * - setup / hold, func, FF
     - +278.9 / +7.20
     - +278.3 / +6.58
   * - setup / hold, shift, SS
     - +854.9 / +15.15
     - +854.7 / +17.16
   * - setup / hold, shift, TT
     - +903.0 / +12.54
     - +902.8 / +12.52
   * - setup / hold, shift, FF
     - +928.1 / +6.79
     - +928.0 / +6.79
   * - setup / hold, capture, SS
     - +854.9 / +15.15
     - +854.7 / +17.16
   * - setup / hold, capture, TT
     - +903.0 / +12.54
     - +902.8 / +12.52
   * - setup / hold, capture, FF
     - +928.1 / +6.79
     - +928.0 / +6.79
   * - port registers from the mean arrival at SS (ps)
     - 15.5
     - 15.5
   * - routed wire (um), vias
     - 710,970, 509,585
     - 711,867, 510,138
   * - power at TT under the workload (mW), clock tree
     - 129.26, 3.75
     - 129.27, 3.75
   * - placed cells, cell area (um2)
     - 44,531, 7535.64
     - 44,531, 7535.64
   * - hold buffers (``make hold-buffers``)
     - 1,368: 1 ``clk``, 0 memory, 372 ``ring_clk``
     - 1,368: 1 ``clk``, 0 memory, 372 ``ring_clk``; no spare delay cell used
   * - ``scan_en`` hold at FF (``make timing-record``)
     - +27.2
     - +26.2

Hold at FF in ``func`` moved from +7.20 to +6.58 ps on the same port path
(``req_key[50]`` into ``u_req_stage.head_key[50]``), which the change does
not touch. The cause is the budgets' reference register. The constraints
count each port's budget from the clock pin of the register nearest the
mean clock arrival (``-reference_pin``). The changed wiring moved the
clock arrivals by hundredths of a picosecond (the ``reference`` row of the
sign-off's ``sta.tsv`` at FF in ``func`` gives 191.816 ps for release 1.5
and 191.823 ps for the change), and that was enough for another register
to be nearest the mean: release 1.5's sign-off names
``g_shard[2].u_shard.wb_key_row[196]``, the change's
``g_shard[3].u_shard.s1_bucket_row[4]``. On their own branches the two
reach their clock pins at 176.6 and 176.0 ps early in the hold report, so
every ``clk`` input's hold budget starts 0.6 ps earlier. The data path of ``req_key[50]`` has the same cells
and delays to 0.1 ps in both reports. The reference register differs at
every corner of every mode (the sign-offs' ``effective.sdc``). In
``capture`` at FF it moved from ``g_shard[3].u_shard.s0_bucket[3]`` to
``g_shard[2].u_shard.wb_evict_key[37]``, and the ``scan_en`` hold at every
depth of ``make timing-record`` fell by 1.0 ps (+27.2 to +26.2 at depth 2,
+438.7 to +437.7 at depth 12).

Sign-off of the change gave 29 checks passed, ``frozen`` open on its M1
item as above, and ``record`` failed because ``runs/signoff.csv`` had no
row for the change's configuration yet. A second run with ``--record`` on
the same layout wrote those rows and ended ``SIGNOFF OPEN phyllite_lru_peek
(not signed off): 29 passed; open: frozen``. ``make peek-checks`` passed 9
of 9, ``make mask-compare`` and ``make peek-handoff`` passed (largest
read-back gap 14.0 of 15 ps), and ``make model`` passed the three models. The faults passed: each copy with
shard 0's ``hit0`` gate or shard 3's ``hit1`` gate undone failed
equivalence and the gate-level directed run. The bench gave
``peek_latency_cycles`` 10 and ``peek_two_pass_latency_cycles`` 14.

Not checked
-----------

The change was made and signed off on the working build, not on a clean
checkout, so release 1.6 is not recorded yet. The margin of the worst
setup path, +127.0 ps against the +120 ps target, is 7 ps; the AO22 of
shard 0's ``hit1`` select lies 18.6 um from its OR, because the nearest
AO22 serves ``hit0``.
