Clock gates on the ring domain's held registers
===============================================

Release 1.2 carried 1,075 hold buffers between registers of ``ring_clk``,
almost all on the enable loops of the ring domain's held registers, each a
register's QN back to its own D through the load multiplexer (`hold
buffers at their cause <hold-1.rst>`_, What remains). Commit 7086cba clocks
those registers through the clock-gate wrapper instead: the counter
snapshot's destination (172 bits), the configuration transfer's holding
register (36), the seed (32) and the shard enables (4), and with them the
core sides of both transfers (172 and 36 bits), since the module is shared.
The snapshot flag keeps its one-bit loop, because a gate and its enable pin
need as many delay cells. The design has 58 clock gates where it had 52.
The locked bench passed on the new RTL (design 14 of 14, bench 16 of 16,
0.9917 operations a cycle), and ``make xcheck`` passed with the ring gates
armed on the ring reset (review row G1).

Five layouts were built in the working build with eight threads, each from
the stage that its change touched. Layouts 1, 2, 3 and 5 were timed by
sign-off's slack and electrical groups and classed by ``make
hold-buffers``; layouts 3 and 5 had a whole sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - hold buffers
     - ring register to register
     - setup SS (func)
     - hold FF, worst mode
   * - 1
     - the RTL change and the ring reset padded at its synchronizer
     - 1,962
     - 372
     - +59.1 ps
     - +2.9 ps
   * - 2
     - SRAM clock feeds allowed on the level below the root
     - 1,670
     - 378
     - +61.5 ps
     - +0.4 ps (capture, ``scan_en``)
   * - 3
     - ``scan_en`` buffered at its pin, setup repaired to 90 ps, the
       routed-design stage under the capture constraints
     - 1,679
     - 368
     - +129.6 ps
     - +4.2 ps
   * - 4
     - the capture step pads ``scan_en`` ends under 30 ps
     - same database as layout 3
     - 
     - 
     - 
   * - 5
     - no scan flop on the port buffer's net; SRAM clock feeds through a
       BUFx12
     - 1,628
     - 377
     - +128.3 ps
     - +3.6 ps

Layout 5 was the first candidate for release 1.3. Its whole sign-off in
the working build gave SIGNOFF PASS in ``func``, ``shift`` and ``capture``
(28 passed, and the record check re-recorded ``runs/signoff.csv``). A clean
checkout of the same commit, 22f3080, gave another layout. The setup margin
that layout 3 introduced stands in ``flow/route.mk``, and the floorplan and
placement stages read it for their repairs, but their stamps did not list
that file: the working build kept layout 2's placement, repaired with a
margin of 0, under layouts 3 to 5, while a clean build repairs with 90 ps
from the floorplan on. Commit fe065ad lists the file in both stamps, which
changes no clean build.

The release layout is that of a clean checkout built from empty folders
with eight threads. Two such builds, of 22f3080 and of fe065ad, gave the
same routed DEF (MD5 1dfc0eec...). Its figures stand in the column
"release" below and in the record `release 1.3 <release-1.3.rst>`_.

The ring reset
--------------

``flow/ring_reset_delay.tcl`` runs in the tree step before hold repair. It
finds the ring reset synchronizer's output register by name and adds
HB4xp67 delay cells at its output, one at a time, until the worst hold path
through that output clears 25 ps at FF (review row G4). The tree step's
log on the release layout::

   Ring reset: worst hold slack through u_ring_reset.rst$_DFF_P_/QN -99.0 ps at the fast corner
   Ring reset: ring_reset_delay6549 added, worst hold slack -47.3 ps
   Ring reset: ring_reset_delay6550 added, worst hold slack -10.3 ps
   Ring reset: ring_reset_delay6551 added, worst hold slack 25.7 ps

The three cells stand at (102.49, 164.43), (102.49, 164.70) and
(102.01, 164.70) um in the routed DEF, beside ``u_ring_reset.rst`` at
(100.87, 164.43) um. On sign-off's parasitics the worst hold path through
them, to ``u_running_sync.meta``, has 5.3 ps at FF. Three more hold
buffers stand on the reset's branches to three bits of
``u_counter_cdc.dst_data``, with 83 to 202 ps of hold slack through them
at FF. On layout 5 the chain also had three cells (-75.9 ps before them,
13.6 ps through them at sign-off).

What each layout showed
-----------------------

Layout 1 put 477 hold buffers at memory inputs, where release 1.2 had
none. The macros of shards 2 and 3 hung on ``clknet_leaf_7_clk``, a leaf at
depth 3 whose parent the feed search did not allow, and were clocked up to
54 ps after their target of 169 ps at FF. The search now stops only at the
port's net and the root buffer's net, and layout 2 had no buffer at a
memory input.

Layout 2 had 0.4 ps of hold at FF in ``capture``, from ``scan_en`` to
``g_shard[3].u_shard.wb_bucket_row[190]``: that flop's SE pin hung on the
port's own net, the routed-design stage timed only ``shift``, and the
flop's clock arrives about 30 ps after the mean arrival from which the
port's budget counts. Layout 3 buffered ``scan_en`` at its pin like the
other ports and ran the routed-design stage under the capture constraints
(4.7 ps before its repair and 8.0 ps after it on layout 5). Layout 3 also
repaired setup to 90 ps in place of 0: at a margin of 0 the worst path at SS
was left where placement put it, +59.1 and +61.5 ps, against +86.2 ps in
release 1.2.

Layout 3 left that SE pin on the port buffer's net, with 17.8 ps of hold
at FF, where the next level of the tree had 53.8 ps. Layout 4 padded it in
the capture step after the tree, but the tree's estimate put the pin at
37 ps, so no cell was added and the database was that of layout 3. Layout
5 moves every load of the port buffer's net that is not a buffer onto the
nearest buffer of the tree, at placement.

From layout 2 on, 189 to 196 hold buffers pad shard 3's S1 bucket row
into its write-back bucket row. Shard 3's S1 gate hangs below
``clknet_1_0_0_clk`` and its write-back gate below ``clknet_1_1__f_clk``, so
the two clock paths part at the root buffer. At FF the S1 flop's early
arrival is 161.5 ps and the write-back flop's late arrival 196.7 ps
(layout 5): 7 ps of skew between the late arrivals, and the rest the 5%
derates on some 170 ps of clock path that the two do not share. The eight
SRAM feeds on ``clknet_1_1__f_clk`` had raised that net from 20.6 to
38.2 fF, which put the write-back branch 8 ps later than in layout 1 and
the path under the repair's margin. With BUFx12 feeds in layout 5 that net
is lighter, and the branch came 3 ps earlier, but the padding stayed. The
tree's split of one shard's gates between its two top branches was not
mended.

On the release layout the same split falls on shards 0 and 1, with 179 and
57 hold buffers on their S1 to write-back bucket rows. Each shard's S1
gate hangs below ``clknet_leaf_0_clk`` and its write-back gate below
``clknet_1_0_0_clk``, two children of the root buffer's net; shards 2 and
3 have both gates below ``clknet_1_1__f_clk`` and no such padding. The
release layout also put 78 hold buffers at memory inputs, 31 of them at
the write data of shard 1's ``u_bucket_hi``: the feed search left that
macro on ``clknet_leaf_6_clk`` at 195.1 ps at the tree's estimate, against
its target of 174.0 ps and a mean register arrival of 194.0 ps. The tree
step was run again in a copy of the release build, with the search's
script printing each round (a print added for that run alone, not
committed; the thread count the same). The feed started on a leaf at
259.1 ps and moved up a level in each of rounds 0 to 3, to 164.6 ps,
inside the window of 10 ps around the target. As the other feeds moved,
that level fell to 163.9 ps, 0.1 ps under the window, and from round 5 on
the feed swung between it and the level below at 195.1 ps, 31 ps apart.
The search stops after eight rounds, and its last round left the feed on
the later level. The window is narrower than the step between two levels
of the tree, so such a feed need not settle.

Hold buffers by class
---------------------

``make hold-buffers`` on sign-off's parasitics at FF. Release 1.2 is the
layout of hold-5.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - layout 5
     - release
   * - register to register, ``ring_clk``
     - 1,075
     - 377
     - 371
   * - ring port input
     - 327
     - 323
     - 330
   * - scan link into the core tree (``shift``)
     - 294
     - 304
     - 265
   * - register to register, ``clk``
     - 1
     - 247
     - 267
   * - ring port output
     - 198
     - 191
     - 183
   * - request port input
     - 150
     - 180
     - 203
   * - memory input pin
     - 0
     - 0
     - 78
   * - scan link from ``scan_in``
     - 4
     - 5
     - 5
   * - ``scan_en`` (``capture``)
     - 0
     - 1
     - 0
   * - in all
     - 2,049
     - 1,628
     - 1,702

On layout 5 the ``clk`` class holds 196 on shard 3's bucket rows (above)
and 30 on ``u_config_cdc.dst_data``; on the release layout it holds 236 on
the bucket rows of shards 0 and 1 and 11 on ``u_config_cdc.dst_data``, whose path from the ring-side holding register
is timed on the test clock in ``shift`` and ``capture``, where the ring
tree clocks the holding register after the core tree.

The ring paths that keep their padding, against the review's recount
(bits of layout 5; the release layout's ends in parentheses):

.. list-table::
   :header-rows: 1

   * - paths
     - bits
     - review (G4)
     - layout 5
     - release
   * - seed and shard enables into ``u_config_cdc.hold``
     - 36
     - about 150
     - 186
     - 184 (36)
   * - read multiplexer into ``ring_out_data``, register to register
     - 28
     - about 148, with the port path
     - 135
     - 135 (29)
   * - ``ring_in_data`` into ``ring_out_data``, port class
     - 10
     - (in the row above)
     - 40
     - 46 (9)
   * - enable pins of the ring gates
     - 4
     - about 25
     - 12 (6 of them port class)
     - 8 (5 of them port class)
   * - ring reset into the bits that it clears, at the synchronizer
     - 209
     - about 10
     - 3
     - 3, and 3 on branches to ``u_counter_cdc.dst_data``
   * - synchronizer second stages, handshake flops, lock-up latch
     - 11
     - not counted
     - 47
     - 43 (10)

Each ring path needs about 200 ps at FF to cover the clock's hold
uncertainty, and an HB4xp67 gives about 36 ps there, so the holding
register and the read multiplexer alone keep about 320 cells, five a bit.
On the release layout the class comes to 371 against the target of 300,
and the total to 1,702 against 1,350. Both stand in ``signoff/pending``.
The ring classes (371 + 330 + 183 = 884), the scan links (270) and the
request inputs (203) come to 1,357 without any other class, so the total's
bound is out of reach while the ring clock carries its hold uncertainty.

Margins
-------

Sign-off on layout 5 (whole run in the working build) and on the release
layout (``make signoff`` on the clean checkout), with ``make
timing-record`` for ``scan_en``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - layout 5
     - release
   * - setup at SS, func / shift / capture
     - +86.2 / +889.2 / +889.2 ps
     - +128.3 / +875.5 / +875.5 ps
     - +124.9 / +853.4 / +853.4 ps
   * - hold at FF, func / shift / capture
     - +3.9 / +6.0 / +6.0 ps
     - +3.6 / +3.6 / +3.6 ps
     - +0.3 / +0.3 / +0.3 ps
   * - ``scan_en`` hold at FF, fall / rise
     - +30.1 / +39.7 ps (depth 2)
     - +23.1 / +34.3 ps (depth 3)
     - +29.6 / +36.8 ps (depth 2)
   * - ``scan_en`` setup at SS, rise / fall
     - +5,505.6 / +5,627.8 ps
     - +5,330.2 / +5,453.5 ps
     - +5,530.6 / +5,641.6 ps (depth 11)
   * - port registers from the mean arrival, worst mode
     - 15.7 ps
     - 16.4 ps (capture; ring ports 5.0 ps in func)
     - 14.9 ps (shift and capture; 8.7 ps in func, ring ports 6.6 ps)

On layout 5, hold at FF in every mode was set by
``g_shard[0].u_shard.wb_bucket_row[40]`` into the write data of
``u_bucket_hi``, and ``scan_en``'s fall edge lost 7.0 ps at its shallowest
end, ``g_shard[3].u_shard.wb_bucket_row[190]``, whose flop is clocked by
shard 3's write-back branch.

On the release layout, hold at FF in every mode is +0.35 ps, on
``g_shard[1].u_shard.wb_bucket_row[40]`` into ``wd_in[40]`` of shard 1's
``u_bucket_hi``, the macro that the feed search left at 195.1 ps (above).
That is 3.55 ps under release 1.2 in ``func``, within the 5 ps that the
release allows, and 5.65 ps under it in ``shift`` and ``capture``, 0.65 ps
beyond. The routed-design stage, on the flow's own extraction, left no end
under 8.1 ps after its repair (37 hold buffers), so it did not pad that
input; sign-off's parasitics give it 0.35 ps, at least 7.7 ps less. Why
the two extractions part there was not traced. In release 1.2 the
worst test-mode hold was a scan link; on the release layout the scan links
keep at least 7.1 ps at FF in ``shift``. ``scan_en`` keeps 29.6 ps of hold
at its shallowest end (``g_shard[3].u_shard.wb_bucket_row[188]``, depth
2), 0.5 ps under release 1.2.

Not run or not mended
---------------------

- Layouts 1 and 2 had no whole sign-off; their figures come from the slack
  and electrical groups.
- Delay cells of the SRAM threshold voltage give about 42 ps at FF in
  place of 36 ps. They were not tried: the flow and the sign-off
  configuration would need that flavour's libraries, LEF and GDS, and the
  ring register-to-register class would still come to about 320.
- The split of one shard's S1 and write-back gates between the children
  of the root buffer's net was found and not mended: shard 3 on layout 5,
  shards 0 and 1 on the release layout (236 hold buffers).
- The feed search's swing between two levels for shard 1's
  ``u_bucket_hi`` (above) was found and not mended in release 1.3: hold
  at FF rests on that macro's write data (+0.35 ps). In the last rounds
  the other level gave 163.9 ps, 10.1 ps ahead of the target, where the
  kept one is 21.1 ps after it.
- Layouts 3 to 5 in the working build were placed with a setup margin of
  0 (above); their figures are not those of a clean build.
