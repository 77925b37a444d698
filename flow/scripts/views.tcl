# Abstract and timing view of the routed partition at one corner

source [file dirname [info script]]/corners.tcl
set corner $::env(CORNERS)

# Views come from the routed database. Those of the tree stage let the top start
# early, with estimated wires.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $build_dir/$level/$source.odb
design_settings
if {$source eq "6_final"} {
  read_spef $build_dir/$level/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The SDC's driving cell would go into every arc of the view, the clock port's
# too, and make hold at the top look 25 ps better than it is.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode_constraints $::env(FUNC_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# The top times tx_clk from clk_core, so the forwarded clock leaves the view as
# an arc to its port, as in the placed view
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] eq "output"} {
      delete_generated_clock $clock
      break
    }
  }
}

file mkdir $build_dir/$level/views
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $build_dir/$level/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level/views/$level.lef
}
