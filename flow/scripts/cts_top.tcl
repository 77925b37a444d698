# Top level after the tree: memory and partition clocks, ring outputs kept from repair

# Each memory and partition gets two buffers of its own, one beside the nearest
# leaf buffer of the clk_core register tree, fed from that leaf's input net, and
# one at its clock pin. Hung on the leaf net itself, a memory's 25 fF pin and the
# wire to it, up to 190 um long, put its clock 800 ps late.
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
set index 0
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] found x y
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
  lassign [$best getLocation] leaf_x leaf_y
  set previous [[$best findITerm A] getNet]
  foreach {stage stage_x stage_y} [list a $leaf_x $leaf_y b $x $y] {
    set buffer [odb::dbInst_create $block $macro_buffer_master clock_macro${index}_$stage]
    place_near $buffer $stage_x $stage_y
    [$buffer findITerm A] connect $previous
    set previous [new_net clock_macro${index}_${stage}_out]
    [$buffer findITerm Y] connect $previous
  }
  $pin connect $previous
  incr index
}
global_connect

# A bank far from its leaf came out up to 110 ps after the flops at SS. Each
# branch is moved up the tree by as many buffer levels as bring the macro's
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
set index 0
foreach pin $macro_clocks {
  set insertion [dict get $macro_insertion [[$pin getInst] getName]]
  set first_input [[$block findInst clock_macro${index}_a] findITerm A]
  set branch [expr {[pin_arrival [$pin getName]] - [pin_arrival [$first_input getName]] + $insertion}]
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
  utl::info FLW 42 [format "%s clock moved %d levels up, expected %.1f ps from the flops' mean of %.1f ps" \
    [[$pin getInst] getName] $levels $best_error $flop_mean]
  incr index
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
# ahead of its pin, one at a time, while each brings it nearer the flops' mean.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach pin $macro_clocks {
  set inst_name [[$pin getInst] getName]
  set insertion [dict get $macro_insertion $inst_name]
  lassign [$pin getAvgXY] found x y
  set stages 0
  set error [expr {[pin_arrival [$pin getName]] + $insertion - $flop_mean}]
  while {$error < 0 && $stages < 12} {
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clock_macro${index}_delay$stages]
    place_near $buffer $x $y
    $pin disconnect
    [$buffer findITerm A] connect $feed
    set delayed [new_net clock_macro${index}_delay${stages}_out]
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
    estimate_parasitics -placement
    set next_error [expr {[pin_arrival [$pin getName]] + $insertion - $flop_mean}]
    incr stages
    if {abs($next_error) >= abs($error)} {
      # The last stage overshot: it goes again
      $pin disconnect
      $pin connect $feed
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
  incr index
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
