First placement
===============

The first placement of the full design reached global route with setup
met at the slow corner.

The floorplan follows the specification. Macros fill 292.6 um of the 310 um
core width, and the 17.4 um to spare widens both key-store channels to
28.7 um. The other pin channels are 12 um. Utilization is 55.5% of the core
(cells, taps and macros).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - placement, after repair
     - +66.1
     - 0
   * - global route
     - +53.9
     - 0

The worst paths after placement, in every shard alike::

   u_rsp_fifo.read_slot -> u_rsp_merge.rsp_tag          66.1
   u_bucket_hi.u_ram    -> s1_more_pass                 69.6
   u_key0.u_ram         -> u_free_list.count            71.5
   rsp_ready            -> u_rsp_fifo.count             79.7
   u_req_stage.head_key -> u_hash_unit.hash_select      82.6

Global route left 8 gcell edges over capacity, all horizontal, at the
corners of the centre pocket beside the recency macros and where the band
meets the macro rows. Hold is -169 ps with ideal clocks, from the ring
clock's 200 ps hold uncertainty and the scan links that stay timed in the
functional mode. Both are taken up in the next run.
