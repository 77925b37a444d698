# The timer's slew violators, read by name for the ECO steps that mend them
#
# Each line of `report_check_types -max_slew -violators` that reports a
# violation gives a pin or port name, its limit and its slew. The timer prints a
# bus bit of a macro's or partition's pin as store_rdata[1], a plain name that
# get_pins finds as printed; an instance name with brackets of its own may need
# them escaped. The name is tried both ways, as a pin and then as a port. A line
# that does not parse, or a name found neither way, stops the run: a violator
# is never passed over.

proc slew_report_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin] == 1} {
      return [[sta::sta_to_db_pin $pin] getNet]
    }
    set port [get_ports -quiet $candidate]
    if {[llength $port] == 1} {
      return [[sta::sta_to_db_port $port] getNet]
    }
  }
  utl::error FLW 70 "slew violator $name not found as a pin or port"
}

# A list of {name limit slew net}, net being the database net on the violator
proc slew_report_entries {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  slew_report_parse $report
}
proc slew_report_parse {report} {
  set entries {}
  foreach line [split $report \n] {
    if {[string first (VIOLATED) $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)\s*$} $line -> name limit slew]} {
      utl::error FLW 96 "slew violator line not parsed: $line"
    }
    set net [slew_report_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 97 "slew violator $name has no net"
    }
    lappend entries [list $name $limit $slew $net]
  }
  return $entries
}
