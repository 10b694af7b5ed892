Hand-off views read back at a top level
=======================================

``make handoff THREADS=4`` ran at commit a8337ae on the routed design that
the flow had built at commit c1cc240, from an empty ``build/handoff``. It wrote
the views and passed every check, and each of the six spoiled copies failed
the read-back with the line that the make target looks for. The whole
target took 2 min 30 s, of which the checks took 1 min 35 s. With nothing
changed it took 1 min 36 s, and touching the routed database rebuilt
nothing.

Timing views
------------

Each mode has a timing view at each corner, written in a session of its
own from the mode's constraints without their input drivers. The shift view
holds setup and hold checks on every ``scan_in`` bit and clock-to-output
arcs on every ``scan_out`` bit, on ``clk``. ``ring_clk`` has no arcs in it,
since the ring domain shifts on ``clk``.

The first read-back found the clock-to-output arcs of the layout tool's
views underated, while their setup and hold checks held the derates. At the
slow corner, against the block's own timing under the same constraints:

.. list-table::
   :header-rows: 1

   * - figure at the slow corner
     - view as written
     - view after derating
   * - clock-to-output, largest gap
     - -43 ps (``ring_out_data[23]``)
     - +5.5 ps
   * - minimum clock-to-output, largest gap
     - +43 ps (``ring_out_addr[1]``)
     - +5.9 ps
   * - input setup and hold, largest gap
     - 9.9 ps
     - 9.9 ps

The arcs are now scaled by the constraints' early and late derates after
each view is written. OpenROAD's own timing model of the same design gave
equal early and late clock-to-output and missed the input figures by 23 to
112 ps, so it was not used.

Read-back
---------

The top instantiates the block at (17.28, 17.28) um in a die of 349.758 by
286.74 um and connects each of its 447 port bits to a top port. OpenROAD
routed all 447 nets to the block's pins with no violation.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - signal pins
   * - west
     - M4
     - 148
   * - east
     - M4
     - 175
   * - north
     - M5
     - 104
   * - south
     - M5
     - 20

The obstructions cover the whole block on each layer from M1 to M7. VDD
and VSS are each 29 M7 straps that run north to south over the block. The
abstract, every timing view and the netlist have the same 447 ports with
the same directions.

Each port was timed from the clock edge at the block's pin, through the
view at the top and in the block's own flat timing with the mode's whole
constraints, input drivers included. The largest gap at any port, in
either direction:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - ``func``
     - 9.9 ps (``ring_in_data[9]``, hold)
     - 7.7 ps
     - 5.6 ps
   * - ``shift``
     - 6.1 ps
     - 5.4 ps
     - 4.3 ps

Most of the gap is the clock port's driver, which sees the pin's whole
capacitance at the top and a shielded RC network in the block, so every
figure moves by about 5 ps the same way. The check allows 15 ps, which was
set after this first measurement. It still fails the underated arcs and
the spoiled arc of 100 ps.

Under the specification's budgets, counted from the block's mean clock
arrival (330 ps for ``clk`` and 253 ps for ``ring_clk`` at the slow
corner, 238 and 182 at typical, 186 and 141 at fast), every port passed at
the top:

.. list-table::
   :header-rows: 1

   * - port
     - setup slow
     - hold slow
     - hold fast
   * - request
     - 170.1 (139.0)
     - 69.3 (47.1)
     - 24.9 (14.4)
   * - response
     - 129.3 (97.9)
     - 70.7 (46.0)
     - 28.8 (16.6)
   * - eviction
     - 113.3 (80.7)
     - 99.7 (77.5)
     - 46.3 (36.2)
   * - ring
     - 3109.1 (3088.9)
     - 226.0 (228.6)
     - 3.4 (8.0)
   * - scan, in ``shift``
     - 6587.2 (6578.0)
     - 42.8 (21.6)
     - 27.4 (15.9)

The figures are in ps, with the block's own slack under its constraints in
parentheses. The block counts each budget from its reference register's
derated arrival, the top from the underated mean, so the top reads 10 to
30 ps more on the core clock's ports.

Open
----

The top was routed but not extracted, so the top-level figures have no
wires between the ports and the block. The supply straps were checked in
the abstract alone, not against the GDS. At the slow corner the last sign-off
run of the slack group in the build, whose layout was not confirmed to be
this one, gave 176.7 ps of output setup slack at
``rsp_tag[1]`` and 121.9 ps of output hold at ``evict_key[74]``, where the
flow's own timing gives 124.6 and 80.3 ps. Its input figures agree within a
picosecond, so the two differ in how an output budget counts from the
reference register.
