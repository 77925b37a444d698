# Repairs on the extracted routed database in one mode. Each mode has a session of
# its own, because a second SDC cannot replace the first one's input delays that
# count from a register's clock pin.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/slew_report.tcl
set mode $::env(MODE)
read_db $::env(ECO_INPUT)
design_settings
set block [ord::get_db_block]

# Parasitics extracted from the routed database, the same for both corners. The
# shift session reads them too, since the functional repairs left wires that
# no longer match their nets.
set spef $build_dir/$level/5_3_eco_func.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_mode_constraints $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

# The partitions' views give nominal delays, and the top's sign-off takes them so,
# with the common clock path credited. Flat, the partitions' cells carry the
# shared derates too, and on the fourth route flat timing read -19.1 ps of hold at
# FF from u_ch2's landing data to the crossbar, where the views gave +3.2. The
# top's ECO repairs with the views derated alike; the lanes, false paths in the
# functional repairs and on dont-touch nets, are left alone.
if {$level ne $partition} {
  source [file dirname [info script]]/partition_clock.tcl
  set partition_views [get_lib_cells */$partition]
  set_timing_derate -cell_delay -early $partition_early_derate $partition_views
  set_timing_derate -cell_delay -late $partition_clock_derate $partition_views
}
puts "$mode mode before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# At the top, every full global route after a repair undid much of it (the
# crossbar's read select went from -22.5 ps after the ECO to -241.0 after its full
# re-route). The top's ECO keeps the global routes of the nets it leaves alone and
# routes only the nets it changes, incrementally; the detailed route then follows
# those guides.
#
# Nets that a repair makes or changes have no extracted wires. Without an estimate
# the resizer takes them as wire load models with no wire, and a buffer of the
# third route's ECO drove 78 um to the next one (446 ps of slew at SS). At the top
# they are estimated from their placement, with a margin on slew for the route's
# detours, and the other nets keep their extracted parasitics, read again after
# the estimate. (Estimates from the incremental global routes stopped the resizer
# with RSZ-0074 on a net that it had changed.)
set design_margins {}
set setup_options {}
if {$level ne $partition} {
  source [file dirname [info script]]/routing_setup.tcl
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set design_margins {-slew_margin 25 -cap_margin 10}
  # A buffer removed by setup repair joins two nets, which the incremental global
  # route did not follow (GRT-0703 on a test of the third route's database).
  set setup_options {-skip_buffer_removal}
}
# The top's detailed route on kept guides came out 9.3 ps slower (SS) than the
# ECO's estimate on the fourth route, where the ECO repaired to a margin of 0. On
# the fifth route, with a margin of 15 ps, the second round's estimates read
# +17.2 ps and its route -15.5 ps (32.7 ps slower; the first round 85.8 ps, with a
# clock stage that its re-route made 85 ps slower): 45 ps at the top, in both rounds.
# The partition's full re-route on a margin of 0 left -0.4 ps at sign-off on the
# rebuild with the scan lock-up latch, and on 5 ps -1.6 ps: 10 ps there.
set eco_setup_margin [expr {$level eq $partition ? 10 : 45}]

# On the third route's extracted wires, repair_design left a BUFx2 behind 46 um
# and six loads at 350 ps of slew (SS), although its own margin asked for 240. The
# drivers of the pins still over the limit are sized up here, within their cell's
# family and threshold voltage, by the ratio of their slew to the target. On the
# fourth route an AO21x2, the family's largest, still drove 50 um to a BUFx10 at
# 485 ps: a driver with no larger size goes to the same size at the next faster
# threshold voltage (RVT to LVT, the flops' and clock buffers'; SLVT is left to
# the resizer), and one that is already there gets a buffer beside it, which
# then drives the wire.
proc drive_strength {name} {
  if {![regexp {x(p?)(\d+)} $name -> fraction digits]} {
    return 0
  }
  expr {$fraction eq "p" ? double("0.$digits") : double($digits)}
}
proc slew_violators {} {
  set drivers [dict create]
  foreach entry [slew_report_entries] {
    lassign $entry pin_name limit slew net
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"
        || [string match eco_pin_net* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 98 "slew violator $pin_name: net [$net getName] is driven by a port, not mended here"
      continue
    }
    if {[[$driver getInst] isDoNotTouch]} {
      continue
    }
    set ratio [expr {$slew / $limit}]
    set inst [$driver getInst]
    # A partition's or macro's output pin is kept by its pin
    set pin_driver [$inst isBlock]
    if {$pin_driver} {
      set inst $driver
    }
    if {![dict exists $drivers $inst] || [lindex [dict get $drivers $inst] 0] < $ratio} {
      dict set drivers $inst [list $ratio $net $pin_driver]
    }
  }
  return $drivers
}
proc faster_threshold {master} {
  if {![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}L]
  expr {$faster eq "NULL" ? "" : $faster}
}
# A BUFx6f at (x, y) between an output pin and its net, named PREFIX_buffer and
# PREFIX_net with the first free index from INDEX on, which it returns. The
# names skip those of an earlier ECO round's buffers. (insert_buffer stopped
# with a segmentation fault in its naming here.)
proc buffer_output {output net prefix index x y} {
  global block
  while {[$block findInst ${prefix}_buffer$index] ne "NULL" || [$block findNet ${prefix}_net$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ${prefix}_buffer$index]
  set short [odb::dbNet_create $block ${prefix}_net$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm Y] connect $net
  return $index
}
proc upsize_slew_drivers {target_share} {
  global block
  set resized 0
  set swapped 0
  set buffered 0
  set name_index 0
  for {set round 0} {$round < 4} {incr round} {
    set drivers [slew_violators]
    if {[dict size $drivers] == 0} {
      break
    }
    set changed 0
    dict for {inst entry} $drivers {
      lassign $entry ratio net pin_driver
      # A partition's or macro's output pin drives the top's wire with its own
      # port cell, which no repair here can size. A buffer goes at the pin, on
      # the strip's edge, and takes the wire; legalisation sets it in the
      # nearest free row. The short net from the pin to that buffer is not
      # buffered again.
      if {$pin_driver} {
        lassign [$inst getAvgXY] found x y
        set name_index [buffer_output $inst $net eco_pin $name_index $x $y]
        utl::info FLW 91 [format "%s/%s: slew %.2f times the target, buffer eco_pin_buffer%d at the pin" \
          [[$inst getInst] getName] [[$inst getMTerm] getName] $ratio $name_index]
        incr buffered
        incr changed
        continue
      }
      set ratio [expr {$ratio / $target_share}]
      set master [$inst getMaster]
      set name [$master getName]
      regexp {^([A-Za-z0-9]+?)x} $name -> family
      set needed [expr {[drive_strength $name] * $ratio}]
      set best ""
      foreach candidate [[$master getLib] getMasters] {
        set candidate_name [$candidate getName]
        if {![regexp "^${family}x\[p0-9\]+f?_" $candidate_name] || [drive_strength $candidate_name] <= [drive_strength $name]} {
          continue
        }
        if {$best eq ""
            || ([drive_strength $candidate_name] >= $needed && ([drive_strength [$best getName]] < $needed || [drive_strength $candidate_name] < [drive_strength [$best getName]]))
            || ([drive_strength [$best getName]] < $needed && [drive_strength $candidate_name] > [drive_strength [$best getName]])} {
          set best $candidate
        }
      }
      if {$best ne ""} {
        $inst swapMaster $best
        incr resized
        incr changed
      } elseif {[set faster [faster_threshold $master]] ne ""} {
        $inst swapMaster $faster
        incr swapped
        incr changed
      } elseif {[string match BUF* [$master getName]] && [$net getITermCount] > 33} {
        # A largest buffer on a wide net: a copy takes the loads east of their
        # median, so that each drives half the wire. A buffer beside it would
        # only drive the same wire more weakly (382 ps on the partition's 94-load
        # window select behind the re-route).
        while {[$block findInst eco_split_buffer$name_index] ne "NULL"
               || [$block findNet eco_split_net$name_index] ne "NULL"} {
          incr name_index
        }
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
          }
        }
        set loads [lsort -integer -index 0 $loads]
        set east [lrange $loads [expr {[llength $loads] / 2}] end]
        set copy [odb::dbInst_create $block $master eco_split_buffer$name_index]
        set copy_net [odb::dbNet_create $block eco_split_net$name_index]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $east {
          set iterm [lindex $load 1]
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
        $copy setPlacementStatus PLACED
        incr buffered
        incr changed
      } else {
        # Largest and fastest already: a buffer beside the driver takes the wire.
        lassign [$inst getLocation] x y
        set name_index [buffer_output [$net getFirstOutput] $net eco_slew $name_index $x $y]
        incr buffered
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 61 "slew drivers: $resized sized up, $swapped to LVT, $buffered buffered"
}

# Functional mode: slew, setup and hold, with scan_en's case analysis lifted for
# the electrical repair as in the earlier stages, and the hand-matched lanes left
# alone. Shift mode: hold only. A chain's first flop can sit late in its clock's
# tree while its scan input is timed from the mean arrival (-9.1 ps at FF in the
# partition), and at the top each receive chain starts about 200 ps down the
# partition's rx_clk tree.
set eco_moved [dict create]
if {$mode eq "func"} {
  if {$level ne $partition} {
    source [file dirname [info script]]/eco_clock.tcl
  }
  set_false_path -to [get_ports {tx_lanes[*]}]
  unset_case_analysis [get_ports scan_en]
  repair_design -verbose {*}$design_margins
  # On the fifth route's second round u_bank_xbar/row_data_q[27]'s D was under
  # the 320 ps on the estimates and 320.4 ps routed: the drivers are sized
  # against 80% of the limit. The design's limit is then set above every
  # Liberty limit, which then stand alone again; the partitions' views give
  # their pins none, and a limit of 320 ps would be new there (five of them,
  # store_rdata and inject_start, at 321 to 463 ps on the fifth route). The
  # partition's rebuild with the scan lock-up latch read 324 ps at SS on nine
  # loads of a 94-load select net in the unpacker's window, so it is sized so
  # too. (Splitting its nets of over 64 loads on placement estimates instead left
  # 354 pins at up to 402 ps behind the re-route.)
  set_max_transition 256 [current_design]
  upsize_slew_drivers 0.75
  set_max_transition 10000 [current_design]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -verbose {*}$setup_options
}
# The partition's 3 ps of hold margin held through its full re-route. The top's
# detailed route on kept guides reads up to 7 ps from the estimate, and the full
# re-route left -3.5 ps (FF) on a 3 ps margin: 6 ps there. On the fifth route
# 6 ps left +1.1 ps at FF in sign-off and -1.4 ps in flat timing (u_ch3's landing
# data to the crossbar): 10 ps at the top.
set eco_hold_margin [expr {$level eq $partition ? 3 : 10}]
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Only new, resized and moved cells move in legalisation
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && ![dict exists $eco_moved $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$level ne $partition} {
  global_route -end_incremental -congestion_report_file $build_dir/$level/5_3_eco_${mode}_congestion.rpt
}

set count [open $build_dir/$level/5_3_eco_$mode.changes w]
puts $count $changed
close $count
utl::info FLW 58 "$changed cells added or resized in $mode mode"
write_db $build_dir/$level/5_3_eco_$mode.odb
