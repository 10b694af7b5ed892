Capture mode
============

Modes ``func`` and ``shift`` hold ``scan_en`` constant, at 0 and 1. Its
tree of buffers to the 11,574 scan flops and the 52 clock gates, and the
step of the stuck-at test from shift to capture and back, were therefore
never timed. Mode ``capture`` (``constraints/capture.sdc``) is the shift
mode's constraints with ``scan_en`` left free and timed on ``clk`` with the
scan ports' 3.0 ns budget. The sign-off configuration gives it the test
clock's limits (10 ns, 8 and 30 ps), the port budgets of ``shift`` and a
reset crossing entry of its own.

Run capture-1 is the tree stage, with the new capture-mode step, and a
whole sign-off of the resulting layout in the working build at f34b43b,
with eight threads, recorded into ``runs/signoff.csv``. The timing record
and the hold-buffer accounting ran on that sign-off's netlist and
parasitics.

First results
-------------

The capture-mode step after the tree (``flow/capture_hold.tcl``) found no
hold miss. At the tree's estimate the worst ``scan_en`` hold was +67.8 ps,
two buffers from the port, so the step added no cell::

   Capture hold: before the repair
   worst slack min 10.0
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_shard[1].u_shard.wb_key_row[151]$_DFF_P_
            67.8   slack (MET)
   [INFO RSZ-0033] No hold violations found.
   Capture hold: 0 cells added

The database that the tree stage hands on hashed the same as before, so
routing, the routed design's shift-mode stage and the final stage were not
run again. The layout is the one of release 1.1 (hold-5).

Sign-off passed with the third mode (``SIGNOFF PASS phyllite_lru: 28
passed``; record written, not compared). Capture's worst setup and hold are
those of ``shift``, since both modes time the same D and SI paths:

.. list-table::
   :header-rows: 1

   * - check
     - ``func``
     - ``shift``
     - ``capture``
   * - setup, SS
     - +86.2 ps
     - +889.2 ps
     - +889.2 ps
   * - hold, SS
     - +23.9 ps
     - +21.9 ps
     - +21.9 ps
   * - hold, FF
     - +3.9 ps
     - +6.0 ps
     - +6.0 ps
   * - port registers from the mean arrival, SS
     - 15.7 ps
     - 
     - 15.7 ps, all 11,574 through ``scan_en``

``make timing-record`` walked the enable tree from the port: 11,626 SE
pins at depth 2 to 13, reached through buffers alone, each an endpoint for
setup and hold on both edges. The worst paths:

.. list-table::
   :header-rows: 1

   * - check
     - edge
     - SS
     - TT
     - FF
     - pin, depth
   * - setup
     - rise
     - +5,505.6 ps
     - +5,998.7 ps
     - +6,267.8 ps
     - test enable of ``g_shard[2].u_shard.u_queue.g_entry[3].u_gate``, 13
   * - setup
     - fall
     - +5,627.8 ps
     - +6,035.0 ps
     - +6,270.4 ps
     - the same, 13
   * - hold
     - rise
     - +98.1 ps
     - +60.5 ps
     - +39.7 ps
     - SE of ``g_shard[1].u_shard.wb_key_row[151]``, 2
   * - hold
     - fall
     - +67.3 ps
     - +45.5 ps
     - +30.1 ps
     - the same, 2

Hold grows with depth, as expected (fall edge at FF)::

   timing-record: scan_en hold fall capture FF by depth (worst ps): 2: +30.1, 3: +61.5, 4: +82.3, ... 13: +287.3

The hold risk sits where it was expected, at the shallow branches near the
port, and the least of it is 30.1 ps at FF, so no repair was needed and the
worst ``scan_en`` paths are the same before and after the step. Setup has
more than 5.5 ns to spare at the deepest gate.

``make hold-buffers`` timed the three modes at FF and found the same 2,049
buffers in the same classes as release 1.1; no buffer is timed only in
``capture``.

Crossings
---------

With the reset entry for ``capture`` removed from a scratch copy of the
configuration, sign-off's crossings check failed on both resets, as review
row C2 predicted::

   FAIL  crossings    11 of 12 items passed, 61 s
           fail unlisted/capture: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.meta (clk), rst_n (asynchronous) to u_core_reset.meta (clk).

With the entry it passes in ``func`` and ``capture``. ``shift`` only
shifts the chains, and the crossing search leaves it out.

Other checks
------------

``signoff run --early`` on the placed design passed its constraint checks
in the three modes. A copy of the capture constraints that holds one clock
gate's test enable by case analysis
(``tests/cases/capture_enable_held.sdc``) fails the timing record::

   timing-record FAIL: setup of the rise edge of scan_en is timed at 11625 of 11626 SE pins

A first form of that copy cut the pin's hold check with a false path
instead, and failed earlier, on an exception inside one clock without a
proof.

The hand-off views of ``capture`` and their read-back were built on the
same layout. Their figures, and the table of release 1.1 against 1.2, are
in the record `release 1.2 <release-1.2.rst>`_.

Not checked
-----------

No capture pattern was simulated (review row C1): the flops loaded from the
SRAMs at the capture edge take read data that no flop state decides. The
routed design's shift-mode stage does not time ``capture``; its 8 ps
margin lies far below the 30.1 ps that ``scan_en`` keeps at FF.
