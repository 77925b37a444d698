Runs
====

One row per run that decided something. Stage is the last stage reached.
Slack figures are at the slow corner in functional mode unless the row says
otherwise, in ps, and come from the level's own final timing reports, which
include the output ports, unless the row names sign-off or flat timing. Area is the standard-cell area after the stage. A run
record (``.rst`` in this folder) gives the cause, the fix and the report
lines.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 9 9 9 9 9 10 18

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - CI of ``bde245e``
     - ``age_channel``
     - place
     - +173 (registers), -88 (lanes, ideal clock)
     - n/a
     - not judged
     - n/a
     - n/a
     - 3,857 (synthesis)
     - ``placement-first.rst``
   * - development, before ``bde245e``
     - ``douai_age``
     - place
     - +15 (registers), -101 (lanes, ideal clock)
     - n/a
     - not judged
     - n/a
     - n/a
     - 5,472 (synthesis)
     - ``placement-first.rst``
   * - tree, partition
     - ``age_channel``
     - CTS
     - -316 (``scan_in[3]``, since fixed), +91 otherwise; lanes -15.9
     - -1,080
     - -12.1 (SS), +0.3 (FF)
     - none at 0.10 (766 at 0.25)
     - 2 markers after a detailed route whose database was lost
     - n/a
     - ``age_channel-first-route.rst``
   * - tree, top
     - ``douai_age``
     - CTS, trial global route
     - -88.5 (``scan_in[19]``, since fixed), +5.8 otherwise
     - -6,157
     - -134.5 (lanes)
     - 44,141
     - not routed
     - n/a
     - ``douai_age-first-tree.rst``
   * - CI of ``a0fc539``
     - ``age_channel``
     - place
     - +134 (registers), +117 (inputs), -87 (lanes, ideal clock)
     - n/a
     - not judged
     - n/a
     - n/a
     - 3,857 (synthesis)
     - ``placement-first.rst``
   * - tree, lane path changed
     - ``age_channel``
     - CTS
     - -1.0 (lanes), +90.9 otherwise
     - -2
     - -3.7 (lanes, SS)
     - n/a
     - n/a
     - n/a
     - ``age_channel-lane-window.rst``
   * - placed top, pins spread
     - ``douai_age``
     - trial global routes
     - n/a
     - n/a
     - n/a
     - 39,452, then 4,110 with M7 open over the strips
     - n/a
     - n/a
     - ``douai_age-congestion.rst``
   * - first route
     - ``age_channel``
     - GDS
     - -20.5 (lanes), +46.3 otherwise
     - -692
     - -13.6 (lanes, SS), -3.6 (FF)
     - none
     - 0
     - 4,338
     - ``age_channel-route.rst``
   * - second route, branch at double width
     - ``age_channel``
     - GDS, sign-off
     - -4.0 (lanes), +47.0 otherwise
     - -58
     - -9.8 (lanes, SS), -1.0 (FF)
     - none
     - 0
     - 4,318
     - ``age_channel-route.rst``, ``signoff-first.rst``
   * - first route
     - ``douai_age``
     - GDS, sign-off
     - -527.8 (crossbar read select)
     - -180,921
     - -9.4 (SS), -24.9 (FF)
     - 1,810 (global), cleared by detailed routing
     - 0
     - 6,497
     - ``douai_age-route.rst``, ``signoff-first.rst``
   * - tree variants on one placement
     - ``age_channel``
     - CTS (scratch)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``age_channel-clock-trunk.rst``
   * - third route, trunk tree, repair at global route, first ECO
     - ``age_channel``
     - GDS, sign-off (``slack`` failed on shift hold)
     - +5.3 (lanes), +24.8 otherwise
     - 0
     - +1.4 (lanes, SS), +0.9 (FF); shift -9.1 (FF)
     - none
     - 0
     - 4,342.5
     - ``age_channel-route3.rst``
   * - third route, ECO again with one session a mode, routed again
     - ``age_channel``
     - GDS, SIGNOFF PASS
     - +0.2 (lanes); +7.6 otherwise (FF)
     - 0
     - +6.3 (lanes, SS), +7.0 (FF); shift +7.0 (FF)
     - none
     - 0
     - 4,342.7
     - ``age_channel-route3.rst``, ``age_channel-signoff.rst``
   * - top grid variants over the first route
     - ``douai_age``
     - sign-off ``ir`` (scratch)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``douai_age-ir.rst``
   * - top tree on the routed partition's views, global route
     - ``douai_age``
     - CTS, global route (repair not finished)
     - +4.9 (tree); -343.8 at global route before repair, +5.0 after setup repair
     - 0 (tree)
     - +17.3 (SS), +7.2 (FF); shift -85.1 (SS)
     - 2,135 (global)
     - n/a
     - n/a
     - ``douai_age-tree2.rst``
   * - top on the routed partition's views: global route with repair, route, ECO, re-route
     - ``douai_age``
     - GDS, sign-off (SIGNOFF FAIL)
     - -241.0 (crossbar read select); lanes at the top pins -47.4
     - -10,206
     - +17.2 (SS), -3.5 (FF); shift +19.7 (SS), -3.5 (FF)
     - 2,135 (global route stage), 430 (ECO re-route)
     - 0 (router); sign-off M4.W.3 20, M5.W.3 2, M8.S.5 1
     - 8,152.7
     - ``douai_age-route2.rst``
   * - fourth route: transmit branch at odd widths, first ``tx_clk`` stage in LVT
     - ``age_channel``
     - GDS, SIGNOFF PASS
     - +2.8 (lanes, SS); +7.7 (FF)
     - 0
     - +2.9 (lanes, SS), +5.9 (FF); shift +5.9 (FF)
     - none
     - 0
     - 4,342.7
     - ``age_channel-route4.rst``
   * - top third route: registered read data, channel rails on the grid, unbuffered ring outputs, ECO on kept guides
     - ``douai_age``
     - GDS, sign-off (SIGNOFF FAIL)
     - -54.4 (receive scan inputs, func); -18.9 (bank write data); lanes at the top pins +17.6
     - -206.2
     - +17.0 (SS), +4.0 (FF); shift +20.0 (SS), +4.0 (FF)
     - 0 (global route stage)
     - 0 (router and sign-off)
     - 8,201.8
     - ``douai_age-route3.rst``
   * - top fourth route: ring port buffers beside the strips' pins, receive scan inputs on rx_clk, slew margin and driver sizing in repair
     - ``douai_age``
     - GDS, sign-off (SIGNOFF FAIL)
     - -9.3 (crossbar read data, func); lanes at the top pins +13.7
     - -13.2
     - +8.6 (SS), +3.2 (FF); shift +22.8 (SS), +3.2 (FF)
     - 556 (first global route)
     - 0 (router and sign-off)
     - 8,499.1
     - ``douai_age-route4.rst``
   * - partition from a clean checkout (``make -k signoff-age_channel`` and its own checks, commit ``e971b0c``)
     - ``age_channel``
     - GDS, SIGNOFF PASS
     - +2.8 (lanes, SS); +7.7 (FF)
     - 0
     - +2.9 (lanes, SS), +5.9 (FF)
     - none
     - 0
     - 4,342.7
     - ``age_channel-clean.rst``
   * - top fifth route: straps above the memories, bank clock spine, clock balance in the ECO on extracted wires; first ECO (``e971b0c``)
     - ``douai_age``
     - ECO detailed route (not converged, stopped)
     - -182.5 (global route, crossbar read data); +16.4 on the ECO's estimates
     - -2,198.9 (global route)
     - -87.2 (global route, bank inputs); +6.0 on the ECO's estimates
     - 1,110 (first global route)
     - 4,499 after the ECO route's eighth pass
     - n/a
     - ``douai_age-route5.rst``
   * - top fifth route, second ECO: late bank branch fed again (``2d0ec61``)
     - ``douai_age``
     - GDS, sign-off (SIGNOFF FAIL)
     - -69.8 (crossbar read data, capture leaves early)
     - -1,188.8
     - -31.0 (FF, bank inputs)
     - n/a
     - 0 (router and sign-off)
     - n/a
     - ``douai_age-route5.rst``
   * - top fifth route, third ECO: clock measured again after the feed (``d0c3aac``)
     - ``douai_age``
     - GDS (no sign-off)
     - -67.5 (crossbar read select)
     - -1,992.7
     - +5.6 (SS), -20.4 (FF)
     - n/a
     - 0 (router)
     - n/a
     - ``douai_age-route5.rst``
   * - top fifth route, ECO's second round on the routed database (``a741123``)
     - ``douai_age``
     - GDS, sign-off (SIGNOFF FAIL)
     - -15.5 (store writer slot from the loader's format register); lanes at the top pins +13.4
     - -180.0
     - +8.8 (SS), +1.1 (FF); shift +15.9 (SS), +1.1 (FF)
     - n/a
     - 0 (router and sign-off)
     - 8,611.2
     - ``douai_age-route5.rst``
   * - top fifth route, fourth ECO: margins of 45 ps setup and 10 ps hold in both rounds (``eba4c07``)
     - ``douai_age``
     - GDS, sign-off (SIGNOFF FAIL: clock-pin slew and size open)
     - +13.6 (lanes at the top pins; store writer slot +26.4)
     - 0.0
     - +8.9 (SS), +1.0 (FF); flat +3.3 (FF), -1.3 (lanes, SS)
     - n/a
     - 0 (router and sign-off)
     - 8,661.1
     - ``douai_age-route5.rst``
   * - top fifth route, fifth ECO: a clock driver moved to its loads, two lanes trimmed (``b9e78ca``)
     - ``douai_age``
     - GDS, sign-off (SIGNOFF OPEN: one clock pin at 60.018 ps, and size)
     - +13.5 (lanes at the top pins; crossbar read data +17.1)
     - 0.0
     - +11.9 (SS), +0.8 (FF); flat +1.1 (SS), +3.5 (FF): FLAT TIMING PASS
     - n/a
     - 0 (router and sign-off)
     - 8,660.6
     - ``douai_age-route5.rst``
   * - release 1.0: both levels from a clean checkout (``make -k -j2 signoff``, commit ``41a4b80``, empty build, continued at ``e805451``)
     - ``age_channel``, ``douai_age``
     - GDS, sign-off, own checks and hand-off; partition SIGNOFF PASS; top SIGNOFF OPEN (size) once the met clock-slew row was removed
     - partition +2.8 (lanes); top +13.5 (lanes at the top pins), +27.5 inside the top
     - 0.0
     - partition +2.9 (lanes); top +11.8 (SS), +0.7 (FF); flat +0.9 (SS): FLAT TIMING PASS
     - top 1,110 (first global route)
     - 0 (both routers and sign-off)
     - 4,342.7 (partition), 8,661.0 (top)
     - ``signoff-clean.rst``
   * - partition with a lock-up latch at the receive chain's head: one rebuild from the scan stage, four ECO variants (commits ``2871ee1``, ``e9d835c``, reverted)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF FAIL on each)
     - -1.6 (ECO 4; lanes +4.8 after their threshold step)
     - -4.0 (ECO 4)
     - +7.1 (SS), +6.9 (FF); shift +6.9 (FF)
     - none
     - 0 (router and sign-off); slew 382 ps on 48 pins (ECO 4)
     - 4,335.8 (ECO 4)
     - ``age_channel-lockup.rst``
   * - partition with the lock-up latch added after the tree, release 1.0's RTL and ECO (a branch, not landed)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF FAIL)
     - -1.0 (sign-off, link-down synchronizer); the latch's input 0.0
     - -1.0
     - +4.7 (SS, lanes), -1.6 (FF)
     - none
     - 0 (router and sign-off); slew 326 ps on 11 pins (FF)
     - 4,342.6
     - ``age_channel-lockup.rst``
   * - same, with the slew drivers and the threshold-voltage ECO (a branch, not landed)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS)
     - 0.0 (the latch's input); lanes +1.8
     - 0
     - +1.6 (SS, lanes), +7.2 (FF)
     - none
     - 0 (router and sign-off)
     - 4,347.3
     - ``age_channel-lockup.rst``
   * - TAIL rule and latch, one transmit branch net, release 1.0's ECO
     - ``age_channel``
     - GDS, sign-off (SIGNOFF FAIL)
     - 0.0 (the latch's input)
     - 0
     - -9.3 (SS, lanes), -11.7 (FF, launch flops' scan path); clock slew 69.5 ps at TT
     - none
     - 0 (router and sign-off)
     - not kept (its report was overwritten by the next run)
     - ``age_channel-lockup.rst``
   * - TAIL rule and latch, four transmit leaves, lanes centred, threshold-voltage ECO (commit ``db90c01``)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS, recorded)
     - 0.0 (the latch's input); registers +28.4, lanes +6.8
     - 0
     - +6.8 (SS, lanes), +3.0 (FF)
     - none
     - 0 (router and sign-off)
     - 4,331.7
     - ``age_channel-lockup.rst``
   * - the same partition from an empty build (commit ``2491b7a``)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS, record equal but for power)
     - 0.0 (the latch's input); registers +28.4, lanes +6.8
     - 0
     - +6.8 (SS, lanes), +3.0 (FF)
     - none
     - 0 (router and sign-off)
     - 4,331.7
     - ``register-ring-node.rst``
   * - the same partition from an empty build again (commit ``f048abf``)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS, record 22 of 22), own checks
     - 0.0 (the latch's input); lanes +6.8
     - 0
     - +6.8 (SS, lanes), +3.0 (FF)
     - none
     - 0 (router and sign-off)
     - 4,331.7
     - ``register-ring-node.rst``
   * - the same partition from an empty build a third time (commit ``70cc83d``)
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS, record 22 of 22), own checks
     - 0.0 (the latch's input); lanes +6.8
     - 0
     - +6.8 (SS, lanes), +3.0 (FF)
     - none
     - 0 (router and sign-off)
     - 4,331.7
     - ``register-ring-node.rst``
   * - the ECO's slew steps outside the flow, on an early tree database of
       the top (placement of commit ``bda950e``, the partition's tree-stage
       views)
     - ``douai_age``
     - tree, and the ECO's slew steps on its placement estimates
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not read
     - ``douai_age-slew.rst``
   * - the same partition from an empty build with the ECO scripts of
       commit ``a636115``
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS, record 22 of 22), own checks
     - 0.0 (the latch's input); lanes +6.8
     - 0
     - +6.8 (SS, lanes), +3.0 (FF)
     - none
     - 0 (router and sign-off)
     - 4,331.7
     - ``douai_age-slew.rst``
   * - the top on that partition's views, with the ECO scripts of commit
       ``a636115``, continued after a stop in the same build folder
     - ``douai_age``
     - global route with repair, detailed route, the ECO's first round and
       the second round's repairs; its last route cut by a stop, the build
       folder lost
     - -129.25 (global route, estimated)
     - -481.81 (global route, estimated)
     - -39.75 (global route, estimated)
     - 1,192 (global route)
     - 0 (router, first two routes)
     - not read
     - ``douai_age-slew.rst``
   * - the partition from an empty build with the slew report reader of
       commit ``da5b9a2``
     - ``age_channel``
     - GDS, sign-off (SIGNOFF PASS, record 22 of 22), own checks
     - 0.0 (the latch's input); registers +28.0, lanes +6.8
     - 0
     - +6.8 (SS, lanes), +5.8 (FF)
     - none
     - 0 (router and sign-off)
     - 4,331.8
     - ``douai_age-slew.rst``
   * - the top on that partition's views, same build
     - ``douai_age``
     - tree; global route running when recorded
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ``douai_age-slew.rst``
