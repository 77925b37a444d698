Douai-AGE releases
==================

The block is delivered in three releases, each usable on its own: the RTL,
the routed channel partition, and the assembled top. A release is a commit of
this repository together with the hand-off that ``make handoff`` writes from
it. The hand-off's manifest names the commit and every database, so a release
can be checked against its files with ``make handoff-check``. A commit is
entered below only once the release has been cut from it.

All three releases were cut together as release 1.0, from one ``make -k
signoff`` run from a clean checkout (run record on both levels from a clean
checkout). The design is not signed off: the partition is (SIGNOFF PASS), and
the top's verdict is SIGNOFF OPEN with its size the one open check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - ``ab52284``, named by the hand-off's manifest
   * - Build
     - ``make -k -j2 signoff`` in a fresh clone of ``41a4b80`` with an
       empty ``build/``, continued in the same build at ``e805451`` after the
       first part was stopped in the top's last route; no commit since
       ``41a4b80`` changes a stamped input of the flow, so every database is
       the one that commit builds
   * - Sign-off runs
     - ``age_channel``: inside the run, SIGNOFF PASS, 27 checks passed.
       ``douai_age``: inside the run, SIGNOFF FAIL only on the open-items row
       of the clock-pin slew, which no pin failed any more; with that row
       removed at ``ab52284``, ``signoff run signoff/douai_age.toml
       -j 8 --record`` on the same database gave SIGNOFF OPEN, 28 checks passed, size open
   * - Own checks
     - four-state reset, scan shift of both final netlists, flat timing of
       both levels: pass; layout check: the partition passes, the top fails
       on its utilization at the start (54.1% against 52% +/- 2)
   * - Hand-off
     - ``make handoff`` at ``ab52284`` on the release run's databases
       and those two sign-off runs: HANDOFF PASS, 27 files (726 s); each equals
       byte for byte the one that the hand-off inside the release run wrote
       at ``e805451``, except the date line of the top's parasitics
   * - ``--release`` run
     - not run: the top is not at SIGNOFF PASS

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
of 14.2. Commit ``e63cf6f`` registers the crossbar's read data beside the
banks, for the top's setup. The testbench changed last in ``40eff27``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - ``ab52284`` (RTL last changed in ``e63cf6f``)
   * - Contents
     - the plan and the interface specification; the design review table;
       the reference model and its self-test; the RTL; the top-level
       testbench with its twelve runs; the 32-tile ring bench; the ring and
       link protocol models; the constraints of both levels in both modes;
       the locked limits

Every check below ran on the release's RTL and testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Result
     - Run
   * - Testbench, 12 runs on RTL
     - pass; forwarding latency 7.3 cycles (limit 10), 1.000 flit a cycle
       per channel, 28.43 landed elements a cycle, load rates of 16.0 (FP8)
       and 14.35 (dense sparse) elements a cycle
     - both sign-off runs (bench)
   * - Gate-level runs, synthesized and final netlists
     - pass, every run from four start states
     - same (gatesim)
   * - Coverage
     - partition 99.7% of lines, 99.3% of branches; top 99.2% and 97.3%
       (at least 90%)
     - same (coverage)
   * - Mutants
     - partition and top 30 of 30 caught, 19 of 20 control mutants
     - same (mutants)
   * - Equivalence, register names, clock-domain crossings
     - pass at both levels
     - same (equiv, rtl, crossings)
   * - 32-tile ring
     - 9 of 9 runs pass: every chunk lands once within its bound
     - ``make ring`` at ``e805451``
   * - Protocol models
     - no error; ring 39.6 M states in 179 s, link 21.7 M states in 66 s
     - ``make model`` at ``e805451``
   * - Four-state reset check
     - pass, every output known after reset
     - ``scripts/fourstate.sh`` in the release run

What stays open in the RTL release: the top's own logic is 50,372 cells
against at most 42,000 (55,342 after synthesis), and the partition 29,890
against about 26,000 in the plan; the 32-tile FP8 gather with 8-cycle hops
cuts own segments 136 times (design review R4-6).

Partition release
-----------------

The partition release is the routed ``age_channel`` closed in both modes,
with its hand-off and the lane report at SS and FF (data against the forwarded
clock at the east pins and capture margin at the west pins). The release
run rebuilt the fourth partition route (run record of that name) with the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - ``ab52284``
   * - Database
     - ``build/age_channel/6_final.odb`` of the release run, named with its
       SHA-256 in the hand-off's manifest
   * - Contents
     - ``build/handoff/age_channel``: GDS, abstract, timing views at SS, TT
       and FF, netlists with and without physical cells, parasitics at each
       corner, constraints of both modes; ``build/handoff/lanes``: the lane
       report of the partition alone and at the top pins

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Result
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS, 27 checks passed, ``record`` 22 of 22 figures equal to
       those recorded on the fourth partition route
     - ``signoff run signoff/age_channel.toml -j 8`` in the release run
   * - Transmit lanes, 32 ps window
     - +2.8 setup, +2.9 hold at SS; +7.7 setup, +10.6 hold at FF
     - ``scripts/flat_timing.sh age_channel`` in the release run
   * - Receive lanes, capture margin
     - +323.1 setup, +46.4 hold at SS; +291.0, +117.3 at FF
     - same
   * - Shift mode
     - setup +352.3 ps at SS, hold +5.9 ps at FF
     - same
   * - ``clk_core`` insertion and skew
     - 291.3 to 331.5 ps, skew 40.3 ps at SS
     - same
   * - Clock-pin slew at TT
     - 47.9 ps, no pin over 60
     - sign-off (clocks)
   * - Static IR drop
     - 0.38% on ``VDD`` and ``VSS``, against 1%
     - sign-off (ir)
   * - Power on ``test=workload`` at TT
     - 14.93 mW
     - sign-off (power)
   * - Slew, DRC, LVS, routing, power grid, rtl, equiv
     - pass
     - sign-off
   * - Scan shift of the final netlist, layout check
     - pass (4 chains, 1,874 cycles; 57.1% utilization at the start, 0.6%
       SLVT)
     - ``scripts/scan_shift.sh`` and ``scripts/check_layout.tcl`` in the
       release run

Top release 1.0
---------------

Release 1.0 is the assembled ``douai_age`` with the four partitions, its
hand-off and the integration notes. It is not signed off: its size is over
the locked limit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - ``ab52284``
   * - Database
     - ``build/douai_age/6_final.odb`` of the release run (the top's fifth
       route's flow with the ECO's second round of ``a7ae4bd``), named with
       its SHA-256 in the hand-off's manifest
   * - Partition release it contains
     - the partition release above
   * - Contents
     - ``build/handoff`` in full: both levels' GDS, abstracts, timing views,
       netlists, parasitics and constraints, the lane report and the
       manifest; the integration notes

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Result
     - Run
   * - Sign-off verdict
     - SIGNOFF OPEN: 28 checks passed; open size
     - ``signoff run signoff/douai_age.toml -j 8 --record`` on the release
       run's top database
   * - Testbench, gate level, coverage, mutants, equivalence, crossings, LVS
     - pass
     - same
   * - Setup, functional mode
     - met: +13.5 ps at SS at the lanes on the top's pins, +27.5 ps inside
       the top
     - same (slack)
   * - Hold
     - met in both modes: +21.1 ps at SS inside the top and +11.8 ps at the
       lanes, +14.4 ps at TT, +0.7 ps at FF
     - same (slack)
   * - Slew, port buffers
     - met on every pin; every port buffered
     - same (electrical)
   * - Clock-pin slew at TT
     - 30.8 ps, none of 7,985 pins over 60 ps
     - same (clocks)
   * - ``clk_core`` skew across the hierarchy
     - 69.4 ps at SS, 76.3 ps at FF, against 100 ps; FLAT TIMING PASS,
       setup +2.2 ps and hold +0.9 ps at SS (the transmit lanes)
     - ``scripts/flat_timing.sh douai_age`` in the release run
   * - Transmit lanes at the top pins, 35 ps window
     - +2.15 ps setup, +0.87 ps hold at SS; +8.87 and +13.34 ps at FF (worst
       of the four channels)
     - hand-off (``lanes/summary.txt``)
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
     - ``scripts/scan_shift.sh douai_age`` in the release run
   * - Layout check
     - utilization 54.1% at the start against 52% +/- 2 (FAIL), 55.4% at
       the end; SLVT 0.6%; channels pass
     - ``scripts/check_layout.tcl`` in the release run
   * - Size
     - 50,372 cells of the top's own logic, at most 42,000 (open)
     - sign-off (size)

The open items that the chip inherits are listed in the integration notes,
section Open items.
