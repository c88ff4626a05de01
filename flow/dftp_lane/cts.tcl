# ----------------------------------------------------------------------------
# cts.tcl : lane clock tree, then setup and hold repair at SS and FF
# ----------------------------------------------------------------------------

set lane_corners {SS FF}
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
source $::env(LANE_ROOT)/flow/dftp_lane/constraints.tcl
read_db $build/4_placed.odb
source $platform/setRC.tcl
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
set_lane_dont_use
set_routing_layers -signal $layers -clock M4-M6

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder puts the 14 SRAMs on a macro tree of their own, which it
# balances poorly against the flops. Their clock pins leave the clock net
# here and join the nearest leaf of the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# The platform's clock wire estimate (51 ohm/um) is the M1 figure. The tree
# is routed on M4 to M6, so it is built for M5.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf  BUFx12_ASAP7_75t_SL \
  -buf_list  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Each SRAM gets a clock buffer of its own beside its clock pin, driven by
# the net that feeds the nearest leaf buffer. Its arrival then matches the
# flops' without loading a leaf with the long wire to the macro edge.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  lappend leaves [list [[$buffer findITerm A] getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "cts: [llength $leaves] leaf buffers"

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set parent ""
  set best_distance 1e30
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set parent [lindex $leaf 0]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - 4 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s, nearest leaf %.1f um away" [[$iterm getInst] getName] [$parent getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Early clock for the adders' carry inputs
# ----------------------------------------------------------------------------

# The rounding half and the leg 2 subtract flags of stage 6 enter the carry
# chains of all ten output adders of the processing element, and their paths
# run through a whole 22-bit chain, 26 gates to s7_q (run L13: -45.3 ps at
# global route from s6_half[0], launched from a leaf 37 ps later than the
# capturing one, then -29.5 ps from s6_leg2_subtract_q with s6_half early).
# These flops therefore take their clock from the net that drives their leaf
# buffer, one buffer earlier. Their own inputs are decodes of registered
# stage flags, so the earlier capture costs nothing there.
set early_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^u_engine\.u_pe\.s6_(half\\\[|leg2_subtract_)} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  puts "cts: [$inst getName] clock from [$parent getName] ahead of [$leaf_buffer getName]"
  incr early_flops
}
if {$early_flops != 6} {
  error "cts: $early_flops stage 6 control flops found, 6 expected"
}

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The port budgets refer to the mean clock arrival, so the SDC is read again.
read_lane_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_1_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build/reports
file mkdir $reports
report_clock_skew -digits 1                   >  $reports/5_clock.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1 >  $reports/5_cts_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 >> $reports/5_cts_$corner.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_cts_hold.rpt
report_design_area
