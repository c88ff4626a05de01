# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, lane placement and rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_physical_views
read_verilog $build/synth.v
link_design dftp_top

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set lane  [[ord::get_db] findMaster dftp_lane]
set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# Placement snaps each lane by up to one M5 pitch, so the channels are drawn
# half a micron under their limit of 12 um. The core stands four rows inside
# the die, because rails on the die edge lose their vias.
set channel 11.5
set strip   10.0
set spine   48.0
set margin  1.08
set row     0.27

set die_width  [expr {2 * $strip + 4 * $lane_width + 3 * $channel}]
set die_width  [expr {0.054 * ceil($die_width / 0.054)}]
set die_height [expr {2 * $margin + $row * ceil((2 * $lane_height + $spine) / $row)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Lanes 0 to 3 stand in the lower row and 4 to 7 in the upper row, west to
# east. The upper row is mirrored about the x axis, so that both rows face
# the spine with their north edges.
set lower_y [expr {$margin + 0.064}]
set upper_y [expr {$die_height - $margin - $lane_height - 0.064}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$strip + $column * ($lane_width + $channel)}]
  place_macro -macro_name u_lane$column -location [list $x $lower_y] -orientation R0
  place_macro -macro_name u_lane[expr {$column + 4}] -location [list $x $upper_y] -orientation MX
}

# Snapping to the tracks must leave every lane inside the core and every
# channel within its limit.
set core [$block getCoreArea]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -unique -integer -index 0 $edges]
for {set column 1} {$column < 4} {incr column} {
  set gap [ord::dbu_to_microns [expr {[lindex $edges $column 0] - [lindex $edges $column-1 1]}]]
  puts "channel $column: $gap um"
  if {$gap > 12.0} {
    error "channel $column is $gap um wide"
  }
}

# ----------------------------------------------------------------------------
# Rows, end caps and taps
# ----------------------------------------------------------------------------

# Standard cells stand in the spine alone. The lanes block M1 to M6, so a
# cell in a channel or an edge strip beside a lane row can reach a cell in the
# next channel only by a detour through the spine, and the global router did
# not find that detour for 42 such nets (13,279 overflows). The rows beside
# the lane rows are removed, and the channels and strips there carry wires.
# The spine's straps stop at the lanes' 1.0 um grid halo, so the rails of the
# four rows next to each lane row had no via to a strap, and one VSS rail
# above u_lane1 dropped 14.7 mV over 100 um (run S13). Those rows go as well.
set rail_clearance [ord::microns_to_dbu 1.25]
set spine_low  [expr {[[[$block findInst u_lane0] getBBox] yMax] + $rail_clearance}]
set spine_high [expr {[[[$block findInst u_lane4] getBBox] yMin] - $rail_clearance}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed beside the lane rows: $removed, left in the spine: [llength [$block getRows]]"

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

report_design_area
save_stage 2_1_floorplan
