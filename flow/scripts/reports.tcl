# Placed timing at the slow corner in one mode

source [file dirname [info script]]/libraries.tcl
read_db $build_dir/$level/3_place.odb
design_settings
set mode $::env(MODE)
read_constraints $::env([string toupper $mode]_SDC)
estimate_parasitics -placement

set report $build_dir/$level/3_place_$mode.txt
proc heading {text} {
  global report
  set file [open $report a]
  puts $file "\n$text"
  close $file
}

report_tns > $report
report_wns >> $report

# Worst slack by kind of path
heading "register to register"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format slack_only >> $report
heading "from inputs"
report_checks -path_delay max -from [all_inputs] -format slack_only >> $report
heading "to outputs"
report_checks -path_delay max -to [all_outputs] -format slack_only >> $report

heading "worst endpoints"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
heading "worst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
