Runs
====

Each row is a run of the flow on the full design, with its figures at the
last stage that it reached. Slack is at the slow corner with 5% OCV and
the specification's uncertainty, in ps. Area is the standard-cell area
without macros, taps included. A record follows for each run that decided
something.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 8 8 8 9 8 10 9

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 0835cdf
     - synthesis
     - -26 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,444
     - `first synthesis <synth-1.rst>`_
   * - place-1
     - 0835cdf
     - global route
     - +53.9
     - 0
     - -169 (ideal clocks)
     - 8 edges
     - not run
     - 7,478
     - `first placement <place-1.rst>`_
   * - place-2
     - 399c5ad
     - global route
     - +58.0
     - 0
     - n/a
     - 2 edges
     - not run
     - 7,488
     - `first routed design <route-1.rst>`_
   * - route-1
     - 399c5ad
     - GDS, whole sign-off
     - +57.5
     - 0
     - -5.8 (FF, 2 ends)
     - 3 edges (routing stage)
     - 0
     - 7,827
     - `first routed design <route-1.rst>`_
   * - place-3
     - d7130a1
     - global route
     - +46.2
     - 0
     - n/a
     - 0 edges
     - not run
     - n/a
     - `overflow-free routing <route-2.rst>`_
   * - route-2
     - e652610
     - GDS, timing groups of sign-off
     - +78.9
     - 0
     - +2.6 (FF)
     - 0 edges (both global routes)
     - 0
     - n/a
     - `overflow-free routing <route-2.rst>`_
   * - signoff-1
     - 2172490
     - GDS, whole sign-off from a clean checkout
     - +78.3
     - 0
     - +2.6 (FF)
     - 0 edges (both global routes)
     - 0
     - 7,799 (without taps)
     - `whole sign-off <signoff-1.rst>`_
   * - signoff-2
     - 939bc62
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +78.3
     - 0
     - +2.6 (FF)
     - 0 edges (both global routes)
     - 0
     - 7,799 (without taps)
     - `signed off <signoff-2.rst>`_
   * - scan-1
     - ce5f180
     - GDS, logic and timing groups of sign-off
     - +58.7
     - 0
     - +3.5 (FF)
     - 0 edges (both global routes)
     - 0
     - n/a
     - `scan chains by clock tree <scan-1.rst>`_
   * - signoff-3
     - bcec514
     - GDS, whole sign-off in the working build, then recorded again
     - +58.7
     - 0
     - +3.5 (FF)
     - 0 edges (both global routes)
     - 0
     - 7,815 (without taps)
     - `scan chains signed off <signoff-3.rst>`_
   * - release-1.0
     - a18c3bd
     - GDS, whole sign-off, release run and hand-off from a clean checkout
     - +58.7
     - 0
     - +3.5 (FF)
     - 0 edges (both global routes)
     - 0
     - 7,815 (without taps)
     - `release 1.0 <release-1.0.rst>`_
   * - hold-4
     - c5184e2
     - GDS, whole sign-off in the working build
     - +81.7
     - 0
     - +2.5 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,552 (without taps)
     - `hold buffers at their cause <hold-1.rst>`_
   * - hold-5
     - 1fcd4b1
     - GDS, whole sign-off in a second working build
     - +86.2
     - 0
     - +3.9 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,551 (without taps)
     - `hold buffers at their cause <hold-1.rst>`_
   * - hold-6
     - not committed (1fcd4b1 and a change to the shift step)
     - GDS, timing groups of sign-off
     - +87.7
     - 0
     - +3.0 (FF)
     - not read
     - not run
     - n/a
     - `hold buffers at their cause <hold-1.rst>`_
   * - release-1.1
     - 4b9c98a
     - GDS, whole sign-off, release run, hand-off and models from a clean checkout
     - +86.2
     - 0
     - +3.9 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,551 (without taps)
     - `release 1.1 <release-1.1.rst>`_
   * - capture-1
     - f34b43b
     - tree stage with the capture-mode step (no cell added, layout of
       hold-5 unchanged), whole sign-off in three modes
     - +86.2
     - 0
     - +3.9 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,551 (without taps)
     - `capture mode <capture-1.rst>`_
   * - release-1.2
     - 61c30dd
     - GDS, whole sign-off in three modes, release run, hand-off and models from a clean checkout
     - +86.2
     - 0
     - +3.9 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,551 (without taps)
     - `release 1.2 <release-1.2.rst>`_
   * - ring-gates-1, layout 1
     - 7086cba and the first ring reset padding (not committed)
     - GDS, slack and electrical groups of sign-off
     - +59.1
     - 0
     - +2.9 (FF)
     - 0 edges (routing stage)
     - not run
     - n/a
     - `clock gates on the ring domain's held registers <ring-gates-1.rst>`_
   * - ring-gates-1, layout 2
     - as layout 1, SRAM feeds one level higher (not committed)
     - GDS, slack and electrical groups of sign-off
     - +61.5
     - 0
     - +0.4 (FF, capture)
     - 0 edges (routing stage)
     - not run
     - n/a
     - `clock gates on the ring domain's held registers <ring-gates-1.rst>`_
   * - ring-gates-1, layout 3
     - 3ac64b9, 8995c3b
     - GDS, whole sign-off in three modes (working build, placement repaired with a margin of 0)
     - +129.6
     - 0
     - +4.2 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,454 (without taps)
     - `clock gates on the ring domain's held registers <ring-gates-1.rst>`_
   * - ring-gates-1, layout 5
     - c394cb5
     - GDS, whole sign-off in three modes (working build, placement repaired with a margin of 0)
     - +128.3
     - 0
     - +3.6 (FF)
     - 0 edges (routing stage)
     - 0
     - 7,439 (without taps)
     - `clock gates on the ring domain's held registers <ring-gates-1.rst>`_
   * - release-1.3
     - fe065ad
     - GDS, whole sign-off in three modes, release run, hand-off and models from a clean checkout
     - +124.9
     - 0
     - +0.35 (FF)
     - 0 edges short of tracks; 1 edge one track over the adjusted capacity (routing stage)
     - 0
     - 7,435 (without taps)
     - `release 1.3 <release-1.3.rst>`_
   * - clock-tree-1, layout 7
     - working tree on 1dde431
     - GDS, whole sign-off in three modes (working build)
     - +133.0
     - 0
     - +5.34 (FF)
     - 0 edges short of tracks (routing stage)
     - 0
     - 7,373 (without taps)
     - `core clock tree by shard <clock-tree-1.rst>`_
   * - clock-tree-1, layout 8
     - working tree, build inputs as d08e7b8
     - GDS, whole sign-off in three modes (working build)
     - +133.0
     - 0
     - +6.87 (FF)
     - 0 edges short of tracks (routing stage)
     - 0
     - 7,373 (without taps)
     - `core clock tree by shard <clock-tree-1.rst>`_
   * - release-1.4
     - d08e7b8
     - GDS, whole sign-off in three modes, release run, hand-off and models from a clean checkout
     - +133.0
     - 0
     - +6.87 (FF)
     - 0 edges short of tracks; 1 edge one track over the adjusted capacity (routing stage)
     - 0
     - 7,373 (without taps)
     - `release 1.4 <release-1.4.rst>`_
   * - spares-1, layout 1
     - 4399194
     - GDS, whole sign-off in three modes (working build): fails ``record`` on the cell area; 386 hold buffers between ``ring_clk`` registers
     - +130.7
     - 0
     - +6.79 (FF)
     - 0 edges short of tracks (routing stage)
     - 0
     - 7,537 (without taps, spares included)
     - `spare cells <spares-1.rst>`_
   * - spares-1, layout 2
     - 8d43137
     - GDS, whole sign-off in three modes (working build)
     - +130.7
     - 0
     - +6.79 (FF)
     - 0 edges short of tracks (routing stage)
     - 0
     - 7,536 (without taps, spares included)
     - `spare cells <spares-1.rst>`_
   * - release-1.5
     - 47a1769
     - GDS, whole sign-off in three modes, release run, hand-off and models from a clean checkout
     - +130.7
     - 0
     - +6.79 (FF)
     - 0 edges short of tracks; 1 edge one track over the adjusted capacity (routing stage)
     - 0
     - 7,536 (without taps, spares included)
     - `release 1.5 <release-1.5.rst>`_
   * - peek-1, attempt 2
     - 1a52400
     - metal-only change on release 1.5's routed database, sign-off without the bench checks, stopped before DRC (working build)
     - +25.0
     - 0
     - not read (slew failed at SS on 10 pins)
     - n/a (94 nets routed with no violation)
     - not run
     - 7,536 (unchanged)
     - `opcode 3 as peek <peek-1.rst>`_
   * - peek-1, attempt 3
     - 4f80a4c
     - metal-only change, whole sign-off of the change in three modes (working build)
     - +111.5
     - 0
     - +6.37 (FF)
     - n/a (104 nets routed with no violation)
     - 0
     - 7,536 (unchanged)
     - `opcode 3 as peek <peek-1.rst>`_
   * - peek-1, attempt 4
     - 54c1afc
     - metal-only change, whole sign-off of the change in three modes and its own checks (working build)
     - +127.0
     - 0
     - +6.58 (FF)
     - n/a (114 nets routed with no violation)
     - 0
     - 7,536 (unchanged)
     - `opcode 3 as peek <peek-1.rst>`_
   * - release-1.6
     - 014ecc5
     - release 1.5's flow and sign-off, the change, the change's sign-off in three modes and its release run, own checks of both, hand-off and models from a clean checkout
     - +127.0
     - 0
     - +6.58 (FF)
     - n/a (114 nets routed with no violation; base layers of release 1.5)
     - 0
     - 7,536 (unchanged)
     - `release 1.6 <release-1.6.rst>`_
   * - resets-1, layout 1
     - ceceabe
     - GDS of the RTL with the peek and the first reset fix (working build), sign-off stopped after five start-up runs of the bench failed
     - +115.8 (flow)
     - 0
     - +4.7 (FF, flow)
     - not read
     - not run
     - not read
     - `resets <resets-1.rst>`_
   * - resets-1, layout 2
     - 0eef767
     - GDS with the configuration transfer's reset at 0 (working build), sign-off stopped after the bench, crossings, equivalence, LVS and placement passed
     - +102.1 (flow)
     - 0
     - +7.3 (FF, flow)
     - not read
     - not run
     - not read
     - `resets <resets-1.rst>`_
   * - resets-1, layout 3
     - f4a74bd
     - GDS with a setup repair margin of 120 ps (working build), sign-off stopped after the bench and crossings passed, since the pins had moved
     - +122.5 (flow)
     - 0
     - +7.8 (FF, flow)
     - not read
     - not run
     - not read
     - `resets <resets-1.rst>`_
   * - release-1.7
     - 4c0278f
     - GDS of layout 4 (pins at release 1.5's places), whole sign-off in three modes, record and release runs, own checks, hand-off and models from a clean checkout
     - +137.4
     - 0
     - +5.65 (FF)
     - 0 edges short of tracks; 2 edges two tracks over the adjusted capacity (routing stage)
     - 0
     - 7,614 (without taps, spares included)
     - `release 1.7 <release-1.7.rst>`_

Other records
-------------

* `End-fed drop from two grid solvers <ir-1.rst>`_: the layout of
  939bc62 solved by the layout tool and by OpenROAD with the same inputs.
* `Worst paths and exceptions <timing-1.rst>`_ of the layout of 939bc62,
  and `of the layout of signoff-3 <timing-2.rst>`_.
* `Hand-off views read back at a top level <handoff-1.rst>`_: commit
  a8337ae on the layout of c1cc240.

Bench runs
----------

* `Start-up window of req_ready <bench-start-1.rst>`_: commit 6599405,
  the first rise of ``req_ready`` after a ring-last release, and the
  mutant check before and after.
* `Transfers at E1 and E2 in both simulators <bench-reset-1.rst>`_:
  commit a49d8f1, one order of events in the bench for every simulator, a
  core-reset round with transfers at E1 and E2 by construction, and every
  run in both simulators.

RTL freeze
----------

The RTL was frozen with the layout of signoff-1 and signoff-2. The RTL files changed
after the freeze in commit 7086cba for release 1.3, for the hold-buffer
report's ring register-to-register class and review rows G1 to G4, and for
release 1.7 in commits 6a57ba2 (the peek), ceceabe and 0eef767 (the reset
mend, record `resets <resets-1.rst>`_); before 7086cba they last changed in
commit cf1a10b. The die outline is fixed with it: 315.198 by 252.18 um
(1.25:1, 79,487 um2) around a core of 310.014 by 247.86 um (76,840 um2),
which cells, taps and macros fill to 56.01% when routed. From here on an
RTL change needs, in its commit message, the report, review finding or
failing test that calls for it.
