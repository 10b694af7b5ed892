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
the pin groups on each edge, on the routed layout of release 1.7 (`make
pictures`, which also draws `doc/images/congestion.png` from the trial
global route).

**Release 1.7** is commit 4c0278f. It lays out opcode 3 as a peek with
the rest of the RTL in a new run of the whole flow, and mends two faults
in the transfers between the clock domains ([resets-1](runs/resets-1.rst)):
the core could start on a seed and shard map that a ring node not yet
reached by its reset sent, and after a ring reset the node showed a counter
snapshot taken before the reset. Each transfer's destination now samples
the source's reset pin and captures only while it is high, and a ring reset
drops a snapshot that the core loaded before it. `ring_rst_n` must stay low
for four `ring_clk` cycles with the clock running (*Phyllite-LRU
interface*, section "Ring reset alone"). The outline, the pins, the macros
and the supply straps are those of release 1.5; the cells, the spare
clusters' exact places and every mask are new. A clean checkout of 7701f87, whose build inputs are those of
4c0278f, was built and signed off: `make signoff` passed every check but
the record check, which the new layout's figures failed, and every own
check; `signoff run --record` then gave SIGNOFF PASS in all three modes
with the lock compared and wrote `runs/signoff.csv` (commit 4c0278f), and
`signoff run --release` at 4c0278f gave SIGNOFF PASS (29 passed, release
true, nothing unrun), `make handoff` passed its read-back in all three modes and
`make model` passed both models (record [release-1.7](runs/release-1.7.rst)).

**Release 1.6** is commit 014ecc5. It answered opcode 3 as a peek by a
change in metal and vias on release 1.5's base layers, with 49 of the 896
spare gates and 114 rerouted nets on M2 to M5 ([peek-1](runs/peek-1.rst),
review rows P1 to P5, record [release-1.6](runs/release-1.6.rst)). Its
scripts and patches stay in [eco/peek/](eco/peek/README.rst) and run at
that commit, where `make signoff` rebuilds release 1.5, makes the change
and signs both off; later commits no longer include them. Its
configuration, `signoff/phyllite_lru_peek.toml`, reached SIGNOFF OPEN on
the frozen check's M1 item alone, a fault of the command that counts each
new VIA12 as an M1 change although the merged M1 mask is unchanged; that
row stays in [signoff/pending](signoff/pending) for the configuration.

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
[release-1.5](runs/release-1.5.rst)). Its layout rebuilds bit for bit at
its commit and at 014ecc5: `make final` there gives the routed DEF with
MD5 4466806fc7c246dde0243f2890c2c624 (run again on a clean checkout of
014ecc5 for release 1.7's record).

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

Figures from the release runs of the new layout,
[release-1.7](runs/release-1.7.rst) at commit 4c0278f, unless the row names
another run; releases 1.6 and 1.5 are in [release-1.6](runs/release-1.6.rst)
and [release-1.5](runs/release-1.5.rst). SRAM timing and power rest on the
macros' typical-only views and are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup at SS, 5% OCV | met in func, shift and capture; func at least +120 ps | func +137.4 ps, shift +865.5 ps, capture +865.5 ps (release 1.6: +127.0, +854.7, +854.7) | release-1.7 |
| hold at SS and FF | at least +10 ps at SS and +5 ps at FF in func, shift and capture | SS +19.5 ps (func), +18.4 ps (shift, capture); FF +7.95 ps (func, `u_config_cdc` acknowledge synchronizer), +5.65 ps (shift, capture, a scan link into shard 1's eviction FIFO) | release-1.7 |
| `scan_en` at 11,578 scan flops and 58 clock gates, both edges (capture) | met; hold at FF at least +25 ps | setup +5,258.8 ps at SS (depth 15); hold +39.5 ps at FF, +56.6 ps at SS (depth 2); the 64 tied SE pins of the spare flops counted apart | release-1.7, `make timing-record` in `make signoff` |
| port registers from the mean clock arrival | 30 ps at every corner in every mode | 18.6 ps at SS in shift and capture (all 11,578 chained registers are port registers there), 18.4 ps in func; 11.2 ps at TT, 6.6 ps at FF in func; ring ports 11.9 ps | release-1.7 |
| clock insertion delay, skew | reported | mean arrival 347 / 246 / 190 ps at SS / TT / FF, skew 36.5 ps at SS; SRAM clocks 22 to 45 ps ahead of the mean at FF | release-1.7, sign-off clocks and `make tree-report` |
| lookup latency | at most 10 cycles | 10 | release-1.7, bench `directed` |
| peek latency (opcode 3, from release 1.6) | equal to a lookup's | 10, and 14 with an extra pass, as a lookup's | release-1.7, bench `directed` |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9917 | release-1.7, bench `workload` |
| throughput, one shard disabled | at least 0.95 ops/cycle | 0.9765 | release-1.7, bench `three_shards` |
| throughput, three-shard build | at least 0.95 ops/cycle | 0.9690 | release-1.7, `make workload-three-shards` |
| die outline, frozen | 79,480 to 79,490 um2 | 315.198 x 252.18 um, 79,487 um2; pins, macros and supply straps at release 1.5's places | release-1.7 |
| utilization (cells, taps, macros) | 56% | 55.77% | release-1.7, `make check-layout` |
| SLVT cells | at most 32% | 0% | release-1.7, `make check-layout` |
| static IR drop, straps fed along their length | at most 3% | 0.64% (4.5 mV) | release-1.7 |
| static IR drop, straps fed at their ends | reported (review row R9) | 62.95 mV (8.99%); the top level must feed along the straps | release-1.7, `make ir-end-fed` |
| shapes above M7 | none | none | release-1.7, `make check-gds` |
| M6 and M7 tracks under straps | at most 25% | 14.3%, 11.7% | release-1.7, `make check-layout` |
| DRC, LVS, router violations | none | 0, pass, 0 | release-1.7 |
| global-route overflow | none | no edge short of tracks at routing (two edges two tracks over the adjusted capacity, all with free tracks) | release-1.7 |
| instances | about 50,000 | 44,924 placed without the spares, 1,060 spare cells beside them | release-1.7, `make check-layout` |
| spare cells | 1.5% to 2.5% of the functional cells; every band cell within 13 um of a whole cluster | 2.36% (64 clusters, 114.7 um2); 8.67 um in x, 9.59 um in y; 378.1 ps of delay cells in each of the 6 ring clusters at FF | release-1.7, `make check-layout`, `make check-routed-floorplan`, `make spare-inventory` |
| hold buffers | at most 2,500; by class at most 50 between `clk` registers, none at memory inputs, at most 380 between `ring_clk` registers, at most 1,420 in all | 1,407, each classed by its hold path: 17 between `clk` registers, none at memory inputs, 362 between `ring_clk` registers | release-1.7, `make hold-buffers` |
| power under the sustained workload, TT | reported; clock tree at most 3.9 mW | 129.28 mW, of which 112.74 mW SRAM estimate, 3.72 mW clock tree, 6.37 mW registers, leakage 3.11 mW | release-1.7 |
| coverage, mutants | 90%, bars | 100% lines (558) and branches (222), 30 of 30 and 20 of 20 killed | release-1.7 |
| scan shift, eight chains | all flops | 11,578 flops in 8 chains of 1,447 to 1,448, two lock-up latches; 64 spare flops apart | release-1.7, `make scan-shift` on the routed netlist |
| power-up four-state simulation | no unknown control | pass, no unknown control or gated clock at 58 clock gates; fails as it must with the ring gates armed on the core reset | release-1.7, `make xcheck` |
| excepted endpoints | each exception with a reason; inside one clock only with a proof | 12,024 over 16 exceptions; 11,568 inside one clock, all unselected scan inputs | release-1.7, `make timing-record` |
| start-up from power-up, transfers after a ring reset | `req_ready` low through G3, first answers on the reset values; counters 0 until a snapshot taken after the reset | pass in the bench's random and ring-reset runs; `make startup-states` 0 of 48 and 0 of 48 starts fail (19 and 14 of 48 before the mend) | release-1.7, [resets-1](runs/resets-1.rst) |
| hand-off views read back at a top level | pass | pass in all three modes at SS, TT and FF; largest gap 14.2 of 15 ps; the abstract equals release 1.5's line for line | release-1.7, `make handoff` |
| protocol models | no error or deadlock | both pass (transfers between the domains from power-up, shard pipeline with the peek); the design before the reset mend fails the mend's four checks | release-1.7, `make model` |

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the recorded sign-off figures.

## RTL freeze

The RTL is frozen. The RTL files changed after the freeze in commit 7086cba
for release 1.3, with the hold-buffer report and review rows G1 to G4 as
its reason, and for release 1.7 in commits 6a57ba2 (release 1.6's patch of
the shard, opcode 3 as peek), ceceabe and 0eef767 (the reset mend, with the
bench runs and the ring-reset findings of run record *Resets between the
clock domains* as their reason). The die outline and the pins are fixed
with the freeze:

| item | value |
|---|---|
| die | 315.198 x 252.18 um, 1.25:1, 79,487 um2 |
| core | 310.014 x 247.86 um, 76,840 um2 |
| fill of the core by cells, taps and macros | 55.77% when routed in release 1.7 (56.03% in release 1.0, 55.68% in releases 1.1 and 1.2, 55.53% in release 1.3, 55.45% in release 1.4, 55.66% in release 1.5 with the spare cells) |
| pins | release 1.5's places, from `flow/pins_release15.tcl` |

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
| `make ci` | the CI checks: bench, coverage and mutants of the RTL, the start-up from 48 power-up states of each kind, flow to placement, constraint, macro and supply checks, floorplan and scan targets, equivalence of the placed netlist |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make groute` | global route of the placement with congestion maps |
| `make final` | clock tree with the ring reset's delay cells and the shift- and capture-mode hold repair, routing, the capture-mode hold repair of the routed design, fill and GDS |
| `make handoff` | the views for the top level (GDS, abstract, timing views of `func`, `shift` and `capture` at each corner, netlist, parasitics, constraints), then their read-back at a top level in OpenROAD |
| `make signoff` | `make signoff-base`, then the routed DEF's checksum |
| `make signoff-base` | the flow to GDS, the sign-off command, then the project's own checks (worst paths and excepted endpoints with the proof of the cut on the scan inputs, the `scan_en` paths of the capture mode by depth in their tree, hold buffers by class of path, utilization, SLVT and strap shares, spare places against those of detailed placement, floorplan, chains and spare cells of the routed design, layers above M7, power-up four-state simulation, three-shard workload, end-fed IR drop, scan shift through all eight chains of the routed netlist) |
| `make hold-buffers` | each hold buffer of a signed-off layout with the class and worst hold path through it, and each scan link with its clock leaves, skew and padding |
| `make tree-report` | the clock tree of the tree step by branch at SS, TT and FF: insertion delay, skew, port registers and each SRAM's lead (also written by the tree step itself) |
| `make spare-inventory` | each spare cluster of the final layout with its grid point, its offset from it and its cells, and the delay cells of the clusters near the ring node timed in series at FF (`build/checks/spare_inventory.txt`) |
| `make hold-correlation` | after a sign-off run, each hold end at FF as the routed stages time it beside sign-off's slack, with the 20 worst ends of each class and the margin that each class would need |
| `make model` | the Murphi models of the transfers between the domains and of the shard pipeline, after `make model-old` (outside CI, needs Debian's `rumur` package) |
| `make model-old` | the model of the transfers with the design before the reset mend (commit 6a57ba2), which must fail the checks of the mend and only those ([murphi/README.rst](murphi/README.rst)) |
| `make startup-states` | the bench's start-up with a late and with a slow ring clock from 48 random power-up states each, on the RTL |
| `make test-hold` | the flow through the capture-mode hold repair of the routed design |

The bench's reference model is `model/lru_model.sv` with `model/peek.patch`
applied, which make writes to `build/model/lru_model.sv`, since `signoff
lock` holds the model file as release 1.5 has it. CI runs `.ci/run`, which installs
what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

Every target of the specification is met on the layout of release 1.7,
and its sign-off passes in `func`, `shift` and `capture`. For its
configuration nothing stands in [signoff/pending](signoff/pending); the
row there belongs to release 1.6's configuration of the change in metal.
Release 1.7 lays out the peek with the rest of the RTL and mends the
transfers between the clock domains ([resets-1](runs/resets-1.rst)). Its
setup repair aims at the +120 ps of the target at SS, and its pins stand at
release 1.5's places. Release 1.5 adds 64 clusters of spare cells over the
band for later changes in metal ([spares-1](runs/spares-1.rst)); the
specification's section "Spare cells" says how a change uses them.
Release 1.4 builds the top of the core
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

- The `ID` register reads 0x4C52_0104 in releases 1.5, 1.6 and 1.7, so
  software tells 1.5 from the later two only by sending a peek, and 1.6
  from 1.7 not at all.
- Hold at FF in `shift` and `capture` keeps +5.65 ps, 0.65 ps over the
  target, at a scan link into shard 1's eviction FIFO. The routed stages'
  hold margins were set from the flow-to-sign-off difference on the
  release 1.4 layout and were not set again
  ([correlation](runs/spares-1/correlation-1.5.txt)).
- The rise of `ring_rst_n` must reach the core after the ring domain's
  third edge, and the constraints bound the pin's skew between its two
  samplers by 1 ns only, so the interface asks for four ring cycles. The
  handshake model takes the pin as one signal, and the comment on the
  sampler in `rtl/cdc_handshake.sv` gives the three edges without the
  skew.
- From random power-up states the RTL's assertions in `sync_fifo`,
  `hazard_unit` and `shard_queue` fire before the core reset acts (26 of
  48 starts); `make startup-states` does not judge them. The bench's case
  B (slow ring clock) shows the old fault only from some power-up states,
  not from the all-zero start of the RTL run, so `make startup-states`
  carries that case. The snapshot check of the ring-reset run accepts a
  value up to about 19 ring cycles old at the edges of its window.
- Release 1.6's configuration (`signoff/phyllite_lru_peek.toml`, at commit
  014ecc5) stays at SIGNOFF OPEN on the frozen check's M1 item, a fault of
  the command ([signoff/pending](signoff/pending)). This signoff (1.6d) is
  the version with which it was last tried.
- The mutant draw changed with release 1.7's RTL and holds no survivor.
  Earlier draws had one, bit 59 of the write data of shard 3's free-list
  memory, which the free list never writes or reads, so no output can
  show it.
- With the M7 straps fed only at their north and south ends, the static
  drop is 9.0% of the supply (62.95 mV), so the top level must feed the
  straps along their length. OpenROAD's solver gives 39 mV for that case
  against the layout tool's 62 mV on the same inputs (release 1.5), and the
  cause within the solvers was not found ([ir-1](runs/ir-1.rst)).
- The hold-buffer class rule takes the first mode that times a path
  through a buffer, so test-mode padding of the counter transfer's holding
  registers counts in the `ring_clk` class when a ring reset path shares
  the buffer.
- The scan links into the core tree take 242 hold buffers (245 in release
  1.5, 203 in release 1.4); the cause was not looked into.
- Whether a spare cluster is near the ring node is decided after global
  placement, so the count follows the placement: 6 clusters in release 1.7
  (`spare_x04_y2`, `x04_y3`, `x05_y1`, `x05_y2`, `x05_y3`, `x06_y2`), 7 in
  release 1.5. The floorplan check lets a cluster's own count decide within
  3 um of the 20 um reach.
- A spare cluster's delay is timed on ideal wires with a fixed input slew
  (`make spare-inventory`), so it is an estimate of what a change will see.
- The counter transfer's holding gate stays on its branch head's net, where
  the tree builder hangs it, not one level ahead of the counters' gates as
  the plan has it: one level up, its registers were 65 ps ahead of the mean
  at SS, beyond the specification's 30 ps for port registers, which in the
  test modes are all registers. The counters' paths into it keep 13.3 ps of
  hold before repair and take no hold buffer.
- The SRAM clocks lead the registers by 22 to 45 ps at FF but by 55 to
  102 ps at SS (tree step of release 1.7), since the far memories are fed from the top of the tree
  over long wires; setup into the memories kept at least +243 ps at SS in
  release 1.4 and was not measured again.
- `shift` and `capture` time the D pins of the scan flops; in `shift` no
  flop samples them.
- Synthesis warns that a change of `scan_mode` reaches the clocks of the
  ring domain's registers and the clock gates by two ways (through the
  ring clock's multiplexer), which may glitch. The integration notes
  (Test) hold `scan_mode` at 1 for the whole test and at 0 in use; no
  check covers a change of it while the clocks run.
- Routed wire grew 1.3% over release 1.0 (711,993 um in release 1.7,
  710,970 um in release 1.5, 702,684 um in release 1.0) although the
  chains are shorter; the cause was not traced.
- Sign-off's RTL-to-netlist check rests 29 of its 38,424 compare points,
  bits of the hash unit's bucket select, on 20,000 random cycles rather
  than a proof.
- No capture pattern has been simulated (review row C1): with both resets
  inactive, the flops loaded from the SRAMs at the capture edge take read
  data that no flop state decides. `capture` times the stuck-at capture
  step at the test clock; at-speed capture is not part of the test plan.
- The four-state simulation models the clock gate without timing and covers
  power-up only, not a reset applied during traffic.
- The bench's start-up check follows the RTL's handshake cycle for cycle,
  so a legitimate change of the start-up timing fails it (five runs failed
  so on the first version of the reset mend, [resets-1](runs/resets-1.rst)). Evictions at E1
  and E2 of the core-reset run still depend on the random traffic.
- The layout tool's timing views leave the clock-to-output arcs without
  the OCV derates; `make handoff` scales them afterwards. The read-back's
  largest gap against the block's own timing is 14.2 ps of the 15 ps that
  it allows (14.0 ps in release 1.5, 12.9 ps in release 1.4), and the top
  was routed but not extracted.
