Hold buffers at their cause
===========================

Release 1.0 (a18c3bd) placed 5,167 hold buffers, 3,933 of them on scan
links. Five runs of the flow, each to GDS (THREADS=8, hold-5 THREADS=6),
took the count to 2,049 on the layout of hold-5, which release 1.1
carries. The classes below come from ``make hold-buffers``
(``scripts/hold_buffers.tcl`` and ``scripts/hold_buffers.py``) at FF on
sign-off's parasitics: for release 1.0 on its release run's folder with
its own constraints (``HOLD_SDC_DIR`` holding ``constraints/*.sdc`` of
a18c3bd), for hold-4 and hold-5 on sign-off runs of their layouts.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - change
     - hold buffers
     - result
   * - release 1.0
     - a18c3bd
     - 
     - 5,167
     - SIGNOFF PASS
   * - hold-1
     - working tree (not committed)
     - hold on SI cut in func (full cut); flow's clock gates edited; shift
       repair after the tree at 10 ps
     - 4,998
     - the shift repair padded 3,229 ends; not judged further
   * - hold-2
     - working tree (not committed)
     - as hold-1, and the chains reordered by clock leaf after the tree
     - 2,046
     - sign-off's constrained check failed: the full cut took the bound off
       the two links that cross the clocks through a lock-up latch
   * - hold-3
     - working tree (not committed)
     - as hold-2, with hold alone cut on SI
     - 2,037
     - constrained failed: the eight ``scan_in`` ports were timed for
       setup with their hold cut
   * - hold-4
     - 4ceb1cd, c5184e2
     - as hold-3, with hold cut from registers only
     - 2,045
     - slack, clocks, electrical, sdc, exceptions, constrained, crossings
       and structure pass; whole sign-off PASS in the working build; 14
       buffers left at SRAM inputs with 54 to 70 ps of slack
   * - hold-5
     - 1fcd4b1
     - as hold-4, and the hold buffers that the setup repair adds at
       placement, under ideal clocks, taken out
     - 2,049
     - slack, clocks, electrical, sdc, exceptions and constrained pass;
       the layout of release 1.1
   * - hold-6
     - working tree (not committed)
     - as hold-5, with the shift step after the tree confined to the scan
       links (hold cut there on the D pins of scan flops, the memory
       inputs and the outputs)
     - 2,055
     - slack group passes (setup +87.7 ps, hold at FF +3.0 / +7.0 ps);
       not taken, see What remains

Functional mode: SI timed where it is sampled
---------------------------------------------

The kit's ``SDFHx1`` carries three hold checks on SI: two under the
conditions (D * SE) and (!D * SE), and one with none (and the same on D). ``func`` holds ``scan_en`` at
0, so every scan flop captures D, but the unconditioned check stayed in
force, and the repairs padded every link like a data path. On the ring
segment that meant the 200 ps hold uncertainty of ``ring_clk``: its 307
links carried 1,602 buffers and, in shift mode, where they carry data,
still had 197 to 272 ps of slack.

``constraints/func.sdc`` now cuts hold from all registers to all SI pins.
Hold alone is cut, so that the SI setup checks keep the crossing bound of
the two links behind the lock-up latches, and only from registers, so that
the ``scan_in`` ports keep both checks, as sign-off requires of a clocked
port (hold-2 and hold-3 above). The timing record proves the premise: an
excepted endpoint inside one clock passes only where the case analysis
leaves it unselected. On the layout of hold-4 (``make timing-record`` on
its sign-off folder)::

   timing-record: proof func SS: set_false_path -hold covers 11564 endpoints inside one clock, each a scan flop's SI with SE held at 0, which this mode never samples
   timing-record: excepted endpoints func SS: 12000 over 7 exceptions, 11781 distinct, 0 inside one clock, 11564 more on unselected scan inputs

The exception's grouping gives ``by pin: SI 11566`` and no other pin: 11,564
inside one clock and the two latch links across the clocks. The copy
``tests/cases/si_cut_scan_en_free.sdc`` frees ``scan_en`` and fails::

   timing-record FAIL: 11564 excepted endpoints are inside one clock: each needs a proof or a testbench assertion

Sign-off lists the exception among those that need the project's proof
(``exceptions`` note, ``constraints/func.sdc:88``).

Shift mode in the flow
----------------------

The links then have to be padded in ``shift``. The flow's timer, with
``scan_en`` held at 1, disabled the first falling arc of every clock gate
and timed only 2,209 of the 11,574 SI pins (release 1.0 netlist, FF); the
other registers sit behind gates. ``flow/platform.py`` now writes the
sequential libraries with that arc's condition removed, as the timing
record's copies have it, and the flow then times all of them.
``flow/shift_hold.tcl`` repairs hold in ``shift`` after the tree step, before
global routing, with 10 ps of margin, and the stage on the routed design
keeps 8 ps.

Core links: the cause
---------------------

In release 1.0 the chains ran up and down strips of the die in order of y,
and only 3,297 of the 11,257 core-to-core links joined two flops on one
clock leaf. At FF a link on one leaf has about 21 ps of SI hold slack with
no buffer: the flop's clock to QN (36 to 39 ps) against its SI hold time
(6.6 to 8.1 ps) and the 8 ps uncertainty. A link between leaves adds the
skew of the two leaves and the 5% early and late derates of all the clock
path that the flops do not share, which the reconvergence credit does not
return. One unpadded link of release 1.0, ``u_counter_cdc.hold[60]`` to
``g_shard[0].u_shard.evictions[15]``, has clock paths that part after
``clkbuf_4_1_0_clk``, each with two more buffers to its own leaf: with the
derates its capture clock arrives 33.6 ps after its launch clock, the
reconvergence credit returns 22.1 ps of that, and the slack is 10.1 ps.

.. list-table::
   :header-rows: 1

   * - core links, shift, FF
     - release 1.0
     - hold-5
   * - links
     - 11,257
     - 11,257
   * - on one clock leaf
     - 3,297
     - 10,073
   * - padded links
     - 2,307
     - 294
   * - padded links on one leaf
     - 0
     - 0
   * - hold buffers on the links
     - 2,331
     - 294
   * - clock-pin skew, capture minus launch, p10 / p50 / p90 / max
     - -3.6 / 0.0 / 3.6 / 14.6 ps
     - -0.4 / 0.0 / 0.3 / 16.3 ps
   * - mean skew, padded links and the others
     - 3.0 and -0.8 ps
     - 2.2 and -0.1 ps
   * - SI hold slack of unpadded links on one leaf, mean (min)
     - 28.2 (14.5) ps
     - 26.5 (14.5) ps
   * - SI hold slack of unpadded links between leaves, mean (min)
     - 19.1 (5.0) ps
     - 21.9 (6.0) ps

No padded link lay on one leaf in either layout, and the padded links'
mean skew is only 3 ps, so the unshared clock path's variation set the
padding, with the skew on top. The SI hold time is the same on every
link; the wire was not examined link by link. The fix is at that cause: ``flow/scan_reorder.tcl`` runs
in the tree step, before timing repair. It keeps each chain's flops, its
lock-up latches and both ends of every run between latches, and reorders
the inside of each run so that the flops of one leaf follow each other: a
leaf's flops within 64 places of each other in the stitched order form a
group, groups keep the order of their mean place, and each is walked by
nearest neighbour. Links between leaves fell from 8,091 to 1,228, and the
chains shortened from 36.9 to 33.4 mm (tree step's log). On the ring
segment 263 of the 307 links now lie on one leaf, against 176.

The shift repair after the tree then padded 327 ends (hold-5), where it
padded 3,229 on the stitched order (hold-1), and the stage on the routed
design padded 3 (worst shift hold in the flow 7.5 ps before it, 8.3 ps
after).

Hold buffers by stage (the repairs' logs; later repairs remove a few):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - hold-1
     - hold-4
     - hold-5
   * - placement
     - 22
     - 22
     - 22
     - 22, then removed
   * - clock tree, func
     - 3,966
     - 1,615
     - 1,612
     - 1,620
   * - clock tree, shift
     - n/a
     - 3,229
     - 328
     - 327
   * - global routing
     - 459
     - 58
     - 56
     - 73
   * - detailed routing
     - 713
     - 35
     - 25
     - 26
   * - routed design, shift
     - 8
     - 40
     - 10
     - 3
   * - in the routed netlist
     - 5,167
     - 4,998
     - 2,045
     - 2,049

What remains
------------

Each buffer takes the class of the worst hold path through it in ``func``,
or in ``shift`` where ``func`` times none through it. ``make hold-buffers``
on the layout of hold-5::

    count  mode   class; worst hold path through one (slack ps, from, to)
     1075  func   register to register, ring_clk; 5.1 ps, u_counter_cdc.dst_data[33]$_DFFE_PP_/QN -> u_counter_cdc.dst_data[33]$_DFFE_PP_/D
      327  func   ring port input; 3.9 ps, ring_in_addr[15] -> u_ring_node.ring_out_addr[15]$_DFF_P_/D
      294  shift  scan link into the core tree; 7.4 ps, g_shard[1].u_shard.u_queue.g_entry[2].entry_key[4]$_DFF_P_/QN -> g_shard[1].u_shard.wb_evict_key[41]$_DFF_P_/SI
      198  func   ring port output; 7.5 ps, u_ring_node.ring_out_data[12]$_DFF_P_/QN -> ring_out_data[12]
      150  func   request port input; 10.3 ps, req_key[82] -> u_req_stage.spare_key[82]$_DFFE_PP_/D
        4  func   scan link into the core tree; 9.7 ps, scan_in[5] -> g_shard[3].u_shard.wb_bucket_row[179]$_SDFF_PP0_/SI
        1  func   register to register, clk; 20.8 ps, g_shard[1].u_shard.s1_bucket_row[148]$_DFF_P_/QN -> g_shard[1].u_shard.wb_bucket_row[148]$_SDFF_PP0_/D

No buffer is left untimed in both modes, and none on the ring tree's scan
links, the eviction or response ports, or a memory pin. Each class rests on
a hold check at FF that the specification sets, but for one buffer:

- The ring domain (1,600 buffers): ``ring_clk`` has 200 ps of hold
  uncertainty, so every path that ends on a ring register or port needs
  about 200 ps of delay, four or five delay cells. The worst is a
  register's own enable loop, QN back to D through its mux.
- Scan links (298): the 8 ps of ``shift``, on links that join two leaves
  (294) and on the links from ``scan_in`` (4); none of the links on one
  leaf is padded.
- Request inputs (150): the port's minimum input delay of 0 counts from
  the mean clock arrival, and a port register that clocks after the mean
  needs that much more delay on its input.
- One buffer, ``hold8636``, between two registers of ``clk`` has 20.8 ps
  at FF in both modes, on the path to the D pin of
  ``g_shard[1].u_shard.wb_bucket_row[148]``. Its name lies among those of
  the shift step after the tree, so that step placed it for the D pin's
  hold check in ``shift``, where no flop samples D: a check that is real in
  neither mode. The same step, with its 10 ps margin, placed 36 of the 150
  request-input buffers, on ends that the functional repair had left
  between 5 and 10 ps.

The worst slack of the ring, request and scan classes lies within 11 ps of
0, so those buffers are needed as placed.

hold-6 took the cause of ``hold8636`` away: the shift step after the tree
cut hold, in its own session only, on the D pins of scan flops, the memory
inputs and the outputs, so that it padded the scan links alone (291
buffers, where hold-5's step padded 327). Global routing's functional
repair then padded 104 ends where it had padded 73, detailed routing 34
where 26, and the routed shift stage 6 where 3: the request inputs that
the shift step had covered with its wider margin fell under the
functional margin on global-route parasitics instead. hold-6 ended with
2,055 buffers against 2,049, and it was not taken into release 1.1; the
one buffer for a D pin in ``shift`` stays on the release layout, listed. On hold-4 14 more buffers stood
at SRAM write-data inputs with 54 to 70 ps of slack: the setup repair after
placement had put them there under ideal clocks, before the tree clocked
the SRAMs ahead of the registers. hold-5 takes them out at placement, and
the tree step's repair, with the clocks propagated, padded no memory pin.

For release 1.0 the same script, with its own constraints, gives 2,333
buffers on core links and 1,426 on ring links, both classed by an SI hold
check in ``func``, 694 register to register on ``ring_clk``, 351 ring
inputs, 198 ring outputs, 138 request inputs, 21 memory inputs and 6
register to register on ``clk``. Of the 1,602 buffers on ring links, those
on a stretch that also reaches a D pin take that D path's class.

Margins
-------

Sign-off's slack group on the layout of hold-5: setup at SS in ``func``
+86.2 ps (release 1.0: +58.7), hold at FF +3.9 ps in ``func``, on
``ring_in_addr[15]`` to ``u_ring_node.ring_out_addr[15]`` (+3.5), and
+6.0 ps in ``shift``, on a scan link from ``u_core_reset.meta`` (+5.0).
hold-4 gave +81.7, +2.5 and +4.3 ps. The ring inputs are padded by the
routed stage against 8 ps of margin on the flow's own extraction, and
sign-off's reference register for the port budgets sits a few ps from the
flow's.

Not run
-------

hold-1, hold-2 and hold-3 were judged only as the table says; their
databases were not kept. The proof lines above come from the timing record
of hold-4; release 1.1 runs it again on hold-5's layout. The classes are
at FF only; a buffer whose worst path is at another corner is classed by
its FF path.
