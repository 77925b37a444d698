Top: slew over the limit at commit 36f13e6
==========================================

A sign-off run of commit ``36f13e6`` from a clean checkout, made outside
this repository's run records, built both levels to their end with the
register ring node's fix (``make signoff``). Its database is not kept here,
and only the lines below were read from its report. The top's sign-off
failed on items that ``signoff/pending`` does not cover::

    douai_age:electrical:slew/func/SS: 2 pins over; worst u_config/_843_/A1 0.3546 ns (at most 0.32), clkbuf_3_0_0_clk_core_west/A 0.3362 ns (at most 0.32)
    douai_age:electrical:slew/func/TT: 1 pins over; worst clkbuf_3_0_0_clk_core_west/A 0.3288 ns (at most 0.32)
    douai_age:electrical:slew/func/FF: 1 pins over; worst clkbuf_3_0_0_clk_core_west/A 0.3269 ns (at most 0.32)
    douai_age:electrical: 3 more items fail
    douai_age:record:bench_forward_latency_cycles: 7.8, recorded as 7.3 (within 0.146)

Record
------

The record still held release 1.0's forward latency. The bench gives 7.8
cycles since the TAIL rule (commits ``cd8d882`` and ``12e6055``), as the
partition's record and the README already said. ``signoff run
signoff/douai_age.toml --only bench --record`` renewed the top's six bench
figures (16 of 16 bench items passed, 86 s); only
``bench_forward_latency_cycles`` changed, from 7.3 to 7.8.

The two pins
------------

``u_config/_843_`` is an AO21x1 (RVT) whose A1 is the only load of
``channel_errors[0]``, driven by the ``errors[0]`` pin of ``u_ch0``. The
ECO's slew repair sized only the top's own drivers and passed over a net
whose driver is a partition's pin, so nothing there could mend it.

``clkbuf_3_0_0_clk_core_west`` is a copy of the tree buffer
``clkbuf_3_0_0_clk_core`` that the tree stage (``cts.tcl``) makes for that
buffer's sinks more than 40 um to its west, fed from the buffer's own input
net. The ECO's clock steps judged the slew of the registers' clock pins
only, and the resizer leaves clock nets alone, so no step judged a tree
buffer's input.

To see the two nets before routing, they were read on the tree database
of the fourth rebuild (below), whose stages up to the tree take the same
inputs as those of commit ``36f13e6`` (earlier rebuilds repeated each
other's figures there), with ``set_wire_rc -clock -layer M5`` and placement
estimates at SS::

    clkbuf_3_0_0_clk_core_west BUFx12f_ASAP7_75t_L at (124.7, 22.1)
      net clknet_2_0_0_clk_core_west driver clkbuf_2_0_0_clk_core_west BUFx12f_ASAP7_75t_L at (167.5, 24.3)
        load clkbuf_3_0_0_clk_core/A at (206.7, 26.2) slew 32.6
        load clkbuf_3_0_0_clk_core_west/A at (124.7, 22.1) slew 33.3
    u_config/_843_ at (245.3, 114.8)
      net channel_errors\[0\] driver u_ch0 age_channel at (4.0, 174.8)
        load u_config/_843_/A1 AO21x1_ASAP7_75t_R at (245.3, 114.8) slew 83.1
    errors[0] pin at (248.5, 174.9)

Both inputs are far inside the limit there, so the slew of the failed run
came with its routes: at 329 to 336 ps at all three corners, the clock
buffer's input is slow by its wire, not by its driver. Which stage gave
those wires (the global route, an ECO round's incremental route of a
changed net, or the last detailed route) was not seen, since neither
routed database exists here.

Changes
-------

Both go into each of the top's two ECO rounds, in the functional session,
on the extracted wires of the route before it (commit ``a636115``):

- ``eco_repair.tcl``: a slew violator whose net a partition's output pin
  drives gets a BUFx6f (LVT) at that pin (``eco_pin_buffer*``), which
  legalisation then sets in the nearest free row beside the strip, and
  which drives the wire. The short net from the pin is not buffered again.
  The target is that of the other drivers: the pins over 256 ps.
- ``eco_clock.tcl``: every input on a clock net of the top, tree buffers'
  and macros' as well as registers', is read against 160 ps at SS, half the
  limit. A net over it is mended at its driver: a driver whose output slew
  is over half the worst input's takes the clock buffer whose drive meets
  the target; otherwise the inputs over the target move to a new BUFx12f
  placed halfway from the driver to their middle, off the macros. This runs
  before the clock balance, which then counts the new delays, and the nets
  it changes keep no extracted wires.

In the partition no driver is a partition pin, so its ECO does the same as
before.

Neither step can judge the wires of the last route after the second round.
A net that the second round changes is routed once more, and a detour
there is seen first by sign-off.

Run outside the flow
--------------------

Before any routed top reached them, and to see that both act and that their
cells legalise, ``eco_repair.tcl`` in functional mode, second round, was run
once, in a folder of its own, on a tree database of the top made early from
the same placement with views of the partition's tree-stage database
(``views.tcl`` with ``VIEW_SOURCE=4_cts``), with placement estimates
written as SPEF in place of the extraction, the data target lowered from
256 to 60 ps and the clock target from 160 to 40 ps, no incremental global
route, and its legalisation, but not its setup and hold repair. The
harness that did so was not committed. Its log::

    [INFO FLW-0095] clock nets over 40.0 ps at an input: 18 drivers sized up, 6 repeaters added
    [INFO FLW-0065] 660 leaves of the top's flops: 199 delay buffers added, 3 taken out
    [INFO FLW-0061] slew drivers: 11126 sized up, 1339 to LVT, 2832 buffered
    Total Placement Failures:          0

with 335 partition pins buffered (``FLW-0091``), each once. Its check of
which nets keep their wires was relaxed there, since the estimate's SPEF has
no name map. Run again after the insertion code moved into procs, it gave
the same lines.

Fourth rebuild from an empty build
----------------------------------

The build folder was gone, so both levels were built anew, started at
commit ``36f13e6`` with ``make -j2 views-age_channel place-douai_age`` and
then ``make -j2 finish-douai_age``, at the pinned thread counts. The
partition's ECO stages ran with the scripts of commit ``a636115``, which
were in place before they began. Stage times were longer than in the third
rebuild (run record on the register ring node), with the runs above beside
them.

Partition stage times from the logs: synthesis 77 s, placement 522 s, tree
179 s, global route 1,007 s, detailed route 3,675 s, ECO repair 141 s
(func) and 85 s (shift), the ECO's re-route 3,674 s, the four
threshold-voltage sessions 43 to 49 s each, views 37 to 43 s each.
``signoff run signoff/age_channel.toml -j 6`` on its database, without
``--record``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the figures of the earlier partition runs (setup 0, hold +3.011 ps,
14.605 mW, 2.051e+05 um of wire). ``make THREADS=4 flat-timing-age_channel
scan-shift-age_channel check-layout-age_channel``::

    PASS tx_lanes_setup_slow_ps: 6.8
    PASS tx_lanes_hold_slow_ps: 6.8
    FLAT TIMING PASS
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 81 s
    PASS slvt: 0.5% of 30536 cells, 14131 LVT, 16265 RVT, 140 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.0% at the end

and ``make picture-age_channel`` drew the committed picture again,
unchanged. So the partition's ECO, whose slew repair now also looks for
partition pins, gave the same partition.

The top was synthesized (118 s) and placed (995 s) beside the partition,
and its tree took 1,263 s once the partition's views existed (33 tree
buffers for far sinks, 1,351 delay buffers, the top's leaves brought up to
the latest partition at 469.0 ps). Its global-route stage began 3 h 29 min
after the start and was cut by a stop in its hold repair.

The build folder survived the stop. In a new checkout of commit
``38e561b``, whose stamped inputs are those of commit ``a636115``, ``make
-j2 finish-douai_age`` found every earlier stage up to date by its content
stamps and went on from the start of the top's global-route stage. That
stage repeated the earlier rebuilds at every figure read from its log:
1,192 overflowing edges after the global route, -382.35 ps of setup and
-213.99 ps of hold before repair, 1,325 buffers on 707 nets, a hold repair
of 1,220 iterations that stayed at -76.814 ps on the crossbar scan input
``u_bank_xbar/row_data_q[128]`` pin SI for most of them, 9 hold buffers at
-13.289 ps (RSZ-0064), and after the incremental route -129.25 ps of setup
(-481.81 ps in all) and -39.75 ps of hold. It took 14,994 s, against 12,754
to 14,452 s in the earlier rebuilds, and its database (``5_1_grt.odb``) was
saved. The detailed route (12 threads) began at once and, from the same 24,040
markers after its first pass, ended with none after 4,873 s, with the same
871,907 um of wire and 749,007 vias as the earlier top runs.

The ECO's first round then ran both new steps on the routed top's
extracted wires, in its functional session (582 s). Lines read from its
log (``5_3_eco_func.log``)::

    [INFO FLW-0094] clkbuf_2_0_0_clk_core_west: 1 clock net inputs up to 357.2 ps (31.8 ps at its output) moved to clkbuf_2_0_0_clk_core_west_slew_eco0 at (147.6, 21.7)
    [INFO FLW-0095] clock nets over 160.0 ps at an input: 0 drivers sized up, 1 repeaters added
    [INFO FLW-0091] u_ch0/errors[0]: slew 1.41 times the target, buffer eco_pin_buffer0 at the pin
    [INFO FLW-0061] slew drivers: 40 sized up, 17 to LVT, 23 buffered
    [INFO FLW-0058] 1902 cells added or resized in func mode

with five more partition pins buffered (``land_data`` bits of ``u_ch0``,
``u_ch1`` and ``u_ch2``, 1.02 to 1.16 times the target). The net
``clknet_2_0_0_clk_core_west`` is the one whose input
``clkbuf_3_0_0_clk_core_west/A`` failed sign-off, and ``errors[0]`` of
``u_ch0`` the pin whose load failed it. Which input of that clock net was at
357.2 ps the log does not name.

The same log warns (``FLW-0070``) that the slew repair found four input
pins of the partitions by name in the resizer's report but not in the
database (``store_rdata`` bits 1, 3 and 4 of ``u_ch0`` and bit 0 of
``u_ch2``), in each of its four passes, so their drivers were not judged by
that step. They were over the step's target of 256 ps at SS; whether they
are over the limit of 320 ps was not read. The shift session added or
resized 22 cells (260 s).

The first round's incremental route ended with no violation in 5,011 s.
The second round's functional session (699 s) read, from its log
(``5_5_eco2_func.log``)::

    [INFO FLW-0078] 8 drivers of the top's flops sized up for clock pin slew
    [INFO FLW-0095] clock nets over 160.0 ps at an input: 0 drivers sized up, 0 repeaters added
    [INFO FLW-0061] slew drivers: 13 sized up, 3 to LVT, 6 buffered
    [INFO FLW-0058] 416 cells added or resized in func mode

so no clock net input was over 160 ps on the first round's route. It
warned ``FLW-0070`` again for the same four ``store_rdata`` pins and for
``u_bank5/u_macro/wd_in[68]``, a memory's input. The shift session resized
3 cells (328 s). The last incremental route was cut by a stop, and the
build folder was lost after it, so this rebuild gave no GDS and no
sign-off.

Report reader
-------------

The four partition pins and the memory pin were passed over because the
slew repair looked each name up with its brackets escaped: the timer prints
a bus bit of a partition's or memory's pin as ``store_rdata[1]``, and
``get_pins`` finds it only as printed. A small netlist in OpenROAD, with a
``fakeram_256x64`` instance named ``u_bank5/u_macro`` and a buffer named
``u_y/g[2].drv``, showed it: ``u_bank5/u_macro/wd_in[3]`` was found as
printed and not escaped, and ``u_y/g[2].drv/A`` both ways. The
threshold-voltage step read the same report and took only names with a
slash, so it passed over ports.

Commit ``da5b9a2`` gives both steps one reader (``slew_report.tcl``). It
tries each name as printed and escaped, as a pin and then as a port, and
stops the run on a line it cannot parse (FLW-0096), a name it cannot find
(FLW-0070) or a violator without a net (FLW-0097). A net driven by an input
port, which neither step can mend, is written to the log (FLW-0098). On the
small netlist, with a slew limit of 10 ps, every violator was found: the
memory's ``wd_in[3]`` now counted towards its driver's ratio, the memory's
output ``rd_out[5]`` got a pin buffer, and the nets of the input port
``a`` were logged. A made-up pin name stopped the run with FLW-0070, and a
line without a slack with FLW-0096. The test netlist and script were not
committed.

Fifth rebuild from an empty build
---------------------------------

The build folder was gone again, so both levels were built anew with the
report reader of commit ``da5b9a2``: ``make -j2 finish-douai_age`` on an
empty build, at the pinned thread counts (partition 4, its routes 8; top
8). Partition stage times from the logs: synthesis 107 s, placement 719 s,
tree 215 s, global route 849 s, detailed route 3,965 s, ECO repair 151 s
(func) and 90 s (shift), the ECO's re-route 4,246 s, the four
threshold-voltage sessions 49 to 52 s each, views 47 to 51 s each, GDS
18 s. The partition's ECO found every name of its slew report (no
FLW-0070, FLW-0096, FLW-0097 or FLW-0098 in its logs) and logged::

    [INFO FLW-0061] slew drivers: 11 sized up, 0 to LVT, 1 buffered
    [INFO FLW-0058] 11 cells added or resized in func mode
    [INFO FLW-0058] 0 cells added or resized in shift mode

The earlier partition runs' counts of these lines are not kept here, so
whether the reader changed them is not known; the result below differs from
the fourth rebuild's in a few figures. ``signoff run
signoff/age_channel.toml -j 6`` on its database, without ``--record``::

    PASS  electrical   13 of 13 items passed, 595 s
    PASS  slack        30 of 30 items passed, 596 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup 0 (the latch's input), hold +5.8 ps (FF; +3.0 in the fourth
rebuild), worst slew 280.4 ps (FF), clock slew 28.4 ps at TT, 14.60 mW,
IR 0.31%, 4,331.8 um2 of cells and 2.051e+05 um of wire; mutants 30 of 30
and 19 of 20, lines 99.7% and branches 99.3%. ``make THREADS=4
flat-timing-age_channel scan-shift-age_channel check-layout-age_channel
picture-age_channel``::

    PASS clk_core_insertion_slow_ps: 340.5 (earliest 300.6)
    PASS clk_core_skew_slow_ps: 40.0
    PASS tx_lanes_setup_slow_ps: 6.8
    PASS tx_lanes_hold_slow_ps: 6.8
    PASS func_fast_hold_wns_ps: 5.8
    PASS clk_core_insertion_fast_ps: 226.8 (earliest 189.3)
    PASS clk_core_skew_fast_ps: 37.4
    FLAT TIMING PASS
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 87 s
    PASS slvt: 0.5% of 30536 cells, 14130 LVT, 16266 RVT, 140 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.0% at the end

``rx_clk`` read 200.0 to 233.4 ps (skew 33.4) at SS and 118.3 to 140.4
(22.1) at FF, as before. The picture was drawn anew from this route and
committed. The register-to-register setup at SS, with the lock-up latch's
input left out, was read by a timing query on the final database and its
SPEF (the func constraints, slow corner, the 20 worst endpoints of the
registers' data pins): +28.0 ps at ``u_forward/read_flit_q[37]``'s D. The
query script was not committed.

The top was synthesized (170 s) and placed (1,009 s) beside the partition,
and its tree took 1,346 s once the partition's views existed (1,351 delay
buffers). Its global-route stage began about 3 h 48 min after the start and
was running when this record was written; the detailed route, both ECO
rounds, the threshold-voltage stage, the lane step, the GDS and the top's
sign-off had not run.
