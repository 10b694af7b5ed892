# Phyllite-LRU

Phyllite-LRU is the LRU hash-table engine of a SmartNIC flow table. It
holds 4,096 entries with 128-bit keys in four shards, answers a lookup,
insert or delete every cycle at 1.0 GHz, and reports each entry that an
insert replaces on its own eviction port. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7) with 24 SRAM macros.

![Routed layout, M5 to M7 and cells](doc/images/layout.png)

The block is **not signed off**. The whole sign-off has run on the routed
design and every check passes except hold at the fast corner, where two
SRAM data inputs miss by 5.8 ps (see *Status*).

## Targets and results

Figures from the whole sign-off run on the layout of commit 399c5ad
(record [route-1](runs/route-1.rst)), unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, func | met | +57.5 ps | route-1 |
| hold at SS and FF, func and shift | met | SS +23.3 ps, FF -5.8 ps (2 ends) | route-1 |
| port registers from the mean clock arrival | 30 ps | 13.9 ps | route-1 |
| lookup latency | at most 10 cycles | 10 | bench `directed` |
| sustained throughput, 80/15/5 | at least 0.95 ops/cycle | 0.9935 | bench `workload` |
| throughput with three shards | at least 0.95 ops/cycle | 0.968 | bench `three_shards` |
| utilization | 56% | 55.9% | route-1 |
| SLVT cells | at most 32% | 0% | route-1, `make check-layout` |
| static IR drop, straps fed along their length | at most 3% | 0.81% | route-1 |
| shapes above M7 | none | none | `make check-gds` |
| M6 and M7 tracks under straps | at most 25% | 14.3%, 11.7% | `make check-layout` |
| DRC, LVS, router violations | none | 0, pass, 0 | route-1 |
| global-route overflow | none | 3 gcell edges on M6 | route-1 |
| instances | about 50,000 | 48,258 placed | route-1 |
| coverage, mutants | 90%, bars | 100% lines and branches, 29 of 30 | route-1 |

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the recorded sign-off figures.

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
| `make final` | clock tree, routing, fill and GDS |
| `make signoff` | the flow to GDS, the sign-off command, then the project's own checks (utilization, SLVT and strap shares, layers above M7, power-up four-state simulation, scan shift through all eight chains) |
| `make model` | the two Murphi models (outside CI, needs Debian's `rumur`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
Make `build/` a link to a folder of your own if you want the results
kept elsewhere. Each stage is redone when the content of its inputs
changes, and `THREADS` (default 8) sets the thread count.

## Status

Open items are listed in [signoff/pending](signoff/pending) with their
figures: the two hold ends at FF, the static drop with end-fed straps for
the integration notes, and the scan shift of the routed netlist. The RTL is
not frozen yet, and the die outline is the one of this layout. Two mutants
survive the bench and are kept as listed weaknesses: a stuck stack bit in
the free list's sweep data, which is never read back, and a stuck
acknowledge in the seed transfer's load condition, which only delays a
transfer by a ring cycle. How the block is integrated is in
[doc/integration.rst](doc/integration.rst).
