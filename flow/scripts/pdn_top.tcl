# Top-level grid: M7 straps, the strips' and memories' connections

# M7 over the whole die. The default V6 arrays break the via spacing rule, hence the cut pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# One more pair, VSS and VDD either side of the middle of the strips' M6 pins. The IR
# check draws a strip's whole current at that point, and the 2.7 um of M6 pin from there
# to the nearest strap of the pattern above gave 2.98% of drop. pdngen wants a pitch
# even for a single pair.
set strip [lindex [macros_of $partition {^u_ch([0-9]+)$}] 0]
set pins [[$strip findITerm VDD] getBBox]
set pins_middle [ord::dbu_to_microns [expr {([$pins xMin] + [$pins xMax]) / 2}]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$pins_middle - (0.544 + 0.096) / 2 - $core_left}]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Strips join the M7 straps on their M6 pins. The core grid stops at the strips'
# grid, halo included. With the placement halo of 1 um, the M5 stubs in the 3 um
# channels between the strips ended short of the channel's lowest VDD rail, which was
# then fed only from the die edges (13.3% of drop at the middle of the die). Half of
# that halo lets the stubs cross every rail of the channel's rows.
set strip_grid_halo_y [expr {$halo_y / 2}]
define_pdn_grid -name strips -macro -cells $partition \
  -halo [list $halo_x $strip_grid_halo_y $halo_x $strip_grid_halo_y]
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch {0.08 0.08}

# Memories have M4 supply stripes. With the placement halo of 1 um in y as the
# grid's halo, the core grid's M5 straps stopped 1.0 um above the banks, short of
# the first row's VDD rail 1.05 um above them, which no strap then reached across
# a bank pair and its narrow channel (41 um): 2.64% of drop on the fourth route,
# at cells in that row above banks 5 and 6. A halo of 0.375 um in y ends the
# straps between two rails (rails every 0.27 um from the core's lower edge, the
# memories' upper edges 0.03 um above one), so that each rail above a memory is
# crossed in full, with room for the via's enclosure.
set memory_grid_halo_y 0.375
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $halo_x $memory_grid_halo_y $halo_x $memory_grid_halo_y]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.08 0.08}
