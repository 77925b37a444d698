# Cell libraries at the slow and fast corners, or at the corners named in CORNERS

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners

# libraries.tcl names the slow files. Each read is repeated for every loaded corner
# with that corner's file, since a session with several corners needs -corner on every read.
proc corner_library {file corner} {
  global partition
  if {[file tail $file] eq "$partition.lib"} {
    return [file dirname $file]/views/${partition}_$corner.lib
  }
  return [string map [list _SS_ [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]] $file]
}

rename read_liberty read_liberty_corner
proc read_liberty {file} {
  foreach corner $::corners {
    read_liberty_corner -corner $corner [corner_library $file $corner]
  }
}
source [file dirname [info script]]/libraries.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

# Constraints of one mode. Findings of check_setup are logged and left to sign-off's
# own check, so that a layout can still be built while they are open.
proc read_mode_constraints {sdc} {
  if {[catch {read_constraints $sdc} message]} {
    utl::warn FLW 40 "constraints read with findings: $message"
  }
}
