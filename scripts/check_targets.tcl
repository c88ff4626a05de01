# ----------------------------------------------------------------------------
# check_targets.tcl : utilization, channel, aspect and Vt targets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# The lane outline was sized for 54% of the synthesized cells and the macros.
# The final figure counts logic cells and macros, never taps, fillers or
# decaps, and may lie 2 points below 54% and 6 above, as in the floorplan
# check of the placed lane. Clock tree and hold buffers take most of the 6.
set levels {
  dftp_lane {
    odb          build/dftp_lane/6_final.odb
    utilization  54.0
    below        2.0
    above        6.0
    slvt         35.0
  }
  dftp_top {
    odb          build/dftp_top/6_final.odb
    channel      12.0
    aspect       {1.8 2.3}
    slvt         35.0
    lanes        {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
  }
}

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "dftp_lane"}]
if {![dict exists $levels $level]} {
  puts "check_targets: no targets for level $level"
  exit 1
}
set target [dict get $levels $level]

# An entry of the level can be replaced from the environment, for example
# CHECK_ODB=build/dftp_lane/4_placed.odb or CHECK_SLVT=5.
foreach {variable key} {
  CHECK_ODB         odb
  CHECK_UTILIZATION utilization
  CHECK_CHANNEL     channel
  CHECK_ASPECT      aspect
  CHECK_SLVT        slvt
} {
  if {[info exists ::env($variable)] && [dict exists $target $key]} {
    dict set target $key $::env($variable)
  }
}

set failures 0
proc result {ok what} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[catch {read_db [dict get $target odb]} message]} {
  puts "check_targets $level: cannot read [dict get $target odb] ($message)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_targets: [dict get $target odb] holds no block"
  exit 1
}
puts "check_targets $level: [dict get $target odb]"
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

# Cell census
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set flavours   {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP -
    ENDCAP* {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr flavours SLVT }
    {_ASAP7_75t_L$}  { dict incr flavours LVT }
    {_ASAP7_75t_R$}  { dict incr flavours RVT }
    default          { dict incr flavours other }
  }
}
if {$cells == 0} {
  puts "check_targets: [dict get $target odb] holds no standard cell"
  exit 1
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

if {[dict exists $target utilization]} {
  set core_width  [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  set core_area   [expr {$core_width * $core_height}]
  set goal        [dict get $target utilization]
  set low         [expr {$goal - [dict get $target below]}]
  set high        [expr {$goal + [dict get $target above]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.3f x %.3f um), target %.1f%% within %.1f to %.1f" \
      $utilization $cell_area $macro_area $core_width $core_height $goal $low $high]
  puts [format "     taps add %.1f points, %.1f%% with taps" \
    [expr {100.0 * $tap_area / $core_area}] [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

  # Outline at the target for these cells, in the drawn core's proportions,
  # rounded up to whole rows and sites as the floorplan rounds it
  set row_height  0.27
  set site_width  0.054
  set needed      [expr {($cell_area + $macro_area) / ($goal / 100.0)}]
  set height      [expr {ceil(sqrt($needed * $core_height / $core_width) / $row_height) * $row_height}]
  set width       [expr {ceil($needed / $height / $site_width) * $site_width}]
  puts [format "     outline at %.0f%% for these cells %.3f x %.3f um, drawn %.3f x %.3f um" \
    $goal $width $height $core_width $core_height]
}

# ----------------------------------------------------------------------------
# Top outline and channels
# ----------------------------------------------------------------------------

if {[dict exists $target aspect]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $target aspect] low high
  result [expr {$aspect >= $low && $aspect <= $high}] \
    [format "aspect ratio %.2f (die %.3f x %.3f um), target %.1f to %.1f" \
      $aspect [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $low $high]
}

# Lanes whose heights overlap stand in one row, and the channels are the gaps
# between neighbours in a row. The spine between the rows holds the crossbar
# and is no plain channel.
if {[dict exists $target lanes]} {
  set boxes {}
  foreach name [dict get $target lanes] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      result 0 "lane $name is missing"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows {}
  foreach box [lsort -integer -index 2 $boxes] {
    set last [expr {[llength $rows] - 1}]
    if {$last >= 0 && [lindex $box 2] < [lindex $rows $last 0]} {
      lset rows $last 0 [expr {max([lindex $rows $last 0], [lindex $box 4])}]
      lset rows $last 1 end+1 $box
    } else {
      lappend rows [list [lindex $box 4] [list $box]]
    }
  }

  set channels 0
  foreach row $rows {
    set members [lsort -integer -index 1 [lindex $row 1]]
    for {set i 1} {$i < [llength $members]} {incr i} {
      set west [lindex $members $i-1]
      set east [lindex $members $i]
      set gap  [expr {double([lindex $east 1] - [lindex $west 3]) / $dbu}]
      result [expr {$gap > 0.0 && $gap <= [dict get $target channel]}] \
        [format "channel %s to %s %.3f um, limit %.1f" [lindex $west 0] [lindex $east 0] $gap [dict get $target channel]]
      incr channels
    }
  }
  set expected [expr {[llength [dict get $target lanes]] - [llength $rows]}]
  result [expr {[llength $boxes] == [llength [dict get $target lanes]] && $channels == $expected && $channels > 0}] \
    "[llength $boxes] lanes in [llength $rows] rows, $channels channels"
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# The share is of logic cells, clock tree and tie cells included. Taps,
# fillers and decaps hold no logic and would dilute it, so they do not count,
# and neither do macros.
set slvt [expr {100.0 * [dict get $flavours SLVT] / $cells}]
result [expr {$slvt <= [dict get $target slvt] && [dict get $flavours other] == 0}] \
  [format "SLVT %.1f%% of %d cells (LVT %.1f%%, RVT %.1f%%, other %d), limit %.1f%%" \
    $slvt $cells \
    [expr {100.0 * [dict get $flavours LVT] / $cells}] \
    [expr {100.0 * [dict get $flavours RVT] / $cells}] \
    [dict get $flavours other] [dict get $target slvt]]

puts [expr {$failures ? "check_targets $level: $failures failed" : "check_targets $level: all passed"}]
exit [expr {$failures ? 1 : 0}]
