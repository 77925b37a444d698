# Top level after the tree: memory and partition clocks, ring outputs kept from repair

# The memories' and partitions' clock pins join the clk_core register tree on
# branches of their own (below), each then moved up the tree and delayed to meet
# the flops' mean arrival.
proc clock_port_of {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [clock_port_of $output] eq "clk_core"} {
    lappend leaves $inst
  }
}
set macro_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
proc nearest_leaf {x y} {
  global leaves
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}
proc clock_stage {name x y feed} {
  global block macro_buffer_master
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  place_near $buffer $x $y
  [$buffer findITerm A] connect $feed
  set net [new_net ${name}_out]
  [$buffer findITerm Y] connect $net
  return $net
}

# Banks. No register of the top lies west of the banks' middle or above banks 0
# to 3, so the nearest leaf to a bank's clock pin was up to 150 um away: on the
# fourth route the branch nets from there ran 150 to 190 um, and the banks' clocks
# came 40 to 60 ps later than the tree stage's estimate (bank 0 at 491 ps at SS,
# the top's flops at 393 on average). The eight pins lie on one line, two to each
# channel, so they get a balanced spine in the row above the banks: a root at
# the pins' middle, a buffer for each half, one for each channel and one at each
# pin, no net over 50 um. The root is fed from a buffer beside the leaf nearest to
# it, which is moved up the tree below like every other branch.
set bank_pins {}
set other_pins {}
foreach pin $macro_clocks {
  if {[[[$pin getInst] getMaster] getName] eq "fakeram_256x128"} {
    lassign [$pin getAvgXY] found x y
    lappend bank_pins [list $x $pin]
  } else {
    lappend other_pins $pin
  }
}
set bank_pins [lmap entry [lsort -integer -index 0 $bank_pins] {lindex $entry 1}]
set branches {}
if {[llength $bank_pins] > 0} {
  if {[llength $bank_pins] != 8} {
    utl::error FLW 62 "bank spine expects 8 bank clock pins, found [llength $bank_pins]"
  }
  set bank_top 0
  set pin_x {}
  foreach pin $bank_pins {
    lassign [$pin getAvgXY] found x y
    lappend pin_x $x
    set bank_top [expr {max($bank_top, [[[$pin getInst] getBBox] yMax])}]
  }
  # Above the banks' placement halo, in the first rows
  set spine_y [expr {$bank_top + [ord::microns_to_dbu 3.0]}]
  set channel_x {}
  foreach {left right} $pin_x {
    lappend channel_x [expr {($left + $right) / 2.0}]
  }
  set half_x [list [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2.0}] \
    [expr {([lindex $channel_x 2] + [lindex $channel_x 3]) / 2.0}]]
  set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]
  set leaf [nearest_leaf $root_x $spine_y]
  lassign [$leaf getLocation] leaf_x leaf_y
  set feed [clock_stage clock_bank_a $leaf_x $leaf_y [[$leaf findITerm A] getNet]]
  set root_net [clock_stage clock_bank_root $root_x $spine_y $feed]
  set index 0
  foreach half {0 1} {
    set half_net [clock_stage clock_bank_half$half [lindex $half_x $half] $spine_y $root_net]
    foreach channel [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set channel_net [clock_stage clock_bank_channel$channel [lindex $channel_x $channel] $spine_y $half_net]
      foreach pin [lrange $bank_pins [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
        lassign [$pin getAvgXY] found x y
        $pin connect [clock_stage clock_bank${index}_b $x [expr {$bank_top + [ord::microns_to_dbu 1.1]}] $channel_net]
        incr index
      }
    }
  }
  lappend branches [list [$block findInst clock_bank_a] $bank_pins]
}

# Stores and partitions: two buffers each, one beside the nearest leaf buffer of
# the clk_core register tree, fed from that leaf's input net, and one at the clock
# pin. Hung on the leaf net itself, a memory's 25 fF pin and the wire to it put
# its clock 800 ps late.
set index 0
foreach pin $other_pins {
  lassign [$pin getAvgXY] found x y
  set leaf [nearest_leaf $x $y]
  lassign [$leaf getLocation] leaf_x leaf_y
  set net [clock_stage clock_macro${index}_a $leaf_x $leaf_y [[$leaf findITerm A] getNet]]
  $pin connect [clock_stage clock_macro${index}_b $x $y $net]
  lappend branches [list [$block findInst clock_macro${index}_a] [list $pin]]
  incr index
}
global_connect

# A bank far from its leaf came out up to 110 ps after the flops at SS. Each
# branch is moved up the tree by as many buffer levels as bring the macros'
# registers nearest the flops' mean arrival, from one timing update for all.
# A partition's registers follow its pin by the insertion of its own tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}
proc flops_mean_arrival {} {
  set flop_sum 0.0
  set flop_count 0
  foreach clock_pin [all_registers -clock clk_core -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
      set flop_sum [expr {$flop_sum + [get_property $clock_pin arrival_max_rise]}]
      incr flop_count
    }
  }
  expr {$flop_sum / $flop_count}
}
set flop_mean [flops_mean_arrival]
foreach entry $branches {
  lassign $entry first pins
  set first_input [$first findITerm A]
  # Mean delay from the branch's input to its macros' registers
  set branch 0.0
  foreach pin $pins {
    set insertion [dict get $macro_insertion [[$pin getInst] getName]]
    set branch [expr {$branch + [pin_arrival [$pin getName]] - [pin_arrival [$first_input getName]] + $insertion}]
  }
  set branch [expr {$branch / [llength $pins]}]
  set best_net [$first_input getNet]
  set best_error [expr {abs([pin_arrival [$first_input getName]] + $branch - $flop_mean)}]
  set net $best_net
  set levels 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver_input [[$driver getInst] findITerm A]
    set net [$driver_input getNet]
    set error [expr {abs([pin_arrival [$driver_input getName]] + $branch - $flop_mean)}]
    if {$error >= $best_error} {
      break
    }
    set best_net $net
    set best_error $error
    incr levels
  }
  if {$levels > 0} {
    $first_input disconnect
    $first_input connect $best_net
  }
  utl::info FLW 42 [format "%s branch (%d clock pins) moved %d levels up, expected %.1f ps from the flops' mean of %.1f ps" \
    [$first getName] [llength $pins] $levels $best_error $flop_mean]
}

# Fed near the root, a partition's registers still came about 45 ps after the
# top's flops, since its own tree is deeper. The top's leaves are then brought up
# to the latest partition, and the memories and other partitions follow below.
estimate_parasitics -placement
set partition_latest 0.0
foreach pin $macro_clocks {
  set insertion [dict get $macro_insertion [[$pin getInst] getName]]
  if {$insertion > 0} {
    set partition_latest [expr {max($partition_latest, [pin_arrival [$pin getName]] + $insertion)}]
  }
}
if {$partition_latest > $flop_mean + 15.0} {
  set balance_leaves [balance_leaves $balance_leaves [dict create clk_core $partition_latest] clock_raise 1]
  estimate_parasitics -placement
  set flop_mean [flops_mean_arrival]
  utl::info FLW 51 [format "top leaves brought up to the latest partition at %.1f ps, flops' mean now %.1f ps" \
    $partition_latest $flop_mean]
}

# A memory or partition whose registers still come early gets delay buffers
# ahead of the buffer at its pin, one at a time, while each brings it nearer the
# flops' mean. Between that buffer and the pin, a BUFx2 driving the pin's 25 fF
# overshot every store on the fourth route (0 delay buffers at 22 to 33 ps early).
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
foreach pin $macro_clocks {
  set inst_name [[$pin getInst] getName]
  set insertion [dict get $macro_insertion $inst_name]
  set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
  set pin_buffer_input [$pin_buffer findITerm A]
  lassign [$pin_buffer getLocation] x y
  set stages 0
  set error [expr {[pin_arrival [$pin getName]] + $insertion - $flop_mean}]
  while {$error < 0 && $stages < 12} {
    set feed [$pin_buffer_input getNet]
    set buffer [odb::dbInst_create $block $delay_master [$pin_buffer getName]_delay$stages]
    place_near $buffer $x $y
    $pin_buffer_input disconnect
    [$buffer findITerm A] connect $feed
    set delayed [new_net [$buffer getName]_out]
    [$buffer findITerm Y] connect $delayed
    $pin_buffer_input connect $delayed
    estimate_parasitics -placement
    set next_error [expr {[pin_arrival [$pin getName]] + $insertion - $flop_mean}]
    incr stages
    if {abs($next_error) >= abs($error)} {
      # The last stage overshot: it goes again
      $pin_buffer_input disconnect
      $pin_buffer_input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      incr stages -1
      estimate_parasitics -placement
      break
    }
    set error $next_error
  }
  utl::info FLW 48 [format "%s clock: %d delay buffers, registers expected %.1f ps from the flops' mean" \
    $inst_name $stages [expr {[pin_arrival [$pin getName]] + $insertion - $flop_mean}]]
}
global_connect

# Each channel's lanes and forwarded clock run from the strip's east pins through
# their port buffers, set in placement, to the die's pins, and the repairs below
# leave those buffers and nets alone
foreach bterm [$block getBTerms] {
  if {![string match tx_lanes* [$bterm getName]] && ![string match tx_clk* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  set strip_net [[$buffer findITerm A] getNet]
  set driver [[$strip_net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne $partition || [llength [$net getITerms]] != 1
      || [llength [$strip_net getITerms]] != 2} {
    utl::error FLW 57 "ring output [$bterm getName] is not one port buffer fed by a strip"
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $strip_net setDoNotTouch 1
}
