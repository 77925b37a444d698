# Partition strips and memories of the top

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set channel_width 12.0

proc macros_of {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Strips from north to south, 8 um below the north edge and 3 um apart
set strips [macros_of $partition {^u_ch([0-9]+)$}]
set strip_height [ord::dbu_to_microns [[[lindex $strips 0] getMaster] getHeight]]
set y [expr {$height - $north_channel}]
foreach inst $strips {
  set y [expr {$y - $strip_height}]
  place_fixed $inst $edge_inset $y R0
  set y [expr {$y - $strip_channel}]
}
set band_top [expr {$y + $strip_channel}]

# Bank pairs from the west core edge, each pair mirrored so both pin edges face its own channel
set banks [macros_of fakeram_256x128 {u_bank([0-9]+)}]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
if {$core_bottom + $bank_height + 2 * $halo_y > $band_top} {
  utl::error FLW 1 "memory band of [expr {$band_top - $core_bottom}] um is lower than the banks"
}
set x $core_left
foreach {left right} $banks {
  place_fixed $left $x $core_bottom MY
  place_fixed $right [expr {$x + $bank_width + $channel_width}] $core_bottom R0
  set x [expr {$x + 2 * $bank_width + $channel_width + 2 * $halo_x}]
}

# Stores in two stacks at the east core edge, facing each other across a channel
set stores [macros_of fakeram_256x64 {u_store([0-9]+)}]
set store_width [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getHeight]]
set east_stack [expr {$core_right - $store_width}]
set west_stack [expr {$east_stack - $channel_width - $store_width}]
set upper [expr {$core_bottom + $store_height + 2 * $halo_y}]
place_fixed [lindex $stores 0] $west_stack $core_bottom MY
place_fixed [lindex $stores 1] $west_stack $upper MY
place_fixed [lindex $stores 2] $east_stack $core_bottom R0
place_fixed [lindex $stores 3] $east_stack $upper R0
