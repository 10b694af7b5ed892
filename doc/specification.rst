Phyllite-LRU specification
==========================

Phyllite-LRU is the eviction engine of a SmartNIC flow table. It holds 4,096
entries with 128-bit keys in four shards of 1,024 entries and answers one
lookup, insert or delete a cycle at 1.0 GHz. It is built flat, as the one
level ``phyllite_lru``, in ASAP7 with signals and supplies on M1 to M7.
What the ports and registers do is given in *Phyllite-LRU interface*. This
document says how the block does it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - module
     - count
     - job
   * - ``req_stage``
     - 1
     - two-entry skid buffer behind ``req_*``, with ``req_ready`` from a flop
   * - ``hash_unit``
     - 1
     - seeded CRC-32 of the key in one cycle, and the field split
   * - ``dispatch``
     - 1
     - maps the hash onto an enabled shard and pushes that shard's queue
   * - ``shard``
     - ``SHARDS``
     - queue, five-stage pipeline, its six memories, response and eviction
       FIFOs, counters
   * - ``hazard_unit``
     - one a shard
     - issue rules, bucket forward, FIFO slot reservation
   * - ``free_list``
     - one a shard
     - two stacks of free indices, tops cached in flops, the rest in a macro
   * - ``rsp_merge``, ``evict_merge``
     - 1 each
     - round-robin over the shards' FIFOs into the output register
   * - ``ring_node``
     - 1
     - ring frames, ``SEED`` and ``SHARD_EN``, counter snapshot
   * - ``cdc_handshake``, ``sync_cell``, ``reset_sync``
     - several
     - four-phase transfers and two-flop synchronizers
   * - ``sram_256x256``, ``sram_256x128``, ``sram_256x64``, ``sram_256x32``,
       ``clock_gate``, ``clock_mux``
     -
     - the only modules that instantiate macros or kit cells

``SHARDS`` is 4. It may be set to 3 after synthesis, and every figure below
is for 4. The throughput target also holds at 3.

Memories
--------

Every shard has six single-port macros, 24 in all. They have no write mask,
so a write carries a whole row, and their read data is valid only in the
cycle after a read.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 42

   * - memory
     - macro
     - size (um)
     - row
   * - bucket, high
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - bits 127:0 of the bucket row
   * - bucket, low
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - bits 191:128 of the bucket row
   * - recency
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - tree in bits 6:0, reference bits of ways 0 to 7 in bits 14:7, rest 0
   * - key store 0 and 1
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - two keys, half 0 in bits 127:0
   * - free list
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - four 10-bit indices a row, rows 0 to 127 for stack 0, 128 to 255 for
       stack 1

Way ``w`` of a bucket row is bits ``24w+23`` to ``24w``: valid, then the
13-bit signature, then the 10-bit index. Entry ``i`` lives in key store
``i[9]``, row ``i[8:1]``, half ``i[0]``. A key write is a read-modify-write
of its row. The two key stores of a shard share one write-data bus, since
an operation writes at most one key.

Pipeline
--------

A request is accepted at edge E0 into the skid buffer, hashed into a
register at E1, and written into its shard's queue at E2. From there the
shard runs five stages, timed from the edge R at which S0 issues the
operation and the bucket and recency macros read its bucket.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - stage
     - ends at
     - work
   * - S0
     - R
     - issue rules, bucket and recency read
   * - S1
     - R+1
     - forward mux, eight signature compares, key-store rows to read,
       free way, victim, free-list top, the new bucket and recency rows for
       each outcome
   * - S2
     - R+2
     - key-store reads, at most one row in each key store
   * - S3
     - R+3
     - half select, two 128-bit compares, outcome, free-list pop,
       write-back register loaded
   * - S4
     - R+5
     - response and eviction FIFO push at R+4, writes of bucket, recency,
       key store and free-list push at R+5

R is an edge of the shard's read parity. A phase flop toggles every cycle
from reset, and every read of a shard macro falls on an edge of one parity
and every write on the other. An operation that reaches S0 at the other
parity waits one cycle. Each shard therefore issues at most one operation
every other cycle, and a recency read and its write-back fill one slot.

The merge loads the output register at R+5, and the response is accepted at
R+6. With R at E3, or E4 after a parity wait, a lookup takes 9 or 10 cycles
from acceptance to response.

Issue rules
~~~~~~~~~~~

At an edge of its read parity, the operation at the head of the shard's
queue issues unless one of these holds.

* The operation issued one slot earlier (now between S1 and S2) is on the
  same bucket. Its write-back comes too late for this read and too early
  for a forward.
* This is an insert, and the operation issued one slot earlier is an insert
  or a delete. The free-list stacks are then not final until that one's S3.
* The response FIFO, or for an insert the eviction FIFO, has no slot left
  for it once every operation in flight is counted.
* The operation in S1 needs another pass (see *Extra passes*).
* The core is not running.

A held operation tries again one slot later. Operations of a shard issue in
the order in which the shard accepted them.

Bucket forward
~~~~~~~~~~~~~~

An operation issued two slots after an older one on the same bucket reads
the bucket at R, before the older one writes it at R+1. Its S1 takes the
bucket and recency rows from the older one's write-back register instead
of the macros. That is the one-cycle forward, and the hazard loop from S0
to S4 is four cycles long. Back-to-back operations on one bucket lose one
slot. An assertion in the shard checks that every S1 whose bucket matches
the write-back register's takes the forward.

Shared key-store rows
~~~~~~~~~~~~~~~~~~~~~

Entries ``i`` and ``i^1`` share a key-store row and can sit in different
buckets. Only an insert writes a key row, as a read-modify-write that
reads the row at R+2 and writes it at R+5. The issue rule on inserts keeps
an insert out of the slot right behind another insert, so no insert reads
a row that an older one has yet to write. An operation of another bucket
that reads the row in that slot needs only the other half, which the
insert writes back unchanged. No merge of a pending row write into a later
read is needed.

Free list
~~~~~~~~~

Each stack keeps its top entries in flops and the rest in its half of the
free-list macro. A stack spills a row of four entries to the macro when its
flops fill, and fetches one back before they run out, in the slots of its
shard that the pipeline leaves free. The pop and push order is that of a
stack exactly.

An insert reads the top of both stacks and their sizes in S1. A delete in
S4 whose push has not yet reached the flops is counted ahead of them. The
insert pops in S3, and only when it stores its key with a new index. A
delete pushes at R+5. The issue rule on inserts makes every insert see
every older push and pop of its shard.

Extra passes
~~~~~~~~~~~~

A pass reads at most one row in each key store. S1 takes, in each key
store, the lowest-numbered way among the unchecked signature matches. An
insert that would store its key also needs the row of its new index or its
victim, in the key store of that index. When one pass can't read every
row that the operation needs, S1 marks it for another pass and the shard
holds its next issue. If S3 finds the key, the operation ends there. Otherwise
it goes into the shard's replay register with the ways that it has checked,
issues again two slots after its previous issue, and reads the bucket
afresh. Two cases need another pass, and random keys seldom meet either:
more than one signature match in one key store, and an insert that misses
while the last match in the key store of its new index or victim stands in
another row than that index. A key that is placed therefore never has to
break a bucket's signature rule, and an insert is refused only when its
bucket holds nothing to replace.

Write-back
~~~~~~~~~~

S1 computes the bucket row and recency row for each outcome (hit in key
store 0, hit in key store 1, no hit), so that S3 only selects among them.
The write-back register holds the chosen rows, the key row with the new key
merged into its half, the status, handle and tag, and the eviction record,
from R+3 to R+5. It writes only what the outcome changes. The response and
eviction FIFO entries are pushed at R+4.

Flow control
~~~~~~~~~~~~

The queue is 4 deep, the response FIFO 4 and the eviction FIFO 2. These
sizes were chosen for the sustained workload and are checked by its run.
The dispatcher holds the hash register while the chosen shard's queue is
full, and the skid buffer then drops ``req_ready``.

A response FIFO entry of a ``REPLACED`` insert is offered to the merge only
when the shard's eviction FIFO is empty and the eviction output register
holds none of the shard's records. Its own record has then been accepted.

Hash and shard map
------------------

The CRC register starts at the seed and takes the 128 key bits in one
cycle. Bits 22 to 10 give the signature, bits 9 to 2 the bucket, and the
shard is the n-th enabled one with n = (crc[31:24] x E) >> 8, where E is the
number of enabled shards. A table of the enabled shards and E are set up
once, when the core starts, from ``SHARD_EN``. With three shards the split
is within 86 of 256.

Reset and initialization
------------------------

Both resets are asynchronous at the pins and active low. ``reset_sync``
samples each through two flops, for assertion as well as release, so that
every flop of the block has a synchronous reset and can be a scan flop.
``req_ready``, ``rsp_valid`` and ``evict_valid`` are each the AND of a flop
and the synchronized reset's flop. They therefore fall at the same edge at
which the core's logic enters reset, and no port accepts a transfer while
the logic behind it is in reset. Every clock gate is forced open while its
domain's reset is applied, so that the reset reaches flops behind closed
gates. The gates of the two transfers' holding registers are the
exception. These registers have no reset, and their gates open on a load
alone and stay shut during the source reset, because the destination can
still be capturing on a request that the reset has just cleared.

After the core reset ends, a 256-cycle sweep clears the bucket and recency
rows and fills both stacks. Then the core waits for one complete transfer
of ``SEED`` and ``SHARD_EN`` from the ring domain, takes it, and raises
``req_ready``. The ring side sends its registers continuously through a
four-phase handshake from a holding register without reset that loads only
while request and acknowledge are both low, and only after two low
samples of the acknowledge, since a short core reset can drop it for one
ring edge. The core discards every transfer that completes during its
sweep. A handshake takes a few ring cycles and the sweep 25, so a transfer
loaded before the core reset is never taken. The core takes the first
transfer after the sweep and no later one, so a ring reset never rehashes
a running table. These rules rely on the ring clock being at most a tenth
of the core clock, so that the core sees a request fall before the ring
can load the holding register again, and on the paths from the holding
register being bounded to one core period.

The ring node's frame register has no reset. During a ring reset it passes
every frame unchanged and executes none.

The counters go the other way in a second four-phase handshake, which the
core restarts as soon as the ring side has acknowledged a snapshot.

Because the reset synchronizers sample assertion, a domain's registers hold
their power-up values until the third edge of its clock with its reset pin
low. The destination of each transfer therefore samples the source's reset
pin through two flops of its own and captures only while that sample is
high. A request seen while it is low is acknowledged and dropped, so the
core never starts on what the ring domain held before its reset, provided
that ``ring_rst_n`` stays low for four ring cycles: three edges reset the
ring registers, and the fourth cycle covers the pin's skew between the two
samplers, which the constraints bound to 1 ns. ``STATUS`` bit 0 is
the synchronized running bit ANDed with the counter transfer's sample of
``rst_n``, so a core that has not been reset never shows as running.

A ring reset leaves the counter transfer's request synchronizer and
acknowledge at 1, as if a request had just been acknowledged, so that a
snapshot that the core loaded before or during the reset is acknowledged
and dropped, and the node shows zero counters until a snapshot loaded
after the reset arrives. The configuration transfer resets them to 0: the
core takes only the first transfer after its sweep, so a stale one is never
used, and a core reset then leaves the ring node's repeat as the start-up
timing gives it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - clock
     - port
     - period
     - uncertainty, hold and setup
   * - core
     - ``clk``
     - 1.0 ns
     - 8 ps and 30 ps
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous
     - 200 ps and 200 ps

In mode ``func`` ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1, ``clk`` runs at 10 ns, and ``clock_mux`` puts the ring domain on
``clk``, so that all flops shift on one clock. Eight chains hold every flop
except the spare flops (see *Spare cells*), balanced to within one flop.
Because the ring domain's tree hangs below the clock mux, it clocks later
than the core tree in ``shift``. The ring flops therefore form one
contiguous segment of one chain, with a lock-up latch (low-transparent,
clocked by the launching flop's clock) at each of its two ends. Once the
clock tree is built, each chain is ordered so that consecutive flops hang on
one clock leaf wherever the wire allows, since a link between leaves carries
their skew and the variation of the clock path that the two flops do not
share. In ``func`` no flop samples its scan input, so the hold checks on the
scan inputs from registers are cut there, and shift times the links' hold
where they carry data; the scan ports keep their budgets in every mode. Each
shard pipeline has its own clock gates, whose test enable is ``scan_en``.
The registers that hold their value between loads in the ring domain (the
seed, the shard enables, the counter snapshot and the configuration
transfer's holding register) and the core sides of both transfers are
clocked through gates of the same kind, so that no register feeds its own
input. On ``ring_clk``, whose hold uncertainty is 200 ps, such a loop would
need about 200 ps of delay cells on every bit. Both four-phase handshakes
cross only in ``func``.

The scan test is stuck-at. The tester shifts at 10 ns with ``scan_mode``
and ``scan_en`` at 1, lowers ``scan_en``, gives one capture edge of ``clk``
at the same period, raises ``scan_en`` and shifts out. ``rst_n`` and
``ring_rst_n`` stay inactive throughout, and ``ring_clk`` is not used.
At-speed capture is not part of the test plan. Mode ``capture`` times that
step. It holds ``scan_mode`` at 1 and leaves ``scan_en`` free, timed on
``clk`` from its port with the scan ports' budget, through its buffer tree
to the SE pin of every scan flop in a chain and the test enable of every
clock gate. Both edges are timed, for setup at the slow corner and for hold
at the slow and fast corners, and the shallow branches of the tree near the
port are the hold risk. The clock limits above name only ``func`` and
``shift``, so ``capture`` takes the limits of the test clock in ``shift``
(10 ns, 8 and 30 ps) and the port budgets of ``shift``.

Port budgets count from the mean clock arrival at the registers, so that
insertion delay does not eat into them. Port registers are kept within
30 ps of that mean.

The top of the core tree follows the data flow. A buffer above the ``clk``
pin drives a root in the middle of the band, and the root drives a west
half (request stage, hash unit, dispatcher, the core sides of the
transfers, shards 0 and 1) and an east half (the two merges, shards 2 and
3). Each half drives one branch for each of its shards and one for its
other logic, and every clock gate and register is assigned to a branch by
its place in the hierarchy (a spare flop by its place in the band, see
*Spare cells*). A shard's S1, S1 key and write-back gates sit on its own
branch, so paths inside a shard share their clock down to the
branch. The short crossings with no logic, from the hash unit into the
queues of shards 0 and 1 and out of the FIFOs of shards 2 and 3 into the
merges, part only below a half. Those that part at the root run across the
band on long wires. The branch heads are one buffer type and are balanced
at the fast corner, where hold is decided, by buffers of the same type
ahead of the head. Every register of the chains is a port register in
``shift`` and ``capture``, where ``scan_en`` reaches its SE pin, so every
such register must stay within 30 ps of the mean at every corner. A leaf
that the tree builder leaves more than 12 ps early at the fast corner
(about 22 ps at the slow corner) is padded toward the mean in the same
way. For the same reason the
counter transfer's holding gate stays where the tree builder hangs it,
on its branch head's net. Moved one level up, to the west half, its
registers were about 40 ps ahead of the mean at the fast corner and 65 ps
at the slow one, while where the builder hangs it the counters' paths into
it keep about 17 ps of hold at the fast corner before any repair.

Each SRAM clock pin is fed through two buffers from the deepest net of its
shard's clock path at which it arrives at the fast corner at least 20 ps
ahead of the mean register arrival. Each macro is hooked up once and not
moved again, and the tree step stops on a macro that arrives after its
target. The macros' write data and address take that lead out of their
setup at the slow corner, and the read paths stay safe for hold behind the
macros' 240 ps clock to output.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - ports
     - edge
     - budget in ``func``
   * - ``req_*``
     - west
     - 400 ps outside the block, in and out
   * - ``rsp_*``, ``evict_*``
     - east
     - 500 ps outside the block, in and out
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - 4.5 ns of the 10 ns ring period
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - scan ports 3.0 ns of 10 ns in ``shift`` and ``capture``
   * - ``ring_clk``, ``ring_rst_n``
     - north
     - asynchronous reset

Floorplan
---------

The die is a 1.25:1 rectangle fixed at RTL freeze, sized from the placed
cell area so that cells, taps and macros fill 56% of the core. The macros
take 35,406 um\ :sup:`2` and the placed cells and taps about 7,100, so the
core is 310.014 by 247.86 um (76,840 um\ :sup:`2`). A ring of 2.592 um at
the sides and 2.16 um at the top and bottom holds the pins and makes the
die 315.198 by 252.18 um (79,487 um\ :sup:`2`).

The 84-um macros stand against the north and south edges, shards 0 and 2
in the north row and 1 and 3 in the south row, with the south row mirrored
about x. In each shard, from the outer edge to the centre, stand key store
0, key store 1, the high bucket macro, a column with the low bucket macro
over the free-list macro, and the recency macro. Pins face each other in
pairs across channels of at least 20 um between the key stores and 12 um
elsewhere. Backs abut where no pins face. The channels keep their rows,
which global placement leaves free, so that the hold and repair buffers of
the macro inputs stand beside the pins. Without rows in the 12-um
channels, those buffers stood in the key-store channel and their nets
crossed a key store on M6. Each shard's logic sits in the
band below or above its macros. The hash unit and dispatcher face the
request pins on the west edge, the merges face the response and eviction
pins on the east edge, and the ring node sits in the centre under the
north edge's ring pins.

Macros block M1 to M4 only, so vertical signals cross them on M5 and M7 and
horizontal ones on M6. Signals use M2 to M7.

The grid has M1 and M2 rails, M5 straps over rows and macros (which reach
the macros' M4 pins), M6 straps, and M7 straps that are the block's supply
pins. Straps take at most 25% of the M6 and M7 tracks. The static drop is
judged with the M7 straps fed along their length, since the top level
connects to them from its bump layer over the block.

Spare cells
~~~~~~~~~~~

From release 1.5 the band holds spare cells, so that a change of function
after the base layers are fixed can be made in metal and vias alone.
Clusters of one mix stand on a grid of 16 columns by 4 rows, centred on the
band of standard cells between the two macro rows. The band runs from
x = 2.592 to 312.606 um and from y = 86.376 to 165.792 um, so the pitch is
19.376 um in x and 19.854 um in y, and each of the 64 grid points is the
middle of its cell of the grid. Every standard cell in the band then has a
whole cluster within about 10 um in x and in y, and a change that fits in
one cluster needs connections of at most about 20 um. A wider change takes
gates from several grid points.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - type
     - cell
     - count
     - inputs
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - TIEHI
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - TIELO
   * - ``inv``
     - ``INVx1``
     - 2
     - TIELO
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - TIEHI
   * - ``oai21``
     - ``OAI21x1``
     - 1
     - TIEHI
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - TIELO
   * - ``ao22``
     - ``AO22x1``
     - 1
     - TIEHI
   * - ``buf``
     - ``BUFx2``
     - 1
     - TIELO
   * - ``flop``
     - ``SDFHx1``
     - 1
     - D, SI and SE to TIELO, CLK to ``clk``
   * - ``delay``
     - ``HB4xp67``
     - 2, or 8 near the ring node
     - TIELO
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     -
   * - ``tielo``
     - ``TIELOx1``
     - 1
     -

A cluster holds 14 gates and two ties, 1.735 um\ :sup:`2` in all. The AO22
with one of the inverters makes a 2:1 multiplexer, and the flop is the
design's scan flop. The TIEHI drives 15 inputs and the TIELO 14, or 20 in a
cluster near the ring node. Every output other than the ties' is left
unconnected. The cells are RVT (``_ASAP7_75t_R``), because the insertion
counts the placed logic cells by threshold flavour and takes the commonest.
The design's flops and clock buffers are LVT, but the spares serve changes
of logic.

Every ``ring_clk`` path needs about 200 ps of delay at the fast corner for
the ring clock's 200 ps hold uncertainty, and a new ring register bit takes
four or five HB4xp67 at 37 to 43 ps each. A cluster whose grid point lies
within 20 um of a register of ``u_ring_node`` on ``ring_clk`` therefore
holds six more of them (``delay_2`` to ``delay_7``). The count follows the
placement: six clusters are that close in release 1.7 (seven in release
1.5), so the band holds 64 x 16 + 6 x 6 = 1,060 spare cells of about
115 um\ :sup:`2`, 0.15% of the core.

Each row of a cluster is centred on the grid point. The flop, the wide
gates (XOR2, AOI22 and AO22) and the TIEHI stand on the row of the grid
point, the small gates and the TIELO on the row above, and a ring cluster's
six extra delay cells on the row below. A cluster is therefore about 3.2 um
wide and two rows high, three near the ring node.

A spare is named ``spare_xNN_yN_TYPE_INDEX``, where ``NN`` is the column
(00 to 15 from the west edge), ``N`` the row (0 to 3 from the south),
``TYPE`` its type in the table and ``INDEX`` its number within that type,
from 0 (``spare_x03_y1_nand2_0``). The cluster's tie nets are
``spare_xNN_yN_high`` and ``spare_xNN_yN_low``.

The flop's CLK joins ``clk`` when the cluster is inserted. The tree step
hangs each spare flop on the branch of the register nearest to it, and the
tree builder then builds to it like any register, so no register is
unclocked in any mode or check. SE tied low keeps the spare flop out of
the chains and off the ``scan_en`` tree. The floorplan and scan check, the
chain reorder, the scan shift simulation and the timing record's count of
``scan_en`` endpoints count the spare flops apart while their outputs drive
nothing. A spare flop whose output drives a net while it stands in no chain
fails them.

The gates, the ties and the tie nets carry dont_touch from insertion, and
the flops from the start of the clock-tree repair, because the tree builder
stops at a flop that carries it. No repair may resize, remove or use a
spare, and the spare delay cells are not counted as hold buffers. The
clusters are inserted after global placement, legalized with the other cells
in detailed placement and then fixed (FIRM), so that no later legalization
moves them. A cluster whose cells' centre lands more than 3 um from its grid
point in x or y is removed with its tie nets, and the placement report lists
it. The band cells around it are then too far from a whole cluster, so the
floorplan check fails. The placement step also writes every spare with its
cell and place, and the layout check compares the final database with that
list.

To make a change, disconnect the inputs of the spares that you use from
their tie nets and wire them and the outputs into the logic. You may change
the signal wires and vias on M2 to M7 (V1 to V6), which reach the cells'
pins on M1. The cells and their places, filler included, must stay as they
are, and so must the layers below M2 (the wells, the diffusion, the gate
layer, the local interconnect, V0 and the cells' own M1). A
change that does not fit in one cluster takes gates from the neighbouring
ones. A spare flop that you use must join the shortest chain in metal, to
keep full scan. Its SI comes from the QN of a neighbouring flop of that
chain, its SE from the nearest ``scan_en`` net, and the following flop's SI
from the spare's QN. SDFHx1 has only QN, so the chain inverts there, as the
chains already do elsewhere. After the change, the checks below must pass
again with the used spares counted as logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - check
   * - ``check-floorplan``, ``check-routed-floorplan``
     - Every cluster is whole, its ties are connected, its outputs are
       unconnected and dont_touch is set. No band cell lies more than 13 um
       in x or y from a whole cluster (half a pitch and 3 um of
       legalization). Copies with one spare flop driving a net and with one
       cluster removed must fail.
   * - ``check-layout``
     - The spares' names, cells and places on the final database equal
       those after detailed placement. A copy with one spare moved must
       fail.
   * - ``spare-inventory``
     - Lists each cluster with its grid point, offset and cells, and the
       ring clusters' delay cells with their delay at FF.
   * - ``scan-shift``, ``timing-record``
     - The scan shift simulation shifts through every chain, and the
       timing record counts the ``scan_en`` endpoints, both with the unused
       spare flops counted apart.
   * - ``early``
     - Sign-off's early check of constraints and taps on the placed
       database with the spares.

Opcode 3 as peek
----------------

Opcode 3 is a peek: a lookup that leaves recency alone. A peek matches like
a lookup, takes the same extra passes and the same latency, and answers
``HIT`` with the handle or ``MISS``. It changes neither the reference bits
nor the PLRU tree, nor the bucket row or the free list, and takes no
eviction slot, so the host can read or dump the table without making every
entry recently used. What you see at the ports is in *Phyllite-LRU
interface*. Release 1.5 answers opcode 3 with ``ERROR``. Release 1.6 made
the peek as a change in metal and vias on release 1.5's base layers;
release 1.7 lays it out with the rest of the RTL.

The peek is in the shard alone.

* In S1 the signature match does not exclude opcode 3.
* In S3 the status decode answers opcode 3 as a lookup.
* A hit under opcode 3 selects the recency row of the miss outcome, which
  holds the row as it was read for every operation but an insert. The
  write-back then writes back the row that it read, and the forward carries
  that same row. Suppressing the recency write alone would be wrong,
  because the forward select is ``wb_valid`` and an equal bucket, whatever
  the write flags.
* The peek term comes from ``s1_op``, which S1 loads and which holds
  through S2 and S3 because a shard issues every other cycle. It always
  holds the opcode of the operation in S3, never that of the younger one in
  S1, so the decode must not come from ``s0_op``.

No register is added for it, and the hazard unit's issue rules single out
inserts and deletes only.

Verification of the peek
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes opcode 3 as a peek through ``model/peek.patch``,
which make applies to a copy (``build/model/lru_model.sv``), so the random
runs' share of opcode 3 is peeks. The directed run has a peek hit, a peek
miss and peeks that need a second pass, each timed alone against a lookup
of the same key (10 cycles, and 14 with the second pass). It also has the
function case
in every shard, once with the peeked way in key store 0 and once in key
store 1: fill a bucket, peek the way that the tree would replace, insert,
and the peeked way is replaced; with a lookup in place of the peek another
way is replaced. The hazard run has peeks back to back with lookups,
inserts and deletes on one bucket, and a lookup of bucket 5's victim
followed in the next slot by a peek of bucket 9, and the reverse, each
followed by an insert into bucket 5, so that a decode from the wrong stage
is seen.

The shard pipeline's Murphi model has the peek. Its environment can issue a peek of any key, and the reference copy answers it
as a lookup and leaves every table unchanged. When a peek completes in S3,
the model checks its answer and handle, that it writes back the bucket and
recency rows that it read, that the tables still hold those rows, and that
it writes no key row and neither pops nor pushes the free list. An
invariant checks that every row that the write-back register leaves
unwritten is already in the tables, because a following operation on the
same bucket takes the whole row. The model finds no error in 9,772,246
states at its usual size (two buckets of two ways, four keys, a queue of one
entry) in about 200 s. It leaves out the peek's latency and the eight-way
tree, and since it reads each operation's kind from its own stage it cannot
show whether the decode comes from the right register; the hazard run
covers that. At this size no peek needs a third pass.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - budget
     - source
   * - instances as placed
     - about 50,000, about 14,000 of them flops and 3,500 hold buffers,
       and apart from these about 1,060 spare cells, 64 of them flops
     - the specification
   * - SRAM read to register
     - 240 ps clock to output, 55 ps setup, 63 ps hold with 8 ps
       uncertainty, with the 10% derate
     - the macros' typical-only Liberty
   * - hold buffers at SRAM inputs
     - about 3,500
     - one per input driven from a nearby flop at FF
   * - hold buffers, by class of path (``make hold-buffers``)
     - at most 50 between ``clk`` registers, none at memory inputs, at
       most 380 between ``ring_clk`` registers, at most 1,420 in all
     - the clock tree by shard. The ring class needs about five delay
       cells on each of the 65 bits of the configuration holding register
       and the read multiplexer into ``ring_out_data``, and about 43 on the
       synchronizer and handshake stages, since every ``ring_clk`` path
       needs about 200 ps at the fast corner. Release 1.3's bounds of 300
       and 1,350 left these out.
   * - lookup latency
     - 9 cycles, 10 with the parity wait
     - pipeline above
   * - shard load
     - 0.25 of 0.5 operations a cycle with 4 shards, 0.33 with 3
     - uniform hashing
   * - static drop
     - 3% of each rail
     - the specification
   * - SLVT cells
     - at most 32% of cells
     - the specification

Verification
------------

The reference model is a SystemVerilog class that executes requests one at
a time in each shard's order of acceptance. The testbench uses it as its
scoreboard. Its runs are directed operations, random traffic with
backpressure, each reset alone in mid-traffic with an access in the first
cycle after it, a ring run, and the sustained workload (``+test=workload``),
which prints ``FIGURE ops_per_cycle`` and gives the activity for power. A
directed run prints ``FIGURE lookup_latency_cycles``. The two random runs
start from power-up with the ring clock stopped until long after the sweep
and with a ring clock of 220 to 400 ns, and check that ``req_ready`` rises
at the sixth ``clk`` edge after G3 and that the first answers follow the
reset values of ``SEED`` and ``SHARD_EN``; ``make startup-states`` repeats
these two start-ups from 48 random power-up states each. The ring-reset run
ends with a ring reset of 30 ring cycles in traffic and ``OCCUPANCY`` read
in every ring cycle. Two small Murphi models cover both transfers between
the domains from power-up under independent resets, and the shard
pipeline's hazard loop.
