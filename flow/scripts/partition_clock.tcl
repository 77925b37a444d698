# The partition's clk_core insertion, from the clock tree paths of a view
#
# The views give nominal delays, while the top's own arrivals carry the late
# derate of the shared constraints. Flat, the partition's cells take that derate
# too: on the fourth route its registers came 302 ps after its pin on average at
# SS, against the slow view's 253.4 to 302.9. The insertion is therefore derated
# here as well, so that both sides of the balance are alike.

proc shared_derate {side} {
  set sdc [open [file join [file dirname [info script]] .. constraints common.sdc]]
  set text [read $sdc]
  close $sdc
  if {![regexp "\nset_timing_derate -$side (\[0-9.\]+)\n" $text -> derate]} {
    utl::error FLW 71 "no $side derate in the shared constraints"
  }
  return $derate
}
set partition_clock_derate [shared_derate late]
set partition_early_derate [shared_derate early]

proc partition_clock_insertion {view_file} {
  global partition_clock_derate
  set view [open $view_file]
  set view_text [read $view]
  close $view
  set clock_pin_start [string first {pin("clk_core")} $view_text]
  set clock_pin_text [string range $view_text $clock_pin_start [string first {pin(} $view_text [expr {$clock_pin_start + 5}]]]
  if {$clock_pin_start < 0
      || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin_text -> tree_min]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin_text -> tree_max]} {
    utl::error FLW 46 "no clock tree insertion for clk_core in $view_file"
  }
  list [expr {$tree_min * $partition_clock_derate}] [expr {$tree_max * $partition_clock_derate}]
}
