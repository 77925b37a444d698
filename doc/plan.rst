Douai-AGE plan
==============

Douai-AGE is the all-gather engine of one compute tile. The 32 tiles of the
chip form a ring on four independent channels, and every tile lands every
other tile's chunk in its own landing window. A chunk leaves its origin
compressed, crosses up to 31 tiles still compressed, and is decompressed to
BF16 at every tile it reaches. The engine is built in ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C) as four hardened channel partitions
(``age_channel``, instances ``u_ch0`` to ``u_ch3``) and a top level
(``douai_age``) that holds the twelve memories.

Ports, link codes, registers and the outcome of colliding requests are given
in the interface specification. This document gives the
operation behind them, the budgets and the physical plan.

Data flow
---------

The tile's own chunk comes in on the local port, 16 BF16 elements a beat and
two beats a block. Every beat is written unchanged into the landing banks,
and the encoder compresses each 32-element block to FP8 or to a sparse
block, as ``FORMAT`` says. Block ``g`` of the window goes to channel ``g mod
4``. The store writer of that channel packs its blocks into segments and
writes them into the channel's 256x64 compressed store.

A segment is always nine flits (72 bytes): a 4-byte header and as many whole
blocks as fit in the other 68 bytes, zero-padded. An FP8 block is 33 bytes,
so a segment holds two of them. A sparse block is 4 to 68 bytes, so a
segment holds 1 to 17. The header carries the origin tile, the format, the
remaining hop count, the number of blocks and the index of the first block.
Fixed-length segments let credit move around the ring in whole segments,
and the block count tells padding from an all-zero sparse block.

When software writes the start command, each channel's transmit packer reads
its store and sends the own segments to the east. A flit that arrives on the
west edge is captured on ``rx_clk`` into the channel's asynchronous FIFO. Two
read pointers read the FIFO on ``clk_core``:

* The forward pointer sends segments with a nonzero hop count across the
  partition to the packer, which sends them east with the hop count
  decremented.
* The landing pointer feeds the unpacker, which splits the segment into
  blocks and each block into rows of eight elements. The dequantizer turns
  a row into eight BF16 values, and the row goes to the top's crossbar and
  into the banks.

A FIFO slot is freed once both pointers have passed it, and every four freed
slots return one credit unit upstream. Forwarding therefore never waits for
landing. A sparse block with fewer than 14 nonzero values arrives faster than
a row a cycle can land it, so a long run of such blocks is landing-limited:
the FIFO fills, credit returns slow down and the upstream tile sends at the
landing rate. Forwarding latency is unchanged, because the forward pointer
leads.

Link protocol
-------------

Credit and the bubble rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps a count of free slots in the downstream FIFO. It sets
the count to 24 on a GRANT code, adds 4 on each RETURN code, and takes 9
when it sends a HEAD. A forwarded segment may start when the count is at
least 9. An own segment may start only when the count is at least 18, so
that a whole segment of space is always left for the forwarded traffic
behind it. While every item in the FIFOs is a whole segment, free space moves around the ring in whole segments, and a ring in which every tile injects at once cannot fill every FIFO. Cut copies and copies closed by a CUT or ABORT are shorter; the interface specification (section Short items and deadlock) restates the argument for them and says what checks it. The ring model (``model/ring.m``) checks this with
three tiles, including a landing-limited tile.

The check sits at the east end of the partition beside the registered
``tx_credit`` input. It is one compare and one subtract against a constant,
so it closes in one cycle whatever the block sizes are.

Preemption
~~~~~~~~~~

A forwarded flit must not wait behind an own segment, since the forwarding
latency limit holds whenever downstream credit is available. When a
forwarded HEAD reaches the packer while an own segment is going out, the
HEAD is sent in the next flit and the own segment is cut there. The own
segment gave back its unsent slots, and its 18-slot start rule left at least
9 for the HEAD, so the HEAD always has credit.

The one exception is an own segment whose next flit is its TAIL. The TAIL
goes first and the HEAD follows in the next cycle from the packer's queue,
so the own segment is not cut one flit before its end. The HEAD still finds
9 slots, because nothing but the TAIL was sent in between. The cycle that
the HEAD waited stays with the flits behind it until the forward FIFO runs
empty, so the packer allows the next such wait only after the forward path
has reported an empty FIFO since the last one, with its queue empty. Until
then a HEAD cuts an own segment at its TAIL as before. A wait therefore adds
at most one cycle to any forwarded flit.

The receiver sees the HEAD while a segment is open and closes the open one as
cut. It keeps the blocks that were complete and drops the incomplete one.
A tile that was forwarding the cut segment sends the HEAD on in the same way,
so the cut travels with the segment. When that HEAD is not forwarded itself
(its hop count is zero), the tile sends a CUT code in its place, so the cut
segment does not stay open downstream and block own injection there.

The packer sends the cut segment again, whole, once ``16 * (origin mod 8) + 15``
cycles with no forwarded segment waiting or open have passed since the cut,
where origin is the tile's own origin field. Landing the blocks a second
time writes the same data. The wait matters at the start of a gather: when
every tile sends at once, each own HEAD can cut the next tile's own segment,
and with equal resend times that pattern would repeat without end (the ring
model shows such a cycle). Different waits on neighbouring tiles break it.
The wait counts only quiet cycles because, on a 32-tile ring, each tile
forwards about 30 cut copies back to back after the first cut, for about 250
cycles. A wait counted from the cut would have ended long before, and every
tile would then send again in the same gap and be cut again. Neighbouring
waits differ by 16 cycles, more than the 9 cycles of a whole segment.

A cut costs bandwidth, not correctness. At the start of a gather every tile
sends its first own segment at once, and over equal links with no wire the
first forwarded HEAD arrives eight cycles later, where the own segment's
TAIL is due. Without the TAIL exception every first own segment was cut
there, and the resends were cut again: the 32-tile FP8 ring run (fp8@0) cut
own segments 136 times and ended after 2,278 cycles. With it, fp8@0 has no
cut and ends after 584 cycles, as with one wire cycle on every link (fp8@1,
585). Sparse segments vary in length, so a HEAD can still meet one earlier
than its TAIL, and sparse@0 still cuts own segments (see the ring runs in
the design review). With a fully loaded ring, own injection waits until
forwarded traffic thins out, as it did in the plan before preemption.

Link reset
~~~~~~~~~~

Either end of a link can be reset alone, so the link carries its own reset
handshake:

1. A tile whose transmit side is in reset (``core_rst_n``) sends LINKDOWN on
   its control lanes. Its credit count is zero after reset.
2. A tile whose receive side is in reset (``core_rst_n`` or ``rx_rst_n[c]``)
   sends LINKDOWN on its credit lanes. The transmitter that sees it sets its
   credit to zero, closes an open segment without sending more of it, and
   waits. No flit leaves more than two ``clk_core`` cycles after LINKDOWN
   reaches ``tx_credit``. The rest of a forwarded segment that was going out
   is read from the FIFO and dropped. An own segment that was going out is
   sent again later.
3. A receiver that sees LINKDOWN on the control lanes closes its open segment
   as aborted, flushes its FIFO, and sends LINKDOWN on its credit lanes until
   the control lanes have left LINKDOWN. It then sends one GRANT within 16
   ``clk_core`` cycles after the control lanes leave LINKDOWN, on a quiet
   link.
4. A receiver that is out of reset and sees no LINKDOWN on the control lanes
   sends one GRANT, within 16 ``clk_core`` cycles after its reset port rises
   on a quiet link. Before that it sends LINKDOWN.
5. When a FIFO is flushed while its forward pointer has a segment open, the
   packer sends an ABORT downstream in place of the missing flits, so the
   segment does not stay open at the next tile.
6. A segment that ends early gives back to the transmitter's count the slots
   it reserved and did not use, so a cut or abort loses no credit.

The unpacker starts again only at a HEAD. A flit that comes between the end
of a segment and the next HEAD is a protocol error and is skipped.

The link model (``model/link.m``) checks rules 1 to 6 with a reset of either
end at any step, and finds no lost credit, FIFO overflow, lost or duplicated
block, or deadlock.

Channel partition
-----------------

Receiver and FIFO
~~~~~~~~~~~~~~~~~

The 72 lanes are captured by plain flops on ``rx_clk`` with no logic ahead
of them, which keeps the input path short and the hold window even. In the
next cycle a non-idle flit is written into slot ``wptr`` of the 24-slot FIFO
and the write pointer advances. The pointers count over 48 states, so a full
FIFO can be told from an empty one. They are kept in a Gray code taken from
codes 8 to 55 of the 6-bit reflected code, which changes one bit at the wrap
as well. The write pointer crosses to ``clk_core`` through a two-flop
synchronizer, and slot data is read only where the synchronized pointer
shows it written.

Sizing the FIFO
~~~~~~~~~~~~~~~

Line rate needs enough slots to cover a credit loop, plus the slots that a
credit unit holds back, plus one segment. The credit loop, counted from one
credit check to the next check that can use the returned credit, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Transmit register and falling-edge launch
     - 1.5
   * - Capture, slot write, synchronizer and read register downstream
     - 5
   * - Credit return register (``rx_credit``)
     - 1
   * - ``tx_credit`` input register and count update
     - 1.5
   * - Total
     - 9

A credit unit holds back up to 3 slots, and a segment is 9, so line rate
needs at least 9 + 3 + 9 = 21 slots. Own injection into an idle link needs
18 slots of credit, which the same 21 cover. Own segments alone then go out at 0.72 flit a cycle (interface specification, section Own injection rate); back to back they would need 29 slots. ``D`` is therefore 24, the top
of the accepted range, and the three extra slots absorb the worst
``rx_clk`` phase.

Forward path and packer
~~~~~~~~~~~~~~~~~~~~~~~

The forward read register at the west end decides from the header whether a
segment is forwarded (hops nonzero) or skipped, and decrements the hop count.
Two register stages carry the forwarded flit across the partition. The
packer at the east end chooses between the forwarded flit and the own
segment, checks credit and loads the transmit register, whose falling-edge
copy drives the lanes. ``tx_clk`` is taken from the same clock branch as the
falling-edge flops.

Forwarding latency is counted from the ``rx_clk`` edge that captures a flit
at the west pins to the ``tx_clk`` edge that presents it at the east pins,
in core cycles, at the worst phase of ``rx_clk``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Capture register (``rx_clk``)
     - 0
   * - Slot write and pointer update (``rx_clk``)
     - 1
   * - Pointer synchronizer, two flops plus phase
     - 3
   * - Forward read register, hop decision
     - 1
   * - Two register stages across the partition
     - 2
   * - Packer, credit check and transmit register
     - 1
   * - Falling-edge launch
     - 0.5
   * - Wait of a HEAD behind an own TAIL, at most one
     - 1
   * - Total
     - 9.5

The limit is 10 cycles, which leaves half a cycle. Because forwarded
segments preempt own segments, and a HEAD waits for an own TAIL at most one
cycle (see Preemption), the same figure holds, whether or not the transmitter
was busy, for every forwarded flit whose segment's HEAD found credit when it
reached the packer and that had no flit ahead of it still queued behind a HEAD
that waited for credit. Such a queue drains only in idle input cycles, so at
line rate a HEAD that waits delays the flits after it until the input pauses.

Unpacker and dequantizer
~~~~~~~~~~~~~~~~~~~~~~~~

The unpacker keeps a byte window over the flits of the landing pointer. It
reads the header, then for each block the scale byte or bitmap, and keeps
them with the block's elements across flit boundaries. It hands one row a
cycle to the dequantizer: eight E4M3 bytes and the scale, or eight bitmap
bits with the values for the set bits. The dequantizer and the sparse
expander produce eight BF16 values (128 bits), and the row leaves the
partition with its window row number. An FP8 segment lands 64 elements in 9
cycles. A sparse block lands in 4 cycles, so the input rate is met while
blocks hold 14 or more nonzero values.

Encoder and store writer
------------------------

FP8 encoding
~~~~~~~~~~~~

The encoder follows the shared-scale FP8 rules of the OCP microscaling
format (E4M3 elements, E8M0 scale). For a block of 32 BF16 values with
exponent fields ``E``:

* ``emax`` is the largest ``E`` among values with ``0 < E < 255``. The scale
  byte is ``emax - 8``, or 0 when that is negative or when the block has no
  such value.
* A value with ``E = 255`` (infinity or NaN) becomes the E4M3 NaN with its
  sign. A value with ``E = 0`` (zero or subnormal) becomes zero with its
  sign.
* Any other value is divided by ``2^(s - 127)`` and rounded to nearest, ties
  to even, to E4M3, subnormals included. A result above 448 in magnitude
  saturates to 448. A result below half the smallest subnormal is zero with
  the sign of the value.

With this scale the largest value of the block lands in the top binade of
E4M3, so values from 448 to 512 times the scale saturate. That is the same
clipping as the microscaling format.

Sparse encoding
~~~~~~~~~~~~~~~

Bitmap bit ``i`` is set when bits 14 to 0 of element ``i`` are not all zero.
A negative zero is therefore dropped and lands as positive zero. Every other
value, subnormal, infinite or NaN, is carried unchanged.

Segment packing
~~~~~~~~~~~~~~~

Each channel's store writer takes its blocks in window order and packs them
greedily: a block joins the open segment if the segment then holds at most 68
bytes of blocks and at most 17 blocks, and otherwise starts a new one. The
last beat of the chunk closes every open segment. The header takes
``TILE``, ``FORMAT`` and ``HOPS`` as they were when the chunk's first beat
was accepted. A store holds 28 segments (252 words). A block that would need
a 29th sets ``ERRORS[17]``, and it and every later block of that store are
left out, since a segment's blocks must have consecutive indices.

Store writer
~~~~~~~~~~~~

The packer writes each half-block as a run of stream bytes, in one cycle and
over a 32-byte bus, into the eight word slots of its channel's store writer.
The slots form a ring in word order. The writer sends the word at its pointer
to the store once that word is complete, one word a cycle, and writes a closed
segment's zero pads and then its header word in cycles when no data word is
due. A half waits, and the whole encoder with it, until the slots it starts
are free. A sparse head of 15 or 16 values that joins an open segment is 34
or 36 bytes long, so its last bytes take a second cycle.

Load rate
~~~~~~~~~

The load rate is counted in elements over the cycles from a chunk's first
accepted beat to its last, with a beat offered in every cycle. Two limits
apply. The encoder takes one beat (16 elements) a cycle, and each store takes
one 64-bit word a cycle. A segment costs its store nine writes however many
blocks it holds. Blocks are dealt to the channels in turn, so at full rate
each channel gets a block every eight cycles, and a store whose segments hold
``m`` blocks each needs 9 cycles for every ``8m`` cycles of input. The store
ports therefore bound the rate at ``8m/9`` beats a cycle, which is below the
encoder's rate only for ``m = 1``.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Chunk
     - Blocks per segment
     - Bound from the stores
     - Load rate
   * - FP8
     - 2
     - 16/9 beats a cycle
     - 16 elements a cycle
   * - Sparse, at most 15 nonzero values in each block
     - 2 to 17
     - 16/9 beats a cycle or more
     - 16 elements a cycle, 12.8 at worst
   * - Sparse, at least 16 nonzero values in each block
     - 1
     - 8/9 beat a cycle
     - 14.2 elements a cycle

The dense case works out as follows. A block of 32 nonzero values is 4 + 64
= 68 bytes, which fills a segment's payload alone, so its segment is a
header word and eight data words. The same holds for any block of 16 or more
nonzero values, because such a block is at least 36 bytes and two of them do
not fit in 68. Every four blocks (eight beats) give each of the four stores
one segment, and a store needs nine cycles to write it. The loader can
therefore take at most 8 beats in 9 cycles, or 8/9 x 16 = 14.2 elements a
cycle, whatever it buffers.

Reaching that bound sets the slot count. Both halves of a dense block reach
the writer in consecutive cycles with four words each, while the store drains
one word a cycle. The second half thus needs four free slots while three words
of the first half still wait, which takes at least seven slots, and the writer
has eight to keep the ring a power of two. With four slots the second half
waited for the first to drain and the whole encoder stalled meanwhile, so the
load run below gave 6.52 elements a cycle (0.41 beat) for dense blocks.

The slowest pattern is a long sparse head that joins a segment. When each
block has its 15 nonzero values in its first half, every second block of a
channel joins an open segment with a 34-byte head and stalls the encoder for
a cycle, so 16 beats take 20 cycles (12.8 elements a cycle).

The testbench's load run (``+test=load`` in ``signoff run
signoff/douai_age.toml --only bench``) loads 192 FP8 blocks and then 96
blocks of 32 nonzero values at full rate, and prints ``FIGURE
load_fp8_elements_per_cycle 16.00`` and ``FIGURE
load_sparse_elements_per_cycle 14.35``. The dense figure is slightly above
the bound because the last segments are written after the last beat.

Configuration and status crossing
---------------------------------

The ring node and a mirror of the registers run on ``cfg_clk``. The
configuration registers themselves are on ``clk_core``. A write loads a
held address and value on the ``cfg_clk`` side and toggles a request bit.
The core side applies the write when it sees the toggle through its
synchronizer and toggles an acknowledge bit back. Each request is applied
once, because the core side applies a write only when the request bit
differs from its own copy. Status goes the other way in the same manner: the
core side loads every readable register into a held word, toggles a request,
and loads it again once the ``cfg_clk`` side has taken it. Reads on the ring
are answered from the last word taken.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - Clock
     - Source
     - Period
     - Contents
   * - ``clk_core``
     - port ``clk_core``
     - 1.0 ns
     - all logic not listed below
   * - ``rx_clk0`` to ``rx_clk3``
     - port ``rx_clk[c]``
     - 1.0 ns
     - capture flops and FIFO write side of channel ``c``
   * - ``tx_clk0`` to ``tx_clk3``
     - generated from ``clk_core`` on port ``tx_clk[c]``
     - 1.0 ns
     - forwarded clock
   * - ``cfg_clk``
     - port ``cfg_clk``
     - 10 ns
     - register ring node, register mirror, handshake halves

The rx clocks are mesochronous to ``clk_core`` and timed as asynchronous.
Every crossing keeps a bound of one ``clk_core`` period, with a
``set_max_delay`` and no hold check, and none is cut by clock groups. The
crossings are the four FIFOs, the configuration and status handshakes and
the reset synchronizers.

Resets
------

Each clock domain has its own active-low reset port, synchronized in its
domain by a two-flop synchronizer and used as a synchronous reset, since no
ASAP7 scan flop has an asynchronous reset. A reset of either domain of a
channel clears both sides of that channel's FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - What it does alone
   * - ``core_rst_n``
     - 64 ``clk_core`` cycles
     - Every ``clk_core`` register returns to reset, including the
       configuration registers. Each channel's FIFO is flushed on both
       sides, ``tx_lanes`` carry LINKDOWN and ``rx_credit`` LINKDOWN, the
       own segments are forgotten (``SEGMENTS`` reads 0), and the local
       port is not ready and drops the read requests and responses it held.
       Local write beats that were accepted but not yet written are lost.
       The ``cfg_clk`` side of the handshake is cleared, and a register write
       in flight is lost and sets ``CFG_ERR[1]``. Memories keep their
       contents.
   * - ``rx_rst_n[c]``
     - 32 ``rx_clk`` cycles
     - Channel ``c``'s FIFO is flushed on both sides, the unpacker drops its
       open segment, an open forwarded segment is closed by an ABORT
       downstream, and ``rx_credit`` carries LINKDOWN, then GRANT once the
       reset has ended. The transmit side and the other channels go on.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The ring node passes nothing (``rr_out_valid`` low), the mirror
       returns to the registers' reset values, ``CFG_ERR`` clears, and both
       halves of both handshakes clear. A write whose request was in flight
       is applied once or not at all. The configuration registers keep their
       values, and reads show them again within 8 ``cfg_clk`` cycles after
       the reset ends.

The ``core_rst_n`` minimum covers three ``cfg_clk`` cycles for the handshake
clear on the ``cfg_clk`` side plus the synchronizers. The ``rx_rst_n`` minimum
covers the synchronizer into ``clk_core``, the LINKDOWN code reaching the
upstream tile, and one credit loop for the flits and ABORT already on their
way, so they arrive while the FIFO is still held in reset.

A reset port is synchronized before it acts, so a domain leaves reset on the
third edge of its clock after the port rises. Assertion is synchronized too,
so a domain works on for the first two edges of its clock after its reset
port falls. The top's own ``clk_core`` logic is the exception. Only the
ready and valid flops of the local port take the synchronizer's output, and
the rest, the chunk loader included, is reset from a register one edge
later. After ``core_rst_n`` falls, the local port can therefore still
complete a transfer at the third edge.

After ``core_rst_n`` rises, ``lp_rd_req_ready`` rises at the third
``clk_core`` edge and ``lp_wr_ready`` at the fourth, because the chunk
loader's part of ``lp_wr_ready`` follows the later reset. The first read
request is accepted at the fourth edge and the first write beat at the
fifth. The ring node takes beats from the third ``cfg_clk`` edge after
``cfg_rst_n`` rises.

A register write whose data beat arrives while the core side is in reset is
dropped and sets ``CFG_ERR[1]``. So is a write whose data beat comes at the
first or second ``cfg_clk`` edge after ``core_rst_n`` rises, and one at the
third edge may be dropped or applied. While the core side is in reset, reads
return the reset values of the ``clk_core`` registers, and ``CFG_ERR`` its
own value.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - as above
     - ``scan_en = 0``
   * - shift
     - every clock port at 10 ns (100 MHz), tx clocks follow ``clk_core``
     - ``scan_en = 1``

Every flop is on a scan chain. A chain holds one clock domain and one edge,
and no chain ends on the first stage of a synchronizer. The falling-edge
transmit flops (SDFL) form a chain of their own in each partition. Scan is
added after synthesis by the project's own odb script, which swaps each flop
for its scan twin and stitches chains by location. ASAP7's scan flops have
only an inverted output, so a chain inverts at every stage, and the shift test
expects that.

The receive chain of each partition starts with a lock-up latch
(``rx_chain_lockup``, DHLx1), which is open while ``rx_clk`` is high and sits
on the head flop's leaf of the ``rx_clk`` tree. It is placed beside the head
flop once the tree is built, so the placement and the tree are those of a
partition without it. At the top no register of a
channel's ``rx_clk`` lies outside its partition, so the chain's scan input is
timed from ``rx_clk`` at the pin, and the partition's constraints count it
the same way. The head flop sits deep in the partition's tree, so without
the latch the input would need that insertion as hold delay, which the top's
repair used to build from eight or nine buffers on each receive chain. The
latch takes the input at the falling edge instead, and the head flop takes
the latch's output at the next rising edge, as it would take the input
itself, so the chain needs no extra shift. A scan input must therefore change
within half a period after the edge its chain counts from, as the
constraints say. A bit that arrives later goes into a receive chain one
cycle late.

Port budgets
------------

The top's budgets are the specification's. Each partition budget follows from
the top's by subtracting the top-level wire and port buffer between the
partition pin and the top pin, which is at most 100 ps for the credit ports
(the partitions are inset 4 um from the die edge).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port group
     - Top
     - ``age_channel``
   * - ``rx_lanes``
     - valid 250 ps either side of ``rx_clk`` at the pin
     - same, against the partition pin
   * - ``tx_lanes``
     - within 35 ps of the falling edge of ``tx_clk``
     - within 32 ps, leaving 3 ps for the top's matched port buffers
   * - ``rx_credit``, ``tx_credit``
     - 450 ps output and input delay
     - 550 ps
   * - landing, store, injection, status
     - internal
     - 400 ps output and input delay on the south edge

The lane window is the tightest of these. Each lane is compared with the
``tx_clk`` edge that the same ``clk_core`` edge launched, so period jitter is
common to both and ``tx_clk`` carries only the 8 ps same-edge uncertainty, on
both sides (the other clocks keep 30 ps for setup). The top's port buffers,
a BUFx4 on every lane and on ``tx_clk``, differ by at most 3 ps at the top
pins, so the partition keeps 32 ps of the top's 35 ps. After 8 ps of
uncertainty on each side, the partition then holds every lane within 24 ps of
the ``tx_clk`` edge, 48 ps in all, for everything that differs between a lane
and the forwarded clock inside it.
Behind the shared transmit clock net, a lane has its flop and port buffer
(about 75 ps at SS) and ``tx_clk`` a short buffer chain and its port buffer
(about 85 ps), so the 5% derates take about 16 ps. The flop's rise and fall
differ by about 5 ps, and the lanes' own wires by a few more. That is why the
launch register holds the complement of the flit (the scan flop has only an
inverted output, so the pin follows it with no inverter), and why the launch
flops sit next to their port buffers. At the top, the partition's view gives
the nominal delays of both paths, and its own derate is taken off there
(see the top's constraints), since the partition's sign-off has already
applied it with the common clock path credited. A derate on the view's
arcs of about 320 ps would count it twice, without that credit, and would
take about 64 ps of a 70 ps window. The top's own port buffers, a BUFx4 on
each lane and on ``tx_clk``, keep 3 ps each side.

The constraints compare each lane with the falling edge of ``tx_clk`` that
launched it, by a multicycle of 0 for setup and -1 for hold. Without them,
setup would be checked against the next falling edge, 1000 ps later, and
hold against the launching edge. With them, setup is checked against the
launching edge itself, which is 1000 ps stricter, and hold stays on that same
edge. Both checks together then bound the lane to the window around that
edge, and neither exception can pass a path that the default checks would
fail, so they need no test of their own.

Floorplan
---------

The die is 2.5:1, long west to east. Utilization at the top counts the
top's cells, the SRAMs and the partitions over the core. The core is first
sized from the planned cell counts, and the figures below are corrected from
the first synthesis (see the run records).

.. code-block:: text

    north: rr_*, cfg_clk, cfg_rst_n, scan_*
   +--------------------------------------------------------------------+
   | ring node, register mirror, handshakes (north channel, 8 um)       |
   | u_ch0   rx, FIFO | unpacker, dequantizer  | forward path, packer   |
   | u_ch1                                                              |
   | u_ch2                                                              |
   | u_ch3                                                              |
   | [B0 B1] [B2 B3] [B4 B5] [B6 B7] crossbar | local port, encoder | S0-S3 |
   +--------------------------------------------------------------------+
    south: lp_*, clk_core, core_rst_n
   west: rx_* per channel, level with its strip      east: tx_* likewise

From north to south there is an 8 um channel for the ring node, the four
partition strips with 3 um channels between them, and the rest of the die,
from the core's south edge to about y = 117.2 um, as a band of about 117 um
for the memories, which holds the 84 um banks. The banks sit under the
partitions' landing logic in mirrored pairs whose pin edges face a shared
channel with their crossbar logic. Each partition spreads its landing pins evenly
over the middle third of its south edge and its store pins over the east
third, so that the wires of the strips above cross each strip on separate M7
tracks. The stores sit under the transmit end.
Landing data leaves each strip on its south edge and reaches the band on M7,
because the partitions use M1 to M6. The partitions are inset 4 um from the
west and east edges for the top's port buffers. No top-level channel is
wider than 12 um.

Clock trees
-----------

``clk_core`` enters at the middle of the south edge. A trunk runs north
through the channels to each partition's ``clk_core`` pin at the middle of its
south edge, and the partition's own tree spreads about 200 um each way.
Insertion must stay under 600 ps and skew under 100 ps across the hierarchy.
The SRAM clock pins are kept on the register tree. Each ``rx_clk[c]`` feeds
only the capture flops and the FIFO write side at the west end of its strip,
within 350 ps and 80 ps of skew. The lanes are timed against the clock at the
pin, so insertion eats into hold: with the 250 ps window a lane needs a delay
of at least ``1.05 I - 230`` ps at the fast corner, where ``I`` is the
insertion. The plan aims at about 150 ps of insertion at SS, so plain lanes
meet hold without delay cells. ``tx_clk[c]`` is taken at the east end of strip
``c`` from one of the leaves that clock the transmit flops, and the clock and
lane output paths are matched.

In the partition, ``clk_core`` feeds a balanced binary trunk from the middle
of the strip to 16 taps, one for each 30 um, and the tree builder makes a tree
for each tap's flops with leaf clusters of 12 sinks within 20 um. In a strip
30 times as long as it is tall, the builder's own upper levels gave buffers
children up to 130 um away, and those flops came 80 ps after the rest. Sinks
that still lie over 40 um from their driver get a buffer of their own at the
same depth, and leaves whose flops come early get delay buffers until they are
within 15 ps of the latest. The signed-off partition (commit ``db90c01``)
shows 300.5 to 340.3 ps of insertion and 39.8 ps of skew at SS, which leaves
the top about 60 ps.

A BUFx24 beside the tree's leaf buffers drives four BUFx12f leaves, each at
the middle of a quarter of the 72 launch flops (18 each, taken in order of
their rows). A chain of three BUFx6f leaves from the leaf nearest the
``tx_clk`` port and ends in its port buffer, and every lane's port buffer is
also a BUFx6f. With one BUFx24 on all 72 flops, the slew at the far flops
came out between 44 and 71 ps at SS, depending on how the router took the
net's far end, and the lanes spread by as much. A leaf of 18 flops within a
few microns keeps its delay whatever the route (28.4 ps of slew at TT at
commit ``db90c01``). After the last route the lanes are centred on
``tx_clk`` with threshold voltages alone, so that no wire moves: the chain's
stages step from SLVT towards LVT, each lane's port buffer may be SLVT, LVT
or RVT, every combination is timed at SS and at FF, one corner a session,
and the step whose worst lane is best is kept (``lane_centre.sh``).

The last few picoseconds of setup, hold and slew that the ECO's full
re-route leaves are mended the same way (``eco_vt.tcl``), at both levels:
faster cells on failing setup paths and on drivers of slow pins at SS,
slower ones on failing hold paths at FF. A cell slowed for hold needs 500
ps of setup slack at FF, which leaves over 100 ps at SS, where paths are at
most about twice as slow. Clock cells and the lanes' matched cells are left
alone, and a register changes only to be slowed.

At the top, the memories' and partitions' clock pins are taken off before the
tree is built. Each store and partition then gets two buffers, one near the
closest leaf buffer and one at its pin. The eight bank pins lie on one line
along the banks' upper edges, two to each channel, with no top register west
of the banks' middle, so they get a balanced spine in the row above the banks
instead: a root at the pins' middle, a buffer for each half, one for each
channel and one at each pin, no net over 50 um (on the fourth route a bank's
branch net from its nearest leaf ran up to 190 um and came 40 to 60 ps later
than estimated). Each branch is hung on the tree net, some levels above its
first buffer, whose arrival plus the branch's own delay comes nearest the
flops' mean arrival. For a partition the mean of its routed tree's insertion,
read from its slow view and derated by the shared constraints' 5% as the top's
own arrivals are, is added to its pin's arrival. Even fed from the clock
port's net, the partitions' registers come after the top's flops, since their
own tree is deeper, so the top's leaves are brought up to the latest partition
with delay buffers, and the memories and earlier partitions follow with delay
buffers ahead of the buffer at their pins. A leaf that drives only flops takes
its delay buffers ahead of the leaf buffer, which keeps driving its flops: a
BUFx4 between a leaf and its flops drove up to 35 um of leaf wire and gave
89 ps of clock slew at TT on the third route.

The tree stage balances on placement estimates, which on the fourth route put
the top's flops 58 ps later than the extracted wires did and the partitions'
pins only 30 ps later (the upper nets' non-default spacing is not in the
estimate, and the top's flops lie below more of them). The top's ECO therefore
sets the branches again from the extracted arrivals of the routed database:
the target is the later of the top flops' mean and the partitions' mean, and
every leaf of the top's flops and every memory and partition pin gets delay
buffers ahead of its buffer, or loses those the tree stage gave it, by as many
stages as bring it nearest the target. Every such change is a buffer beside
the buffer it feeds, so the new nets are short. On the fifth route this held
for the leaves, stores and partitions, but the spine's feed buffer stood
beside the leaf nearest the spine's root, in the channel between banks 4 and
5, and hung six levels up on a net whose driver lay far from it: the banks
came 115 to 136 ps late on the extracted wires, which delay buffers alone
cannot take back (run record on the top's fifth route). The ECO therefore also
feeds a branch again where its registers stay later than the target by more
than half a delay stage with every delay buffer ahead of its pins taken out:
the branch's first buffer goes, and a chain of BUFx12f repeaters, the first
beside the driver of an earlier net of the register tree (so that net gains
only a short stub) and then one every 40 um along the rows, brings the clock to
the branch's next buffer. The net chosen is the one whose expected arrival puts
the branch half a stage early, at 32 ps a repeater stage (the spine's own 25 and
50 um stages took 22 and 40 ps at SS), and delay buffers fill the rest. In the
fifth route's second ECO the spine was fed from ``clkbuf_1_0_0_clk_core_west``
through four repeaters, and on the ECO's estimates the banks' clocks came at
424 to 445 ps against a target of 435, the top's flops at 420 to 476 ps
(run record on the top's fifth route). A feed changes two nets of the tree:
the balance leaves them out of the extraction, takes their placement
estimates and measures the whole clock again, since the leaves below the old
feed net come earlier once that net loses its wire to the removed head. The
incremental global route can still route such a net well beyond its estimate
(one stage of the old feed net took 133.5 ps at SS after the ECO's route,
48.2 ps before), so the top's ECO runs in two rounds: the second repairs and
balances again on the extracted wires of the first round's route, and there
also sizes up the drivers of flops whose clock pins pass 60 ps at SS, and
moves such a driver to the middle of its loads where its own output is fast
and the wire sets the pins' slew (from commit ``c579b51``; a ``cfg_clk`` leaf stood across the top
strip from its flops after the fifth route's fourth ECO: 72.6 ps at TT).
From commit ``a7ae4bd`` the second round takes pins over the sizing's
target of 45 ps at SS, and where the driver already stands at its loads'
middle, it gives the pins over 45 ps whose slew is more than half again its
own output's to a copy of the driver, of the same cell, placed at their
middle and fed from the driver's input net; the balance then treats the copy
as a leaf (after the fifth ECO a crossbar flop 29 um from its driver, a
delay buffer among six nearer loads, came to 60.018 ps at TT; with the
copy, the release run's worst clock pin at TT is 30.8 ps). Each
round repairs setup to a margin of 45 ps and hold to 10 ps, since its
detailed route routes every net again: on the fifth route the paths at the
margin came out 19 to 33 ps slower than the round's estimates (run record on
the top's fifth route). The tree stage still hangs the spine where the fifth
route had it; its feed belongs at its root, on a tree net whose driver is
near it.

The ring outputs leave each strip's east pins through the top's port buffers,
one BUFx4 for every lane and one for ``tx_clk``, set before placement in the
rows of the east gap nearest the pins, four to a row. Each buffer lies within
1.6 um in y of its pin, so lanes and clock see the same load and wire. The
buffers are LVT until the last route. Then every lane's buffer is set by
flat timing (``lane_top.sh``): the lanes are timed at the top's pins with the
partitions' netlists and parasitics linked in, with all 288 buffers in SLVT,
LVT and RVT in turn, at SS and FF one corner a session, and each lane keeps
the voltage with its largest worst margin. On release 1.0's top database
this took the worst lane from +0.9 ps to +1.8 ps (20 buffers in RVT, 4 in
SLVT, the rest LVT).

The partition's view gives ``tx_clk`` as a positive-unate arc from
``clk_core``. The timing model writes two edge arcs for a clock that leaves
through an output, one of them from the wrong edge, which made the top time
the lanes' hold 60 ps late and lose the common clock path.

Power
-----

Partitions have M1 and M2 rails with M5 and M6 straps, and their supply pins
are on M6. The top adds M5 and M6 in its own regions and over the SRAMs,
whose supply pins are M4 stripes, and M7 straps over the whole die. The top's
M5 straps stop 0.375 um from a memory in y, between two rails, so that the
first rails above the banks are crossed in full: with the memories' 1 um
placement halo as the grid's halo, no strap reached the first row's VDD rail
across a bank pair (2.64% of drop on the fourth route; 0.69% on the fifth,
run record on the top's fifth route). Static
IR drop is 3% per rail in all, shared as 1.0% inside a partition and 2.0% at
the top. The SRAMs are taken at 3 mW (256x64) and 5 mW (256x128).

Sizes
-----

The first synthesis, with ``D`` at 24, gives the counts below (CI run of
commit ``bde245e``, ASAP7 cells before scan). Both levels are over the plan.
The FIFO is 1,728 slot flops with two 24-to-1 read multiplexers of 72 bits,
which the plan's 150 cells a slot did not cover. The unpacker keeps an
eight-flit byte window so that dense sparse blocks land at line rate. The
chunk loader of that synthesis holds five 256-bit pipeline stages and four
word slots per store (eight since commit ``18289a9``, see below). These
figures are reported as they are, and no function was cut or padded to meet
them.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Level
     - Planned cells
     - Synthesized
   * - Receiver and FIFO (72 bits x 24), capture
     - ``age_channel``
     - 5,500
     - 10,995
   * - Unpacker, dequantizer and sparse expander
     - ``age_channel``
     - 13,000
     - 14,814
   * - Credit accounting, forward path and packer
     - ``age_channel``
     - 6,000
     - 4,253
   * - Reset synchronizers, status
     - ``age_channel``
     - 1,500
     - 41
   * - Partition total
     - ``age_channel``
     - 26,000
     - 30,103
   * - Chunk loader (encoder and store writers)
     - ``douai_age``
     - 8,000
     - 30,408
   * - Crossbar and bank control
     - ``douai_age``
     - 3,500
     - 7,859
   * - Local port
     - ``douai_age``
     - 1,000
     - 5,851
   * - Ring node, configuration and status
     - ``douai_age``
     - 1,500
     - 1,385
   * - Top total, own logic
     - ``douai_age``
     - 14,000
     - 45,503

The synthesis of the signed-off partition gives 29,906 cells (FIFO 10,839,
unpacker 14,740, packer 1,951, own reader 1,436, forward path 705), the
synthesis that the partition's sign-off run at commit ``db90c01`` read; the
TAIL rule of design review R4-6 added 16 cells to the 29,890 before it. The top synthesized after
the RTL changes of commits ``d2d8579`` and ``18289a9``, for its tree on the
routed partition's views, has 38,301 cells in the chunk loader and 53,396 in
its own logic (run record on that tree), against 45,503 in its own logic at
the first top route. The eight word slots in each store writer, for the load
rate of dense sparse chunks, took ``age_chunk_loader`` synthesized on its own
from 22,411 to 28,441 cells (run record on RTL changes after the freeze). The
crossbar's read-data register and the local port's fourth response entry
(commit ``e63cf6f``) take the top's own logic to 55,342 cells after
synthesis, 8,341 in the crossbar and 7,263 in the local port (run record on
the top's third route).

Verification
------------

The reference model (``tb/age_ref_pkg.sv``) is written from this document and
the interface document. It encodes and decodes blocks bit-exactly, packs
segments, and keeps the expected landing window and forwarded segment
stream. The top-level testbench acts as the upstream and downstream tiles on
all four channels, with real credit loops and random ``rx_clk`` phases, and as
the local port and the previous node of the register ring. Its workload run
keeps all four channels at line rate and prints ``FIGURE
forward_latency_cycles`` (the longest latency of any forwarded flit whose
segment's HEAD found downstream credit on arrival and that had no flit ahead
of it still queued behind a held one, busy transmitter or not), ``FIGURE
channel_flits_per_cycle`` and ``FIGURE landed_elements_per_cycle``. The maxseg
run ends with a slow credit loop downstream and prints the same figure under
backpressure. The load run prints ``FIGURE load_fp8_elements_per_cycle`` and
``FIGURE load_sparse_elements_per_cycle``, the elements of a chunk over the
cycles from its first to its last accepted beat on the local port. A 32-tile
ring of partitions at RTL (``make ring``) checks that every chunk lands exactly
once at every tile when all tiles start together, balances the slots charged
and returned on every link, and holds each run to the completion bound of the
interface specification (section Completion of a gather).

RTL freeze
----------

The RTL is frozen at commit ``8a00e69``. Its last change made the launch
register of the transmit lanes hold the complement of the flit, because the
first tree's lane report showed the lanes 16 ps late at SS with an inverter
between the scan flop and the pin (see the run record on the lane window).
Any later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, written in its commit message and in ``runs/``. Three such
changes followed (see the run record on RTL changes after the freeze): packed
register arrays, so that synthesis keeps their names for the ``rtl`` check;
the resend wait counted in quiet cycles, for the start livelock at 32 tiles;
and eight word slots in each store writer, for the load rate of dense sparse
chunks. A fourth registers the crossbar's read data, for the top's setup
(run record on the top's third route). A fifth, in commits ``cd8d882`` and
``12e6055``, lets an own TAIL go ahead of a waiting HEAD (see Preemption),
for the repeated cuts of design review R4-6; its ring runs before and after
are in the design review (section Ring runs).
