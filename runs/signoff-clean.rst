Both levels from a clean checkout: ``make -k signoff``
=====================================================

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
machine, longer than one working session here.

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
