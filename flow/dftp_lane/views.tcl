# ----------------------------------------------------------------------------
# views.tcl : abstract LEF, timing model and SPEF of the routed lane
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded every model gets
# the slow corner's clock-to-output.
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl

# Extracted wires of the routed database. An earlier database, which CI uses
# to build the top before the lane is routed, has estimated wires instead, and
# ideal clocks until it has a tree.
set routed [expr {![info exists ::env(LANE_VIEW_DB)]}]
if {$routed} {
  read_db $build/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  read_db $::env(LANE_VIEW_DB)
  source $platform/setRC.tcl
}

set views $::env(LANE_VIEWS)
set name  $::env(LANE_VIEW_NAME)
file mkdir $views

# The SDC is read without set_driving_cell, because write_timing_model would
# add the driver's delay to every arc.
set lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
if {!$routed} {
  estimate_parasitics -placement
}
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${name}_[string tolower $corner] -cell_name dftp_lane \
  $views/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
if {$corner eq "SS" && $routed} {
  write_verilog $views/$name.v
  write_spef $views/$name.spef
  write_sdc -no_timestamp $views/${name}_func.sdc
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
