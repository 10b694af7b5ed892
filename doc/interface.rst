Phyllite-LRU interface
======================

Phyllite-LRU is a hash table of 4,096 entries with 128-bit keys, kept as
four shards of 1,024 entries. You send it lookup, insert, delete and
peek requests on the request port (peek from release 1.6). Each request is
answered on the response port with a status and a 12-bit handle. When an
insert has to replace a live entry, the replaced key leaves on the
eviction port. Configuration and counters are reached through a
register-ring node.

This page gives everything that you can see at the ports and registers.
It is written so that a testbench can be built from it alone.

Ports
-----

Every port except the ring and the resets is synchronous to the rising edge
of ``clk``. The ring ports are synchronous to ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``req_valid``
     - in
     - 1
     - request present
   * - ``req_ready``
     - out
     - 1
     - request accepted when both are high at a clock edge
   * - ``req_key``
     - in
     - 128
     - key
   * - ``req_op``
     - in
     - 2
     - opcode (see below)
   * - ``req_tag``
     - in
     - 16
     - returned unchanged with the response
   * - ``rsp_valid``
     - out
     - 1
     - response present
   * - ``rsp_ready``
     - in
     - 1
     - response taken when both are high at a clock edge
   * - ``rsp_handle``
     - out
     - 12
     - ``{shard[1:0], index[9:0]}`` of the entry, or 0
   * - ``rsp_status``
     - out
     - 3
     - outcome (see below)
   * - ``rsp_tag``
     - out
     - 16
     - the request's tag
   * - ``evict_valid``
     - out
     - 1
     - eviction record present
   * - ``evict_ready``
     - in
     - 1
     - record taken when both are high at a clock edge
   * - ``evict_handle``
     - out
     - 12
     - handle that the replaced key held, and that the new key now holds
   * - ``evict_key``
     - out
     - 128
     - the replaced key
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - incoming ring frame
   * - ``ring_in_addr``
     - in
     - 16
     - node number in bits 15:8, register in bits 7:0
   * - ``ring_in_data``
     - in
     - 32
     - write data, or read data of an earlier node
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_addr``, ``ring_out_data``
     - out
     - as above
     - outgoing ring frame
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

All three ``clk`` ports use the usual valid/ready rule. A sender must keep
valid and the payload steady until the transfer, and the receiver can
change ready at any time. ``req_ready``, ``rsp_valid`` and ``evict_valid``
come from flops. Hold ``scan_en`` and ``scan_mode`` at 0 in normal use.

Requests and opcodes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - ``req_op``
     - name
     - effect
   * - 0
     - lookup
     - finds the key, and on a hit marks its entry as recently used
   * - 1
     - insert
     - stores the key unless it is present, replacing an older entry of
       the same bucket when needed
   * - 2
     - delete
     - removes the key if it is present
   * - 3
     - peek
     - finds the key like a lookup and changes nothing, from release 1.6.
       Release 1.5's layout answers ``ERROR`` and changes nothing.

A peek lets you read or dump the table without making every entry that
you read recently used, which would defeat the replacement. A core of
release 1.5 answers every peek with ``ERROR`` and one of release 1.6
never answers ``ERROR``, so one peek tells you which release you have.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 55 20

   * - code
     - name
     - meaning
     - ``rsp_handle``
   * - 0
     - ``HIT``
     - lookup or peek found the key
     - the key's handle
   * - 1
     - ``MISS``
     - lookup, peek or delete did not find the key
     - 0
   * - 2
     - ``INSERTED``
     - insert stored the key in a free way with a free index
     - new handle
   * - 3
     - ``REPLACED``
     - insert stored the key over a replaced entry, which is sent on the
       eviction port
     - new handle (equal to the replaced entry's)
   * - 4
     - ``EXISTS``
     - insert found the key already present and changed only its recency
     - the key's handle
   * - 5
     - ``DELETED``
     - delete removed the key
     - the removed key's handle
   * - 6
     - ``FULL``
     - insert found no free index and no entry in the bucket to replace
     - 0
   * - 7
     - ``ERROR``
     - opcode 3 on release 1.5's layout, never given from release 1.6
     - 0

A handle stays with its key until the key is deleted or replaced. After
that the same handle can be given to another key.

Table behaviour
---------------

The behaviour below is exactly what the reference model executes, one
request at a time in the order in which each shard accepted them.

Hash
~~~~

The hash is a CRC-32 with polynomial 0x04C11DB7, computed MSB first over
the 128 key bits (bit 127 first), starting from the register ``SEED``,
without reflection or final inversion. One step is::

   feedback = crc[31] ^ key[i]
   crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0)

From the final value, bits 22 to 10 are the signature, bits 9 to 2 the
bucket, and the shard is the n-th enabled shard (counting from shard 0)
with n = (crc[31:24] x E) >> 8, where E is the number of enabled shards.

The CRC is linear, so keys that differ by a multiple of the polynomial
(for example ``K`` and ``K ^ 128'h1_04C11DB7``, or that constant shifted
left) always share shard, bucket and signature.

Buckets and entries
~~~~~~~~~~~~~~~~~~~

Each shard has 256 buckets of eight ways and 1,024 entry indices. A way
is either free or holds one key, its signature and its index. Each bucket
also keeps a seven-bit tree pseudo-LRU state and one reference bit for each
way.

The free indices of a shard are kept on two stacks. Stack 0 holds indices
0 to 511 and stack 1 indices 512 to 1023 (the stack of index ``i`` is
``i[9]``). After a core reset every way is free, every reference bit and
tree bit is 0, and stack ``s`` gives out its indices in increasing order,
``512*s`` first.

Recency
~~~~~~~

The tree has node 0 at the root (ways 0 to 3 against 4 to 7), node 1 for
ways 0 to 3, node 2 for ways 4 to 7, and nodes 3 to 6 for the pairs 0-1,
2-3, 4-5 and 6-7. A node's bit 0 points to its lower half, 1 to its upper
half.

*Touching* way ``w`` sets its reference bit and sets each node on its path
to point away from it (for example, touching way 5 sets node 0 to 0, node 2
to 1 and node 5 to 0).

*Choosing a victim* from a non-empty set of ways starts at the root and, at
each node, follows the bit unless that half holds no way of the set, in
which case it takes the other half.

Operations
~~~~~~~~~~

The key is compared with every valid way of its bucket whose signature
matches. At most one can hold the key.

Lookup
   On a hit, touch the way and answer ``HIT``. Otherwise answer ``MISS``.

Peek
   On a hit, answer ``HIT`` with the key's handle. Otherwise answer
   ``MISS``. No way, reference bit, tree bit or stack changes, and nothing
   is sent on the eviction port.

Insert
   1. If the key is present, touch its way and answer ``EXISTS``.
   2. Otherwise, if the bucket has a free way and either stack is not
      empty, pop an index from the stack with more entries (stack 0 when
      they are equal), store the key in the lowest free way, touch that
      way and answer ``INSERTED``.
   3. Otherwise, if the bucket has a valid way, choose a victim. The
      candidates are the valid ways whose reference bit is 0. If there is
      none, first clear the reference bits of all eight ways and take every
      valid way as a candidate. The new key takes the victim's way and index,
      the way is touched, the old key and its handle are sent on the
      eviction port, and the answer is ``REPLACED``.
   4. Otherwise (no valid way and both stacks empty) answer ``FULL``.

Delete
   On a hit, free the way, clear its reference bit, push its index onto
   stack ``index[9]`` and answer ``DELETED``. The tree is not changed.
   Otherwise answer ``MISS``.

Peek on release 1.5
   Answer ``ERROR`` and change nothing.

Step 3 replaces a live entry only when the bucket is full or both stacks
are empty, and ``FULL`` is given only when the bucket holds nothing to
replace. Any number of ways of one bucket can share a signature.

Timing
------

The uncontended latency of a lookup or a peek, from the clock edge at
which the request is accepted to the edge at which its response is
accepted with ``rsp_ready`` high, is 9 or 10 cycles. The extra cycle is
taken when the request reaches its shard in a cycle of the wrong parity.

Each shard starts at most one operation every other cycle, so four
shards sustain one request a cycle with uniformly hashed keys. Two
operations on one bucket one slot apart cost the younger one a slot. An
insert right after an insert or a delete of the same shard also waits one
slot, but not an insert right after a lookup or a peek. A lookup, peek,
insert or delete takes four more cycles for each pass after the first,
and its shard starts nothing else meanwhile. A pass compares, in each key
store (half of the shard's entries each), the lowest-numbered way among
the matches not yet compared, and an operation takes as many passes as
the key store that needs more. An insert also reads the row of its new
index or victim, in that index's key store, in the pass of that key
store's last match (the first pass if it has none), or in the pass after
it when that match stands in another row, which gives that key store one
pass more. An operation ends at the pass that finds its key, but its
shard starts nothing in the next slot if that pass was marked for
another. These rules treat a peek as a lookup, so a peek always takes as
long as a lookup of the same key would in its place.

Ordering
--------

Requests can meet on one bucket, one key-store row, one free-list stack,
one output port, or across a reset. The outcomes are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - where requests meet
     - outcome
   * - one key, or one bucket
     - Requests are executed in the order in which they were accepted at
       ``req_*``, since equal keys and equal buckets always go to one
       shard. Each sees the result of every earlier one. A peek leaves no
       result for later ones to see.
   * - one key-store row (two entries ``i`` and ``i^1`` in different
       buckets)
     - Executed in acceptance order. A key written by one request is seen
       by every later one.
   * - one free-list stack
     - Pops and pushes happen in acceptance order within the shard, so an
       insert right behind a delete gets the index that the delete freed
       when it pops that stack.
   * - response port
     - Responses of one shard leave in acceptance order. Responses of
       different shards can leave in any order. Requests on one key are
       therefore answered in order.
   * - eviction port
     - Evictions of one shard leave in acceptance order, those of
       different shards in any order.
   * - response against eviction
     - The response of an insert that answers ``REPLACED`` is presented
       only after its eviction record has been accepted on
       ``evict_*``. A handle is therefore always closed on the eviction
       port before it is reported for its new key. With ``evict_ready`` held
       low, the responses of each shard stop at its first ``REPLACED``.
   * - merges between shards
     - Each merge serves the shards in turn, so no shard waits more than
       three transfers behind the others.
   * - request port
     - ``req_ready`` can be low in any cycle, for example while the
       request's shard has a full queue. A request held at the port also
       holds those behind it.

Peeks take their place in this order like lookups. The table gives the
outcome of a peek and another request on one key, accepted in the order
shown. It holds whether the two issue in consecutive slots of their shard
or further apart, because consecutive slots only cost the younger one a
slot.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - older
     - younger
     - outcome
   * - lookup
     - peek
     - The peek answers as the lookup did, with the same handle on a hit.
       The lookup's touch stands.
   * - peek
     - lookup
     - The lookup answers as the peek did, and touches the way as it would
       without the peek.
   * - peek
     - peek
     - Both answer alike, with the same handle on a hit.
   * - insert
     - peek
     - The peek sees the insert. It answers ``HIT`` with the handle of an
       ``INSERTED``, ``REPLACED`` or ``EXISTS`` answer, and ``MISS`` after
       ``FULL``. Its response leaves after the insert's, and after a
       ``REPLACED`` answer only once the eviction record has been
       accepted.
   * - peek
     - insert
     - The peek answers from the table as it stood before the insert. After
       a ``HIT`` the insert answers ``EXISTS`` with the same handle. After a
       ``MISS`` it stores the key, or answers ``FULL``.
   * - delete
     - peek
     - The peek answers ``MISS``.
   * - peek
     - delete
     - After a ``HIT`` the delete answers ``DELETED`` with the same handle.
       After a ``MISS`` it answers ``MISS``.

With different keys on one bucket, a peek changes the outcome of no other
request. The only one that changes the peek's answer is an older insert
that replaces the peeked key, after which the peek answers ``MISS``.

A peek never protects an entry from replacement. It leaves the reference
bits and the tree as they were, so every later insert on the bucket takes
the same free way, index or victim as it would without the peek. An entry
that you only peek at is replaced as early as one that is never read. For
example, with a lookup, a peek and an insert on one bucket in that order,
the insert replaces the way that it would replace after the lookup alone.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is asynchronous. Its fall is sampled by two flops. Let E1 be the
first rising edge of ``clk`` at which ``rst_n`` is sampled low. Transfers
at E1 and E2 complete as usual at all three ports. From E3 on,
``req_ready``, ``rsp_valid`` and ``evict_valid`` are 0, and every request
accepted before E3 that has not been answered is dropped without a
response or eviction record. Hold ``rst_n`` low for at least four
``clk`` cycles, with the clock running. At power-up these outputs are
undefined before E3, and ``ring_out_*`` before the first ``ring_clk``
edge, so ignore them until then. While the ring node samples ``rst_n`` low
(through two ``ring_clk`` flops), ``STATUS`` bit 0 reads 0 and the node
takes no counter snapshot.

After ``rst_n`` rises, the core clears the table over 256 cycles and then
takes the seed and shard enables from the ring node, as they stand in its
registers at some time after the sweep begins. ``req_ready`` rises
only when both are done. The first request can be given in the first
cycle after that and is accepted at the next edge. The occupancy and
eviction counters restart from 0.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` is sampled by two flops in the same way. Let F1 be the
first rising edge of ``ring_clk`` at which ``ring_rst_n`` is sampled low.
Frames at F1 and F2 are still executed. From F3 on, the node's registers
take their reset values and every frame passes one ring cycle late and
unchanged, so frames for other nodes are never lost. Let G1 be the first
edge at which ``ring_rst_n`` is sampled high again. Frames at G1 and G2 also
pass unchanged, and the node executes frames again from G3. A frame for
this node that passes unexecuted keeps ``ack`` clear, so its sender can
tell that it must send it again. A ring reset never changes the table or
its hash in a core that is running, since the core takes the seed and
enables only once, when it starts.

Hold ``ring_rst_n`` low for at least four ``ring_clk`` cycles, with the
clock running, at power-up too. The ring domain's registers take their
reset values at the third edge, and until then they can hold their
power-up values. The core takes the seed and enables only while it
samples ``ring_rst_n`` high (through two ``clk`` flops), so it must see the
pin rise only after that third edge. The fourth cycle covers the pin's
skew between the two domains' samplers, which the constraints bound to
1 ns. With that minimum the core never takes anything that the ring domain
sent before its reset.

From G3 the counters and ``STATUS`` bit 1 read 0 until a snapshot that
the core took after the ring reset arrives. A snapshot that the core took
before or during the ring reset is dropped, and with ``clk`` at 1 ns and
``ring_clk`` at 10 ns the first one after it can be read from G9, or one
ring cycle later if a synchronizer resolves late.

The core starts only when the ring node can hand it the seed and enables,
so ``ring_clk`` must run and ``ring_rst_n`` must be high for the core to
leave its reset.

Start-up
~~~~~~~~

After both resets, ``req_ready`` rises once the core has cleared the table
and has taken the seed and enables from the ring node. The node starts
sending them at G3, the first edge at which it executes frames again, and
sends them again every seven ``ring_clk`` cycles (70 ns) for as long as
``ring_rst_n`` stays high. Each transfer is captured by the core at the
third ``clk`` edge after it starts, since the core samples it through two
flops. The core takes the first transfer that it captures after the
sweep, starts at the next edge, and has ``req_ready`` high from the edge
after that. Counting the first ``clk`` edge at which ``rst_n`` is sampled
high as edge 1, the sweep is over from edge 259 on. A transfer that the
core captures while it samples ``ring_rst_n`` low is dropped, so a core
that waits to start keeps ``req_ready`` low while ``ring_rst_n`` is low,
whatever the ring domain held at power-up.

When ``ring_rst_n`` is released last, 240 ns or more after ``rst_n``, the
sweep is over before the first transfer arrives, and that transfer sets
the rise. The table gives its timing with ``ring_clk`` at 10 ns and ``clk``
at 1 ns, both running. Times count from the rise of ``ring_rst_n``, and
the ranges come from the phase of the two clocks. The figures in
parentheses apply when a synchronizer flop resolves one cycle late, once
in each clock domain.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - event
     - edge
     - ``ring_clk`` cycles
     - ``clk`` cycles (ns)
   * - ``ring_rst_n`` sampled high (G1)
     - first ``ring_clk`` edge after the rise (second)
     - 0 to 1 (2)
     - 0 to 10 (20)
   * - node leaves its reset, transfer starts (G3)
     - G1 + 2
     - 2 to 3 (4)
     - 20 to 30 (40)
   * - transfer captured by the core
     - third ``clk`` edge after G3 (fourth)
     - 2.2 to 3.3 (4.4)
     - 22 to 33 (44)
   * - ``req_ready`` high
     - from the fifth ``clk`` edge after G3 (sixth)
     - 2.4 to 3.5 (4.6)
     - 24 to 35 (46)
   * - first request accepted
     - sixth ``clk`` edge after G3 (seventh)
     - 2.5 to 3.6 (4.7)
     - 25 to 36 (47)

A request that you hold at the port from before the release
is accepted at the first edge with ``req_ready`` high, and never earlier.
In the testbench's runs at three clock phases the first request was
accepted 26.0 to 35.5 ns after the release, at the sixth edge after G3
every time (run record *Start-up window of req_ready*).

When the sweep ends later than the first transfer, the sweep sets the
rise. The core then waits for the next repeat of the transfer, for up to
one repeat period, so the first request is accepted at an edge from 261 to
330, counted as above. Where the synchronizers resolve late the period
grows to 90 ns, and the last edge to 350. A core reset shorter than a
``ring_clk`` cycle can move the later repeats by one ``ring_clk`` cycle
either way.

Ring node
---------

Every frame passes the node with one ``ring_clk`` cycle of delay. A frame
with ``valid`` set, ``ack`` clear and ``addr[15:8]`` equal to the node
number (5) is executed. The node sets ``ack``. On a write it writes
``data`` to register ``addr[7:0]`` and passes ``data`` on. On a read it
replaces ``data`` with the register's value. Every other frame, including
one with ``valid`` clear, passes unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 20 46

   * - addr
     - register
     - access
     - reset value
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x4C52_0104, or 0x4C52_0103 with three shards
     - 0x4C52 in bits 31:16, version 1 in 15:8, shard count in 7:0
   * - 0x01
     - ``SEED``
     - RW
     - 0xFFFF_FFFF
     - CRC start value, used from the next core reset on
   * - 0x02
     - ``SHARD_EN``
     - RW
     - 0x0000_000F
     - bit ``k`` enables shard ``k``, bits 31:4 read 0, used from the next
       core reset on; a value with no shard enabled is taken as all enabled;
       with three shards bit 3 is kept and enables nothing
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bit 0 is 1 while the core accepts requests (running), bit 1 is 1
       once a counter snapshot has arrived since the ring reset; bit 0 lags
       the core by two ``ring_clk`` cycles and reads 0 at G3 and G4 of a
       ring reset
   * - 0x04 to 0x07
     - ``OCCUPANCY0`` to ``3``
     - RO
     - 0
     - entries in use in shard 0 to 3, from 0 to 1,024
   * - 0x08 to 0x0B
     - ``EVICTIONS0`` to ``3``
     - RO
     - 0
     - ``REPLACED`` answers of shard 0 to 3 since the core reset, modulo
       2\ :sup:`32`
   * - others
     - none
     - none
     - none
     - read as 0, writes ignored, acknowledged

Writes to read-only registers are acknowledged and ignored. The counters
are a snapshot that the core sends continuously. A read returns a
snapshot that is at most 16 ``ring_clk`` cycles old, and the
eight counters of one snapshot were taken in the same core cycle. A
snapshot's age counts ``ring_clk`` cycles, and ``ring_clk`` may stop while
the core runs. While the core is in reset or clears the table, the last
snapshot stays. After a ring reset the counters and ``STATUS`` bit 1 read 0
until a snapshot that the core took after the reset arrives (section
"Ring reset alone").
