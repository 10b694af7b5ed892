# Phyllite-LRU

Phyllite-LRU is the LRU hash-table engine of a SmartNIC flow table. It
holds 4,096 entries with 128-bit keys in four shards, answers a lookup,
insert or delete every cycle at 1.0 GHz, and reports each entry that an
insert replaces on its own eviction port. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7) with 24 SRAM macros.

![Placed cells and macros with the pin edges](doc/images/layout.png)

The picture shows the 24 SRAM macros (key stores green, bucket rows yellow
and cyan, recency magenta, free lists cyan), the band of standard cells
between the two macro rows, and the pin groups on each edge.

**Release 1.0** is commit a18c3bd. On a clean checkout of it,
`make signoff` gave SIGNOFF PASS and every own check passed,
`signoff run signoff/phyllite_lru.toml --release` passed with nothing open,
and `make handoff` wrote the views and passed its read-back check (record
[release-1.0](runs/release-1.0.rst)).

## Targets and results

Figures from the release run, [release-1.0](runs/release-1.0.rst) at
commit a18c3bd, unless the row names another run. SRAM timing and power
rest on the macros' typical-only views and are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup at SS, 5% OCV | met in func and shift | func +58.7 ps, shift +889 ps | release-1.0 |
| hold at SS and FF | met in func and shift | SS +20.4 ps, FF +3.5 ps (func), +5.0 ps (shift) | release-1.0 |
| port registers from the mean clock arrival | 30 ps | 10.6 ps | release-1.0 |
| clock insertion delay, skew | reported | mean arrival 373 / 267 / 206 ps at SS / TT / FF, skew 31 ps | release-1.0 |
| lookup latency | at most 10 cycles | 10 | release-1.0, bench `directed` |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9917 | release-1.0, bench `workload` |
| throughput, one shard disabled | at least 0.95 ops/cycle | 0.9765 | release-1.0, bench `three_shards` |
| throughput, three-shard build | at least 0.95 ops/cycle | 0.9690 | release-1.0, `make workload-three-shards` |
| die outline, frozen | 79,480 to 79,490 um2 | 315.198 x 252.18 um, 79,487 um2 | release-1.0 |
| utilization (cells, taps, macros) | 56% | 56.03% | release-1.0, `make check-layout` |
| SLVT cells | at most 32% | 0% | release-1.0, `make check-layout` |
| static IR drop, straps fed along their length | at most 3% | 0.69% (4.8 mV) | release-1.0 |
| static IR drop, straps fed at their ends | reported (review row R9) | 61.8 mV (8.8%); the top level must feed along the straps | release-1.0, `make ir-end-fed` |
| shapes above M7 | none | none | release-1.0, `make check-gds` |
| M6 and M7 tracks under straps | at most 25% | 14.3%, 11.7% | release-1.0, `make check-layout` |
| DRC, LVS, router violations | none | 0, pass, 0 | release-1.0 |
| global-route overflow | none | 0 at placement and at routing | [scan-1](runs/scan-1.rst) (ce5f180) |
| instances | about 50,000 | 47,868 placed | release-1.0 |
| power under the sustained workload, TT | reported | 129.4 mW, of which 112.7 mW SRAM estimate | release-1.0 |
| coverage, mutants | 90%, bars | 100% lines and branches, 29 of 30 and 20 of 20 killed | release-1.0 |
| scan shift, eight chains | all flops | 11,574 flops in 8 chains of 1,446 to 1,447, two lock-up latches | release-1.0, `make scan-shift` on the routed netlist |
| power-up four-state simulation | no unknown control | pass, no unknown control or gated clock | release-1.0, `make xcheck` |
| excepted endpoints | each exception with a reason, none inside one clock | 438, none inside one clock | release-1.0, `make timing-record` |
| hand-off views read back at a top level | pass | pass in both modes at SS, TT and FF | release-1.0, `make handoff` |

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the recorded sign-off figures.

## RTL freeze

The RTL is frozen. The RTL files last changed in commit cf1a10b, and the
freeze is declared at the commit that adds this section. The die outline
is fixed with it:

| item | value |
|---|---|
| die | 315.198 x 252.18 um, 1.25:1, 79,487 um2 |
| core | 310.014 x 247.86 um, 76,840 um2 |
| fill of the core by cells, taps and macros | 56.01% when routed (56.03% in release 1.0) |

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
| `make final` | clock tree, routing, the shift-mode hold repair, fill and GDS |
| `make handoff` | the views for the top level (GDS, abstract, timing views by mode and corner, netlist, parasitics, constraints), then their read-back at a top level in OpenROAD |
| `make signoff` | the flow to GDS, the sign-off command, then the project's own checks (worst paths and excepted endpoints, utilization, SLVT and strap shares, layers above M7, power-up four-state simulation, three-shard workload, end-fed IR drop, scan shift through all eight chains of the routed netlist) |
| `make model` | the two Murphi models (outside CI, needs Debian's `rumur`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

Closed: every target of the specification is met on the release layout,
sign-off passes with nothing pending ([signoff/pending](signoff/pending) is
empty), and the hand-off views pass their read-back at a top level. Since
signoff-2 the scan chains are stitched by clock tree, with the ring domain's
308 flops as one segment of chain 2 and a lock-up latch at each change of
tree, so the shift-mode hold stage pads 8 links where it padded 222
([scan-1](runs/scan-1.rst)). The four-state power-up simulation uses a
clock-gate model that passes an unknown gated clock for an unknown enable.
The bench checks the first rise of `req_ready` after both resets against
the start-up window of the interface description and kills the mutant that
delayed the seed transfer. Every bench run gives the same log in Verilator
and in the team's four-state simulator.

Open, and seen but left alone:

- One mutant survives: it sets bit 59 of the write data of shard 3's
  free-list memory, a bit that the free list never writes or reads, so no
  output can show it.
- With the M7 straps fed only at their north and south ends, the static
  drop is 8.8% of the supply, so the top level must feed the straps along
  their length. OpenROAD's solver gives 39 mV for that case against the
  layout tool's 62 mV on the same inputs, and the cause within the solvers
  was not found ([ir-1](runs/ir-1.rst)).
- Hold at FF is thin: +3.5 ps in func, set by the ring outputs behind the
  200 ps hold uncertainty of `ring_clk`, and +5.0 ps in shift
  ([timing-2](runs/timing-2.rst)).
- The ring segment's scan links are timed in func on `ring_clk` with its
  200 ps hold uncertainty, so they carry about 1,600 hold buffers.
- Sign-off's RTL-to-netlist check rests 29 of its 38,412 compare points,
  bits of the hash unit's bucket select, on 20,000 random cycles rather
  than a proof.
- `scan_en` and `scan_mode` have no port buffers because both are constant
  in every mode, so the `scan_en` tree and the step from shift to capture
  are never timed, and there is no capture mode.
- About half of the inserts of a key already present take an extra pass
  (interface description, Timing).
- The four-state simulation models the clock gate without timing and covers
  power-up only, not a reset applied during traffic.
- The bench's start-up check follows the RTL's handshake cycle for cycle,
  so a legitimate change of the start-up timing fails it. Evictions at E1
  and E2 of the core-reset run still depend on the random traffic.
- The layout tool's timing views leave the clock-to-output arcs without
  the OCV derates; `make handoff` scales them afterwards. The read-back's
  largest gap against the block's own timing is 13.6 ps of the 15 ps that
  it allows, and the top was routed but not extracted.
