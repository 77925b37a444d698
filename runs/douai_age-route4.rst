Fourth top route: ring port buffers, receive scan inputs on rx_clk
=================================================================

This route takes the top from floorplan to GDS with ``make finish-douai_age
FLOW_THREADS=8 ROUTE_THREADS=12`` in the main build, on the fourth partition
route's final views, with the flow of commit ``2b836aa``. Against the third
route it changes:

- Ring port buffers. Every ``tx_lanes`` bit and each ``tx_clk`` keeps its
  port buffer, now a BUFx4, set FIRM before global placement in the rows of
  the east gap nearest its strip's pin, four to a row (``place.tcl``). The
  buffers and both of their nets are kept from every repair
  (``cts_top.tcl``).
- Receive chains' scan inputs in functional mode. ``scan_in[4c+2]`` counts
  from ``rx_clk[c]``, the clock of the chain head that captures it, as in
  shift mode, instead of from ``clk_core``'s mean arrival
  (``douai_age.func.sdc``).
- Delay buffers ahead of the leaf. At the top, a leaf that drives only flops
  gets its balancing delay buffers on its input, so that the leaf buffer
  keeps driving its flops (``cts.tcl``, ``cts_top.tcl``).
- Repair. ``repair_design`` at the top runs with a 25% slew margin and a 10%
  capacitance margin at global route and in the ECO. In the ECO the nets that
  a repair makes are estimated from placement, where the resizer had taken
  them as wire load models with no wire, and the drivers of pins still over
  the slew limit are sized up within their cell family. Setup repair in the
  ECO keeps every buffer (``-skip_buffer_removal``): a test of the third
  route's ECO with these changes stopped with ``GRT-0703`` after a buffer
  removal, which the incremental global route did not follow.

Stages
------

Placement put the 292 buffers at most 1.60 um in y from their pins
(``FLW-0053``) and ended at 53,496 um2 (54%). With propagated clocks and
placement estimates, the lanes read +14.0 ps setup and +8.7 ps hold at SS
against ``tx_clk``, against +18.0 ps and +16.9 ps without the buffers on the
same partition views. After the tree, setup was met at SS with +2.2 ps and
hold with +8.7 ps (1,350 hold buffers).

The first global route left overflow, against none on the third route::

    M4             1570182        203784           12.98%             2 /  0 / 103
    M5             1708925        164134            9.60%             0 /  4 / 258
    M6             1410152        229320           16.26%             3 /  0 / 138
    M7             1667492         98045            5.88%             0 /  2 / 57
    Total         10184691       1480090           14.53%             5 /  6 / 556

The congestion report names store read data nets in the gcell column at
x = 492.5 to 493.1 um, inside the strips' east ends, where the partitions
leave no horizontal capacity; the report after repair lists four such
gcells. Repair on global-route parasitics then took 694 slew
nets (1,260 buffers, against 234 nets without the margin), 969 setup and 117
hold endpoints, 53 minutes for the stage. Detailed routing went from 23,485
markers to none in 38 minutes (peak 24.4 GB).

The ECO found 193 slew violations on the extracted route (137 buffers, 16
resized cells), sized up 15 more drivers (``FLW-0061``), found no setup
violation on its own estimates and inserted 291 hold buffers for 666
endpoints in functional mode and 33 in shift mode (1,784 cells in all). Its
detailed route on the kept global routes went from 24,066 markers to none in
40 minutes. The final design area is 54,477 um2.

Timing
------

From the flow's reports on the final database, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Third route
     - This route, SS
     - This route, FF
   * - Setup, func
     - -54.4, TNS -206.2
     - -9.3, TNS -13.2
     - +16.4
   * - Hold, func
     - +17.0 (SS), +4.0 (FF)
     - +8.6
     - +3.2
   * - Setup and hold, shift
     - +537.3, +20.0 (SS)
     - +538.6, +22.8
     - +770.9, +3.2
   * - Lanes at the top's pins, setup and hold
     - +17.6 (SS setup)
     - +13.7, +8.6
     - +16.4, +16.8

The receive chains' scan inputs, the third route's worst misses, pass. The two misses left are::

    u_bank_xbar/read_data[95]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1300.75 1310.06   -9.31 (VIOLATED)
    u_loader/g_store[2].u_writer/g_slot[3].data[27]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1296.15 1299.99   -3.85 (VIOLATED)

The ECO's setup repair saw neither: on its estimates (extracted wires for the
nets it left alone, placement estimates for the rest) every endpoint met
timing with no margin, and the detailed route on the kept guides came out up
to 9.3 ps slower. A setup margin in the ECO, or a second round on this
database, would cover it; neither was run.

Checks of our own
-----------------

- Scan shift on the final netlist (``scripts/scan_shift.sh douai_age``): SCAN
  PASS, 20 chains shifted for 2,643 cycles.
- Layout check (``make check-layout-douai_age``): SLVT 0.4% of 63,655 cells
  and channels pass; utilization 54.1% at the start (55.3% at the end)
  against 52% +/- 2 fails, as on the third route.
- Flat timing (``scripts/flat_timing.sh douai_age``): FLAT TIMING FAIL.
  Functional setup at SS reads the same two misses (-9.3 ps). Hold fails at
  FF by 19.1 ps, from ``u_ch2``'s landing data (launched at 233.6 ps inside
  the partition) to ``u_bank_xbar/row_data_q[277]`` (captured at 291.8 ps),
  and at SS by 1.7 ps on the lanes. ``clk_core`` at the registers reads 359.2
  to 493.3 ps, skew 134.1 ps (SS), and 222.0 to 349.6 ps, skew 127.6 ps
  (FF), against 96.6 and 93.4 ps on the third route and the 100 ps limit:
  the earliest pin is ``u_store0/u_macro/clk`` (the tree stage expected the
  stores 22 to 33 ps before the flops' mean and gave them no delay buffer),
  and the latest is a crossbar read-data register. The top's own sign-off
  times the partitions by their views and passes hold at FF (+3.2 ps). The
  lanes read +2.4 ps setup and -1.7 ps hold at SS, +9.1 and +11.0 ps at FF;
  ``rx_clk`` 200.1 to 222.4 ps, skew 21.5 ps.

Sign-off
--------

``signoff run signoff/douai_age.toml -j 8 --record`` on the main build, with
this record's pending rows for setup, slew and size (the row for ``ir`` was
added after it), 52 min::

    SIGNOFF FAIL douai_age (not signed off): 25 passed; failed: ir; open: size, slack, electrical
    setup_slack_ns=-0.009311 hold_slack_ns=0.00322 power_mw=175.1 cell_area_um2=8499.1 wire_length_um=8.5294e+05

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Third route
     - This route
   * - slack
     - setup -54.4 ps (SS, 12 endpoints)
     - setup -9.3 ps (SS, 2 endpoints, above); hold +3.2 ps (FF); lanes pass
   * - electrical
     - 81 slew pins at SS, worst 445.7 ps; 292 ring ports without a port
       buffer
     - 4 slew pins at SS (worst 485.1 ps at ``u_bank0/place9206/A``), 2 at
       TT and FF; every port buffered
   * - clocks
     - 5 of 7,985 clock pins over 60 ps at TT, worst 89.4 ps
     - passes
   * - ir
     - 1.56% on VDD, 0.68% on VSS
     - 2.64% on VDD at ``u_bank5/place9879``, 0.68% on VSS (2% allowed)
   * - size
     - 50,372 cells (at most 42,000)
     - same
   * - power
     - 174.46 mW
     - 175.1 mW

The two slew pins left at each corner are bank 0's write data bits 56 and
57: an AO21x2, the largest AO21 at its threshold voltage, drives 50 um of
wire to a BUFx10 that drives the other 100 um to the SRAM's pin. Neither
``repair_design`` nor the ECO's driver sizing, which stays within a cell's
family and threshold voltage, changed them.

All 58 VDD pins over 2% lie on one rail, y = 85.32 um, from x = 135 to
158 um, about 1 um above the tops of banks 5 and 6. Between x = 125 and
162 um no strap or via of the top's grid reaches that rail, and the repair
buffers, 1,260 at global route against 355 on the third route, now draw
their current along it. The grid needs straps over the rows just above the
banks, or those rows kept free of cells; it was not changed on this route.

Routing (no wire above M7), DRC in the drawn windows, LVS, equivalence,
gate-level simulation (24 of 24), mutants (30 of 30, and 19 of 20 control, the survivor the NaN flag's enable of encoder element 0) and
coverage (99.2% of lines, 97.3% of branches) pass. The partition's sign-off
was run again with the bench of commit ``40eff27`` (SIGNOFF PASS, 27 checks,
recorded), whose ``test=rxreset`` now catches the forwarder's segment-state
mutant.

Not done: a setup margin or a second ECO round for the two setup misses; a
buffer or an LVT cell after bank 0's two write-data drivers; straps over the
rows above the banks; balancing the
stores' clocks and the late crossbar registers for the flat skew; the
lock-up latch at the receive chains' heads, so that shift mode needs no hold
buffers there.
