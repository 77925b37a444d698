# Routing after the ECO's repairs, fill and the final outputs

source [file dirname [info script]]/corners.tcl
read_db $build_dir/$level/5_3_eco_shift.odb
design_settings
set block [ord::get_db_block]
source [file dirname [info script]]/routing_setup.tcl

# The detailed router gave 650,000 markers where it met the kept wires of nets
# without guides, and rerouted every net where they kept their guides. So after
# any change every signal wire goes. The partition is routed again from global
# routing on. The top keeps the guides that the ECO's incremental global routes
# left, since its full global route after a repair undid the repair; a net without
# guides stops the stage.
set changed 0
foreach mode {func shift} {
  set count [open $build_dir/$level/5_3_eco_$mode.changes]
  incr changed [string trim [read $count]]
  close $count
}
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$level eq $partition} {
    pin_access
    global_route {*}$congestion_options \
      -congestion_report_file $build_dir/$level/6_eco_congestion.rpt -verbose
  } else {
    set unguided {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
          && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
      }
    }
    if {[llength $unguided] > 0} {
      utl::error FLW 56 "[llength $unguided] nets without global routes, first [lindex $unguided 0]"
    }
  }
  detailed_route_level $build_dir/$level/6_eco_drc.rpt
}
utl::info FLW 45 "$changed cells added or resized by the ECO"

check_antennas -report_file $build_dir/$level/6_eco_antenna.rpt

# The top's first ECO round ends with its routed database, on whose extracted
# wires the second round repairs again (eco_repair.tcl with ECO_ROUND=2): on the
# fifth route the first round's estimates read +18.3 ps of setup at SS and its
# route -67.5 ps, on the crossbar's read select.
if {[info exists ::env(ECO_ROUTED)]} {
  write_db $::env(ECO_ROUTED)
  exit
}

# Netlist for hand-off and for flat timing, without the fillers
write_verilog $build_dir/$level/6_final.v

# Every row filled, the taps kept. A filler must carry the implant of its
# neighbours, so all three threshold voltages are offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and the DEF go out before extraction, which drops the router's patches
write_db $build_dir/$level/6_final.odb
write_def $build_dir/$level/6_final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$level/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/$level/6_final.spef
}
set ::clock_tree_built 1
read_mode_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "after the ECO, functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
