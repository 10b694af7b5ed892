# Phyllite-LRU

Phyllite-LRU is the LRU hash-table engine of a SmartNIC flow table. It
holds 4,096 entries with 128-bit keys in four shards, answers a lookup,
insert or delete every cycle at 1.0 GHz, and reports each entry that an
insert replaces on its own eviction port. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7) with 24 SRAM macros.

![Routed layout, M5 to M7 and cells](doc/images/layout.png)

The block is **signed off**: `make signoff` on a clean checkout of commit
939bc62 rebuilt it from the RTL to GDS, the sign-off command gave SIGNOFF
PASS, and every own check passed (record [signoff-2](runs/signoff-2.rst)).

## Targets and results

Figures from `make signoff` on clean checkouts of commits 2172490 and
939bc62, which built the same layout (records [signoff-1](runs/signoff-1.rst)
and [signoff-2](runs/signoff-2.rst)), unless the row names another run.
SRAM timing and power rest on the macros' typical-only views and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, func | met | +78.3 ps | signoff-1 |
| hold at SS and FF, func and shift | met | SS +20.2 ps, FF +2.6 ps (func), +3.2 ps (shift) | signoff-1 |
| port registers from the mean clock arrival | 30 ps | 20.2 ps | signoff-1 |
| clock insertion delay, skew | reported | 333 / 241 / 188 ps at SS / TT / FF, skew 40 ps | signoff-1 |
| lookup latency | at most 10 cycles | 10 | bench `directed` |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9935 | bench `workload` |
| throughput, one shard disabled | at least 0.95 ops/cycle | 0.968 | bench `three_shards` |
| throughput, three-shard build | at least 0.95 ops/cycle | 0.9637 | `make workload-three-shards` |
| utilization (cells, taps, macros) | 56% | 56.01% | signoff-1, `make check-layout` |
| SLVT cells | at most 32% | 0% | `make check-layout` |
| static IR drop, straps fed along their length | at most 3% | 0.62% (4.4 mV) | signoff-1 |
| static IR drop, straps fed at their ends | reported (review row R9) | 62.1 mV (8.9%); the top level must feed along the straps | `make ir-end-fed` |
| shapes above M7 | none | none | `make check-gds` |
| M6 and M7 tracks under straps | at most 25% | 14.3%, 11.7% | `make check-layout` |
| DRC, LVS, router violations | none | 0, pass, 0 | signoff-1 |
| global-route overflow | none | 0 at placement and at routing | [route-2](runs/route-2.rst) |
| instances | about 50,000 | 47,522 placed | signoff-1 |
| coverage, mutants | 90%, bars | 100% lines and branches, 29 of 30 and 19 of 20 killed | signoff-1 |
| scan shift, eight chains | all flops | 11,574 flops in 8 chains of 1,446 to 1,447 | `make scan-shift` on the routed netlist |
| power-up four-state simulation | no unknown control or gated clock | pass | `make xcheck` |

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
| fill of the core by cells, taps and macros | 56.01% when routed |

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
| `make handoff` | the views for the top level: GDS, abstract, timing views by corner, netlist, parasitics, constraints |
| `make signoff` | the flow to GDS, the sign-off command, then the project's own checks (worst paths and excepted endpoints, utilization, SLVT and strap shares, layers above M7, power-up four-state simulation, three-shard workload, end-fed IR drop, scan shift through all eight chains of the routed netlist) |
| `make model` | the two Murphi models (outside CI, needs Debian's `rumur`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

The whole sign-off of signoff-1 failed only its `record` check, because
setup slack, wire length and the count of excepted endpoints had moved more
than 2% from the figures recorded for the earlier layout. They were
recorded again with `signoff run --record` on the same layout, and
signoff-2 passed. [signoff/pending](signoff/pending) is empty.

With the M7 straps fed only at their north and south ends, the static drop
is 8.9% of the supply, so the top level must connect the straps along their
length, as [doc/integration.rst](doc/integration.rst) says. The end-fed
figure rests on activity measured on the RTL workload and on the layout
tool's grid solver; OpenROAD's solver gave a lower figure for the same
case.

Two mutants survive the bench and are kept as listed weaknesses: a stuck
stack bit in the rows that the free list spills to its macro, which is
never read back, and a stuck acknowledge in the seed transfer's load
condition, which only delays a transfer by a ring cycle. The interface's
Timing section states that about half of the inserts of a key already
present take an extra pass. The four-state simulation models each clock
gate as the cell's latch and AND, without timing, and fails on an unknown
gated clock rather than showing what it does to the flops behind the gate.
It covers power-up with both resets held for six ring cycles, not a reset
applied during traffic. `scan_en` and `scan_mode` have no port buffers,
because both are constant in every mode (`scan_en` drives a tree of 473
buffers). Sign-off's RTL-to-netlist check rests 29 of its 38,411 compare
points, bits of the hash unit's bucket select, on 20,000 random cycles
rather than a proof. The hand-off views have not been read by a top-level
flow, and the shift mode has no timing view of its own.
