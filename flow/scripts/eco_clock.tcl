# Clock balance of the top on the routed database's extracted wires, ahead of the
# functional ECO's repairs
#
# The tree stage balances on placement estimates. On the fourth route those put
# the top's flops 58 ps later than the extracted wires did, the partitions' pins
# only 30 ps later: the tree's upper nets carry a non-default rule of double
# spacing, which the estimate does not know, and the top's flops lie below more
# of them (43 ps of it on the port's net and the root buffer's, which feed the
# partitions' branches directly). Flat, the partitions' registers then came 53 ps
# after the top's on average, and clk_core's skew was 134.1 ps at SS against 100.
# The partitions hang on the port's net already and cannot come earlier, so here
# the top's own branches are set again from the extracted arrivals, in one step:
#   - the target is the later of the top flops' mean and the partitions' mean
#     (a partition's registers follow its pin by its view's mean insertion,
#     derated as the top's arrivals are);
#   - each leaf of the top's registers gets delay buffers ahead of it, or loses
#     those the tree stage put there, by as many stages as bring its flops'
#     mean nearest the target;
#   - each memory and partition pin likewise, ahead of the buffer at its pin.
# Every change is local, a buffer beside the leaf or pin buffer it feeds, so the
# placement estimate of each new net is short and close. The nets that lose or
# gain a load keep their extracted wires; the incremental global route routes
# them again.

source [file dirname [info script]]/partition_clock.tcl
# The nets that the extracted wires know, before this step changes any
set extracted_nets [dict create]
foreach net [$block getNets] {
  dict set extracted_nets [$net getName] 1
}
lassign [partition_clock_insertion $build_dir/$partition/views/${partition}_slow.lib] tree_min tree_max
set clock_partition_insertion [expr {($tree_min + $tree_max) / 2.0}]

# The middle of the cells of some pins, in database units
proc loads_middle {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}
# A clock buffer NAME of a master at (x, y), fed from a net, that drives the
# given pins on a clock net NAME_out of its own
proc clock_buffer_for {name master x y feed iterms} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}
proc clock_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property [get_pins $name] arrival_max_rise
}
proc is_delay_stage {inst} {
  regexp {^clock_(delay|raise)_|^clock_.*_delay(_eco)?[0-9]+$|^clkbuf_leaf_.*_delay_eco[0-9]+$} [$inst getName]
}
# The delay stage driving a buffer's input, if it drives nothing else
proc delay_stage_ahead {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL" || ![is_delay_stage [$driver getInst]] || [llength [$feed getITerms]] != 2} {
    return ""
  }
  return [$driver getInst]
}
proc remove_stage {stage} {
  set feed [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $stage} {
      $load disconnect
      $load connect $feed
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}
proc add_stage {buffer name} {
  global block clock_delay_master
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set stage [odb::dbInst_create $block $clock_delay_master $name]
  lassign [$buffer getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $input disconnect
  [$stage findITerm A] connect $feed
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  [$stage findITerm Y] connect $delayed
  $input connect $delayed
}
# Stages in (positive) or out (negative) ahead of a buffer; returns the change
proc set_stages {buffer error prefix} {
  global clock_stage clock_added
  set change 0
  while {$error > $clock_stage / 2.0 && [set stage [delay_stage_ahead $buffer]] ne ""} {
    remove_stage $stage
    set error [expr {$error - $clock_stage}]
    incr change -1
  }
  while {$error < -$clock_stage / 2.0} {
    add_stage $buffer ${prefix}_delay_eco$clock_added
    set error [expr {$error + $clock_stage}]
    incr change
    incr clock_added
  }
  return [list $change $error]
}

# The top's clk_core registers by leaf buffer, the memory and partition clock
# pins with the insertion behind each, and the target
proc measure_clock {} {
  global block partition clock_partition_insertion clock_leaves flop_mean clock_macros partition_mean clock_target
  set clock_leaves [dict create]
  set clock_flop_sum 0.0
  set clock_flop_count 0
  foreach clock_pin [all_registers -clock clk_core -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set clock_flop_sum [expr {$clock_flop_sum + $arrival}]
    incr clock_flop_count
    set leaf [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
    dict lappend clock_leaves $leaf $arrival
  }
  set flop_mean [expr {$clock_flop_sum / $clock_flop_count}]
  set clock_macros {}
  set partition_sum 0.0
  set partition_count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match fakeram* $master_name]} {
      lappend clock_macros [list [$inst findITerm clk] 0.0]
    } elseif {$master_name eq $partition} {
      set pin [$inst findITerm clk_core]
      lappend clock_macros [list $pin $clock_partition_insertion]
      set partition_sum [expr {$partition_sum + [clock_arrival $pin] + $clock_partition_insertion}]
      incr partition_count
    }
  }
  set partition_mean [expr {$partition_count > 0 ? $partition_sum / $partition_count : $flop_mean}]
  set clock_target [expr {max($flop_mean, $partition_mean)}]
}
# Clock pin slew: at most 60 ps at TT. On the fifth route's second ECO 12 of the
# top's flops came over it at TT, worst 78.4 ps at u_bank_xbar/row_data_q[385],
# whose driver is a delay buffer of the tree stage (BUFx4) between a leaf and
# seven flops, one of them 29 um away. In the second round, on the wires that the
# first round's route gave, every driver of the top's flops whose clock pins
# reach more than 60 ps at SS (above TT's slews) takes the smallest clock buffer
# with the drive for 45 ps, before the balance, which then counts its new delay.
# After that round, 11 pins still came over at TT, worst 76.9 ps at
# u_ring_node/rr_out_valid, on cfg_clk: the flops of every clock are sized here.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set clock_drivers [dict create]
foreach clock_pin [all_registers -clock_pins] {
  if {![string match SDF* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
    continue
  }
  set slew [get_property $clock_pin slew_max]
  set driver [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
  if {![dict exists $clock_drivers $driver] || [dict get $clock_drivers $driver] < $slew} {
    dict set clock_drivers $driver $slew
  }
}
set clock_buffers {}
foreach master [[[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getLib] getMasters] {
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} [$master getName]]} {
    lappend clock_buffers $master
  }
}
set clock_buffers [lsort -command {apply {{a b} {
  expr {[drive_strength [$a getName]] < [drive_strength [$b getName]] ? -1 : 1}}}} $clock_buffers]
set clock_upsized 0
dict for {driver slew} $clock_drivers {
  if {$eco_round < 2 || $slew <= 60.0} {
    continue
  }
  set drive [drive_strength [[$driver getMaster] getName]]
  set needed [expr {$drive * $slew / 45.0}]
  set choice [lindex $clock_buffers end]
  foreach master $clock_buffers {
    if {[drive_strength [$master getName]] >= $needed} {
      set choice $master
      break
    }
  }
  if {[drive_strength [$choice getName]] > $drive} {
    utl::info FLW 77 [format "%s: clock pins at %.1f ps, %s to %s" [$driver getName] $slew \
      [[$driver getMaster] getName] [$choice getName]]
    $driver swapMaster $choice
    incr clock_upsized
  }
}
utl::info FLW 78 "$clock_upsized drivers of the top's flops sized up for clock pin slew"

measure_clock

# One delay stage: the mean delay of the tree's own delay buffers
set delay_sum 0.0
set delay_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(delay|raise)_} [$inst getName]]} {
    set delay_sum [expr {$delay_sum + [clock_arrival [$inst findITerm Y]] - [clock_arrival [$inst findITerm A]]}]
    incr delay_count
  }
}
if {$delay_count == 0} {
  utl::error FLW 63 "no delay buffer in the clk_core tree to measure a stage by"
}
set clock_stage [expr {$delay_sum / $delay_count}]
set clock_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_added 0
utl::info FLW 64 [format "extracted clk_core arrivals: top flops' mean %.1f ps, partitions' registers' mean %.1f ps, target %.1f ps, delay stage %.1f ps" \
  $flop_mean $partition_mean $clock_target $clock_stage]

# The extracted parasitics without the named nets, whose wires no longer match
# them; those nets keep their placement estimates
proc spef_without {source target names} {
  set dropped [dict create]
  foreach name $names {
    dict set dropped $name 1
  }
  set ids [dict create]
  set input [open $source]
  set output [open $target w]
  set skipping 0
  while {[gets $input line] >= 0} {
    if {$skipping} {
      if {[string match {[*]END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $dropped $name]} {
      dict set ids $id 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> id] && [dict exists $ids $id]} {
      set skipping 1
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {[dict size $ids] != [llength $names]} {
    utl::error FLW 75 "[llength $names] nets to drop from $source, [dict size $ids] found"
  }
}
proc read_clock_parasitics {} {
  global corners clock_spef
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $clock_spef
  }
}
set clock_spef $spef
set refeed_nets {}

# A memory branch that comes late by more than the delay stages ahead of its pin
# buffers can take back is fed again, earlier in the tree. On the fifth route the
# bank spine's feed buffer stood in the channel between banks 4 and 5, hung six
# levels up on a net that reached it through the channel: 142 ps for that one
# stage, and the banks' registers 115 to 136 ps after the target. Its head buffer
# goes; a chain of repeaters, the first beside the driver of an earlier tree net
# (so that net gains only a short stub), then one every 40 um along the rows,
# brings the clock to the next buffer of the branch. The tree net is the one
# whose expected arrival brings the branch half a stage early, which the stages
# below then fill. On the same route a 25 um and a 50 um stage of the spine took
# 22 and 40 ps at SS (BUFx12f), hence 32 ps for each 40 um repeater stage here.
set refeed_pitch [ord::microns_to_dbu 40.0]
set refeed_stage_delay 32.0
set refeed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# The first buffer of a memory's own branch: the one whose input hangs on the
# register tree (the branch's buffers are named clock_bank* and clock_macro*)
proc branch_head {pin_buffer} {
  set inst $pin_buffer
  while {[set driver [[[$inst findITerm A] getNet] getFirstOutput]] ne "NULL"
         && [regexp {^clock_(bank|macro)} [[$driver getInst] getName]]} {
    set inst [$driver getInst]
  }
  return $inst
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}
# Points every pitch along the path from the driver, first up or down to the
# target's row, then along it; "" if one falls on a macro
proc refeed_points {from_x from_y to_x to_y} {
  global refeed_pitch
  set points {}
  set vertical [expr {abs($to_y - $from_y)}]
  set length [expr {$vertical + abs($to_x - $from_x)}]
  for {set along 0} {$along < $length} {incr along $refeed_pitch} {
    if {$along <= $vertical} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set y $to_y
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $vertical)}]
    }
    if {[inside_macro $x $y]} {
      return ""
    }
    lappend points [list $x $y]
  }
  return $points
}
# Heads of late branches, with the mean lateness that their stages cannot take back
set refeed_heads [dict create]
foreach entry $clock_macros {
  lassign $entry pin insertion
  set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
  set removable 0
  set buffer $pin_buffer
  while {[set stage [delay_stage_ahead $buffer]] ne ""} {
    incr removable
    set buffer $stage
  }
  set late [expr {[clock_arrival $pin] + $insertion - $clock_target - $removable * $clock_stage}]
  set head [branch_head $pin_buffer]
  dict lappend refeed_heads $head $late
}
set refeeds 0
dict for {head lates} $refeed_heads {
  set late [expr {[::tcl::mathop::+ {*}$lates] / double([llength $lates])}]
  if {$late <= $clock_stage / 2.0 || ![regexp {^clock_(bank|macro)} [$head getName]]} {
    continue
  }
  set head_output [[$head findITerm Y] getNet]
  set next_inputs {}
  foreach iterm [$head_output getITerms] {
    if {[$iterm getInst] ne $head} {
      lappend next_inputs $iterm
    }
  }
  if {[llength $next_inputs] != 1} {
    utl::warn FLW 72 "[$head getName] drives [llength $next_inputs] buffers; its branch stays $late ps late"
    continue
  }
  set next_input [lindex $next_inputs 0]
  lassign [[$next_input getInst] getLocation] to_x to_y
  # Delay from the next buffer's input to the branch's registers, with every
  # removable stage out
  set branch [expr {$clock_target + $late - [clock_arrival $next_input]}]
  set best ""
  set best_error 1e18
  foreach inst [$block getInsts] {
    # The tree's own buffers above its leaves, named by the clock's port
    if {![regexp {^clkbuf_[0-9].*_clk_core} [$inst getName]]} {
      continue
    }
    set feed [[$inst findITerm Y] getNet]
    if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] from_x from_y
    set points [refeed_points $from_x $from_y $to_x $to_y]
    if {$points eq ""} {
      continue
    }
    set expected [expr {[clock_arrival [$inst findITerm Y]] + [llength $points] * $refeed_stage_delay + $branch}]
    set error [expr {abs($expected - ($clock_target - $clock_stage / 2.0))}]
    if {$error < $best_error} {
      set best [list $inst $points $expected]
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::warn FLW 73 "no tree net to feed [$head getName]'s branch from; it stays $late ps late"
    continue
  }
  lassign $best driver points expected
  # A feed that leaves the branch further off than it is now is not taken. On
  # the TAIL rule's first top route the best feed for clock_macro0_a's branch,
  # 16.4 ps late, was expected 260.4 ps late and was taken, and u_ch0's clock
  # then came 116.4 ps after the target.
  if {abs($expected - $clock_target) >= $late} {
    utl::warn FLW 90 [format "%s branch stays %.1f ps late: its best feed, from %s, would leave it %.1f ps from the target" \
      [$head getName] $late [$driver getName] [expr {$expected - $clock_target}]]
    continue
  }
  set head_name [$head getName]
  foreach net [list [[$head findITerm A] getNet] [[$driver findITerm Y] getNet]] {
    if {[lsearch -exact $refeed_nets [$net getName]] < 0} {
      lappend refeed_nets [$net getName]
    }
  }
  $next_input disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $head_output
  set feed [[$driver findITerm Y] getNet]
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block $refeed_master ${head_name}_feed$index]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${head_name}_feed${index}_out]
    $feed setSigType CLOCK
    [$repeater findITerm Y] connect $feed
    incr index
  }
  $next_input connect $feed
  incr refeeds
  utl::info FLW 74 [format "%s branch %.1f ps late: fed from %s's net through %d repeaters, expected %.1f ps from the target" \
    $head_name $late [$driver getName] [llength $points] [expr {$expected - $clock_target}]]
}
# Clock pins still over the sizing's 45 ps at SS after the sizing above, whose
# driver's own output is fast, are slow by the wire. After the fifth route's
# fourth ECO, 8 cfg_clk pins of u_ring_node came to 72.6 ps at TT, on two leaves
# whose BUFx24 drivers (12 ps at their outputs) stood at y = 173 um, across the
# top strip from their flops at y = 193 to 198 um. Such a driver moves to the
# middle of its loads, unless that falls on a macro; the clock then reaches it on
# its feed net, and both nets keep no extracted wires. The move happens in the
# functional session, whose legalisation places the driver (eco_repair.tcl leaves
# moved cells free). The rule first took pins over 60 ps at SS: after the fifth
# ECO, u_bank_xbar/row_data_q[385] came to 60.018 ps at TT, its driver
# clock_delay_1_519 sized from BUFx4 to BUFx10 (98.7 ps at SS before) and left
# where it stood, 29 um from that flop, since on the first round's wires the
# sizing had brought it under 60 ps at SS; the last route's wire then gave more.
# Pins over the sizing's own target keep a margin for that re-route.
set clock_moved 0
if {$eco_round >= 2} {
  set slow_drivers [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
      continue
    }
    set slew [get_property $clock_pin slew_max]
    if {$slew <= 45.0} {
      continue
    }
    set driver [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
    if {![dict exists $slow_drivers $driver] || [dict get $slow_drivers $driver] < $slew} {
      dict set slow_drivers $driver $slew
    }
  }
  dict for {driver slew} $slow_drivers {
    if {[$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set output_slew [get_property [get_pins [$driver getName]/Y] slew_max]
    if {$output_slew > $slew / 2.0} {
      continue
    }
    set output [[$driver findITerm Y] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach load [$output getITerms] {
      if {[$load getInst] ne $driver} {
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
      }
    }
    set x [expr {round($sum_x / $loads)}]
    set y [expr {round($sum_y / $loads)}]
    if {[inside_macro $x $y]} {
      utl::info FLW 81 [format "%s: clock pins at %.1f ps, its loads' middle on a macro; not moved" [$driver getName] $slew]
      continue
    }
    lassign [$driver getLocation] old_x old_y
    $driver setLocation $x $y
    dict set ::eco_moved [$driver getName] 1
    foreach net [list [[$driver findITerm A] getNet] $output] {
      if {[lsearch -exact $refeed_nets [$net getName]] < 0} {
        lappend refeed_nets [$net getName]
      }
    }
    utl::info FLW 79 [format "%s: clock pins at %.1f ps, %.1f ps at its output; moved from (%.1f, %.1f) to the middle of its %d loads (%.1f, %.1f)" \
      [$driver getName] $slew $output_slew [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] $loads [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr clock_moved
  }
}

# A driver whose loads' middle is where it stands, but one of whose loads lies far
# from the rest, is not helped by a move. After the fifth ECO, clock_delay_1_519
# (BUFx10, 34.6 ps at its output at SS) drove six crossbar flops within 10 um and
# u_bank_xbar/row_data_q[385] 29 um to the west: 34.6 ps at the six, 66.6 ps at
# SS and 60.018 ps at TT at the far one, its wire's own share about 56 ps at
# either corner, which no larger driver removes. In the second round, the clock
# pins of an unmoved driver that stay over 45 ps at SS and exceed its output's
# slew by half again are slow by their own wire: they go to a copy of the driver,
# of the same cell so that their stage delay stays, placed at their middle and
# fed from the driver's input net. The balance below then treats the copy as a
# leaf of its own. Both old nets keep no extracted wires.
set clock_split 0
if {$eco_round >= 2} {
  dict for {driver slew} $slow_drivers {
    if {[dict exists $::eco_moved [$driver getName]] || [$driver isDoNotTouch]
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set output_slew [get_property [get_pins [$driver getName]/Y] slew_max]
    set far {}
    set loads 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$driver getName]/Y]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr loads
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew > 45.0 && $pin_slew > 1.5 * $output_slew} {
        lappend far [sta::sta_to_db_pin $pin]
      }
    }
    if {[llength $far] == 0 || [llength $far] == $loads} {
      utl::info FLW 83 [format "%s: clock pins at %.1f ps, %.1f ps at its output, %d of its %d loads far; not split" \
        [$driver getName] $slew $output_slew [llength $far] $loads]
      continue
    }
    lassign [loads_middle $far] x y
    if {[inside_macro $x $y]} {
      utl::info FLW 84 [format "%s: its far loads' middle on a macro; not split" [$driver getName]]
      continue
    }
    set feed [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    clock_buffer_for [$driver getName]_split [$driver getMaster] $x $y $feed $far
    foreach net [list $feed $output] {
      if {[lsearch -exact $refeed_nets [$net getName]] < 0} {
        lappend refeed_nets [$net getName]
      }
    }
    utl::info FLW 85 [format "%s: %d of its %d loads over 45 ps at SS (%.1f ps at its output) moved to a copy at their middle (%.1f, %.1f)" \
      [$driver getName] [llength $far] $loads $output_slew [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr clock_split
  }
}

# Every input on a clock net against the electrical slew limit of 320 ps, tree
# buffers' inputs as well as registers' clock pins, which the sizing above and
# the resizer's repairs do not reach. A clock net whose worst input passes
# 160 ps at SS on the extracted wires, half the limit since the route after
# this round may lengthen a changed net, is mended at its driver: a driver
# whose own output slew is over half that input's is too weak and takes the
# clock buffer with the drive for the target; otherwise the wire is too long,
# and the inputs over the target go to a new clock buffer (BUFx12f) halfway
# along the way from the driver to their middle, off the macros, which then
# drives them on half the wire. The nets changed keep no extracted wires.
set clock_slew_target 160.0
set clock_slew_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# The point nearest the middle of the way from one point to another, first along
# y and then x, or first x and then y, that is not on a macro; "" if none is
proc halfway_point {from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set step [ord::microns_to_dbu 2.0]
  for {set offset 0} {$offset <= $length / 2} {incr offset $step} {
    foreach along [list [expr {$length / 2 + $offset}] [expr {$length / 2 - $offset}]] {
      foreach y_first {1 0} {
        set vertical [expr {abs($to_y - $from_y)}]
        set horizontal [expr {abs($to_x - $from_x)}]
        set sign_x [expr {$to_x >= $from_x ? 1 : -1}]
        set sign_y [expr {$to_y >= $from_y ? 1 : -1}]
        if {$y_first} {
          set y [expr {$from_y + $sign_y * min($along, $vertical)}]
          set x [expr {$from_x + $sign_x * max(0, $along - $vertical)}]
        } else {
          set x [expr {$from_x + $sign_x * min($along, $horizontal)}]
          set y [expr {$from_y + $sign_y * max(0, $along - $horizontal)}]
        }
        if {![inside_macro $x $y]} {
          return [list $x $y]
        }
      }
    }
  }
  return ""
}
set clock_slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0 || ![dict exists $extracted_nets [$net getName]]
      || [lsearch -exact $refeed_nets [$net getName]] >= 0} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [[$output getInst] isDoNotTouch] || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    continue
  }
  set slow {}
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [[$output getInst] getName]/Y]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_target} {
      lappend slow [sta::sta_to_db_pin $pin]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {[llength $slow] > 0} {
    lappend clock_slow_nets [list $net [$output getInst] $slow $worst]
  }
}
set clock_slew_sized 0
set clock_slew_repeated 0
foreach entry $clock_slow_nets {
  lassign $entry net driver slow worst
  set output_slew [get_property [get_pins [$driver getName]/Y] slew_max]
  set drive [drive_strength [[$driver getMaster] getName]]
  if {$output_slew > $worst / 2.0 && $drive < [drive_strength [[lindex $clock_buffers end] getName]]} {
    set needed [expr {$drive * $worst / $clock_slew_target}]
    set choice [lindex $clock_buffers end]
    foreach master $clock_buffers {
      if {[drive_strength [$master getName]] >= $needed} {
        set choice $master
        break
      }
    }
    utl::info FLW 92 [format "%s: clock net inputs up to %.1f ps, %.1f ps at its output; %s to %s" \
      [$driver getName] $worst $output_slew [[$driver getMaster] getName] [$choice getName]]
    $driver swapMaster $choice
    incr clock_slew_sized
    continue
  }
  lassign [$driver getLocation] from_x from_y
  set point [halfway_point $from_x $from_y {*}[loads_middle $slow]]
  if {$point eq ""} {
    utl::warn FLW 93 [format "%s: clock net inputs up to %.1f ps, no free point on the way to them" [$driver getName] $worst]
    continue
  }
  set name [$driver getName]_slew_eco$clock_added
  incr clock_added
  clock_buffer_for $name $clock_slew_master {*}$point $net $slow
  lappend refeed_nets [$net getName]
  utl::info FLW 94 [format "%s: %d clock net inputs up to %.1f ps (%.1f ps at its output) moved to %s at (%.1f, %.1f)" \
    [$driver getName] [llength $slow] $worst $output_slew $name [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
  incr clock_slew_repeated
}
utl::info FLW 95 "clock nets over $clock_slew_target ps at an input: $clock_slew_sized drivers sized up, $clock_slew_repeated repeaters added"

# The re-fed branches from their new placement. The net that a head left and the
# net that a chain joins keep no extracted wires: on the fifth route's second ECO
# the spine's old feed net was read with its wire to the destroyed head, and the
# leaves below that net, balanced on it, came 90 to 125 ps early once routed
# (-69.8 ps of setup at SS on the crossbar's read data). Everything is then
# measured again.
if {$refeeds > 0 || $clock_moved > 0 || $clock_split > 0 || $clock_slew_sized > 0 || $clock_slew_repeated > 0} {
  set clock_spef $build_dir/$level/5_3_eco_clock.spef
  spef_without $spef $clock_spef $refeed_nets
  read_clock_parasitics
  measure_clock
  utl::info FLW 76 [format "after feeding again: top flops' mean %.1f ps, partitions' registers' mean %.1f ps, target %.1f ps" \
    $flop_mean $partition_mean $clock_target]
}

# Leaves
set stages_in 0
set stages_out 0
dict for {leaf arrivals} $clock_leaves {
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  lassign [set_stages $leaf [expr {$mean - $clock_target}] [$leaf getName]] change error
  if {$change > 0} {
    incr stages_in $change
  } else {
    incr stages_out [expr {-$change}]
  }
}
utl::info FLW 65 "[dict size $clock_leaves] leaves of the top's flops: $stages_in delay buffers added, $stages_out taken out"

# Memory and partition pins, ahead of the buffer at each pin
foreach entry $clock_macros {
  lassign $entry pin insertion
  set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
  set error [expr {[clock_arrival $pin] + $insertion - $clock_target}]
  lassign [set_stages $pin_buffer $error [$pin_buffer getName]] change expected
  utl::info FLW 67 [format "%s clock: %.1f ps from the target, %+d delay buffers, expected %.1f ps" \
    [[$pin getInst] getName] $error $change $expected]
}
global_connect

# New nets from their placement, the rest from the extracted wires again. The
# shift session reads the same parasitics: the functional session's extraction
# is replaced by what the balance kept of it.
read_clock_parasitics
if {$clock_spef ne $spef} {
  file rename -force $clock_spef $spef
}
set arrivals {}
foreach clock_pin [all_registers -clock clk_core -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
utl::info FLW 68 [format "after the clock balance: top flops %.1f to %.1f ps, mean %.1f" \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach entry $clock_macros {
  lassign $entry pin insertion
  utl::info FLW 69 [format "%s registers at %.1f ps" [[$pin getInst] getName] [expr {[clock_arrival $pin] + $insertion}]]
}
