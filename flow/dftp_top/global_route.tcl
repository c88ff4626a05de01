# ----------------------------------------------------------------------------
# global_route.tcl : global route on M2 to M7
# ----------------------------------------------------------------------------

set top_corners {ss ff}
# The lane inputs are repaired to 56 ps on the estimate, 80 ps over the worst
# ratio of routed to estimated slew (1.42, run T19); see load.tcl.
set lane_input_edge 56
# The lanes' models take a hold margin on their outputs; see load.tcl.
set lane_hold_derate 0.88
source [file join [file dirname [info script]] load.tcl]
load_stage 4_1_cts
set_parasitics
read_built_constraints

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The south ports' wires run up the channels between the lower lanes, 161 um
# to their first buffer in the spine. On M3 one reached 488 ps of slew at SS
# against 320 ps (run S14), and on M5 362 ps (run T17), so their pins are on
# M7 and the channels are closed to M2 and M3 over 97% of their height and to
# M5 below the lanes' own pins, which start at 68% of it. Closed to M5 over
# 97% as well, the channel beside those pins overflowed (run T18).
# The router closes only the routing cells that lie wholly inside a region,
# and a wire of run T18 kept 105 um of M3 in the channel's edge column, which
# the lane's edge cuts. The regions therefore reach 2 um into the lanes, which
# block M1 to M6 there anyway.
set block [ord::get_db_block]
set overlap 2.0
for {set column 1} {$column < 4} {incr column} {
  set west [expr {[ord::dbu_to_microns [[[$block findInst u_lane[expr {$column - 1}]] getBBox] xMax]] - $overlap}]
  set east [expr {[ord::dbu_to_microns [[[$block findInst u_lane$column] getBBox] xMin]] + $overlap}]
  set lane [[$block findInst u_lane$column] getBBox]
  foreach {layers share} {{M2 M3} 0.97 M5 0.66} {
    set top [ord::dbu_to_microns [expr {int([$lane yMin] + $share * ([$lane yMax] - [$lane yMin]))}]]
    foreach layer $layers {
      set_global_routing_region_adjustment [list $west 3.0 $east $top] -layer $layer -adjustment 1.0
    }
  }
}

# The edge strips carry the outer lanes' west and east pins, up to 50 um from
# the last buffer in the spine. On M3 such wires reached 68 ps of slew at SS on
# the estimate against the 56 ps that the repair aims at, and 23 pins missed it
# (run T22), so the strips beside the lanes are closed to M3 as well.
set die [$block getDieArea]
foreach {name side} {u_lane0 west u_lane4 west u_lane3 east u_lane7 east} {
  set lane [[$block findInst $name] getBBox]
  if {$side eq "west"} {
    set west [ord::dbu_to_microns [$die xMin]]
    set east [expr {[ord::dbu_to_microns [$lane xMin]] + $overlap}]
  } else {
    set west [expr {[ord::dbu_to_microns [$lane xMax]] - $overlap}]
    set east [ord::dbu_to_microns [$die xMax]]
  }
  set south [ord::dbu_to_microns [$lane yMin]]
  set north [ord::dbu_to_microns [$lane yMax]]
  set_global_routing_region_adjustment [list $west $south $east $north] -layer M3 -adjustment 1.0
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt \
  -critical_nets_percentage 10 -verbose

# Repair on the routed wire lengths, then route what moved. Detailed routing
# took 42 ps of setup slack from run T10 against its global route, so the
# setup margin covers that. The routed wires took 40 ps of hold slack from the
# input ports against the tree stage's estimate (run T15), so hold is
# repaired again here, with a small buffer allowance. On the old lane views
# this repair made no step in 20 minutes (run T11).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement

# The incremental route left overflow in the spine's middle after 646 hold
# buffers went in, because it runs no rip-up iterations, so the whole design
# is routed again.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_repair.rpt \
  -critical_nets_percentage 10 -verbose

# The full route changes wire lengths again, and with no repair after it a
# 39-load spine net routed to 352.7 ps of slew at SS against 320 ps (its
# estimate here was 321.9 ps, run T21). Slew is therefore repaired once more
# on this route, and only the nets that it touched are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt -verbose

check_placement -verbose
estimate_parasitics -global_routing

write_guides $build/5_1_route.guide
save_stage 5_1_global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >  $reports/5_1_grt_$corner.rpt
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $reports/5_1_grt_$corner.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/5_1_grt_hold.rpt
report_checks -path_delay max -scenes ss -to [get_pins u_lane*/*] -group_path_count 5 -digits 1 \
  > $reports/5_1_grt_lanes.rpt
report_checks -path_delay max -scenes ss -from [get_pins u_lane*/*] -group_path_count 5 -digits 1 \
  >> $reports/5_1_grt_lanes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
report_design_area
