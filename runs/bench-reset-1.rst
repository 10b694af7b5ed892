Transfers at E1 and E2 in both simulators
=========================================

The core-reset run passed in Verilator and failed in the four-state
simulator, with no request accepted at E1 or E2 over its three resets::

   4238.0 ns ERROR no request, response or eviction transfer happened at E1 or E2
   BENCH FAIL

The two simulators ran different traffic from the first reset on (rst_n
fell at 782.6 ns in one and at 794.6 ns in the other). The drive and
sample timing toward the design was sound, with inputs driven at the
falling edge and ports sampled at the rising edge. The difference lay in
the bench itself, in four places.

* The request driver, the ready drivers and the test tasks all woke at the
  falling edge and drew from one random stream. The four-state simulator
  ran the request driver before the ready drivers, and Verilator ran them
  the other way round. The tasks also pushed requests and changed ready
  modes at that edge.
* A random key was built as a concatenation of four draws, and two calls
  took a draw in each of two arguments. Verilator evaluated the
  concatenation in the order 2, 3, 1, 4 and the other simulator from left
  to right.
* Verilator also evaluated a call in the unselected branch of a
  conditional operator, so one of the directed run's key searches drew
  from the stream in Verilator alone.
* Verilator 5.046 misses a clock edge in every process waiting for it when
  a delay of another process ends in the same time step. rst_n falling or
  rising at half a cycle, the ring release at 5.0 ns after a ring edge (and
  at 0.4 ns with the 2.6 ns offset), the release at 1.7 ns after a falling
  ring edge and the watchdog tick every 10 us all ended on a clock edge, and
  the drivers skipped that edge in Verilator.

Fix
---

The request and ready drivers now run in one process, which raises an
event once it has driven the inputs, and the test tasks step on that event
rather than on the falling edge. Draws are made one per statement and
outside conditional operators, and the frames of a forked ring branch are
queued before the fork. The delays now end off both clocks' edges: rst_n
moves at 0.45 and 0.55 of a cycle instead of 0.5, the ring releases are at
0.3, 5.1 and 9.6 ns, the ring-reset release at 1.8 ns, and the watchdog
ticks 0.25 ns off the edges. Held records are let go at the rising edge
before the fall, so that their ready is high at E1 whatever the fall point.

With these alone every run gave the same log in both simulators, and the
core-reset run took 4 requests at E1 and E2 in both. That still rested on
the random traffic, so a fourth round was added. It drains the block,
holds one lookup's response with ``rsp_ready`` low, queues lookups in three
shards and falls rst_n with ``rsp_ready`` raised for E1. With the block
idle, exactly two requests and one response must complete at E1 and E2,
and the third request is held through the reset and goes first after it.
The round checks these counts itself. The three earlier rounds and the
run's closing check are unchanged.

Results
-------

Commit a49d8f1, both simulators, every run of the bench, ``+period_ns=1``
in Verilator as sign-off runs it. All twelve logs are equal line for line
between the two simulators.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - four-state, before
     - four-state, after
     - Verilator, after
   * - ``test=core_reset``
     - FAIL
     - PASS
     - PASS
   * - the other eleven
     - PASS
     - PASS
     - PASS

Transfers at E1 and E2 in the core-reset run, summed over its resets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - simulator and commit
     - requests
     - responses
     - evictions
   * - four-state, 14800cb
     - 0
     - 3
     - 3
   * - Verilator, 14800cb
     - 4
     - 3
     - 3
   * - both, a49d8f1
     - 6
     - 5
     - 3

The new round in the run's log::

   4490.7 ns rst_n low
   4493.5 ns core reset reached E3, 2 requests dropped
   4763.5 ns core running, 266 cycles after reset release, seed ffffffff, shard enables f
   4773.0 ns transfers at E1 and E2 so far: 6 requests, 5 responses, 3 evictions

The starts after a ring-last release moved with the new release points and
stay inside the 25 to 36 ns window: 35.6, 30.8 and 26.3 ns at the 2.6 ns
offset, 35.2, 30.5 and 26.0 ns at 3.95 ns, and 28.4 ns in the ring-reset
run, each at the sixth ``clk`` edge after G3.

The copy from the test case *half-rate request port*, whose skid buffer
drops ``req_ready`` for a cycle after each transfer, fails the new round in
the four-state simulator and passes the closing check::

   5094.9 ns ERROR reset of the idle block took 1 requests and 1 responses at E1 and E2, expected 2 and 1
   5395.0 ns transfers at E1 and E2 so far: 3 requests, 2 responses, 2 evictions

Sign-off's bench and mutant groups on commit a49d8f1::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 35 s
   figures: bench_lookup_latency_cycles=10 bench_ops_per_cycle_three_shards=0.9765 bench_measure_start_ns=5831 bench_measure_end_ns=15832 bench_ops_per_cycle=0.9917
   PASS  mutants      2 of 2 items passed, 127 s

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - draw
     - caught
     - survived
     - proved equal
     - set aside
   * - all
     - 29
     - 1 (31)
     - 0
     - 2
   * - control
     - 20
     - 0
     - 2
     - 1

These equal the counts before the change. Mutant 31 is the known survivor
of the record *Start-up window of req_ready*.

Not checked
-----------

The bench's traffic changed, so the throughput figures changed with it:
0.9917 (from 0.9935) for the workload and 0.9765 (from 0.968) with one
shard disabled. Both stay above 0.95. The recorded sign-off figures and the
README still give those of signoff-2. Evictions at E1 and E2 still come
from the random traffic of the first and third rounds, which hold a
record at the port only when one is presented within 200 cycles. The four-state runs used the
memory models that the power-up check writes, and the spoiled copy was run
in the four-state simulator alone. No gate-level run was made.
