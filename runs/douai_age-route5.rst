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
had ended clean in 37 minutes. It had not converged when the session had to
close, so this route has no final database, GDS, sign-off run or flat timing.
The ECO added 5,564 cells in functional mode against 1,784 in both modes on
the fourth route, 4,017 of them hold buffers at the banks' inputs in the
banks' narrow pin channels, where the router now works.

Checks of our own
-----------------

None was run: they read the final database and netlist, which this route
did not reach.

Sign-off
--------

Not run, for the same reason. The recorded sign-off figures remain those of
the fourth route.

What it shows
-------------

- The grid change is in place on the floorplan; its effect on the drop is
  not judged.
- On the extracted wires, the ECO's balance of the leaves, stores and
  partitions holds: the top's flops were expected at 420.2 to 478.0 ps
  after it, the partitions' registers (pin and derated view insertion) at
  420.8 to 438.6 ps and the stores at 425.5 to 441.7 ps, against 359.2 to
  493.3 ps flat at the fourth route.
- The bank spine is balanced within itself (the eight pins within 21 ps of
  each other on the extracted wires), but its feed is wrong: ``clock_bank_a``
  was placed beside the leaf nearest the spine's root, which lay in the
  channel between banks 4 and 5 at (120.7, 35.1) um, and the tree stage then
  hung it six levels up on a net whose driver is far from there. That one
  stage took 142.3 ps at SS on the extracted wires. The spine's feed should
  stand at its root, on a tree net whose driver is near it, with a repeater
  where that net is long; the ECO should also be able to move a late branch
  to an earlier net near its head.
- Late memory clocks cost hold buffers at the memories' inputs (4,017 here),
  and those crowd the pin channels that the detailed route must then clear.
