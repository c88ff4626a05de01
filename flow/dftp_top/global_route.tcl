# ----------------------------------------------------------------------------
# global_route.tcl : global route on M2 to M7
# ----------------------------------------------------------------------------

set top_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
load_stage 4_1_cts
set_parasitics
read_built_constraints

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Routed lane abstract
# ----------------------------------------------------------------------------

# The top may be placed and clocked on the views of a lane that is not routed
# yet. The routed lane's abstract, whose obstructions can reach further, is
# swapped in before routing. Its library takes the name of a run-time copy,
# because the one read at the floorplan is already called dftp_lane. The copy
# stays out of the DEF's folder, where KLayout would read it as a second lane.
file mkdir $build/lane_routed
file copy -force $views/dftp_lane.lef $build/lane_routed/dftp_lane_routed.lef
read_lef -library $build/lane_routed/dftp_lane_routed.lef
set routed_lane [[[ord::get_db] findLib dftp_lane_routed] findMaster dftp_lane]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dftp_lane" && ![$inst swapMaster $routed_lane]} {
    error "[$inst getName] does not take the routed lane's abstract"
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The spine and the channels are the only room for horizontal wires between
# the lanes, and the first global route did not clear its overflow in 13
# extra iterations of a minute each. The stage keeps the congested result
# after ten, so that its overflow can be read on the congestion map.
global_route -congestion_iterations 10 -congestion_report_file $reports/5_1_congestion.rpt \
  -critical_nets_percentage 10 -verbose -allow_congestion

# Timing is read on the routed wire lengths. Repair waits until the routes
# fit, because each repair reroutes the congested nets.
estimate_parasitics -global_routing
check_placement -verbose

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
