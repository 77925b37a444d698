# Threshold-voltage ECO on the final route, one corner and one mode a session
#
# A cell in another threshold voltage has the footprint and pins of its twin,
# so it keeps its wires, and only the GDS changes. The last few picoseconds of
# setup and slew that the full route after the ECO leaves are mended with
# faster cells at SS, and of hold with slower ones at FF. Each session times
# one corner alone, since with both loaded the forwarded clock mixes their
# latencies. Clock cells and the matched lane cells keep their voltage, so
# the trees and the lane window stay as they were, and a register changes
# only to be slowed for hold.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/slew_report.tcl
read_db $build_dir/$level/6_final.odb
design_settings
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(MODE)
set corner $::env(CORNERS)
set sdc $::env([string toupper $mode]_SDC)

set ::clock_tree_built 1
read_mode_constraints $sdc
read_spef $build_dir/$level/6_final.spef
set_propagated_clock [all_clocks]
read_mode_constraints $sdc
set_propagated_clock [all_clocks]

# Targets (ps) a little past sign-off's limits, since its own timer reads the
# same SPEF within a picosecond or two. A cell slowed for hold must have 500 ps
# of setup slack at FF: paths at SS are at most about twice as slow, so over
# 100 ps remain there.
set setup_target 3.0
set hold_target 3.0
set slew_target 310.0
set hold_guard 500.0
set swap_limit 400

# Voltages from slow to fast
set voltages {R L SL}

proc twin {inst step} {
  global voltages db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem voltage]} {
    return NULL
  }
  set index [expr {[lsearch -exact $voltages $voltage] + $step}]
  if {$index < 0 || $index >= [llength $voltages]} {
    return NULL
  }
  return [$db findMaster $stem[lindex $voltages $index]]
}

proc movable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
      return 0
    }
  }
  return 1
}

proc excluded_endpoint {name} {
  expr {[string match *lanes* $name] || [string match *tx_clk* $name]}
}

proc endpoint_slack {pin min_max} {
  set path [lindex [find_timing_paths -to $pin -path_delay $min_max] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Driver cells of a path's data part, from the end back to the start register,
# which joins them for hold only: a slower register there delays every path
# it starts, which the hold guard allows, while a faster one would take hold
# from those paths at FF, which the slow session cannot see.
proc path_cells {path with_start} {
  set cells {}
  set pins [lrange [[$path path] pins] 1 end]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      break
    }
    set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
    if {$inst eq "NULL"} {
      break
    }
    if {[[$inst getMaster] isSequential]} {
      if {$with_start && [get_property $pin direction] eq "output"} {
        lappend cells $inst
      }
      break
    }
    if {[get_property $pin direction] eq "output" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

set log [open $build_dir/$level/6_vt_${corner}_$mode.txt w]
set swaps 0
proc swap {inst master reason} {
  global log swaps
  puts $log "$reason [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
  $inst swapMaster $master
  incr swaps
}

# Mend the worst endpoint with the one swap on its path that gains most, and
# again, until every endpoint meets the target or has no swap left.
proc mend_paths {min_max step target guard} {
  global swaps swap_limit
  set stuck {}
  while {$swaps < $swap_limit} {
    set worst ""
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $target -sort_by_slack] {
      set name [get_full_name [get_property $path endpoint]]
      if {![excluded_endpoint $name] && [lsearch -exact $stuck $name] < 0} {
        set worst $path
        break
      }
    }
    if {$worst eq ""} {
      return
    }
    set endpoint [get_property $worst endpoint]
    set before [get_property $worst slack]
    set best NULL
    set best_gain 0.2
    foreach inst [path_cells $worst [expr {$min_max eq "min"}]] {
      set master [twin $inst $step]
      if {$master eq "NULL" || ![movable $inst]} {
        continue
      }
      if {$guard > 0 && [catch {get_property [get_pins -of_objects [get_cells [$inst getName]] \
                                  -filter "direction == output"] slack_max} slack]} {
        continue
      }
      if {$guard > 0 && $slack < $guard} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      set gain [expr {[endpoint_slack $endpoint $min_max] - $before}]
      if {$min_max eq "min" && [sta::worst_slack -min] < $before} {
        set gain 0
      }
      $inst swapMaster $old
      if {$gain > $best_gain} {
        set best $inst
        set best_gain $gain
      }
    }
    if {$best eq "NULL"} {
      lappend stuck [get_full_name $endpoint]
      continue
    }
    swap $best [twin $best $step] [format "%s %s %.1f" $min_max [get_full_name $endpoint] $before]
  }
}

# Pins over the slew target get a faster driver, unless that costs hold here
proc mend_slew {} {
  global block slew_target hold_target
  set_max_transition $slew_target [current_design]
  set drivers {}
  foreach entry [slew_report_entries] {
    set net [lindex $entry 3]
    if {[$net getFirstOutput] eq "NULL"} {
      puts $::log "slew [lindex $entry 0] on [$net getName], driven by a port, kept"
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  foreach inst $drivers {
    set master [twin $inst 1]
    if {$master eq "NULL" || ![movable $inst]} {
      puts $::log "slew [$inst getName] [[$inst getMaster] getName] kept"
      continue
    }
    set hold_before [sta::worst_slack -min]
    set old [$inst getMaster]
    $inst swapMaster $master
    if {[sta::worst_slack -min] < min($hold_before, $hold_target)} {
      $inst swapMaster $old
      puts $::log "slew [$inst getName] [$old getName] kept for hold"
      continue
    }
    $inst swapMaster $old
    swap $inst $master slew
  }
}

if {$corner eq "slow"} {
  mend_paths max 1 $setup_target 0
  mend_slew
} else {
  mend_slew
  if {$mode eq "func"} {
    mend_paths min -1 $hold_target $hold_guard
  }
}

puts $log [format "after: setup %.1f hold %.1f, %d swaps" [sta::worst_slack -max] [sta::worst_slack -min] $swaps]
close $log
utl::info FLW 86 "$swaps threshold-voltage swaps at $corner, $mode mode"

if {$swaps > 0} {
  set fillers {}
  foreach voltage $voltages {
    lappend fillers FILLER_ASAP7_75t_$voltage FILLERxp5_ASAP7_75t_$voltage
  }
  write_db $build_dir/$level/6_final.odb
  write_def $build_dir/$level/6_final.def
  write_verilog -remove_cells $fillers $build_dir/$level/6_final.v
}
