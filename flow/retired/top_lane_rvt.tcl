# Retired top ECO step: transmit lanes 31 and 35 on RVT port buffers
#
# Not called by the flow, make or CI. It ran inside flow/scripts/eco.tcl
# (after the ECO's changes were counted, before check_antennas) at release
# 1.0, commit ab52284. It was part of eco.tcl from commit b9e78ca until
# commit 2491b7a removed it: the lane step after the last route
# (flow/scripts/lane_top.sh) chooses every lane's threshold voltage by flat
# timing and overrode this swap, and on a fresh top route the port buffer of
# a lane need not be BUFx4_ASAP7_75t_L, so FLW 82 would stop the stage. The
# layouts built after 2491b7a do not need it. It is kept unchanged below; it
# expects eco.tcl's variables level, partition and block.

# At the top's pins, flat timing of the fifth route read lanes 31 and 35 of every
# channel earliest, at -0.7 to -1.3 ps of hold at SS against tx_clk with +17.8 to
# +18.5 ps of setup, and lane 10 latest (+2.3 ps of setup); the partition alone
# has the same order (lane 31 +2.9 ps of hold). The port buffers of lanes 31 and
# 35 go from LVT to RVT, of the same footprint and so on the same wires: on that
# route +9.8 ps (early) and +10.8 ps (late) at SS, +3.1 and +3.8 ps at FF. The
# first of the top's two ECO rounds leaves them for the last.
if {$level ne $partition && ![info exists ::env(ECO_ROUTED)]} {
  foreach channel {0 1 2 3} {
    foreach lane {31 35} {
      set port [$block findBTerm "tx_lanes\[[expr {$channel * 72 + $lane}]\]"]
      set buffer [[[$port getNet] getFirstOutput] getInst]
      if {[[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
        utl::error FLW 82 "tx_lanes port buffer [$buffer getName] is [[$buffer getMaster] getName], not BUFx4_ASAP7_75t_L"
      }
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      $buffer setDoNotTouch 1
    }
  }
}
