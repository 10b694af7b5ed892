Phyllite-LRU design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later by the same rules. Each
row gives a case that the plan failed, its severity, the fix now in the
specification, and the test or run that shows it. Bench runs are named by
their ``+test`` value. Rows C1 to C3 come from the review of the capture
mode, which release 1.2 added, rows G1 to G4 from the review of the
clock gates on the ring domain's held registers, which release 1.3 added,
and rows T1 to T4 from the review of the core clock tree by shard, which
release 1.4 added. Rows S1 to S5, in the section *Spare cells* below, come
from the review of the spare cells, which release 1.5 adds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the free list empty, a delete issues and learns of its hit in
       S3. An insert to another bucket of the shard, issued one slot later,
       pops in S1, finds the list empty and evicts a live entry, where the
       one-at-a-time model gives it the freed index.
     - serious
     - An insert is held at S0 while an older insert or delete of its shard
       is in S1 to S3. It reads the stack tops in S1 with a push from S4
       ahead of the flops, and pops in S3 only when it stores its key.
     - ``hazard`` (insert one cycle after a delete with an empty list),
       pipeline model
   * - R2
     - A bucket holds K with signature s and has free ways. Inserting L
       with equal shard, bucket and signature replaced K, because only one
       candidate was compared.
     - serious
     - Every valid way whose signature matches is compared. A pass reads
       one row in each key store, and an operation with more matches takes
       extra passes through the replay register (see R16).
     - ``hazard`` (equal-hash keys), pipeline model
   * - R3
     - ``req_ready`` from a flop with a synchronous reset is still 1 at the
       first edge with ``rst_n`` low, so a transfer completes and is lost.
       ``rsp_valid`` and ``evict_valid`` can hand out dropped operations.
     - serious
     - The three handshake outputs are ANDed with the reset synchronizer's
       flop, which falls at the edge at which the logic enters reset (see
       R14 for the edge).
     - ``core_reset``
   * - R4
     - The ring has no ready signal, so frames that arrive during the node's
       reset and at the two edges after it were lost, those for later
       nodes too.
     - serious
     - The frame register has no reset and passes every frame unchanged
       during the reset, executing none.
     - ``ring_reset``
   * - R5
     - At power-up every flop is unknown. Reset clears S3's valid, which
       keeps S4's clock gate shut, so S4 stays unknown and can write the
       bucket macro during the sweep.
     - serious
     - Every clock gate is forced open while its domain's reset is applied.
     - four-state simulation from power-up (``make xcheck``), with a clock
       gate model that passes an unknown gated clock, which fails the run
   * - R6
     - With ``rst_n`` released while ``ring_rst_n`` is low, the seed
       transfer never completes, and a late transfer after traffic starts
       rehashes the table. A ring reset while the core samples can load
       mixed bits.
     - serious
     - ``req_ready`` waits for the sweep and one complete transfer. The
       data come from a holding register without reset that loads only
       while request and acknowledge are low. The core samples once, when
       it starts.
     - handshake model, ``ring_reset`` (late release, pulse in traffic),
       ``start`` (ring reset released last, first ``req_ready`` checked
       against the start-up window)
   * - R7
     - With a two-bit shard field and three shards, or one disabled, one
       shard gets 0.475 operations a cycle of its 0.5, and a cycle model
       gives 0.912 operations a cycle, below 0.95.
     - serious
     - The shard is the n-th enabled one with n = (crc[31:24] x E) >> 8.
     - ``three_shards``, ``workload``
   * - R8
     - A facing pair of 256x256 macros puts 1,046 nets into one channel,
       and 12 um gives at most 723 vertical tracks on M3, M5 and M7 before
       straps.
     - serious
     - The two key stores of a shard share one write-data bus (about 790
       nets), their channel is at least 20 um, and signals may cross
       macros on M5 to M7.
     - global route of the placed design, congestion map
   * - R9
     - Fed only at the ends of its M7 straps, the grid would drop 10 to
       14 mV of the 21 mV allowed from the macros alone, which a judgement
       with the straps fed along their length hides.
     - answered
     - The top level connects from its bump layer over the block, and the
       block's 3% is its share of the drop. The integration notes also
       give the drop with end feeds.
     - sign-off's drop check (0.62% fed along the straps);
       ``make ir-end-fed`` gives 62.1 mV (8.9%) fed at the ends, which the
       integration notes report
   * - R10
     - 1.05 times the insertion delay plus clock to output must fit in
       470 ps if the output budget counts from the clock port.
     - not a fault
     - The budget counts from the mean clock arrival at the registers, and
       port registers are kept within 30 ps of it.
     - sign-off's sdc and clocks checks, output paths at SS
   * - R11
     - SRAM setup and hold budgets left out the 10% derate, and about
       3,500 hold buffers at SRAM inputs were not in the instance budget.
     - minor
     - Budgets updated.
     - hold buffer count after the clock tree; ``make hold-buffers``
       classes every hold buffer of the routed design by its path, and
       names those at memory inputs
   * - R12
     - Entries i and i^1 share a key-store row and can sit in different
       buckets. An older insert's key write still in S4 when a younger
       operation reads the row in S2 is undone by the younger one's own
       write-back.
     - serious
     - Only an insert writes a key row, and the issue rule of R1 keeps an
       insert out of the slot right behind another, so a row is never read
       for a write-back while an older write to it is pending. An operation
       of another bucket reads only the half that the insert does not
       change. The merge first planned was redundant and was left out.
     - ``hazard`` (shared row in consecutive slots), pipeline model
   * - R13
     - Placing a key left recency unchanged, so the next insert into a full
       bucket chose the same way again and a run of new keys used one way
       of eight. A key placed in a deleted way kept the old reference bit.
     - serious
     - Every placement touches its way after any clearing of the reference
       bits, and a delete clears the way's reference bit.
     - ``directed`` (victim order), ``random``
   * - R14
     - ``rst_n`` falling 0.3 ns before an edge reaches ``req_ready`` through
       the asynchronous clear, an AND gate and the neighbour's 400 ps path
       only at or after that edge, so the neighbour counts a transfer while
       the core is in reset, or sees a mix of values.
     - serious
     - Reset assertion is synchronized too, and the handshake outputs fall
       on a clock edge, the one at which the logic enters reset (E3 after
       the first edge that samples ``rst_n`` low). ``rst_n`` must stay low
       for four cycles.
     - ``core_reset``, sign-off's output timing
   * - R15
     - An insert replaces K1 under handle H while ``evict_ready`` is low.
       Its response and later hits of the new key report H before the
       eviction of K1 closes H, so the stats block credits the new key's
       traffic to K1.
     - serious
     - A ``REPLACED`` response is offered only after its eviction has been
       accepted.
     - ``order``, and the bench's check across both ports in every run
   * - R16
     - Keys K, K ^ G and K ^ (G << 1), with G the CRC polynomial, share
       shard, bucket and signature. With one same-signature way allowed in
       each key store, the third insert was refused while six ways and
       1,022 indices were free, against the requirement that an insert is
       refused only when the bucket holds nothing to replace.
     - serious
     - Any number of ways may share a signature. Extra passes read the
       further matches, with the shard's issue held, and only ``FULL``
       refuses an insert.
     - ``hazard`` (nine equal-hash keys), pipeline model
   * - C1
     - A capture simulation compared with a reference model cannot predict
       the flops loaded from the SRAMs. With both resets held inactive
       through the test, no memory row is ever known, and during the 1,447
       load cycles the macros' enables follow the shifting flops. The
       capture edge then loads S1's bucket row, the write-back key registers
       and the free-list flops from read data that no flop state decides,
       and the kit's memory model returns X after a cycle without a read.
     - serious
     - No capture pattern is simulated in this release. The D and SI paths
       at the test clock are timed in ``shift`` and ``capture``. Sign-off
       proves the routed netlist equal to the synthesized one and matches
       it to the RTL (by proof, and over random cycles at 29 points that
       the proof leaves open).
     - none by simulation; the integration notes say so. ``make
       scan-shift`` covers shifting only.
   * - C2
     - In ``capture``, ``scan_en`` is free, so sign-off's crossing search
       covers the mode and finds ``rst_n`` and ``ring_rst_n`` unlisted,
       because the only reset entry is for ``func``.
     - minor
     - A crossing entry of scheme reset for ``capture``, with its reason.
     - sign-off's crossings check in ``capture``. Without the entry it
       fails on both resets (run record *Capture mode*).
   * - C3
     - If ``capture`` were added to the locked test-clock and scan-port
       limits before the project has the mode, sign-off's sdc check would
       fail on a limit that matches no mode, and if the mode came without
       budgets, none of its ports would have one.
     - minor
     - The locked limits stay as they are. The project's sign-off
       configuration gives the mode the test clock's limits (10 ns, 8 and
       30 ps) and its port budgets (the functional ports' as in ``shift``,
       3.0 ns on the scan ports, ``scan_en`` among them).
     - sign-off's sdc and clocks checks in ``capture``
   * - G1
     - The power-up run holds both resets from time 0 and arms its watch
       on every clock gate at the first falling ``clk`` edge with the core
       reset asserted (2.0 ns). The ring reset synchronizer has no
       asynchronous clear, so its output is unknown until the second
       ``ring_clk`` edge (18.3 ns), and each new ring gate's enable holds
       it. Their gated clocks are unknown at 8.3 and 18.3 ns and the run
       fails, although the design is right from 28.3 ns on.
     - serious
     - The four-state check arms the ring-domain gates at the first
       falling ``ring_clk`` edge with the synchronized ring reset at 1, and
       checks that each armed gate rises with its own domain's clock.
     - ``make xcheck`` passes; the same run with the ring gates armed on
       the core reset fails at ``u_ring_node.u_seed_gate`` at 8.3 ns, and
       ``make xcheck`` requires that failure.
   * - G2
     - Built by the rule that every gate is forced open in its domain's
       reset, the counter transfer's holding-register gate fails on a core
       reset alone. ``load`` puts counts C into ``u_counter_cdc.hold`` and
       raises the request, the ring captures at 20.4 ns, and with
       ``rst_n`` falling at 17.2 ns the open gate loads later counts at
       core edge 20, inside the 1 ns bound around the capture, so the ring
       can take a word from two core cycles.
     - minor
     - The two holding registers' gates take ``load`` alone as their
       enable and stay shut in the source reset. The specification's reset
       section names them as the exception.
     - bench ``core_reset`` and ``ring_reset``; sign-off's crossings check,
       which takes the holding registers in the qualified scheme
   * - G3
     - The expected utilization of 55.4% cannot be reached: the loops'
       1,068 delay cells cover about 104 um2, and removing them with the
       loop logic saves at most about 122 um2, 0.16% of the core.
     - minor
     - The plan expects about 55.55%.
     - ``make check-layout`` (55.53% on the layout of release 1.3, run
       record *Release 1.3*)
   * - G4
     - After the change, the ring paths that still need about 200 ps of
       hold at FF include the ring reset into the 209 bits that it clears,
       about 80 ps of logic. Padded at each pin, as the repair would do,
       it costs about 600 delay cells and the hold-buffer count misses its
       budget.
     - serious
     - The flow pads the reset once, at the synchronizer's output, ahead
       of its fanout (``flow/ring_reset_delay.tcl``).
     - ``make hold-buffers``, which splits each class by the end of its
       paths. Three delay cells stand at the synchronizer, and three hold
       buffers on the reset's branches to three bits of the counter
       snapshot's destination. The ring register-to-register class still
       holds 371 buffers on the layout of release 1.3, above the 300 that
       the plan expects,
       since the recount left out the synchronizer and handshake stages
       and the holding register takes about five cells a bit (run record
       *Clock gates on the ring domain's held registers*). The
       specification's budget is now 380, and release 1.4 holds 360 (run
       record *Release 1.4*).
   * - T1
     - A root split between the logic outside the shards and the shards
       parts short crossings with no logic, from the hash unit into the
       queues of shards 0 and 1 and from the counters into the counter
       transfer's holding register. Parting at the root costs 17 to 28 ps
       of derate spread on the clock path that the two flops do not share,
       about 330 to 510 hold buffers.
     - serious
     - The top splits into a west half (front end, shards 0 and 1) and an
       east half (merges, shards 2 and 3), each with a branch for each
       shard and one for its other logic, and a shard's S1, S1 key and
       write-back gates share its branch (``flow/clock_top.tcl``). The
       counter transfer's holding gate stays on its branch head's net,
       where the tree builder hangs it: one level further up its registers
       ran 65 ps ahead of the mean at SS, beyond the 30 ps that every
       register must keep in the test modes.
     - the tree step's crossing report (``4_cts_crossings.rpt``: no
       crossing under 5 ps at FF before repair, the counters into the
       holding register at 17.1 ps or more) and ``make hold-buffers``
       (3 buffers register to register on ``clk``), run record *Core
       clock tree by shard*
   * - T2
     - An SRAM feed at the level nearest its target can clock the macro
       up to 15.5 ps late, and a pin that is late loses a picosecond of
       write-data hold for each picosecond.
     - serious
     - Each macro is fed from the deepest net of its shard's clock path at
       which it arrives at FF by its target, 20 ps ahead of the mean
       register, hooked up once in turn and never moved; the tree step
       logs each macro's arrival against its target and stops on a late
       one (``flow/cts_repair.tcl``). The far key stores and the bucket
       rows reach their targets only above the branch head, so the path
       runs up to the port buffer.
     - the tree step's log and tree report (leads 23 to 46 ps at FF), the
       memory-input class of ``make hold-buffers`` (0), setup at SS in
       ``func`` (run record *Core clock tree by shard*)
   * - T3
     - A margin set from the extraction gap alone keeps neither 5 ps on the
       ring ports in ``func`` nor the pad count on ends where the flow and
       sign-off agree.
     - serious
     - Both routed stages pad each class of end to its own margin, 5 ps
       plus the largest difference between the flow's slack and sign-off's
       at the class's 20 worst ends of the release 1.3 layout
       (``flow/route.mk``), and choose the port budgets' reference register
       as sign-off does, at FF without the macros.
     - ``make hold-correlation``, sign-off's hold at FF in every mode (run
       record *Core clock tree by shard*, correlation table)
   * - T4
     - Branches balanced by padding at one corner drift apart at the
       other: two branches of different build balanced near 190 ps at FF
       differ by about 15 ps at SS.
     - minor
     - The heads and the trunk are one buffer type, and the branches are
       balanced at FF by buffers of that type ahead of the head. A leaf
       more than 12 ps early at FF is padded toward the mean, and the tree
       builder's skew is bounded to 15 ps.
     - ``make tree-report`` (insertion by branch at SS, TT and FF) and the
       port registers' distance from the mean in sign-off's clocks check at
       every corner, at most 18.6 ps (run record *Core clock tree by
       shard*)

Spare cells
-----------

The plan of the spare cells was reviewed once against the requirements and
the whole plan, for ordinary operation, limits and mode changes, a later
metal-only change, and the budgets. The review recomputed the cluster's
area, the cell count and its share, the change of utilization, the rows
that the grid covers and the fanout of the ties.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops with a tied clock are unclocked registers and
       unconstrained endpoints in every mode, which sign-off's constrained
       check and the early run in CI fail.
     - serious
     - The flop's clock joins ``clk`` at insertion, and the tree step puts
       it on the branch of its nearest register. D, SE and SI are tied low,
       and dont_touch is set once the tree stands.
     - ``make early`` on a placed database with the spares (passed, run
       record *Spare cells*), then the constrained and clocks checks of
       the release's sign-off
   * - S2
     - A spare flop that is not a scan flop reloads its D in shift once a
       change uses it, which breaks full scan, and a scan check that counts
       spares apart by name still passes.
     - serious
     - The spare flop is ``SDFHx1`` with SE and SI tied low, and a change
       that uses it stitches it into the shortest chain in metal. The scan
       checks count a spare flop apart only while its output drives
       nothing.
     - ``make check-floorplan`` fails on a copy in which one spare flop's
       output drives a net while it stands in no chain, and ``make
       scan-shift`` runs the same copy
   * - S3
     - A new ``ring_clk`` register bit needs about 150 ps more delay at FF
       than its path has, and one cluster's 11 logic gates in series give
       about 115 ps.
     - serious
     - Every cluster has two ``HB4xp67``, and each cluster within 20 um of
       a ring node register six more.
     - ``make spare-inventory`` lists the delay cells near the ring node
       with their total delay at FF (378.1 ps for each of the 7 clusters,
       run record *Spare cells*)
   * - S4
     - 15 columns at 20 um span 280 of the band's 310 um and leave the
       registers at the west and east edges 25 um from a cluster, 35 um
       with an end point skipped.
     - minor
     - 16 columns by 4 rows, centred on the band, at about 19.4 by 19.9 um.
     - ``make check-floorplan`` reports the largest distance from a band
       cell to a whole cluster and fails above 13 um in x or y (8.51 um in
       x and 9.86 um in y, run record *Spare cells*)
   * - S5
     - dont_touch stops resizing and removal but not legalization, so
       detailed placement after the tree and after hold repair moves
       spares in crowded spots.
     - minor
     - Once legalized, the spares are fixed (FIRM), and the placement
       report gives each cluster's offset from its grid point.
     - ``make check-layout`` compares the spares' names, cells and places
       on the final database with those after detailed placement, and
       fails on a copy with one spare moved

Opcode 3 as peek
----------------

The plan of the metal-only change that makes opcode 3 a peek was reviewed
once against the requirements and the whole plan, for ordinary operation,
limits and mode changes and the budgets. The review worked the forward, the
free list, the flow-control credits, the key-row merge, the reset of a peek
in flight, the mask count, the spare budget and the grid's reach, and found
them right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The peek decode for S3's recency select, read as the opcode of the
       operation in S1, is the next operation's in mixed traffic, so a
       lookup loses its recency update when a peek follows it.
     - serious as read
     - ``s1_op`` is loaded at the end of S1 and holds through S2 and S3,
       because a shard issues every other cycle, so it holds S3's opcode.
       The decode comes from ``s1_op`` and never from ``s0_op``.
     - The hazard run's two cases on buckets 5 and 9 of one shard (a lookup
       then a peek, and the reverse, each followed by an insert into bucket
       5), which fail on a copy of the RTL that decodes from ``s0_op``;
       equivalence of the changed netlist with the resynthesized copy
   * - P2
     - One gate and its detour on ``hit0`` or ``hit1`` cost 20 to 40 ps at
       SS, so a hit path near the worst slack misses the +120 ps target.
     - serious
     - A hit select takes a gate after it only with at least +160 ps at SS
       in release 1.5's sign-off, which the change script checks for each
       pin before it edits. Otherwise the peek term goes on the found-bit
       input of a spare copy of the last gate that forms the hit.
     - ``make peek-slack`` (the slack through each changed pin before and
       after) and sign-off setup at SS in ``func``
   * - P3
     - A changed net that release 1.5 routed partly on M6 loses those shapes
       when it is rerouted whole on M2 to M5, so M6 and V5 differ while the
       frozen table keeps them.
     - serious
     - The change script lists each changed net's release 1.5 layers before
       any edit and refuses a net with shapes on V5 or above. The selects
       are gated where the nets lie below V5, so no such net is touched.
     - The change's ``nets.tsv``, the [frozen] layers of the change's
       configuration and ``make mask-compare``
   * - P4
     - The function case fills one bucket in one shard, so it exercises
       one of the eight hit gates, and a netlist without another hit gate
       passes the directed and hazard runs.
     - minor
     - The function case runs in every shard, with the peeked way in key
       store 0 and in key store 1, inside the directed run.
     - The change's faults: copies of the changed netlist without shard 0's
       ``hit0`` gate and without shard 3's ``hit1`` gate each fail
       equivalence and the gate-level directed run
   * - P5
     - The plan's section on memories allows one candidate in each key
       store and no extra pass, while the peek takes extra passes.
     - minor
     - The plan defers to the specification, whose extra passes a peek
       takes as a lookup does.
     - The directed run's peek that needs a second pass, 13 and 14 cycles
       as a lookup's with the same pass
