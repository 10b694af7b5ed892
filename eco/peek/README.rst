Release 1.6's change in metal
=============================

Release 1.6 made opcode 3 a peek on release 1.5's base layers, in metal and
vias alone, with the spare cells. These scripts and patches made that
layout. They run at commit 014ecc5, where make includes ``eco/peek/*.mk``
(``make eco``, ``make signoff``); from release 1.7 the peek is part of the
RTL and is laid out with the rest, and make no longer includes them. The
run record *Opcode 3 as peek* gives the runs.

Gate-level change
-----------------

``eco/peek/change.tcl`` edits release 1.5's routed database. It finds each
shard's logic from the register names, which synthesis keeps, and takes
gates from the nearest clusters with an unused gate of the type. Each
shard gets the same eleven gates, and a buffer after each select gate that
takes over the multiplexer's own pins.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - gate
     - spare
     - function
   * - ``peek_sN_op0``, ``peek_sN_op1``
     - ``inv``
     - the true opcode bits from the QN outputs of ``s1_op``, beside the
       register. The inverters that synthesis put on QN are as weak as
       INVxp33, and loading them broke the slew limit at SS.
   * - ``peek_sN_peek``, ``peek_sN_peek_low``
     - ``nor2``, ``nand2``
     - the peek and its complement, beside the register
   * - ``peek_sN_status_op0_high``, ``_op0_low``, ``_op1_high``, ``_op1_low``
     - ``nor2``, ``nand2``
     - the opcode that the status decode reads, with 3 taken as 0, at the
       polarity of each input: op'[0] = op[0] & !op[1] and op'[1] =
       op[1] & !op[0]
   * - ``peek_sN_hit0_select``, ``peek_sN_hit1_select``
     - ``ao22``
     - the OR of a hit select and the peek, so that a peek picks neither
       hit row. A select is low to pick its row.
   * - ``peek_sN_miss_select``
     - ``ao22``
     - the miss select held low for a peek, except under reset, which
       clears the row
   * - the select's name, its gate then named ``..._gate``
     - ``buf``
     - drives the 15 to 24 multiplexer pins of a select. Driven by the
       AO22's x1 output alone, shard 0's ``hit1`` select left +111.5 ps of
       setup at SS, and +127.0 ps with the buffer (run record *Opcode 3 as
       peek*).

The recency multiplexer of each bit is an OA gate inverted into the
register, with one OR group for each outcome. The script gates each select
where the select nets below it serve the multiplexer alone: above a buffer
whose input lies below V5, at an input of the OR that forms the select, or
else on the multiplexer's own pins. The opcode term of the signature match,
the OR of the S0 opcode's QN outputs, is tied off: its eight loads move to
the tie-high net of the nearest cluster, and the OR is left driving nothing.

The change takes 49 of the 896 spare gates (5.5%): 12 ``ao22``, 12
``nand2``, 12 ``nor2``, 8 ``inv`` and 5 ``buf``, from 17 clusters in columns
5 to 10 (the buffers serve shard 0's hit selects, shard 1's and shard 2's
``hit0`` select and shard 3's miss select).
No spare flop is used, and no cell is added, moved, resized or removed.
The script writes ``spares.tsv`` (each gate with its spare and place),
``pins.tsv`` (172 moved pins with their release 1.5 and new nets) and
``nets.tsv`` (114 changed nets with their release 1.5 layers) under
``build/eco/peek/change``.

Before it edits, the script reads each moved pin's setup slack at SS in
``func`` and hold slack at FF from release 1.5's sign-off, which
``eco/peek/pin_slack.tcl`` reports, and stops if a pin that gains a gate
after a hit select has less than 160 ps: the gate and its detour cost 20 to
40 ps at SS. It also stops on a changed net that release 1.5 routed on V5 or
above, because such a net would lose that wiring. None of the 65 changed
nets of release 1.5 reaches V5, and 49 are new.

The worst slack through the moved pins, over the four shards, in ps, from
release 1.5's sign-off and the change's (``make peek-slack``, run record
*Opcode 3 as peek*):

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 15 15

   * - pins
     - count
     - setup at SS before
     - setup at SS after
     - hold at FF before
     - hold at FF after
   * - ``hit0`` selects
     - 61
     - +212.6
     - +129.1
     - +131.2
     - +127.2
   * - ``hit1`` selects
     - 20
     - +219.0
     - +127.0
     - +134.6
     - +136.0
   * - miss selects
     - 18
     - +225.9
     - +142.6
     - +139.1
     - +150.3
   * - status decode inputs
     - 41
     - +566.8
     - +468.4
     - +41.5
     - +66.1
   * - match term, tied off
     - 32
     - +242.9
     - constant
     - +82.3
     - constant

Sign-off's worst setup at SS in ``func`` is +127.0 ps after the change, on
shard 0's ``hit1`` select, against +130.7 ps in release 1.5.

Routing and masks
-----------------

The script drops the changed nets' wiring and writes a patched DEF.
``eco/peek/route.tcl`` reads it in a session of its own, turns every other
signal net into special wiring with its shapes, so that the router holds
it, and routes the 114 changed nets on M2 to M5. ``eco/peek/splice.py`` puts
their wiring into the patched DEF, and ``eco/peek/assemble.tcl`` writes the
flow variant ``peek`` (``6_1_fill.odb`` with its SDC), on which the flow's
report and GDS steps run. ``make eco`` does all of this from the base
build, and ``make signoff`` runs release 1.5's sign-off first, because the
change reads its slack.

The change alters V1 to V4 and M2 to M5, eight of the thirteen metal and
via masks. M1, V5, M6, V6 and M7 stay as they are, and ``make
mask-compare`` finds their merged shapes in the changed GDS equal to
release 1.5's. Each new VIA12 lands inside a cell pin, so its M1 enclosure
adds no M1 shape.
