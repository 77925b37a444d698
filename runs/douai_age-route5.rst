Fifth top route: straps above the memories, bank clock spine, clock balance in the ECO
======================================================================================

This route takes the top from floorplan to GDS with ``make finish-douai_age
FLOW_THREADS=8 ROUTE_THREADS=12`` in the main build, on the fourth partition
route's final views, with the flow of commit ``e971b0c``. Against the fourth
route it changes:

- Power grid. The memories' grid takes a halo of 0.375 um in y in place of
  the placement halo of 1 um, so that the core grid's M5 straps reach the
  first rails above the banks (``pdn_top.tcl``). On the floorplan, 7 VDD
  straps now cross the first row's VDD rail (y = 85.34 um) between x = 125
  and 167 um, where there were none, and the band holds 42 VDD vias against
  21.
- Bank clocks. The eight bank pins get a balanced spine in the row above the
  banks (root, two halves, four channel buffers, one buffer at each pin),
  fed by a buffer beside the leaf nearest the spine's root and moved up the
  tree like every branch (``cts_top.tcl``). The stores and partitions keep
  a buffer beside their nearest leaf and one at the pin. Delay buffers for a
  macro go ahead of the buffer at its pin (a BUFx4), not between it and the
  pin.
- Partition insertion. The partitions' view insertion is derated by the
  shared 5% in the tree's balance, as the top's own arrivals are
  (``partition_clock.tcl``): 266.1 to 318.1 ps, balanced at 292.1.
- ECO. On the extracted route, before any repair, the top's leaves and the
  memories' and partitions' pins get delay buffers ahead of their buffers,
  or lose them, towards the later of the top flops' mean and the partitions'
  mean (``eco_clock.tcl``). The repairs run with the partitions' views
  derated as flat timing derates their cells, with a setup margin of 15 ps,
  and the last slew drivers go to LVT or get a BUFx6f beside them
  (``eco_repair.tcl``).

Stages
------

Placement ended at 53,496 um2 (54%), the 292 port buffers at most 1.60 um off
their pins. The tree stage read setup +6.6 ps and hold +8.7 ps at SS, +2.8 ps
hold at FF; its balance put the banks 1.1 to 3.3 ps from the flops' mean with
one delay buffer each, and brought the top's leaves up to the latest partition
at 469.4 ps (1,070 delay buffers).

The first global route left 1,110 edges of overflow (556 on the fourth
route), again store read data at the strips' east ends (x = 492.5 to
493.1 um). Repair on its parasitics took 661 slew nets (1,200 buffers), 1,182
setup and 503 hold endpoints (669 hold buffers), and the stage 93 minutes;
after it::

    worst slack max -182.51
    worst slack min -87.22
    tns max -2198.88

on ``u_bank_xbar/read_data[6]`` (setup, the launching register's clock 65 ps
after the capturing one on global-route wires) and the banks' inputs (hold).
Detailed routing was left to run on these figures and ended with no marker in
56 minutes (peak 25.9 GB).

The ECO's extraction read -235.1 ps of setup and -232.9 ps of hold before
its clock balance. The balance (``FLW-0064`` to ``FLW-0069``)::

    extracted clk_core arrivals: top flops' mean 411.9 ps, partitions' registers' mean 435.4 ps, target 435.4 ps, delay stage 27.4 ps
    661 leaves of the top's flops: 701 delay buffers added, 34 taken out
    u_bank0/u_macro clock: 115.5 ps from the target, -1 delay buffers, expected 88.1 ps
    u_bank4/u_macro clock: 135.8 ps from the target, -1 delay buffers, expected 108.4 ps
    u_store2/u_macro clock: -39.4 ps from the target, +1 delay buffers, expected -12.0 ps
    after the clock balance: top flops 420.2 to 478.0 ps, mean 438.2

The banks came 115 to 136 ps after the target on the extracted wires, where
the tree stage had expected them at the flops' mean. The spine's feed
(``clock_bank_a``) hangs on ``clkbuf_1_0_1_clk_core_west``'s net, six levels
up, whose driver lies far from it: at SS the stage from that net to
``clock_bank_a``'s output takes 142.3 ps on the extracted wires, almost all
of it wire. The ECO can only take out the one delay buffer each bank had, so
the banks stay about 90 to 110 ps late. Then repair: 195 slew nets (153
buffers, 9 resized), the driver pass (10 sized up, 5 to LVT, 5 buffered),
setup on 131 endpoints to +16.4 ps on its estimates, and hold on 1,013
endpoints with 4,017 hold buffers, most of them at the banks' inputs behind
their late clocks (5,564 cells in functional mode); shift mode added 51 hold
buffers for 290 endpoints (588 cells).

The ECO's detailed route on the kept guides started from 35,997 markers
(24,066 on the fourth route) and came down slowly: 13,871, 11,445, 6,623,
5,585, 5,064, 4,759 and 4,499 after its first eight passes, about seven
minutes a pass at 12 threads, 75 minutes in all, where the fourth route's
had ended clean in 37 minutes. It had not converged, and was stopped.
The ECO added 5,564 cells in functional mode against 1,784 in both modes on
the fourth route, 4,017 of them hold buffers at the banks' inputs in the
banks' narrow pin channels, where the router now works.

Second ECO: a late branch fed again (flow of commit ``2d0ec61``)
---------------------------------------------------------------

The ECO was run again from the same routed database (``make finish-douai_age
ROUTE_THREADS=12``). Its clock balance now feeds a memory branch anew when its
registers stay more than half a delay stage late with every delay buffer ahead
of its pins taken out (``eco_clock.tcl``, ``FLW-0074``)::

    clock_bank_a branch 98.4 ps late: fed from clkbuf_1_0_0_clk_core_west's net through 4 repeaters, expected 7.6 ps from the target
    after the clock balance: top flops 420.2 to 475.9 ps, mean 438.1
    u_bank0/u_macro registers at 423.9 ps ... u_bank7/u_macro registers at 443.2 ps

With the banks on time the functional repairs took 224 hold buffers (4,017
before) and 1,154 cells in all (5,564), the shift repairs one cell (588). The
detailed route started from 24,153 markers, as the main route had, and ended
with none.

Sign-off of this database (``signoff run signoff/douai_age.toml -j 8``,
3,621 s)::

    SIGNOFF FAIL douai_age (not signed off): 24 passed; failed: ir, slack, clocks, record; open: size, electrical

- ``ir``: VDD 0.69% (4.84 mV) and VSS 0.68% at u_store2, against 2%; the check
  fails only because the pending row for the VDD drop has nothing left to
  cover. The straps over the first rows above the banks removed the fourth
  route's 2.64%.
- ``slack``: setup -69.8 ps at SS on 84 endpoints (``u_bank_xbar/read_pair_q[0]``
  to ``read_data[59]``); hold -31.0 ps at FF on 159 endpoints and -12.1 ps at
  TT (``u_bank_xbar/row_data_q[264]`` to ``u_bank6/u_macro/wd_in[8]``).
- ``clocks``: 12 of 7,985 clock pins over 60 ps at TT, worst 78.4 ps at
  ``u_bank_xbar/row_data_q[385]``, driven by a delay buffer of the tree stage
  (BUFx4) between a leaf and seven flops, one of them 29 um away.
- ``electrical`` (open row): one pin over 320 ps at SS, 320.6 ps at
  ``u_bank_xbar/row_data_q[27]``'s D (4 pins, worst 485.1 ps, on the fourth
  route).
- LVS, DRC, routing, macros, grid, power, parasitics and the rest passed.

``scripts/flat_timing.sh douai_age``: FLAT TIMING FAIL, setup -69.8 ps at SS,
hold -1.3 ps at SS and -31.0 ps at FF, clk_core 360.5 to 491.3 ps (skew
130.8 ps) at SS and 86.9 ps at FF, lanes' hold -1.3 ps at SS.
``scripts/check_layout.tcl``: utilization 54.1% at the start (FAIL, as
before), SLVT 0.4%, channels PASS. ``scripts/scan_shift.sh douai_age`` on the
final database: SCAN PASS, 20 chains shifted for 2,643 cycles.

The cause of the setup and hold misses: the spine's old feed net,
``clknet_1_0_1_clk_core_west``, lost the removed head, but the balance read it
with its extracted wire to that head, so the leaves below it were balanced on
a delay they no longer had; once routed the crossbar's read-data registers
there came first (360.5 ps flat against 491.3 ps for the latest pin).

Third ECO: measured again after the feed (flow of commit ``d0c3aac``)
---------------------------------------------------------------------

After a branch is fed anew, the nets it changed (the old and the new feed net)
are left out of the extraction, kept at their placement estimates, and the
whole clock is measured again before the leaves and pins are set::

    after feeding again: top flops' mean 399.8 ps, partitions' registers' mean 435.4 ps, target 435.4 ps
    661 leaves of the top's flops: 927 delay buffers added, 0 taken out
    after the clock balance: top flops 418.8 to 462.0 ps, mean 436.0
    (banks 432.0 to 439.5 ps, partitions 420.8 to 438.6 ps, stores 425.5 to 441.7 ps)

Repairs: setup to +18.3 ps on the ECO's estimates (175 endpoints, 34 cells
resized), 197 hold buffers, 1,463 cells in functional mode. The detailed
route started from 24,236 markers and ended with none in 49 min 53 s at 12
threads. Its own timing (``6_final`` reports)::

    func SS  setup WNS -67.5 TNS -1992.7   hold WNS 5.6
    func FF  setup WNS 16.3                hold WNS -20.4 TNS -284.9

Flat, clk_core ran from 411.2 to 567.6 ps at SS (skew 156.4 ps; 124.0 ps at
FF), setup -67.5 ps, hold -48.9 ps at SS and -44.8 ps at FF. The latest
registers hang below ``clknet_1_0_1_clk_core_west`` again: after the
incremental global route had routed that changed net anew, its stage to
``clkbuf_2_0_0_clk_core_west`` took 133.5 ps at SS (48.2 ps on the second
ECO's route), where the ECO's placement estimate had expected a short one,
and the leaves below it had been given delay buffers on that estimate. The
crossbar's read select also came out slower than the ECO's estimate (958 ps
of data path from ``read_pair_q[0]`` to ``read_data[178]``). This route was
not taken to sign-off.

Second ECO round on the routed database (flow of commit ``a741123``)
--------------------------------------------------------------------

The top's ECO now runs twice: the first round ends with its routed database
(``5_4_eco_routed.odb``), and the second repairs and balances again on that
route's extracted wires and routes anew; in the second round the drivers of
clk_core flops whose clock pins pass 60 ps at SS are sized up first. The
first round here is the third ECO above (flow of ``d0c3aac``, whose first
round is unchanged in ``a741123``): its routed database before fill was taken
as its final database with the fillers removed, the stamps renewed by hand,
and the second round run with the recipe's commands, then ``make
finish-douai_age``.

Second round (``FLW`` lines and repair summaries)::

    clock_delay_1_519: clock pins at 95.7 ps, BUFx4_ASAP7_75t_L to BUFx10_ASAP7_75t_L
    extracted clk_core arrivals: top flops' mean 446.7 ps, partitions' registers' mean 429.0 ps, target 446.7 ps, delay stage 27.2 ps
    661 leaves of the top's flops: 65 delay buffers added, 141 taken out
    u_bank0/u_macro clock: 54.6 ps from the target, -2 delay buffers, expected 0.2 ps
    after the clock balance: top flops 432.6 to 464.4 ps, mean 443.9
    slew 50 nets (13 buffers); setup 110 endpoints to +17.2 ps (78 resized, 76 of them VT); hold 194 buffers
    355 cells in functional mode, 10 in shift mode

Its detailed route started from 24,271 markers and ended with none (44 min
23 s at 12 threads, the stage 48 min). Own timing (``6_final`` reports)::

    func SS  setup WNS -15.5 TNS -180.0   hold WNS 8.8
    func FF  setup WNS 16.2               hold WNS 1.1
    shift    setup +543.9 (SS)            hold +15.9 (SS), +1.1 (FF)

Sign-off (``signoff run signoff/douai_age.toml -j 8``, 3,395 s)::

    SIGNOFF FAIL douai_age (not signed off): 25 passed; failed: ir, clocks; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

- ``slack`` (open row): setup -15.5 ps at SS on 23 of 17,998 endpoints
  (-180 ps in all), ``u_loader/format`` to
  ``u_loader/g_store[0].u_writer/g_slot[6].data[28]``: 917 ps of data path
  through the packer's select (99 loads on one buffer), launched at 434.4 ps
  on the west half of the tree and captured at 374.6 ps (early-derated) on
  the east half, 17.8 ps of common path credited. Every other item passes:
  hold +8.8 ps (SS), +11.1 (TT), +1.1 (FF) in both modes; the lanes at the
  top's pins +13.4 ps setup and +8.8 ps hold at SS.
- ``ir``: VDD 0.69% (4.84 mV), VSS 0.68%, both at u_store2, against 2%; it
  fails only on the pending row that has nothing left to cover, which is now
  removed.
- ``clocks``: 11 of 7,985 clock pins over 60 ps at TT, worst 76.9 ps at
  ``u_ring_node/rr_out_valid`` on ``cfg_clk``, whose flops the second round
  did not look at; clk_core's skew figure 53.2 ps, port registers within
  15.7 ps of their mean.
- ``electrical`` (open row): one pin over 320 ps at SS, 320.4 ps at
  ``u_bank_xbar/row_data_q[27]``'s D.
- ``power``: 178.0 mW on ``test=workload`` at TT, 147.0 mW of it in the
  macros.
- LVS, DRC, routing, macros, grid, parasitics, crossings, exceptions, sdc,
  record and the rest passed.

Own checks on the same database:

- ``scripts/flat_timing.sh douai_age``: FLAT TIMING FAIL. clk_core 427.8 to
  495.9 ps at SS (skew 68.1 ps) and 260.8 to 334.9 ps at FF (74.1 ps), within
  600 and 100 ps (134.1 ps at SS on the fourth route); setup -15.5 ps at SS;
  hold -1.4 ps at SS on the lanes against ``tx_clk`` (-1.7 ps on the fourth
  route) and -1.4 ps at FF from ``u_ch3``'s landing data to
  ``u_bank_xbar/row_data_q[393]`` (-19.1 ps on the fourth route).
- ``scripts/check_layout.tcl``: utilization 54.1% at the start (FAIL, as on
  the fourth route), 55.4% at the end; SLVT 0.4%; channels PASS.
- ``scripts/scan_shift.sh douai_age`` on the final database: SCAN PASS, 20
  chains shifted for 2,643 cycles.

Fourth ECO: two rounds with larger margins (flow of commit ``eba4c07``)
-----------------------------------------------------------------------

Both ECO rounds run again from the fifth route's detailed route
(``5_2_route.odb``), with ``eco_repair.tcl`` changed at the top only: setup
repaired to a margin of 45 ps (15 before; the second round above read
+17.2 ps on its estimates and -15.5 ps routed), hold to 10 ps (6 before;
+1.1 ps at FF in sign-off and -1.4 ps flat), and the slew drivers sized
against 80% of the limit (the crossbar's D pin at 320.4 ps had been under
the limit on the estimates). Every clock's drivers are sized in the second
round (commit ``909b570``). The first round ran in ``make finish-douai_age
FLOW_THREADS=8 ROUTE_THREADS=12``; the second stopped at its first slew
buffer, whose name the first round had taken, and after the fix of commit
``eba4c07`` (names skip those in use; the first round, which meets no such
name, is unchanged by it) ran with the recipe's commands, then ``make
finish-douai_age`` for the GDS.

ECO (``FLW`` lines and repair summaries)::

    round 1: extracted clk_core arrivals: top flops' mean 411.9 ps, partitions' registers' mean 435.4 ps, target 435.4 ps
             661 leaves: 927 delay buffers added; top flops 418.8 to 462.0 ps after the balance
             slew drivers: 32 sized up, 13 to LVT, 13 buffered
             setup to +40.4 ps on the estimates (4 endpoints short of the 45 ps margin; 156 resized, 142 of them VT)
             hold 825 endpoints to +10.0 ps (726 buffers); 2,151 cells in functional mode, 36 in shift mode
             detailed route from 22,962 markers to none, 40 min 13 s at 12 threads
    round 2: clock_delay_1_519: clock pins at 98.7 ps, BUFx4 to BUFx10
             clkbuf_4_10__f_cfg_clk: clock pins at 80.3 ps, BUFx12f to BUFx24 (and clkbuf_4_11__f_cfg_clk, 63.8 ps)
             extracted clk_core arrivals: top flops' mean 443.4 ps, partitions' registers' mean 428.3 ps
             661 leaves: 30 delay buffers added, 123 taken out; top flops 429.3 to 457.4 ps after the balance
             slew drivers: 10 sized up, 2 buffered; setup to +45.1 ps on the estimates; hold to +10.0 ps (258 buffers)
             354 cells in functional mode, 1 in shift mode
             detailed route from 23,008 markers to none, 41 min 42 s at 12 threads

Own timing (``6_final`` reports; the worst setup figure is a transmit lane at
the top's pins)::

    func SS  setup WNS 13.6 (lanes; store writer slot +26.4)   hold WNS 8.9 (lanes; +21.5 inside)
    func FF  setup WNS 16.3                                      hold WNS 1.0 (u_ch1/tx_credit[3])

The ECO's routed setup came out 18.7 ps under its +45.1 ps estimate at the
store writers' slots (32.7 ps under on the second round above).

Sign-off (``signoff run signoff/douai_age.toml -j 8 --record``, 3,419 s)::

    SIGNOFF FAIL douai_age (not signed off): 25 passed; failed: slack, electrical; open: size, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack`` and ``electrical`` fail only on their pending rows, under which
  nothing fails any more; both rows are removed. Setup is met at every corner
  (+13.6 ps at SS, the lanes at the top's pins; the top's own worst,
  ``u_loader/format`` to ``g_store[0].u_writer/g_slot[1].data[40]``,
  +26.4 ps), hold +21.5 ps (SS), +14.7 (TT) and +1.0 (FF) in both modes,
  and no pin is over its slew limit.
- ``clocks`` (open row): 8 of 7,985 clock pins over 60 ps at TT, worst
  72.6 ps at ``u_ring_node/rr_out_valid`` on ``cfg_clk``. All 8 hang on
  ``clknet_4_10__leaf_cfg_clk``, whose driver, now a BUFx24, gives 12.3 ps
  at its output at TT: it stands at (253.9, 173.3) um, across the top strip
  from its nine flops at y = 193 to 198 um, so the wire and not the driver
  sets their slew (read in an OpenROAD session on the final database with
  sign-off's TT parasitics).
- ``ir``: VDD 0.69% (4.84 mV), VSS 0.68% (4.73 mV), against 2%.
- ``power``: 177.9 mW on ``test=workload`` at TT.
- ``record``: ``runs/signoff.csv`` renewed by this run (setup +13.6 ps,
  hold +1.0 ps, 177.9 mW, 847,943 um of wire).
- LVS, DRC (200 of 1,000 windows), routing, macros, grid, parasitics,
  crossings, exceptions, sdc and the rest passed.

Own checks on the same database:

- ``scripts/flat_timing.sh douai_age``: FLAT TIMING FAIL on one figure,
  hold -1.3 ps at SS on the transmit lanes against ``tx_clk`` at the top's
  pins (their setup +2.3 ps: the window is not centred). Functional setup
  +2.3 ps at SS (the lanes), hold +3.3 ps at FF (-1.4 ps before), clk_core
  426.3 to 495.5 ps at SS (skew 69.2 ps) and 258.6 to 334.8 ps at FF
  (76.3 ps), shift mode met.
- ``scripts/check_layout.tcl``: utilization 54.1% at the start (FAIL, as
  before), 55.4% at the end; SLVT 0.6%; channels PASS.
- ``scripts/scan_shift.sh douai_age``: SCAN PASS, 20 chains shifted for
  2,643 cycles.

Fifth ECO: a clock driver moved to its loads, two lanes trimmed (flow of commit ``b9e78ca``)
--------------------------------------------------------------------------------------------

The second round runs again on the fourth ECO's first-round route
(``5_4_eco_routed.odb``, whose round is unchanged by the commits since), in a
scratch build with the recipe's commands; its results were then copied into
the main build, the stamps renewed by hand and the GDS made by ``make
finish-douai_age``. Against the fourth ECO it changes:

- ``eco_clock.tcl`` (commit ``c579b51``): a clock driver whose flops' clock
  pins stay over 60 ps at SS after the sizing, and whose own output slew is
  under half of theirs, moves to the middle of its loads; both its nets keep
  no extracted wires and the clock is measured again.
- ``eco.tcl`` (commit ``b9e78ca``): after the last route, the port buffers of
  transmit lanes 31 and 35 of every channel take the RVT cell of the same
  footprint (flat timing of the fourth ECO read them as every channel's
  earliest lanes, hold -0.7 to -1.3 ps at SS with +17.8 to +18.5 ps of setup;
  a session on that database put the swap at +9.8 ps early and +10.8 ps late
  at SS, +3.1 and +3.8 ps at FF).

Second round (``FLW`` lines and repair summaries)::

    clkbuf_4_10__f_cfg_clk: clock pins at 80.3 ps, BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    clkbuf_4_10__f_cfg_clk: clock pins at 75.8 ps, 18.7 ps at its output; moved from (253.9, 173.3) to the middle of its 9 loads (252.9, 192.9)
    661 leaves of the top's flops: 30 delay buffers added, 123 taken out; top flops 429.3 to 457.4 ps
    slew drivers: 10 sized up, 2 buffered; setup to +45.1 ps on the estimates; hold to +10.0 ps (252 buffers)
    348 cells in functional mode, 1 in shift mode
    detailed route from 23,196 markers to none, 42 min 9 s at 12 threads

Own timing (``6_final`` reports)::

    func SS  setup WNS 13.5 (lanes; u_bank_xbar/read_data[222] +17.1)   hold WNS 11.9
    func FF  setup WNS 16.3                                              hold WNS 0.8 (u_ch1/tx_credit[3])
    shift    setup +542.6 (SS)                                           hold +22.6 (SS), +0.8 (FF)

Sign-off (``signoff run signoff/douai_age.toml -j 11 --record``): slack
36 of 36 items and electrical 13 of 13 pass, with their pending rows gone;
setup +17.1 ps at SS inside the top (``u_bank_xbar/read_data[222]``; the
lanes at the top's pins +13.5 ps in the own report), hold +22.6 ps (SS),
+15.5 (TT) and +0.8 (FF, ``u_ch1/tx_credit[3]``) in both modes. ``clocks``
(open row): 1 of 7,985 clock pins over 60 ps at TT, 60.018 ps at
``u_bank_xbar/row_data_q[385]`` on ``clk_core``; the moved ``cfg_clk`` leaf's
8 pins are under the limit. ``size`` open as before. LVS, DRC (200 windows),
power, placement, parasitics, crossings, exceptions, sdc and grid passed;
``ir`` 0.69% on VDD and 0.68% on VSS; ``power`` 177.9 mW on
``test=workload`` at TT; ``record``: ``runs/signoff.csv`` renewed by this
run (setup +13.5 ps, hold +0.8 ps, 847,761 um of wire). About 3,360 s::

    SIGNOFF OPEN douai_age (not signed off): 27 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is OPEN, not FAIL: every check passes or stands as an open row of
``signoff/pending``.

Own checks on the same database:

- ``scripts/flat_timing.sh douai_age``: FLAT TIMING PASS. Functional setup
  +2.2 ps and hold +1.1 ps at SS (both the transmit lanes at the top's pins;
  -1.3 ps of hold after the fourth ECO), +8.9 and +3.5 ps at FF; clk_core
  427.1 to 496.5 ps at SS (skew 69.4 ps) and 259.0 to 335.3 ps at FF
  (76.3 ps); shift mode met (+14.4 ps hold at SS, +3.5 ps at FF).
- ``scripts/check_layout.tcl``: utilization 54.1% at the start (FAIL, as
  before), 55.4% at the end; SLVT 0.6%; channels PASS.
- ``scripts/scan_shift.sh douai_age``: SCAN PASS, 20 chains shifted for
  2,643 cycles.
- ``make handoff`` after the sign-off run (manifest at commit ``7367bdd``):
  HANDOFF PASS; transmit lanes at the top pins +2.18 ps setup and +1.10 ps
  hold at SS (worst of the four channels, lanes 10 and 17), +8.92 and
  +13.48 ps at FF.

What it shows
-------------

- The straps above the memories fixed the static drop: 0.69% against the
  fourth route's 2.64%.
- Balancing the top's clock on extracted wires works once the nets it changes
  are not read with stale wires and a second round follows the first route:
  flat skew 68.1 ps at SS, and hold met at every corner in both modes.
- Setup missed by 15.5 ps after the earlier second round, whose estimates
  read +17.2 ps: the ECO's detailed route routes every net again, and the
  paths that the repairs leave at their margin come out about 30 ps slower.
  With a margin of 45 ps (fourth ECO) setup is met, +26.4 ps inside the top
  and +13.6 ps at the lanes, and hold with a margin of 10 ps is met in flat
  timing too (+3.3 ps at FF); slew is met on every pin.
- The clock-pin slew left after the fourth ECO was a wire across a partition
  strip, which sizing cannot shorten; moving the driver to its loads (fifth
  ECO) cleared those 8 pins, and one crossbar flop's clock pin came to
  60.018 ps at TT on another leaf. Trimming the two earliest transmit lanes
  of each channel with RVT port buffers brought flat timing to a pass.
- The tree stage still hangs the bank spine on a far net; the ECO feeds it
  anew every time.
