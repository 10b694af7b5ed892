# Phyllite-LRU

Phyllite-LRU is the LRU hash-table engine of a SmartNIC flow table. It
holds 4,096 entries with 128-bit keys in four shards, answers a lookup,
insert or delete every cycle at 1.0 GHz, and reports each entry that an
insert replaces on its own eviction port. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7) with 24 SRAM macros.

![Placed cells and macros with the pin edges](doc/images/layout.png)

The picture shows the 24 SRAM macros (key stores green, bucket rows yellow
and cyan, recency magenta, free lists cyan), the band of standard cells
between the two macro rows, and the pin groups on each edge, on the routed
layout of release 1.3 (`make pictures`, which also draws
`doc/images/congestion.png` from the trial global route).

**Release 1.3** is commit fe065ad. It clocks the ring domain's held
registers through clock gates, so that no register feeds its own D, and
pads the ring reset once at its synchronizer; that took the ring's
register-to-register hold buffers from 1,075 to 371
([ring-gates-1](runs/ring-gates-1.rst)). On a clean checkout of it,
`make signoff` gave SIGNOFF PASS in all three modes and every own check
passed, `signoff run signoff/phyllite_lru.toml --release` passed,
`make handoff` wrote the views of all three modes and passed its read-back
check, and `make model` passed (record [release-1.3](runs/release-1.3.rst)).
Two hold-buffer bounds that the release set itself are missed and stay
open in [signoff/pending](signoff/pending) (Status, below).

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

Figures from the release run, [release-1.3](runs/release-1.3.rst) at
commit fe065ad, unless the row names another run. SRAM timing and power
rest on the macros' typical-only views and are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup at SS, 5% OCV | met in func, shift and capture | func +124.9 ps, shift +853.4 ps, capture +853.4 ps | release-1.3 |
| hold at SS and FF | met in func, shift and capture | SS +15.4 ps (func), +17.5 ps (shift, capture); FF +0.35 ps (every mode, one write-data input of shard 1's bucket memory) | release-1.3 |
| `scan_en` at 11,574 scan flops and 58 clock gates, both edges (capture) | met | setup +5,531 ps at SS (depth 11); hold +29.6 ps at FF, +48.2 ps at SS (depth 2) | release-1.3, `make timing-record` |
| port registers from the mean clock arrival | 30 ps | 14.9 ps in shift and capture, where `scan_en` makes all 11,574 registers port registers; 8.7 ps in func, ring ports 6.6 ps | release-1.3 |
| clock insertion delay, skew | reported | mean arrival 332 / 237 / 183 ps at SS / TT / FF, skew 24 ps | release-1.3 |
| lookup latency | at most 10 cycles | 10 | release-1.3, bench `directed` |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9917 | release-1.3, bench `workload` |
| throughput, one shard disabled | at least 0.95 ops/cycle | 0.9765 | release-1.3, bench `three_shards` |
| throughput, three-shard build | at least 0.95 ops/cycle | 0.9690 | release-1.3, `make workload-three-shards` |
| die outline, frozen | 79,480 to 79,490 um2 | 315.198 x 252.18 um, 79,487 um2 | release-1.3 |
| utilization (cells, taps, macros) | 56% | 55.53% | release-1.3, `make check-layout` |
| SLVT cells | at most 32% | 0% | release-1.3, `make check-layout` |
| static IR drop, straps fed along their length | at most 3% | 0.62% (4.4 mV) | release-1.3 |
| static IR drop, straps fed at their ends | reported (review row R9) | 62.5 mV (8.9%); the top level must feed along the straps | release-1.3, `make ir-end-fed` |
| shapes above M7 | none | none | release-1.3, `make check-gds` |
| M6 and M7 tracks under straps | at most 25% | 14.3%, 11.7% | release-1.3, `make check-layout` |
| DRC, LVS, router violations | none | 0, pass, 0 | release-1.3 |
| global-route overflow | none | no edge short of tracks at routing (one edge one track over the adjusted capacity); 0 at the trial global route of the same placement | release-1.3; trial route `make groute` at four threads on a copy of the release build |
| instances | about 50,000 | 43,884 placed | release-1.3 |
| hold buffers | at most 2,500 | 1,702, each classed by its hold path | release-1.3, `make hold-buffers` |
| power under the sustained workload, TT | reported | 128.9 mW, of which 112.7 mW SRAM estimate, 3.5 mW clock tree, 6.3 mW registers; leakage 3.1 mW | release-1.3 |
| coverage, mutants | 90%, bars | 100% lines and branches, 29 of 30 and 20 of 20 killed | release-1.3 |
| scan shift, eight chains | all flops | 11,574 flops in 8 chains of 1,446 to 1,447, two lock-up latches | release-1.3, `make scan-shift` on the routed netlist |
| power-up four-state simulation | no unknown control | pass, no unknown control or gated clock at 58 clock gates; fails as it must with the ring gates armed on the core reset | release-1.3, `make xcheck` |
| excepted endpoints | each exception with a reason; inside one clock only with a proof | 12,008 over 16 exceptions; 11,564 inside one clock, all unselected scan inputs | release-1.3, `make timing-record` |
| hand-off views read back at a top level | pass | pass in all three modes at SS, TT and FF | release-1.3, `make handoff` |
| protocol models | no error or deadlock | both pass | release-1.3, `make model` |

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
| fill of the core by cells, taps and macros | 56.01% when routed (56.03% in release 1.0, 55.68% in releases 1.1 and 1.2, 55.53% in release 1.3) |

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
| `make ci` | the CI checks: bench, coverage and mutants, flow to placement, constraint, macro and supply checks, floorplan and scan targets, equivalence of the placed netlist |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make groute` | global route of the placement with congestion maps |
| `make final` | clock tree with the ring reset's delay cells and the shift- and capture-mode hold repair, routing, the capture-mode hold repair of the routed design, fill and GDS |
| `make handoff` | the views for the top level (GDS, abstract, timing views of `func`, `shift` and `capture` at each corner, netlist, parasitics, constraints), then their read-back at a top level in OpenROAD |
| `make signoff` | the flow to GDS, the sign-off command, then the project's own checks (worst paths and excepted endpoints with the proof of the cut on the scan inputs, the `scan_en` paths of the capture mode by depth in their tree, hold buffers by class of path, utilization, SLVT and strap shares, floorplan and chains of the routed design, layers above M7, power-up four-state simulation, three-shard workload, end-fed IR drop, scan shift through all eight chains of the routed netlist) |
| `make hold-buffers` | each hold buffer of a signed-off layout with the class and worst hold path through it, and each scan link with its clock leaves, skew and padding |
| `make model` | the two Murphi models (outside CI, needs Debian's `rumur` package) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

Every target of the specification is met on the layout of release 1.3, and
sign-off passes in `func`, `shift` and `capture`. Two targets that the
release set itself are missed and stand in
[signoff/pending](signoff/pending): hold buffers between `ring_clk`
registers (371 against at most 300) and hold buffers in all (1,702 against
at most 1,350). Release 1.3 clocks the ring domain's held registers through
clock gates, so that none feeds its own D, and pads the ring reset once at
its synchronizer ([ring-gates-1](runs/ring-gates-1.rst)). That took the
ring's register-to-register padding from 1,075 to 371 buffers and the total
from 2,049 to 1,702. The ring classes (884), the scan links (270) and the
request inputs (203) alone exceed the bound on the total. What remains in
the ring class is about five delay cells on each bit of the configuration
holding register, behind the read multiplexer into `ring_out_data` and on
the synchronizer stages, since each `ring_clk` path needs about 200 ps at
FF. Release 1.2 times the scan enable in a third mode, `capture`. Release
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

- One mutant survives, as in release 1.2 (the draw changed with the RTL of
  release 1.3 and holds no new survivor): it sets bit 59 of the write data of shard 3's
  free-list memory, a bit that the free list never writes or reads, so no
  output can show it.
- With the M7 straps fed only at their north and south ends, the static
  drop is 8.8% of the supply, so the top level must feed the straps along
  their length. OpenROAD's solver gives 39 mV for that case against the
  layout tool's 62 mV on the same inputs, and the cause within the solvers
  was not found ([ir-1](runs/ir-1.rst)).
- Hold at FF is thin: +0.35 ps in every mode, on `wd_in[40]` of shard 1's
  `u_bucket_hi`, whose clock the feed search left 21 ps after its target:
  its feed swung between two tree levels 31 ps apart, one 0.1 ps outside
  the search's 10 ps window, until its eight rounds ran out, and the last
  round left it on the later level. This was not mended. In `shift` and `capture`
  that is 5.65 ps under release 1.2, 0.65 ps beyond the 5 ps that release
  1.3 allowed itself. The routed-design stage saw no end under 8.1 ps on
  the flow's extraction, so it did not pad that input. 78 hold buffers
  stand at memory inputs, where release 1.2 had none. The ring domain's
  200 ps of hold uncertainty carries 884 of the 1,702 hold buffers.
- 236 hold buffers pad the S1 bucket rows of shards 0 and 1 into their
  write-back bucket rows: the clock tree hangs each of those shards' S1
  and write-back gates below two children of the root buffer's net, so
  the derates of the unshared clock path come on top of the skew. The
  tree's split was not mended ([ring-gates-1](runs/ring-gates-1.rst)).
- `shift` and `capture` time the D pins of the scan flops; in `shift` no
  flop samples them. The 11 hold buffers on `u_config_cdc.dst_data` come
  from that path on the test clock.
- Synthesis warns that a change of `scan_mode` reaches the clocks of the
  ring domain's registers and the clock gates by two ways (through the
  ring clock's multiplexer), which may glitch. The integration notes
  (Test) hold `scan_mode` at 1 for the whole test and at 0 in use; no
  check covers a change of it while the clocks run.
- Routed wire grew 1.0% over release 1.0 (709,567 against 702,684 um in
  release 1.3) although the chains are shorter; the cause was not traced.
- Sign-off's RTL-to-netlist check rests 29 of its 38,412 compare points,
  bits of the hash unit's bucket select, on 20,000 random cycles rather
  than a proof.
- No capture pattern has been simulated (review row C1): with both resets
  inactive, the flops loaded from the SRAMs at the capture edge take read
  data that no flop state decides. `capture` times the stuck-at capture
  step at the test clock; at-speed capture is not part of the test plan.
- About half of the inserts of a key already present take an extra pass
  (interface description, Timing).
- The four-state simulation models the clock gate without timing and covers
  power-up only, not a reset applied during traffic.
- The bench's start-up check follows the RTL's handshake cycle for cycle,
  so a legitimate change of the start-up timing fails it. Evictions at E1
  and E2 of the core-reset run still depend on the random traffic.
- The layout tool's timing views leave the clock-to-output arcs without
  the OCV derates; `make handoff` scales them afterwards. The read-back's
  largest gap against the block's own timing is 12.5 ps of the 15 ps that
  it allows, and the top was routed but not extracted.
