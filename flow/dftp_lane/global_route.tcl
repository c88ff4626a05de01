# ----------------------------------------------------------------------------
# global_route.tcl : global route on M2 to M6 and repair
# ----------------------------------------------------------------------------

set lane_corners {SS FF}
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
source $::env(LANE_ROOT)/flow/dftp_lane/constraints.tcl
read_db $build/5_1_cts.odb
source $platform/setRC.tcl
read_lane_constraints
set_lane_dont_use

# Signals use M2 to M6 and the clock M4 to M6. The stock 0.25 adjustment
# holds for every layer.
set_routing_layers -signal $layers -clock M4-M6
set_global_routing_layer_adjustment $layers 0.25
set reports $build/reports
file mkdir $reports

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_2_congestion.rpt \
  -critical_nets_percentage 10 -verbose

# Repair on the routed wire lengths, then route what moved. With a slew
# margin of 10% two nets ended 2.6 ps over the 160 ps limit at FF after the
# detailed route (run S8), so the margin is 20%, as at placement.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing

write_guides $build/5_2_route.guide
write_db $build/5_2_global_route.odb

foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1 >  $reports/5_2_grt_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 >> $reports/5_2_grt_$corner.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/5_2_grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/5_2_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_grt_electrical.rpt
report_design_area
