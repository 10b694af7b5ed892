Scan chains by clock tree, with lock-up latches
===============================================

The routed design of commit ce5f180 stitches the scan chains by clock tree.
No scan link from the core tree to the ring tree is left without a lock-up
latch. The shift-mode hold stage now pads 8 links instead of 222. It was
judged with ``signoff run --only slack,electrical,clocks`` and
``--only structure,equiv,rtl,crossings`` on the routed layout.

Cause
-----

The chains were cut into eight strips of the die by x after global
placement and ran up and down each strip without regard to the clock. In
shift mode the ring domain's 308 flops are clocked through
``u_ring_clock_mux``, which hangs from a leaf of the core tree, so the ring
tree clocks later than the core tree. Each link from a core flop into a
ring flop was then a hold path with that extra insertion delay against it.
The old stitch crossed between the trees 326 times, on chains 1 and 2. The
floorplan check of this commit, run on the old placed design, reports::

   FAIL chain 1 passes from the core to the ring tree after g_shard\[0\].u_shard.wb_key_row\[119\]$_DFF_P_ with no lock-up latch
   FAIL chain 1 changes tree 158 times, so it enters the ring tree more than once
   FAIL chain 2 changes tree 168 times, so it enters the ring tree more than once

Fix
---

The stitch traces each scan flop's clock pin back through buffers and
clock gates to ``clk`` or to the output of the ring clock mux. All ring
flops go into one chain, the one whose strip held most of them (chain 2).
They form a single segment, ordered by nearest neighbour and spliced in
where it adds the least wire. The other chains keep their strips, and chain
2's strip is narrower by the 308 ring flops. A ``DLLx1_ASAP7_75t_R``, which
is transparent while its clock is low, sits at each end of the segment. It
is clocked from the launching flop's clock net and starts at that flop's
place. The latch holds the launched bit through the high phase, so the
later tree captures it half a shift period after launch. The chains keep
1447 or 1446 flops each and both their ends at the south edge. No chain
ends on a synchronizer's first stage, and no such stage feeds a latch.

The floorplan check and the scan shift simulation now follow the latches.
The simulation also fails a latch that changes its output while its clock
is high. A copy of the netlist with a high-transparent latch still shifts
every chain correctly, and only this probe fails it::

   scan-shift: lock-up latch scan_lockup_2_0 changed 724 of 724 times while its clock was high

Reports
-------

The flow's shift-mode hold stage, before and after its repair::

   ECO: shift-mode hold before the repair
   worst slack min 7.1
   [INFO RSZ-0032] Inserted 8 hold buffers.
   ECO: shift-mode hold after the repair
   worst slack min 8.1

Sign-off's shift-mode timing of the latch links at FF (ns)::

   hold   0.053391  scan_lockup_2_0/D  from g_shard[0].u_shard.wb_bucket_row[38]$_SDFF_PP0_/QN
   hold   0.208326  scan_lockup_2_1/D  from u_ring_node.ring_out_addr[10]$_DFF_P_/QN
   hold   4.999036  u_counter_cdc.dst_data[96]$_DFFE_PP_/SI  from scan_lockup_2_0/Q
   hold   5.004146  g_shard[0].u_shard.wb_bucket_row[144]$_SDFF_PP0_/SI  from scan_lockup_2_1/Q

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 stitch (2172490)
     - by clock tree (ce5f180)
   * - changes of tree in the chains
     - 326, no latch
     - 2, each with a latch
   * - shift hold before the shift stage, flow
     - -8.9 ps
     - +7.1 ps
   * - shift hold after the shift stage, flow
     - +8.1 ps
     - +8.1 ps
   * - hold buffers of the shift stage
     - 222
     - 8
   * - hold buffers of the tree, global route and routing stages
     - 3,644, 593, 524
     - 3,987, 459, 713
   * - hold buffers in all
     - 4,983
     - 5,167
   * - setup SS, func (sign-off)
     - +78.3 ps
     - +58.7 ps
   * - hold FF, func (sign-off)
     - +2.6 ps
     - +3.5 ps
   * - setup SS, shift (sign-off)
     - n/a
     - +889 ps
   * - hold FF, shift (sign-off)
     - +2.6 ps
     - +5.0 ps
   * - cells when routed
     - 47,438
     - 47,784

The first column gives the figures of the record of the overflow-free
routing, and the stage counts from the logs of that layout. In the new run
hold at SS is +20.4 ps in both modes. The worst setup path at SS runs
from ``rsp_ready`` to ``g_shard[0].u_shard.u_rsp_fifo.count[2]``. Both
global routes end without overflow, and the router reports no violation.
The electrical and clock groups pass.

The total of hold buffers rose by 184, although the shift stage pads 214
fewer links. The ring segment has 307 links from ring flop to ring flop.
In the functional mode these are timed on ``ring_clk``, whose hold
uncertainty is 200 ps. The hold check on SI stays in force with ``scan_en``
held at 0, so the tree stage pads them like functional paths (once the ring
ports were padded, its worst end was
``u_counter_cdc.u_request_sync.meta$_SDFF_PP0_/SI`` at -170.7 ps). In the routed netlist they carry 1,602 hold buffers, against 2,331 on the 11,257
core-to-core links. The old stitch had about half as many ring-to-ring
links, since it crossed to core flops so often.

Not run
-------

Sign-off was run only in the groups named above, not whole. The four-state
power-up simulation, the hand-off views, the static drop, the layout and
GDS checks and the three-shard workload were not run on this layout. The
setup slack at SS fell by 19.6 ps on a port path that the stitch does not
touch. It was not traced further.
