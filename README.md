# Phyllite-LRU

Phyllite-LRU is the LRU hash-table engine of a SmartNIC flow table. It
holds 4,096 entries with 128-bit keys in four shards, answers a lookup,
insert or delete every cycle at 1.0 GHz, and reports each entry that an
insert replaces on its own eviction port. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7) with 24 SRAM macros.

![Placed cells and macros with the pin edges](doc/images/layout.png)

The picture shows the 24 SRAM macros (key stores green, bucket rows yellow
and cyan, recency magenta, free lists cyan), the band of standard cells
between the two macro rows with its 64 clusters of spare cells (red), and
the pin groups on each edge, on the routed layout of release 1.5 (`make
pictures`, which also draws `doc/images/congestion.png` from the trial
global route).

**Release 1.6** is commit 014ecc5. It answers opcode 3 as a peek, a
lookup that leaves recency alone, by a change in metal and vias on release
1.5's base layers ([peek-1](runs/peek-1.rst), review rows P1 to P5). The
RTL, bench and model changes stand as patches in `eco/peek/`, which make
applies to a copy; the frozen sources and flow are those of release 1.5.
`make eco` takes 49 of the 896 spare gates and reroutes 114 nets on M2 to
M5 with every other wire held, so V1 to V4 and M2 to M5 change and M1, V5,
M6, V6 and M7 do not. On a clean checkout of it, `make signoff` gave
SIGNOFF PASS of release 1.5's configuration in all three modes, printed
release 1.5's routed DEF checksum, and gave SIGNOFF OPEN of the change's
configuration (`signoff/phyllite_lru_peek.toml`): 30 checks passed and the
frozen check's M1 item open. Every own check of both layouts passed, `make
peek-handoff` passed its read-back in all three modes, and `make model`
passed the three models (record [release-1.6](runs/release-1.6.rst)). The
frozen check counts each new VIA12 as an M1 change, although the merged M1
mask is unchanged (`make mask-compare`); that item stands in
[signoff/pending](signoff/pending) as a fault of the command, so the
change's release run fails on it alone. The change's 114 rerouted nets are
drawn in [doc/images/peek.png](doc/images/peek.png) (`make peek-picture`).

**Release 1.5** is commit 47a1769. It adds spare cells, so that a change
of function after the base layers can be made in metal and vias alone:
64 clusters of 14 gates, an SDFHx1 flop and two ties on a 16 by 4 grid over
the band, with six more delay cells in the 7 clusters near the ring node,
1,066 cells in all (2.45% of the functional cells). Every spare input is
tied and every output open, the spare flops are clocked from their nearest
register's branch of the tree and stand in no chain, and the spares are
fixed once legalized ([spares-1](runs/spares-1.rst), review rows S1 to
S5). The routed stages' hold margins were set again from the release 1.4
layout, and the capture-mode repair takes the capture mode's own. On a
clean checkout of it, `make signoff` gave SIGNOFF PASS in all three modes
and every own check passed, `signoff run signoff/phyllite_lru.toml
--release` passed, `make handoff` wrote the views of all three modes and
passed its read-back check, and `make model` passed (record
[release-1.5](runs/release-1.5.rst)). Nothing stood in
signoff/pending at that commit. The current checkout rebuilds release 1.5's
layout bit for bit: `make signoff-base` (or `make final`) gives the routed
DEF of release 1.5's clean build (MD5 4466806fc7c246dde0243f2890c2c624),
which `make signoff` prints; the release 1.6 run did so
([release-1.6](runs/release-1.6.rst)).

**Release 1.4** is commit d08e7b8. It designs the top of the core clock
tree by shard: a root in the band drives a west and an east half, and each
half a branch for each of its shards and one for its other logic, so that
no short path parts high in the tree. Each SRAM clock is hung once from
the deepest net of its shard's clock path that reaches it at least 20 ps
ahead of the registers, and the routed stages pad each class of hold end
to a margin measured against sign-off
([clock-tree-1](runs/clock-tree-1.rst)). That took the hold buffers from
1,702 to 1,328, those between `clk` registers from 267 to 3 and those at
memory inputs from 78 to none, and hold at FF from +0.35 to +6.87 ps. On a
clean checkout of it, `make signoff` gave SIGNOFF PASS in all three modes
and every own check passed, `signoff run signoff/phyllite_lru.toml
--release` passed, `make handoff` wrote the views of all three modes and
passed its read-back check, and `make model` passed (record
[release-1.4](runs/release-1.4.rst)). Nothing stands in
[signoff/pending](signoff/pending).

**Release 1.3** is commit fe065ad. It clocks the ring domain's held
registers through clock gates, so that no register feeds its own D, and
pads the ring reset once at its synchronizer; that took the ring's
register-to-register hold buffers from 1,075 to 371
([ring-gates-1](runs/ring-gates-1.rst)). On a clean checkout of it,
`make signoff` gave SIGNOFF PASS in all three modes and every own check
passed, `signoff run signoff/phyllite_lru.toml --release` passed,
`make handoff` wrote the views of all three modes and passed its read-back
check, and `make model` passed (record [release-1.3](runs/release-1.3.rst)).
It missed two hold-buffer bounds that it had set itself, 300 between
`ring_clk` registers (371) and 1,350 in all (1,702); release 1.4 corrects
those bounds to 380 and 1,420 (Status, below).

**Release 1.2** is commit 61c30dd. It adds the mode `capture`, which
times `scan_en` from its port to the SE pin of every scan flop and the test
enable of every clock gate, on both edges, for the capture step of the
stuck-at test ([capture-1](runs/capture-1.rst)). The hold step that it adds
after the clock tree found nothing to pad, so its layout is that of release
1.1, bit for bit. On a clean checkout of it, `make signoff` gave SIGNOFF
PASS in all three modes and every own check passed,
`signoff run signoff/phyllite_lru.toml --release` passed with nothing open,
`make handoff` wrote the views of all three modes and passed its read-back
check, and `make model` passed (record [release-1.2](runs/release-1.2.rst)).

**Release 1.1** is commit 4b9c98a (record
[release-1.1](runs/release-1.1.rst)). It carries 2,049 hold buffers where
release 1.0 carried 5,167 ([hold-1](runs/hold-1.rst)). **Release 1.0** is
commit a18c3bd (record [release-1.0](runs/release-1.0.rst)). Both still
build from their commits.

## Targets and results

Figures from the release run of the changed layout,
[release-1.6](runs/release-1.6.rst) at commit 014ecc5, unless the row names
another run; release 1.5's are in [release-1.5](runs/release-1.5.rst).
Release 1.6 leaves the cells, the clock tree and the base layers as they
are, so the rows that they decide keep release 1.5's figures. SRAM timing and power
rest on the macros' typical-only views and are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup at SS, 5% OCV | met in func, shift and capture; func at least +120 ps | func +127.0 ps, shift +854.7 ps, capture +854.7 ps (release 1.5: +130.7, +854.9, +854.9) | release-1.6 |
| hold at SS and FF | at least +10 ps at SS and +5 ps at FF in func, shift and capture | SS +16.1 ps (func), +17.2 ps (shift, capture); FF +6.58 ps (func, `req_key[50]`), +6.79 ps (shift, capture, a scan link in shard 0) | release-1.6 |
| `scan_en` at 11,574 scan flops and 58 clock gates, both edges (capture) | met; hold at FF at least +25 ps | setup +5,551.7 ps at SS (depth 11); hold +26.2 ps at FF, +41.2 ps at SS (depth 2); the 64 tied SE pins of the spare flops counted apart | release-1.6, `make timing-record` in `make signoff-peek` |
| port registers from the mean clock arrival | 30 ps at every corner in every mode | 15.5 ps in every mode (at SS; in shift and capture all 11,574 chained registers are port registers); func 9.9 ps at TT, 7.9 ps at FF; ring ports 8.0 ps | release-1.6 |
| clock insertion delay, skew | reported | mean arrival 350 / 249 / 192 ps at SS / TT / FF, skew 30 ps; SRAM clocks 22 to 47 ps ahead of the mean at FF | release-1.5, `make tree-report` (the tree is unchanged in release 1.6) |
| lookup latency | at most 10 cycles | 10 | release-1.6, bench `directed` |
| peek latency (opcode 3, from release 1.6) | equal to a lookup's | 10, and 14 with an extra pass, as a lookup's | release-1.6, patched bench `directed` |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9917 | release-1.6, bench `workload` |
| throughput, one shard disabled | at least 0.95 ops/cycle | 0.9765 | release-1.6, bench `three_shards` |
| throughput, three-shard build | at least 0.95 ops/cycle | 0.9690 | release-1.6, `make workload-three-shards` on release 1.5's sources |
| die outline, frozen | 79,480 to 79,490 um2 | 315.198 x 252.18 um, 79,487 um2 | release-1.6 |
| utilization (cells, taps, macros) | 56% | 55.66% | release-1.6, `make check-layout` |
| SLVT cells | at most 32% | 0% | release-1.6, `make check-layout` |
| static IR drop, straps fed along their length | at most 3% | 0.64% (4.5 mV) | release-1.6 |
| static IR drop, straps fed at their ends | reported (review row R9) | 62.9 mV (9.0%); the top level must feed along the straps | release-1.6, `make ir-end-fed` |
| shapes above M7 | none | none | release-1.6, `make check-gds` |
| M6 and M7 tracks under straps | at most 25% | 14.3%, 11.7% | release-1.6, `make check-layout` |
| DRC, LVS, router violations | none | 0, pass, 0 | release-1.6 |
| global-route overflow | none | no edge short of tracks at routing (one edge one track over the adjusted capacity); 0 at the trial global route of the same placement | release-1.5; trial route `make groute` at four threads on the working build of the same layout |
| instances | about 50,000 | 43,465 placed without the spares, 1,066 spare cells beside them, 49 of them in use from release 1.6 | release-1.6, `make check-layout` |
| spare cells | 1.5% to 2.5% of the functional cells; every band cell within 13 um of a whole cluster | 2.45% (64 clusters, 115.3 um2); 8.51 um in x, 9.86 um in y; 378.1 ps of delay cells in each of the 7 ring clusters at FF | release-1.5, `make check-layout`, `make check-routed-floorplan`, `make spare-inventory` |
| spare gates used by a change of function (release 1.6) | at most 10% of the spare gates; no spare flop unless a register is needed | 49 of 896 (5.5%) in 17 clusters: 12 AO22, 12 NAND2, 12 NOR2, 8 INV, 5 BUF; no flop or delay cell | release-1.6, `make spare-inventory` |
| nets of the change, masks | every changed net rerouted on M2 to M5; M1, V5, M6, V6 and M7 unchanged | 114 nets (goal 114), router 0 violations; merged M1, V5, M6, V6 and M7 shapes unchanged, V1 to V4 and M2 to M5 changed; sign-off's frozen check counts the new VIA12s as M1 (pending, `tool:`) | release-1.6, `make mask-compare`, `make peek-rerouted` |
| hold buffers | at most 2,500; by class at most 50 between `clk` registers, none at memory inputs, at most 380 between `ring_clk` registers, at most 1,420 in all | 1,368, each classed by its hold path: 1 between `clk` registers, none at memory inputs, 372 between `ring_clk` registers; no spare counts as one, and no spare delay cell is in use | release-1.6, `make hold-buffers` |
| power under the sustained workload, TT | reported; clock tree at most 3.9 mW | 129.3 mW (release 1.6, 129.27 mW; release 1.5, 129.26 mW), of which 112.8 mW SRAM estimate, 3.7 mW clock tree, 6.4 mW registers, leakage 3.1 mW in release 1.5 | release-1.6 |
| coverage, mutants | 90%, bars | 100% lines (558) and branches (222) of the patched RTL, 29 of 30 and 20 of 20 killed | release-1.6 |
| scan shift, eight chains | all flops | 11,574 flops in 8 chains of 1,446 to 1,447, two lock-up latches; 64 spare flops apart | release-1.6, `make scan-shift` on the changed routed netlist |
| power-up four-state simulation | no unknown control | pass, no unknown control or gated clock at 58 clock gates; fails as it must with the ring gates armed on the core reset | release-1.6, `make xcheck` on the patched RTL |
| excepted endpoints | each exception with a reason; inside one clock only with a proof | 12,008 over 16 exceptions; 11,564 inside one clock, all unselected scan inputs | release-1.6, `make timing-record` |
| hand-off views read back at a top level | pass | pass in all three modes at SS, TT and FF; largest gap 14.0 of 15 ps | release-1.6, `make peek-handoff` |
| protocol models | no error or deadlock | all three pass (ring handshake, shard pipeline, shard pipeline with the peek) | release-1.6, `make model` |

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the recorded sign-off figures.

## RTL freeze

The RTL is frozen. The RTL files changed after the freeze once, in commit
7086cba for release 1.3, with the hold-buffer report and review rows G1 to
G4 as its reason; before that they last changed in commit cf1a10b. The die
outline is fixed with the freeze:

| item | value |
|---|---|
| die | 315.198 x 252.18 um, 1.25:1, 79,487 um2 |
| core | 310.014 x 247.86 um, 76,840 um2 |
| fill of the core by cells, taps and macros | 56.01% when routed (56.03% in release 1.0, 55.68% in releases 1.1 and 1.2, 55.53% in release 1.3, 55.45% in release 1.4, 55.66% in release 1.5 with the spare cells) |

From now on every RTL change must give, in its commit message, the report,
review finding or failing test that calls for it, and CI runs coverage
with the bench.

## Using it

The ports, status codes, registers and ordering rules are in
[doc/interface.rst](doc/interface.rst). How the block works, its
floorplan and clocking are in [doc/specification.rst](doc/specification.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst),
and the views, supplies and test set-up for the top level in
[doc/integration.rst](doc/integration.rst).

## Building and testing

The project needs the machine's tools: OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools that the flow calls, their versions and the step that
each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the CI checks: bench, coverage and mutants of release 1.5's sources, the bench of the patched copy (its coverage and mutants run in `make signoff-peek`, since with them CI took 21.3 minutes at four threads), flow to placement, constraint, macro and supply checks, floorplan and scan targets, equivalence of the placed netlist |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make groute` | global route of the placement with congestion maps |
| `make final` | clock tree with the ring reset's delay cells and the shift- and capture-mode hold repair, routing, the capture-mode hold repair of the routed design, fill and GDS |
| `make handoff` | the views for the top level (GDS, abstract, timing views of `func`, `shift` and `capture` at each corner, netlist, parasitics, constraints), then their read-back at a top level in OpenROAD |
| `make signoff` | release 1.5's layout and sign-off (`make signoff-base`), then the peek change and its sign-off with the mask comparison, the changed pins' slack and the own checks on the changed layout (`make signoff-peek`) |
| `make signoff-base` | the flow to GDS, the sign-off command, then the project's own checks (worst paths and excepted endpoints with the proof of the cut on the scan inputs, the `scan_en` paths of the capture mode by depth in their tree, hold buffers by class of path, utilization, SLVT and strap shares, spare places against those of detailed placement, floorplan, chains and spare cells of the routed design, layers above M7, power-up four-state simulation, three-shard workload, end-fed IR drop, scan shift through all eight chains of the routed netlist) |
| `make hold-buffers` | each hold buffer of a signed-off layout with the class and worst hold path through it, and each scan link with its clock leaves, skew and padding |
| `make tree-report` | the clock tree of the tree step by branch at SS, TT and FF: insertion delay, skew, port registers and each SRAM's lead (also written by the tree step itself) |
| `make spare-inventory` | each spare cluster of the final layout with its grid point, its offset from it and its cells, and the delay cells of the clusters near the ring node timed in series at FF (`build/checks/spare_inventory.txt`) |
| `make hold-correlation` | after a sign-off run, each hold end at FF as the routed stages time it beside sign-off's slack, with the 20 worst ends of each class and the margin that each class would need |
| `make model` | the two Murphi models, after `make model-old` (outside CI, needs Debian's `rumur` package) |
| `make model-old` | the ring handshake model with the design before the reset mend (commit 6a57ba2), which must fail the five checks of the mend and only those ([murphi/README.rst](murphi/README.rst)) |
| `make peek-copy`, `make peek-synth` | the sources with the patches of `eco/peek/` applied under `build/eco/peek/src`, and their synthesis with the base script |
| `make eco` | the peek change on release 1.5's routed database: the plan, the changed pins' slack from release 1.5's sign-off, the change, the held-wire route and the flow's final report and GDS steps as the flow variant `peek` |
| `make peek-checks`, `make peek-handoff` | the own checks and the hand-off views with their read-back on the changed layout, into `build/checks/peek` and `build/handoff/peek` |
| `make mask-compare`, `make peek-slack` | the merged masks of the changed GDS against release 1.5's, and the changed pins' slack before and after |
| `make test-hold` | the flow through the capture-mode hold repair of the routed design |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

Every target of the specification is met on the layouts of releases 1.5
and 1.6, and release 1.5's sign-off passes in `func`, `shift` and
`capture`. Release 1.6's sign-off passes every check in the three modes
but the frozen check's M1 item, a fault of the command (below). For release 1.5's
configuration nothing stands in [signoff/pending](signoff/pending); the
frozen M1 item of the peek change does. Release 1.5 adds 1,066 spare cells in
64 clusters over the band for later changes in metal
([spares-1](runs/spares-1.rst)); the specification's section "Spare
cells" says how a change uses them. The spares took the hold buffers from
1,328 to 1,368 (372 between `ring_clk` registers) and the clock tree's
power from 3.41 to 3.75 mW. Release 1.4 builds the top of the core
clock tree by shard, hangs each SRAM clock once at a level that reaches it
ahead of its target, and pads each class of hold end on the routed design
to a margin measured against sign-off ([clock-tree-1](runs/clock-tree-1.rst)).
The hold-buffer bounds are those of the specification's budgets: at most
380 between `ring_clk` registers and 1,420 in all. Release 1.3 had set 300
and 1,350 from an estimate that left out the 43 delay cells of the ring
synchronizer and handshake stages and took the read multiplexer's paths at
fewer than the five delay cells a bit that 200 ps of hold needs at FF, and
it missed both (371 and 1,702, record [release-1.3](runs/release-1.3.rst)).
Release 1.4 has 360 and 1,328. Release 1.3 clocks the ring domain's held
registers through clock gates, so that none feeds its own D, and pads the
ring reset once at its synchronizer ([ring-gates-1](runs/ring-gates-1.rst)).
Release 1.2 times the scan enable in a third mode, `capture`. Release
1.1 removes hold padding at its causes ([hold-1](runs/hold-1.rst)):
`func` no longer times hold on the scan inputs, which it never samples
(the timing record proves it from the case analysis on every covered
pin); the chains are reordered by clock leaf once the tree stands, so that
most core links join flops of one leaf; the scan links are padded in
`shift` before global routing; and the hold buffers that the setup repair
added at placement, under ideal clocks, are taken out. Since signoff-2 the
scan chains are stitched by clock tree, with the ring domain's 308 flops as
one segment of chain 2 and a lock-up latch at each change of tree
([scan-1](runs/scan-1.rst)).

Open, and seen but left alone:

- Release 1.6's configuration does not reach SIGNOFF PASS: sign-off's
  frozen check fails M1 on the 110 new VIA12s, whose enclosures add no M1
  shape ([signoff/pending](signoff/pending)); the item was tried again with
  signoff 1.6d before the release run, with the same result, and `make
  mask-compare` stands in. Its release run fails on that item alone
  ([release-1.6](runs/release-1.6.rst)). The change's worst setup path
  keeps 7 ps over the +120 ps target. Hold at FF in `func` fell by 0.6 ps
  and the `scan_en` hold by 1.0 ps on paths that the change does not
  touch, because the budgets' reference register, the one nearest the mean
  clock arrival, is another register on the changed layout
  ([peek-1](runs/peek-1.rst)). The `ID` register is release 1.5's, so
  software tells the two releases apart only by sending a peek.

- One mutant survives, as in release 1.2 (the draw changed with the RTL of
  release 1.3 and holds no new survivor): it sets bit 59 of the write data of shard 3's
  free-list memory, a bit that the free list never writes or reads, so no
  output can show it.
- With the M7 straps fed only at their north and south ends, the static
  drop is 9.0% of the supply (62.9 mV), so the top level must feed the straps along
  their length. OpenROAD's solver gives 39 mV for that case against the
  layout tool's 62 mV on the same inputs, and the cause within the solvers
  was not found ([ir-1](runs/ir-1.rst)).
- Hold at FF is +7.20 ps in `func` and +6.79 ps in `shift` and
  `capture`. The routed stages' margins were set from the flow-to-sign-off
  difference on the release 1.4 layout. On the release 1.5 layout the
  memory inputs' difference grew from +10.10 to +11.93 ps, beyond what
  their margin of 15.5 ps allows for; their worst end keeps +10.40 ps at
  sign-off, and the margins were not set again
  ([correlation](runs/spares-1/correlation-1.5.txt)).
- The class of hold buffers between `ring_clk` registers holds 8 buffers
  that pad the counter transfer's holding registers into
  `u_counter_cdc.dst_data` in `shift` and `capture`, because the ring
  reset's path through them in `func` comes first in the class rule. Why
  those paths reached the capture repair at 7.3 ps on the spare layouts
  was not traced.
- The scan links into the core tree take 245 hold buffers, 42 more than in
  release 1.4; the cause was not looked into.
- Whether a spare cluster is near the ring node was decided after global
  placement. The nearest ring-node register of cluster `spare_x06_y2` is
  18.8 um from its grid point, and `spare_x06_y3`'s 21.2 um, so the
  floorplan check lets a cluster's own count decide within 3 um of the
  20 um reach.
- A spare cluster's delay is timed on ideal wires with a fixed input slew
  (`make spare-inventory`), so it is an estimate of what a change will see.
- The counter transfer's holding gate stays on its branch head's net, where
  the tree builder hangs it, not one level ahead of the counters' gates as
  the plan has it: one level up, its registers were 65 ps ahead of the mean
  at SS, beyond the specification's 30 ps for port registers, which in the
  test modes are all registers. The counters' paths into it keep 13.3 ps of
  hold before repair and take no hold buffer.
- The SRAM clocks lead the registers by 22 to 47 ps at FF but by 53 to
  105 ps at SS, since the far memories are fed from the top of the tree
  over long wires; setup into the memories kept at least +243 ps at SS in
  release 1.4 and was not measured again.
- `shift` and `capture` time the D pins of the scan flops; in `shift` no
  flop samples them.
- Synthesis warns that a change of `scan_mode` reaches the clocks of the
  ring domain's registers and the clock gates by two ways (through the
  ring clock's multiplexer), which may glitch. The integration notes
  (Test) hold `scan_mode` at 1 for the whole test and at 0 in use; no
  check covers a change of it while the clocks run.
- Routed wire grew 1.2% over release 1.0 (710,970 um in release 1.5,
  709,514 um in release 1.4, 702,684 um in release 1.0) although the
  chains are shorter; the cause was not traced.
- Sign-off's RTL-to-netlist check rests 29 of its 38,412 compare points,
  bits of the hash unit's bucket select, on 20,000 random cycles rather
  than a proof.
- No capture pattern has been simulated (review row C1): with both resets
  inactive, the flops loaded from the SRAMs at the capture edge take read
  data that no flop state decides. `capture` times the stuck-at capture
  step at the test clock; at-speed capture is not part of the test plan.
- The four-state simulation models the clock gate without timing and covers
  power-up only, not a reset applied during traffic.
- The bench's start-up check follows the RTL's handshake cycle for cycle,
  so a legitimate change of the start-up timing fails it. Evictions at E1
  and E2 of the core-reset run still depend on the random traffic.
- The layout tool's timing views leave the clock-to-output arcs without
  the OCV derates; `make handoff` scales them afterwards. The read-back's
  largest gap against the block's own timing is 14.0 ps of the 15 ps that
  it allows (12.9 ps in release 1.4), and the top was routed but not extracted.
