Phyllite-LRU integration notes
==============================

Phyllite-LRU is delivered as a hard block for the top level of the NIC. This
page says what you receive, how you connect it, and what the block assumes
of its surroundings. The ports and their behaviour are in
*Phyllite-LRU interface*.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the routed
database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``phyllite_lru.gds``
     - routed layout, M1 to M7, with fill, streamed with the kit's layer map
   * - ``phyllite_lru.lef``
     - abstract on the seven-layer stack, pins on M2 to M7, supply pins on
       the M7 straps
   * - ``phyllite_lru_{slow,typical,fast}.lib``
     - timing views, one per corner, each written in a session of its own
   * - ``phyllite_lru.v``
     - final netlist with scan chains
   * - ``phyllite_lru_{slow,typical,fast}.spef``
     - extracted parasitics
   * - ``phyllite_lru_func.sdc``, ``phyllite_lru_shift.sdc``
     - the block's constraints by mode

Supplies
--------

VDD and VSS are the block's M7 straps, which run north to south over the
whole block. Connect them from the bump layer above the block along their
length. The block's static drop is judged with the straps fed that way, and
its share of the 3% limit is its own drop from those pins.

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
