Worst paths and timing exceptions of the re-stitched layout
===========================================================

This record gives the worst setup and hold paths of the layout whose scan
chains are stitched by clock tree, with a lock-up latch at each end of the
ring segment (`scan chains by clock tree <scan-1.rst>`_). The layout was
signed off by ``make signoff`` at commit bcec514 (signoff-3), which ran
``make timing-record`` on its own output after the sign-off run. The
target times the routed netlist and the extracted parasitics of that run
with each mode's SDC, in one OpenSTA session per mode and corner, with
propagated clocks and OCV. It also counts every endpoint that an exception
covers.

Agreement with the sign-off
---------------------------

Every worst slack of each path group, in both modes and at the three
corners, equals the sign-off's timing reports to 0.4 ps, except the
functional clk group at SS and TT:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - corner
     - sign-off (ps)
     - record (ps)
     - gap (ps)
   * - SS
     - +58.7
     - +60.5
     - 1.8
   * - TT
     - +180.1
     - +181.5
     - 1.4

Both are input port paths from ``rsp_ready``, whose input delay counts
from the register whose clock arrival is nearest the mean arrival of clk.
The SDC picks that register anew in each session. Under OpenROAD with
the layout database it leaves the memory macros out of the mean, but the
record's timer reads only the netlist and counts their 24 clock pins as
registers. At SS the mean then moves from 372.59 to 372.38 ps, and the
reference moves from ``g_shard[0].u_shard.u_queue.g_entry[0].entry_key[62]``
(late arrival 402.0 ps) to ``g_shard[1].u_shard.u_queue.count[1]``
(400.2 ps). The input data start 1.8 ps earlier, which is the whole gap. A
probe session at SS on the same netlist, parasitics and Liberty gave::

   probe: sinks 11291, macro clock pins among them 24, mean default 3.723823326337588e-10
   probe: reference with macros counted: g_shard[1].u_shard.u_queue.count[1]$_SDFF_PP0_/CLK
   probe: sinks 11267 without macros, mean default 3.725900331178444e-10
   probe: reference without macros: g_shard[0].u_shard.u_queue.g_entry[0].entry_key[62]$_DFF_P_/CLK

The written SDCs show a different reference register at TT and FF as well,
and in shift mode at all three corners, but the probe was run at SS only.
At FF and in shift mode the gaps stay within 0.4 ps. The sign-off figures
are the ones that count, so you should read the record's port paths as
about 2 ps optimistic until the record leaves the macros out as well.

Worst paths
-----------

Slack in ps, from the record. The sign-off column differs only where a gap
is given above. In shift mode the clock is clk at 10 ns, and both domains
run on it.

.. list-table::
   :header-rows: 1
   :widths: 8 7 8 50 9 9

   * - mode
     - corner
     - check
     - worst path (start to end)
     - record
     - sign-off
   * - func
     - SS
     - setup
     - port ``rsp_ready`` to ``g_shard[0].u_shard.u_rsp_fifo.count[2]/D``
     - +60.5
     - +58.7
   * - func
     - SS
     - hold
     - ``u_rsp_merge.rsp_status[0]`` to ``g_shard[1].u_shard.u_evict_fifo.g_entry[0].entry[11]/SI``
     - +20.4
     - +20.4
   * - func
     - TT
     - setup
     - port ``rsp_ready`` to ``g_shard[0].u_shard.u_hazard.rsp_credit[2]/D``
     - +181.5
     - +180.1
   * - func
     - TT
     - hold
     - as at SS
     - +13.3
     - +13.3
   * - func
     - FF
     - setup
     - port ``rsp_ready`` to ``g_shard[0].u_shard.u_hazard.rsp_credit[2]/D``
     - +243.8
     - +244.0
   * - func
     - FF
     - hold
     - port ``ring_in_data[14]`` to ``u_ring_node.ring_out_data[14]/D`` (ring_clk)
     - +3.5
     - +3.5
   * - shift
     - SS
     - setup
     - port ``rst_n`` to ``u_core_reset.meta/D`` (set_max_delay 1000)
     - +889.2
     - +889.2
   * - shift
     - SS
     - hold
     - as func SS
     - +20.4
     - +20.4
   * - shift
     - TT
     - setup
     - port ``rst_n`` to ``u_core_reset.meta/D``
     - +925.6
     - +925.6
   * - shift
     - TT
     - hold
     - as func TT
     - +13.3
     - +13.3
   * - shift
     - FF
     - setup
     - port ``rst_n`` to ``u_core_reset.meta/D``
     - +942.9
     - +942.9
   * - shift
     - FF
     - hold
     - ``g_shard[0].u_shard.u_evict_fifo.g_entry[0].entry[85]`` to ``g_entry[1].entry[85]/SI``
     - +5.0
     - +5.0

The worst functional setup path is now a port path at every corner. The
internal path that set +78.3 ps on the earlier layout is no longer the
worst. At SS the data of ``rsp_ready`` start 500 ps after the reference
clock arrival and pass 11 cells in 322.6 ps (the port buffer, three
inverters, an AO21, an OR2, another inverter, three full-adder stages of
the FIFO count and a NOR2). The capturing register's clock arrives at
350.5 ps, about 50 ps before the reference, and that early capture clock
costs most of the margin. Placing the count registers of the response and
eviction FIFOs on a later branch of the tree, or taking the increment out
of the full-adder chain, would gain the most. At TT and FF the same port
reaches ``u_hazard.rsp_credit[2]`` through a buffer, two full-adder stages,
an XOR2 and an AND2 after the same first seven cells. The port paths of
``evict_ready`` follow within 13 ps at SS.

The worst hold path at SS and TT is a scan link with no cell on it, from
an ungated merge register into an entry of shard 1's eviction FIFO. The
capturing register sits behind its entry's clock gate, whose branch
arrives 29 ps later than the launching one after pessimism removal, and
the hold time and 8 ps of uncertainty take the rest. SI hold checks stay
in force with ``scan_en`` at 0, so the functional mode shows the same
figure as shift. A hold buffer on that link would gain at least 30 ps. In
shift mode at FF the worst link (+5.0 ps) runs between two entries of
shard 0's eviction FIFO, each behind its own clock gate.

In shift mode setup is met by more than 880 ps, and the worst setup path
is the asynchronous core reset at its 1-ns bound.

Hold at FF in functional mode
-----------------------------

The +3.5 ps comes from the ring domain, where the hold uncertainty is the
specification's 200 ps. The path runs from ``ring_in_data[14]``, whose
minimum input delay is 0, through an HB1, an inverter, an OA222, a NAND2
and four HB4 hold buffers (36 ps each) to a ring output register. The
ring segment's scan links carry the same uncertainty and fill the rest of
the list. The key memories' write-data pins, which set +3.2 ps on the
earlier layout, are no longer among the twelve worst. The worst endpoints:

.. list-table::
   :header-rows: 1
   :widths: 60 12 10

   * - endpoint
     - clock
     - slack (ps)
   * - ``u_ring_node.ring_out_data[14]$_DFF_P_/D`` (from ``ring_in_data[14]``)
     - ring_clk
     - +3.5
   * - ``u_ring_node.seed[6]$_DFFE_PP_/SI``
     - ring_clk
     - +4.7
   * - ``u_counter_cdc.dst_data[31]$_DFFE_PP_/SI``
     - ring_clk
     - +4.8
   * - ``u_ring_node.ring_out_addr[11]$_DFF_P_/D`` (from ``ring_in_addr[11]``)
     - ring_clk
     - +4.9
   * - ``g_shard[0].u_shard.u_evict_fifo.g_entry[1].entry[85]$_DFF_P_/SI``
     - clk
     - +5.0
   * - ``u_ring_node.ring_out_data[19]$_DFF_P_/SI``
     - ring_clk
     - +5.1
   * - ``u_ring_node.ring_out_data[28]$_DFF_P_/D`` (from ``u_counter_cdc.dst_data[124]``)
     - ring_clk
     - +5.4
   * - ``g_shard[0].u_shard.u_evict_fifo.g_entry[1].entry[24]$_DFF_P_/SI``
     - clk
     - +5.4
   * - ``u_counter_cdc.dst_data[69]$_DFFE_PP_/SI``
     - ring_clk
     - +5.6
   * - ``g_shard[0].u_shard.u_evict_fifo.g_entry[1].entry[50]$_DFF_P_/SI``
     - clk
     - +5.7
   * - ``u_config_cdc.hold[24]$_DFFE_PP_/D``
     - ring_clk
     - +5.7
   * - ``g_shard[1].u_shard.u_evict_fifo.g_entry[1].entry[93]$_DFF_P_/SI``
     - clk
     - +5.8

The clk endpoints are the same links that set the shift-mode figure.
One more hold buffer on the ring input ports and the ring segment's
links, whose setup slack is over 3.4 ns, would gain about 30 ps each.

Excepted endpoints
------------------

The sign-off counts 438 excepted endpoints (``excepted_endpoints`` in its
report, 12 exceptions), and the record counts the same 438: every endpoint
that each path exception covers, once for each exception and mode. They
are 217 distinct endpoints in functional mode and 2 in shift mode. The
lists are the same at all three corners.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - exception
     - mode
     - endpoints
     - what it covers
   * - set_max_delay 1000 and set_false_path -hold, clk to ring_clk
     - func
     - 176 + 176
     - 172 ``u_counter_cdc.dst_data`` D pins, 3 synchronizer first stages
       (``u_counter_cdc.u_request_sync``, ``u_config_cdc.u_acknowledge_sync``,
       ``u_running_sync``) and 1 scan link
       (``u_counter_cdc.dst_data[96]/SI``, after lock-up latch
       ``scan_lockup_2_0``)
   * - set_max_delay 1000 and set_false_path -hold, ring_clk to clk
     - func
     - 39 + 39
     - 36 ``u_config_cdc.dst_data`` D pins, 2 synchronizer first stages
       (``u_config_cdc.u_request_sync``, ``u_counter_cdc.u_acknowledge_sync``)
       and 1 scan link (``g_shard[0].u_shard.wb_bucket_row[144]/SI``, after
       lock-up latch ``scan_lockup_2_1``)
   * - set_max_delay 1000 and set_false_path -hold from ``rst_n`` and
       ``ring_rst_n``
     - func
     - 2 + 2
     - ``u_core_reset.meta`` and ``u_ring_reset.meta``, unclocked at the port
   * - the same on the reset ports
     - shift
     - 2 + 2
     - the same two registers
   * - set_case_analysis on ``scan_mode`` and ``scan_en``
     - both
     - none counted
     - selects the mode (below)

The count fell from 1,090 on the earlier layout because the scan chains no
longer cross between the clock trees except at the two ends of the ring
segment. The old stitch had 164 scan links in each direction under the
two crossing exceptions, and each of the four commands covered them. Now
there is one link each way, so the count drops by 4 times 163, or 652. The 213
synchronizer and handshake endpoints and the 2 reset synchronizers are
the same as before.

Every D pin among them is a synchronizer's first stage or a handshake data
register, which loads only once the request has passed its synchronizer and
so samples a source that is held still. The two scan links carry data only
in shift mode, where both domains run on clk and the same pins are timed
with no exception. There each latch link has about 5 ns of hold slack,
half the shift period, in the sign-off of the scan-1 run. No exception covers an endpoint whose path starts and ends on
the same clock: the record reports 0 such endpoints in every mode and
corner, so no exception needs a proof or a testbench assertion.

The case analysis removes no endpoint from the count. In functional mode
``scan_mode`` at 0 selects ring_clk at ``u_ring_clock_mux``, and
``scan_en`` at 0 holds all 11,626 SE pins (11,574 scan registers and 52
clock gates). In shift mode both are 1.

The record's own check failed again on its spoiled copy, a hold cut
between two ring-domain registers added to the functional SDC::

   timing-record: INSIDE ONE CLOCK spoiled FF: set_false_path covers
     u_ring_node.ring_out_data[21]$_DFF_P_/D (ring_clk to ring_clk)
   timing-record FAIL: 1 excepted endpoints are inside one clock: each
     needs a proof or a testbench assertion

Not checked
-----------

The port-path gap above was traced at SS only. ``scan_en`` is held constant
in both modes and has no input delay, so the scan-enable tree and the step
from shift to capture are in no analysis. No capture mode (``scan_mode``
at 1, ``scan_en`` at 0) is timed. The record reads the sign-off's
extraction and does not extract anew. Recovery, removal and clock-gating
checks are enabled but do not set any of the worst figures. The sign-off
run itself ended in FAIL only in its record group, because the table of
recorded figures still held 1,090 excepted endpoints and the earlier
slacks. Those figures were recorded after the run, and no sign-off has
been run since.
