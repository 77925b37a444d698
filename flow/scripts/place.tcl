# Global placement, repair and legalization

source [file dirname [info script]]/libraries.tcl
read_db $build_dir/$level/2_scan.odb
design_settings
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]

# Port buffers, then timing-driven placement
buffer_ports -inputs -outputs

# The ring's outputs at the top leave the strips' east pins for the die edge, 4 um
# away. Left to the placer, their port buffers sat up to 9 um off the lanes' line
# and cost the lanes 47 ps at the top's pins. Each lane and forwarded clock gets
# the same buffer, set beside its strip's pins before placement: the rows of the
# east gap nearest the pins, a few buffers to a row, so that every lane and its
# tx_clk see the same cell, load and wire. The buffers stay FIRM and their nets
# are kept out of every later repair, which would buffer tx_clk again.
if {$level eq $top} {
  set ring_outputs [lmap bterm [$block getBTerms] {
    expr {[regexp {^tx_(lanes|clk)\[} [$bterm getName]] ? $bterm : [continue]}
  }]
  set ring_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set per_row 4
  set strips [dict create]
  foreach bterm $ring_outputs {
    set port_net [$bterm getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set strip_pin [[[$buffer findITerm A] getNet] getFirstOutput]
    if {![string match BUF* [[$buffer getMaster] getName]] || $strip_pin eq "NULL"
        || [[[$strip_pin getInst] getMaster] getName] ne $partition} {
      utl::error FLW 54 "ring output [$bterm getName] has no port buffer fed by a strip"
    }
    $buffer swapMaster $ring_master
    lassign [$strip_pin getAvgXY] found pin_x pin_y
    dict lappend strips [[$strip_pin getInst] getName] [list $pin_y $buffer]
  }

  # Free stretch of a row between the strip's east edge and the row's end cap
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      lappend fixed_boxes [$inst getBBox]
    }
  }
  proc gap_span {row strip_east fixed_boxes} {
    set box [$row getBBox]
    set low [expr {max([$box xMin], $strip_east)}]
    set high [$box xMax]
    foreach inst_box $fixed_boxes {
      if {[$inst_box yMin] >= [$box yMax] || [$inst_box yMax] <= [$box yMin]
          || [$inst_box xMax] <= $low || [$inst_box xMin] >= $high} {
        continue
      }
      if {[$inst_box xMin] - $low < $high - [$inst_box xMax]} {
        set low [$inst_box xMax]
      } else {
        set high [$inst_box xMin]
      }
    }
    list $low $high
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set buffer_width [$ring_master getWidth]
  set worst_offset 0
  dict for {strip_name pins} $strips {
    set strip_box [[$block findInst $strip_name] getBBox]
    set strip_east [$strip_box xMax]
    set pins [lsort -real -index 0 $pins]
    set pin_ys [lmap pin $pins {lindex $pin 0}]
    set middle [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2.0}]
    set needed [expr {([llength $pins] + $per_row - 1) / $per_row}]

    # Rows of the gap beside the strip, nearest the pins' middle first, then in y order
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= $strip_east || [$box yMin] < [$strip_box yMin] || [$box yMax] > [$strip_box yMax]} {
        continue
      }
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle)}] $row]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$needed - 1}]]
    if {[llength $rows] < $needed} {
      utl::error FLW 59 "$strip_name: [llength $rows] rows in the east gap for $needed rows of ring buffers"
    }
    set rows [lsort -integer -index 0 [lmap entry $rows {
      list [[[lindex $entry 1] getBBox] yMin] [lindex $entry 1]
    }]]

    set index 0
    foreach entry $rows {
      set row [lindex $entry 1]
      lassign [gap_span $row $strip_east $fixed_boxes] low high
      set low [expr {(($low + $site_width - 1) / $site_width) * $site_width}]
      set step [expr {(($high - $low) / $per_row / $site_width) * $site_width}]
      if {$step < $buffer_width} {
        utl::error FLW 60 "[$row getName]: [expr {$high - $low}] nm free for $per_row ring buffers"
      }
      set row_y [[$row getBBox] yMin]
      for {set column 0} {$column < $per_row && $index < [llength $pins]} {incr column; incr index} {
        lassign [lindex $pins $index] pin_y buffer
        $buffer setOrient [$row getOrient]
        $buffer setLocation [expr {$low + $column * $step}] $row_y
        $buffer setPlacementStatus FIRM
        set offset [expr {abs($row_y + [[$row getSite] getHeight] / 2.0 - $pin_y) / 1000.0}]
        set worst_offset [expr {max($worst_offset, $offset)}]
      }
    }
  }
  global_connect
  foreach bterm $ring_outputs {
    set port_net [$bterm getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
  }
  utl::info FLW 53 [format "%d ring output port buffers beside their strips' pins, up to %.2f um off in y" \
    [llength $ring_outputs] $worst_offset]
}

set density [expr {min(0.95, [gpl::get_global_placement_uniform_density] + 0.1)}]
global_placement -timing_driven -density $density
estimate_parasitics -placement

# Electrical repair and setup repair, as far as placement allows
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Every supply pin on its net, and both grids whole
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$iterm getName]
    }
  }
}
if {[llength $floating] > 0} {
  utl::error FLW 30 "[llength $floating] supply pins unconnected, first [lindex $floating 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    utl::error FLW 31 "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 32 "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 33 "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 34 "macro $name overlaps [$other getName]"
    }
  }
}

report_design_area
write_db $build_dir/$level/3_place.odb

# Timing view of the placed partition for the top. Outputs tied in the netlist
# have no arc in the view, so their values go alongside for the top to hold.
# A forwarded clock on an output port turns the view's clock-to-port arcs into
# arcs from that port itself, so the view is written without it and the top
# times tx_clk from clk_core.
if {$level eq $partition} {
  set constants [open $build_dir/$level/$level.constants.tcl w]
  foreach port [all_outputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      puts $constants "dict set partition_constants [list [get_full_name $port]] $value"
    }
  }
  close $constants

  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source direction] eq "output"} {
        delete_generated_clock $clock
        break
      }
    }
  }
  write_timing_model $build_dir/$level/$level.lib.full

  # Without a tree, the view's clock tree paths are the delay of one unbuffered net to
  # every flop, about 2 ns. They are left out, so the top sees ideal clock pins as the
  # partition itself does until clock tree synthesis.
  set source [open $build_dir/$level/$level.lib.full]
  set view [open $build_dir/$level/$level.lib w]
  set group {}
  while {[gets $source line] >= 0} {
    if {[llength $group] == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
      puts $view $line
      continue
    }
    lappend group $line
    set text [join $group \n]
    if {[regexp -all {\{} $text] == [regexp -all {\}} $text]} {
      if {![string match *clock_tree_path* $text]} {
        puts $view $text
      }
      set group {}
    }
  }
  close $source
  close $view
  file delete $build_dir/$level/$level.lib.full
}
