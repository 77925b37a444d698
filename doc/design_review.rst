Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. A second reading added the cases marked R2. Each row gives the failing
case, its severity, the fix now in the plan, and the test or run that covers
it. Bench runs are named by their plusargs (``test=workload`` and so on),
and the protocol models by their file.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - high
     - Own blocks injected between the blocks of a forwarded chunk are read
       downstream as part of that chunk. Injecting whole chunks instead
       deadlocks when every tile starts at once.
     - Segments with their own header. The transmitter switches source only
       between segments (or cuts an own segment, R2-1), and an own segment
       needs credit for itself plus one segment (bubble rule).
     - ``model/ring.m``, ``test=start``
   * - DR-2
     - high
     - The credit loop was undercounted, and credits charged in block bytes
       against a FIFO of whole flits leaked on every stall.
     - Credits count slots. The check sits beside the registered
       ``tx_credit``. The loop is 9 cycles, so line rate needs 21 slots and
       ``D`` is 24.
     - ``test=maxseg``, ``test=workload`` (``channel_flits_per_cycle``),
       ``model/link.m``
   * - DR-3
     - high
     - One read pointer ties forwarding to landing, so a landing-limited
       sparse stream delays forwarding by about 60 cycles.
     - Two read pointers. A slot is freed when both have passed it.
     - ``test=sparse``
   * - DR-4
     - high
     - A reset at one end of a link leaks credit or overflows the FIFO, and
       the receiver takes a mid-segment flit as a header.
     - Link reset handshake with LINKDOWN codes on both lane groups, abort of
       the open segment, one GRANT after the flush, restart only at a HEAD.
     - ``model/link.m``, ``test=rxreset``, ``test=corereset``
   * - DR-5
     - medium
     - A core reset between the apply and the acknowledge of a register write
       applies the write again. A cfg reset in mid-transfer applies zeroed
       data. No status path back.
     - Either reset clears both halves of the handshake, each request is
       applied once (toggle compare), a write lost to a core reset is
       flagged, and status crosses by its own held-data handshake.
     - ``test=cfgreset``, ``test=regs``
   * - DR-6
     - medium
     - A per-block credit check on sparse blocks that straddle flits waits a
       cycle and chains popcounts.
     - Segments are a fixed nine flits, so the forward path never sizes a
       block.
     - ``test=sparse`` (4- and 6-byte blocks at every offset)
   * - DR-7
     - medium
     - With rx_clk insertion near 350 ps the receive lanes fail hold at the
       pins.
     - rx_clk insertion aimed at about 150 ps. The lanes are timed against
       the clock at the pin.
     - Sign-off timing of ``rx_lanes``, per-lane capture-margin report
   * - DR-8
     - medium
     - Only the banks had the 10% typical-view derate.
     - Every instance of both macros is derated 10%.
     - Sign-off ``sdc`` check
   * - R2-1
     - high
     - A forwarded header that arrives while an own segment is going out
       waits up to 8 cycles, so latency reaches 16.5 cycles with credit
       available, and the bench figure left the case out.
     - Forwarded segments preempt own segments at the next flit. The
       receiver closes the cut segment and keeps its complete blocks, and
       the own segment is sent again whole. The figure counts every
       forwarded flit that found credit.
     - ``test=start``, ``test=workload`` (``forward_latency_cycles``)
   * - R2-2
     - high
     - Padding in a sparse segment reads as an all-zero block and overwrites
       landed data.
     - The header carries the block count, and the unpacker stops after it.
     - ``test=sparse``, ``test=lasthop``
   * - R2-3
     - high
     - With segments of 1 to 9 flits, short forwarded segments scatter the
       bubble over several FIFOs and the ring deadlocks with free space.
     - Every segment is padded to nine flits, so free space moves in whole
       segments.
     - ``model/ring.m``
   * - R2-4
     - high
     - A transmitter reset alone, or released after its receiver, never gets
       credit, because the grant is sent only once after the receiver's own
       reset.
     - A receiver that sees LINKDOWN on the control lanes flushes and sends
       GRANT after the link-down ends.
     - ``model/link.m``, ``test=corereset``
   * - R2-5
     - high
     - Every aborted forwarded segment loses the credit it reserved and did
       not use.
     - A segment that ends early gives back its unused slots.
     - ``model/link.m``, ``test=corereset``
   * - R2-6
     - high
     - A receive-side reset alone leaves a half-forwarded segment open at the
       next tile.
     - The packer sends ABORT downstream when the FIFO is flushed under an
       open forwarded segment.
     - ``model/link.m``, ``test=rxreset``
   * - R3-1
     - high
     - Found by the ring model: a forwarded segment cut upstream by a HEAD
       whose hop count ends at this tile stays open downstream, and with
       every tile starting at once all three packers wait on open segments.
     - A skipped HEAD that cuts a forwarded segment sends a CUT code in its
       place.
     - ``model/ring.m``, ``test=lasthop``
   * - R3-2
     - medium
     - Found by the ring model: when every tile starts at once, each own HEAD
       can cut the next tile's own segment, and equal resend times repeat
       the pattern without progress.
     - The resend after a cut waits ``8 * (origin mod 8) + 7`` cycles. The
       untimed model cannot check progress, and the bench has one tile, so
       this fix is covered by reasoning only.
     - Not covered by a run (listed as open)
   * - R3-3
     - medium
     - Found by the bench: the forward path flagged a received CUT as a
       protocol error.
     - CUT is accepted as the end of an open forwarded segment.
     - ``test=lasthop``
