# ----------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair at SS and FF
# ----------------------------------------------------------------------------

set top_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_place_dp
read_constraints
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is the M1 figure. The trees are routed
# on M4 to M7, so they are built for M5.
set_wire_rc -clock -layer M5

# The lanes' clk pins and the clock gates are sinks of the macro tree. The
# lanes' Liberty gives their own insertion delay, which the builder adds to
# the pin arrival when it balances the lanes against the top's registers.
# Register leaves keep the builder's own clustering, because clusters of 24
# within 40 um left 1,068 clock pins above 50 ps at SS, against 53. Macro
# clusters are held to 20 um. In trials on T12's placement that left at most
# two lanes on one leaf (three before), took the flops' mean latency at SS
# from 694 to 641 ps, and the worst hold into and out of the lanes at FF from
# -16.8 and -32.6 ps to +5.4 and -13.4 ps before repair.
clock_tree_synthesis \
  -root_buf  BUFx12_ASAP7_75t_SL \
  -buf_list  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -macro_clustering_size 10 \
  -macro_clustering_max_diameter 20 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Drivers beside slow clock pins
# ----------------------------------------------------------------------------

# The macro tree leaves some lanes and clock gates up to 100 um from their
# leaf, two lanes to a leaf, and their clock pins then see up to 235 ps of
# slew at SS (run T14). Each such lane or clock gate gets a buffer of its own
# beside its pin, on the same net, which moved the lanes' arrival by less
# than 4 ps and took their slew from 202 to 25 ps. A register's slow pin is
# first mended by the largest clock buffer at its leaf.
read_built_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set slew_limit      60.0
set sink_masters    {lane BUFx12_ASAP7_75t_SL gate BUFx4_ASAP7_75t_SL}
set leaf_master     BUFx12_ASAP7_75t_SL
set register_master BUFx4_ASAP7_75t_SL

proc slow_clock_pins {limit} {
  set slow_pins {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins u_lane*/clk]] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $limit} {
      lappend slow_pins [get_full_name $pin]
    }
  }
  return $slow_pins
}

proc find_iterm {block name} {
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $name]
  }
  if {$iterm eq "NULL"} {
    error "no database pin for $name"
  }
  return $iterm
}

# A buffer of its own beside a sink pin, on the pin's clock net
proc add_sink_buffer {block master iterm index} {
  set inst [$iterm getInst]
  set net  [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sink_$index]
  set sink_net [odb::dbNet_create $block clknet_sink_$index]
  $sink_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sink_net
  $iterm connect $sink_net
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $y + 2 * $dbu : $y - 2 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set slow_pins [slow_clock_pins $slew_limit]
puts "clock pins above $slew_limit ps: [llength $slow_pins]"

set index 0
set resized 0
foreach name $slow_pins {
  set iterm  [find_iterm $block $name]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    set kind [expr {[$master isBlock] ? "lane" : "gate"}]
    add_sink_buffer $block [dict get $sink_masters $kind] $iterm $index
    incr index
  } else {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match BUFx* [[$leaf getMaster] getName]] && [[$leaf getMaster] getName] ne $leaf_master} {
      $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
      incr resized
    }
  }
}
puts "clock sink buffers: $index, leaf buffers resized: $resized"
estimate_parasitics -placement

# Registers still slow after their leaf was resized stand far from it, or
# hang on a delay buffer or a gated clock, so they get a buffer of their own
# as well (run T19a: 78 such pins after the resize).
set slow_pins [slow_clock_pins $slew_limit]
foreach name $slow_pins {
  add_sink_buffer $block $register_master [find_iterm $block $name] $index
  incr index
}
puts "register sink buffers: [llength $slow_pins]"

detailed_placement
estimate_parasitics -placement
puts "clock pins above $slew_limit ps after the drivers: [llength [slow_clock_pins $slew_limit]]"

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

report_clock_skew -digits 1

repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build/reports
file mkdir $reports

proc report_to {file body} {
  sta::redirect_file_begin $file
  uplevel 1 $body
  sta::redirect_file_end
}

# Skew with the lanes' own insertion delay counted in, so that the lane
# pins compare with the top's port registers
report_to $reports/4_clock.rpt {
  foreach corner {ss ff} {
    puts "==== $corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -scenes $corner -include_internal_latency -digits 1
  }
}

report_to $reports/4_cts_slack.rpt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  foreach corner {ss ff} {
    puts "==== $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
}

report_to $reports/4_cts_lanes.rpt {
  puts "==== into the lanes, setup at ss"
  report_checks -path_delay max -scenes ss -to [get_pins u_lane*/*] -group_path_count 5 \
    -format full_clock_expanded -digits 1
  puts "==== from the lanes, setup at ss"
  report_checks -path_delay max -scenes ss -from [get_pins u_lane*/*] -group_path_count 5 \
    -format full_clock_expanded -digits 1
  puts "==== into the lanes, hold at ff"
  report_checks -path_delay min -scenes ff -to [get_pins u_lane*/*] -group_path_count 5 \
    -format full_clock_expanded -digits 1
  puts "==== from the lanes, hold at ff"
  report_checks -path_delay min -scenes ff -from [get_pins u_lane*/*] -group_path_count 5 \
    -format full_clock_expanded -digits 1
}

report_to $reports/4_cts_paths.rpt {
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1
}
report_design_area
