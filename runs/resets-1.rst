Resets between the clock domains
================================

Two faults lay in the transfers between the ring node and the core of
release 1.6, and so of release 1.5, both seen at the ports with four and
with three shards.

* The core could start while ``ring_rst_n`` was still low, on a seed and
  shard map that the node never held. ``reset_sync`` samples the pin for
  assertion as well as release, so after power-up the ring domain's
  registers run from their power-up values until the third ``ring_clk``
  edge. At those edges the configuration transfer could raise a request
  with an arbitrary holding register, and ``core_start`` takes the first
  transfer captured after the sweep. With the ring clock starting after the
  sweep, ``req_ready`` rose two to four ring cycles after the clock started,
  before G3, and some runs answered with handles of the wrong shard.
* After a ring reset the node showed a counter snapshot taken before it. The
  counter transfer keeps the core's request up and its holding register
  still until an acknowledge returns. The ring reset cleared the node's
  acknowledge and request synchronizer but not the core's request, so the
  node saw a rising request after the reset and captured the old snapshot.
  A read a few ring cycles after G3 returned 138 while the shard held 163
  to 202.

Fix
---

Each transfer's destination samples the source's reset pin through two
flops (``u_source_reset_sync``) and captures only while that sample is
high. A request seen while it is low is still acknowledged, so it is
dropped. The core so ignores what the ring domain raises before its reset
has reached its registers, and the node ignores what the core raises before
``rst_n`` reaches it. ``STATUS`` bit 0 takes the running bit only while the
counter transfer's sample of ``rst_n`` is high. The rise of ``ring_rst_n``
reaches the core only after the ring registers' reset when the pin is low
for three ``ring_clk`` edges with the clock running. The constraints bound
the pin's path to each sampler by 1 ns and not from below, so the core can
see the rise up to 1 ns before the ring does, and the interface asks for
four cycles. The comment on the pin's sample in ``rtl/cdc_handshake.sv``
gives the three edges without that skew.

The counter transfer's reset leaves its request synchronizer and
acknowledge at 1 (``ACKNOWLEDGE_IN_RESET``), as if a request had just been
acknowledged, so a request still up from before the ring reset is
acknowledged and dropped and the first snapshot captured after it was loaded
after it. The first version of the fix (commit ceceabe) set this on both
transfers. A core reset then raised the configuration transfer's
acknowledge and restarted the ring node's seven-cycle repeat from the
core's release, and five runs whose start-up model follows the documented
repeat failed::

   fail run/test=core_reset: BENCH FAIL, after: 1043.5 ns ERROR req_ready rose earlier than the transfer of the seed and enables allows
   fail run/test=ring: BENCH FAIL, after: 4413.5 ns ERROR req_ready rose 40 cycles after the edge that the transfer of the seed and enables gives

The configuration transfer needs no such reset, because the core takes
only the first transfer after its 256-cycle sweep, so commit 0eef767 keeps
its reset values at 0, and the five runs pass again.

Tests
-----

The bench's twelve runs stay, since the sign-off command takes at most
twelve, and the cases go into three of them. ``random +seed=1`` starts with
the ring clock stopped from power-up and started 600 to 2,600 cycles after
the core's sweep (case A), ``random +seed=2`` with both clocks running and
``ring_clk`` at 220 to 400 ns (case B). Both check that ``req_ready`` stays
low through G3 and rises at the sixth ``clk`` edge after it, and that the
answers follow the reset values of ``SEED`` and ``SHARD_EN``, before their
random traffic. ``ring_reset`` ends with a ring reset of 30 ring cycles in
traffic that fills one shard, with ``OCCUPANCY`` read in every ring cycle,
each read either 0 or a value that the shard held in the 16 ring cycles
before it. A bench run sees one power-up state, so ``make startup-states``
runs cases A and B from 48 random power-up states each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - RTL before the fix (6a57ba2)
     - RTL with the fix
   * - ``make startup-states``, case A
     - 19 of 48 starts fail
     - 0 of 48
   * - ``make startup-states``, case B
     - 14 of 48 starts fail
     - 0 of 48
   * - sign-off bench, ``random +seed=1``
     - fails (``req_ready`` before G3, then wrong handles)
     - passes
   * - sign-off bench, ``random +seed=2``
     - passes: the RTL run starts from zeros, where case B shows nothing
     - passes
   * - sign-off bench, ``ring_reset``
     - fails (``OCCUPANCY0`` read 137 while the shard held 163 to 193)
     - passes

From random power-up states the RTL's own assertions in ``sync_fifo``,
``hazard_unit`` and ``shard_queue`` fire at 1.0 ns, before the core reset
acts, in 26 of the 48 starts with and without the fix; ``make
startup-states`` lets the runs go on past them and does not judge them.

Layouts
-------

The RTL with the peek and the fix was laid out by the whole flow, from
synthesis, at eight threads. Four layouts were run; the figures are those
of the flow's final report (setup at SS and hold at FF in ``func``, in ps).

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 12 10 24

   * - layout
     - commit
     - setup
     - hold
     - hold buffers
     - cells
     - outcome
   * - 1, both transfers reset to 1
     - ceceabe
     - +115.8
     - +4.7
     - 1,338
     - 44,161
     - sign-off stopped: five start-up runs failed (above)
   * - 2, the configuration transfer reset to 0
     - 0eef767
     - +102.1
     - +7.3
     - 1,305
     - 45,220
     - sign-off stopped after the bench, crossings, equivalence, LVS and
       placement passed, since setup was short of +120
   * - 3, setup repair margin 120 ps
     - f4a74bd
     - +122.5
     - +7.8
     - 1,354
     - 45,525
     - sign-off stopped after the bench and crossings passed: 427 of the
       447 signal pins had moved, by up to 27.4 um
   * - 4, pins at release 1.5's places
     - b41ac8e
     - +127.5
     - +8.5
     - 1,402
     - 45,772
     - the release layout

Layout 2's worst path was shard 0's extra-pass decision, from
``u_free_list.size[1][0]`` to ``s1_more_pass``, 22 cells deep, which a
setup repair margin of 90 ps left alone. Release 1.5's layout had +124.1 ps
at the same stage, and sign-off read it 6.6 ps higher, so the margin is now
120 ps. The pin placer places the pins from the cell placement, so a new
layout moved them within their edge ranges, which would make the top level
rework its wiring to the block. A hook now puts every signal pin back at
release 1.5's place once the placement without pins is done, from a list
that ``flow/pins_from_def.py`` writes from release 1.5's routed DEF; a clean
checkout of 014ecc5 rebuilt that DEF (MD5 4466806f) for it.
