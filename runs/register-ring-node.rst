Register ring node: done only on an executed packet
===================================================

A command beat for this node (op read or write, done clear, hop 0) that no
data beat followed came out of the ring node with done set, although nothing
was read or written. The node decided ``execute`` from the command beat alone
and set done in the outgoing beat at the same edge, one cycle before its data
beat could arrive. A packet cut between its beats, for example by a reset of
an upstream node, therefore came back marked done.

The fix (commit ``fc0ee70``) holds every beat a second ``cfg_clk`` cycle. The
first stage passes the beat as before but leaves done alone, and the second
sets done on a command beat at the edge where its data beat is seen
(``execute_q & data_beat``). The node's latency goes from one to two cycles,
which the interface specification (section Register ring) now gives. The
cost is 33 flops on ``cfg_clk``, in the top's ``cfg_clk`` scan chain. The
change is in the top only, so the partition is untouched by it.

Bench
-----

The ring master's checker accepted either answer for a lone command beat for
this node. It now models the two-cycle latency and judges every command beat
by whether the next beat was valid. ``test=regs`` sends four lone command
beats, each followed by an idle cycle, and checks every beat that comes out,
their count, ``TILE`` and ``CFG_ERR``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Beat sent
     - Expected
     - Before the fix
   * - ``40000008`` (read ``TILE``, hop 0)
     - ``40000008``
     - ``60000008``
   * - ``80000008`` (write ``TILE``, hop 0)
     - ``80000008``
     - ``a0000008``
   * - ``43005a0b`` (read, hop 3)
     - ``42005a0b``
     - ``42005a0b``
   * - ``8300a50b`` (write, hop 3)
     - ``8200a50b``
     - ``8200a50b``

The bench was run on three faulty copies of the node outside the repository.
With ``execute_q & data_beat`` put back to ``execute_q`` (the defect at the
new latency), only ``test=regs`` fails (``lone command beat 80000008 passed as
a0000008, expected 80000008``, and the same for both hop-0 beats). A node that
executes a lone write fails on ``TILE`` (``reads 00000002, expected
00000009``), and one that sends an extra beat fails on the count. On the
old RTL as it was, every run fails on the latency alone. At ``fc0ee70`` the
12 runs pass in 6.5 s, with mutants 30 of 30 and 19 of 20, coverage 99.21% of
lines and 97.29% of branches, and ``make fourstate`` passes.

Two checks followed. The idle cycle after each lone command beat now
carries a chosen ``TILE`` value (``0x16``), where random data let a node that
wrote it escape about one time in 32. The ring master models the node's
two-flop reset synchronizer and judges beats from the node's first reset
edge on, and ``test=cfgreset`` reads ``ID`` with the command beat at the
third ``cfg_clk`` edge after ``cfg_rst_n`` rises, the first that the node
takes, once after an idle second edge and once with a read command at the
second edge, which must not be taken. On faulty copies of the node:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - First failure
   * - writes on a lone write's idle beat
     - ``TILE after lone command beats: register 08 reads 00000016, expected 00000009``
   * - takes beats one edge later after ``cfg_rst_n``
     - ``ring: rr_out_valid 0, expected 1``, then ``ID read at the first
       edge after cfg_rst_n returned 56dab9ae``
   * - takes beats one edge earlier
     - ``rr_out_valid 1, expected 0`` (second pass only)

With these checks the 12 runs pass in 3.9 s, mutants are 30 of 30 and 19 of
20, coverage 99.2% and 97.3%, and the gate-level runs pass on the
synthesized netlist (12 of 12; the final netlist does not exist yet).

Not covered: no other run sends a lone command beat, only ``ID`` is read at
the first edge after ``cfg_rst_n`` (the mirror may show reset values for 8
cycles), and no first access right after ``core_rst_n`` or ``rx_rst_n`` is
tested.

Partition rebuilt from an empty build
-------------------------------------

The build folder was empty at the start of this run, so the partition was
built again from the committed files at commit ``2491b7a``: ``make
finish-age_channel views-age_channel`` (4 threads, detailed routing on 8).
Stage times from the logs: placement 554 s, tree 158 s, global route 743 s,
detailed route 3,916 s; the ECO with its full re-route, the threshold-voltage
stage, the lane step, GDS and views then took about 80 minutes. The
threshold-voltage stage made no swap in any of its four sessions.

``signoff run signoff/age_channel.toml -j 6`` on that database, without
``--record``::

    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    cell_area_um2=4331.7 wire_length_um=2.051e+05 power_mw=14.605 setup_slack_ns=0 hold_slack_ns=0.003011

Cell area, wire length, slack and the bench figures equal those recorded at
commit ``db90c01``. Power moved from 14.590 to 14.605 mW, because the
workload's activity comes from the bench, whose ring master changed. The
own checks on the same database::

    PASS rx_clk_insertion_slow_ps: 233.4 (earliest 200.0)
    PASS rx_clk_skew_slow_ps: 33.4
    PASS tx_lanes_setup_slow_ps: 6.8
    PASS tx_lanes_hold_slow_ps: 6.8
    FLAT TIMING PASS
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 67 s
    PASS slvt: 0.5% of 30536 cells, 14131 LVT, 16265 RVT, 140 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.0% at the end

The layout picture drawn from this database is the same file as the one
from ``db90c01``.

Top
---

The top was synthesized with the fixed node (55,361 cells, against 55,342
at release 1.0) and placed beside the partition. Its tree stage began once the partition's views existed (the
stage takes them as inputs) and took 1,108 s, with no hold buffer on the
four receive chains' scan inputs. In the global-route stage the first
route ended with 1,192 overflowing edges (M6 561, M5 312, M4 165, M7 153),
and the estimates before repair read -382.4 ps of setup and -214.0 ps of
hold over both corners. The electrical repair inserted 1,325 buffers on 707
nets in about 80 minutes, and setup repair took the estimate to +5.2 ps.
Hold repair on 1,035 endpoints began at -102.6 ps (a crossbar scan input,
``u_bank_xbar/row_data_q[128]`` pin SI) and -29,048 ps in all. It ran 1,220
iterations, about two hours, most of them at -76.8 ps on that one pin,
inserted and took out buffers many times, and ended with 9 hold buffers at
-13.3 ps (``u_bank_xbar/row_data_q[287]`` pin D; RSZ-0064, left to the
ECO). The estimates after the stage's incremental route read -129.3 ps of
setup (-481.8 ps in all) and -39.8 ps of hold (a bank's write data), and one
pin at 783.9 ps of slew on a crossbar read-data net whose route the
estimate misses (EST-0026). The stage was stopped once in its hold repair
and run again from its start in the same build (``make finish-douai_age``);
the second run gave the same figures as far as the first had gone, and took
13,966 s, against 7,673 s for the stage in the release run.

The detailed route (12 threads) started from 24,040 markers after its first
pass and ended with none after 4,895 s (peak 24.6 GB), with 871,907 um of
wire and 749,007 vias, against 23,098 markers and 3,704 s in the release
run. The ECO's first round then began. Its repairs ended and its route was
running when a stop ended the run; the ECO's second round, the
threshold-voltage stage, the lane step, the GDS and the top's sign-off run
were not reached, and the build folder was gone at the next start.

Second rebuild from an empty build
----------------------------------

The build folder was empty again, so both levels were built anew from the
committed files at commit ``f048abf`` with ``make -j2 finish-douai_age``
(partition stages at 4 threads and its routes at 8, the top's at 8 and 12).

Partition stage times from the logs: synthesis 94 s, placement 516 s, tree
175 s, global route 758 s, detailed route 3,421 s, ECO repair 157 s (func)
and 74 s (shift), the ECO's re-route 4,224 s, the four threshold-voltage
sessions 54 to 62 s each, views 42 to 45 s each. The partition's views were
written about three hours after the start. ``signoff run
signoff/age_channel.toml -j 6`` on its database, without ``--record``::

    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    cell_area_um2=4331.7 wire_length_um=2.051e+05 power_mw=14.605 setup_slack_ns=0 hold_slack_ns=0.003011

``make THREADS=4 flat-timing-age_channel scan-shift-age_channel
check-layout-age_channel`` on the same database::

    PASS tx_lanes_setup_slow_ps: 6.8
    PASS tx_lanes_hold_slow_ps: 6.8
    FLAT TIMING PASS
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 129 s
    PASS slvt: 0.5% of 30536 cells, 14131 LVT, 16265 RVT, 140 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.0% at the end

Every figure equals the run at commit ``2491b7a`` above, and ``make
picture-age_channel`` drew the same file as the committed picture. So the
partition repeats exactly from an empty build at its pinned thread counts.

The top was synthesized (149 s) and placed (883 s, 53,479 um2, 54%) beside
the partition. Its tree began when the views existed and took 1,511 s,
longer than the 1,108 s above because the partition's sign-off and own
checks ran beside it. Its global-route stage began at about 3 h 35 min
after the start and was cut by a stop during its hold repair.

The build folder survived the stop. In a new checkout of the same commit,
``make -j2 finish-douai_age`` found every earlier stage up to date by its
content stamps and went on from the start of the top's global-route stage.
The stage repeated the first top run above at every figure read from its
log: 1,192 overflowing edges after the first route, -382.35 ps of setup and
-213.99 ps of hold before repair, 1,325 buffers on 707 nets, a hold repair
of 1,220 iterations that stayed at -76.814 ps on the same scan input for
most of them, 9 hold buffers at -13.289 ps (RSZ-0064), and after the
incremental route -129.25 ps of setup (-481.81 ps in all), -39.75 ps of
hold and the same 783.93 ps slew pin (EST-0026). It took 14,452 s. The
detailed route (12 threads) began at once and, from the same 24,040 markers
after its first pass, ended with none after 5,072 s, with the same 871,907 um
of wire and 749,007 vias as the first top run. The ECO's first round then
began and was cut by a stop in its repairs; the build folder was gone at the
next start, so the ECO's rounds, the threshold-voltage stage, the lane step,
the GDS and the top's sign-off run were again not reached.

Cause of the long hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe outside the flow read the top's tree database (``4_cts.odb``) with
the global-route stage's settings up to its first global route and its
estimate, with no repair, and reported the hold and setup paths to the scan
input at which the repair stayed (``u_bank_xbar/row_data_q[128]`` pin SI).
At FF its hold slack reads -53.4 ps and at SS -19.6 ps. The data path is
short (the previous flop of the chain, ``row_data_q[2]``, through one
buffer), and the capture clock is late: the flop's clock pin is driven by
``clock_delay_0_9``, the last of the tree's four delay buffers on that
branch, with 35.8 fF of wire and 112 ps of wire delay at FF (120 ps at
SS), and the clock pin's slew reads 352 ps at FF and 381 ps at SS. The
delay buffers stand beside the leaf buffer that feeds them, at (125.3,
41.6) um, while the flop is at (168.0, 46.2) um, 47 um away in Manhattan
distance, across the crossbar. The length of that net's global route was
not read. Of the tree's 1,897 delay buffers, this is the only one with
a load over 40 um away. Setup on the path reads +933 ps at SS, far more than
the hold miss; the hold buffers have to make up for a late capture clock
whose delay the repair does not change.

This shows why that input's hold miss is the worst. Why the repair there
inserted and took out buffers so many times was not found: the repair's
own trace was not switched on. It has not been tried whether moving the delay buffer, or a clock
buffer midway on that net, shortens the repair, since either changes the
tree and every stage after it, so the flow is left as it is. After
detailed routing, the ECO's clock step (``eco_clock.tcl``) sizes a clock
driver whose pins are slow on the extracted wires, and moves it to the
middle of its loads if they stay over 45 ps at SS; what it does with this
net has not been seen, since no top run of this commit has reached it.

Third rebuild from an empty build
---------------------------------

The build folder was gone again, so both levels were built anew with ``make
-j2 finish-douai_age`` at commit ``70cc83d``, whose stamped inputs (RTL,
constraints, flow scripts and settings) are those of commit ``f048abf``, at
the same thread counts. Most stages took less time than in the runs above
(the partition's detailed route 1,794 s against 3,421 s); the logs do not
say why, and no figure read from them changed.

Partition stage times from the logs: synthesis 49 s, placement 408 s, tree
104 s, global route 484 s, detailed route 1,794 s, ECO repair 73 s (func)
and 42 s (shift), the ECO's re-route 1,783 s, the four threshold-voltage
sessions 25 to 27 s each, views 23 to 29 s each. The views were written
1 h 28 min after the start. ``signoff run signoff/age_channel.toml -j 6`` on
its database, without ``--record``::

    SIGNOFF PASS age_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    cell_area_um2=4331.7 wire_length_um=2.051e+05 power_mw=14.605 setup_slack_ns=0 hold_slack_ns=0.003011

``make THREADS=4 flat-timing-age_channel scan-shift-age_channel
check-layout-age_channel`` on the same database::

    PASS tx_lanes_setup_slow_ps: 6.8
    PASS tx_lanes_hold_slow_ps: 6.8
    FLAT TIMING PASS
    SCAN PASS: age_channel: 4 chains shifted for 1874 cycles in 65 s
    PASS slvt: 0.5% of 30536 cells, 14131 LVT, 16265 RVT, 140 SLVT, limit 25%
    PASS utilization: 57.1% at the start against the outline's 58% +/- 2, 59.0% at the end

These are the figures of the two partition runs above, and ``make
picture-age_channel`` drew the same file as the committed picture.

The top was synthesized (83 s) and placed (738 s) beside the partition, and
its tree took 671 s once the partition's views existed. Its global-route
stage began 1 h 43 min after the start and
repeated the two top runs above at every figure read from its log: 1,192
overflowing edges after the global route (8 min 44 s), -382.35 ps of setup
and -213.99 ps of hold before repair, 1,325 buffers on 707 nets, a hold
repair of 1,220 iterations that began at -102.594 ps and stayed at
-76.814 ps on the same scan input (``u_bank_xbar/row_data_q[128]`` pin SI)
for most of them, 9 hold buffers at -13.289 ps (RSZ-0064), and after the
incremental route -129.25 ps of setup (-481.81 ps in all), -39.75 ps of
hold and the same 783.93 ps slew pin (EST-0026). It took 12,754 s. The
top's detailed route began at once, 5 h 19 min after the start, and was
running when this record was last written.
