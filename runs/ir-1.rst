End-fed drop from two grid solvers
==================================

``make ir-end-fed`` solves the routed grid of commit 939bc62 (the layout of
record `signoff-2 <signoff-2.rst>`_) with the M7 straps fed at their north
and south ends, and along their length for comparison. The layout tool's
solver gave 62.1 mV at the ends. An earlier run of OpenROAD's solver, with
an older activity table, had given about 38 mV. The same script
(``scripts/ir_end_fed.tcl``, which reads only OpenROAD's commands) was run
again in OpenROAD on the routed DEF with the current activity, to see
whether the activity or the solver made the difference.

Same inputs, two solvers
------------------------

Both runs read the same layer and via resistances (the platform's
``setRC.tcl``, since the technology LEF has none), the same sources, the
same activity and the same macro power (40.52 mW, 20 macros active). The
cells drew 18.8 mW in OpenROAD and 19.4 mW in the layout tool, whose wire
estimate differs slightly. ::

   layout tool  VDD end-fed: 58 sources, worst drop 62.07 mV, 8.87% of 0.70 V, at _65140_ (M1 VDD, 57.46 um, 126.63 um)
   OpenROAD     VDD end-fed: 58 sources, worst drop 39.00 mV, 5.57% of 0.70 V, at FILLER_459_1052 (M1 VDD, 59.99 um, 126.09 um)
   layout tool  VDD fed along: 696 sources, worst drop 5.90 mV, 0.84% of 0.70 V
   OpenROAD     VDD fed along: 696 sources, worst drop 5.59 mV, 0.80% of 0.70 V

The activity was therefore not the cause. The solvers agree within 6% when
the straps are fed along their length and the current only runs down the
via stacks, and differ by a factor of 1.6 when it must also run 124 um
along the grid.

Weight of the M5 straps
-----------------------

North to south, current can run in the M7 straps (0.544 um, 10.8 um pitch)
and in the M5 straps (0.12 um, two of each rail in 10.8 um). Each solver was
run once more with M5's resistance a hundred times the platform's value,
which leaves M7 as the only long vertical path:

.. list-table::
   :header-rows: 1

   * - grid
     - feed
     - layout tool, VDD
     - OpenROAD, VDD
   * - as built
     - ends
     - 62.07 mV
     - 39.00 mV
   * - as built
     - along
     - 5.90 mV
     - 5.59 mV
   * - M5 x 100
     - ends
     - 132.22 mV
     - 112.46 mV
   * - M5 x 100
     - along
     - 128.36 mV
     - 52.62 mV
   * - M7 x 100
     - ends
     - not run
     - 491.91 mV

With M5 resistive, both solvers put the worst end-fed drop near 112 to
132 mV, so they treat the M7 straps alike. They differ in how much the M5
straps and what lies under them carry. Fed along the straps with M5
resistive, the layout tool's worst point moves to the clock buffers beside
the north SRAM row (128 mV), while OpenROAD's stays in the logic band
(53 mV), so the two also connect the macro rows' M5 straps to the rails and
macro pins below them differently. Which of the two is closer to the
extracted grid was not found: neither solver's model of a via stack or of
the macros' M4 supply pins was read.

Outcome
-------

The difference between the two end-fed figures is narrowed to the lateral
conduction below M7 but not explained. The integration notes give the
layout tool's higher figure for the top level's budget and name the other.
The sign-off's own analysis, fed along the straps, stays the block's
judged drop (4.4 mV, 0.62%).

Not run: the M7 x 100 case in the layout tool, and any solver with the
straps fed from a modelled bump array.
