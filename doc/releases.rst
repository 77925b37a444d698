Douai-AGE releases
==================

The block is delivered in three releases, each usable on its own: the RTL,
the routed channel partition, and the assembled top. A release is a commit of
this repository together with the hand-off that ``make handoff`` writes from
it. The hand-off's manifest names the commit and every database, so a release
can be checked against its files with ``make handoff-check``. A commit is
entered below only once the release has been cut from it.

RTL release
-----------

The RTL was frozen at commit ``8a00e69`` (see the plan, section RTL freeze).
Commits ``d2d8579`` and ``18289a9`` changed it after the freeze, each change
for a failing check, a measured figure or a review finding. In ``d2d8579``
the FIFO's slot array and the encoder's stage-two arrays became packed
arrays, because synthesis renamed the unpacked ones and sign-off's ``rtl``
check failed at both levels, and the packer's resend wait after a cut became
``16 * (origin mod 8) + 15`` cycles, counted only while no forwarded segment
waits or is open, because on a 32-tile ring a wait counted from the cut ends
while the cut copies are still being forwarded. In ``18289a9`` each store
writer got eight word slots in place of four, because the load run measured
dense sparse chunks at 6.52 elements a cycle against the store ports' bound
of 14.2. The testbench changed in ``82f5254`` and ``41f4a0c``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - RTL commit
     - ``8a00e69`` at the freeze, changed in ``d2d8579`` and ``18289a9``
   * - Release commit
     - not cut yet
   * - Contents
     - the plan and the interface specification; the design review table;
       the reference model and its self-test; the RTL; the top-level
       testbench with its twelve runs; the ring and link protocol models;
       the constraints of both levels in both modes; the locked limits

The checks below name their run. The top's sign-off run (the repeated run on
its first route, see the run record on the first full sign-off runs) read the
RTL of ``8a00e69`` and the testbench of ``82f5254``. The partition's sign-off
run (run record on the partition sign-off) read the RTL after both post-freeze
commits and the testbench of ``41f4a0c``. The top has had no sign-off run on
the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Result
     - Run
   * - Testbench, 12 runs on RTL
     - pass; forwarding latency 7.3 cycles (limit 10), 1.000 flit a cycle
       per channel, 28.43 landed elements a cycle; after the freeze also
       load rates of 16.0 (FP8) and 14.35 (dense sparse) elements a cycle
     - ``signoff run signoff/douai_age.toml`` (bench), RTL of ``8a00e69``;
       the partition's sign-off run after the freeze
   * - Gate-level runs, synthesized and final netlists
     - pass, every run from four start states
     - same (gatesim)
   * - Coverage of the top
     - 99.1% of lines, 97.5% of branches (at least 90%)
     - same (coverage)
   * - Mutants of the top
     - 30 of 30 caught, 19 of 20 control mutants
     - same (mutants)
   * - Coverage and mutants of the partition
     - 99.7% of lines, 99.3% of branches; 96.7% of mutants, 85% of control
       mutants (RTL of ``8a00e69``); after the freeze 99.7% and 99.3%, 30 of
       30 mutants and 18 of 20 control mutants
     - ``signoff run signoff/age_channel.toml``, the repeated run on the
       second route; the partition's sign-off run
   * - Clock-domain crossings
     - pass at both levels
     - both sign-off runs (crossings)
   * - Protocol models
     - no error; ring 39.6 M states in 202 s, link 21.7 M states in 76 s
     - ``make model`` at commit ``58ab2cc``
   * - Four-state reset check
     - pass, every output known after reset
     - ``make fourstate`` on the RTL of ``18289a9`` (run record on RTL
       changes after the freeze)

What stayed open in the RTL release:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Status
   * - Resend wait after a cut (review case R3-2)
     - checked by reasoning only at ``8a00e69``; the wait was changed in
       ``d2d8579``, and the 32-tile ring run (``make ring``) shows the
       livelock at ``8a00e69`` and none after the change
   * - Dense sparse chunks
     - loaded at 6.52 elements a cycle (0.41 beat) by the load run of
       ``41f4a0c``, before the change; eight word slots in each store writer
       (``18289a9``) bring them to 14.35 elements a cycle
   * - Register names after synthesis
     - at ``8a00e69`` unpacked arrays are renamed; ``d2d8579`` packs them,
       and the partition's ``rtl`` check passes since
   * - Size
     - at ``8a00e69``, 29,951 cells in the partition and 45,503 in the top's
       own logic after synthesis (``runs/signoff.csv`` as recorded in commit
       ``cc1bf6b`` by the sign-off runs on the second partition route and the
       first top route); after the freeze 29,890 and 53,396 (the partition's
       sign-off run, and the top's synthesis for its tree on the routed
       partition's views); against about 26,000 and 14,000 planned

Partition release
-----------------

The partition release is the routed ``age_channel`` closed in both modes,
with its hand-off and the lane report at SS and FF (data against the forwarded
clock at the east pins and capture margin at the west pins).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - not cut yet
   * - Database
     - not cut yet (the manifest of its hand-off names it)
   * - Contents
     - ``build/handoff/age_channel``: GDS, abstract, timing views at SS, TT
       and FF, netlists with and without physical cells, parasitics at each
       corner, constraints of both modes; ``build/handoff/lanes``: the lane
       report of the partition alone and at the top pins

The last routed partition (run record on the fourth partition route) is
closed: its sign-off run (``signoff run signoff/age_channel.toml --record``)
ended in SIGNOFF PASS. The third route, which had also passed with the
release bars (``--release``), turned out to keep even-width M4 and M5 wires on
its transmit branch, outside the windows its DRC drew. The partition's part of
``make signoff`` was then run in a fresh clone of commit ``e971b0c`` (run
record on the partition from a clean checkout): SIGNOFF PASS with 28 checks,
the scan shift, layout and flat timing checks passing, and a final DEF and
netlist identical to the fourth route's. ``signoff run
signoff/age_channel.toml --release`` on that clean build also ended in
SIGNOFF PASS (28 checks, 20 min). ``make -k signoff`` from a fresh clone of
``41a4b80`` on an empty build passed the partition's part again with the
same figures (run record on both levels from a clean checkout). The release
is not cut yet: ``make handoff`` writes both levels' views together and
waits for the top.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Result
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS, 27 checks passed; from a clean checkout SIGNOFF PASS,
       28 checks, also with the release bars
     - ``signoff run signoff/age_channel.toml --record`` (run record on the
       partition sign-off); ``make -k signoff-age_channel`` and ``signoff run
       signoff/age_channel.toml --release`` in a fresh clone of ``e971b0c``
       (run record on the partition from a clean checkout)
   * - Transmit lanes, 32 ps window
     - +0.20 setup, +6.27 hold at SS; +7.64 setup, +10.78 hold at FF
     - ``scripts/lane_report.tcl`` (run record on the partition lane report)
   * - Receive lanes, capture margin
     - +323.07 setup, +46.38 hold at SS; +291.01, +117.33 at FF
     - same
   * - Shift mode
     - setup +353.0 ps at SS, hold +7.0 ps at FF
     - ``scripts/flat_timing.sh age_channel``
   * - Slew, clock slew, DRC, LVS, routing, power grid, rtl, equiv
     - pass
     - sign-off
   * - Static IR drop
     - pass against 1%
     - sign-off (ir)
   * - ``clk_core`` insertion and skew
     - 291.7 to 331.6 ps, skew 40.0 ps at SS
     - ``scripts/flat_timing.sh age_channel``
   * - Scan shift of the final netlist, layout check
     - pass (4 chains, 1,874 cycles; 0.6% SLVT)
     - ``make scan-shift-age_channel check-layout-age_channel``

Top release 1.0
---------------

Release 1.0 is the assembled ``douai_age`` with the four partitions, signed
off at every level by one ``make signoff`` run from a clean checkout, with its
hand-off and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - not cut yet
   * - Database
     - not cut yet (the manifest of its hand-off names it)
   * - Partition release it contains
     - not cut yet
   * - Contents
     - ``build/handoff`` in full: both levels' GDS, abstracts, timing views,
       netlists, parasitics and constraints, the lane report and the
       manifest; the integration notes

The state of the last routed top, which is not signed off: the top's fifth
route after its fifth ECO (run record on the top's fifth route), on the
partition's fourth route (floorplan to detailed route with the flow of commit
``e971b0c``, the ECO's first round with that of ``eba4c07``, its second round
and last route with that of ``b9e78ca``). ``make handoff`` was run on it and the partition's fourth route
(HANDOFF PASS); most of the integration notes still rest on the first top
route, the lane tables and power excepted.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Result
     - Run
   * - Sign-off verdict
     - SIGNOFF OPEN: 27 checks passed; open clocks (one pin at 60.018 ps)
       and size
     - ``signoff run signoff/douai_age.toml -j 11 --record`` on that database
   * - Testbench, gate level, coverage, mutants, equivalence, crossings, LVS
     - pass
     - same
   * - Setup, functional mode
     - met: +13.5 ps at SS at the lanes on the top's pins, +17.1 ps inside
       the top
     - same (slack)
   * - Hold
     - met in both modes, +22.6 ps at SS, +15.5 ps at TT, +0.8 ps at FF
     - same (slack)
   * - Slew, port buffers
     - met on every pin; every port buffered
     - same (electrical)
   * - Clock-pin slew at TT
     - 1 of 7,985 pins over 60 ps, 60.018 ps, a crossbar flop on ``clk_core``
     - same (clocks)
   * - ``clk_core`` skew across the hierarchy
     - 69.4 ps at SS, 76.3 ps at FF, against 100 ps; FLAT TIMING PASS,
       setup +2.2 ps and hold +1.1 ps at SS (the transmit lanes)
     - ``scripts/flat_timing.sh douai_age``
   * - Static IR drop
     - 0.69% on ``VDD``, 0.68% on ``VSS``, against 2%
     - sign-off (ir)
   * - Power on ``test=workload`` at TT
     - 177.9 mW
     - sign-off (power)
   * - DRC, LVS, routing
     - no DRC marker in the windows the deck ran, no short, no wire above M7
     - sign-off (drc, lvs, routing)
   * - Scan shift, final netlist
     - 20 chains, 2,643 cycles: SCAN PASS
     - ``scripts/scan_shift.sh douai_age``
   * - Size
     - 50,372 cells of the top's own logic, at most 42,000
     - sign-off (size)

The open items that the chip inherits from this state are listed in the
integration notes, section Open items.
