Start-up window of req_ready
============================

The mutant check of sign-off left mutant 90 alive. It drops the first
sample of the acknowledge from the load condition of the seed and enables
transfer, so the ring side starts a new transfer after one low sample of
the acknowledge where the design waits for two. A clean ring reset clears
both samples, so the mutant gives the same first ``req_ready`` as the
design when ``ring_rst_n`` is released last. It differs only after a core
reset shorter than a ring cycle that hides the second ring sample of an
acknowledge. The node then repeats the transfer two ring cycles early, and
the core starts 50 cycles later than the design after its sweep. The bench
checked no more than that ``req_ready`` rose after the sweep.

The bench now follows both resets, the transfer and the sweep, and fails
any start whose first ``req_ready`` is not at the edge that they give. A
new run (``+test=start``) releases ``ring_rst_n`` last, after the sweep,
at three points of the ring cycle. It holds a request at the port through
each release and checks that ``req_ready`` is first high at the sixth
``clk`` edge after G3, as the interface description's start-up section
derives. It then gives short core resets that hide ring sample 1, 2 or 3
of an acknowledge. The run is made at two phases of ``ring_clk`` against
``clk`` (``+ring_offset_ns=2.6`` and ``3.95``), and the ring-reset run
checks its own ring-last start at the third phase (3.3 ns).

Measured start after a ring-last release
----------------------------------------

Verilator, commit 6599405, ``+period_ns=1``. The time runs from the rise
of ``ring_rst_n`` to the first edge with ``req_ready`` high, at which the
held request was accepted.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - run
     - release after a ``ring_clk`` edge
     - ``clk`` edge after G3
     - time
   * - ``test=ring_reset``
     - 1.7 ns after a falling edge
     - 6
     - 28.5 ns
   * - ``test=start``, 2.6 ns
     - 0.4, 5.0, 9.6 ns
     - 6, 6, 6
     - 35.5, 30.9, 26.3 ns
   * - ``test=start``, 3.95 ns
     - 0.4, 5.0, 9.6 ns
     - 6, 6, 6
     - 35.1, 30.5, 26.0 ns

All lie in the window of 25 to 36 ns that the derivation gives. A copy of
the RTL whose transfer starts one ring cycle late fails both checks
(``test=start`` at 2.6 ns)::

   383.5 ns ERROR req_ready rose 10 cycles after the edge that the transfer of the seed and enables gives
   384.0 ns ERROR req_ready first high at clk edge 16 after G3, expected edge 6

Mutant 90 passes every ring-last start and fails at the core reset over
ring sample 2 in both start runs, and also in the ring-reset and
three-shard runs::

   2043.5 ns ERROR req_ready rose 50 cycles after the edge that the transfer of the seed and enables gives

Mutants
-------

``signoff run signoff/phyllite_lru.toml --only mutants -j 4``, before on
commit c1cc240 and after on 6599405. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - draw
     - caught
     - survived
     - proved equal
     - set aside
   * - all, before
     - 29
     - 1 (31)
     - 0
     - 2
   * - all, after
     - 29
     - 1 (31)
     - 0
     - 2
   * - control, before
     - 19
     - 1 (90)
     - 2
     - 1
   * - control, after
     - 20
     - 0
     - 2
     - 1

Mutant 31 sets bit 59 of the write data of shard 3's free-list store. The
free list writes only bits 0 to 39 of that macro and reads back bits 0 to
8, 10 to 18, 20 to 28 and 30 to 38, so no output can show it, and it stays
a survivor.

Not checked
-----------

The gate-level runs of sign-off were not made, since this build has no
netlist. The exact start edge relies on the simulation having no
metastability, which is true of every run that sign-off makes. In the
simulator every run passes except ``test=core_reset``, which also
fails without this change because no request happens to be accepted at E1
or E2 there. Verilator passes it.
