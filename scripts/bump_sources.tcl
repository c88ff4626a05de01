# ----------------------------------------------------------------------------
# bump_sources.tcl : flip-chip feed points on the top's M9 straps
# ----------------------------------------------------------------------------

# Prints the [power] sources of signoff/dftp_top.toml from a top database
# with its grid (BUMP_ODB). Each rail has a bump on the M9 strap of its own
# net nearest the bump centre, in columns a fifth of the lane pitch apart
# (38.3 um) and rows 40 um apart. The VSS bumps sit half a column east and
# 20 um north of the VDD bumps. A bump's 16 um pad is three feed points 6 um
# apart along the strap.
#
# The columns repeat with the lanes, so that every lane sees the same bumps,
# and the VDD and VSS columns stand a quarter column either side of each
# lane's centre line, from which the grid analysis draws the lane's current.
# On a 40 um grid from the die corner the drop at the lanes grew with their
# centres' distance from a bump column, from 9.1 mV at 3 um to 14.7 mV at
# 17.6 um (run S13).

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set lane_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lane_centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
  }
}
set lane_centres [lsort -real -unique $lane_centres]
if {[llength $lane_centres] < 2} {
  error "fewer than two lane columns"
}
set column_pitch [expr {([lindex $lane_centres 1] - [lindex $lane_centres 0]) / 5}]
set row_pitch    40.0

set vdd_x [expr {[lindex $lane_centres 0] - $column_pitch / 4}]
while {$vdd_x - $column_pitch > 8.0} {
  set vdd_x [expr {$vdd_x - $column_pitch}]
}
set first_bump [list VDD [list $vdd_x 20.0] VSS [list [expr {$vdd_x + $column_pitch / 2}] 40.0]]

foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] == 0} {
    error "no M9 strap on $net"
  }

  lassign [dict get $first_bump $net] x0 y0
  set points {}
  for {set x $x0} {$x < $die_width - 8.0} {set x [expr {$x + $column_pitch}]} {
    set strap [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x) < abs($strap - $x)} {
        set strap $centre
      }
    }
    for {set y $y0} {$y < $die_height - 8.0} {set y [expr {$y + $row_pitch}]} {
      foreach dy {-6.0 0.0 6.0} {
        lappend points [format {["M9", %7.3f, %7.3f]} $strap [expr {$y + $dy}]]
      }
    }
  }

  puts "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 3} {
    puts "  [join [lrange $points $i [expr {$i + 2}]] {, }],"
  }
  puts "\]"
}
