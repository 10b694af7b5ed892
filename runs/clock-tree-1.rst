Core clock tree by shard
========================

Release 1.3 left the whole core tree to the tree builder. For shards 0 and
1 the S1 gate and the write-back gate hung below two different children of
the root buffer's net, and 236 hold buffers padded the S1 to write-back
bucket rows. The SRAM feed search swung shard 1's ``u_bucket_hi`` between
two levels until its rounds ran out and left it 21 ps late, which put 78
hold buffers at memory inputs and left hold at FF at +0.35 ps in every mode
(record `release 1.3 <release-1.3.rst>`_). This record covers the designed
top of the tree (``flow/clock_top.tcl``), the new SRAM hook-up and leaf
padding (``flow/cts_repair.tcl``) and the hold margins of the routed stages
by class of end (``flow/route.mk``, ``tools/route_repair.tcl``,
``tools/eco_test_hold.tcl``). RTL, constraints, floorplan, outline, grid
and chains did not change.

The tree
--------

A buffer above the ``clk`` pin drives a root in the middle of the band,
which drives a west half and an east half. Each half drives a branch head
for each of its shards and one for its other logic, and every clock gate
and register is assigned to a branch by its instance name. The tree builder
builds below the heads only, and the trunk is kept from it. The branch heads
are balanced at FF by BUFx12f cells ahead of the head, the trunk's own
type, toward the branch that was latest before any padding. A leaf that the
builder leaves more than 12 ps ahead of the mean at FF is padded toward the
mean in the same way. In the test modes every register is a port
register, and the specification keeps port registers within 30 ps of the
mean at every corner in every mode (sign-off's clocks check asks 50 ps in
``func`` and 500 ps at the test clock). That must hold at SS, where a
branch spreads about 1.8 times as wide as at FF. The builder's skew bound
is 15 ps. Each SRAM is then hung,
once and in turn, from the deepest net of its shard's clock path at which
it arrives at FF at least 20 ps ahead of the mean register, with its target
measured while every feed stands on its shard's half.

Layouts tried
-------------

Every layout was built from the same placement in the working build with
eight threads. Layouts 1 to 5 were judged at the tree step alone, from its
log, the tree report and a spread of every register's clock arrival in the
shift constraints. Layouts 6 to 8 were routed and had a whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - layout
     - change
     - what it showed
   * - 1
     - The tree builder builds on the branch heads' nets and on every gate's
       output, each net alone.
     - The gated trees came out three and four levels deep, and the
       branches' mean arrival at FF was 272 to 284 ps for the shards, 211 ps
       for the west logic and 169 ps for the east logic (release 1.3: 183 ps
       in all). Dropped for its depth.
   * - 2
     - The builder builds the whole tree below the trunk, which it skips.
     - Mean arrival at FF 212 to 218 ps on the shards, 187 ps on the west
       logic and 152 ps on the east logic before balancing. The balancing
       loop aimed each round at the latest branch, so a 12 ps pad that
       overshot raised the target, and every branch took 8 to 14 pads (310
       ps). The target is now fixed at the latest branch before padding.
   * - 3
     - Balancing to a fixed target (west logic 2 pads, east logic 5).
       Feeds taken from the shard's branch only.
     - Shard 0's ``u_key0`` was late at every level, 184.4 ps at the head's
       input against a target of 179.5 ps. The macros stand at the outer
       edge of the macro rows, up to 200 um from their branch head, and
       the registers sit about 97 ps below the head, so the far memories
       meet their target only above the head. A third buffer half-way along
       the feed wire made the feed 3 to 9 ps slower and was dropped.
   * - 4
     - Feeds taken from the whole clock path of the shard, up to the port
       buffer, every level tried for all 24 macros at once.
     - 5 macros were late after hook-up, up to 9 ps later than when their
       level was tried, because the feeds that ended on the halves loaded
       the nets above every register. The macros are now hooked up one at
       a time, from the leaf up, with the target measured with every feed
       on its half and a guard of 3 ps. Leads at FF 24.3 to 46.9 ps, none
       late.
   * - 5
     - As 4, with the counter transfer's holding gate on the west half, one
       level above its branch head (two runs of the tree step, before and
       after the fixes in the next column).
     - In ``shift`` the holding register's 172 flops were 39 to 43 ps
       ahead of the mean at FF and 63 to 67 ps at SS, the configuration
       transfer's destination 44.6 ps and the core reset synchronizer 31.5
       ps at SS, against the specification's 30 ps for port registers.
       The holding gate now stays where the builder hangs it, on its
       branch head's net, early leaves are padded, and the builder's skew
       bound is 15 ps: every register then lay within 18 ps of the mean at
       SS and at FF.
   * - 6
     - First routed layout.
     - Sign-off failed parasitics, gate-level simulation, power and IR,
       because the trunk's nets bore their buffers' names and nets and
       instances share one name space in the netlist. The nets now end in
       ``_out``.
   * - 7
     - The nets renamed, routed stages as in release 1.3 (one margin of
       8 ps).
     - SIGNOFF PASS (29 passed). 1,328 hold buffers, 3 of them register to
       register on ``clk`` and none at memory inputs; hold at FF +5.34 ps
       in ``func`` (``req_key[116]``), +7.85 ps in ``shift`` and
       ``capture``; setup at SS in ``func`` +133.0 ps.
   * - 8
     - Routed stages with a margin for each class of end and the port
       budgets' reference register chosen as sign-off chooses it.
     - SIGNOFF PASS (29 passed). 1,328 hold buffers; hold at FF +6.87 ps
       in ``func``, +7.85 ps in ``shift`` and ``capture``. This is the
       candidate for release 1.4.

Tree step of layout 8
---------------------

The tree step's hold before its repair, at FF on placement parasitics
(``4_cts_crossings.rpt``), by crossing class. No end of any class was under
5 ps:

.. list-table::
   :header-rows: 1

   * - class, worst hold (ps)
     - shard 0
     - shard 1
     - shard 2
     - shard 3
   * - hash unit into the queue
     - 22.6
     - 19.7
     - 84.3
     - 86.3
   * - dispatcher into the queue
     - 81.7
     - 104.1
     - 115.8
     - 113.1
   * - counters into ``u_counter_cdc.hold``
     - 17.1
     - 17.6
     - 19.8
     - 18.6
   * - response FIFO into ``u_rsp_merge``
     - 48.4
     - 43.4
     - 46.1
     - 47.4
   * - eviction FIFO into ``u_evict_merge``
     - 48.0
     - 35.9
     - 33.7
     - 25.7
   * - S1 into write-back bucket row
     - 17.2
     - 11.9
     - 15.9
     - 15.0

The worst pairs of units on ``clk`` were S0 into S1 of shards 0 and 2 at
9.4 and 9.7 ps. Release 1.3's S1 to write-back rows of shard 0 stood at
0.6 ps on the same report, with 80 ends under 5 ps.

The tree report (``4_cts_tree.rpt``), insertion delay of ``clk`` at the
registers by branch, mean and range in ps:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - SS
     - TT
     - FF
   * - shard 0
     - 2,589
     - 377.2 (366.0 to 388.0)
     - 268.2
     - 207.1 (196.2 to 217.3)
   * - shard 1
     - 2,589
     - 375.7 (363.8 to 385.1)
     - 266.6
     - 205.4 (195.8 to 216.5)
   * - shard 2
     - 2,589
     - 375.0 (367.3 to 383.5)
     - 267.6
     - 206.8 (198.0 to 214.6)
   * - shard 3
     - 2,589
     - 373.5 (365.0 to 383.5)
     - 265.4
     - 204.5 (195.5 to 212.3)
   * - west logic
     - 733
     - 386.8 (369.3 to 393.3)
     - 271.5
     - 206.6 (200.3 to 209.4)
   * - east logic
     - 177
     - 370.0 (367.9 to 373.4)
     - 264.2
     - 204.3 (201.8 to 208.3)

The skew is 29.5 ps at SS and 21.8 ps at FF, and the branch means lie
within 16.8 ps of each other at SS and 2.8 ps at FF. The west logic branch
is balanced at FF with one pad and ends 10 ps later than the shards at SS,
as review row T4 expected. The east logic branch has five pads. The SRAM
leads at FF are 23.0 to 46.3 ps (``u_bucket_lo`` of shards 0 and 3 least,
``u_bucket_hi`` of shard 2 most), and 55.5 to 103.4 ps at SS, since the
feed wires of the far memories slow more at SS than the tree below a head.
The tree has 634 buffers from the builder, 9 levels at the deepest, below
the 2 trunk buffers above the halves, the 2 halves, 6 heads and 6 branch
pads. No leaf was early enough to be padded on this layout (on layout 5 the
step padded four).

The hold buffers by stage, from the flow's logs: 1,005 and the ring reset's
3 delay cells in the tree step, 235 in the shift-mode step, none in the
capture-mode step, 37 at global route, 37 after routing and 11 in the
capture-mode stage on the routed design. The 29 that the setup repair added
at placement were taken out again.

SRAM setup
----------

The lead costs the paths into the memories setup at SS. On layout 8, timed
at SS in ``func`` on the flow's exact extraction of the routed design (an
own query, not a sign-off report), the worst paths into the macros were:

.. list-table::
   :header-rows: 1

   * - pins
     - worst setup
     - path
   * - chip enable
     - +243.4 ps
     - ``g_shard[0].u_shard.read_cycle`` to ``u_key0``'s ``ce_in``
   * - address
     - +283.6 ps
     - ``g_shard[1].u_shard.read_cycle`` to ``u_bucket_hi``'s ``addr_in[5]``
   * - write enable
     - +305.5 ps
     - ``g_shard[0].u_shard.read_cycle`` to ``u_key0``'s ``we_in``
   * - write data
     - +397.2 ps
     - ``g_shard[2].u_shard.wb_key_row[227]`` to ``u_key0``'s
       ``wd_in[227]``

Shard 0's ``u_key0`` hangs on the root's net, and its clock arrives at SS
at 1,195.7 ps against the launching register's 1,378.1 ps, a lead of about
182 ps on that path, of which the path keeps 243.4 ps of slack. The whole
design's worst setup at SS in ``func`` stays at +133.0 ps, on
``evict_ready``.

Margins of the routed stages
----------------------------

``make hold-correlation`` times a routed layout as the routed stages do
(exact extraction, the constraints read again, the port budgets' reference
register chosen at FF without the macros) and sets each hold end beside
sign-off's slack at FF in every mode. On the release 1.3 layout, at each
class's 20 worst ends by sign-off's slack, the flow's slack less sign-off's
was:

.. list-table::
   :header-rows: 1

   * - class
     - mean difference (ps)
     - worst difference (ps)
     - margin (ps)
   * - register to register, ``clk``
     - +1.0 to +1.3
     - +3.05
     - 8.5
   * - register to register, ``ring_clk``
     - +4.0
     - +6.93
     - 12
   * - scan links
     - +1.3
     - +3.11
     - 8.5
   * - memory inputs
     - +8.45
     - +10.89
     - 16
   * - ring inputs
     - +2.4 to +2.6
     - +5.52
     - 11
   * - ring outputs
     - -5.2 to -17.2
     - -0.43
     - 5
   * - request inputs
     - +1.4 to +1.6
     - +4.13
     - 9.5
   * - ``req_ready``
     - -12.1 to -22.2
     - -12.05
     - 0
   * - response, eviction and scan inputs
     - -0.9 to -1.3
     - +6.24 (``scan_in``)
     - 11.5
   * - response, eviction and scan outputs
     - -16.2 to -21.7
     - -13.77
     - 0

Each margin is 5 ps above the worst difference over the modes in which the
class is timed, to the next 0.5 ps, and a class on which the flow reads
less slack than sign-off keeps 5 ps or none. The memory inputs' difference
came from release 1.3's feed wires, which extract slower at sign-off (25.2
against 20.5 ps on the worst one). The routed stages had picked the port
budgets' reference register on placement wires, across both corners and
with the macros' clock pins in the mean; reading the constraints again once
extracted, at FF without the macros, took the request inputs' worst
difference in ``func`` from +4.81 to +3.94 ps and the ring inputs' from
+5.87 to +5.52 ps. The full tables of the 20 worst ends stand in
``runs/clock-tree-1/correlation-1.3.txt``, written by ``make
hold-correlation``.

On layout 8, the candidate, the same comparison gave these differences
(``runs/clock-tree-1/correlation-1.4.txt``):

.. list-table::
   :header-rows: 1

   * - class
     - worst at sign-off (ps)
     - worst difference (ps)
     - margin in use (ps)
   * - register to register, ``clk``
     - +8.44 (``shift``)
     - +4.00
     - 8.5
   * - register to register, ``ring_clk``
     - +7.30
     - +6.35
     - 12
   * - scan links
     - +7.85
     - +2.40
     - 8.5
   * - memory inputs
     - +19.49
     - +10.10
     - 16
   * - ring inputs
     - +6.87 (``func``)
     - +9.35
     - 11
   * - request inputs
     - +8.85
     - +2.94
     - 9.5
   * - response, eviction and scan inputs
     - +10.76
     - +3.01
     - 11.5

Every class kept at least 5 ps at sign-off. The ring inputs' difference
grew from +5.52 to +9.35 ps on the new tree, so their margin of 11 ps,
set from release 1.3, kept 6.87 ps at sign-off where 14.5 ps would keep
the full 5 ps beyond the difference. The margins were not set again from
this layout.

Layout 8 became release 1.4 unchanged. The table of release 1.3 against
release 1.4 (cells, clock buffers and levels, insertion delay by branch,
skew, SRAM leads, hold buffers by class, area, utilization, wire, setup and
hold by mode and corner, the ``scan_en`` paths, port registers and power
with the clock tree's and the registers' shares) stands in the record
`release 1.4 <release-1.4.rst>`_.

What failed or went unchecked
-----------------------------

- The plan hangs the counter transfer's holding gate one level ahead of
  the counters' gates. Layout 5 put its registers 63 to 67 ps ahead of the
  mean at SS, over the 30 ps that the specification keeps every port
  register to in every mode, and in ``shift`` and ``capture`` every
  register is one. Sign-off's clocks check allows 500 ps at the test
  clock's 10 ns there, so it would not have failed. The gate stays with its
  branch; its paths kept 17.1 ps of hold before repair and took no hold
  buffer.
- The SRAM leads at SS run to 103 ps, twice what the plan expected; the
  setup paths into the memories carry them (above).
- The margins come from the release 1.3 layout alone. The TT column of the
  tree report was compared with nothing outside it.
- Layouts 1 to 5 were judged at the tree step and never routed.
