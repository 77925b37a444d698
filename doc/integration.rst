Douai-AGE integration notes
===========================

Each compute tile of the chip holds one ``douai_age``, so the chip places it 32
times. The block's four ring channels run west to east through it, one
partition strip (``age_channel``, instances ``u_ch0`` to ``u_ch3``) a channel.
A tile's east edge therefore faces the west edge of the next tile on the ring,
and every channel link is a point-to-point bundle of 72 lanes, a forwarded
clock and 8 credit lanes between neighbouring tiles. The local port faces the
tile's memory system on the south edge, and the register ring, the
configuration clock and scan enter on the north edge.

What the ports carry is specified in the interface specification, and the
budgets are derived in the plan. These notes give what the chip needs to
place, connect, clock and time the block.

The design is not signed off (see Open items). Every figure below names its
run in the last column of its table, by one of the names in the table that
follows. They come from release 1.0: one ``make -k signoff`` from a clean
checkout, which built the partition, its views and the top, ran the
sign-off command on each level and the own checks, and then ``make
handoff`` (run record on both levels from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Command
     - Notes
   * - hand-off
     - ``make handoff``
     - views, pins, timing arcs (read at 11.52 fF, an index of the views'
       tables) and the lane report in ``build/handoff``
   * - sign-off top
     - ``signoff run signoff/douai_age.toml -j 8 --record`` on the release
       run's top database, recorded in ``runs/signoff.csv``
     - power, IR drop, mean clock arrival, clock-pin slew, DRC, LVS, routing
   * - sign-off partition
     - ``signoff run signoff/age_channel.toml -j 8`` inside the release run
       (SIGNOFF PASS)
     - same, for ``age_channel``
   * - flat timing
     - ``scripts/flat_timing.sh douai_age`` in the release run
     - clock insertion and skew across the hierarchy
   * - layout check
     - ``scripts/check_layout.tcl`` in the release run
     - utilization, SLVT share and channels
   * - scan shift
     - ``scripts/scan_shift.sh douai_age`` in the release run, on the final
       netlists
     - chain lengths

Hand-off files
--------------

``make handoff`` writes ``build/handoff`` from the databases of the last
sign-off run of each level, and stops if one of them, a partition view or a
constraint file has changed since that run read it. Its ``manifest.tsv``
names, for every file, the commit of the checkout, whether the checkout had
local changes, and the database the file was made from with its SHA-256 and
time. ``make handoff-check`` checks an existing hand-off against the databases
and sign-off reports in place.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (for each ``LEVEL``)
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - Layout. The top's holds the four partitions' layouts and the twelve
       memories as empty cells of their own names.
   * - ``LEVEL/LEVEL.lef``
     - Abstract: pins on their own shapes, and every layer that the level
       uses obstructed over the whole outline.
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views at each corner, without driving cells at the inputs.
       Each ``tx_clk`` leaves as one positive-unate arc from ``clk_core``.
   * - ``LEVEL/LEVEL.v``
     - Final netlist without physical cells (taps and fillers).
   * - ``LEVEL/LEVEL_physical.v``
     - Final netlist with every cell, supply pins connected.
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics as sign-off extracted them. ASAP7 has one extraction
       rule file, so the three files have the same content.
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints by mode, with the shared margins written in and the
       reference registers of the port budgets fixed (see Port budgets).
   * - ``lanes/lanes_SS.tsv``, ``lanes_FF.tsv``, ``lanes/summary.txt``
     - Lane report of every channel at SS and FF (see Lanes).

The SDC files, netlists and views read without the sign-off environment. The
netlists link with the ASAP7 standard cells, ``fakeram_256x64`` and
``fakeram_256x128``, and, for the top, ``age_channel``.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Run
   * - Outline of ``douai_age``
     - 497.124 x 198.990 um (2.498:1), origin at the south-west corner
     - hand-off (abstract)
   * - Outline of ``age_channel``
     - 489.078 x 16.200 um, placed 4 um in from the west and east edges
     - hand-off (abstract)
   * - Layers used by the block
     - M1 to M7, no wire above M7
     - sign-off top (``routing``)
   * - Layers obstructed in the abstract
     - M1 to M7 and the threshold-voltage implant layers, whole outline
     - hand-off (abstract)
   * - Layers left to the chip
     - M8, M9 and the pad layer over the block
     - hand-off (abstract)

Pins
----

All signal pins are on the die edge, 0.084 um deep and 0.024 um wide. West
and east pins are on M4, north and south pins on M5. Each channel's ring pins
lie level with its strip, channel 0 at the north. The pins of channel ``c``
sit 19.2 um south of those of channel ``c - 1``, and the order within a
channel is the same for all four.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 34 16

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Run
   * - west
     - ``rx_lanes``, ``rx_clk``, ``rx_rst_n``, ``rx_credit``
     - M4
     - channel 0 at y = 179.00 to 186.78, channel 3 at y = 121.40 to 129.18
     - hand-off (abstract)
   * - east
     - ``tx_lanes``, ``tx_clk``, ``tx_credit``
     - M4
     - channel 0 at y = 179.10 to 186.78, channel 3 at y = 121.50 to 129.18
     - hand-off (abstract)
   * - south
     - ``clk_core`` (0.4 um deep), ``core_rst_n``
     - M5
     - x = 248.56 and 249.08
     - hand-off (abstract)
   * - south
     - ``lp_*``
     - M5
     - x = 218.94 to 269.72
     - hand-off (abstract)
   * - north
     - ``rr_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_out``
     - M5
     - x = 246.59 to 254.94
     - hand-off (abstract)
   * - north
     - ``scan_en``, ``scan_in``
     - M5
     - x = 4.48 to 496.09
     - hand-off (abstract)

The order of the pins of channel 0 from south to north is below, with a lane
given by its index ``i`` (``rx_lanes[72c + i]`` or ``tx_lanes[72c + i]`` for
channel ``c``, credits ``[8c + k]``). The pins are at least 0.096 um apart.

.. code-block:: text

   west  rx_clk 62 7 26 rx_rst_n 51 41 27 13 rx_credit[0] 67 5 48 38 31 15 21
         17 12 rx_credit[6] rx_credit[1] 8 6 66 39 59 55 29 32 44 40 37 33 2
         rx_credit[3] 22 19 58 11 56 rx_credit[2] 3 50 68 rx_credit[4]
         rx_credit[5] rx_credit[7] 0 10 47 34 14 16 45 18 1 20 42 23 24 25
         60 28 43 30 9 46 61 35 36 70 4 64 49 52 53 54 65 57 63 69 71

   east  70 67 61 58 55 54 52 50 48 43 41 3 37 6 8 32 62 34 29 27 26 40 23 63
         21 1 19 18 44 15 14 33 47 22 tx_credit[7] tx_credit[6] 49
         tx_credit[3] tx_credit[2] tx_credit[1] 51 tx_credit[4] 0 13 17 7 66
         28 31 35 10 42 46 4 53 57 38 64 68 71 59 tx_credit[5] 11 16 20 25 2
         36 45 56 65 9 12 24 39 5 tx_credit[0] 30 69 60 tx_clk

The two orders differ, so the east pins of one tile do not meet the west pins
of the next tile in the same order. The link between two tiles must be routed
with its lanes crossing, within the skew budget of the next section, until
the pins are placed in matching order (an open item).

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Their pins are the
top's M7 straps, which run south to north over the whole die. The partitions'
own M6 supply pins are joined to these straps inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Value
     - Run
   * - ``VDD`` pins
     - 47 full-height M7 straps 0.544 um wide, at x = 2.638 + 10.8 k um and
       at x = 248.619, and
       4 shorter pieces at the west and east edges beside the strips and over
       the banks
     - hand-off (abstract)
   * - ``VSS`` pins
     - 47 full-height M7 straps 0.544 um wide, at x = 1.998 + 10.8 k um and
       at x = 247.979, and
       3 shorter pieces in the same places
     - hand-off (abstract)
   * - Power on the workload, TT
     - 177.9 mW, of which 147.0 mW in the macros: the four partitions at
       14.93 mW each (partition's own sign-off run) and the twelve memories
       (an estimate, typical view only). That leaves 87.3 mW to the
       memories, against the 52 mW that the requirements' 3 and 5 mW a macro
       add up to; the run's report does not break the memories' share down
       further.
     - sign-off top (``power``)
   * - Static drop inside a partition
     - 0.38% on ``VDD`` (2.68 mV) and on ``VSS``, at the transmit clock
       root, share 1.0%
     - sign-off partition (``ir``)
   * - Static drop at the top, partitions' power included
     - 0.69% on ``VDD`` (4.84 mV) and 0.68% on ``VSS`` (4.73 mV), at
       ``u_store2``, share 2.0%
     - sign-off top (``ir``)

The requirements give each rail 3% of static drop inside the block, which the
plan shares as 1.0% in the partitions and 2.0% at the top, since the two
drops add. Sign-off computes the top's drop with an ideal supply on every one
of the ``VDD`` and ``VSS`` pin shapes. The chip's grid must therefore meet the block on every M7
strap along its length, with M8 straps and V7 vias on a pitch fine enough
that the chip's own drop along the straps stays small. Whatever the chip's
grid drops before the block's pins comes on top of the block's 3% and must be
budgeted by the chip. The top drops 0.69% and the partition 0.38%, so 1.9
points of the block's 3% are unused.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 36 32

   * - Clock
     - Pin
     - Source and use
     - Uncertainty in the constraints
   * - ``clk_core``
     - south, M5, 1.0 GHz
     - tile clock, every ``clk_core`` register and the memories
     - 30 ps setup, 8 ps hold
   * - ``rx_clk[c]``
     - west, M4, 1.0 GHz
     - the upstream tile's ``tx_clk[c]``, capture flops and FIFO write side
       of ``u_chc``; mesochronous to ``clk_core``, and timed as
       asynchronous to it
     - 30 ps setup, 8 ps hold
   * - ``tx_clk[c]``
     - east, M4
     - ``clk_core`` as it reaches the transmit flops of ``u_chc``, forwarded
       to the downstream tile
     - 8 ps setup and hold
   * - ``cfg_clk``
     - north, M5, 100 MHz
     - register ring node and the configuration crossing, asynchronous
     - 30 ps setup, 8 ps hold

In shift mode every clock port runs at 100 MHz and each ``tx_clk`` follows
``clk_core``.

What the block presents at its clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - FF
     - Run
   * - ``clk_core`` pin to register and memory clock pins
     - 427.1 to 496.5
     - 258.9 to 335.3
     - flat timing
   * - ``clk_core`` skew across the hierarchy (limit 100)
     - 69.4
     - 76.3
     - flat timing
   * - Mean ``clk_core`` arrival at the top's registers
     - 409.3
     - 252.6
     - sign-off top
   * - ``rx_clk[c]`` pin to capture flops
     - 200.1 to 222.4
     - 119.3 to 139.9
     - flat timing
   * - ``rx_clk[c]`` skew (limit 80)
     - 21.5
     - 19.5
     - flat timing
   * - ``clk_core`` to ``tx_clk[c]``, rising edge, 11.5 fF
     - 507.1 to 535.2
     - 334.6 to 350.1
     - hand-off (top view)
   * - ``clk_core`` to ``tx_clk[c]``, falling edge, 11.5 fF
     - 529.5 to 560.9
     - 357.0 to 372.6
     - hand-off (top view)
   * - ``clk_core`` falling edge to ``tx_lanes``, 11.5 fF
     - 520.6 to 571.1
     - 352.6 to 381.2
     - hand-off (top view)

The windows at the pins are those of the requirements. An upstream tile must
present ``rx_lanes`` valid from 250 ps before to 250 ps after each rising edge
of ``rx_clk[c]`` at this block's west pins. This block presents every
``tx_lanes`` change within 35 ps of the falling edge of ``tx_clk[c]`` at its
east pins, at SS and FF. The downstream tile captures on the rising edge of
that clock. ``tx_clk`` falls 22.5 to 26.7 ps (SS, channel 0 to channel 3)
or 21.8 to 22.5 ps (FF) later after ``clk_core`` than it rises, so its high
phase is that much longer than half a period. At SS the lanes are then
stable from at least 438.3 ps before to 487.5 ps after each rising edge of
``tx_clk`` at the east pins. Against the next tile's 250 ps window, the link
between the tiles may delay a lane relative to its clock by up to 188.3 ps,
or advance it by up to 237.5 ps (192.5 and 236.8 ps at FF), less the chip's
own jitter and the duty-cycle error of ``clk_core``.

Lanes
-----

``make handoff`` reports every lane at SS and FF, for the partition alone and
for ``u_ch0`` to ``u_ch3`` at the top pins from the flat netlists. A transmit
lane is compared with the falling edge of ``tx_clk`` that comes from the same
``clk_core`` edge as the lane's launch, with the common clock path credited,
against 32 ps either side at the partition's pins and 35 ps at the top's. A
receive lane is compared with ``rx_clk`` at the pins against 250 ps either
side. In ``lanes_SS.tsv`` and ``lanes_FF.tsv``, ``late_ps`` and ``early_ps``
give the lane's data relative to its clock, both taken at the pins, and the
slacks take the uncertainty off as well.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Worst lane over the four channels (ps)
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``tx_lanes`` at the top pins, 35 ps window
     - +2.15 (ch. 0, lane 10)
     - +0.87 (ch. 1, lane 17)
     - +8.87 (ch. 1, lane 10)
     - +13.34 (ch. 1, lane 17)
   * - ``tx_lanes`` of the partition alone, 32 ps window
     - +2.78 (lane 10)
     - +2.90 (lane 31)
     - +7.66 (lane 10)
     - +10.60 (lane 31)
   * - ``rx_lanes`` at the top pins
     - +296.81 (ch. 3, lane 9)
     - +64.04 (ch. 0, lane 65)
     - +276.33 (ch. 3, lane 9)
     - +125.40 (ch. 0, lane 65)

All rows come from the hand-off of release 1.0 (``lanes/summary.txt``), with
8 ps of uncertainty on ``tx_clk`` on both sides, because a lane and the
clock edge it is compared with come from the same ``clk_core`` edge. Every
lane meets its window at both corners. Lanes 31 and 35 of each channel, the
earliest, leave through RVT port buffers (the others LVT), which moves them
off the early side of the window at the top's pins. The top's own final
report, timing the partitions by their views, reads the lanes at the top
pins at +13.5 ps setup; the flat figures carry the shared 5% derates inside
the partitions as well.

Resets
------

Every reset is active low and asynchronous at its pin. Each is synchronized in
its own clock domain by two flops and acts as a synchronous reset, so its
clock must run while it is low. Each reset may be asserted and released alone
and in any order with the others. What each does alone, and how register
writes meet a release of ``core_rst_n``, is given in the plan (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Reset
     - Pin
     - Minimum low time
     - First transfer after the release
   * - ``core_rst_n``
     - south, M5
     - 64 ``clk_core`` cycles
     - read request at the fourth ``clk_core`` edge, write beat at the
       fifth
   * - ``rx_rst_n[c]``
     - west, M4, beside ``rx_clk[c]``
     - 32 ``rx_clk[c]`` cycles
     - GRANT on ``rx_credit`` within 16 ``clk_core`` cycles on a quiet link
   * - ``cfg_rst_n``
     - north, M5
     - 4 ``cfg_clk`` cycles
     - ring beats taken from the third ``cfg_clk`` edge

The constraints bound each reset's path to its synchronizers to 1 ns and
check no hold on it, so the chip needs no timing on these pins beyond the
minimum low times.

Port budgets
------------

The budgets are those of the requirements at the top pins. Budgets on
``clk_core`` and ``cfg_clk`` ports count from the mean arrival of that clock
at the block's own registers, not from the clock pin. In the hand-off SDC that
arrival is taken at one register nearest the mean at the slow corner
(``u_loader/u_encoder/g_convert[2].u_convert/part_q[3]`` for ``clk_core``
and ``u_ring_node/mirror_base_q[3]`` for ``cfg_clk``), named as the reference
pin.
The chip's registers on the far side of these ports must be clocked at that
latency, or the chip must time the ports with the block's views instead,
whose arcs count from the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 24 16 36 24

   * - Ports
     - Clock
     - Budget outside the block
     - Constraint
   * - ``rx_lanes``
     - ``rx_clk[c]`` rise
     - valid 250 ps before to 250 ps after the edge at the pins
     - input delay 750 and 250 ps
   * - ``tx_lanes``
     - ``tx_clk[c]`` fall
     - the block keeps each lane within 35 ps of the edge at the pins
     - output delay -35 and +35 ps, multicycle 0 and -1
   * - ``rx_credit``, ``tx_credit``
     - ``clk_core``
     - 450 ps
     - output and input delay
   * - ``lp_*``
     - ``clk_core``
     - 400 ps
     - output and input delay
   * - ``rr_*``
     - ``cfg_clk``
     - 5 ns
     - output and input delay
   * - ``scan_in``, ``scan_out``
     - chain's clock, at the pin for the receive chains
     - 400 ps in functional mode, 5 ns while shifting
     - output and input delay
   * - every input
     -
     - driven by ``BUFx4_ASAP7_75t_R``
     - driving cell
   * - every output
     -
     - 10 fF load
     - load

The credit ports run between neighbouring tiles on ``clk_core``, so the
chip's ``clk_core`` must reach neighbouring tiles with a known skew. The
views give the block's own part of that path:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Arc at the pins (ps, 11.5 fF)
     - SS
     - FF
     - Run
   * - ``clk_core`` to ``rx_credit``
     - 623.5 to 676.1
     - 376.1 to 400.5
     - hand-off (top view)
   * - ``tx_credit`` setup to ``clk_core``
     - -178.0 to -87.5
     - -156.6 to -109.8
     - hand-off (top view)
   * - ``tx_credit`` hold to ``clk_core``
     - 208.0 to 280.4
     - 172.8 to 207.0
     - hand-off (top view)
   * - ``rx_lanes`` setup to ``rx_clk[c]``
     - -110.8 to -73.6
     - -82.0 to -56.6
     - hand-off (top view)
   * - ``rx_lanes`` hold to ``rx_clk[c]``
     - 96.1 to 141.8
     - 69.2 to 101.8
     - hand-off (top view)

With both tiles' ``clk_core`` pins on the same edge, a credit code leaves one
tile at most 676.1 ps after the edge at SS and must reach the next tile's pin
87.5 ps after the following edge, which leaves the link and the skew between
the two tiles' clocks about 381 ps at SS, after the 30 ps uncertainty. On
the hold side the code changes no earlier than 376.1 ps after the edge at FF
and must hold for 207.0 ps, which leaves about 161 ps after the 8 ps
uncertainty.

Scan
----

There are 20 chains. ``scan_en`` is held low in functional mode and high
while shifting, and it is static: no path from it is timed at speed. Every
clock port shifts at 100 MHz. A chain holds the flops of one clock and one
edge. ASAP7's scan flops have only an inverted output, so every stage
inverts, and a chain with an odd number of flops delivers its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 28

   * - Chains
     - Clock, edge
     - Flops
     - Inverted
     - Run
   * - ``4c`` (in ``u_chc``)
     - ``clk_core``, rising
     - 1,542
     - no
     - scan shift
   * - ``4c + 1`` (in ``u_chc``)
     - ``clk_core``, rising
     - 1,541
     - yes
     - scan shift
   * - ``4c + 2`` (in ``u_chc``)
     - ``rx_clk[c]``, rising
     - 1,842
     - no
     - scan shift
   * - ``4c + 3`` (in ``u_chc``)
     - ``clk_core``, falling
     - 72
     - no
     - scan shift
   * - 16, 17, 18 (top)
     - ``clk_core``, rising
     - 2,611 each
     - yes
     - scan shift
   * - 19 (top)
     - ``cfg_clk``, rising
     - 152
     - no
     - scan shift

The longest chain needs 2,611 shifts, 26.1 us at 100 MHz. The top's own
four chains hold 7,985 flops. The falling-edge chains (3, 7, 11 and 15) hold
the transmit launch flops, and their ports count from the falling edge of
``clk_core``.

The tester must change each scan input within half a period after the edge
that its chain counts from: the rising edge of the chain's clock, or the
falling edge of ``clk_core`` for chains ``4c + 3``. The receive chains
(``4c + 2``) count from ``rx_clk[c]`` at the pin and start with a lock-up
latch that is open while the clock is high, so their input is taken at the
falling edge. A bit presented just before the rising edge, which the other
chains would accept, goes into a receive chain one cycle late.

Memories
--------

The top holds twelve memories from the ASAP7 platform's ``fakeram`` set. They
have an abstract and a typical-corner timing view only, and no layout, so the
GDS has them as empty cells. The chip must place the real macros' layout under
these cell names, and every timing and power figure that passes through them
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 48

   * - Macro
     - Instances
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - ``u_bank0`` to ``u_bank7``
     - 16.72 x 84
     - landing banks, in mirrored pairs along the south edge, pin edges
       facing each pair's channel
   * - ``fakeram_256x64``
     - ``u_store0`` to ``u_store3``
     - 16.72 x 42
     - compressed stores, two stacks at the east end of the south band

Because the views are typical only, the constraints derate every instance of
both macros by 10% at every corner: the delays by 0.90 and 1.10 and the setup
and hold checks by 1.10. The 218 ps clock-to-output of the views is therefore
timed as 240 ps late, and the 50 ps setup and hold as 55 ps. The requirements
assume 3 mW for each 256x64 and 5 mW for each 256x128 macro. The memories'
clock pins hang on the top's ``clk_core`` register tree. The ECO balances
them to the top's flops, and the latest ``clk_core`` pin across the
hierarchy is a register of ``u_ch1`` (496.5 ps at SS, flat timing).

Open items
----------

These are open in the databases behind the hand-off of release 1.0, and the
chip inherits them until the next release. Only the first two stand in the
sign-off open items list. The top's setup, hold, slew, clock-pin slew,
static drop, DRC, LVS and routing pass its sign-off, and flat timing across
the hierarchy passes, the transmit lanes included.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Item
     - Figure
     - Run
   * - Size
     - 50,372 cells of the top's own logic against at most 42,000
     - sign-off top
   * - Utilization at the start
     - 54.1% against the outline's 52% +/- 2
     - layout check
   * - Receive chains' scan inputs
     - the partition's functional constraints still count ``scan_in[2]``
       from ``clk_core``'s mean arrival, where the top's count it from
       ``rx_clk``; in shift mode each receive chain's scan input needs hold
       buffers at the top, with no lock-up latch at the chain's head
     - sign-off partition and top (pass)
   * - Pin order of the ring links
     - the west and east pins of a channel are in different orders (Pins)
     - hand-off (abstract)
   * - Reference registers of the port budgets
     - fixed at the slow corner in the hand-off SDC, where sign-off takes the
       register nearest the mean at each corner
     - hand-off (SDC)
   * - Memories
     - typical-only views and no layout; timing and power through them are
       estimates
     - sign-off top (``power``, ``drc``, ``lvs`` notes)
