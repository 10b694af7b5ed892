Overflow-free routing, shift-mode hold and the frozen outline
=============================================================

Four changes took the routed design of commit 399c5ad (record
`route-1 <route-1.rst>`_) to one with no global-route overflow at either
global route and no timing miss in sign-off's slack group. Each was judged
with ``signoff run --only slack,electrical,clocks`` on the routed layout;
the whole sign-off of the result is in `signoff-1 <signoff-1.rst>`_.

Rows in the 12-um channels
--------------------------

The three M6 overflow edges of route-1 at the west edge of key store 1
(x = 64 um, y = 227 to 238 um) all carried nets from hold and slew buffers
at x = 62.5 um, in the key-store channel, to the low bucket macro's data
pins at x = 126 um::

   net8977: hold9139/Y @62.9,229.1 -> u_bucket_lo.u_ram/wd_in[7] @126.1,229.1
   net9057: hold9219/Y @62.6,238.5 -> u_bucket_lo.u_ram/wd_in[40] @126.1,238.6
   capacity:7 usage:8 on M6, bbox (63.84, 226.86) - (64.41, 227.43)

The 12-um channels in front of the bucket, free-list and recency pins had
no rows, since the tap step dropped row pieces under 14 um. The repair
buffers of those pins were legalized into the nearest free rows, 64 um
away across key store 1 and the high bucket macro. The channels now keep
their 10-um rows, with tap end cells, under a soft blockage like the
key-store channels, so only repair cells stand there.

Shift-mode hold
---------------

With the new placement the scan chains were stitched in a new order, and
sign-off failed shift mode at FF::

   hold/shift/FF: -0.003303 ns, g_shard[0].u_shard.u_queue.g_entry[0].entry_signature[8]/QN
     to u_ring_node.ring_out_data[0]/SI; 38 of 26562 endpoints miss

These scan links join the core domain to the ring domain. In the
functional mode they are crossings, so the flow's hold repair does not see
them; in shift mode both domains run on the scan clock. A new flow stage
between routing and the final step loads the filled routed database under
the shift constraints, pads the links that miss the 8-ps margin, routes
them and fills the rows again. On the last layout below it added 222 hold
buffers, and the worst shift-mode hold slack in the flow's own timing went
from -8.9 ps to +8.1 ps.

Port buffers and the M4 reserve
-------------------------------

Making the die 1.25:1 (below) gave a new placement, in which timing-driven
global placement had removed the input buffers of ``evict_ready`` and
``ring_rst_n``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: evict_ready

Placement repair now buffers every switching port that meets logic, at its
pin, and keeps the buffer from later repairs. The same placement left two
gcell edges in the logic band one track over M4's adjusted capacity at the
routing stage's global route (x = 164 and 192 um, y = 120 to 125 um), where
the router reported free tracks. Cell pins are on M1, so M4 needs a reserve
for pin access only at the macro channels: the global route now holds back
a fifth of M4 instead of a quarter.

Outline
-------

The core stays 310.014 by 247.86 um. The side rings grew from 2.16 to
2.592 um, so the die is 315.198 by 252.18 um, 1.25:1 (79,487 um2). Cells,
taps and macros fill 55.3% of the core after placement and about 56% when
routed.

Figures
-------

Sign-off's timing on each routed layout (slow corner SS for setup, FF for
hold, 5% OCV, the specification's uncertainty):

.. list-table::
   :header-rows: 1

   * - layout
     - overflow, placement / routing stage
     - setup SS
     - hold FF func
     - hold FF shift
     - electrical
   * - route-1 (399c5ad)
     - 2 / 3 edges
     - +57.5 ps
     - -5.8 ps
     - -5.8 ps
     - pass
   * - channel rows (d7130a1)
     - 0 / 0
     - +78.9 ps
     - met
     - -3.3 ps (38 ends)
     - pass
   * - with the shift-mode stage (e652610)
     - 0 / 0
     - +78.9 ps
     - +2.6 ps
     - +2.6 ps
     - pass
   * - 1.25:1 die
     - 0 / 2 edges on M4
     - +33.6 ps
     - +2.9 ps
     - +2.9 ps
     - evict_ready unbuffered
   * - port buffers, M4 reserve (2172490)
     - 0 / 0
     - +78.3 ps
     - +2.6 ps
     - +2.6 ps
     - pass

The routed design of the last row has 47,438 cells, of which 4,983 are hold
buffers, and 51 of those drive SRAM inputs directly (review row R11),
against 217 of 4,700 in route-1. The router reports no violation.
