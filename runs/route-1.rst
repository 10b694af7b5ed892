First routed design
===================

The placement of commit 399c5ad went through clock tree, hold repair,
routing on M2 to M7, fill and GDS, and the whole sign-off ran on it
(``signoff run`` with every group, recorded in ``runs/signoff.csv``).

Global-route overflow on the placement came from logic placed in the
centre pockets beside the recency macros. Nets from there reach the
bucket and free-list pins only on M6 across the back of the column, and M6
overflowed at the column edge. The pockets lost their rows and got a
blockage, the low bucket and free-list macros now stand four M4 pitches
apart, and placement density fell from 0.62 to 0.50. Overflow fell from 8
gcell edges to 2 at the trial global route. The routing stage's own global
route, with the hold buffers in, still leaves 3 edges on M6 at the west
edge of key store 1 in the north row (x = 64 um, y = 227 to 238 um), which
detailed routing resolves with no violation. A trial that moved the hold
buffers of far macros out of the key-store channels left 4, so the cause
is not settled.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +57.5 ps
   * - setup slack, func, FF
     - +262 ps
   * - hold slack, func, SS
     - +23.3 ps
   * - hold slack, func, FF
     - -5.8 ps (2 ends)
   * - clock skew, latency at SS
     - 25.5 ps, 353 ps
   * - port register spread from the mean
     - 13.9 ps (limit 30)
   * - router violations, DRC, LVS
     - 0, 0, pass
   * - placed cells, hold buffers, at SRAM inputs
     - 48,258, 4,700, 217
   * - utilization
     - 55.9%
   * - static drop, power
     - 0.81% (5.7 mV), 129.4 mW
   * - SLVT cells, strap share M6 and M7
     - 0%, 14.3% and 11.7%

The sign-off report's only failures::

   hold/func/FF  -0.005812 ns, wb_bucket_row[24] to u_bucket_hi.u_ram/wd_in[24]; 2 of 26198 endpoints miss
   hold/shift/FF -0.005812 ns, the same path

Both ends are SRAM data inputs whose clock arrives late on a long macro
clock wire, which sign-off's extraction gives more delay than the flow's.
The fix is an ECO on the routed database that pads those two inputs.
