# Phyllite-LRU

Phyllite-LRU is the LRU hash-table engine of a SmartNIC flow table. It
holds 4,096 entries with 128-bit keys in four shards, answers a lookup,
insert or delete every cycle at 1.0 GHz, and reports each entry that an
insert replaces on its own eviction port. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7) with 24 SRAM macros.

![Placed design](doc/images/layout.png)

The block is **not signed off**. The design is placed and globally routed;
clock tree, detailed routing and the full sign-off are still open (see
*Status*).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lookup latency | at most 10 cycles | 10 | bench `directed`, 7e41d32 |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9927 | bench `workload`, 7e41d32 |
| throughput with three shards | at least 0.95 ops/cycle | 0.9728 | bench `three_shards`, 7e41d32 |
| setup at SS, 5% OCV, placed | WNS at least -50 ps | +53.9 ps at global route | place-1, 0835cdf |
| global-route overflow | none | 8 gcell edges | place-1, 0835cdf |
| utilization | 56% | 55.5% placed | place-1, 0835cdf |
| SLVT cells | at most 32% | 0% | place-1, 0835cdf |
| instances | about 50,000 | 48,560 placed | place-1, 0835cdf |
| setup and hold at SS and FF, routed | met | not run | |
| static IR drop | at most 3% | not run | |
| shapes above M7, M6/M7 strap share | none, at most 25% | not run | |

Figures from runs are described in [runs/](runs/README.rst).

## Using it

The ports, status codes, registers and ordering rules are in
[doc/interface.rst](doc/interface.rst). How the block works, its
floorplan and clocking are in [doc/specification.rst](doc/specification.rst),
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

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
| `make groute` | global route with congestion maps |
| `make model` | the two Murphi models (outside CI, needs Debian's `rumur`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

Open items are listed in [signoff/pending](signoff/pending) with their
figures.
