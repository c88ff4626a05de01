# ----------------------------------------------------------------------------
# detail_place.tcl : legal placement and placed timing at SS
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/4_3_repair.odb
source $platform/setRC.tcl
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
set_routing_layers -signal $layers -clock $layers

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/4_placed.odb

# ----------------------------------------------------------------------------
# Timing at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty
# ----------------------------------------------------------------------------

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_electrical.rpt
report_worst_slack -max -digits 1 >  $reports/4_summary.rpt
report_tns               -digits 1 >> $reports/4_summary.rpt
report_worst_slack -min -digits 1 >> $reports/4_summary.rpt
report_design_area                 >> $reports/4_summary.rpt
