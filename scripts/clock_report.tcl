# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of a level's clock tree
# ----------------------------------------------------------------------------

# CLOCK_LEVEL=dftp_lane|dftp_top CLOCK_ODB=FILE [CLOCK_SPEF=FILE] [CLOCK_CORNER=SS]
#   openroad -exit -no_init scripts/clock_report.tcl
# Prints the clock arrival at every flop, macro and lane clock pin at one
# corner, with estimated wires or the SPEF given. Exits 1 when the database
# cannot be read or the clock reaches no flop.

set project  [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(CLOCK_LEVEL)
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "dftp_top"} {
  set views [expr {[info exists ::env(CLOCK_LANE_VIEWS)] ? $::env(CLOCK_LANE_VIEWS) : "$project/build/dftp_lane/views"}]
  read_liberty $views/dftp_lane_[string tolower $corner].lib
}

if {![file exists $::env(CLOCK_ODB)]} {
  puts "clock_report: no database $::env(CLOCK_ODB)"
  exit 1
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $project/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals by kind of sink
# ----------------------------------------------------------------------------

# Flops are the tree's sinks. Clock gates are timed as gating checks, and
# macros and lanes are listed apart, because their own insertion lies beyond
# the pin.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
  dict set sink_pins [get_full_name $cell]/clk [get_pins [get_full_name $cell]/clk]
}
foreach cell [get_cells -quiet -filter "ref_name == dftp_lane"] {
  dict set sink_pins [get_full_name $cell]/clk [get_pins [get_full_name $cell]/clk]
}

set arrivals {}
dict for {name pin} $sink_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  set late   [get_property $pin arrival_max_rise]
  set early  [get_property $pin arrival_min_rise]
  if {![llength $clocks] || $late eq "" || $early eq ""} {
    continue
  }
  if {[string match fakeram* $master]} {
    set kind macro
  } elseif {$master eq "dftp_lane"} {
    set kind lane
  } else {
    set kind flop
  }
  dict lappend arrivals "[get_full_name [lindex $clocks 0]] $kind" [list $name $early $late]
}

# Port registers: flops whose D pin an input port reaches, or whose output
# reaches an output port, through buffers and inverters alone. Port budgets
# count from the mean arrival of all flops, so these are listed again.
proc port_flops {net direction depth} {
  set found {}
  if {$depth > 6} {
    return $found
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    set pin_direction [get_property $pin direction]
    if {$direction eq "forward" && $pin_direction ne "input"} {
      continue
    }
    if {$direction eq "backward" && $pin_direction ne "output"} {
      continue
    }
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend found [get_full_name $cell]
    } elseif {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      set next [get_pins -of_objects $cell -filter [expr {$direction eq "forward" ? "direction == output" : "direction == input"}]]
      lappend found {*}[port_flops [get_nets -of_objects $next] $direction [expr {$depth + 1}]]
    }
  }
  return $found
}

set port_cells {}
foreach port [get_ports -quiet -filter "direction == input"] {
  if {[regexp {^(clk|reg_clk|rst_n|rst_reg_n|scan_en|scan_mode|scan_in.*)$} [get_full_name $port]]} {
    continue
  }
  foreach cell [port_flops [get_nets -quiet [get_full_name $port]] forward 0] {
    dict set port_cells $cell 1
  }
}
foreach port [get_ports -quiet -filter "direction == output"] {
  if {[regexp {^scan_out} [get_full_name $port]]} {
    continue
  }
  foreach cell [port_flops [get_nets -quiet [get_full_name $port]] backward 0] {
    dict set port_cells $cell 1
  }
}
foreach sink [dict get $arrivals "clk flop"] {
  set cell [file dirname [lindex $sink 0]]
  if {[dict exists $port_cells $cell]} {
    dict lappend arrivals "clk port" $sink
  }
}

set failures 0
puts [format "%-8s %-6s %6s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
dict for {key sinks} $arrivals {
  lassign $key clock kind
  set lates  [lmap sink $sinks {lindex $sink 2}]
  set earlys [lmap sink $sinks {lindex $sink 1}]
  set low    [tcl::mathfunc::min {*}$earlys]
  set high   [tcl::mathfunc::max {*}$lates]
  set mean   [expr {([tcl::mathop::+ {*}$earlys] + [tcl::mathop::+ {*}$lates]) / (2.0 * [llength $sinks])}]
  puts [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $sinks] $low $mean $high [expr {$high - $low}]]
  if {$kind ni {flop port}} {
    foreach sink [lsort -real -index 2 $sinks] {
      puts [format "    %-60s %7.1f %7.1f" {*}$sink]
    }
  }
}
if {![dict exists $arrivals "clk flop"]} {
  puts "clock_report: clk reaches no flop"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
