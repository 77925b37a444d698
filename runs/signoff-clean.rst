Both levels from a clean checkout: ``make -k signoff`` (release 1.0)
====================================================================

What was run
------------

A fresh clone of commit ``41a4b80`` with ``build/`` an empty folder, on a
machine whose earlier builds were gone, and in it::

    make -k -j2 signoff

with the Makefile's pinned thread counts: the partition's openroad sessions
at 4 threads and its detailed routes at 8, the top's at 8 and 12, synthesis
at 4 at both levels, the sign-off command at 8. The target builds the
partition to GDS and its views (one corner a session), the top against
them, runs the sign-off command on each level, the four-state reset check,
both levels' scan shift on the final netlists, layout checks and flat
timing, and then ``make handoff``. Started at 07:46 (clock of the machine).

Partition part
--------------

Every partition stage ran from the committed files with no hand step; the
top's synthesis, floorplan, scan and placement ran beside it. Stage times
(elapsed, from the stage logs)::

    synthesis 47 s, floorplan 11 s, scan 19 s, placement 403 s, tree 132 s
    global route with repair 497 s, detailed route 2,300 s
    ECO on the routed database (func 89 s, shift 60 s, re-route) 2,773 s
    views 32 s (SS), 27 s (TT), 26 s (FF), each in a session of its own

GDS and views at 09:39; the sign-off run took 576 s::

    SIGNOFF PASS age_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.002781 hold_slack_ns=0.002898 power_mw=14.931 cell_area_um2=4342.7 wire_length_um=2.049e+05
    PASS  record       22 of 22 items passed

``lock`` is not applicable in the clone, which has no locked files beside
it; ``record`` compares the run's figures with ``runs/signoff.csv`` and
passed: the figures equal those recorded on the fourth partition route.
The own checks on the same build::

    FOURSTATE PASS: outputs known in 2000 samples from 63700 ps to 1063700 ps, 12 register reads
    PASS slvt: 0.6% of 30632 cells, 14146 LVT, 16310 RVT, 176 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.1% at the end
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 65 s
    PASS clk_core_insertion_slow_ps: 331.5 (earliest 291.3)
    PASS clk_core_skew_slow_ps: 40.3
    PASS tx_lanes_setup_slow_ps: 2.8
    PASS tx_lanes_hold_slow_ps: 2.9
    FLAT TIMING PASS

So the partition part of ``make signoff`` passes from a clean checkout a
second time, now on a new machine, with the figures of the fourth partition
route.

Top part
--------

The top's synthesis, floorplan, scan and placement ran beside the
partition; its tree waited for the partition's views. Every figure below
that the run record on the top's fifth route also gives equals the
record's::

    placement 731 s: 53,496 um2 (54%)
    tree 686 s: setup +6.6 ps, hold +8.7 ps at SS (func); 54,081 um2
    global route with repair 7,673 s: 1,110 edges of overflow at the first
      global route; after the repair
        worst slack max -182.51
        worst slack min -87.22
        tns max -2198.88
    detailed route 3,704 s at 12 threads: 23,098 markers after the first
      pass, none after the 61st; peak 25.6 GB

The global-route stage took 128 minutes here against the record's 93 and
the detailed route 62 against 56: this machine ran those stages slower. The
ECO's first round started at 13:07. At this rate the rest of the top's part
(two ECO rounds with their routes, the final reports and GDS, the sign-off
run, the own checks and the hand-off) takes about four more hours, and the
whole target about nine and a half hours from an empty build on this
machine.

The ECO's first round (functional repair 437 s, shift 211 s, detailed route
3,401 s) ended with no marker. Its second round, the first from committed
files with the driver copy of commit ``a7ae4bd``, printed::

    clkbuf_4_11__f_cfg_clk: clock pins at 59.5 ps, 18.3 ps at its output; moved from (256.0, 173.1) to the middle of its 11 loads (251.8, 194.8)
    clkbuf_4_10__f_cfg_clk: clock pins at 75.8 ps, 18.7 ps at its output; moved from (253.9, 173.3) to the middle of its 9 loads (252.9, 192.9)
    clock_delay_1_519: 1 of its 7 loads over 45 ps at SS (35.8 ps at its output) moved to a copy at their middle (169.0, 72.5)
    662 leaves of the top's flops: 30 delay buffers added, 123 taken out
    after the clock balance: top flops 429.3 to 457.3 ps, mean 439.8

``clock_delay_1_519`` drives ``u_bank_xbar/row_data_q[385]``, the pin at
60.018 ps in the last recorded sign-off run. The last route of that round
started at about 14:30, and this record ends there: the final reports, the
GDS, the sign-off run and the own checks of the top were not reached. The ECO of this flow (commit
``a7ae4bd``, the second round's copy of a clock driver for its far loads)
has had no sign-off run, and ``make signoff`` has still not been run to its
end from a clean checkout.

Since a stopped run began the ECO again from its first round, the top's ECO
now has a make target for each round (``5_4_eco_routed.odb``, then
``6_final.odb``) with the same commands and inputs; a ``make`` that is
stopped in the second round goes on from the first round's route.

Second part: the ECO's second round, sign-off and hand-off
----------------------------------------------------------

The first part stopped in the last route. The same build folder was kept, the
clone was moved to commit ``e805451`` (documents, and the ECO's two make
targets, with no stamped input changed), and ``make -k -j2 signoff`` was
started again in it. Make found every stage up to the first round's route
(``5_4_eco_routed.odb``) up to date and went on from the second round. It
ran the partition's sign-off and own checks again first, with the same
results (SIGNOFF PASS, 27 checks, record 22 of 22).

The second round printed the same moves, the same copy of
``clock_delay_1_519`` and the same clock balance as the first part::

    351 cells added or resized in func mode (254 hold buffers), 1 in shift mode
    func 331 s, shift 151 s
    detailed route 2,321 s at 12 threads: 23,109 markers after the first pass, none at the end; peak 25.6 GB

Own timing (``6_final`` reports)::

    func SS  setup WNS 13.5 (lanes at the top pins)   hold WNS 11.8
    func FF  setup WNS 16.2                           hold WNS 0.7
    shift SS setup WNS 540.1                          hold WNS 21.1
    shift FF setup WNS 770.1                          hold WNS 0.7

Sign-off (``signoff run signoff/douai_age.toml -j 8``, inside ``make``,
3,091 s)::

    FAIL  clocks       16 of 17 items passed, 2471 s
            fail pending/slew/*: nothing fails under the pending row douai_age:clocks:slew/*: remove the row
    SIGNOFF FAIL douai_age (not signed off): 27 passed; failed: clocks; open: size; not applicable: lock, frozen, antenna, rebuilt, faults

Every clock pin now meets the slew limit: the worst at TT is 30.752 ps
(``u_ring_node/u_acknowledge_sync/sync_out``), 0 of 7,985 pins over 60 ps,
against 60.018 ps in the last recorded run. The only failure is the
open-items row for that slew, which the command asks to remove once nothing
fails under it. The row was removed, and the sign-off run was repeated on
the same database with ``--record`` (see below).

Setup is met with +13.5 ps at the lanes on the top's pins and +27.5 ps
inside the top (``u_bank_xbar/read_data[222]``, +17.1 ps in the last
recorded run); hold with +21.1 ps at SS inside the top, +11.8 ps at the
lanes, and +0.7 ps at FF (``u_ch1/tx_credit[3]``), in both modes. ``ir``
0.69% on ``VDD`` and 0.68% on ``VSS``; ``power`` 177.9 mW on
``test=workload`` at TT; LVS, DRC, routing (no wire above M7), crossings,
equivalence, gate-level runs, coverage (99.2% of lines, 97.3% of
branches) and mutants (30 of 30, 19 of 20 control) pass; ``record``
22 of 22 items within 2% of ``runs/signoff.csv``. ``size`` is open as
before: 50,372 cells against at most 42,000.

Own checks on the same build::

    SCAN PASS: douai_age: 20 chains shifted for 2643 cycles in 114 s
    PASS slvt: 0.6% of 65338 cells, 23380 LVT, 41562 RVT, 396 SLVT, limit 25%
    FAIL utilization: 54.1% at the start against the outline's 52% +/- 2, 55.4% at the end
    PASS channels: 23 channels, widest 12.00 um east of u_bank0/u_macro to u_bank1/u_macro, 0 over 12.0 um
    PASS clk_core_insertion_slow_ps: 496.5 (earliest 427.1)
    PASS clk_core_skew_slow_ps: 69.4
    PASS tx_lanes_setup_slow_ps: 2.2
    PASS tx_lanes_hold_slow_ps: 0.9
    FLAT TIMING PASS

``make`` then ran ``make handoff`` on the two levels' final databases and
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - Last recorded run (fifth ECO)
     - This run
   * - Worst clock pin at TT
     - 60.018 ps, 1 of 7,985 over 60
     - 30.752 ps, none over
   * - Setup at SS, inside the top
     - +17.1 ps
     - +27.5 ps
   * - Setup at SS, lanes at the top pins
     - +13.5 ps
     - +13.5 ps
   * - Hold at FF
     - +0.8 ps
     - +0.7 ps
   * - Flat timing at SS, lanes
     - +2.2 ps setup, +1.1 ps hold
     - +2.2 ps setup, +0.9 ps hold
   * - Static drop, power
     - 0.69% and 0.68%, 177.9 mW
     - same
   * - Wire length
     - 847,761 um
     - 847,636 um
   * - Verdict
     - SIGNOFF OPEN (clocks, size)
     - SIGNOFF FAIL on the stale clocks row; size open

``make`` ended with two targets failed (exit 2, 7,305 s for this part):
the top's sign-off, on the stale row, and the top's layout check, on the
utilization at the start. The hand-off passed::

    HANDOFF PASS

    level        channel  corner  side   setup  lane   hold  lane  missing
    douai_age    0        SS      tx      2.15    10   1.16    17        0
    douai_age    1        SS      tx      2.21    10   0.87    17        0
    douai_age    1        FF      tx      8.87    10  13.34    17        0
    douai_age    3        SS      rx    296.81     9  65.96    65        0

The first part ran from 07:46 until it was stopped, at about 15:00, in the
last route; the second from 15:17 to 17:19. The whole target
took about nine hours and a quarter on this machine, with some work done
twice: the partition's sign-off and own checks, the second round's repair,
and the half hour of the last route that the stop cut off.

Sign-off with the row removed
-----------------------------

In the main checkout, with ``build/`` pointing at this build and the
clock-slew row removed from ``signoff/pending``::

    signoff run signoff/douai_age.toml -j 8 --record --out build/signoff-record/douai_age

ran in 3,094 s and gave::

    PASS  clocks       16 of 16 items passed, 2882 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN douai_age (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the sign-off run inside ``make`` (setup
+13.483 ps, hold +0.656 ps, 177.92 mW, 847,636 um of wire), and they are
now the ones in ``runs/signoff.csv``. ``lock`` passes here, where the
locked files lie beside the checkout. The size is the one open check; it is
reported, not cut (see the plan, section Sizes).

The hand-off was then made again at commit ``ab52284``, which records this
run and removes the row, from the same databases and the two sign-off runs
that count (the partition's inside ``make``, the top's with ``--record``)::

    make handoff HANDOFF_SIGNOFF=build/signoff-release
    NOTE age_channel sign-off run 2026-12-27T15:16:21+00:00 to 2026-12-27T15:23:41+00:00, verdict PASS
    NOTE douai_age sign-off run 2026-12-27T17:08:14+00:00 to 2026-12-27T17:59:41+00:00, verdict OPEN
    HANDOFF PASS

Its manifest names ``ab52284``, with no local change, and every file but the
date line of the top's parasitics equals the one of the hand-off inside
``make``. Release 1.0 is cut at ``ab52284`` (see the release notes).

Not run: ``signoff run --release``, since the top is not at SIGNOFF PASS.
