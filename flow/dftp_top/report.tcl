# ----------------------------------------------------------------------------
# report.tcl : placed timing at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_place_dp
read_constraints
set_parasitics
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

proc report_to {file body} {
  sta::redirect_file_begin $file
  uplevel 1 $body
  sta::redirect_file_end
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_to $reports/placed_timing.rpt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}

# Worst path of each interface, so that a floorplan fault shows by name
report_to $reports/placed_interfaces.rpt {
  foreach {label pattern} {
    "to lane inputs"    u_lane*/*
    "stream inputs"     sym_*
    "grid outputs"      grid_*
  } {
    puts "==== $label"
    if {[string match u_lane* $pattern]} {
      report_checks -path_delay max -to [get_pins $pattern] -format end -digits 1
    } elseif {[string match grid_* $pattern]} {
      report_checks -path_delay max -to [get_ports $pattern] -format end -digits 1
    } else {
      report_checks -path_delay max -from [get_ports $pattern] -format end -digits 1
    }
  }
  puts "==== from lane outputs"
  report_checks -path_delay max -from [get_pins u_lane*/*] -format end -digits 1
}

report_to $reports/placed_checks.rpt {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
}

# ----------------------------------------------------------------------------
# Area and Vt mix
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set flavors {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
}

report_to $reports/placed_area.rpt {
  report_design_area
  puts "logic cells: $cells"
  dict for {flavor count} $flavors {
    puts [format "%-3s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
  }
}

puts "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "worst hold slack  [sta::format_time [sta::worst_slack_cmd min] 1] ps"
