age_channel: sign-off from a clean checkout
============================================

What was run
------------

A fresh clone of commit ``e971b0c`` with ``build/`` linked to an empty
folder, and in it::

    make -k signoff-age_channel scan-shift-age_channel check-layout-age_channel flat-timing-age_channel

with the Makefile's thread counts (``FLOW_THREADS`` 4, ``ROUTE_THREADS`` 8,
``SIGNOFF_THREADS`` 8). These are the partition's part of ``make signoff``:
synthesis, floorplan, scan, placement, tree, global route with repair,
detailed route, the ECO in both modes, GDS, views, the sign-off command, and
our own scan shift, layout and flat timing checks. The top's part was not run
in that clone (its route and sign-off take about four hours). The top was
built on the main build beside it.

Result
------

``make`` ended with status 0 after 6,940 s (1 h 56 min), beside the top's
route on the same machine::

    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.002781 hold_slack_ns=0.002898 power_mw=14.931 cell_area_um2=4342.7 wire_length_um=2.049e+05
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 61 s
    PASS slvt: 0.6% of 30632 cells, 14146 LVT, 16310 RVT, 176 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.1% at the end
    PASS clk_core_insertion_slow_ps: 331.5 (earliest 291.3)
    PASS clk_core_skew_slow_ps: 40.3
    PASS tx_lanes_setup_slow_ps: 2.8
    PASS tx_lanes_hold_slow_ps: 2.9
    FLAT TIMING PASS

The final DEF and the final netlist are byte for byte those of the signed-off
partition in the main build (the fourth partition route), whose stages had
been run one at a time during the work with some stamps renewed by hand. The
SPEF files differ only in the cell that they name for ``tx_clock_delay1``'s two
pins: the main build's, extracted before the first ``tx_clk`` stage went to
LVT, still says BUFx6f SLVT, the clone's says LVT as the netlist does; every
parasitic value is the same. So the signed-off partition is what ``make``
builds from the committed files, the first ``tx_clk`` stage and the lane swap
included. The sign-off run in the clone was
not recorded (``--record``); the recorded figures remain those of the fourth
partition route, which these equal.

The release bars
----------------

On the same clean build, ``signoff run signoff/age_channel.toml --release -j 3``
(20 min, beside the top's route)::

    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

