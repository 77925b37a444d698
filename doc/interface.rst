Douai-AGE interface
===================

This document gives everything that can be seen at the ports of ``douai_age``
and of its channel partition ``age_channel``: pins, link encoding, register
map and the outcome wherever two requests meet on one resource. The design
itself and its budgets are described in the plan.

All bit numbering is little-endian. Byte ``j`` of a 64-bit word or flit is
bits ``8j+7`` down to ``8j``. A multi-byte field in the byte stream of a
segment is little-endian as well.

Ports of douai_age
------------------

Channel ``c`` (0 to 3) owns bits ``72c+71`` to ``72c`` of the lane buses and
bits ``8c+7`` to ``8c`` of the credit buses.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``rx_clk[3:0]``
     - in
     - own
     - Forwarded clock of the upstream tile, one per channel, 1.0 GHz.
   * - ``rx_lanes[287:0]``
     - in
     - ``rx_clk[c]`` rise
     - Upstream flits. Per channel, bits 63 to 0 are payload and bits 71
       to 64 the control code. Valid 250 ps before to 250 ps after each
       rising edge of ``rx_clk[c]`` at the pins.
   * - ``rx_rst_n[3:0]``
     - in
     - async
     - Active-low reset of the receive side of channel ``c``.
   * - ``rx_credit[31:0]``
     - out
     - ``clk_core``
     - Credit code returned to the upstream tile, one byte per channel.
   * - ``tx_clk[3:0]``
     - out
     - ``clk_core``
     - Forwarded clock, ``clk_core`` as it reaches the transmit flops.
   * - ``tx_lanes[287:0]``
     - out
     - ``tx_clk[c]`` fall
     - Flits to the downstream tile. They change at the falling edge of
       ``tx_clk[c]``, every lane within 35 ps of that edge at the pins.
   * - ``tx_credit[31:0]``
     - in
     - ``clk_core``
     - Credit code from the downstream tile, one byte per channel.
   * - ``clk_core``
     - in
     -
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - async
     - Active-low reset of every ``clk_core`` register of the tile.
   * - ``lp_wr_valid``, ``lp_wr_ready``
     - in, out
     - ``clk_core``
     - Local write channel. A beat moves when both are high.
   * - ``lp_wr_last``
     - in
     - ``clk_core``
     - Marks the last beat of the tile's own chunk.
   * - ``lp_wr_data[255:0]``
     - in
     - ``clk_core``
     - 16 BF16 elements, element ``i`` in bits ``16i+15`` to ``16i``.
   * - ``lp_rd_req_valid``, ``lp_rd_req_ready``
     - in, out
     - ``clk_core``
     - Local read request channel.
   * - ``lp_rd_addr[9:0]``
     - in
     - ``clk_core``
     - Index of a 256-bit word (16 elements) of the landing window.
   * - ``lp_rd_valid``, ``lp_rd_ready``
     - out, in
     - ``clk_core``
     - Local read response channel. ``lp_rd_valid`` and ``lp_rd_data``
       hold until the beat moves.
   * - ``lp_rd_data[255:0]``
     - out
     - ``clk_core``
     - 16 BF16 elements, laid out as ``lp_wr_data``.
   * - ``cfg_clk``
     - in
     -
     - Register ring clock, 100 MHz.
   * - ``cfg_rst_n``
     - in
     - async
     - Active-low reset of every ``cfg_clk`` register.
   * - ``rr_in_valid``, ``rr_in_data[31:0]``
     - in
     - ``cfg_clk``
     - Register ring input from the previous node.
   * - ``rr_out_valid``, ``rr_out_data[31:0]``
     - out
     - ``cfg_clk``
     - Register ring output to the next node.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - shift clocks
     - Scan chains. Chains ``4c`` to ``4c+3`` run through partition
       ``u_chc``, chains 16 to 18 are ``clk_core`` chains of the top and
       chain 19 is its ``cfg_clk`` chain.

Ports of age_channel
--------------------

The partition carries the single-channel form of the ring ports on its west
and east edges. Every other port is on its south edge and is registered
inside the partition unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``rx_clk``, ``rx_rst_n``, ``rx_lanes[71:0]``
     - in
     -
     - As the top's channel ports.
   * - ``rx_credit[7:0]``
     - out
     - ``clk_core``
     - As the top's.
   * - ``tx_clk``, ``tx_lanes[71:0]``
     - out
     -
     - As the top's.
   * - ``tx_credit[7:0]``
     - in
     - ``clk_core``
     - As the top's.
   * - ``clk_core``, ``core_rst_n``
     - in
     -
     - Core clock and the raw core reset, synchronized inside.
   * - ``land_valid``
     - out
     - ``clk_core``
     - A landing row is presented. Landing never waits.
   * - ``land_row[10:0]``
     - out
     - ``clk_core``
     - Row of the window: block index times 4 plus the row in the block.
   * - ``land_data[127:0]``
     - out
     - ``clk_core``
     - Eight BF16 elements of the row.
   * - ``store_ce``, ``store_addr[7:0]``
     - out
     - ``clk_core``
     - Read request to the channel's compressed store. Own segment ``k``
       is held in words ``9k`` to ``9k + 8``, word ``j`` holding the
       payload of flit ``j``.
   * - ``store_rdata[63:0]``
     - in
     - ``clk_core``
     - Store word, valid in the cycle after ``store_ce``.
   * - ``inject_start``
     - in
     - ``clk_core``
     - One-cycle pulse that starts injection of the own segments.
   * - ``inject_segments[4:0]``
     - in
     - ``clk_core``
     - Number of own segments in the store, held while injection runs.
   * - ``inject_busy``
     - out
     - ``clk_core``
     - High from the cycle after ``inject_start`` until the last own
       segment has been sent whole.
   * - ``clear_errors``
     - in
     - ``clk_core``
     - One-cycle pulse that clears ``errors``.
   * - ``errors[3:0]``
     - out
     - ``clk_core``
     - Sticky channel errors: bit 0 link protocol, bit 1 ABORT received,
       bit 2 block outside the window, bit 3 cut segment received (normal
       after a preemption upstream, kept for observation).
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - shift clocks
     - Chains 0 and 1 are ``clk_core``, chain 2 is ``rx_clk``, chain 3
       holds the falling-edge transmit flops.

Flits and control codes
-----------------------

A flit is 72 bits: eight payload bytes on lanes 63 to 0 and a control code
on lanes 71 to 64. A segment is exactly nine flits, flit 0 carrying the
header in bytes 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Code
     - Name
     - Meaning
   * - ``0x00``
     - IDLE
     - No flit.
   * - ``0x01``
     - HEAD
     - Flit 0 of a segment. A HEAD that arrives while a segment is open
       ends that segment as cut (see below).
   * - ``0x02``
     - BODY
     - Flits 1 to 7 of a segment.
   * - ``0x03``
     - TAIL
     - Flit 8, which closes the segment.
   * - ``0x04``
     - ABORT
     - Closes the open segment as aborted. Its payload is zero.
   * - ``0x05``
     - CUT
     - Closes the open segment as cut. Its payload is zero. A tile sends it
       when a forwarded segment was cut upstream by a segment that it does
       not forward (hops of zero), so the segment does not stay open
       downstream.
   * - ``0x80``
     - LINKDOWN
     - The transmitting side is in reset.

A HEAD closes an open segment as cut at any flit, including where flit 8
is due. Every other code, a BODY or TAIL with no open segment, a TAIL that
is not flit 8, a BODY where flit 8 is due, and an ABORT or CUT with no open
segment are protocol errors. Such a flit takes a slot as usual, sets
``errors[0]`` and closes an open segment as aborted. A flit that makes a
protocol error inside a forwarded segment is forwarded as it came. Every
later tile on the segment's path then closes the segment in the same way and
sets its own ``errors[0]``.

Segment header
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - origin
     - Tile that injected the segment.
   * - 5
     - format
     - 0 for FP8 blocks, 1 for sparse blocks.
   * - 10:6
     - hops
     - Tiles after the receiving one that must still receive the segment.
       A tile that receives hops of zero lands the segment and does not
       forward it.
   * - 15:11
     - blocks
     - Number of whole blocks in the segment, 1 to 17.
   * - 25:16
     - first
     - Window index of the first block. Block ``k`` of the segment has
       index ``first + 4k``, since the blocks of one channel are every
       fourth block of the window.
   * - 31:26
     - reserved
     - Zero when sent, ignored when received.

A forwarding tile sends the header with hops decremented by one and every
other bit unchanged. The blocks follow the header from byte 4 back to back,
and the bytes after the last block up to byte 71 are zero.

Blocks
------

An FP8 block is 33 bytes: the scale byte ``s``, then elements 0 to 31 as
E4M3 bytes. A sparse block is a 32-bit bitmap (bit ``i`` set when element
``i`` is nonzero) followed by the BF16 value of each set bit in increasing
element order, two bytes each, so it is 4 to 68 bytes long.

Dequantization of an E4M3 byte ``b`` with scale ``s`` gives the BF16 value
below. ``e`` is ``b[6:3]``, ``m`` is ``b[2:0]`` and the sign is always
``b[7]``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - E4M3 input
     - BF16 output
   * - ``e = 15``, ``m = 7`` (NaN)
     - ``0x7FC0`` with the sign of ``b``
   * - ``e = 0``, ``m = 0``
     - zero with the sign of ``b``
   * - ``e = 0``, ``m > 0``
     - ``m`` times ``2^(s - 136)``, normalized
   * - otherwise
     - exponent field ``e + s - 7``, mantissa ``{m, 0000}``

A result whose exponent field would be zero or below is zero with the sign
of ``b``. One whose exponent field would be 255 or more is infinity with the
sign of ``b``.

Window and banks
----------------

The landing window holds 16,384 BF16 elements: 512 blocks of 32, each block
four rows of eight elements. Row ``q`` of block ``g`` (window row
``4g + q``) is stored in bank pair ``P = xbar[g mod 4]``, bank ``2P + (q mod
2)``, at address ``2 * floor(g / 4) + floor(q / 2)``. Local word ``w`` on the
local port is rows ``2(w mod 2)`` and ``2(w mod 2) + 1`` of block
``floor(w / 2)``, in the low and high 128 bits.

A block whose index is 512 or more is not written and sets the channel's
``errors[2]``. The segment goes on, and so does its forwarding.

Credit lanes
------------

The credit code moves one byte per ``clk_core`` cycle from the receiver of
a link back to its transmitter. Credits count FIFO slots and are returned
in units of four slots (32 bytes). Every flit whose code is neither IDLE
nor LINKDOWN takes one slot: HEAD, BODY, TAIL, ABORT, CUT, and a flit with
any other code. IDLE and LINKDOWN take none.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Code
     - Name
     - Meaning
   * - ``0x00``
     - IDLE
     - Nothing.
   * - ``0x41``
     - RETURN
     - Four more slots are free. The transmitter adds 4 to its credit.
   * - ``0x86``
     - GRANT
     - The receiver has flushed its FIFO. The transmitter sets its credit to
       24 and may send.
   * - ``0xC0``
     - LINKDOWN
     - The receive side is in reset. The transmitter sets its credit to 0.

Any other code is a protocol error of the transmit side. It sets
``errors[0]`` and changes no credit.

Transmit rules
--------------

* A segment is sent only when the transmitter's credit covers it: 9 slots
  for a forwarded segment, 18 for an own segment. The 9 slots are taken
  from the credit when the HEAD is sent.
* Own segments go out in store order, and a cut one is sent again before
  the next.
* Forwarded segments go first. When a forwarded HEAD is ready while an own
  segment is being sent, the HEAD goes out in the next flit and the own
  segment is cut there. The own segment is sent again, whole, after its
  resend wait.
* The exception is an own segment whose next flit is its TAIL. The TAIL
  goes out first and the HEAD in the flit after it. After such a wait, the
  next HEAD waits for an own TAIL only once the transmitter's forward FIFO
  and its queue in the packer have run empty together, and until then it
  cuts the own segment at its TAIL. A wait therefore adds at most one cycle
  to the forwarding latency of any flit.
* The resend wait of a cut own segment is ``16 (o mod 8) + 15`` cycles, where
  ``o`` is the origin field of its header. It counts only cycles in which
  the packer has no forwarded segment open or waiting, and it starts again
  at every cut. An own segment closed by a link-down is sent again after its
  resend wait, as a cut one is.
* A segment that ends early (cut, aborted or closed by a link-down) gives
  back to the credit the slots that it reserved and did not use. The ABORT
  or CUT that closes a forwarded segment is taken from that segment's
  reserved slots. The count may therefore include the unused slots of the
  open segment, and a forwarded HEAD that closes it needs 9 slots of that
  count.
* The flits of a forwarded segment leave in the order they arrived, and the
  packer never inserts an own flit between them. A forwarded segment can
  have IDLE flits between its flits when the upstream one had them.

Receive rules
-------------

* A flit that takes a slot (see Credit lanes) is written into the next FIFO
  slot. A slot is free again once both the forward and the landing read
  pointers have passed it, and every fourth freed slot returns a RETURN
  code.
* A segment that is cut (by a HEAD or CUT) or aborted keeps the blocks that were complete
  before its end. These were landed and, where forwarded, have been sent
  on. The incomplete block is dropped. A segment closed by an ABORT code or
  by a protocol error sets ``errors[1]``, and a cut segment sets
  ``errors[3]``. A flush (a reset, or LINKDOWN on the control lanes) drops
  the open segment and sets neither.
* Landing the same block twice writes the same data, so a cut segment that
  is sent again leaves the window as if it had been sent once.

Gathers started together
------------------------

A gather is normally started on every tile within a few cycles. Every tile
then sends its first own segment at once, and the first forwarded HEAD
reaches each packer one hop later. A hop, from the west pins of one tile to
the west pins of the next, is 8 cycles on the RTL when the link adds no wire
cycle, so with equal links the HEAD arrives where flit 8 of the own segment,
its TAIL, is due. The TAIL goes first (see Transmit rules), and the first own
segments go out whole. One more cycle of wire makes the hop 9 cycles, and
the HEAD arrives after the TAIL.

A HEAD that meets an own segment earlier than its TAIL still cuts it. This
happens when segments differ in length, as sparse ones do, or when a tile
starts later than its neighbours. Without the TAIL exception every first FP8
segment would lose its second block (bytes 37 to 69), and each tile would
forward the 8-flit cut copies of 30 other tiles back to back, for about 250
cycles.

Resend wait and TILE
~~~~~~~~~~~~~~~~~~~~

A wait counted from the cut would end during a long run of cut copies on
every tile. Every tile would then send again in the same cycle and be cut
again at the same flit, without end. Counted over
quiet cycles instead (see Transmit rules), the waits of neighbouring tiles
differ by at least 16 cycles, which is more than one segment.

The origin field of an own segment is the value of ``TILE`` when the chunk's
first beat was accepted, and ``TILE`` resets to 0. The start command does not
check ``TILE``. Software must therefore write each tile's ring position (0 to
31) to ``TILE`` before the first chunk load, so that neighbours differ in
bits 2:0. A chunk loaded with ``TILE`` at its reset value on every tile
carries origin 0 everywhere, every wait is the same, and a gather that every
tile starts in the same cycle over equal links can repeat its cuts without
end. Before the TAIL exception of the transmit rules, the ring run
``notile`` (FP8, ``TILE`` at 0 on every tile) did so: no segment arrived
whole anywhere in 20,000 cycles. With it, nothing is cut there, and no ring
configuration tried since has failed to end with ``TILE`` at 0 (sparse and
landing-limited chunks, ``HOPS`` 1 to 30, 0 to 3 wire cycles). Equal waits
still leave nothing to break a repeating pattern of cuts, so the rule on
``TILE`` stands.

Short items and deadlock
~~~~~~~~~~~~~~~~~~~~~~~~

Every HEAD reserves nine slots, whatever the length of the copy that
follows, and a copy that ends early gives back the slots it did not use. A
FIFO can therefore hold items shorter than a segment: a cut copy of 1 to 8
flits followed by the HEAD that cut it, and a copy closed by a CUT or an
ABORT, which takes 2 to 9 slots with its closing flit. The HEAD that cuts an
own segment still finds nine slots, because the own segment started with
18 and gave back the ones it did not use.

The argument that free space moves round the ring in whole segments holds only
while every item is a whole segment. A forwarded HEAD that waits needs nine
slots downstream, so the ring can stop only when every FIFO holds at least 16
slots, counting the slots that a credit unit holds back, with a HEAD at every
forward pointer. (A tile with nothing to forward empties its FIFO, because
landing never waits, and its upstream neighbour can send.) Because no item is
longer than nine slots, that takes at least two items in every FIFO. With
whole segments that means 2N segments in N FIFOs, which the bubble rule never
allows, since an own segment starts only into a FIFO with room for two. With
short items, two items can fill 16 slots, and an own segment can start into a
FIFO that already holds several short items, so counting segments no longer
excludes the stop. No proof covers every timing at full size. What is checked
is this: the ring model, at a third of full size, finds no deadlock with cut
copies of every length that its 3-flit segments allow and with CUT and ABORT
closers, and every ring run ends, among them runs with cut copies of every
length from 1 to 7 flits, landing-limited tiles and up to 23 of the 24 slots
of a link in use. A cut copy of 8 flits now comes only from an own segment
cut at its TAIL while a TAIL wait is owed, which the top-level bench's start
test makes and no ring run does.

Own injection rate
~~~~~~~~~~~~~~~~~~

An own segment alone on a quiet link starts only with 18 free slots, and
slots come back in units of four one credit loop (9 cycles) after their
flits were sent. From a full pool of 24 the own HEADs go out at cycles 0,
12, 23, 37 and 50, and then four more every 50 cycles: 36 flits in 50
cycles, 0.72 flit a cycle. Every cycle added to the credit loop (wire on the
link) adds one cycle per segment. Own segments back to back would need 29
slots. Forwarded segments need only 9 slots and keep line rate.

The ring run ``quiet@0``, in which one tile sends 28 own segments into an
otherwise idle ring, measures ``FIGURE own_only_flits_per_cycle 0.728``,
slightly above 0.72 because the first segments start from the full pool.

Completion of a gather
~~~~~~~~~~~~~~~~~~~~~~

For a gather that every tile starts in the same cycle the bound is

.. code-block:: text

   T <= H (10 + w) + L + 127 k

where ``T`` is counted in cycles from the start to the last landed row, and:

* ``H`` is ``HOPS + 1``, the number of tiles that receive each segment, and
  ``10 + w`` the longest hop: the forwarding latency limit plus ``w``
  cycles of wire on each link (0 in the plan's budget).
* ``L`` is the load of the busiest link, summed over every copy that it
  carries, whole or cut. A forwarded copy holds the link for 9 cycles. A
  copy on the link out of its origin holds it for ``18 + w`` cycles, since
  the own HEAD may first wait one credit loop (``9 + w``) for its 18 slots.
  When the receiver needs longer to land the copy's whole blocks, one row a
  cycle and four rows a block, that time is used instead.
* ``k`` is the number of cuts of the tile whose own segments were cut most,
  and 127 cycles is the longest resend wait.

Forwarded traffic keeps line rate while the credit loop is at most
``24 - 3 - 9 = 12`` cycles, so the bound holds for ``w`` up to 3. It assumes
that the busiest link is kept busy once traffic reaches it, which is close
to true when every tile starts together with loads of the same order. It is
therefore an estimate, not a worst case. Note that the protocol bounds
neither the number of cuts nor the completion time, since a resend can be
cut again by a HEAD that arrives before its TAIL is due.

For example, an FP8 gather with two own segments on every tile, ``HOPS`` 30
and one wire cycle has no cuts. The busiest link carries 2 own copies of 19
cycles and 60 forwarded copies of 9, so ``L = 578`` and the bound is ``31 x
11 + 578 = 919`` cycles. The ring run ``fp8@1`` ends after 585.

Register ring
-------------

The ring carries packets of two beats on consecutive ``cfg_clk`` cycles with
``rr_in_valid`` high. The node presents every beat on ``rr_out_*`` two cycles
after it arrives. A beat with ``rr_in_valid`` high after a cycle with it low,
or after the second beat of a packet, is a command beat, and the beat that
follows it is its data beat. For example, when this node executes a read
whose command beat arrives in cycle ``n``, the command beat leaves with done
set in cycle ``n + 2`` and the data beat leaves with the register's value in
cycle ``n + 3``.

A command beat with no data beat after it is passed on as if the packet were
for another node (hop decremented unless it is 0). It is neither executed
nor marked done.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - op
     - ``01`` read, ``10`` write. A packet with any other op is passed on
       unchanged, hop included.
   * - 29
     - done
     - Set by the node that executes the packet. A packet with done set is
       passed on unchanged.
   * - 28:24
     - hop
     - For a packet with op ``01`` or ``10`` and done clear, the node that
       receives hop 0 executes the packet when its data beat follows, and
       any other node decrements hop and passes the packet on.
   * - 23:8
     - reserved
     - Passed on unchanged.
   * - 7:0
     - address
     - Byte address of the register. Bits 1 and 0 are ignored.

For a read, the executing node replaces the data beat with the register's
value. For a write, it passes the data beat unchanged. A read of an address
with no register returns zero, and a write there does nothing.

Registers
---------

Configuration registers are held in the ``clk_core`` domain. A write reaches
them through a request and acknowledge handshake that takes at most 8
``cfg_clk`` cycles. The data beat of the next write must come at least 8
``cfg_clk`` cycles after that of the last write that was applied. A write
that comes earlier is dropped and sets ``CFG_ERR[0]``. Writes to every
address count towards this spacing, and a dropped write does not.

Reads return a copy of every register that the core side sends to the
``cfg_clk`` domain at least every 8 ``cfg_clk`` cycles, so a read returns the
state of at most 8 ``cfg_clk`` cycles ago. A read of a register within 16
``cfg_clk`` cycles after a write to it may return the old value. Bits
outside the fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ID
     - R
     - ``0xA6E00001``
     - Constant.
   * - ``0x04``
     - COMMAND
     - W
     - 0
     - Bit 0 starts a gather, bit 1 clears ``ERRORS``. Each write is applied
       once. Reads return 0.
   * - ``0x08``
     - TILE
     - RW
     - 0
     - Bits 4:0, origin written into own segment headers. Software writes
       the tile's ring position here before the first chunk load (see
       Gathers started together).
   * - ``0x0C``
     - HOPS
     - RW
     - 30
     - Bits 4:0, hops written into own segment headers. At most the number
       of tiles on the ring less two (30 on the chip's ring). Larger values
       are not supported. With ``HOPS`` at or above the number of tiles, a
       copy comes back to its origin with hops left and is forwarded again,
       and a gather need not end.
   * - ``0x10``
     - FORMAT
     - RW
     - 0
     - Bit 0, format of the next chunk: 0 FP8, 1 sparse.
   * - ``0x14``
     - BASE
     - RW
     - 0
     - Bits 8:0, window index of the first block of the next chunk.
   * - ``0x18``
     - XBAR
     - RW
     - ``0xE4``
     - Bits ``2k+1:2k``, bank pair of blocks with index ``k`` mod 4.
   * - ``0x20``
     - STATUS
     - R
     - 0
     - Bits 3:0 injection busy per channel, bits 7:4 injection done per
       channel (cleared by a start, set when that channel's injection
       ends), bit 8 chunk load in progress, bit 9 start pending.
   * - ``0x24``
     - SEGMENTS
     - R
     - 0
     - Bits ``5c+4:5c``, own segments held in store ``c``.
   * - ``0x28``
     - ERRORS
     - R
     - 0
     - Bits ``4c+3:4c``, ``errors`` of channel ``c``. Bit 16 bank conflict,
       bit 17 store full, bit 18 chunk not a whole number of blocks, bit 19
       local write outside the window.
   * - ``0x2C``
     - CFG_ERR
     - R
     - 0
     - Bit 0 write overrun, bit 1 write lost to a reset. Cleared by the
       same command as ``ERRORS``, and by ``cfg_rst_n``.

Local port
----------

Writes carry the tile's own chunk, two beats a block, starting at window
index ``BASE``. Beat ``n`` of the chunk is written to word ``2 BASE + n``, and
the same beats go through the encoder into the compressed stores, block
``BASE + floor(n/2)`` to store ``(BASE + floor(n/2)) mod 4``. The beat with
``lp_wr_last`` ends the chunk. Each chunk load replaces the own segments in
the stores and the counts in ``SEGMENTS``.

A chunk must be a whole number of blocks. When ``lp_wr_last`` comes with an
even beat, that beat is written to the banks, its block is left out of the
stores, and ``ERRORS[18]`` is set. A beat whose block index is 512 or more is
not written, its block is left out of the stores, and ``ERRORS[19]`` is set.

A read request returns one 256-bit word on the response channel. Responses
come in request order. The request channel is ready while its two-entry
request queue has room. A read issued to the banks returns its word to the
response buffer two cycles later, through a register beside the banks; the
four-entry response buffer admits a read only while it has room for every read
in flight. Requests and responses together hold up to six reads, which
sustains one read a cycle while ``lp_rd_ready`` stays high. A read and a
write of the same word are served in the order they were accepted, and a
write accepted in the same cycle goes first. With equal ``XBAR`` entries two
words can share a bank row, and a read of one and a write of the other are
served in either order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two channels land on one bank in one cycle (two blocks of the same
       index mod 4 on different channels, or two entries of ``XBAR`` equal)
     - The lower channel's row is written. The other row is dropped and
       ``ERRORS[16]`` is set, whatever the two addresses are.
   * - Local write and a landing row on a bank of the same pair
     - The landing row is written. A beat waits in the port's two-entry
       write queue while landing rows use its pair, and ``lp_wr_ready``
       falls once the queue is full. A local write and a landing row of the
       same window row are written in either order.
   * - Local read and a landing row on a bank of the same pair
     - The landing row is written. The read waits and is served in a later
       cycle.
   * - Local read and local write in one cycle
     - The write goes first. A read of the word being written in that cycle
       returns the new data, because the read is served later.
   * - Local write while a gather is injecting
     - ``lp_wr_ready`` stays low until injection has ended on every channel.
   * - Start command during a chunk load
     - The start is held (``STATUS[9]``) and applied once the last segment
       of the chunk is in its store.
   * - Start command while injection runs
     - Ignored.
   * - Register write during a gather
     - ``TILE``, ``HOPS``, ``FORMAT`` and ``BASE`` take effect for the next
       chunk load. ``XBAR`` takes effect from the cycle after it is applied:
       a landing row uses the value when it is captured beside the banks, a
       local write the value when its beat was accepted, and a local read
       the value when it is issued to the banks.
   * - Landing a block that the local port is reading
     - The order is free. The read returns either the old or the new row,
       per row.
