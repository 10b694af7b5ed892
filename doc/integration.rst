Phyllite-LRU integration notes
==============================

Phyllite-LRU is delivered as a hard block for the top level of the NIC. This
page says what you receive, how you connect it, and what the block assumes
of its surroundings. The ports and their behaviour are in
*Phyllite-LRU interface*.

Views
-----

``make handoff`` runs the flow through its final stage and writes the views
into ``build/handoff/`` from the routed database. It then checks that each
view exists and holds data, that the abstract names no layer above M7 and
has the VDD and VSS pins, that each timing view has every port of the
netlist, and that the clock-to-output times fall from the slow view to the
fast one. To take the views from another routed design, such as a
saved copy of the results, set ``HANDOFF_RESULTS`` to its folder, which must
hold ``6_final.odb``, ``6_final.gds`` and ``6_final.v``. The final stage
then does not run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``phyllite_lru.gds``
     - routed layout of the final stage, M1 to M7 with filler cells. The 24
       SRAM macros are empty cells in it, because the kit's memories have
       no layout.
   * - ``phyllite_lru.lef``
     - abstract of the block, 315.198 by 252.18 um. The signal pins lie on
       M4 at the east and west edges and on M5 at the north and south
       edges. VDD and VSS are pins on the 30 M7 straps of each. Every layer
       from M1 to M7 is an obstruction over the whole block, so the top
       routes across it on M8 and above only.
   * - ``phyllite_lru_slow.lib``, ``phyllite_lru_typical.lib``,
       ``phyllite_lru_fast.lib``
     - timing views in the functional mode, each written in a session of
       its own corner, with the clocks propagated and the extracted
       parasitics
   * - ``phyllite_lru.v``
     - final netlist with the scan chains, without filler and tap cells
   * - ``phyllite_lru.spef``
     - extracted parasitics. The kit has a single set of RC rules, so this
       one file serves every corner.
   * - ``phyllite_lru_func.sdc``, ``phyllite_lru_shift.sdc``
     - the block's constraints by mode, resolved on the routed clock tree.
       The port budgets count from a register nearest the mean clock
       arrival at all three corners, named by ``-reference_pin``, so the
       files can be read on their own.

The corners are those of the kit's cell libraries. The SRAM macros have a
typical view only, which is used at every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - corner
     - cell libraries
     - voltage
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The timing views are written from the functional constraints without their
input drivers, so that your own drivers set the slews at the ports. They
already hold the block's on-chip variation derates, so you must not derate
the ``phyllite_lru`` cell again at the top. ``scan_mode`` and ``scan_en``
are held at 0 in them and have no arcs. Time the shift mode with the netlist,
the parasitics and ``phyllite_lru_shift.sdc``.

Supplies
--------

VDD and VSS are the block's M7 straps, which run north to south over the
whole block. Connect them from the bump layer above the block along their
length. The block's static drop is judged with the straps fed that way, and
its share of the 3% limit is its own drop from those pins.

Feeding the straps only where they meet the block's north and south edges
is not enough. ``make ir-end-fed`` solves the grid both ways at the
typical corner under the sustained workload, with the SRAMs at the power
that the specification gives them:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - both ends of each strap (58 sources a rail)
     - 62.1 mV, 8.9%
     - 62.0 mV, 8.9%
   * - along each strap every 10.8 um (696 sources a rail)
     - 5.9 mV, 0.84%
     - 5.8 mV, 0.83%

The worst point of the end-fed grid lies in the logic band near the west
edge, about 60 um in from it, where the straps are longest from both ends.
The figures come from the layout tool's grid solver, with the activity that
``make ir-activity`` measures on the RTL workload. OpenROAD's solver gave
38 mV for the end-fed case on the same layout, with an earlier activity
table, and agreed on the other case. The sign-off's own analysis, fed
along the straps, gives 4.4 mV (0.62%).

Clocks and resets
-----------------

``clk`` enters at the south edge and ``ring_clk`` at the north edge. The
port budgets count from the mean clock arrival at the block's registers,
so you can treat the block's insertion delay as part of your own clock
tree's balance.

``rst_n`` must stay low for at least four ``clk`` cycles with the clock
running. ``ring_clk`` must run and ``ring_rst_n`` must be high for the core
to leave its reset, because the core takes the seed and shard enables from
the ring node when it starts. The ring clock must stay at most a tenth of
the core clock.

Test
----

In mode ``shift`` hold ``scan_mode`` and ``scan_en`` at 1 and run ``clk``
at 10 ns. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and
are balanced to within one flop. Every flop of the block is on a chain,
the ring domain's too, since ``scan_mode`` puts it on ``clk``.
