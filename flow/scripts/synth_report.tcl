# Cell counts of the synthesized netlist, and the areas that size the floorplan

source [file dirname [info script]]/libraries.tcl
read_technology

if {$level ne $partition} {
  read_verilog $build_dir/$partition/1_synth.v
}
read_verilog $build_dir/$level/1_synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Own cells by unit and threshold voltage
set cells 0
set flops 0
set cell_area 0.0
set scan_area 0.0
set macros 0
set macro_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
set unit_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$level ne $partition && [regexp {^u_ch[0-9]+/} $name]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cells
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
  dict incr vt_count $vt

  # Scan twins have the same drive and threshold
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_.*)$} $master_name -> edge drive suffix]} {
    incr flops
    set twin [[ord::get_db] findMaster SDF${edge}${drive}${suffix}]
    set area [master_area $twin]
  }
  set scan_area [expr {$scan_area + $area}]

  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(own logic)"}]
  dict incr unit_count $unit
}

set report [open $build_dir/$level/1_synth_cells.txt w]
puts $report "Synthesized netlist of $level"
puts $report ""
puts $report [format "%-28s %10d" "cells" $cells]
puts $report [format "%-28s %10d" "flops" $flops]
puts $report [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "with scan flops (um2)" $scan_area]
puts $report [format "%-28s %10d" "macros" $macros]
puts $report [format "%-28s %10.1f" "macro area (um2)" $macro_area]
puts $report ""
foreach vt {L R SL} {
  set count [dict get $vt_count $vt]
  puts $report [format "%-28s %10d %6.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report ""
puts $report "Cells by unit"
foreach unit [lsort [dict keys $unit_count]] {
  puts $report [format "  %-26s %10d" $unit [dict get $unit_count $unit]]
}
close $report

set areas [open $build_dir/$level/1_synth_area.tcl w]
puts $areas "dict set synth_area $level cell_area $cell_area"
puts $areas "dict set synth_area $level scan_area $scan_area"
puts $areas "dict set synth_area $level macro_area $macro_area"
close $areas
