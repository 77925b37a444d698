# Global routing, and repair on its parasitics with both corners loaded

source [file dirname [info script]]/corners.tcl
read_db $build_dir/$level/4_cts.odb
design_settings
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/routing_setup.tcl

pin_access
global_route {*}$congestion_options \
  -congestion_report_file $build_dir/$level/5_1_grt_congestion.rpt -verbose

# Timing before repair
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# The lanes, matched by hand and judged one corner at a time, are left out of
# repair. With both corners loaded the forwarded clocks mix their latencies, so
# the repair would chase misses on the lanes that one corner alone does not show.
set_false_path -to [get_ports {tx_lanes[*]}]

# Repaired cells are legalised and their nets routed again. In the partition this
# is incremental, after the electrical repair and again after setup and hold. At
# the top the incremental global route after
# the electrical repair ran for over 50 minutes on the congested crossbar without
# finishing, so the top is routed again once, in full, after all repairs.
proc route_repairs {report} {
  global level partition congestion_options
  if {$level eq $partition} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
  } else {
    detailed_placement
    global_route {*}$congestion_options -congestion_report_file $report
  }
}

# Slew and capacitance first. scan_en's case analysis is lifted for it, because
# every flop's SE hangs on it and the resizer passes over nets held by case analysis.
# At the top, the write data and read data cross the bank band on nets of 80 to
# 100 um, which came out of the route up to 446 ps at SS after repair here had
# left them under 320 ps on its own estimates; the top repairs to 25% under the limit.
set design_margins [expr {$level eq $partition ? {} : {-slew_margin 25 -cap_margin 10}}]
unset_case_analysis [get_ports scan_en]
repair_design -verbose {*}$design_margins
set_case_analysis 0 [get_ports scan_en]
if {$level eq $partition} {
  route_repairs $build_dir/$level/5_1_grt_congestion_design.rpt
  estimate_parasitics -global_routing
}

# Then setup and hold. In the partition the hold margin covers the ECO stage's
# extracted parasitics and the few picoseconds that flat timing reads worse inside
# a partition. At the top, 15 ps kept hold repair going for over an hour on 2,164
# endpoints (over 1,000 buffers, worst slack creeping from +8.6 ps), and the ECO
# stage repairs hold again on extracted parasitics in each mode, so 5 ps serves.
set hold_margin [expr {$level eq $partition ? 15 : 5}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
route_repairs $build_dir/$level/5_1_grt_congestion_timing.rpt
check_placement -verbose
global_connect

# Timing after repair
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build_dir/$level/5_1_grt.odb
