Worst paths and timing exceptions of the signed-off layout
==========================================================

This record describes the earlier layout, whose scan chains ran by strips
of the die, and `timing-2 <timing-2.rst>`_ describes the current one.

This record gives the worst setup and hold paths of the layout signed off
in `signoff-2 <signoff-2.rst>`_ (commit 939bc62), in both modes and at the
three corners, and accounts for every endpoint that an exception covers.
``make timing-record`` produced the figures. It times the routed netlist
and the parasitics that the sign-off wrote (``layout/final.v`` and
``parasitics/CORNER.spef`` of its output folder) with each mode's SDC, in
one OpenSTA session per mode and corner, with propagated clocks and OCV.
For this run the sign-off folder of signoff-2 was given::

   make timing-record RECORD_SIGNOFF=<signoff-2 output folder>

Because the scan chains will be stitched again, run the target again on
the final sign-off and write the figures below afresh from its logs
(``build/checks/timing_record``).

Agreement with the sign-off
---------------------------

Each worst slack equals the sign-off's to 0.1 ps. The only gap is in the
shift-mode port paths of the clk group, which are far from critical: SS
+3276.5 against +3275.2 ps, FF +4451.2 against +4452.9 ps.

The first run did not agree in shift mode at FF: +6.6 ps against the
sign-off's +3.2 ps. Each of the kit's clock gates has two falling CLK to
GCLK arcs, one under ``(ENA) + (!ENA * SE)`` and one under
``(!ENA * !SE)``. With scan_en at 1 the timer disables the falling arc of
all 52 gates (52 more disabled edges than with the first condition
removed), and the hold checks on the D pins of the registers behind the
gates drop out of shift mode. The sign-off reads its own copy of the
sequential Liberty, in which the first arc has no condition. The target
makes the same edit on a copy in the build folder, and stops if the edit
changes nothing. The figures in functional mode were the same either way.

Worst paths
-----------

Slack in ps. In shift mode the clock is clk at 10 ns, and both domains run
on it.

.. list-table::
   :header-rows: 1
   :widths: 8 7 10 50 10

   * - mode
     - corner
     - check
     - worst path (start to end)
     - slack
   * - func
     - SS
     - setup
     - ``g_shard[2].u_shard.u_rsp_fifo.read_slot[0]`` to ``u_rsp_merge.rsp_handle[8]/D``
     - +78.3
   * - func
     - SS
     - hold
     - ``g_shard[2].u_shard.wb_tag[6]`` to ``u_rsp_fifo.g_entry[2].entry[6]/D``
     - +20.2
   * - func
     - TT
     - setup
     - port ``evict_ready`` to ``g_shard[2].u_shard.u_evict_fifo.count[1]/D``
     - +200.9
   * - func
     - TT
     - hold
     - ``g_shard[2].u_shard.wb_tag[1]`` to ``u_rsp_fifo.g_entry[1].entry[1]/D``
     - +13.0
   * - func
     - FF
     - setup
     - port ``rsp_ready`` to ``g_shard[0].u_shard.u_hazard.rsp_credit[2]/D``
     - +259.9
   * - func
     - FF
     - hold
     - ``u_counter_cdc.dst_data[117]`` to ``u_ring_node.ring_out_data[21]/D`` (ring_clk)
     - +2.6
   * - shift
     - SS
     - setup
     - port ``ring_rst_n`` to ``u_ring_reset.meta/D`` (set_max_delay 1000)
     - +833.3
   * - shift
     - SS
     - hold
     - as func SS
     - +20.2
   * - shift
     - TT
     - setup
     - port ``ring_rst_n`` to ``u_ring_reset.meta/D``
     - +877.1
   * - shift
     - TT
     - hold
     - as func TT
     - +13.0
   * - shift
     - FF
     - setup
     - port ``ring_rst_n`` to ``u_ring_reset.meta/D``
     - +903.7
   * - shift
     - FF
     - hold
     - ``g_shard[3].u_shard.wb_key_row[98]`` to ``u_key0.u_ram/wd_in[98]``
     - +3.2

The worst functional setup path at SS leaves the response FIFO's read
pointer of shard 2 and runs through 17 cells of the response merge, among
them an OR3x4 with a fanout of 26 (93 ps), to ``rsp_handle[8]``. The data
take 800 ps from the clock pin. The launch clock arrives 79 ps after the
capture clock (381 against 302 ps), because the launching register sits
one buffer deeper in the tree. Balancing those two branches, or splitting
the fanout of 26, would gain most of that. At TT and FF the worst setup
paths are port paths. Their data start 500 ps after the mean clock
arrival, and seven cells (a port buffer, an OA21, an inverter, an OR3, two
full-adder stages and an AND2) take 209 ps at TT to the FIFO counter.

The worst hold paths at SS and TT run from the write-back registers
through one inverter into the response FIFO. Both ends are behind
clock gates, and the capturing gate's branch is 81 ps later than the
launching one, which the hold check has to cover. Shift mode shows the
same paths, because the D pins stay timed with scan_en at 1. The worst
scan link (an SI pin) in shift mode is +20.3 ps at SS, +13.8 ps at TT and
+5.2 ps at FF.

In shift mode setup is met by more than 800 ps, and the worst setup path
is the asynchronous ring reset at its 1-ns bound.

Hold at FF in functional mode
-----------------------------

The +2.6 ps comes from the ring domain, where the hold uncertainty is the
specification's 200 ps. The path runs from the counter snapshot register to
a ring output register through an OA332, a NAND2 and four hold buffers
(three HB4 of 36 ps and an HB3 of 28 ps). The core domain's worst hold is at the
write ports of the key and bucket memories, whose hold time is 50 ps with
the 10% macro derate. Their clock comes from a dedicated feed buffer pair
22 ps after the launching register's clock. The worst endpoints:

.. list-table::
   :header-rows: 1
   :widths: 60 12 10

   * - endpoint
     - clock
     - slack (ps)
   * - ``u_ring_node.ring_out_data[21]$_DFF_P_/D``
     - ring_clk
     - +2.6
   * - ``g_shard[3].u_shard.u_key0.u_ram/wd_in[98]``
     - clk
     - +3.2
   * - ``g_shard[1].u_shard.u_bucket_hi.u_ram/wd_in[39]``
     - clk
     - +3.6
   * - ``g_shard[3].u_shard.u_key0.u_ram/wd_in[100]``
     - clk
     - +3.7
   * - ``g_shard[3].u_shard.u_key0.u_ram/wd_in[43]``
     - clk
     - +4.4
   * - ``g_shard[2].u_shard.u_key0.u_ram/wd_in[63]``
     - clk
     - +4.5
   * - ``u_ring_node.ring_out_data[28]$_DFF_P_/D``
     - ring_clk
     - +4.7
   * - ``g_shard[2].u_shard.u_key0.u_ram/wd_in[15]`` and ``wd_in[61]``
     - clk
     - +5.0
   * - ``u_counter_cdc.dst_data[161]$_DFFE_PP_/SI``
     - ring_clk
     - +5.1

The memory endpoints set the shift-mode figure of +3.2 ps too. One more
hold buffer on the ring output registers, whose setup slack is over 3 ns,
or on the few write-data nets of the key memories, where setup allows it,
would gain about 30 ps on each.

Excepted endpoints
------------------

The sign-off counts 1,090 excepted endpoints (``excepted_endpoints`` in its
report, 12 exceptions): every endpoint that each path exception covers,
counted once for each exception and mode. The record counts the same
1,090. Distinct, they are 543 endpoints in functional mode and 2 in shift
mode.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - exception
     - mode
     - endpoints
     - what it covers
   * - set_max_delay 1000 and set_false_path -hold, clk to ring_clk
     - func
     - 339 + 339
     - 172 ``u_counter_cdc.dst_data`` D pins, 3 synchronizer first stages
       (``u_counter_cdc.u_request_sync``, ``u_config_cdc.u_acknowledge_sync``,
       ``u_running_sync``) and 164 scan links (SI)
   * - set_max_delay 1000 and set_false_path -hold, ring_clk to clk
     - func
     - 202 + 202
     - 36 ``u_config_cdc.dst_data`` D pins, 2 synchronizer first stages
       (``u_config_cdc.u_request_sync``, ``u_counter_cdc.u_acknowledge_sync``)
       and 164 scan links (SI)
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

Every D pin among them is a synchronizer's first stage or a handshake data
register, which loads only once the request has passed its synchronizer and
so samples a source that is held still. The scan links carry data only in
shift mode, where both domains run on clk and the same pins are timed with
no exception. No exception covers an endpoint whose path starts and ends on
the same clock: the record reports 0 such endpoints in either mode, so no
exception needs a proof or a testbench assertion.

The case analysis removes no endpoint from the count. In functional mode
``scan_mode`` at 0 selects ring_clk at ``u_ring_clock_mux``, and
``scan_en`` at 0 holds all 11,626 SE pins (11,574 scan registers and 52
clock gates). In shift mode both are 1, and the ring registers run on clk
through the same mux.

The record's own check was seen to fail: with a hold cut between two
ring-domain registers added to the functional SDC, it reports the endpoint
and exits 1::

   timing-record: INSIDE ONE CLOCK spoiled FF: set_false_path covers
     u_ring_node.ring_out_data[21]$_DFF_P_/D (ring_clk to ring_clk)
   timing-record FAIL: 1 excepted endpoints are inside one clock: each
     needs a proof or a testbench assertion

Not checked
-----------

``scan_en`` is held constant in both modes and has no input delay, so its
own timing (the scan-enable tree and the step from shift to capture) is in
no analysis. No capture mode (``scan_mode`` at 1, ``scan_en`` at 0) is
timed. The record reads the sign-off's extraction and does not extract
anew. Recovery, removal and clock-gating checks are enabled but do not set
any of the worst figures.
